# copies of the top's clock gates
# The placer spreads a gate's registers with their data, up to the width of the die for the IxQ holding
# registers. A tree behind such a gate comes up to 2.7 ns later than the registers beside it, so each gate
# whose registers spread further than the limit is copied, one copy for each cluster of them, and every copy
# drives its cluster alone. The clusters come from halving the registers across the longer side of their box
# until each spans no more than the limit and holds no more than the count, or until a half would hold fewer
# registers than the least count, since each copy is a leaf of the tree that the balancing must reach.

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sink_span {sinks} {
    set xs [lmap entry $sinks { lindex $entry 1 }]
    set ys [lmap entry $sinks { lindex $entry 2 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cluster_centre {cluster} {
    set xs [lmap entry $cluster { lindex $entry 1 }]
    set ys [lmap entry $cluster { lindex $entry 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# sinks are {iterm x y}; returns a list of clusters
proc split_sinks {sinks spread count} {
    lassign [sink_span $sinks] width height
    if {($width + $height <= [dbu $spread] && [llength $sinks] <= $count) || [llength $sinks] < 2 * $::clock_gate_least} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $spread $count] \
        [split_sinks [lrange $sorted $half end] $spread $count]
}

proc copy_clock_gates {spread count report_file} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set report [open $report_file w]
    set copied 0
    set copies 0
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        set sinks {}
        set macro 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
            lappend sinks [list $iterm {*}[pin_centre $iterm]]
        }
        if {$macro || [llength $sinks] < 2} continue
        set clusters [split_sinks $sinks $spread $count]
        if {[llength $clusters] == 1} continue
        incr copied
        puts $report [format "%-60s %3d registers, %d clusters" [$gate getName] [llength $sinks] [llength $clusters]]

        # the gate moves to the centre of the first cluster, and each other gets a copy at its centre
        lassign [cluster_centre [lindex $clusters 0]] x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        foreach cluster [lrange $clusters 1 end] {
            incr copies
            set name [$gate getName]_copy[incr index([$gate getName])]
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block ${name}_clk]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            lassign [cluster_centre $cluster] x y
            set x [expr {$x - [[$gate getMaster] getWidth] / 2}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            foreach region [$block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                        $region addInst $copy
                    }
                }
            }
            foreach entry $cluster {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    puts $report "gates copied $copied, copies added $copies"
    close $report
    return $copies
}
