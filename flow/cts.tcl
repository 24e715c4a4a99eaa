source flow/setup.tcl
source flow/corners.tcl
load_corner_stage build/stitch/$top.odb 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# clock cells, with the polarity of each net
# The trunk is built of inverters, which take about half the delay of a buffer over the same wire.
set inverted [dict create]
proc place_cell {name master input x y} {
    global core inverted
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set flip [string match *inv* [$master getName]]
    if {$input ne ""} {
        [$inst findITerm A] connect $input
        if {[dict exists $inverted [$input getName]]} { set flip [expr {$flip ^ [dict get $inverted [$input getName]]}] }
    }
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    dict set inverted ${name}_net $flip
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc extent {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves along the longer side
proc split_members {members count size} {
    lassign [extent $members] width height
    if {[llength $members] <= $count && $width + $height <= $size} { return [list $members] }
    set members [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $members] / 2}]
    return [concat [split_members [lrange $members 0 [expr {$half - 1}]] $count $size] \
        [split_members [lrange $members $half end] $count $size]]
}

# macro row and clock pin
set row_bottom [$core yMax]
set row_top [$core yMin]
set row_west [$core xMax]
set row_east [$core xMin]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set macro_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
    lappend macro_spans [list [$box xMin] [$box xMax]]
    if {[$box xMin] < $pin_x && [$box xMax] > $pin_x} { error "the clock pin lies over [$inst getName], not a channel" }
}
set trunk_y [expr {([$core yMin] + $row_bottom) / 2}]

# each trunk runs at its own height in the south band: at one shared height the twelve trunks and their
# repeaters met in one row of gcells, and the global router detoured them over the macros
proc trunk_lane {index count} {
    global core row_bottom dbu trunk_y
    set low [expr {[$core yMin] + 20 * $dbu}]
    set high [expr {$row_bottom - 20 * $dbu}]
    set trunk_y [expr {round($low + ($high - $low) * ($index + 0.5) / $count)}]
}

# channels between the bands
set macro_spans [lsort -integer -index 0 $macro_spans]
set channels {}
foreach left [lrange $macro_spans 0 end-1] right [lrange $macro_spans 1 end] {
    if {[lindex $right 0] > [lindex $left 1]} { lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}] }
}
if {$row_west > [$core xMin] + 20 * $dbu} { lappend channels [expr {$row_west - 10 * $dbu}] }
if {$row_east < [$core xMax] - 20 * $dbu} { lappend channels [expr {$row_east + 10 * $dbu}] }

# clock cells stay out of the macro row
proc free_point {x y} {
    global row_west row_east row_bottom row_top trunk_y
    if {$x > $row_west && $x < $row_east && $y >= $row_bottom && $y < $row_top} { set y $trunk_y }
    return [list $x $y]
}

# macro clock pins wait for the register tree
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend macro_clocks $iterm
    $iterm disconnect
}

# groups by region and 250 by 300 um slot
proc group_sinks {iterms} {
    global dbu row_west row_east row_bottom row_top
    set slots [dict create]
    foreach iterm $iterms {
        lassign [pin_point $iterm] x y
        if {$x < $row_west} {
            set region west
        } elseif {$x >= $row_east} {
            set region east
        } elseif {$y >= $row_top} {
            set region north
        } elseif {$y < $row_bottom} {
            set region south
        } else {
            set region channel
        }
        dict lappend slots [list $region [expr {$x / (250 * $dbu)}] [expr {$y / (300 * $dbu)}]] [list $x $y $iterm]
    }
    set groups {}
    foreach members [dict values $slots] { lappend groups {*}[split_members $members 120 1e12] }
    return $groups
}

# group and leaf buffers
# A group of at most 120 registers gets one buffer, and leaves of at most 20 registers within 100 um, which
# hold the clock pins under 150 ps at ss. The buffer of a group in the north band stands at the south mouth
# of the nearest channel, so that the trunk stays in the south band.
set group_index 0
set leaf_index 0
proc place_groups {iterms} {
    global buffer_master group_index leaf_index channels row_east row_west row_top row_bottom dbu
    set block [ord::get_db_block]
    set loads {}
    foreach members [group_sinks $iterms] {
        lassign [centre $members] x y
        if {$x > $row_west && $x < $row_east && $y >= $row_top} {
            set nearest [lindex $channels 0]
            foreach channel $channels {
                if {abs($channel - $x) < abs($nearest - $x)} { set nearest $channel }
            }
            set x $nearest
            set y [expr {$row_bottom - 6 * $dbu}]
        }
        set name clock_group_$group_index
        set group [place_cell $name $buffer_master "" $x $y]
        foreach leaf [split_members $members 20 [expr {100 * $dbu}]] {
            set net [place_cell clock_leaf_$leaf_index $buffer_master $group {*}[centre $leaf]]
            foreach member $leaf {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr leaf_index
        }
        lappend loads [list $x $y [[$block findInst $name] findITerm A]]
        incr group_index
    }
    return $loads
}

# repeaters every 650 um at most
proc repeat {name input from to} {
    global inverter_master dbu
    lassign $from from_x from_y
    lassign $to x y
    set repeaters [expr {int((abs($x - $from_x) + abs($y - $from_y)) / (650.0 * $dbu))}]
    for {set i 1} {$i <= $repeaters} {incr i} {
        set share [expr {$i / ($repeaters + 1.0)}]
        lassign [free_point [expr {$from_x + ($x - $from_x) * $share}] [expr {$from_y + ($y - $from_y) * $share}]] step_x step_y
        set input [place_cell ${name}_repeater_$i $inverter_master $input $step_x $step_y]
    }
    return $input
}

# bisection down to eight loads within 300 um
proc drive {name input from loads} {
    global inverter_master inverted dbu
    lassign [extent $loads] width height
    if {[llength $loads] <= 8 && $width + $height <= 300 * $dbu} {
        set point [free_point {*}[centre $loads]]
        set input [repeat $name $input $from $point]
        if {[dict get $inverted [$input getName]]} { set input [place_cell ${name}_upright $inverter_master $input {*}$point] }
        foreach load $loads { [lindex $load 2] connect $input }
        return
    }
    set loads [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $loads] / 2}]
    foreach side {0 1} part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set point [free_point {*}[centre $part]]
        set feed [repeat ${name}_$side $input $from $point]
        drive ${name}_$side [place_cell ${name}_$side $inverter_master $feed {*}$point] $point $part
    }
}

# H-tree along the strip, bisection below 700 um
proc htree {name input from west east loads} {
    global dbu inverter_master trunk_y
    set point [free_point [expr {($west + $east) / 2}] $trunk_y]
    set node [place_cell $name $inverter_master [repeat $name $input $from $point] {*}$point]
    if {$east - $west <= 700 * $dbu} {
        drive ${name}_local $node $point $loads
        return
    }
    set middle [expr {($west + $east) / 2}]
    foreach side {0 1} range [list [list $west $middle] [list $middle $east]] {
        lassign $range low high
        set part {}
        foreach load $loads {
            set x [lindex $load 0]
            if {$x >= $low && ($x < $high || ($side && $x <= $high))} { lappend part $load }
        }
        if {[llength $part]} { htree ${name}_$side $node $point $low $high $part }
    }
}

# clock gates and free registers
set gate_clocks {}
set free {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_clocks $iterm
    } else {
        lappend free $iterm
    }
}
dict set inverted [$clock_net getName] 0

# entry buffers at the pin, root at the channel mouth
set root_point [list $pin_x [expr {$row_bottom - 8 * $dbu}]]
set entry [place_cell clock_entry $buffer_master $clock_net $pin_x [expr {[$core yMax] - 4 * $dbu}]]
set gate_feed [place_cell clock_gates $buffer_master $clock_net $pin_x [expr {[$core yMax] - 4 * $dbu}]]

# gated trunks
# Each clock gate stands at the root and drives its own trunk to its unit, so that a gated register is no
# deeper in the tree than a free one.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set trees [dict create]
set trunk_count [expr {[llength $gate_clocks] + 2}]
set trunk_index 0
foreach iterm $gate_clocks {
    trunk_lane $trunk_index $trunk_count
    incr trunk_index
    set inst [$iterm getInst]
    $inst swapMaster $gate_master
    lassign $root_point x y
    $inst setLocation [expr {round($x)}] [expr {round($y - 6 * $dbu)}]
    $iterm disconnect
    $iterm connect $gate_feed
    set output [[$inst findITerm GCLK] getNet]
    dict set inverted [$output getName] 0
    set sinks [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm GCLK]]
    set loads [place_groups $sinks]
    set xs [lmap load $loads {lindex $load 0}]
    set name clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    dict set trees ${name}_start [lmap load $loads {[[lindex $load 2] getInst] getName}]
    set start [place_cell ${name}_start $inverter_master $output {*}$root_point]
    htree $name $start $root_point [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $loads
}

# free registers
set west {}
set east {}
set free_leaves [list $leaf_index]
set loads [place_groups $free]
lappend free_leaves $leaf_index
foreach load $loads {
    if {[lindex $load 0] < $pin_x} { lappend west $load } else { lappend east $load }
}
dict set trees clock_trunk_west_start [lmap load $west {[[lindex $load 2] getInst] getName}]
dict set trees clock_trunk_east_start [lmap load $east {[[lindex $load 2] getInst] getName}]
if {[llength $west]} {
    trunk_lane $trunk_index $trunk_count
    incr trunk_index
    set start [place_cell clock_trunk_west_start $inverter_master $entry {*}$root_point]
    htree clock_trunk_west $start $root_point [$core xMin] $pin_x $west
}
if {[llength $east]} {
    trunk_lane $trunk_index $trunk_count
    set start [place_cell clock_trunk_east_start $inverter_master $entry {*}$root_point]
    htree clock_trunk_east $start $root_point $pin_x [$core xMax] $east
}

# APB clock from the west edge
set apb_clock [[$block findBTerm pclk] getNet]
dict set inverted [$apb_clock getName] 0
set apb_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_sinks [$apb_clock getITerms]
set apb_point [list [expr {[$core xMin] + 4 * $dbu}] [$apb_box yMin]]
set apb_entry [place_cell apb_clock_entry $buffer_master $apb_clock {*}$apb_point]
set apb_first $group_index
drive apb_clock $apb_entry $apb_point [place_groups $apb_sinks]
puts "tree: $group_index groups, $leaf_index leaves, [llength $gate_clocks] clock gates, [llength $free] free registers"

detailed_placement

proc group_registers {inst} {
    set found {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach sink [[[[$iterm getInst] findITerm X] getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend found "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
        }
    }
    return $found
}

proc clock_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set latest 0.0
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\^ \(clock} [$path tag]]} { set latest [expr {max($latest, [$path arrival])}] }
        }
        $paths finish
    }
    return $latest
}

# balance at the slow corner
# Delay chains go ahead of each trunk start and then of each group buffer, to bring the mean clock arrival of
# every group up to the latest one of its clock. A chain can only add delay, so counts are rounded down.
set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set added 0
proc delay_chain {load count} {
    global added delay_master
    lassign [[$load getInst] getLocation] x y
    set feed [$load getNet]
    $load disconnect
    for {set i 0} {$i < $count} {incr i} {
        set feed [place_cell clock_delay_$added $delay_master $feed $x $y]
        incr added
    }
    $load connect $feed
}

proc group_means {members} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    return [dict map {load pins} $members {
        expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / [llength $pins]}
    }]
}

set members [dict create]
set names [dict create]
set clocks [dict create]
for {set i 0} {$i < $group_index} {incr i} {
    set inst [$block findInst clock_group_$i]
    dict set members [$inst findITerm A] [group_registers $inst]
    dict set names clock_group_$i [$inst findITerm A]
    dict set clocks [$inst findITerm A] [expr {$i < $apb_first ? "clk" : "pclk"}]
}
proc latest_of {means clock} {
    global clocks
    return [tcl::mathfunc::max {*}[dict values [dict filter $means script {load mean} {expr {[dict get $clocks $load] eq $clock}}]]]
}

set means [group_means $members]
set latest [latest_of $means clk]
dict for {start groups} $trees {
    set tree_latest [tcl::mathfunc::max {*}[lmap group $groups {dict get $means [dict get $names $group]}]]
    set count [expr {int(($latest - $tree_latest) / 0.3e-9)}]
    if {$count} { delay_chain [[$block findInst $start] findITerm A] $count }
    puts [format "balance %s: latest group %.3f ns, %d buffers" $start [expr {$tree_latest * 1e9}] $count]
}
detailed_placement

# A first chain counts 0.3 ns a buffer and later ones what the group's own chain gave, three buffers a round at
# most. A buffer that drives a trunk inverter is slower than one inside a chain.
set chains [dict create]
set first [dict create]
for {set round 0} {$round < 5} {incr round} {
    set means [group_means $members]
    set spread 0.0
    foreach clock {clk pclk} {
        set target($clock) [latest_of $means $clock]
        set earliest [tcl::mathfunc::min {*}[dict values [dict filter $means script {load mean} {
            expr {[dict get $clocks $load] eq $clock}
        }]]]
        set spread [expr {max($spread, $target($clock) - $earliest)}]
        puts [format "balance round %d: %s mean arrivals %.3f to %.3f ns" $round $clock \
            [expr {$earliest * 1e9}] [expr {$target($clock) * 1e9}]]
    }
    if {$spread < 0.1e-9} break
    set grown 0
    dict for {load mean} $means {
        set step 0.3e-9
        if {[dict exists $chains $load] && [dict get $chains $load] > 0} {
            set step [expr {max(0.2e-9, ([dict get $means $load] - [dict get $first $load]) / [dict get $chains $load])}]
        }
        set count [expr {min(3, int(($target([dict get $clocks $load]) - $mean) / $step))}]
        if {!$count} continue
        if {![dict exists $chains $load]} { dict set first $load $mean }
        dict incr chains $load $count
        delay_chain $load $count
        incr grown
    }
    if {!$grown} break
    detailed_placement
}
puts "balance: $added delay buffers"

# macro clock pins on the register tree
# Each pin gets a buffer fed like the nearest free leaf. A gated leaf would stop the macro with its unit.
set leaves {}
for {set i [lindex $free_leaves 0]} {$i < [lindex $free_leaves 1]} {incr i} { lappend leaves [$block findInst clock_leaf_$i] }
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
    $iterm connect [place_cell clock_macro_$index $buffer_master [[$nearest findITerm A] getNet] $x $y]
    incr index
}
puts "macros: $index clock pins hung on the register tree"
detailed_placement

# scan chains in tree order
# Each chain keeps its flops and its last flop and visits the rest group by group and leaf by leaf, so that a
# shift path mostly joins two flops of one leaf and hold repair has no clock skew to cover.
proc chain_from {net} {
    set chain {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
        }
        if {$next eq ""} { return $chain }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
}

set shared 0
set paths 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set head [$block findNet scan_in_$index]
    set chain [chain_from $head]
    set last [lindex $chain end]
    set order [dict create]
    foreach inst [lrange $chain 0 end-1] {
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        set group [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        dict update order $group leaves { dict lappend leaves $leaf $inst }
    }
    set chain {}
    foreach leaves [dict values $order] { lappend chain {*}[concat {*}[dict values $leaves]] }
    lappend chain $last
    set previous $head
    set leaf ""
    foreach inst $chain {
        set scan [$inst findITerm SCD]
        $scan disconnect
        $scan connect $previous
        set previous [[$inst findITerm Q] getNet]
        set this [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$this eq $leaf} { incr shared }
        set leaf $this
        incr paths
    }
}
puts "scan: $index chains in tree order, $shared of $paths shift paths within one leaf"

# timing with the tree, at both corners
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency -digits 3

# repair at both corners
# The scan enable is freed from its functional case and left out of timing, so that the shift paths get hold
# repair too.
repair_design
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
