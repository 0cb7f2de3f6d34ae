# clock leaf balancing
# The tree builder balances each half of the top's tree coarsely, and the engines' registers hang below their
# own trees, so the clock reaches a few leaves of the top and the engines' registers well before the latest
# leaf. Sourced by the routed level's ECO stage, this delays every leaf whose earliest sink comes more than the
# window ahead of the latest sink of the whole tree, by delay cells in front of the leaf, until its earliest
# sink lies inside the window. No leaf is delayed past the latest sink, so the latest arrival stays as it is.
#
# The sinks are the top's registers, both clock pins of every bank and the registers inside each engine. An
# engine's registers are reached at its clock pin's arrival plus the insertion delay of its own tree, which its
# timing view gives as the minimum and maximum clock tree path at the slow corner. The arrival of a sink is
# that of the rising edge, midway between early and late, as the skew check counts it.

# value of a one-dimensional table at x, by straight lines between its points and beyond its ends
proc table_value {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $x > [lindex $index [expr {$at + 1}]]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# the rising minimum and maximum clock tree path of the engine's slow view, as tables over the clock's slew
proc engine_tree_paths {} {
    global engine_views engine_cell corners
    set file $engine_views/${engine_cell}_[dict get $corners slow].lib
    set handle [open $file]
    set text [read $handle]
    close $handle
    set paths {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "$file has no rising ${kind}_clock_tree_path"
        }
        set pattern [string map [list TEMPLATE $template] \
            {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "$file has no input slew index for $template"
        }
        dict set paths $kind [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    return $paths
}

# arrival of the rising clock edge at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock pin [get_full_name $pin] has no arrival at the slow corner"
    }
    expr {($early + $late) / 2}
}

# earliest and latest arrival of the sinks behind one clock pin at the slow corner: the pin itself, or an
# engine's registers behind its clock pin
proc sink_range {pin engine_paths} {
    set arrival [slow_arrival $pin]
    if {![regexp {^u_engine[0-9]+/clk$} [get_full_name $pin]]} {
        return [list $arrival $arrival]
    }
    set slew [get_property $pin slew_max_rise]
    lassign [dict get $engine_paths min] index values
    set low [table_value $index $values $slew]
    lassign [dict get $engine_paths max] index values
    set high [table_value $index $values $slew]
    list [expr {$arrival + $low}] [expr {$arrival + $high}]
}

# every clock sink pin: registers, bank clock pins and engine clock pins
proc clock_sink_pins {} {
    global sram engine_cell
    set pins [all_registers -clock_pins -edge_triggered -rise_clock clk]
    foreach bank [get_cells -filter "ref_name == $sram"] {
        foreach port {clk0 clk1} {
            lappend pins [get_pins -of_objects $bank -filter "name == $port"]
        }
    }
    foreach engine [get_cells -filter "ref_name == $engine_cell"] {
        lappend pins [get_pins -of_objects $engine -filter "name == clk"]
    }
    return $pins
}

# leaves: the tree's cell in front of each sink, with the sinks that it drives, by the cell
# A register behind a clock gate hangs on the cell that drives the gate's clock pin, through the gate and the
# buffer behind it, so that an edit delays the gated registers with the free ones beside them. Edited on their
# own, a gate's buffer and the leaf in front of its gate had both been delayed, and the gated registers came
# up to 0.2 ns later than the pass had estimated. ::leaf_loads keeps the pins that each leaf drives itself,
# whose slew is the leaf's. A leaf that also drives cells of the tree below it (::leaf_inner) moves every
# leaf below it (::leaf_below) when it is edited: judged on its own sinks alone, a delay cell in front of one
# came out 0.4 to 0.7 ns later than estimated at the leaves under it, and the latest sink crept later with each
# pass. Such a leaf is therefore delayed only as judged over every sink below it, and takes no stronger cell.
proc clock_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    set ::leaf_loads {}
    foreach pin [clock_sink_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "clock pin [get_full_name $pin] is not in the database"
        }
        set net [$iterm getNet]
        while 1 {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                error "the clock net of [get_full_name $pin] has no driving cell"
            }
            if {[regexp {dlclkp} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[string match gate_buffer* [$driver getName]]} {
                set net [[$driver findITerm $::clock_trunk_input] getNet]
            } else {
                break
            }
        }
        dict set leaves $driver [get_full_name $pin] $pin
    }
    set ::leaf_inner {}
    foreach driver [dict keys $leaves] {
        set loads {}
        foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            if {![[$load getMaster] isBlock] && ![is_register [$load getMaster]] && ![string match gate_buffer* [$load getName]]} {
                dict set ::leaf_inner $driver 1
            }
        }
        dict set ::leaf_loads $driver $loads
    }
    # the leaves below each such leaf, through the tree's cells between them
    set ::leaf_below {}
    foreach driver [dict keys $::leaf_inner] {
        set below {}
        set nets [list [[$driver getFirstOutput] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock] || [is_register [$load getMaster]] || [string match gate_buffer* [$load getName]]} continue
                if {[dict exists $leaves $load]} {
                    lappend below $load
                }
                if {[$load getFirstOutput] ne "NULL"} {
                    lappend nets [[$load getFirstOutput] getNet]
                }
            }
        }
        dict set ::leaf_below $driver $below
    }
    # each sink once, though an engine's clock pin is both a register's clock pin and an engine's
    dict map {driver pins} $leaves { dict values $pins }
}

# earliest and latest arrival over a leaf's sinks
proc leaf_range {pins engine_paths} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        lassign [sink_range $pin $engine_paths] early late
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
    }
    list $low $high
}

# a delay cell in front of the input of a leaf, which the net feeding it then drives
proc insert_leaf_delay {leaf cell name} {
    global clock_trunk_input clock_trunk_output
    set block [ord::get_db_block]
    # a clock gate's clock input, or a buffer's or inverter's only input
    set input [$leaf findITerm CLK]
    if {$input eq "NULL"} {
        set inputs {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "leaf [$leaf getName] has [llength $inputs] connected inputs, not one"
        }
        set input [lindex $inputs 0]
    }
    set feed [$input getNet]
    set master [[ord::get_db] findMaster $cell]
    set delay [odb::dbInst_create $block $master $name]
    lassign [$leaf getLocation] x y
    $delay setOrient [$leaf getOrient]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    # A cell outside the leaf's region is kept out of it by legalization: in the crowded east strip such a
    # delay cell went 263 um from its leaf and came 1.7 ns late.
    if {[$leaf getRegion] ne "NULL"} {
        [$leaf getRegion] addInst $delay
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm $clock_trunk_input] connect $feed
    [$delay findITerm $clock_trunk_output] connect $net
    $input disconnect
    $input connect $net
    return $delay
}

proc remove_leaf_delay {delay} {
    global clock_trunk_input clock_trunk_output
    set feed [[$delay findITerm $clock_trunk_input] getNet]
    set net [[$delay findITerm $clock_trunk_output] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $delay} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

# cells of a leaf's own function, weaker or stronger than its own, which reach its sinks later or earlier:
# inverters for an inverter, buffers for a buffer, none for a clock gate
proc other_masters {leaf direction} {
    global dont_use
    set name [[$leaf getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(clkinvlp|clkinv|inv|clkbuf|buf)_([0-9]+)$} $name -> prefix family drive]} {
        return {}
    }
    set families [expr {$family in {clkinvlp clkinv inv} ? {clkinvlp clkinv inv} : {clkbuf buf}}]
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> other other_drive]} continue
            if {$other ni $families} continue
            if {$direction eq "weaker" ? $other_drive >= $drive : $other_drive <= $drive} continue
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern [$master getName]]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend masters $master
            }
        }
    }
    return $masters
}

proc weaker_masters {leaf} {
    other_masters $leaf weaker
}

# order of cells by their drive, weakest first
proc compare_drive {a b} {
    regexp {_([0-9]+)$} [$a getName] -> first
    regexp {_([0-9]+)$} [$b getName] -> second
    expr {$first - $second}
}

# a name that no instance and no net of the block has yet
proc free_name {base} {
    set block [ord::get_db_block]
    set count 1
    while {[$block findInst $base$count] ne "NULL" || [$block findNet $base$count] ne "NULL"
            || [$block findNet ${base}${count}_net] ne "NULL"} {
        incr count
    }
    return $base$count
}

# An edit is {insert CELL} in front of the leaf or {swap MASTER} of the leaf itself; undo_edit takes back
# what apply_edit returns.
# The top's trunk cells are kept from repair, and the balancing lifts that only for its own edit.
proc apply_edit {leaf edit} {
    lassign $edit kind what
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    if {$kind eq "insert"} {
        set undo [list insert [insert_leaf_delay $leaf $what [free_name clock_leaf_delay]]]
    } else {
        set undo [list swap [$leaf getMaster]]
        $leaf swapMaster $what
    }
    $leaf setDoNotTouch $kept
    return $undo
}

proc undo_edit {leaf undo} {
    lassign $undo kind what
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    if {$kind eq "insert"} {
        remove_leaf_delay $what
    } else {
        $leaf swapMaster $what
    }
    $leaf setDoNotTouch $kept
}

proc edit_name {edit} {
    lassign $edit kind what
    expr {$kind eq "insert" ? "$what in front" : "[$what getName] in place"}
}

# worst slew at the pins that a leaf drives itself; registers behind a gate take theirs from the gate's buffer,
# which no edit of the leaf changes
proc leaf_slew {leaf pins} {
    set worst 0.0
    foreach pin [dict get $::leaf_loads $leaf] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# Delays one leaf's sinks by delay cells (of delay_cells) in front of it or by a weaker cell of its own function
# in its place, step by step, each step keeping the edit that leaves the smallest shortfall, until they are
# lifted by need (ns); an edit that would lift them past room or their slew past slew_limit is not made.
# Trials are judged under placement estimates. Returns the edits made, the lift reached and the trials refused
# for the room and for the slew.
proc lift_leaf {leaf pins engine_paths need room slew_limit delay_cells} {
    set base [lindex [leaf_range $pins $engine_paths] 0]
    set lift 0.0
    set made {}
    set past_room 0
    set past_slew 0
    while {$lift < $need} {
        set best ""
        set best_lift $lift
        set candidates [lmap cell $delay_cells { list insert [[ord::get_db] findMaster $cell] }]
        foreach master [weaker_masters $leaf] {
            lappend candidates [list swap $master]
        }
        foreach edit $candidates {
            if {[lindex $edit 0] eq "insert"} {
                set edit [list insert [[lindex $edit 1] getName]]
            }
            set undo [apply_edit $leaf $edit]
            estimate_parasitics -placement
            set trial_lift [expr {[lindex [leaf_range $pins $engine_paths] 0] - $base}]
            set trial_slew [leaf_slew $leaf $pins]
            undo_edit $leaf $undo
            if {$trial_lift > $room} {
                incr past_room
                continue
            }
            if {$trial_slew > $slew_limit} {
                incr past_slew
                continue
            }
            if {$trial_lift <= $lift} continue
            if {$best eq "" || abs($need - $trial_lift) < abs($need - $best_lift)} {
                set best $edit
                set best_lift $trial_lift
            }
        }
        if {$best eq ""} break
        apply_edit $leaf $best
        lappend made [edit_name $best]
        set lift $best_lift
    }
    list $made $lift $past_room $past_slew
}

# Arrivals come from the parasitics loaded when it is called; each trial edit is judged by the change it makes
# to the leaf's earliest sink under placement estimates, so the caller loads its parasitics again afterwards.
# A leaf is delayed by delay cells in front of it or by a weaker cell of its own function in its place, and
# an edit that would take it past the latest sink or its sinks' slew past the limit is not made.
# Returns the number of edits made.
proc balance_clock_leaves {window report_file} {
    global clock_delay_cells clock_sink_slew clock_late_band clock_balance_margin
    set engine_paths [engine_tree_paths]
    set leaves [clock_leaves]
    set ranges {}
    set slews {}
    set latest -1e9
    set earliest 1e9
    dict for {leaf pins} $leaves {
        dict set slews $leaf [leaf_slew $leaf $pins]
        set range [leaf_range $pins $engine_paths]
        dict set ranges $leaf $range
        set earliest [expr {min($earliest, [lindex $range 0])}]
        set latest [expr {max($latest, [lindex $range 1])}]
    }
    set report [open $report_file a]
    puts $report [format "%d leaves, sinks from %.4f to %.4f ns at the slow corner, spread %.4f ns" \
        [dict size $leaves] $earliest $latest [expr {$latest - $earliest}]]
    set order [lsort -real -decreasing -index 1 [lmap {leaf range} $ranges { list $leaf [lindex $range 1] }]]
    foreach entry [lrange $order 0 4] {
        lassign $entry leaf high
        puts $report [format "  late leaf %-36s latest sink at %.4f ns" [$leaf getName] $high]
    }
    # without a window, only the spread is reported
    if {$window eq ""} {
        close $report
        return 0
    }
    # A leaf whose sinks see a slower edge than the limit takes the weakest stronger cell of its own function
    # that brings the estimated edge down in the same proportion.
    estimate_parasitics -placement
    set sharpened 0
    puts $report "[dict size $::leaf_inner] leaves drive cells of the tree too"
    dict for {leaf pins} $leaves {
        if {[dict exists $::leaf_inner $leaf]} continue
        if {![dict exists $slews $leaf] || [dict get $slews $leaf] <= $clock_sink_slew} continue
        set wanted [expr {[leaf_slew $leaf $pins] * 0.9 * $clock_sink_slew / [dict get $slews $leaf]}]
        set chosen ""
        foreach master [lsort -command compare_drive [other_masters $leaf stronger]] {
            set undo [apply_edit $leaf [list swap $master]]
            estimate_parasitics -placement
            set trial [leaf_slew $leaf $pins]
            undo_edit $leaf $undo
            set chosen $master
            if {$trial <= $wanted} break
        }
        if {$chosen eq ""} continue
        apply_edit $leaf [list swap $chosen]
        incr sharpened
        puts $report [format "%-36s sink edge %.4f ns: %s in place" [$leaf getName] [dict get $slews $leaf] \
            [$chosen getName]]
    }
    puts $report "$sharpened leaves with a slow edge given a stronger cell"

    # The latest leaves are first made earlier where a stronger cell of their own function allows, so that the
    # window starts lower; the latest of the rest then bounds them.
    set late_leaves [dict filter $ranges script {leaf range} { expr {[lindex $range 1] > $latest - $clock_late_band} }]
    if {[dict size $late_leaves]} {
        estimate_parasitics -placement
    }
    set sped 0
    dict for {leaf range} $late_leaves {
        if {[dict exists $::leaf_inner $leaf]} continue
        set pins [dict get $leaves $leaf]
        set base [lindex [leaf_range $pins $engine_paths] 1]
        set best ""
        set best_drop 0.005
        foreach master [other_masters $leaf stronger] {
            set undo [apply_edit $leaf [list swap $master]]
            estimate_parasitics -placement
            set drop [expr {$base - [lindex [leaf_range $pins $engine_paths] 1]}]
            undo_edit $leaf $undo
            if {$drop > $best_drop} {
                set best $master
                set best_drop $drop
            }
        }
        if {$best eq ""} continue
        apply_edit $leaf [list swap $best]
        incr sped
        dict set ranges $leaf [list [expr {[lindex $range 0] - $best_drop}] [expr {[lindex $range 1] - $best_drop}]]
        puts $report [format "%-36s latest sink at %.4f ns: %s in place, %.4f ns earlier" [$leaf getName] \
            [lindex $range 1] [$best getName] $best_drop]
    }
    set latest [tcl::mathfunc::max {*}[lmap {leaf range} $ranges { lindex $range 1 }]]
    puts $report [format "%d late leaves made earlier, latest sink now at %.4f ns" $sped $latest]

    set floor [expr {$latest - $window}]
    puts $report [format "window %.3f ns: every leaf's earliest sink at %.4f ns or later" $window $floor]

    set edits [expr {$sped + $sharpened}]
    set early_leaves [dict filter $ranges script {leaf range} { expr {[lindex $range 0] < $floor} }]
    if {[dict size $early_leaves]} {
        estimate_parasitics -placement
    }
    # A leaf that drives cells of the tree too is judged over every sink below it, and comes first, the one with
    # the most leaves below it first; once it is edited, no leaf below it is edited in the same pass.
    set order {}
    dict for {leaf range} $early_leaves {
        lappend order [list $leaf [expr {[dict exists $::leaf_below $leaf] ? [llength [dict get $::leaf_below $leaf]] : -1}]]
    }
    set covered {}
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        set leaf [lindex $entry 0]
        if {[dict exists $covered $leaf]} continue
        set pins [dict get $leaves $leaf]
        lassign [dict get $early_leaves $leaf] low high
        if {[dict exists $::leaf_below $leaf]} {
            foreach other [dict get $::leaf_below $leaf] {
                set pins [concat $pins [dict get $leaves $other]]
                set low [expr {min($low, [lindex [dict get $ranges $other] 0])}]
                set high [expr {max($high, [lindex [dict get $ranges $other] 1])}]
            }
        }
        set need [expr {$floor - $low}]
        set room [expr {$latest - $high - $clock_balance_margin}]
        set slew_limit [expr {max($clock_sink_slew, [leaf_slew $leaf $pins])}]
        lassign [lift_leaf $leaf $pins $engine_paths $need $room $slew_limit $clock_delay_cells] \
            made lift past_room past_slew
        incr edits [llength $made]
        if {[llength $made] && [dict exists $::leaf_below $leaf]} {
            foreach other [dict get $::leaf_below $leaf] {
                dict set covered $other 1
            }
        }
        estimate_parasitics -placement
        puts $report [format "%-36s %d sinks at %.4f to %.4f ns, %.4f ns short: %s, %.4f ns later" \
            [$leaf getName] [llength $pins] $low $high $need [expr {[llength $made] ? [join $made ", "] : \
            "no edit fits ($past_room trials past the room, $past_slew past the slew limit)"}] $lift]
    }
    puts $report "$edits edits"
    close $report
    return $edits
}

# clusters behind the top's clock gates
# The leaves' balancing moves the registers behind a gate with the leaf in front of the gate, and leaves early a
# gate's cluster whose leaf has no room, because it also drives the tree below it or its other sinks are late.
# Before this pass, in the top's build of the 892313b commit, every top sink earlier than 4.666 ns at the slow
# corner was such a cluster, the earliest 76 ps ahead of the earliest register that a leaf drives itself. Each
# cluster whose earliest register comes more than the window ahead of the latest sink is therefore delayed on
# its own, first by a weaker buffer in place of its gate's buffer, which moves no other sink. A cluster still
# more than far_window ahead may then take delay cells between its gate and the buffer, kept insert_margin
# short of the latest sink. Given to every early cluster and kept only the leaves' margin short, such delay
# cells came out up to 120 ps later on the routed wires than estimated and took the latest sink from 4.901 to
# 5.013 ns; weaker buffers alone left the earliest cluster 90 ps short.
proc balance_gate_clusters {window far_window insert_margin report_file} {
    global clock_sink_slew clock_balance_margin clock_delay_cells
    set engine_paths [engine_tree_paths]
    set latest -1e9
    dict for {leaf pins} [clock_leaves] {
        set latest [expr {max($latest, [lindex [leaf_range $pins $engine_paths] 1])}]
    }
    set floor [expr {$latest - $window}]
    set clusters {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match gate_buffer* [$inst getName]]} continue
        incr count
        set pins {}
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        dict set ::leaf_loads $inst $pins
        lassign [leaf_range $pins $engine_paths] low high
        if {$low < $floor} {
            dict set clusters $inst [list $pins $low $high]
        }
    }
    set report [open $report_file a]
    puts $report [format "%d gate clusters, %d with a sink before %.4f ns (latest sink %.4f ns, window %.3f ns;\
        delay cells where more than %.3f ns ahead, %.3f ns short of the latest)" $count [dict size $clusters] $floor \
        $latest $window $far_window $insert_margin]
    if {[dict size $clusters]} {
        estimate_parasitics -placement
    }
    set edits 0
    dict for {buffer entry} $clusters {
        lassign $entry pins low high
        set need [expr {$floor - $low}]
        set room [expr {$latest - $high - $clock_balance_margin}]
        set slew_limit [expr {max($clock_sink_slew, [leaf_slew $buffer $pins])}]
        lassign [lift_leaf $buffer $pins $engine_paths $need $room $slew_limit {}] made lift past_room past_slew
        set short [expr {$latest - $far_window - ($low + $lift)}]
        if {$short > 0} {
            set room [expr {$latest - ($high + $lift) - $insert_margin}]
            lassign [lift_leaf $buffer $pins $engine_paths $short $room $slew_limit $clock_delay_cells] \
                more extra more_room more_slew
            lappend made {*}$more
            set lift [expr {$lift + $extra}]
            incr past_room $more_room
            incr past_slew $more_slew
        }
        incr edits [llength $made]
        puts $report [format "%-36s %d sinks at %.4f to %.4f ns, %.4f ns short: %s, %.4f ns later" \
            [$buffer getName] [llength $pins] $low $high $need [expr {[llength $made] ? [join $made ", "] : \
            "no edit fits ($past_room trials past the room, $past_slew past the slew limit)"}] $lift]
    }
    puts $report "$edits edits"
    close $report
    return $edits
}
