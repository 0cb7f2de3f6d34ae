set level $::env(LEVEL)
set netlist $::env(NETLIST)
set failures 0

proc result {passed item detail} {
    global level failures
    if {!$passed} {
        incr failures
    }
    puts "[expr {$passed ? {PASS} : {FAIL}}] $level $item: $detail"
}

# Runs a read and keeps what it printed, so that its warnings can be counted.
proc captured {script} {
    set failed [catch {uplevel 1 [list with_output_to_variable ::read_text $script]} message]
    puts $::read_text
    if {$failed} {
        append ::read_text "\n\[ERROR TCL\] $message"
        puts "\[ERROR TCL\] $message"
    }
    return $::read_text
}

# warnings and errors by message id
proc messages {text} {
    set counts {}
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) ([^\]]+)\]} $line -> kind id]} {
            dict incr counts "$kind $id"
        }
    }
    return $counts
}

proc message_summary {counts} {
    if {![dict size $counts]} {
        return "no warnings"
    }
    set parts {}
    dict for {id count} $counts {
        lappend parts "$count x $id"
    }
    return [join $parts ", "]
}

proc port_directions {} {
    set directions {}
    foreach port [get_ports *] {
        dict set directions [get_full_name $port] [get_property $port direction]
    }
    return $directions
}

# pins of a view against the ports of the netlist
proc compare_pins {pins directions} {
    set missing {}
    set wrong {}
    set extra {}
    dict for {port direction} $directions {
        if {![dict exists $pins $port]} {
            lappend missing $port
        } elseif {[dict get $pins $port] ne $direction} {
            lappend wrong $port
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $directions $pin]} {
            lappend extra $pin
        }
    }
    set text "[dict size $pins] signal pins for [dict size $directions] ports"
    foreach names [list $missing $wrong $extra] what {missing "of another direction" "not in the netlist"} {
        append text ", [llength $names] $what"
        if {[llength $names]} {
            append text " ([join [lrange $names 0 4] { }][expr {[llength $names] > 5 ? { ...} : {}}])"
        }
    }
    return [list [expr {[llength $missing] + [llength $wrong] + [llength $extra]}] $text]
}

# kit and macro views
# Each timing view of the level is read for a corner of its own, since all three hold the same cell.
define_corners {*}[dict keys $::env(VIEW_LIBS)]
set libraries [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
set text [captured {
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach {corner lib} $libraries {
        read_liberty -corner $corner $lib
    }
}]
set counts [messages $text]
set names {}
foreach {corner lib} $libraries {
    lappend names "$lib ($corner)"
}
result [expr {![dict size $counts]}] "kit and macro views" \
    "[join [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $names] {, }] read, [message_summary $counts]"
set liberty_libraries [lmap library [get_libs -quiet *] {get_name $library}]

# netlist
set text [captured {
    read_verilog $netlist
    link_design $level
}]
set counts [messages $text]
set cells [get_cells -quiet *]
set masters {}
set unresolved {}
foreach cell $cells {
    dict incr masters [get_property $cell ref_name]
}
dict for {master count} $masters {
    set found 0
    foreach library $liberty_libraries {
        if {[llength [get_lib_cells -quiet $library/$master]]} {
            set found 1
        }
    }
    if {!$found} {
        lappend unresolved $master
    }
}
set block [ord::get_db_block]
set physical [expr {$block eq "NULL" ? 0 : [llength [$block getInsts]]}]
set directions [port_directions]
set passed [expr {![dict size $counts] && [llength $cells] > 0 && ![llength $unresolved] \
    && $physical == [llength $cells]}]
set detail "$netlist linked, [llength $cells] instances of [dict size $masters] cells ($physical with a LEF\
    master, [llength $unresolved] cells in no Liberty file), [dict size $directions] ports"
foreach expected $::env(MACRO_COUNTS) {
    lassign [split $expected =] master count
    set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    append detail ", $found $master (expected $count)"
    if {$found != $count} {
        set passed 0
    }
}
result $passed link "$detail, [message_summary $counts]"

# parasitics, each file on a fresh link
# Tie cells and outputs that drive nothing carry no wire, so they are counted apart from the unannotated drivers.
foreach {corner spef} $::env(SPEFS) {
    link_design $level
    set text [captured {
        read_spef $spef
    }]
    set counts [messages $text]
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set reported -1
    set listed 0
    set unannotated 0
    set partial -1
    set tie 0
    set open 0
    set list ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> reported]} {
            set list unannotated
            continue
        }
        if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> partial]} {
            set list partial
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $list ne "unannotated"} {
            continue
        }
        incr listed
        # the driver's net from the database, where an open pin has none
        set instance [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set iterm [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm [file tail $name]]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set loads 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    incr loads
                }
            }
        }
        if {$instance ne "NULL" && [string match *__conb_* [[$instance getMaster] getName]]} {
            incr tie
        } elseif {$iterm ne "NULL" && $loads == 0} {
            incr open
        } else {
            incr unannotated
        }
    }
    set passed [expr {![dict size $counts] && $unannotated == 0 && $partial == 0 && $listed == $reported}]
    result $passed "parasitics $corner" "$spef read, [message_summary $counts], $unannotated unannotated and\
        $partial partly annotated drivers with a load (not counted: $tie tie cell outputs, $open outputs\
        without a load, $listed of $reported listed)"
}

# constraints of each mode, each on a fresh link
# Every warning fails, and above all an object that is not found.
foreach {mode sdc} $::env(SDCS) {
    link_design $level
    set text [captured {
        read_sdc $sdc
    }]
    set counts [messages $text]
    set unmatched [llength [lsearch -all -regexp [split $text \n] {^\[(WARNING|ERROR) .*not found}]]
    set commands 0
    set source [open $sdc]
    foreach line [split [read $source] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            incr commands
        }
    }
    close $source
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks "[get_full_name $clock] [format %.1f [get_property $clock period]] ns"
    }
    set passed [expr {![dict size $counts] && [llength $clocks] > 0}]
    result $passed "constraints $mode" "$sdc read, $commands commands, clock [join $clocks {, }],\
        $unmatched unmatched, [message_summary $counts]"
}

# own abstract
set lef $::env(VIEW_LEF)
set text [captured {
    read_lef $lef
}]
set counts [messages $text]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    result 0 abstract "$lef has no macro $level, [message_summary $counts]"
} else {
    set supplies {}
    set pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "$name [string tolower [$mterm getSigType]]"
            continue
        }
        dict set pins $name [string tolower [$mterm getIoType]]
    }
    lassign [compare_pins $pins $directions] mismatches comparison
    set units [[ord::get_db] getDbuPerMicron]
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($units)}] \
        [expr {[$master getHeight] / double($units)}]]
    set passed [expr {![dict size $counts] && !$mismatches && [llength $supplies] > 0}]
    result $passed abstract "$lef read, macro $level $size, $comparison, supply pins [join $supplies {, }],\
        [message_summary $counts]"
}

# own timing views
foreach {corner lib} $::env(VIEW_LIBS) {
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    set text [captured {
        read_liberty -corner $corner $lib
    }]
    set counts [messages $text]
    set added {}
    foreach library [get_libs -quiet *] {
        if {[get_name $library] ni $before} {
            lappend added [get_name $library]
        }
    }
    set cell [expr {[llength $added] == 1 ? [get_lib_cells -quiet [lindex $added 0]/$level] : {}}]
    if {![llength $cell]} {
        result 0 "timing view $corner" "$lib read, libraries added [list $added], no cell $level in one of them,\
            [message_summary $counts]"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet -of_objects $cell] {
        dict set pins [get_property $pin name] [get_property $pin direction]
    }
    lassign [compare_pins $pins $directions] mismatches comparison
    set passed [expr {![dict size $counts] && !$mismatches}]
    result $passed "timing view $corner" "$lib read for corner $corner, library [lindex $added 0] cell $level,\
        $comparison, [message_summary $counts]"
}

puts "read-back of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
