source flow/setup.tcl
source flow/corners.tcl
source flow/route_session.tcl
set reports build/route/reports
file mkdir $reports

# after the detailed route (flow/route_session.tcl), in a session of its own on the routed database
if {[info exists ::env(ROUTE_ROUTED)]} {
    load_corner_stage build/route/routed.odb 1
    check_constraints
    save_stage route
    exit
}

# The global route and its repair are kept with the stage's stamp, so that a route stage stopped during
# its detailed route goes on from the router's latest pass (flow/route_session.tcl) without routing again
set stamp [read_line build/stamps/route]
if {[file exists build/route/global.odb] && [file exists build/route/global.stamp]
        && [read_line build/route/global.stamp] eq $stamp} {
    puts "route: build/route/global.odb is the global route of these inputs and is kept"
} else {
    file delete build/route/global.stamp
    load_corner_stage build/cts/$top.odb 1

    # global route: signals on met1 to met4; over the macros only met5 is free, so the traffic along the strip
    # runs in the bands on met1 and met3, and every layer keeps nearly all its tracks (at 0.2 and 0.35 on
    # met1 and met2 the placed design overflowed by 1,439 under IN3, at 0.1 and 0.3 by 112)
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.1
    set_global_routing_layer_adjustment met2 0.3
    set_global_routing_layer_adjustment met3 0.0
    set_global_routing_layer_adjustment met4 0.05
    pin_access
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

    # detailed routing starts only from a global route whose overflow is down to single tracks, which the
    # detailed router finds on its finer grid; the congested database is kept for the map. The RTL-proof
    # synthesis left 70 gcells over by one or two tracks each, along the pin edge of IN0 to IN3 in the north
    # band (run r13-route), against 3 gcells on the earlier synthesis (route-4)
    set overflowed 0
    set worst 0
    if {[file exists $reports/congestion.rpt]} {
        set channel [open $reports/congestion.rpt r]
        set text [read $channel]
        close $channel
        set overflowed [regexp -all -line {^violation type} $text]
        foreach {- tracks} [regexp -all -inline {overflow:(\d+)} $text] { set worst [expr {max($worst, $tracks)}] }
    }
    puts "global route: $overflowed gcells over capacity, at most $worst tracks over in one"
    if {$overflowed > 100 || $worst > 2} {
        write_db build/route/global_congested.odb
        error "global route: $overflowed gcells over capacity, see $reports/congestion.rpt"
    }

    # repair with global-route parasitics; the scan enable is freed as in the tree stage so that shift paths
    # keep their hold repair
    estimate_parasitics -global_routing
    repair_design
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    repair_timing -setup -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
    check_placement -verbose

    # Antennas are repaired after detailed routing, in the post-route stage. Repaired here, the diodes'
    # incremental global route ran for more than 35 minutes on one thread without ending, twice.
    check_antennas -report_file $reports/antennas_global.rpt

    estimate_parasitics -global_routing
    puts "timing at global route, both corners"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3

    # the router gets every core but one, in sessions of at most 25 passes; its result repeats at a fixed
    # thread count
    write_db build/route/global.odb
    set channel [open build/route/global.stamp w]
    puts $channel $stamp
    close $channel
}
route_in_sessions route build/route/global.odb build/route/routed.odb $reports/drc.rpt $reports/antennas.rpt 14
set ::env(ROUTE_ROUTED) 1
set failed [catch {exec openroad -no_init -no_splash -exit [info script] >& build/route/routed.log} message]
unset ::env(ROUTE_ROUTED)
if {$failed} { error "route: the session on the routed database stopped: $message" }
file delete build/route/routed.odb
puts "route: routed database saved, log build/route/routed.log"
