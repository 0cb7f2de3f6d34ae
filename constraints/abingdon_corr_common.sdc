source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] common.sdc]
set merged [expr {[info exists ::env(SDC_MERGED)] && $::env(SDC_MERGED)}]

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# modes
if {!$merged} {
    if {$::sdc_mode ne "shift"} {
        # scan_en is held low in func and bist. Shift leaves it free, so that its paths to every scan enable
        # pin, the engines' included, are timed against its 20 ns budget; the merged variant leaves it free too.
        set_case_analysis 0 [get_ports scan_en]
    }

    # Each bank unit registers the BIST mode in bist_sel_q, which alone selects its multiplexers. Its transfer
    # from the controller's bist_mode_q stays timed in every mode.
    set bist_select [get_pins -hierarchical -quiet *bist_sel_q*/Q]
    if {[llength $bist_select] != 8} {
        error "[llength $bist_select] register outputs match *bist_sel_q*/Q, where each of the 8 bank units has one"
    }
    if {$::sdc_mode ne "shift"} {
        # the BIST mode is held: 1 in bist, 0 in func; shift leaves it free
        set_case_analysis [expr {$::sdc_mode eq "bist"}] $bist_select
    }
}

set outside [at_mean_arrival clk]
set half [expr {$period / 2}]
set shift [expr {$::sdc_mode eq "shift"}]

# west: reset and samples
set_input_delay {*}$outside -max $half [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set samples [get_ports {smp_in_valid smp_in_flag smp_in_data[*]}]
set_input_delay {*}$outside -max [expr {$shift ? $half : 4.0}] $samples
set_input_delay {*}$outside -min 0.0 $samples

# east: forwarded samples
set forward [get_ports {fwd_valid fwd_flag fwd_data[*]}]
set_output_delay {*}$outside -max [expr {$shift ? $half : 4.5}] $forward
set_output_delay {*}$outside -min 0.0 $forward

# east: readout
set_input_delay {*}$outside -max [expr {$shift ? $half : 5.0}] [get_ports rd_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rd_ready]
set readout [get_ports {rd_valid rd_last rd_data[*]}]
set_output_delay {*}$outside -max [expr {$shift ? $half : 5.0}] $readout
set_output_delay {*}$outside -min 0.0 $readout

# south: BIST
set_input_delay {*}$outside -max [expr {$shift ? $half : 5.0}] [get_ports bist_en]
set_input_delay {*}$outside -min 0.0 [get_ports bist_en]
set bist_status [get_ports {bist_done bist_pass[*]}]
set_output_delay {*}$outside -max [expr {$shift ? $half : 5.0}] $bist_status
set_output_delay {*}$outside -min 0.0 $bist_status

# south: scan
set_input_delay {*}$outside -max $half [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
