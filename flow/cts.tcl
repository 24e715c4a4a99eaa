source flow/setup.tcl

# slow and fast corners; the SRAM has only its typical view
define_corners slow fast
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/lef/$sram.lef
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow build/kit/lib/${sram}_TT_1p8V_25C.lib
read_liberty -corner fast build/kit/lib/${sram}_TT_1p8V_25C.lib
read_db build/stitch/$top.odb
set_wire_parasitics
read_constraints func

set_dont_use {*probe* *lpflow* *dlygate* *dlymetal* *clkdly*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc place_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    if {$input ne ""} { [$inst findITerm A] connect $input }
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# the macro row and the channel under the clock pin
set row_bottom [$core yMax]
set row_top [$core yMin]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_west [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
    set row_west [expr {min($row_west, [$box xMin])}]
    if {[$box xMin] < $pin_x && [$box xMax] > $pin_x} { error "the clock pin lies over [$inst getName], not a channel" }
}

# macros' clock pins are hung on the register tree once it is built
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend macro_clocks $iterm
    $iterm disconnect
}

# sinks of the trunk: every clock gate on its own, and the other registers in groups of at most 600 and
# at most 600 um long, with the north band apart from the south band and the west region
set gates {}
set north {}
set south {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $iterm
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $row_west && $y >= $row_bottom} {
        lappend north [list $x $iterm]
    } else {
        lappend south [list $x $iterm]
    }
}
set groups {}
foreach side [list $north $south] {
    set members {}
    set start 0
    foreach member [lsort -integer -index 0 $side] {
        lassign $member x iterm
        if {[llength $members] >= 600 || ([llength $members] && $x - $start > 600 * $dbu)} {
            lappend groups $members
            set members {}
        }
        if {![llength $members]} { set start $x }
        lappend members $iterm
    }
    if {[llength $members]} { lappend groups $members }
}

# clock gates drive whole trees, so each is strengthened and moved to the middle of its registers
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    lassign [centre [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# a tap buffer at the middle of each group
set loads {}
set index 0
foreach members $groups {
    lassign [centre $members] x y
    set tap [place_buffer clock_tap_$index $trunk_master "" $x $y]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend loads [list $x $y [[$block findInst clock_tap_$index] findITerm A]]
    incr index
}
foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    lappend loads [list $x $y $iterm]
}

# trunk: the clock pin feeds an entry buffer in the north band, which drives down the channel to the root at
# its south mouth; from there the taps and gates are halved by x until a buffer drives four at most, with each
# buffer of the trunk at the middle of its half along the south band and a repeater every 600 um of trunk
proc drive {name input from loads} {
    global trunk_master trunk_y dbu
    if {[llength $loads] <= 4} {
        foreach load $loads { [lindex $load 2] connect $input }
        return
    }
    set loads [lsort -real -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    foreach side {0 1} part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part]}]
        set feed $input
        set repeaters [expr {int(abs($x - $from) / (600.0 * $dbu))}]
        for {set i 1} {$i <= $repeaters} {incr i} {
            set step [expr {$from + ($x - $from) * $i / ($repeaters + 1.0)}]
            set feed [place_buffer ${name}_${side}_repeater_$i $trunk_master $feed $step $trunk_y]
        }
        drive ${name}_$side [place_buffer ${name}_$side $trunk_master $feed $x $trunk_y] $x $part
    }
}

set trunk_y [expr {([$core yMin] + $row_bottom) / 2}]
set entry [place_buffer clock_entry $trunk_master $clock_net $pin_x [expr {[$core yMax] - 4 * $dbu}]]
set root [place_buffer clock_root $trunk_master $entry $pin_x [expr {$row_bottom - 8 * $dbu}]]
drive clock_trunk $root $pin_x $loads

# the APB clock enters through a buffer beside its pin on the west edge, and the tree builder takes it from there
set apb_clock [[$block findBTerm pclk] getNet]
set apb_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_loads [$apb_clock getITerms]
set apb_root [place_buffer apb_clock_entry $trunk_master $apb_clock [expr {[$core xMin] + 4 * $dbu}] [$apb_box yMin]]
foreach iterm $apb_loads {
    $iterm disconnect
    $iterm connect $apb_root
}

# nets below the trunk: taps, clock gates and the APB clock
set tap_nets {}
for {set i 0} {$i < $index} {incr i} { lappend tap_nets [$block findNet clock_tap_$i] }
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    lappend tap_nets [[$inst findITerm GCLK] getNet]
}
lappend tap_nets $apb_root
puts "trunk: [llength $groups] taps, [llength $gates] clock gates, [llength $tap_nets] nets below the trunk"

detailed_placement

# trees below the trunk in small clusters and with long wires buffered, because a lane's or the window's
# registers spread over millimetres and large clusters left their clock pins slow
clock_tree_synthesis -clk_nets [join [lmap net $tap_nets {$net getName}]] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 40 -apply_ndr none
repair_clock_nets -max_wire_length 300

# the gated trees run deeper than the taps', so every trunk load (a tap, or the outermost clock gate above a
# register) gets a chain of buffers ahead of it that brings the mean clock arrival of its registers, at the
# slow corner, up to that of the latest load
proc trunk_load {iterm} {
    set load ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return $load }
        if {[string match clock_tap_* [$driver getName]]} { return [$driver findITerm A] }
        set input [$driver findITerm CLK]
        if {$input ne "NULL"} {
            set load $input
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} { return $load }
        set iterm $input
    }
    return $load
}

proc clock_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest 0.0
    while {[$paths has_next]} { set latest [expr {max($latest, [[$paths next] arrival])}] }
    $paths finish
    return $latest
}

set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set step 0.3e-9
set added 0
set chains [dict create]
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        set load [trunk_load [$inst findITerm CLK]]
        if {$load ne ""} { dict lappend sums $load [clock_arrival [$inst getName]/CLK] }
    }
    set means [dict map {load times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]

    # the delay that one buffer added in the last round, on average
    set gained {}
    dict for {load count} $chains {
        if {$count && [dict exists $previous $load]} {
            lappend gained [expr {([dict get $means $load] - [dict get $previous $load]) / $count}]
        }
    }
    if {[llength $gained]} { set step [expr {max(0.1e-9, [tcl::mathop::+ {*}$gained] / [llength $gained])}] }

    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "trunk round %d: mean arrivals %.3f to %.3f ns, %.3f ns a buffer" $round \
        [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$step * 1e9}]]
    if {$latest - $earliest < 0.1e-9 || ($round && ![tcl::mathop::+ {*}[dict values $chains]])} break
    set chains [dict create]
    dict for {load mean} $means {
        set count [expr {int(($latest - $mean) / $step)}]
        dict set chains $load $count
        if {!$count} continue
        lassign [[$load getInst] getLocation] x y
        set feed [$load getNet]
        $load disconnect
        for {set i 0} {$i < $count} {incr i} {
            set feed [place_buffer "clock_delay_$added" $delay_master $feed $x $y]
            incr added
        }
        $load connect $feed
    }
    set previous $means
    detailed_placement
}
puts "trunk: $added delay buffers"

# each macro clock pin gets its own buffer beside it, fed from the same net as the nearest leaf buffer
set leaves {}
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
set index 0
foreach iterm $macro_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] < $row_bottom + $dbu ? $row_bottom - 4 * $dbu : $row_top + 2 * $dbu}]
    set nearest ""
    set best inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set name "clock_macro_$index"
    set output [place_buffer $name [$nearest getMaster] $feed $x $y]
    $iterm connect $output
    incr index
}
puts "macros: $index clock pins hung on the register tree"
detailed_placement

# timing with the tree, at both corners
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency -digits 3

# scan shift paths get hold repair too: the scan enable is freed from its functional case and left out of
# timing, so that the shift paths from each flop to the next one's scan input are timed on the same clocks
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.15 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports build/cts/reports
file mkdir $reports
report_clock_latency -digits 3 > $reports/latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/hold_paths.rpt
puts "timing after the tree, placement parasitics, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
check_constraints
save_stage cts
