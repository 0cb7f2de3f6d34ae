# clock structure
# The clock enters at the middle of the west edge, and a root buffer beside the pin drives five branches. Two
# west heads, one at the west end of each inner channel, drive the west strip, which is cut by height into
# parts of equal counts. Each part has a feed buffer beside its head and a driver among its registers, and the
# clk0 pins of banks 0 and 1 join the parts beside them. The engine trunk runs along the north channel just above the engines, and its spine
# in the middle drives a buffer beside each engine's clock pin, at equal distances either side, which keeps
# the pin's edge sharp and its wire short. The north and
# south trunks each run from a head at the west end of their channel to a spine in its middle, which drives
# four taps, one over each engine column, through two halves. A tap holds the sinks of its column in its
# half of the die: the channel's units, the bank clock pins and the gaps, and the last column the east strip.
# The die-edge strip beyond the banks has a tap of its own over each column, fed by a riser beside the
# channel tap.
# The tree builder builds only the leaves below the taps and the west drivers.
#
# The engines' registers lie behind their own tree, so the engine trunk is the fastest branch. Every other
# group of sinks is brought to the latest group by delay cells in front of its head, tap or feed buffer, where
# the channel has room for them.

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer inside the box of a region joins it, so that legalization keeps it there.
proc place_clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]

    # A cell that lands on a free site keeps its place in legalization, so it takes the row's orientation here.
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
            $inst setOrient [$row getOrient]
            $inst setLocation [lindex [$inst getLocation] 0] [$box yMin]
            break
        }
    }
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin]
                    && [dbu $y] <= [$box yMax]} {
                $region addInst $inst
                return $inst
            }
        }
    }
    return $inst
}

# a buffer at x y driven by the net feed, and its output net
proc clock_stage {name x y feed} {
    global clock_trunk_cell clock_trunk_input clock_trunk_output
    set master [[ord::get_db] findMaster $clock_trunk_cell]
    set inst [place_clock_buffer $master $name $x $y]
    set net [new_clock_net ${name}_out]
    [$inst findITerm $clock_trunk_input] connect $feed
    [$inst findITerm $clock_trunk_output] connect $net
    return $net
}

# the bank clock pin behind a port's clock gate, as the pin and the bank, or the sink itself
proc bank_clock_pin {iterm} {
    set inst [$iterm getInst]
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
            if {![[[$load getInst] getMaster] isBlock]} continue
            return [list [[$load getMTerm] getName] [$load getInst]]
        }
    }
    return [list [[$iterm getMTerm] getName] $inst]
}

# one of the banks whose clk0 pin stands beside the west strip
proc west_bank {inst} {
    foreach bank $::clock_west_banks {
        if {[string match $bank.* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc box_centre {box} {
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds the structure, moves every sink onto its branch and returns the nets that the tree builder takes.
proc build_clock_trunk {} {
    global clock_pin engine_cell sram report_dir clock_engine_trunk_rise clock_west_banks
    global clock_head_inset macro_halo clock_west_parts clock_riser_offset
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_pin] getNet]

    # floorplan by query
    set engines {}
    set bank_bottom_north 1e9
    set bank_top_south -1e9
    set bank_top_north -1e9
    set bank_bottom_south 1e9
    set engine_bottom 1e9
    set engine_top -1e9
    set die_middle [expr {[micron [[$block getDieArea] yMax]] / 2}]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$name eq $engine_cell} {
            lappend engines [list [lindex [box_centre $box] 0] $inst]
            set engine_bottom [expr {min($engine_bottom, [micron [$box yMin]])}]
            set engine_top [expr {max($engine_top, [micron [$box yMax]])}]
        } elseif {$name eq $sram && [micron [$box yMin]] > $die_middle} {
            set bank_bottom_north [expr {min($bank_bottom_north, [micron [$box yMin]])}]
            set bank_top_north [expr {max($bank_top_north, [micron [$box yMax]])}]
        } elseif {$name eq $sram} {
            set bank_top_south [expr {max($bank_top_south, [micron [$box yMax]])}]
            set bank_bottom_south [expr {min($bank_bottom_south, [micron [$box yMin]])}]
        }
    }
    set engines [lmap entry [lsort -real -index 0 $engines] { lindex $entry 1 }]
    if {[llength $engines] != 4} {
        error "found [llength $engines] engines, expected 4"
    }
    set columns [lmap engine $engines { lindex [box_centre [$engine getBBox]] 0 }]
    set middle [expr {($engine_bottom + $engine_top) / 2}]
    set channel_y [dict create \
        north [expr {($engine_top + $bank_bottom_north) / 2}] \
        south [expr {($bank_top_south + $engine_bottom) / 2}]]
    set edge_y [dict create \
        north [expr {($bank_top_north + [micron [[$block getDieArea] yMax]]) / 2}] \
        south [expr {$bank_bottom_south / 2}]]
    set engine_trunk_y [expr {$engine_top + $macro_halo + $clock_engine_trunk_rise}]
    set west_box [lindex [[$block findRegion west_strip] getBoundaries] 0]
    set west_edge [micron [$west_box xMax]]
    set root_x [expr {([micron [$west_box xMin]] + $west_edge) / 2}]
    set head_x [expr {$west_edge + $macro_halo + $clock_head_inset}]
    set spine_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]

    # sinks by group
    set sinks {}
    set west {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        lassign [bank_clock_pin $iterm] pin bank
        lassign [box_centre [$iterm getBBox]] x y
        set side [expr {$y > $middle ? "north" : "south"}]
        if {[[$inst getMaster] getName] eq $engine_cell} {
            set group engine[lsearch -exact $engines $inst]
        } elseif {$x < $west_edge || ($pin eq "clk0" && [west_bank $bank])} {
            lappend west [list $y $iterm]
            continue
        } else {
            set column 0
            foreach centre $columns at {0 1 2 3} {
                if {abs($x - $centre) < abs($x - [lindex $columns $column])} {
                    set column $at
                }
            }
            set group $side$column
            if {$y > $bank_top_north || $y < $bank_bottom_south} {
                set group edge_$side$column
            }
        }
        dict lappend sinks $group $iterm
    }
    # The west strip is cut by height into parts of equal counts, each with its own driver.
    set west [lsort -real -index 0 $west]
    set size [expr {([llength $west] + $clock_west_parts - 1) / $clock_west_parts}]
    for {set part 0} {$part < $clock_west_parts} {incr part} {
        dict set sinks west$part [lmap entry [lrange $west [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
            lindex $entry 1
        }]
    }
    if {[llength [dict keys $sinks engine*]] != 4} {
        error "[llength [dict keys $sinks engine*]] engine clock pins found, expected 4"
    }

    # root
    set master [[ord::get_db] findMaster $::clock_trunk_cell]
    set root [place_clock_buffer $master clock_root $root_x $middle]
    set root_net [new_clock_net clock_trunk]
    [$root findITerm $::clock_trunk_input] connect $clock_net
    [$root findITerm $::clock_trunk_output] connect $root_net
    set trunk_nets [list $root_net]
    set feeds {}

    # west heads, and a driver at the mean height of each part's sinks
    for {set part 0} {$part < $clock_west_parts} {incr part} {
        set side [expr {$part < $clock_west_parts / 2 ? "south" : "north"}]
        if {![dict exists $feeds west_$side]} {
            set head [clock_stage clock_west_$side $head_x [dict get $channel_y $side] $root_net]
            lappend trunk_nets $head
            dict set feeds west_$side $head
        }
        set heights [lmap iterm [dict get $sinks west$part] { lindex [box_centre [$iterm getBBox]] 1 }]
        set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
        set feed [clock_stage clock_west${part}_feed $head_x [dict get $channel_y $side] [dict get $feeds west_$side]]
        lappend trunk_nets $feed
        dict set feeds west$part [clock_stage clock_west$part $root_x $y $feed]
    }

    # Each spine drives two halves, midway between the engine columns of its half, which keeps every trunk
    # net within one column pitch and its edge sharp.
    set halves [dict create \
        west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
        east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

    # The engine trunk drives a buffer beside each engine's clock pin.
    set head [clock_stage clock_engine_head $head_x $engine_trunk_y $root_net]
    set spine [clock_stage clock_engine_spine $spine_x $engine_trunk_y $head]
    lappend trunk_nets $head $spine
    dict for {half x} $halves {
        dict set feeds engine_$half [clock_stage clock_engine_spine_$half $x $engine_trunk_y $spine]
        lappend trunk_nets [dict get $feeds engine_$half]
    }
    foreach index {0 1 2 3} {
        set pin [lindex [dict get $sinks engine$index] 0]
        lassign [box_centre [$pin getBBox]] x y
        set half [expr {$index < 2 ? "west" : "east"}]
        dict set feeds engine$index [clock_stage clock_engine_pin$index $x $engine_trunk_y \
            [dict get $feeds engine_$half]]
    }

    # North and south trunks. Beside each channel tap a riser drives the wire across the bank to a tap in the
    # die-edge strip, since the tree builder reaches that strip round the west end of the banks otherwise.
    foreach side {north south} {
        set y [dict get $channel_y $side]
        set head [clock_stage clock_head_$side $head_x $y $root_net]
        set spine [clock_stage clock_spine_$side $spine_x $y $head]
        lappend trunk_nets $head $spine
        dict for {half x} $halves {
            dict set feeds ${side}_$half [clock_stage clock_spine_${side}_$half $x $y $spine]
            lappend trunk_nets [dict get $feeds ${side}_$half]
        }
        foreach column {0 1 2 3} x $columns {
            set half [expr {$column < 2 ? "west" : "east"}]
            dict set feeds $side$column [clock_stage clock_tap_$side$column $x $y [dict get $feeds ${side}_$half]]
            if {[dict exists $sinks edge_$side$column]} {
                set riser [clock_stage clock_riser_$side$column [expr {$x + $clock_riser_offset}] $y \
                    [dict get $feeds ${side}_$half]]
                lappend trunk_nets $riser
                dict set feeds edge_$side$column [clock_stage clock_edge_$side$column $x [dict get $edge_y $side] \
                    $riser]
            }
        }
    }

    # sinks onto their branches
    set moved {}
    dict for {group iterms} $sinks {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect [dict get $feeds $group]
        }
        dict set moved $group [llength $iterms]
    }
    global_connect
    detailed_placement

    set report [open $report_dir/clock_trunk.txt w]
    puts $report [format "root at %.1f %.1f, engine trunk at y %.1f, channels at y %.1f and %.1f" \
        $root_x $middle $engine_trunk_y [dict get $channel_y north] [dict get $channel_y south]]
    puts $report [format "columns at x %s, spines at x %.1f" [join [lmap x $columns { format %.1f $x }] " "] $spine_x]
    foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
        if {![string match clock_* $inst]} continue
        set cell [$block findInst $inst]
        lassign [$cell getLocation] x y
        set pins [llength [[[$cell findITerm $::clock_trunk_output] getNet] getITerms]]
        puts $report [format "%-26s %-28s at %7.1f %7.1f, %4d pins on its net" $inst [[$cell getMaster] getName] \
            [micron $x] [micron $y] [expr {$pins - 1}]]
    }
    dict for {group count} $moved {
        puts $report [format "group %-8s %5d sinks" $group $count]
    }
    close $report

    return [lmap group [lsort [dict keys $sinks]] {
        if {[string match engine* $group]} continue
        [dict get $feeds $group] getName
    }]
}

# mean clock arrival at a sample of the registers and bank clock pins behind a driver, at one corner
# The walk passes through clock gates, so that a group of gated registers, or of bank port gates alone, counts
# with the arrival at the pins behind them.
proc driver_arrival {driver corner} {
    global sram
    set pins {}
    set nets [list [[$driver findITerm $::clock_trunk_output] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $sram} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            } elseif {[$master isBlock]} {
                continue
            } elseif {[regexp {sdlclkp|dlclkp} [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[is_register $master]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            } elseif {[$inst getFirstOutput] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    set step [expr {max(1, [llength $pins] / $::clock_balance_sample)}]
    set total 0.0
    set count 0
    for {set at 0} {$at < [llength $pins]} {incr at $step} {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins [lindex $pins $at]]}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival found behind [$driver getName]"
    }
    return [expr {$total / $count}]
}

# mean arrival at the engines' registers: each clock pin's arrival and the middle of the engine's own tree,
# from the minimum and maximum clock tree paths of its slow view
proc engine_arrival {} {
    global engine_cell
    set paths [engine_tree_paths]
    set total 0.0
    set count 0
    foreach engine [get_cells -filter "ref_name == $engine_cell"] {
        set pin [get_pins -of_objects $engine -filter "name == clk"]
        set slew [get_property $pin slew_max_rise]
        set tree 0.0
        foreach kind {min max} {
            lassign [dict get $paths $kind] index values
            set tree [expr {$tree + [table_value $index $values $slew] / 2}]
        }
        set total [expr {$total + [slow_arrival $pin] + $tree}]
        incr count
    }
    expr {$total / $count}
}

# arrival of a group, by name: engines, or the driver's own registers
proc group_arrival {group} {
    if {$group eq "engines"} {
        return [engine_arrival]
    }
    driver_arrival [[ord::get_db_block] findInst $group] slow
}

# latest arrival over several groups
proc groups_arrival {groups} {
    tcl::mathfunc::max {*}[lmap group $groups { group_arrival $group }]
}

# the delay cells in front of a driver, from the driver back
proc delay_chain {driver} {
    set chain {}
    set inst $driver
    while {1} {
        set feed [[$inst findITerm $::clock_trunk_input] getNet]
        set source ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match [$driver getName]_delay* [$source getName]]} {
            return $chain
        }
        lappend chain $source
        set inst $source
    }
}

# Runs body with the trunk cells' protection from repair lifted.
proc unprotected {body} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    set code [catch {uplevel 1 $body} result]
    foreach inst $kept {
        if {![catch {$inst getName}]} {
            $inst setDoNotTouch 1
        }
    }
    return -code $code $result
}

proc protect_trunk {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(root|west|engine_|head_|spine_|tap_|riser_|edge_)} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# An edit of a driver's delay chain is {add MASTER}, {remove MASTER} or {swap MASTER OTHER}, the last two on
# the delay cell of that master nearest the driver, since the cells of a chain are in series. apply_chain_edit
# returns what undoes it exactly: {drop CELL}, {restore MASTER NAME X Y ORIENT FEED LOADS} or {swap CELL MASTER}.
proc apply_chain_edit {driver edit {at ""}} {
    global clock_trunk_input clock_trunk_output
    set block [ord::get_db_block]
    lassign $edit kind master other
    if {$at eq ""} {
        set at [lmap value [$driver getLocation] { micron $value }]
    }
    switch $kind {
        add {
            set input [$driver findITerm $clock_trunk_input]
            set feed [$input getNet]
            set count 1
            while {[$block findInst [$driver getName]_delay$count] ne "NULL"} {
                incr count
            }
            set delay [place_clock_buffer $master [$driver getName]_delay$count {*}$at]
            set net [new_clock_net [$delay getName]_out]
            [$delay findITerm $clock_trunk_input] connect $feed
            [$delay findITerm $clock_trunk_output] connect $net
            $input disconnect
            $input connect $net
            return [list drop $delay]
        }
        restore {
            lassign $edit kind master name x y orient feed loads
            set delay [odb::dbInst_create $block $master $name]
            $delay setOrient $orient
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set net [new_clock_net ${name}_out]
            [$delay findITerm $clock_trunk_input] connect $feed
            [$delay findITerm $clock_trunk_output] connect $net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            return [list drop $delay]
        }
        drop {
            set cell $master
        }
        swap_cell {
            set old [$master getMaster]
            $master swapMaster $other
            return [list swap_cell $master $old]
        }
        default {
            set cell ""
            foreach delay [delay_chain $driver] {
                if {$cell eq "" && [$delay getMaster] eq $master} {
                    set cell $delay
                }
            }
            if {$cell eq ""} {
                error "[$driver getName] has no delay cell [$master getName]"
            }
        }
    }
    if {$kind eq "swap"} {
        $cell swapMaster $other
        return [list swap_cell $cell $master]
    }
    set undo [list restore [$cell getMaster] [$cell getName] {*}[$cell getLocation] [$cell getOrient] \
        [[$cell findITerm $clock_trunk_input] getNet]]
    set feed [lindex $undo 6]
    set net [[$cell findITerm $clock_trunk_output] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $cell} {
            lappend loads $iterm
            $iterm disconnect
            $iterm connect $feed
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    return [list {*}$undo $loads]
}


# groups of the top's sinks, each behind one driver of the trunk
proc clock_groups {} {
    set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
    concat [lsort [lsearch -all -inline -regexp $names {^clock_west[0-9]+$}]] engines \
        [lsort [lsearch -all -inline -regexp $names {^clock_(tap|edge)_(north|south)[0-9]$}]]
}

# the cell in front of which a group's delay cells stand: its tap, the riser of an edge tap, the engine
# trunk's head, or for a west part the west head that feeds it, ahead of the part's own feed buffer and its
# delay cells
proc group_point {group} {
    set block [ord::get_db_block]
    if {$group eq "engines"} {
        return [$block findInst clock_engine_head]
    }
    if {[regexp {^clock_edge_(.*)$} $group -> place]} {
        return [$block findInst clock_riser_$place]
    }
    if {![string match clock_west* $group]} {
        return [$block findInst $group]
    }
    set first [$block findInst ${group}_feed]
    set chain [delay_chain $first]
    if {[llength $chain]} {
        set first [lindex $chain end]
    }
    foreach iterm [[[$first findITerm $::clock_trunk_input] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no head drives $group"
}

# every choice of up to size cells from masters, repeats allowed, as lists
proc chain_choices {masters size} {
    set choices [list {}]
    if {$size == 0} {
        return $choices
    }
    foreach master $masters at [lsort -integer [lmap master $masters { incr count }]] {
        foreach rest [chain_choices [lrange $masters [expr {$at - 1}] end] [expr {$size - 1}]] {
            lappend choices [list $master {*}$rest]
        }
    }
    lsort -unique $choices
}

# Rebuilds the delay chain in front of driver so that the latest of members comes need ns later, judged under
# placement estimates, and returns the chain's cells and the shift reached. The chain is chosen whole from
# the delay of each cell alone, since a greedy edit cannot trade one long cell for two short ones, and then
# refined one edit at a time, because the cells' delays do not add up exactly. New delay cells stand at the
# point at, in microns.
proc tune_chain {driver members need at} {
    set masters [lmap cell $::clock_delay_cells { [ord::get_db] findMaster $cell }]
    set start [groups_arrival $members]
    foreach delay [delay_chain $driver] {
        apply_chain_edit $driver [list remove [$delay getMaster]] $at
    }
    estimate_parasitics -placement
    set bare [groups_arrival $members]
    set delays {}
    foreach master $masters {
        set undo [apply_chain_edit $driver [list add $master] $at]
        estimate_parasitics -placement
        dict set delays $master [expr {[groups_arrival $members] - $bare}]
        apply_chain_edit $driver $undo
    }
    set wanted [expr {$start + $need - $bare}]
    set best {}
    foreach choice [chain_choices $masters $::clock_chain_length] {
        set total [tcl::mathop::+ 0.0 {*}[lmap master $choice { dict get $delays $master }]]
        if {![info exists best_error] || abs($wanted - $total) < $best_error - 0.001} {
            set best $choice
            set best_error [expr {abs($wanted - $total)}]
        }
    }
    foreach master $best {
        apply_chain_edit $driver [list add $master] $at
    }
    estimate_parasitics -placement
    set shift [expr {[groups_arrival $members] - $start}]

    while {1} {
        set candidates [lmap master $masters { list add $master }]
        foreach used [lsort -unique [lmap delay [delay_chain $driver] { $delay getMaster }]] {
            lappend candidates [list remove $used]
            foreach master $masters {
                if {$master ne $used} {
                    lappend candidates [list swap $used $master]
                }
            }
        }
        set edit ""
        set edit_shift $shift
        foreach candidate $candidates {
            set undo [apply_chain_edit $driver $candidate $at]
            estimate_parasitics -placement
            set trial [expr {[groups_arrival $members] - $start}]
            apply_chain_edit $driver $undo
            if {abs($need - $trial) < abs($need - $edit_shift) - 0.005} {
                set edit $candidate
                set edit_shift $trial
            }
        }
        if {$edit eq ""} break
        apply_chain_edit $driver $edit $at
        set shift $edit_shift
    }
    estimate_parasitics -placement
    list [lmap delay [delay_chain $driver] { [$delay getMaster] getName }] $shift
}

# Brings every group to the latest one: first by the delay cells in front of each point, judged by the latest
# of its groups, then each west part, which can only be later than that, by delay cells of its own in front of
# its feed buffer beside the west head, since the west strip has no room for them. The feed buffer drives the
# wire into the strip, and the part's driver keeps its full size and sharp edge. The arrivals come from the parasitics loaded at the call; each edit is judged
# by the change that it makes under placement estimates, which the call leaves loaded. Points that already
# have delay cells, and their groups, do not set the target, so that the target does not follow the
# balancing's own delays. Returns the number of chains changed.
proc balance_clock_groups {report_file} {
    set block [ord::get_db_block]
    set groups [clock_groups]
    set points {}
    foreach group $groups {
        dict lappend points [[group_point $group] getName] $group
    }
    set arrivals {}
    foreach group $groups {
        dict set arrivals $group [group_arrival $group]
    }
    set target -1e9
    dict for {point members} $points {
        if {[llength [delay_chain [$block findInst $point]]]} continue
        foreach group $members {
            if {[string match clock_west* $group] && [llength [delay_chain [$block findInst ${group}_feed]]]} continue
            set target [expr {max($target, [dict get $arrivals $group])}]
        }
    }
    set report [open $report_file a]
    puts $report [format "groups: target %.4f ns at the slow corner" $target]
    estimate_parasitics -placement
    set base {}
    foreach group $groups {
        dict set base $group [group_arrival $group]
    }
    set edits 0
    unprotected {
        dict for {point members} $points {
            set driver [$block findInst $point]
            set need [expr {$target - [tcl::mathfunc::max {*}[lmap group $members { dict get $arrivals $group }]]}]
            set at [lmap value [$driver getLocation] { micron $value }]
            set before [lsort [lmap delay [delay_chain $driver] { [$delay getMaster] getName }]]
            lassign [tune_chain $driver $members $need $at] chain shift
            if {[lsort $chain] ne $before} {
                incr edits
            }
            puts $report [format "%-24s %+.4f ns to go: %s, %+.4f ns" $point $need \
                [expr {[llength $chain] ? [join $chain ", "] : "no delay cell"}] $shift]
        }

        # west parts, each by a chain of its own in front of its feed buffer
        foreach group $groups {
            if {![string match clock_west* $group]} continue
            set feed [$block findInst ${group}_feed]
            set need [expr {$target - [dict get $arrivals $group] - ([group_arrival $group] - [dict get $base $group])}]
            set at [lmap value [$feed getLocation] { micron $value }]
            set before [lsort [lmap delay [delay_chain $feed] { [$delay getMaster] getName }]]
            lassign [tune_chain $feed [list $group] $need $at] chain shift
            if {[lsort $chain] ne $before} {
                incr edits
            }
            puts $report [format "%-24s %+.4f ns to go: %s, %+.4f ns" $group $need \
                [expr {[llength $chain] ? [join $chain ", "] : "no delay cell"}] $shift]
        }
    }

    # Trials take cells out and put them back, so every net along each chain is routed again.
    foreach point [concat [dict keys $points] [lmap group [lsearch -all -inline $groups clock_west*] { set group ${group}_feed }]] {
        set driver [$block findInst $point]
        set nets [list [[$driver findITerm $::clock_trunk_input] getNet]]
        foreach delay [delay_chain $driver] {
            lappend nets [[$delay findITerm $::clock_trunk_input] getNet]
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach group $groups {
        puts $report [format "%-24s %.4f ns before, %.4f ns estimated after" $group [dict get $arrivals $group] \
            [expr {[dict get $arrivals $group] + [group_arrival $group] - [dict get $base $group]}]]
    }
    puts $report "$edits edits"
    close $report
    return $edits
}
