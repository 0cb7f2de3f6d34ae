set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# inputs
set netlist $build_dir/synth/$level.v
if {[info exists ::env(NETLIST)]} {
    set netlist [file normalize $::env(NETLIST)]
}
set sdc_file $root/constraints/${level}_func.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file [file normalize $::env(SDC_FILE)]
}
set engine_views [file dirname $build_dir]/corr_engine/views
if {[info exists ::env(ENGINE_VIEWS)]} {
    set engine_views [file normalize $::env(ENGINE_VIEWS)]
}

# kit
# The bank's views are run-time copies: the LEF with an antenna gate area on each input pin, the Liberty
# without the 0.04 ns slew limit on its address and mask pins, which no cell meets and which stops repair.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_views [file dirname $build_dir]/sram
if {[info exists ::env(SRAM_VIEWS)]} {
    set sram_views [file normalize $::env(SRAM_VIEWS)]
}
set corners {
    slow ss_100C_1v60
    typical tt_025C_1v80
    fast ff_n40C_1v95
}
set dont_use {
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
}

# physical cells
# Fill cells close the rows after routing. They and the taps are left out of the netlist.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1]

# antenna gate area given to the input pins of the macros' views, which have none of their own
set antenna_gate_area 0.06

# bits from to of a bus, as port names
proc bus {name from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

source $flow_dir/$level.tcl
source $flow_dir/read_capture.tcl

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# scan twin of a flop master, or nothing for any other cell
# Offset of a set of straps, VPWR and VGND alternating spacing apart from origin, that keeps every strap
# centre farthest from the given edges; the offset and that clearance.
proc clear_offset {edges origin spacing} {
    set best_offset 0.0
    set best_clearance -1.0
    for {set step 0} {$step < 10 * $spacing} {incr step} {
        set offset [expr {$step / 10.0}]
        set clearance $spacing
        foreach edge $edges {
            set distance [expr {fmod($edge - $origin - $offset + 100 * $spacing, $spacing)}]
            set clearance [expr {min($clearance, $distance, $spacing - $distance)}]
        }
        if {$clearance > $best_clearance} {
            set best_clearance $clearance
            set best_offset $offset
        }
    }
    return [list $best_offset $best_clearance]
}

# The y of every end that a horizontal mesh strap must keep clear of: the ends of the macros' met4 supply pins
# and the south and north edges of their halos, where the core straps stop.
proc mesh_ends {block halo} {
    set ends {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ends [expr {[micron [$box yMin]] - $halo}] [expr {[micron [$box yMax]] + $halo}]
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met4"} continue
                    set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    $transform apply $rect
                    lappend ends [micron [$rect yMin]] [micron [$rect yMax]]
                }
            }
        }
    }
    return [lsort -real -unique $ends]
}

# The platform's technology LEF gives the cut layers' resistance per square, which extraction reads as a few
# milliohms a cut, and its estimates take via3 and via4 at a tenth of their resistance. Each cut takes the
# resistance per cut of the kit's own technology LEF (9.3 ohms a contact on sky130) for extraction and for the
# estimates after global routing, or clock arrivals through the many vias of a tree come out up to 0.24 ns
# early against sign-off's extraction.
proc set_cut_resistances {} {
    set file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set handle [open $file]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    foreach cut {mcon via via2 via3 via4} {
        set start [string first "\nLAYER $cut\n" $text]
        set end [string first "\nEND $cut\n" $text $start]
        if {$start < 0 || $end < 0
                || ![regexp {RESISTANCE ([0-9.]+) ;} [string range $text $start $end] -> ohms]} {
            error "$file gives no resistance of $cut"
        }
        [$tech findLayer $cut] setResistance $ohms
        set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    }
}

proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${prefix}s$name]
    if {$twin eq "NULL"} {
        error "flop [$master getName] has no scan twin"
    }
    return $twin
}

proc is_register {master} {
    regexp {^sky130_fd_sc_hd__(s?e?df[a-z]+|sdlclkp|dlclkp|dl[a-z]+)_[0-9]+$} [$master getName]
}

proc is_scan_flop {master} {
    regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_[0-9]+$} [$master getName]
}

proc read_physical_views {} {
    global platform_dir sram_views sram level engine_views engine_cell
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    if {$level eq "abingdon_corr"} {
        read_lef $sram_views/$sram.lef
        read_lef $engine_views/$engine_cell.lef
    }
}

# With a scene, the views go to that scene of a session with several corners.
proc read_timing_views {corner {scene ""}} {
    global cell_lib_dir corners level sram sram_views engine_views engine_cell
    set name [dict get $corners $corner]
    set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$to $cell_lib_dir/sky130_fd_sc_hd__$name.lib
    if {$level eq "abingdon_corr"} {
        read_liberty {*}$to $sram_views/${sram}_TT_1p8V_25C.lib
        read_liberty {*}$to $engine_views/${engine_cell}_$name.lib
    }
}

proc load_stage {stage {corner slow}} {
    global build_dir dont_use
    read_db $build_dir/$stage.odb
    read_timing_views $corner
    set_dont_use $dont_use
}

# Constraints for repair after the tree: those of every mode at once, with scan_en free.
proc read_repair_constraints {} {
    global sdc_file
    set ::env(SDC_MERGED) 1
    read_sdc $sdc_file

    # scan_en is held low outside shift, and the shift mode's constraints time its setup against its budget
    # of 20 ns of the 40 ns period. The merged constraints would time it at the 10 ns period with an input
    # delay of 5 ns (6 ns in the engine), which no mode asks for. Its setup is left to the shift mode, which
    # sign-off times, and its hold stays timed here.
    set_false_path -setup -from [get_ports scan_en]
}

# Routed wires are extracted by OpenROAD's extractor, in a session of its own from the DEF, with the kit's rules
# and cut resistances, as sign-off extracts them. The router's own extraction, from the same rules, read 40 to
# 55% less coupling on the long clock nets of the top's trunk, which put the engines' clock 0.26 ns later at
# sign-off than in the flow. corners is a list of corner and rules extremity pairs; each SPEF is
# $build_dir/${stem}_$corner.spef.
proc extract_routed {stem corners} {
    global build_dir platform_dir sram_views sram engine_views engine_cell level
    set def $build_dir/${stem}_extract.def
    write_def $def
    set lefs [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
    if {$level eq "abingdon_corr"} {
        lappend lefs $sram_views/$sram.lef $engine_views/$engine_cell.lef
    }
    set cuts {}
    foreach cut {mcon via via2 via3 via4} {
        lappend cuts $cut [[[ord::get_db_tech] findLayer $cut] getResistance]
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set jobs {}
    foreach {corner extremity} $corners {
        set script $build_dir/${stem}_$corner.tcl
        set handle [open $script w]
        puts $handle "if {\[catch {"
        puts $handle [list foreach lef $lefs {read_lef $lef}]
        puts $handle [list read_def $def]
        puts $handle [list dict for {layer ohms} $cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
        puts $handle "define_process_corner -ext_model_index 0 X"
        puts $handle [list extract_parasitics -ext_model_file $rules.$extremity.calibre]
        puts $handle [list write_spef $build_dir/${stem}_$corner.spef]
        puts $handle "} error\]} { puts \"Error: \$error\"; exit 1 }"
        close $handle
        lappend jobs $corner [open "|openroad -no_splash -no_init -threads 1 -exit $script\
            >& $build_dir/${stem}_$corner.log" w]
    }
    foreach {corner job} $jobs {
        if {[catch {close $job}]} {
            error "extraction of $stem at $corner failed, see $build_dir/${stem}_$corner.log"
        }
    }
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

proc set_layer_parasitics {} {
    global platform_dir min_routing_layer max_routing_layer
    source $platform_dir/setRC.tcl
    set_cut_resistances
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
