source [file join [file dirname [info script]] .. flow setup.tcl]

set start_dir [file normalize $::env(START_DIR)]
set plan [file normalize $::env(PLAN)]
set prefix $::env(ECO_PREFIX)

# buffer for the new loads of an existing net that they overload
set eco_buffer sky130_fd_sc_hd__buf_2

# the typical corner is where the clock-pin slew limit applies
define_corners slow typical fast
read_db $start_dir/final.odb
read_timing_views slow slow
read_timing_views typical typical
read_timing_views fast fast
set_dont_use $dont_use
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set block [ord::get_db_block]
source $plan

# names as the layout keeps them, with the brackets of bus bits escaped
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no cell $name"
    }
    return $inst
}

proc find_or_make_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $name]]
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}
global_route -start_incremental

# changed registers take their new D cone
set touched {}
foreach item $eco_reconnect {
    lassign $item name pin net_name
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    dict set touched [$old getName] 1
    connect_pin $inst $pin [find_or_make_net $net_name]
}

# cells of the old cone that lost their last load
set removed {}
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [load_count $net] > 0} {
            error "$name still drives [load_count $net] loads on [$net getName]"
        }
        dict set touched [$net getName] 1
    }
    lappend removed $name [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
}

# new gates and registers
# Registers are the scan twins of the reference's flops, as every register of the layout is; their clock and
# scan pins are joined once they are placed.
set db [ord::get_db]
set added {}
foreach item $eco_gates {
    lassign $item name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![string match "$prefix*" $name]} {
        error "gate $name of $master_name cannot be added"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        connect_pin $inst $pin [find_or_make_net $net_name]
    }
    lappend added $inst
}
set registers {}
foreach item $eco_registers {
    lassign $item name master_name d q
    set master [scan_twin [$db findMaster $master_name]]
    set inst [odb::dbInst_create $block $master [escaped $name]]
    connect_pin $inst D [find_or_make_net $d]
    connect_pin $inst Q [find_or_make_net $q]
    lappend added $inst
    lappend registers $inst
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# placement
# Each new cell goes on the sites of fill cells nearest to what it connects to: the driver of each input and
# the loads of its output, new cells by their own place once they have one. Only the fill under a new cell is
# taken out, and the rest of the layout stays where it is.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc neighbours {inst places} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
            set name [$other_inst getName]
            if {[dict exists $places $name]} {
                lappend points [dict get $places $name]
            } elseif {[$other_inst isPlaced]} {
                lappend points [centre $other_inst]
            }
        }
    }
    return $points
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set targets {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set points [neighbours $inst $targets]
        if {[llength $points] > 0} {
            dict set targets [$inst getName] [mean $points]
        }
    }
}
foreach inst $added {
    if {![dict exists $targets [$inst getName]]} {
        error "[$inst getName] connects to nothing placed"
    }
}

# fill of the rows around the targets, as runs of abutting fill cells
set reach [dbu 60.0]
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach {name point} $targets {
    lassign $point x y
    set low_x [expr {min($low_x, $x - $reach)}]
    set low_y [expr {min($low_y, $y - $reach)}]
    set high_x [expr {max($high_x, $x + $reach)}]
    set high_y [expr {max($high_y, $y + $reach)}]
}
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
    dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}
set runs {}
dict for {y cells} $fill_by_row {
    set row_runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x width inst
        set last [lindex $row_runs end]
        if {$last ne "" && [lindex $last 1] == $x} {
            lset row_runs end [list [lindex $last 0] [expr {$x + $width}] [list {*}[lindex $last 2] $inst]]
        } else {
            lappend row_runs [list $x [expr {$x + $width}] [list $inst]]
        }
    }
    dict set runs $y $row_runs
}
set row_orient {}
set site_width 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_x $x
}

set taken_fill {}
proc place_on_fill {inst point} {
    global runs row_orient site_width row_x taken_fill
    lassign $point target_x target_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    dict for {y row_runs} $runs {
        set index 0
        foreach run $row_runs {
            lassign $run start end
            if {$end - $start >= $width} {
                set x [expr {round(($target_x - $width / 2.0 - $row_x) / $site_width) * $site_width + $row_x}]
                set x [expr {max($x, $start)}]
                set x [expr {min($x, $end - $width)}]
                set x [expr {$x - ($x - $row_x) % $site_width}]
                if {$x >= $start} {
                    set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $y $index $x]
                    }
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no room for [$inst getName] near $target_x $target_y"
    }
    lassign $best cost y index x
    lassign [lindex [dict get $runs $y] $index] start end fills
    set left {}
    set right {}
    foreach fill $fills {
        lassign [$fill getLocation] fill_x
        if {$fill_x + [[$fill getMaster] getWidth] > $x && $fill_x < $x + $width} {
            lappend taken_fill [$fill getName]
            odb::dbInst_destroy $fill
        } elseif {$fill_x < $x} {
            lappend left $fill
        } else {
            lappend right $fill
        }
    }
    set row_runs [lreplace [dict get $runs $y] $index $index \
        [list $start $x $left] [list [expr {$x + $width}] $end $right]]
    dict set runs $y $row_runs
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $cost
}

# gives the sites of a placed new cell back as a run without fill, joined to the runs beside it
proc free_place {inst} {
    global runs
    lassign [$inst getLocation] x y
    set end [expr {$x + [[$inst getMaster] getWidth]}]
    set start $x
    set fills {}
    set kept {}
    foreach run [dict get $runs $y] {
        lassign $run run_start run_end run_fills
        if {$run_end == $start} {
            set start $run_start
            set fills [concat $run_fills $fills]
        } elseif {$run_start == $end} {
            set end $run_end
            set fills [concat $fills $run_fills]
        } else {
            lappend kept $run
        }
    }
    lappend kept [list $start $end $fills]
    dict set runs $y [lsort -integer -index 0 $kept]
    $inst setPlacementStatus NONE
}

# registers first, then each gate by the places of what it connects to
set placed {}
foreach inst [concat $registers [lrange $added 0 end-[llength $registers]]] {
    set points [neighbours $inst $placed]
    set point [expr {[llength $points] > 0 ? [mean $points] : [dict get $targets [$inst getName]]}]
    place_on_fill $inst $point
    dict set placed [$inst getName] [centre $inst]
}

# clock
# Each new register joins the leaf net whose driver is nearest, among the leaves of the registers around it,
# that has taken fewer than leaf_new_sinks new registers, so that no leaf's slew grows by much; the tree's
# cells stay as they are. The routed result is held to the clock-pin slew limit at the typical corner below.
set leaf_new_sinks [expr {[info exists ::env(ECO_LEAF_SINKS)] ? $::env(ECO_LEAF_SINKS) : 2}]
set leaf_taken {}
set clock_leaves {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || [lsearch -exact $registers $inst] >= 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        dict set clock_leaves [$net getName] [centre [$driver getInst]]
    }
}
foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    dict for {name point} $clock_leaves {
        if {[dict exists $leaf_taken $name] && [dict get $leaf_taken $name] >= $leaf_new_sinks} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    if {$best eq ""} {
        error "no clock leaf near [$inst getName] can take another register"
    }
    set leaf [$block findNet [lindex $best 1]]
    connect_pin $inst CLK $leaf
    dict incr leaf_taken [$leaf getName]
    dict set touched [$leaf getName] 1
}

# scan
# The new registers are stitched, nearest first, into the top's chain that passes nearest to them, behind the
# chain's register nearest to them, and take that register's scan enable.
set chains {}
set handle [open $start_dir/scan_chains.tsv]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position flop
    dict lappend chains $chain $flop
}
close $handle
lassign [mean [lmap inst $registers {centre $inst}]] centre_x centre_y
set best ""
dict for {chain flops} $chains {
    set index 0
    foreach flop $flops {
        lassign [centre [find_inst $flop]] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $chain $index]
        }
        incr index
    }
}
lassign $best distance scan_chain after
set flops [dict get $chains $scan_chain]
if {$after == [llength $flops] - 1} {
    incr after -1
}
set previous [find_inst [lindex $flops $after]]
set next [find_inst [lindex $flops [expr {$after + 1}]]]
set scan_net [[$next findITerm SCD] getNet]
set enable_net [[$previous findITerm SCE] getNet]

set order {}
set remaining $registers
lassign [centre $previous] x y
while {[llength $remaining] > 0} {
    set nearest ""
    foreach inst $remaining {
        lassign [centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    set inst [lindex $nearest 1]
    lappend order $inst
    set remaining [lsearch -all -inline -not -exact $remaining $inst]
    lassign [centre $inst] x y
}
foreach inst $order {
    connect_pin $inst SCD $scan_net
    connect_pin $inst SCE $enable_net
    set scan_net [[$inst findITerm Q] getNet]
}
dict set touched [[[$next findITerm SCD] getNet] getName] 1
dict set touched [$enable_net getName] 1
connect_pin $next SCD $scan_net

set chain_names [linsert $flops [expr {$after + 1}] {*}[lmap inst $order {$inst getName}]]
dict set chains $scan_chain $chain_names
set handle [open $build_dir/scan_chains.tsv w]
puts $handle $header
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $handle "$chain\t$position\t$flop"
        incr position
    }
}
close $handle

# routing of the new and changed nets
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}

proc route_nets {names} {
    global block report_dir min_routing_layer max_routing_layer route_iterations route_seed
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_function_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    return [detailed_route_num_drvs]
}

# nets whose slew or load breaks its limit on the extracted wires
proc overloaded_nets {} {
    global block build_dir report_dir
    extract_routed eco_function {slow max fast min}
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco_function_$corner.spef
    }
    report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_function_overloads.txt
    set handle [open $report_dir/eco_function_overloads.txt]
    set nets {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin]} continue
        set net [[[find_inst $inst_name] findITerm $pin] getNet]
        dict set nets [$net getName] 1
    }
    close $handle
    return [dict keys $nets]
}

set violations [route_nets [dict keys $touched]]

# repair of the new and changed nets
# An existing net that the new cells overload keeps its old loads, and a buffer takes the new ones.
set buffers 0
set resized {}
set overloaded [overloaded_nets]
if {[llength $overloaded] > 0} {
    global_route -start_incremental
    set again {}
    foreach name $overloaded {
        if {![dict exists $touched $name]} {
            error "net $name breaks its slew or load limit, and the ECO has no repair for it"
        }
        set net [$block findNet $name]
        if {![dict exists $old_nets $name]} {
            # a new net: its new driver takes the next drive strength of its kind, placed again near its
            # connections, and every net of the driver is routed again
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [lsearch -exact $added $driver] < 0} {
                error "net $name breaks its slew or load limit, and no new cell drives it"
            }
            set master [[$driver getMaster] getName]
            if {![regexp {^(.*)_(\d+)$} $master -> kind size]} {
                error "net $name: no drive strength in the name of $master"
            }
            set stronger ""
            foreach step {1 2 4 8 12 16} {
                if {$step > $size && $stronger eq "" && [$db findMaster ${kind}_$step] ne "NULL"} {
                    set stronger ${kind}_$step
                }
            }
            if {$stronger eq ""} {
                error "net $name breaks its slew or load limit, and $master has no stronger kind"
            }
            set point [centre $driver]
            free_place $driver
            $driver swapMaster [$db findMaster $stronger]
            place_on_fill $driver $point
            puts "repair: [$driver getName] from $master to $stronger for net $name"
            lappend resized [$driver getName]
            foreach iterm [$driver getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                    lappend again [[$iterm getNet] getName]
                }
            }
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
                lappend loads $iterm
            }
        }
        incr buffers
        set buffer [odb::dbInst_create $block [$db findMaster $eco_buffer] ${prefix}buffer$buffers]
        set buffered [find_or_make_net ${prefix}buffered$buffers]
        connect_pin $buffer A $net
        connect_pin $buffer X $buffered
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        place_on_fill $buffer [mean [lmap iterm $loads {centre [$iterm getInst]}]]
        lappend added $buffer
        dict set touched $name 1
        dict set touched [$buffered getName] 1
        lappend again $name [$buffered getName]
    }
    set violations [route_nets $again]
    set overloaded [overloaded_nets]
    if {[llength $overloaded] > 0} {
        error "nets still over their slew or load limit after repair: $overloaded"
    }
}
set rerouted 0
set new_nets 0
foreach name [dict keys $touched] {
    if {[dict exists $old_nets $name]} {
        incr rerouted
    } else {
        incr new_nets
    }
}

# fill the sites left over beside the new cells
filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_eco.txt
set antennas [check_antennas -report_file $report_dir/antenna_eco.txt]

# cells that changed place or master
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set fill_added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] in $fill_cells} {
        incr fill_added
    }
}

save_stage eco
file copy -force $build_dir/eco.odb $build_dir/final.odb
file copy -force $build_dir/eco.def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# parasitics and timing
set_cut_resistances
extract_routed final {slow max fast min typical nom}
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner typical $build_dir/final_typical.spef
read_spef -corner fast $build_dir/final_fast.spef

# clock-pin slew at the typical corner on every leaf that took a new register
set slew_report $report_dir/eco_function_leaf_slews.txt
file delete $slew_report
foreach name [dict keys $leaf_taken] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        report_slews -scenes typical -digits 4 [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] >> $slew_report
    }
}
set leaf_slew 0.0
set leaf_slew_pin ""
set slew_lines 0
set handle [open $slew_report]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) \S+ [-0-9.]+:([-0-9.]+) \S+ [-0-9.]+:([-0-9.]+)$} [string trim $line] -> pin rise fall]} {
        error "$slew_report: cannot read the line: $line"
    }
    incr slew_lines
    foreach slew [list $rise $fall] {
        if {$slew > $leaf_slew} {
            set leaf_slew $slew
            set leaf_slew_pin $pin
        }
    }
}
close $handle
if {$slew_lines == 0} {
    error "$slew_report: no clock-pin slew of the leaves that took new registers"
}

set summary [open $report_dir/eco_function.txt w]
puts $summary "cells added          [llength $added] ([llength $registers] registers, [expr {[llength $added] - [llength $registers]}] gates, of which $buffers buffers)"
puts $summary "new gates resized    [llength $resized]"
foreach name $resized {
    puts $summary "  $name [[[find_inst $name] getMaster] getName]"
}
puts $summary "cells removed        [expr {[llength $removed] / 2}]"
foreach {name master} $removed {
    puts $summary "  $name $master"
}
puts $summary "cells moved          [llength $moved]"
foreach name $moved {
    puts $summary "  $name"
}
puts $summary "fill cells removed   [llength $taken_fill]"
puts $summary "fill cells added     $fill_added"
puts $summary "nets routed again    $rerouted"
puts $summary "nets added           $new_nets"
puts $summary "scan chain           $scan_chain, [llength [dict get $chains $scan_chain]] registers, new ones behind [$previous getName]"
puts $summary "router violations    $violations"
puts $summary "antenna violations   $antennas"
puts $summary "merged constraints, propagated clocks, extracted parasitics"
puts $summary "setup wns  [format %.3f [worst_slack -max -corner slow]] ns (ss_100C_1v60)"
puts $summary "setup tns  [format %.3f [total_negative_slack -max -corner slow]] ns"
puts $summary "hold wns   [format %.3f [worst_slack -min -corner fast]] ns (ff_n40C_1v95)"
puts $summary "hold tns   [format %.3f [total_negative_slack -min -corner fast]] ns"
puts $summary "hold wns   [format %.3f [worst_slack -min -corner slow]] ns (ss_100C_1v60)"
puts $summary "slew and load violations  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
puts $summary "clock leaves taken   [llength [dict keys $leaf_taken]], at most $leaf_new_sinks new registers each"
puts $summary "clock-pin slew       [format %.1f [expr {$leaf_slew * 1000}]] ps at most on those leaves (tt_025C_1v80, $leaf_slew_pin), limit [format %.0f [expr {$clock_sink_slew * 1000}]] ps"
puts $summary "\nnew and changed registers"
foreach inst [concat $registers [lmap item $eco_reconnect {find_inst [lindex $item 0]}]] {
    foreach pin {D SCD} {
        set sta_pin [get_pins "[$inst getName]/$pin"]
        set setup [get_property $sta_pin slack_max]
        set hold [get_property $sta_pin slack_min]
        puts $summary [format "  %-56s %-3s setup %7.3f  hold %7.3f" [$inst getName] $pin $setup $hold]
    }
}
close $summary
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $prefix*]] \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/eco_function_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_function_drv.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 > $report_dir/eco_function_latency_$corner.txt
}

if {$leaf_slew > $clock_sink_slew} {
    error "clock-pin slew [format %.1f [expr {$leaf_slew * 1000}]] ps at $leaf_slew_pin breaks the limit of [format %.0f [expr {$clock_sink_slew * 1000}]] ps"
}
if {$violations > 0 || $antennas > 0 || [llength $moved] > 0} {
    error "the ECO leaves $violations router violations, $antennas antenna violations and [llength $moved] moved cells"
}
