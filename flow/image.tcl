# Picture of a placed level from its DEF, drawn by openroad under QT_QPA_PLATFORM=offscreen.
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set root [file dirname [file dirname [file normalize [info script]]]]
set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set clock [info exists ::env(CLOCK)]
set gates [info exists ::env(GATES)]
set image $root/doc/images/${level}_[expr {$gates ? "clock_gates" : $clock ? "clock" : $stage eq "final" ? "routed" : "placed"}].png
if {[info exists ::env(IMAGE)]} {
    set image [file normalize $::env(IMAGE)]
}
set engine_views [file dirname $build_dir]/corr_engine/views
if {[info exists ::env(ENGINE_VIEWS)]} {
    set engine_views [file normalize $::env(ENGINE_VIEWS)]
}

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
if {$level eq "abingdon_corr"} {
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_lef $engine_views/corr_engine.lef
}
read_def $build_dir/$stage.def

# Routing drawn over the cells of a routed level: the engine shows its met4 straps, while the top's met5 mesh
# would hide the whole die and is left out.
if {$level eq "corr_engine"} {
    set wiring_layers {met3 met4}
    set wiring_nets {Signal Clock Power Ground}
} else {
    set wiring_layers {met3 met4 met5}
    set wiring_nets {Signal Clock}
}

# The clock picture shows the clock nets alone, over the trunk's cells and the tree builder's.
if {$clock} {
    set wiring_layers {met1 met2 met3 met4 met5}
    set wiring_nets {Clock}
}

# colour groups
# Each group is named by the registers of its units. A highlight group of the viewer has a fixed colour:
# 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 dark magenta, 7 blue.
if {$level eq "corr_engine"} {
    set groups {
        0 {g_row_a*}
        1 {g_row_b*}
        2 {g_port* smp_* dump_start_q* rst_n_q*}
        3 {u_selector_a*}
        4 {u_selector_b*}
    }
} else {
    set groups {
        0 {u_input_stage* u_forward_* g_fanout*}
        1 {u_bank*}
        2 {u_port0_capture*}
        3 {u_readout_* g_collect* u_message_* u_command_*}
        4 {u_bist_*}
        5 {u_ixq_*}
        6 {u_schedule* u_config_* u_reset_*}
    }
}

proc is_register {master} {
    regexp {__(s?e?df|dl|sdlclkp|dlclkp)[a-z]*_[0-9]+$} [$master getName]
}

# Registers take the colour of their unit. Logic and repair buffers take the colour of the registers that
# they feed, found by a walk back through the fan-in from all registers at once, so that a cell shared by two
# units goes to the nearer one.
set block [ord::get_db_block]
set colour {}
set front {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_register $master]} continue
    foreach {group patterns} $groups {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            dict set colour [$inst getName] $group
            lappend front $inst
            break
        }
    }
}
if {$clock} {
    set colour {}
    set front {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_(root|west|engine_|head_|spine_|tap_|riser_|edge_)} [$inst getName]]} {
            dict set colour [$inst getName] 4
        } elseif {[regexp {^(clkbuf_|clock_leaf_delay|gate_buffer)} [$inst getName]]} {
            dict set colour [$inst getName] 1
        }
    }
}
# The gate picture shows the bank port gates in red, every other clock gate and its copies, with the buffer
# behind each, in yellow and the registers behind them in cyan.
if {$gates} {
    set colour {}
    set front {}
    foreach inst [$block getInsts] {
        if {![regexp {dlclkp} [[$inst getMaster] getName]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        set bank_port 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    set bank_port 1
                } elseif {![$iterm isInputSignal]} {
                    continue
                } elseif {[string match gate_buffer* [$load getName]]} {
                    dict set colour [$load getName] 1
                    lappend nets [[$load getFirstOutput] getNet]
                } else {
                    dict set colour [$load getName] 2
                }
            }
        }
        dict set colour [$inst getName] [expr {$bank_port ? 4 : 1}]
    }
    if {![dict size $colour]} {
        error "no clock gate in $build_dir/$stage.def"
    }
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set group [dict get $colour [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [is_register $master] || [dict exists $colour [$source getName]]} continue
                dict set colour [$source getName] $group
                lappend next $source
            }
        }
    }
    set front $next
}

# The picture is drawn at twice its width and scaled down with a small palette, which averages the viewer's
# fill pattern away and keeps the file small.
file mkdir [file dirname $image]
set width 800
set drawing $build_dir/reports/${level}_${stage}_drawing.png
gui::show {
    dict for {name group} $colour {
        gui::highlight_inst $name $group
    }
    gui::fit
    foreach {control visible} {
        Layers/* false
        Nets/* false
        Instances/Physical/* false
        Misc/Instances/Pins false
        Misc/Instances/Names false
        Misc/Instances/Blockages true
        Misc/Regions false
        {Misc/Scale bar} true
    } {
        gui::set_display_controls $control visible $visible
    }
    # A routed level shows its upper metal over the cells: the signal wiring and the supply straps.
    if {$stage eq "final" && !$gates} {
        foreach layer $wiring_layers {
            gui::set_display_controls Layers/$layer visible true
        }
        foreach kind $wiring_nets {
            gui::set_display_controls Nets/$kind visible true
        }
        gui::set_display_controls Misc/Instances/Blockages visible false
    }
    save_image -width [expr {2 * $width}] $drawing
} false
exec magick $drawing -filter Box -resize ${width}x -colors 32 -strip PNG8:$image
