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
read_db build/route/$top.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func

set_dont_use {*probe* *lpflow* *dlygate* *dlymetal* *clkdly*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports build/eco/reports
file mkdir $reports

# extraction re-encodes every routed wire of the database it reads (odb::orderWires), which can change
# the router's shapes, so it runs in a session of its own and only its SPEF is read back; the kit has one
# nominal rules file, so both corners get the same parasitics
proc extract_spef {odb spef} {
    global platform
    file delete $spef
    set commands [join [list "source flow/setup.tcl" read_views "read_db $odb" \
        "define_process_corner -ext_model_index 0 nominal" \
        "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" "write_spef $spef"] "\n"]
    set script "if {\[catch {\n$commands\n} message\]} { puts stderr \$message; exit 1 }"
    exec openroad -no_init -no_splash -exit << $script >@ stdout 2>@ stderr
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc report_figures {label} {
    puts "eco, $label:"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    puts "slew violations [sta::max_slew_violation_count]"
    puts "capacitance violations [sta::max_capacitance_violation_count]"
}

proc cell_place {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# every pin of every signal net with its cell's master and place
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_place $inst]]
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# guides for a rerouted net: a minimum spanning tree over its pins' gcells, an L for each edge, horizontal
# runs on met1 and met3 and vertical runs on met2 and met4, three gcells wide, with a via stack at every pin
# and bend
proc pin_gcells {net gcell} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
        lappend points [list [expr {$x / $gcell}] [expr {$y / $gcell}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}] [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}]]
        }
    }
    return [lsort -unique $points]
}

proc spanning_edges {points} {
    set edges {}
    set tree [list [lindex $points 0]]
    set rest [lrange $points 1 end]
    while {[llength $rest]} {
        set best {}
        set best_length -1
        foreach p $rest {
            foreach q $tree {
                set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
                if {$best_length < 0 || $length < $best_length} { set best_length $length; set best [list $q $p] }
            }
        }
        lappend edges $best
        lappend tree [lindex $best 1]
        set rest [lsearch -all -inline -not -exact $rest [lindex $best 1]]
    }
    return $edges
}

proc guide_box {x0 y0 x1 y1} {
    global guide_grid
    lassign $guide_grid gcell columns rows die_x die_y
    set x0 [expr {max(0, $x0)}]; set y0 [expr {max(0, $y0)}]
    set x1 [expr {min($columns - 1, $x1)}]; set y1 [expr {min($rows - 1, $y1)}]
    return [list [expr {$x0 * $gcell}] [expr {$y0 * $gcell}] [expr {min($die_x, ($x1 + 1) * $gcell)}] [expr {min($die_y, ($y1 + 1) * $gcell)}]]
}

# the guides are left as the global router made them where a straight run would cross a macro, whose
# obstructions fill met1 to met4
proc guide_net {net} {
    global guide_grid macro_boxes
    set tech [[ord::get_db] getTech]
    set gcell [lindex $guide_grid 0]
    set points [pin_gcells $net $gcell]
    set boxes {}
    set stacks $points
    foreach edge [spanning_edges $points] {
        lassign $edge a b
        lassign $a xa ya
        lassign $b xb yb
        if {$xa != $xb} {
            set box [guide_box [expr {min($xa, $xb)}] [expr {$ya - 1}] [expr {max($xa, $xb)}] [expr {$ya + 1}]]
            foreach name {met1 met3} { lappend boxes [list $name $name $box] }
        }
        if {$ya != $yb} {
            set box [guide_box [expr {$xb - 1}] [expr {min($ya, $yb)}] [expr {$xb + 1}] [expr {max($ya, $yb)}]]
            foreach name {met2 met4} { lappend boxes [list $name $name $box] }
        }
        lappend stacks [list $xb $ya]
    }
    foreach point [lsort -unique $stacks] {
        lassign $point x y
        set box [guide_box [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]
        foreach {name via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} { lappend boxes [list $name $via $box] }
    }
    foreach entry $boxes {
        lassign [lindex $entry 2] x0 y0 x1 y1
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 0 }
        }
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach entry $boxes {
        lassign $entry name via box
        set rect [odb::Rect]
        $rect init {*}$box
        odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] $rect 0
    }
    return 1
}

# nets that the repair adds or changes get Steiner estimates, which the SPEF overrides on every routed net
estimate_parasitics -placement
set spef build/eco/$top.spef
extract_spef build/route/$top.odb $spef
report_figures "routed design"

remove_fillers
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [cell_place $inst] }
set pins_before [net_pins]

# the global router loads the database's guides only when asked whether it has routes; without them the
# repair's incremental routes stop with GRT-0703
if {![grt::have_routes]} { error "eco: build/route/$top.odb holds no global-route guides" }

# repair on the extracted wires; the scan enable is freed as in the route stage so that shift paths keep
# their hold repair
global_route -start_incremental
repair_design
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]

# only new and resized cells are legalized; the others keep the places their wires were routed to
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_figures "repaired, changed nets estimated"

# a net whose pins changed or moved loses its wire and is routed again
set rerouted 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $locked] cells locked, wires of $rerouted nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

# The incremental global route sends some rerouted nets round the congested lanes (eco-2: a lane net of
# 111 um came out 607 um long, and setup fell from +0.001 ns estimated to -2.49 ns extracted). A rerouted
# net whose guides run over one and a half times its spanning tree gets straight guides instead, and the
# detailed router makes the room.
set die [$block getDieArea]
set columns [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
set guide_grid [list $gcell [llength $columns] [llength [[$block getGCellGrid] getGridY]] [$die xMax] [$die yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]
}
set detoured 0
set straightened 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set routed 0
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne [$guide getViaLayer]} continue
        set box [$guide getBox]
        incr routed [expr {max([$box dx], [$box dy]) / $gcell - 1}]
    }
    set tree 0
    foreach edge [spanning_edges [pin_gcells $net $gcell]] {
        lassign $edge a b
        incr tree [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    if {$routed > 1.5 * $tree + 2} { incr detoured; incr straightened [guide_net $net] }
}
puts "eco: $detoured rerouted nets detoured, $straightened of them get straight guides"
write_db build/eco/guided.odb

# DRT_END_ITER caps the router's passes, for a trial on a database that is far from converged
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
if {[info exists ::env(DRT_END_ITER)]} { lappend route_options -droute_end_iter $::env(DRT_END_ITER) }
set_thread_count 14
detailed_route {*}$route_options

# Antennas are only reported here. Diodes put in after detailed routing (3,515 on route-4) stopped the
# second detailed route with DRT-0352, since the global route that repair_antennas leaves behind is
# marked congested, and before detailed routing the diodes' incremental global route did not end.
set_thread_count 8
check_antennas -report_file $reports/antennas.rpt

# a second detailed_route in one session reports the markers of the first again, so each is counted once;
# the report keeps at most 10,000 of a type
set entries {}
if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt r]
    set entries [lsort -unique [regexp -all -inline -line {^violation type: .*\n.*\n.*$} [read $channel]]]
    close $channel
}
set types [dict create]
foreach entry $entries { dict incr types [string map {"violation type: " ""} [lindex [split $entry \n] 0]] }
puts "eco: [llength $entries] detailed-route markers"
dict for {type count} $types { puts "  $type: $count" }
if {![design_is_routed -verbose]} { puts "eco: nets are left unrouted" }

check_constraints
save_stage eco

extract_spef build/eco/$top.odb $spef
report_figures "rerouted design"
