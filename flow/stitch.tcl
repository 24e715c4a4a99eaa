source flow/setup.tcl
load_stage build/place/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates and buffers
proc root_clock {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# a first synchronizer stage, found by its output net, must never drive a scan output
proc first_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [regexp {(^|[./])meta( ?\[\d+\])?$} [$net getName]]}]
}

# chains of one clock that leave the west end and come back to it; the south band and the west region are cut
# into 20 um slices and each slice by height into two strata a chain, so that a chain runs east along its first
# stratum and west along its second; the north band is shared out in runs along x, and a chain leaves its
# first stratum through the macro row for its run and comes back at the run's east end
proc plan_chains {flops count} {
    global dbu row_west row_bottom
    set slices [dict create]
    set north {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$x >= $row_west && $y >= $row_bottom} {
            lappend north [list $x $inst]
            continue
        }
        dict lappend slices [expr {$x / (20 * $dbu)}] [list $y $x $inst]
    }
    set strata [lrepeat [expr {2 * $count}] {}]
    foreach slice [lsort -integer [dict keys $slices]] {
        set members [lsort -integer -index 0 [dict get $slices $slice]]
        set size [llength $members]
        set rank 0
        foreach member $members {
            set stratum [expr {$rank * 2 * $count / $size}]
            lset strata $stratum [concat [lindex $strata $stratum] [list [lrange $member 1 2]]]
            incr rank
        }
    }
    set north [lsort -integer -index 0 $north]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set run [lrange $north [expr {$chain * [llength $north] / $count}] \
            [expr {($chain + 1) * [llength $north] / $count - 1}]]
        set out {}
        set back [lindex $strata [expr {2 * $chain + 1}]]
        set after {}
        foreach member [lindex $strata [expr {2 * $chain}]] {
            set x [lindex $member 0]
            if {![llength $run] || $x < [lindex $run 0 0]} {
                lappend out $member
            } elseif {$x > [lindex $run end 0]} {
                lappend after $member
            } else {
                lappend back $member
            }
        }
        set order {}
        foreach member [concat [lsort -integer -index 0 $out] $run [lsort -integer -index 0 $after] \
                [lsort -integer -decreasing -index 0 $back]] {
            lappend order [lindex $member 1]
        }
        lappend chains $order
    }
    return $chains
}

# scan flops by root clock
set flops [dict create clk {} pclk {}]
set unknown {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set root [root_clock [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        lappend unknown [$inst getName]
        continue
    }
    dict lappend flops $root $inst
}
if {[llength $unknown]} { error "[llength $unknown] scan flops on no known clock: [lrange $unknown 0 9]" }

# the macro row, which the north band lies above
set row_west [[$block getCoreArea] xMax]
set row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
}
set chains [concat [plan_chains [dict get $flops clk] 7] [plan_chains [dict get $flops pclk] 1]]

# stitch: scan_in through a port buffer to the first flop, each flop to the next, the last one to the port
# buffer of scan_out, which until now holds the output low
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set index 0
foreach chain $chains {
    set last [llength $chain]
    while {[first_stage [lindex $chain [incr last -1]]]} {}
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set input [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [$input getNet]
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$buffer findITerm X] connect $previous
    set box [[lindex [$input getBPins] 0] getBBox]
    $buffer setLocation [expr {[[$block getCoreArea] xMin] + 2 * $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $chain {
        set shift [$inst findITerm SCD]
        $shift disconnect
        $shift connect $previous
        set previous [output_net $inst]
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    set port_buffer ""
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq "" || ![string match *buf* [[$port_buffer getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts [format "chain %d: %5d flops, %s to %s" $index [llength $chain] [$first getName] [$last getName]]
    incr index
}

detailed_placement
check_placement
check_constraints
save_stage stitch
