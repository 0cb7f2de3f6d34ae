source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] common.sdc]
set merged [expr {[info exists ::env(SDC_MERGED)] && $::env(SDC_MERGED)}]

# modes
if {!$merged} {
    if {$::sdc_mode ne "shift"} {
        # scan_en is held low in func. Shift leaves it free, so that its paths to every scan enable pin are
        # timed against its 20 ns budget; the merged variant leaves it free too.
        set_case_analysis 0 [get_ports scan_en]
    }
}

set outside [at_mean_arrival clk]
if {$::sdc_mode eq "shift"} {
    set budget [expr {$period / 2}]
} else {
    set budget 6.0
}

# north: samples and control
set north_in [get_ports {rst_n smp_valid smp_data[*] dump_start}]
set_input_delay {*}$outside -max $budget $north_in
set_input_delay {*}$outside -min 0.0 $north_in

# north: stream a
set_output_delay {*}$outside -max $budget [get_ports {dump_a_valid dump_a_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dump_a_valid dump_a_data[*]}]

# south: stream b
set_output_delay {*}$outside -max $budget [get_ports {dump_b_valid dump_b_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dump_b_valid dump_b_data[*]}]

# south: scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
