# usage: SCAN_LEVEL=corr_engine|abingdon_corr SCAN_MODE=MODE SCAN_OUT=DIR SCAN_CONSTRAINTS=DIR [SCAN_HOLD=1]
#        $(PNR) scripts/scan_enable.tcl
# corr_engine reads SCAN_NETLIST and SCAN_SPEF; abingdon_corr is the flat design of flat_design.tcl, with the
# FLAT_* variables that it reads, so that the enable pins inside the four engines are reached from the top's port.
# SCAN_HOLD=1 holds scan_en high after the constraints are read, as a damaged input.
# scripts/scan_enable.py runs one session for each level and mode, at the slow corner, and judges the figures.
set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
set level $::env(SCAN_LEVEL)
set mode $::env(SCAN_MODE)
set corner slow
set out [file normalize $::env(SCAN_OUT)]
set constraints [file normalize $::env(SCAN_CONSTRAINTS)]
file mkdir $out
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

set summary [open $out/summary.tsv w]
proc figure {name value} {
    puts $::summary "$name\t$value"
    flush $::summary
}
figure level $level
figure mode $mode
figure corner $corner

if {$level eq "abingdon_corr"} {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CONSTRAINTS) $constraints
    source $script_dir/flat_design.tcl
} elseif {$level eq "corr_engine"} {
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_verilog $::env(SCAN_NETLIST)
    link_design corr_engine
    read_spef $::env(SCAN_SPEF)
    set ::env(SDC_MERGED) 0
    set ::clock_tree_built 1
    read_sdc $constraints/corr_engine_$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    error "SCAN_LEVEL is $level, not corr_engine or abingdon_corr"
}

set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
    error "$level has no port scan_en"
}
if {[info exists ::env(SCAN_HOLD)] && $::env(SCAN_HOLD)} {
    set_case_analysis 1 $port
    figure damage "scan_en held high after the constraints"
}
with_output_to_variable text {report_constant $port}
figure scan_en_constant [lindex [string trim $text] end]

# the scan enable pins: SCE of every scan flop and of every clock gate, at both levels
set enable_pins [get_pins -hierarchical -quiet */SCE]
set names [dict create]
foreach pin $enable_pins {
    set master [get_property [get_property $pin instance] ref_name]
    if {![regexp {^sky130_fd_sc_hd__(sdf|sdlclkp)} $master]} {
        error "[get_full_name $pin] is a pin SCE of $master, which is no scan flop or clock gate"
    }
    dict set names [get_full_name $pin] $master
}
figure enable_pins [dict size $names]
if {![dict size $names]} {
    error "$level has no scan enable pin"
}

# timed paths from the port to the enable pins, one for each pin and check
set count [expr {[dict size $names] + 100}]
foreach {side delay} {setup max hold min} {
    set timed [dict create]
    set worst ""
    set worst_pin -
    set latest 0.0
    set port_arrival -
    foreach end [find_timing_paths -from $port -to $enable_pins -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $names $pin]} {
            error "a $side path from scan_en ends at $pin, which is no scan enable pin"
        }
        dict set timed $pin 1
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
        # a point's arrival, read by its method, is in seconds
        set points [get_property $end points]
        set first [expr {[[lindex $points 0] arrival] * 1e9}]
        set last [expr {[[lindex $points end] arrival] * 1e9}]
        if {$port_arrival eq "-"} {
            set port_arrival $first
        }
        if {$side eq "setup" && $last - $first > $latest} {
            set latest [expr {$last - $first}]
        }
    }
    figure ${side}_timed_pins [dict size $timed]
    figure ${side}_wns [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
    figure ${side}_worst_pin $worst_pin
    figure ${side}_port_arrival_ns [expr {$port_arrival eq "-" ? "-" : [format %.4f $port_arrival]}]
    if {$side eq "setup"} {
        figure setup_longest_delay_ns [format %.4f $latest]
    }
    set handle [open $out/${side}_untimed.txt w]
    dict for {pin master} $names {
        if {![dict exists $timed $pin]} {
            puts $handle "$pin $master"
        }
    }
    close $handle
    report_checks -from $port -to $enable_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/${side}_path.rpt
}

figure complete 1
close $summary
