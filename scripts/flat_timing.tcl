# usage: FLAT_TOP_NETLIST=TOP.v FLAT_ENGINE_NETLIST=ENGINE.v FLAT_TOP_SPEF=TOP.spef FLAT_ENGINE_SPEF="E.spef"
#        FLAT_CORNER=slow|fast FLAT_MODE=func|bist|shift FLAT_OUT=DIR FLAT_FUNCTIONAL_INPUTS="PORTS"
#        FLAT_FUNCTIONAL_OUTPUTS="PORTS" [FLAT_SKEW=1] $(PNR) scripts/flat_timing.tcl
# FLAT_ENGINE_SPEF holds one file for all four engines, or one for each of u_engine0 to u_engine3.
# FLAT_FUNCTIONAL_* name the engine ports, as patterns, whose paths are reported as functional.
# scripts/flat_timing.py runs one session for each mode and corner and judges the figures.
set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out [file normalize $::env(FLAT_OUT)]
file mkdir $out
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

set summary [open $out/summary.tsv w]
proc figure {name value} {
    puts $::summary "$name\t$value"
    flush $::summary
}
figure corner $corner
figure mode $mode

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
set ::env(SDC_MERGED) 0
set ::clock_tree_built 1
read_sdc $root/constraints/abingdon_corr_$mode.sdc
set_propagated_clock [all_clocks]

# The engines take their mode from the top's scan_en, held by case analysis: 0 in func and bist, 1 in shift.
set expected [expr {$mode eq "shift" ? 1 : 0}]
foreach engine $engines {
    with_output_to_variable text {report_constant [get_pins $engine/scan_en]}
    set value [lindex [string trim $text] end]
    figure scan_en_$engine $value
    figure scan_en_${engine}_expected $expected
}

# slack
figure setup_wns [format %.4f [worst_slack -max]]
figure setup_tns [format %.4f [total_negative_slack -max]]
figure hold_wns [format %.4f [worst_slack -min]]
figure hold_tns [format %.4f [total_negative_slack -min]]
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    figure ${side}_failing_endpoints [llength $ends]
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/hold_paths.rpt

# paths across the engine boundary
set engine_inputs {}
set engine_outputs {}
foreach engine $engines {
    foreach pin [get_pins $engine/*] {
        if {[get_full_name $pin] eq "$engine/clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend engine_inputs $pin
        } else {
            lappend engine_outputs $pin
        }
    }
}
figure boundary_input_pins [llength $engine_inputs]
figure boundary_output_pins [llength $engine_outputs]

set crossing [open $out/boundary.tsv w]
puts $crossing "direction\tcheck\tslack_ns\tstartpoint\tendpoint"
set report $out/boundary.rpt
file delete $report
foreach {direction pins} [list into $engine_inputs out_of $engine_outputs] {
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $ends]} {
            error "no $side path runs $direction the engines"
        }
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            puts $crossing [join [list $direction $side [format %.4f $slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        }
        figure boundary_${direction}_${side}_wns [format %.4f $worst]
        figure boundary_${direction}_${side}_paths [llength $ends]
        report_checks -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    }
}
close $crossing

# functional paths across the engine boundary
# Scan data and scan_en are left out, because scan_en held low leaves them without function, and the worst
# boundary paths above are such paths. A hierarchical pin is no point of a path, so the engine pin is read from
# the net of the engine's own cell at the crossing.
set functional_ports [dict create into $::env(FLAT_FUNCTIONAL_INPUTS) out_of $::env(FLAT_FUNCTIONAL_OUTPUTS)]
set functional [open $out/functional.tsv w]
puts $functional "direction\tcheck\tslack_ns\tstartpoint\tendpoint\tengine_pin\treport"
set functional_report $out/functional.rpt
file delete $functional_report
foreach direction {into out_of} {
    set pins {}
    foreach engine $engines {
        foreach port [dict get $functional_ports $direction] {
            set found [get_pins -quiet $engine/$port]
            if {![llength $found]} {
                error "$engine has no pin $port"
            }
            lappend pins {*}$found
        }
    }
    set names [dict create]
    foreach pin $pins {
        dict set names [get_full_name $pin] 1
    }
    figure functional_${direction}_pins [llength $pins]

    foreach {side delay} {setup max hold min} {
        set chosen ""
        foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1 -sort_by_slack] {
            if {![regexp {/(SCD|SCE)$} [get_full_name [get_property $end endpoint]]]} {
                set chosen $end
                break
            }
        }
        figure functional_${direction}_${side}_paths [expr {$chosen eq "" ? 0 : 1}]
        if {$chosen eq ""} {
            continue
        }

        set engine_pin "-"
        set previous ""
        foreach point [$chosen points] {
            set pin [$point pin]
            set inside [regexp {^u_engine[0-3]/} [get_full_name $pin]]
            if {$previous ne "" && $inside != $previous_inside} {
                set net [get_nets -quiet -of_objects [expr {$inside ? $pin : $previous}]]
                if {[llength $net] == 1 && [dict exists $names [get_full_name $net]]} {
                    set engine_pin [get_full_name $net]
                }
                break
            }
            set previous $pin
            set previous_inside $inside
        }

        set endpoint [get_property $chosen endpoint]
        set json functional_${direction}_${side}.json
        report_checks -through $pins -to $endpoint -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -format json > $out/$json
        report_checks -through $pins -to $endpoint -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $functional_report
        puts $functional [join [list $direction $side [format %.4f [get_property $chosen slack]] \
            [get_full_name [get_property $chosen startpoint]] [get_full_name $endpoint] $engine_pin $json] \t]
    }
}
close $functional

if {[info exists ::env(FLAT_SKEW)] && $::env(FLAT_SKEW)} {
    source $script_dir/clock_skew.tcl
}

figure complete 1
close $summary
