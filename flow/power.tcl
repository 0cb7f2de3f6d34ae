set out [file normalize $::env(POWER_OUT)]
file mkdir $out
set_thread_count $::env(THREADS)

# layout
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(POWER_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# typical corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(POWER_MACRO_LIBS) {
    read_liberty $lib
}
read_spef $::env(POWER_SPEF)
report_parasitic_annotation > $out/parasitics.rpt

# functional mode, with the tree as built
set ::env(SDC_MERGED) 0
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# workload activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/activity.rpt

# power
report_power -digits 6 > $out/power.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt

# masters and connections, for the classes and units
set cells [open $out/cells.tsv w]
set pins [open $out/pins.tsv w]
puts $cells "instance\tmaster\tkind\tliberty"
puts $pins "instance\tpin\tdirection\tnet\tuse"
set modelled [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $modelled $name]} {
        dict set modelled $name [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
    }
    puts $cells [join [list [$inst getName] $name [$master getType] [dict get $modelled $name]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $pins [join [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] \
            [$net getSigType]] \t]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $pins [join [list PIN [$bterm getName] [$bterm getIoType] [$net getName] [$net getSigType]] \t]
}
close $cells
close $pins
