# dout0 and dout1 pins of every bank
proc read_data_pins {} {
    global sram
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^dout[01]\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# the one register whose D pin the pin's net reaches
proc capture_flop {pin} {
    set flops {}
    set others 0
    foreach iterm [[$pin getNet] getITerms] {
        if {$iterm eq $pin} continue
        if {[is_register [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops [$iterm getInst]
        } else {
            incr others
        }
    }
    if {[llength $flops] != 1 || $others} {
        error "[[$pin getInst] getName] [[$pin getMTerm] getName] reaches [llength $flops] capture flops\
            and $others other pins"
    }
    return [lindex $flops 0]
}

# widest master of the flop's kind, so that a fixed flop can be resized in place
proc widest_kind {master} {
    regsub {_[0-9]+$} [$master getName] {} kind
    set width [$master getWidth]
    foreach size {1 2 4 8} {
        set other [[ord::get_db] findMaster ${kind}_$size]
        if {$other ne "NULL"} {
            set width [expr {max($width, [$other getWidth])}]
        }
    }
    return $width
}

# Each capture flop goes to the free sites nearest its pin, in the rows beside the macro within reach, and is
# fixed there. A row's taken spans are those of the cells already fixed in it, taps and earlier flops.
proc place_capture_flops {reach report} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set reach [dbu $reach]
    set farthest 0
    set count 0
    foreach pin [read_data_pins] {
        set flop [capture_flop $pin]
        set macro [[$pin getInst] getBBox]
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set below [expr {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y}]
        set width [widest_kind [$flop getMaster]]
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set gap [expr {$below ? $pin_y - [$box yMax] : [$box yMin] - $pin_y}]
            if {$gap < 0 || $gap > $reach} continue
            set site [[$row getSite] getWidth]
            set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
            set start [expr {[$box xMin] + ($pin_x - $width / 2 - [$box xMin]) / $site * $site}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                if {[llength $best] && $step * $site + $gap > [lindex $best 0]} break
                foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                    set cost [expr {abs($x + $width / 2 - $pin_x) + $gap}]
                    if {[llength $best] && $cost >= [lindex $best 0]} continue
                    set free 1
                    foreach span $spans {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $cost $x [$box yMin] [$row getOrient]]
                    }
                }
            }
        }
        if {![llength $best]} {
            error "no free site within [micron $reach] um of [[$pin getInst] getName] [[$pin getMTerm] getName]"
        }
        lassign $best cost x y orient
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set farthest [expr {max($farthest, $cost)}]
        incr count
    }
    puts $report [format "capture flops fixed beside their pins  %d, farthest %.1f um from its pin" $count \
        [micron $farthest]]
}

# No repair may add a cell on a read-data net.
proc keep_read_data {} {
    set count 0
    foreach pin [read_data_pins] {
        set net [$pin getNet]
        set_dont_touch [get_nets [$net getName]]
        if {![$net isDoNotTouch]} {
            error "net [$net getName] of [[$pin getInst] getName] is not kept from repair"
        }
        incr count
    }
    return $count
}

# cells on the read-data nets besides pin and flop, and flops that left their fixed place
proc report_read_capture {stage} {
    global report_dir
    if {![llength [read_data_pins]]} return
    set nets 0
    set kept 0
    set cells {}
    set loose {}
    foreach pin [read_data_pins] {
        incr nets
        set net [$pin getNet]
        incr kept [$net isDoNotTouch]
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$iterm eq $pin} continue
            if {[is_register [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D" && !$flops} {
                incr flops
                if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                    lappend loose [$inst getName]
                }
            } else {
                lappend cells "[[$pin getInst] getName] [[$pin getMTerm] getName] [[$inst getMaster] getName]"
            }
        }
    }
    set report [open $report_dir/read_capture_$stage.txt w]
    puts $report "read-data nets       $nets, kept from repair $kept"
    puts $report "cells on them        [llength $cells]"
    puts $report "capture flops loose  [llength $loose]"
    foreach line [concat $cells $loose] {
        puts $report "  $line"
    }
    close $report
}

# the clock gate that drives a bank's clock pin, if any
proc port_gate {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each bank port's clock gate goes to the free site nearest its clock pin and is fixed there, so that the
# gated clock wire stays a few microns long. Like the capture flops, a gate may stand in a macro's halo.
proc place_port_gates {reach report} {
    global sram
    set block [ord::get_db_block]
    set taken {}
    set macros {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set reach [dbu $reach]
    set farthest 0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram} continue
        foreach name {clk0 clk1} {
            set pin [$inst findITerm $name]
            set gate [port_gate $pin]
            if {$gate eq ""} {
                error "[$inst getName] $name is not driven by a clock gate"
            }
            set pin_box [$pin getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set width [[$gate getMaster] getWidth]
            set best {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gap [expr {abs($row_y - $pin_y)}]
                if {$gap > $reach} continue
                set site [[$row getSite] getWidth]
                set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
                set start [expr {[$box xMin] + ($pin_x - $width / 2 - [$box xMin]) / $site * $site}]
                for {set step 0} {$step * $site <= $reach} {incr step} {
                    if {[llength $best] && $step * $site + $gap > [lindex $best 0]} break
                    foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                        set cost [expr {abs($x + $width / 2 - $pin_x) + $gap}]
                        if {[llength $best] && $cost >= [lindex $best 0]} continue
                        set free 1
                        foreach span $spans {
                            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        foreach area $macros {
                            lassign $area x1 y1 x2 y2
                            if {$x < $x2 && $x + $width > $x1 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set best [list $cost $x [$box yMin] [$row getOrient]]
                        }
                    }
                }
            }
            if {![llength $best]} {
                error "no free site within [micron $reach] um of [$inst getName] $name"
            }
            lassign $best cost x y orient
            $gate setOrient $orient
            $gate setLocation $x $y
            $gate setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set farthest [expr {max($farthest, $cost)}]
            incr count
        }
    }
    puts $report [format "bank port gates fixed beside their pins  %d, farthest %.1f um from its pin" $count \
        [micron $farthest]]
}
