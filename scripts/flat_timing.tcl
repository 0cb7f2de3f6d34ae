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

source $script_dir/flat_design.tcl

# The engines take their mode from the top's scan_en: held low by case analysis in func and bist, free (X) in
# shift, where its paths into the engines are timed.
set expected [expr {$mode eq "shift" ? "X" : 0}]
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

# paths from scan_en, timed in shift alone
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        figure scan_en_${side}_wns [format %.4f [get_property $end slack]]
        figure scan_en_${side}_endpoint [get_full_name [get_property $end endpoint]]
    } else {
        figure scan_en_${side}_wns -
        figure scan_en_${side}_endpoint -
    }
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
# Scan data and scan_en are left out, because they have no function while scan_en is low, and the worst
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
