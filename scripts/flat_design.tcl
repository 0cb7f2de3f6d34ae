# Sourced by flat_timing.tcl and clock_paths.tcl, with root, corner, mode, out and the figure proc set: the flat
# design of one corner, linked, annotated and constrained in one mode.

# libraries of the corner
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_names $corner]} {
    error "FLAT_CORNER is $corner, not slow or fast"
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_names $corner].lib
# The SRAM has a typical view only, which the constraints derate by 10% early and late.
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
figure cell_library sky130_fd_sc_hd__[dict get $corner_names $corner]

# netlists
# No engine Liberty is read, so every u_engineK links to the engine's netlist and is timed inside.
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier abingdon_corr
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "corr_engine"} {
        error "no instance $engine of corr_engine in the top netlist"
    }
    if {![llength [get_cells -quiet $engine/*]]} {
        error "$engine is linked as a leaf cell, not to the engine netlist"
    }
}
figure cells [llength [get_cells -hierarchical *]]

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
set engine_spefs $::env(FLAT_ENGINE_SPEF)
if {[llength $engine_spefs] == 1} {
    set engine_spefs [lrepeat 4 $engine_spefs]
}
if {[llength $engine_spefs] != 4} {
    error "FLAT_ENGINE_SPEF names [llength $engine_spefs] files, not 1 or 4"
}
foreach engine $engines spef $engine_spefs {
    read_spef -path $engine $spef
}

# Every driver must be annotated, in whole. Tie cells and outputs that drive nothing carry no wire and are
# counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set exempt 0
set list ""
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
        set list unannotated
        continue
    }
    if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
        set list partial
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $list eq ""} {
        continue
    }
    if {$list eq "partial"} {
        lappend partial $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "report_parasitic_annotation lists '$name', which is no pin"
    }
    set master [get_property [get_property $pin instance] ref_name]
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {[string match *__conb_* $master] || $loads == 0} {
        incr exempt
    } else {
        lappend unannotated $name
    }
}
if {$list ne "partial"} {
    error "report_parasitic_annotation gave no count of partial annotation"
}
set handle [open $out/unannotated.txt w]
foreach name $unannotated { puts $handle "unannotated $name" }
foreach name $partial { puts $handle "partial $name" }
close $handle
figure unannotated_drivers [llength $unannotated]
figure partial_drivers [llength $partial]
figure tie_or_unloaded_drivers $exempt

# constraints of the mode
# The flat design holds the engines' registers too, so the mean clock arrival that the port budgets count
# from is that of both levels.
# FLAT_CONSTRAINTS names another folder of the constraints, such as those of an earlier commit.
set constraints_dir $root/constraints
if {[info exists ::env(FLAT_CONSTRAINTS)] && $::env(FLAT_CONSTRAINTS) ne ""} {
    set constraints_dir $::env(FLAT_CONSTRAINTS)
}
set ::env(SDC_MERGED) 0
set ::clock_tree_built 1
read_sdc $constraints_dir/abingdon_corr_$mode.sdc
set_propagated_clock [all_clocks]
