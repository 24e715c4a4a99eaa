source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl
source flow/macro_guides.tcl
source flow/route_session.tcl
set reports build/eco/reports
file mkdir $reports

# after the route (flow/route_session.tcl), in a session of its own on the routed database
if {[info exists ::env(ECO_ROUTED)]} {
    load_corner_stage build/eco/routed.odb 1

    # antennas are only reported here; the antenna stage repairs them on this stage's wires
    check_antennas -report_file $reports/antennas.rpt
    count_markers eco $reports/drc.rpt
    if {![design_is_routed -verbose]} { puts "eco: nets are left unrouted" }

    check_constraints
    save_stage eco

    estimate_parasitics -placement
    extract_corners build/eco/$top.odb build/eco/$top
    report_figures eco "rerouted design"
    exit
}

load_corner_stage build/route/$top.odb 1

# nets that the repair adds or changes get Steiner estimates, which the SPEF overrides on every routed net
estimate_parasitics -placement
extract_corners build/route/$top.odb build/eco/route
report_figures eco "routed design"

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

set locked [legalize_changed $places]
report_figures eco "repaired, changed nets estimated"
set rerouted [remove_changed_wires $pins_before]
puts "eco: $locked cells locked, wires of $rerouted nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

guide_off_macros eco
straighten_detours eco 1 0
write_db build/eco/guided.odb

# The route runs in the bounded sessions of flow/route_session.tcl, which clear the nets on pins without
# access and go on from the router's latest pass. The stage's own loop of whole attempts from the guided
# database stopped on a different RESET_B pin in each of its three attempts on the current RTL's layout
# (r15-eco: u_regen.convert_index[0]_reg, u_sequencer.set_full_before[0]_reg, spacing[236]_reg).
route_in_sessions eco build/eco/guided.odb build/eco/routed.odb $reports/drc.rpt $reports/antennas_route.rpt 14
set ::env(ECO_ROUTED) 1
set failed [catch {exec openroad -no_init -no_splash -exit [info script] >& build/eco/routed.log} message]
unset ::env(ECO_ROUTED)
if {$failed} { error "eco: the session on the routed database stopped: $message" }
file delete build/eco/routed.odb
puts "eco: routed database saved and extracted, log build/eco/routed.log"
