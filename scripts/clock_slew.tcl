# usage: MODE=func CORNER=ss_100C_1v60 openroad -exit scripts/clock_slew.tcl (one corner a session)
source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/final/$top.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/sdc/$mode.sdc"}]
set work build/checks/clock_slew
file mkdir $work

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/lef/$sram.lef
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty build/kit/lib/${sram}_TT_1p8V_25C.lib
read_db $odb

# clock-path slew limits of the constraints
set limits [dict create]
rename ::sta::set_slew_limit_clk ::clock_slew_set_limit
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        if {![dict exists $::limits $name] || $slew < [dict get $::limits $name]} { dict set ::limits $name $slew }
    }
    ::clock_slew_set_limit $clock $rise_fall $path_type $min_max $slew
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# wire parasitics for the corner
# The kit's rules give maximum RC at the slow corner and minimum at the fast one. A layout that is not yet
# routed is judged on placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $work/$corner.spef
    read_spef $work/$corner.spef
} else {
    puts "note: $odb is not routed, so wires are estimated from placement"
    set_wire_parasitics
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# every pin of the clock networks
set worst [dict create]
set count [dict create]
set over {}
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    foreach vertex [$pin vertices] {
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        set clocks {}
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [[$paths next] tag] -> clock] && $clock ni $clocks} {
                    lappend clocks $clock
                }
            }
            $paths finish
        }
        foreach clock $clocks {
            dict incr count $clock
            if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $slew [sta::get_full_name $pin]]
            }
            if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
                lappend over [format "%s %s %.0f ps over %.0f ps" $clock [sta::get_full_name $pin] \
                    [expr {$slew * 1e12}] [expr {[dict get $limits $clock] * 1e12}]]
            }
        }
    }
}

set report [open $work/${mode}_$corner.txt w]
dict for {clock entry} $worst {
    lassign $entry slew pin
    set limit [expr {[dict exists $limits $clock] ? [format "%.0f ps" [expr {[dict get $limits $clock] * 1e12}]] : "none"}]
    set line [format "%s %s %s: %d clock pins, worst slew %.0f ps at %s, clock-path limit %s" \
        $mode $corner $clock [dict get $count $clock] [expr {$slew * 1e12}] $pin $limit]
    puts $line
    puts $report $line
}
foreach line [lrange $over 0 19] {
    puts "over: $line"
    puts $report "over: $line"
}
close $report
if {![dict size $worst]} { error "no clock pin found" }
if {[llength $over]} { error "[llength $over] clock pins over the clock-path slew limit in $mode at $corner" }
