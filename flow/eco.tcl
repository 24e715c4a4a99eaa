source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl
source flow/macro_guides.tcl
set reports build/eco/reports
file mkdir $reports

# The detailed route runs in a session of its own on the guided database. It can stop on a pin of an
# untouched cell for which it finds no access point (DRT-1231, on u_sequencer.reserved[4]_reg/RESET_B in
# the first eco stage of the RTL-proof synthesis), and a second route in the same session then made no
# progress (3,636 markers through 64 passes). A new session clears the wires of the nets on such pins,
# so that the router plans their access afresh.
if {[info exists ::env(ECO_ROUTE)]} {
    load_corner_stage build/eco/guided.odb 1
    if {[file exists build/eco/access.nets]} {
        set channel [open build/eco/access.nets r]
        set nets [split [string trim [read $channel]] \n]
        close $channel
        puts "eco: wires of [remove_wires $nets] nets on pins without access removed"
    }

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

file delete build/eco/access.nets
set ::env(ECO_ROUTE) 1
for {set attempt 1} {1} {incr attempt} {
    set log build/eco/route$attempt.log
    if {![catch {exec openroad -no_init -no_splash -exit [info script] >& $log}]} break
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    if {$attempt == 3 || ![llength $nets]} { error "eco: the detailed route stopped, see $log" }
    set channel [open build/eco/access.nets a]
    puts $channel [join $nets \n]
    close $channel
    puts "eco: route attempt $attempt stopped on [llength $nets] pins without access"
}
puts "eco: routed in attempt $attempt, log $log"
