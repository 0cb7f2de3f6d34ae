# copies of the top's clock gates, and a buffer behind each
# The placer spreads a gate's registers with their data, up to the width of the die for the IxQ holding
# registers. A tree behind such a gate comes up to 2.7 ns later than the registers beside it, so each gate
# whose registers spread further than the limit is copied, one copy for each cluster of them. The clusters come
# from halving the registers across the longer side of their box until each spans no more than the limit and
# holds no more than the count, or until a half would hold fewer registers than the least count (unless it
# spans more than twice the limit), since each copy is a leaf of the tree that the balancing must reach.
#
# A gate's output is about as strong as a four-fold clock buffer: driving its cluster alone, it gave 2,440 of
# the top's clock pins more than the 150 ps that the specification allows at the typical corner (up to 525 ps
# on a bank's march registers, whose gate the placer had left 537 um from them). So every gate and copy stands
# at the centre of its cluster and drives only a clock buffer beside it, which drives the cluster; the buffer
# is the eight-fold one where the cluster's estimated load (its registers' clock pins and a wire of the
# cluster's span) is light, else the sixteen-fold one. The tree builder counts the gate and the buffer into the
# arrival behind the gate's clock pin when it balances the tree.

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
# A cluster under twice the least count is split no further unless it spans more than twice the limit: the
# march registers of a bank lie along its 700 um edge, and 15 of them spanned 760 um as one cluster.
proc split_sinks {sinks spread count} {
    lassign [sink_span $sinks] width height
    set fits [expr {$width + $height <= [dbu $spread] && [llength $sinks] <= $count}]
    set few [expr {[llength $sinks] < 2 * $::clock_gate_least && $width + $height <= [dbu [expr {2 * $spread}]]}]
    if {$fits || $few || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $spread $count] \
        [split_sinks [lrange $sorted $half end] $spread $count]
}

# the region, if any, whose boundary holds a point
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set region [region_at $x $y]
    if {$region ne "NULL" && [$inst getRegion] ne $region} {
        $region addInst $inst
    }
}

# estimated load of a cluster, in pF: its clock pins and a wire of its span
proc cluster_load {cluster} {
    lassign [sink_span $cluster] width height
    expr {[llength $cluster] * $::clock_gate_pin_load + [micron [expr {$width + $height}]] * $::clock_gate_wire_load}
}

# The gate (or copy) moves to the centre of its cluster, beside a new clock buffer there, and drives only
# that buffer; the buffer drives the cluster on a net of its own. Returns the buffer's master.
proc drive_cluster {gate cluster} {
    set block [ord::get_db_block]
    set master [expr {[cluster_load $cluster] <= $::clock_gate_light_load ? $::clock_gate_light_buffer : \
        $::clock_gate_heavy_buffer}]
    set name gate_buffer[incr ::gate_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm $::clock_trunk_output] connect $net
    foreach entry $cluster {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm $::clock_trunk_input] connect [[$gate findITerm GCLK] getNet]
    lassign [cluster_centre $cluster] x y
    set x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
    place_at $buffer $x $y
    place_at $gate [expr {$x - [[$gate getMaster] getWidth]}] $y
    return $master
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
    set ::gate_buffers 0
    set buffers {}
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
        if {$macro || ![llength $sinks]} continue
        set clusters [split_sinks $sinks $spread $count]
        if {[llength $clusters] > 1} {
            incr copied
            puts $report [format "%-60s %3d registers, %d clusters" [$gate getName] [llength $sinks] [llength $clusters]]
        }
        dict incr buffers [drive_cluster $gate [lindex $clusters 0]]

        # each other cluster gets a copy of the gate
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
            dict incr buffers [drive_cluster $copy $cluster]
        }
    }
    puts $report "gates copied $copied, copies added $copies"
    dict for {master number} $buffers {
        puts $report "buffers behind the gates: $number $master"
    }
    close $report
    return $copies
}
