source [file join [file dirname [info script]] .. setup.tcl]

# The merged constraints leave scan_en free, so that repair builds its tree and times the shift paths too.
load_stage scan
set ::env(SDC_MERGED) 1
read_sdc $sdc_file
set_layer_parasitics

# read capture
# No cell may stand between a dout0 or dout1 pin and its capture flop, and the pin may drive only 27.6 fF, so
# each capture flop is fixed beside its pin before the first placement.
# Each bank port's clock gate is fixed beside its clock pin likewise, so that the gate's delay stays the same
# for every bank and the read capture's half cycle loses nothing to a long gated wire.
if {$level eq "abingdon_corr"} {
    set report [open $report_dir/read_capture_fixed.txt w]
    place_capture_flops $capture_reach $report
    place_port_gates $port_gate_reach $report
    close $report
}

# first placement
# It places the flops for stitching; the chains are new nets, so the level is placed again after it.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own, so that the next level drives and loads one known cell;
# the chains are stitched first, since they rewire the scan ports.
buffer_ports -inputs -outputs

# A port buffer joins the region of the unit behind it, or it would be kept out of the strip that holds both
# the unit and the pin, and its wires would run round the strip.
set block [ord::get_db_block]
set joined 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$buffer getRegion] ne "NULL" || [[$buffer getMaster] isBlock]} continue
        set regions {}
        foreach pin [$buffer getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL" || $other eq $net || [$other getSigType] in {POWER GROUND}} continue
            foreach far [$other getITerms] {
                if {[$far getInst] ne $buffer} {
                    dict set regions [[$far getInst] getRegion] 1
                }
            }
        }
        if {[dict size $regions] == 1 && [lindex [dict keys $regions] 0] ne "NULL"} {
            [lindex [dict keys $regions] 0] addInst $buffer
            incr joined
        }
    }
}
set report [open $report_dir/port_buffers.txt w]
puts $report "port buffers that joined the region of their unit: $joined"
close $report
keep_read_data

# timing-driven placement
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# repair
# The annealing of the legal placement moves cells after the first repair, so the limits are repaired again.
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.txt
report_read_capture place

# scan_en tree
# Every net of the buffer and inverter tree behind the port is held to a bounded fanout.
set fanouts {}
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|bufbuf|bufinv|inv|invlp)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
    lappend fanouts $loads
}
set report [open $report_dir/scan_enable_tree.txt w]
puts $report "nets [llength $fanouts], largest fanout [tcl::mathfunc::max {*}$fanouts]"
close $report
if {[tcl::mathfunc::max {*}$fanouts] > $scan_enable_fanout} {
    error "scan_en drives [tcl::mathfunc::max {*}$fanouts] loads on one net; it has no buffer tree"
}

report_design_area > $report_dir/place_area.txt
save_stage place
