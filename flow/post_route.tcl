# Procedures of the stages that work on the routed database: the post-route stage, the antenna stage and
# the closure stage. Sourced after flow/setup.tcl.

# each cut layer with the resistance of the kit's nominal technology LEF, which the platform's technology
# LEF leaves out: a list of layer names and ohms
proc kit_cut_resistances {} {
    global env
    set tlef $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set cuts {}
    set channel [open $tlef r]
    set layer ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
        if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} { lappend cuts $layer $ohms }
    }
    close $channel
    if {[llength $cuts] != 10} { error "[expr {[llength $cuts] / 2}] cut resistances in $tlef, 5 expected" }
    return $cuts
}

proc set_cut_resistances {} {
    foreach {layer ohms} [kit_cut_resistances] { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}

# Extraction of a routed database for each corner: the slow corner with the kit's maximum RC rules, the
# fast corner with its minimum ones, and the kit's cut resistances. Extraction re-encodes every routed
# wire of the database it reads (odb::orderWires), which can change the router's shapes, so each corner
# runs in a session of its own, both at once, and only the SPEF files are read back.
proc extract_corners {odb prefix} {
    global env
    set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane
    set sessions {}
    foreach {corner rc} {slow max fast min} {
        set spef $prefix.$corner.spef
        file delete $spef
        set commands [list "source flow/setup.tcl" "source flow/post_route.tcl" read_views "read_db $odb" \
            set_cut_resistances]
        lappend commands "define_process_corner -ext_model_index 0 $corner" \
            "extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre" "write_spef $spef"
        set script "if {\[catch {\n[join $commands \n]\n} message\]} { puts stderr \$message; exit 1 }"
        set file $prefix.$corner.tcl
        set channel [open $file w]
        puts $channel $script
        close $channel
        lappend sessions $corner [open "|openroad -no_init -no_splash -exit $file 2>@1" r]
    }
    set failed {}
    foreach {corner session} $sessions {
        set output [read $session]
        if {[catch {close $session} message]} { lappend failed "$corner: $message" }
        if {![regexp {RCX-0443} $output]} { lappend failed "$corner: extraction did not finish" }
    }
    if {[llength $failed]} { error "extract_corners: [join $failed {; }]" }
    foreach corner {slow fast} { read_spef -corner $corner $prefix.$corner.spef }
}

proc report_figures {stage label} {
    puts "$stage, $label:"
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

# only new and resized cells are legalized; the others keep the places their wires were routed to
proc legalize_changed {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    return [llength $locked]
}

# the names of the nets whose pins changed or moved
proc changed_nets {pins_before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        lappend changed $name
    }
    return $changed
}

# the named nets that still stand lose their wires, to be routed again; returns their count
proc remove_wires {names} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# a net whose pins changed or moved loses its wire and is routed again
proc remove_changed_wires {pins_before} {
    return [remove_wires [changed_nets $pins_before]]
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

proc crosses_macro {box macros} {
    lassign $box x0 y0 x1 y1
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
    }
    return 0
}

# the L of one spanning edge, horizontal first from a or vertical first from a
proc edge_runs {a b vertical_first} {
    lassign $a xa ya
    lassign $b xb yb
    if {$vertical_first} {
        set bend [list [list $xa $yb]]
        set horizontal [list [expr {min($xa, $xb)}] [expr {$yb - 1}] [expr {max($xa, $xb)}] [expr {$yb + 1}]]
        set vertical [list [expr {$xa - 1}] [expr {min($ya, $yb)}] [expr {$xa + 1}] [expr {max($ya, $yb)}]]
    } else {
        set bend [list [list $xb $ya]]
        set horizontal [list [expr {min($xa, $xb)}] [expr {$ya - 1}] [expr {max($xa, $xb)}] [expr {$ya + 1}]]
        set vertical [list [expr {$xb - 1}] [expr {min($ya, $yb)}] [expr {$xb + 1}] [expr {max($ya, $yb)}]]
    }
    set runs {}
    if {$xa != $xb} { lappend runs horizontal [guide_box {*}$horizontal] }
    if {$ya != $yb} { lappend runs vertical [guide_box {*}$vertical] }
    return [list $bend $runs]
}

proc runs_clear {runs} {
    global run_macros
    foreach {direction box} $runs { if {[crosses_macro $box $run_macros]} { return 0 } }
    return 1
}

# An edge whose Ls both cross the macro row goes through a channel between two macros (or round an end of
# the row): horizontal to the channel, through it, and horizontal again, by the channel that adds the
# least length. Returns the bends and runs, or nothing.
proc channel_runs {a b} {
    global channel_columns
    lassign $a xa ya
    lassign $b xb yb
    set best {}
    set best_length -1
    foreach xc $channel_columns {
        set runs {}
        if {$xa != $xc} { lappend runs horizontal [guide_box [expr {min($xa, $xc)}] [expr {$ya - 1}] [expr {max($xa, $xc)}] [expr {$ya + 1}]] }
        if {$ya != $yb} { lappend runs vertical [guide_box [expr {$xc - 1}] [expr {min($ya, $yb)}] [expr {$xc + 1}] [expr {max($ya, $yb)}]] }
        if {$xb != $xc} { lappend runs horizontal [guide_box [expr {min($xb, $xc)}] [expr {$yb - 1}] [expr {max($xb, $xc)}] [expr {$yb + 1}]] }
        if {![runs_clear $runs]} continue
        set length [expr {abs($xa - $xc) + abs($xc - $xb) + abs($ya - $yb)}]
        if {$best_length < 0 || $length < $best_length} {
            set best_length $length
            set best [list [list [list $xc $ya] [list $xc $yb]] $runs]
        }
    }
    return $best
}

# Straight guides for one net. A run may not cross a macro shrunk by a margin, since the macros'
# obstructions fill met1 to met4, and a via stack may not either. In the post-route stage, as run there in
# eco-4, the margin is one gcell for both and each edge has one L, horizontal first. In the closure stage
# the margin is two gcells, since a pin beside the macro row stands in the row's edge gcells (eco-4 kept a
# 2,476 um detour on an SRAM address net whose pin stack touched them), the other L is tried, and then a
# path through the channel between two macros. The net keeps the global router's guides where no path of
# an edge stays clear.
proc guide_net {net} {
    global guide_grid run_macros stack_macros guide_alternatives
    set tech [[ord::get_db] getTech]
    set gcell [lindex $guide_grid 0]
    set points [pin_gcells $net $gcell]
    set boxes {}
    set stacks $points
    foreach edge [spanning_edges $points] {
        lassign $edge a b
        set chosen {}
        foreach vertical_first [expr {$guide_alternatives ? {0 1} : {0}}] {
            lassign [edge_runs $a $b $vertical_first] bends runs
            if {[runs_clear $runs]} { set chosen [list $bends $runs]; break }
        }
        if {![llength $chosen] && $guide_alternatives} { set chosen [channel_runs $a $b] }
        if {![llength $chosen]} { return 0 }
        lassign $chosen bends runs
        foreach {direction box} $runs {
            set names [expr {$direction eq "horizontal" ? {met1 met3} : {met2 met4}}]
            foreach name $names { lappend boxes [list $name $name $box] }
        }
        lappend stacks {*}$bends
    }
    foreach point [lsort -unique $stacks] {
        lassign $point x y
        set box [guide_box [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]
        if {[crosses_macro $box $stack_macros]} { return 0 }
        foreach {name via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} { lappend boxes [list $name $via $box] }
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

# The gcell grid, the macros shrunk by a margin of gcells and the columns of the channels between them, for
# straight guides and for paths through the channels
proc guide_setup {margin alternatives} {
    global guide_grid run_macros stack_macros channel_columns guide_alternatives
    set guide_alternatives $alternatives
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set columns [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
    set guide_grid [list $gcell [llength $columns] [llength [[$block getGCellGrid] getGridY]] [$die xMax] [$die yMax]]
    set run_macros {}
    set stack_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach list {run_macros stack_macros} {
            set shrink $margin
            lappend $list [list [expr {[$box xMin] + $shrink * $gcell}] [expr {[$box yMin] + $shrink * $gcell}] \
                [expr {[$box xMax] - $shrink * $gcell}] [expr {[$box yMax] - $shrink * $gcell}]]
        }
    }
    # the gcell columns in the middle of each gap between macros, and beyond each end of the row
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
    }
    set spans [lsort -integer -index 0 $spans]
    set channel_columns {}
    if {[llength $spans]} {
        lappend channel_columns [expr {[lindex $spans 0 0] / $gcell - 3}]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set gap_x0 [lindex $spans [expr {$i - 1}] 1]
            set gap_x1 [lindex $spans $i 0]
            if {$gap_x1 - $gap_x0 >= 4 * $gcell} { lappend channel_columns [expr {($gap_x0 + $gap_x1) / 2 / $gcell}] }
        }
        lappend channel_columns [expr {[lindex $spans end 1] / $gcell + 3}]
    }
    return $gcell
}

# The incremental global route sends some rerouted nets round the congested lanes (eco-2: a lane net of
# 111 um came out 607 um long, and setup fell from +0.001 ns estimated to -2.49 ns extracted). A rerouted
# net whose guides run over one and a half times its spanning tree gets straight guides instead, and the
# detailed router makes the room.
proc straighten_detours {stage margin alternatives} {
    set block [ord::get_db_block]
    set gcell [guide_setup $margin $alternatives]
    set detoured {}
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
        if {$routed > 1.5 * $tree + 2} {
            if {[guide_net $net]} {
                incr straightened
            } else {
                lappend detoured [format "%s: guides over %d gcells, spanning tree %d" [$net getName] $routed $tree]
            }
        }
    }
    puts "$stage: [expr {$straightened + [llength $detoured]}] rerouted nets detoured, $straightened of them get straight guides"
    foreach line $detoured { puts "  kept: $line" }
}

# markers of the detailed router's report, each counted once, since a second detailed_route in one session
# reports the markers of the first again; the report keeps at most 10,000 of a type
proc count_markers {stage report} {
    set entries {}
    if {[file exists $report]} {
        set channel [open $report r]
        set entries [lsort -unique [regexp -all -inline -line {^violation type: .*\n.*\n.*$} [read $channel]]]
        close $channel
    }
    set types [dict create]
    foreach entry $entries { dict incr types [string map {"violation type: " ""} [lindex [split $entry \n] 0]] }
    puts "$stage: [llength $entries] detailed-route markers"
    dict for {type count} $types { puts "  $type: $count" }
    return [llength $entries]
}
