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
read_db build/eco/$top.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports build/antenna/reports
file mkdir $reports

proc report_figures {label} {
    puts "antenna, $label:"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    puts "slew violations [sta::max_slew_violation_count]"
    puts "capacitance violations [sta::max_capacitance_violation_count]"
}

# routed design, on the post-route stage's own extraction
foreach corner {slow fast} { read_spef -corner $corner build/eco/$top.spef }
report_figures "routed design"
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

# extraction re-encodes the wires of the database it reads, so it runs in a session of its own
set spef build/antenna/$top.spef
file delete $spef
set commands [join [list "source flow/setup.tcl" read_views "read_db build/antenna/$top.odb" \
    "define_process_corner -ext_model_index 0 nominal" \
    "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" "write_spef $spef"] "\n"]
exec openroad -no_init -no_splash -exit << "if {\[catch {\n$commands\n} message\]} { puts stderr \$message; exit 1 }" \
    >@ stdout 2>@ stderr
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_figures "repaired design"
