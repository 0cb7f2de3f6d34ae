set level $::env(LEVEL)
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out

# libraries, macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# cells
# Enable and scan flops are barred so that every register maps to a plain flop, whose scan twin the layout
# swaps in. The rest follows the kit's exclusions (probe and power-domain cells, and cells with DRC trouble).
set_dont_use {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__*_0
    sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__fa_4
    sky130_fd_sc_hd__mux4_4
    sky130_fd_sc_hd__xor3_*
    sky130_fd_sc_hd__xnor3_*
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_thread_count $::env(THREADS)

# design
# With SYNTH_KEEP_MODULES set to 1 every module is built apart, and the netlist is written flat with each cell
# named by the path of its module, so that cells can be counted by unit.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) eq "1"}]
if {$keep_modules} {
    set_keep_hierarchy -all
}
set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
if {$keep_modules} {
    write_netlist -flat -paths $out/$level.v
} else {
    write_netlist $out/$level.v
}
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# counts
set total 0
set buffers 0
set inverters 0
set ties 0
set flops 0
set clock_gates 0
set macros 0
set boxes_left 0
set cell_area 0.0
set macro_area 0.0
set flop_cells [all_registers -cells -edge_triggered]
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$master in $::env(BLACKBOXES) && $area eq ""} {
        incr boxes_left
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match *__conb_* $master]} {
        incr ties
    } elseif {[string match *__sdlclkp_* $master]} {
        incr clock_gates
    }
}
foreach cell $flop_cells {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set logic [expr {$total - $macros - $boxes_left - $buffers - $ties}]

set report [open $out/report.txt w]
puts $report "level              $level"
puts $report "cells              $total"
puts $report "logic cells        $logic (without buffers, ties, macros and black boxes)"
puts $report "flops              $flops"
puts $report "clock gates        $clock_gates"
puts $report "buffers            $buffers"
puts $report "inverters          $inverters"
puts $report "ties               $ties"
puts $report "macros             $macros"
puts $report "black boxes        $boxes_left (no timing view yet)"
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "macro area         %.1f um2" $macro_area]

# The estimate of the layout times the first path of report_estimate; report_checks takes ideal clocks and
# wires by fan-out alone.
set handle [open $out/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $handle] -> estimated
close $handle
puts $report "estimated slack    $estimated ns (layout estimate)"
puts $report [format "worst slack        %.3f ns (ideal clock, wires by fan-out)" [worst_slack -max]]
puts $report [format "total neg. slack   %.1f ns (ideal clock, wires by fan-out)" [total_negative_slack -max]]
close $report
puts [read [set handle [open $out/report.txt]]]
close $handle
