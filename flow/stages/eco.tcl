source [file join [file dirname [info script]] .. setup.tcl]

define_corners slow fast
read_db $build_dir/route.odb
read_timing_views slow slow
read_timing_views fast fast
set_dont_use $dont_use
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set block [ord::get_db_block]

# slow with the maximum and fast with the minimum extraction rules
proc extract_corners {} {
    global build_dir
    extract_routed eco {slow max fast min}
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco_$corner.spef
    }
}

proc violations {} {
    set count 0
    foreach {side corner} {max slow min fast min slow} {
        if {[worst_slack -$side -corner $corner] < 0} {
            incr count
        }
    }
    # Sign-off extracts the wires anew and reads slews a few percent above these, so a slew or load within the
    # repair's margin of its limit counts as well.
    global slew_margin cap_margin
    if {[sta::max_slew_check_slack_limit] < $slew_margin / 100.0} {
        incr count
    }
    if {[sta::max_capacitance_check_slack_limit] < $cap_margin / 100.0} {
        incr count
    }
    return $count
}

proc summary {title} {
    global report_dir
    set summary [open $report_dir/eco.txt a]
    puts $summary $title
    puts $summary "  setup wns  [format %.3f [worst_slack -max -corner slow]] ns (ss_100C_1v60)"
    puts $summary "  setup tns  [format %.3f [total_negative_slack -max -corner slow]] ns"
    puts $summary "  hold wns   [format %.3f [worst_slack -min -corner fast]] ns (ff_n40C_1v95)"
    puts $summary "  hold tns   [format %.3f [total_negative_slack -min -corner fast]] ns"
    puts $summary "  hold wns   [format %.3f [worst_slack -min -corner slow]] ns (ss_100C_1v60)"
    puts $summary "  slew and load violations  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
    puts $summary [format "  least slew and load slack  %.1f %% %.1f %% of the limit" \
        [expr {100 * [sta::max_slew_check_slack_limit]}] [expr {100 * [sta::max_capacitance_check_slack_limit]}]]
    close $summary
}

file delete $report_dir/eco.txt
extract_corners
summary "routed"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 3 > $report_dir/eco_before_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 3 >> $report_dir/eco_before_ends.txt

# One round of edits on the routed database: the body edits on the extracted wires, only the new and resized
# cells are placed, and the nets whose pins changed or moved are routed again and extracted.
proc eco_round {title body} {
    global block report_dir min_routing_layer max_routing_layer route_iterations route_seed
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    uplevel #0 $body
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        # A cell that was taken out and made again under its old name stands where it was made, not where it was.
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
                {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
                {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    set summary [open $report_dir/eco.txt a]
    puts $summary "$title: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
        [dict size $touched] nets routed again, router violations [detailed_route_num_drvs]"
    close $summary
    extract_corners
    summary "after $title"
}

# clock balancing
# Where the level sets a clock window, the leaves that the clock reaches earlier than the window allows are
# delayed first, on the extracted wires, and the repair rounds then see the clock as it will stay.
if {[info exists clock_leaf_window]} {
    source $flow_dir/clock_balance.tcl
    file delete $report_dir/clock_balance.txt
    if {$level eq "abingdon_corr"} {
        source $flow_dir/clock_trunk.tcl

        # A delay cell abutted by another one in the crowded west strip lost every access to its input pin.
        set_placement_padding -masters $clock_delay_cells -left 1 -right 1
        eco_round "clock groups" {
            balance_clock_groups $report_dir/clock_balance.txt
            protect_trunk
        }
    }
    for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
        set ::balance_added 0
        eco_round "clock balance $pass" {
            set balance_added [balance_clock_leaves $clock_leaf_window $report_dir/clock_balance.txt]
        }
        if {!$::balance_added} break
    }
    if {[$block findInst gate_buffer1] ne "NULL"} {
        eco_round "clock gate clusters" {
            balance_gate_clusters $clock_leaf_window $clock_gate_far_window $clock_gate_insert_margin \
                $report_dir/clock_balance.txt
        }
    }
    set report [open $report_dir/clock_balance.txt a]
    puts $report "after balancing:"
    close $report
    balance_clock_leaves "" $report_dir/clock_balance.txt
}

# repair rounds
# Each round repairs on the extracted wires, places only the new and resized cells, and routes again the
# nets whose pins changed or moved.
keep_read_data
set round 0
while {[violations] > 0 && $round < $eco_rounds} {
    incr round
    eco_round "round $round" {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

        # Hold cells are weak, and one that lands in front of a long wire breaks the slew limit, so the limits
        # are repaired once more behind them.
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
}
set antennas [check_antennas -report_file $report_dir/antenna_eco.txt]
report_read_capture eco
set summary [open $report_dir/eco.txt a]
puts $summary "antenna violations  $antennas"
close $summary
save_stage eco
