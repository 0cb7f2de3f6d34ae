source [file join [file dirname [info script]] .. setup.tcl]

define_corners slow fast
read_db $build_dir/timing.odb
read_timing_views slow slow
read_timing_views fast fast
set_dont_use $dont_use
read_repair_constraints
set_layer_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

# tree
# The router's own options for its tree builder, where the tools give some, come from their hook.
set clock_tree_options [list -sink_clustering_max_diameter $clock_cluster_diameter]
if {[info exists clock_tree_ndr]} {
    lappend clock_tree_options -apply_ndr $clock_tree_ndr
}
set hook $root/tools/hooks/clock_tree.tcl
if {[file exists $hook]} {
    source $hook
}

# At the top, the trunk is built first and the tree builder works below its taps. Every clock gate drives a
# buffer beside it and the buffer its cluster of registers, where need be through several copies of the gate
# (clock_gates.tcl), so that the builder balances the gates' clock pins with the registers beside them, counting
# the gate and buffer in, and no net behind a gate needs a tree of its own.
if {$level eq "abingdon_corr"} {
    source $flow_dir/clock_balance.tcl
    source $flow_dir/clock_trunk.tcl
    source $flow_dir/clock_gates.tcl
    copy_clock_gates $clock_gate_spread $clock_gate_registers $report_dir/clock_gates.txt
    detailed_placement
    lappend clock_tree_options -clk_nets [build_clock_trunk]
}
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]

# tree cells, from the root down
set tree_cells {}
set nets [list [[$block findBTerm $clock_pin] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register [$inst getMaster]]} continue
        if {[$inst getFirstOutput] ne "NULL"} {
            lappend tree_cells $inst
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
}

# stray sinks
# The builder at times gives a register a leaf from the far side of the die, on a wire of millimetres. Each
# sink farther than the stray distance from its leaf moves onto the leaf that stands nearest to it. The top's
# trunk drives the engines' clock pins from afar by design.
proc distance {box x y} {
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}
set leaves {}
foreach inst $tree_cells {
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([is_register [[$iterm getInst] getMaster]] || [[[$iterm getInst] getMaster] isBlock])} {
            lappend leaves $inst
            break
        }
    }
}
set strays 0
foreach leaf $leaves {
    if {[string match clock_* [$leaf getName]]} continue
    lassign [$leaf getLocation] x y
    foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal] || [micron [distance [$iterm getBBox] $x $y]] <= $clock_stray_distance} continue
        set nearest ""
        foreach other $leaves {
            lassign [$other getLocation] ox oy
            set gap [distance [$iterm getBBox] $ox $oy]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $other
                set nearest_gap $gap
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest getFirstOutput] getNet]
        incr strays
    }
}

# A tree cell whose loads all stand in one region joins it, so that legalization brings it among its registers
# rather than to the nearest free row outside; the walk goes from the leaves up until nothing changes. The
# top's trunk keeps the places that its script gave it.
set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst $tree_cells {
        if {[$inst getRegion] ne "NULL" || [string match clock_* [$inst getName]]} continue
        set regions {}
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set regions [[$iterm getInst] getRegion] 1
            }
        }
        if {[dict size $regions] == 1 && [lindex [dict keys $regions] 0] ne "NULL"} {
            [lindex [dict keys $regions] 0] addInst $inst
            incr joined
            set changed 1
        }
    }
}
detailed_placement
if {$level eq "abingdon_corr"} {
    # The groups are balanced on global routes, whose long trunk wires come closer to the extracted ones
    # than placement estimates do.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
    balance_clock_groups $report_dir/clock_trunk.txt
    global_connect
    detailed_placement
    protect_trunk
}
set report [open $report_dir/cts_regions.txt w]
puts $report "sinks moved off a far leaf: $strays"
puts $report "tree cells that joined the region of their loads: $joined"
close $report

# The port budgets count from the mean arrival of the tree, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement

report_clock_latency -digits 3 > $report_dir/cts_latency.txt
report_clock_skew -digits 3 >> $report_dir/cts_latency.txt

# repair
keep_read_data
repair_design
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement_cts.txt
report_read_capture cts
estimate_parasitics -placement

set summary [open $report_dir/cts.txt w]
puts $summary "mode merged, propagated clocks, placement parasitics"
puts $summary "setup wns  [format %.3f [worst_slack -max -corner slow]] ns (ss_100C_1v60)"
puts $summary "setup tns  [format %.3f [total_negative_slack -max -corner slow]] ns"
puts $summary "hold wns   [format %.3f [worst_slack -min -corner fast]] ns (ff_n40C_1v95)"
puts $summary "hold tns   [format %.3f [total_negative_slack -min -corner fast]] ns"
puts $summary "hold wns   [format %.3f [worst_slack -min -corner slow]] ns (ss_100C_1v60)"
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $report_dir/cts_hold_paths.txt
report_design_area > $report_dir/cts_area.txt
save_stage cts
