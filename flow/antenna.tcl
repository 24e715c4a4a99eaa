source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl
load_corner_stage build/eco/$top.odb 1
set reports build/antenna/reports
file mkdir $reports

# routed design, on the post-route stage's own extraction
foreach corner {slow fast} { read_spef -corner $corner build/eco/$top.$corner.spef }
report_figures antenna "routed design"
set violations_before [check_antennas -report_file $reports/antennas_before.rpt]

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
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "antenna: [llength $diodes] diodes, wires of [expr {$unrouted - $unrouted_before}] nets removed"
write_db build/antenna/repaired.odb

# the router gets every core but one; its result repeats at a fixed thread count
set_thread_count 14
detailed_route -output_drc $reports/drc.rpt -verbose 1

set violations_after [check_antennas -report_file $reports/antennas.rpt]
set markers 0
if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "antenna: $violations_before nets over the rule before, $violations_after after, $markers detailed-route markers"
if {![design_is_routed -verbose]} { puts "antenna: nets are left unrouted" }

set_thread_count 8
check_constraints
save_stage antenna

extract_corners build/antenna/$top.odb build/antenna/$top
report_figures antenna "repaired design"
