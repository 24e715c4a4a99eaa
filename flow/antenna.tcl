source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl
source flow/macro_guides.tcl
source flow/route_session.tcl
set reports build/antenna/reports
file mkdir $reports

# after the route (flow/route_session.tcl), in a session of its own on the routed database
if {[info exists ::env(ANTENNA_ROUTED)]} {
    load_corner_stage build/antenna/routed.odb 1
    set violations_after [check_antennas -report_file $reports/antennas.rpt]
    set markers [count_markers antenna $reports/drc.rpt]
    puts "antenna: $violations_after nets over the rule after the route, $markers detailed-route markers"
    if {![design_is_routed -verbose]} { puts "antenna: nets are left unrouted" }
    check_constraints
    save_stage antenna
    extract_corners build/antenna/$top.odb build/antenna/$top
    report_figures antenna "repaired design"
    exit
}

# The repaired database is kept with the stage's stamp, so that a stage stopped during its route goes on
# from the router's latest pass (flow/route_session.tcl) without repairing again
set stamp [read_line build/stamps/antenna]
if {[file exists build/antenna/repaired.odb] && [file exists build/antenna/repaired.stamp]
        && [read_line build/antenna/repaired.stamp] eq $stamp} {
    puts "antenna: build/antenna/repaired.odb is the repair of these inputs and is kept"
} else {
    file delete build/antenna/repaired.stamp
    load_corner_stage build/eco/$top.odb 1

    # routed design, on the post-route stage's own extraction
    foreach corner {slow fast} { read_spef -corner $corner build/eco/$top.$corner.spef }
    report_figures antenna "routed design"
    puts "antenna: [check_antennas -report_file $reports/antennas_before.rpt] nets over the rule before the repair"

    set block [ord::get_db_block]
    set places [dict create]
    set unrouted_before 0
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted_before }
    }

    # the repair fixes every other cell, puts diodes beside the gates of the nets over the rule and routes those
    # nets again in the global router; it must allow congestion, because the route stage left a few gcells over
    # capacity and detailed_route refuses guides that are marked congested (DRT-0352)
    if {![grt::have_routes]} { error "antenna: build/eco/$top.odb holds no global-route guides" }
    set diode sky130_fd_sc_hd__diode_2
    repair_antennas $diode -iterations 1 -allow_congestion

    # the repair checks only the diode's own padding, so a diode can break a tie cell's; diodes are legalized
    # again with every other cell locked
    set diodes {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode} {
            lappend diodes $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set moved 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {[list [$inst getLocation] [$inst getOrient]] ne $place} { incr moved }
    }
    if {$moved} { error "antenna: $moved cells moved in the repair" }

    # a net that gained a diode is routed again from its new guides
    foreach inst $diodes {
        set wire [[[$inst findITerm DIODE] getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    guide_off_macros antenna
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted }
    }
    puts "antenna: [llength $diodes] diodes, wires of [expr {$unrouted - $unrouted_before}] nets removed"
    write_db build/antenna/repaired.odb
    set channel [open build/antenna/repaired.stamp w]
    puts $channel $stamp
    close $channel
}

# the route on every core but one, in sessions of its own that clear the nets on pins without access
# (DRT-1231, met in the route and post-route stages of run r14) and go on after a stop
route_in_sessions antenna build/antenna/repaired.odb build/antenna/routed.odb $reports/drc.rpt \
    $reports/antennas_route.rpt 14
set ::env(ANTENNA_ROUTED) 1
set failed [catch {exec openroad -no_init -no_splash -exit [info script] >& build/antenna/routed.log} message]
unset ::env(ANTENNA_ROUTED)
if {$failed} { error "antenna: the session on the routed database stopped: $message" }
file delete build/antenna/routed.odb
puts "antenna: routed database saved and extracted, log build/antenna/routed.log"
