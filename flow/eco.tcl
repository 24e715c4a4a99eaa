source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl
load_corner_stage build/route/$top.odb 1
set reports build/eco/reports
file mkdir $reports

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

straighten_detours eco 1 0
write_db build/eco/guided.odb

# DRT_END_ITER caps the router's passes, for a trial on a database that is far from converged
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
if {[info exists ::env(DRT_END_ITER)]} { lappend route_options -droute_end_iter $::env(DRT_END_ITER) }
set_thread_count 14
detailed_route {*}$route_options

# antennas are only reported here; the antenna stage repairs them on this stage's wires
set_thread_count 8
check_antennas -report_file $reports/antennas.rpt

count_markers eco $reports/drc.rpt
if {![design_is_routed -verbose]} { puts "eco: nets are left unrouted" }

check_constraints
save_stage eco

extract_corners build/eco/$top.odb build/eco/$top
report_figures eco "rerouted design"
