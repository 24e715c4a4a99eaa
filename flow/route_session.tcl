# Detailed routing in sessions of its own, for the closure and trim stages.
#
# A detailed route on a routed database can stop on a pin of a cell that no change touched, for which the
# router finds no access point (DRT-1231: u_sequencer.reserved[4]_reg/RESET_B in the post-route stage and
# modulation[19]_reg/RESET_B in round 1 of the closure stage, both on the RTL-proof synthesis), and a
# second route in the same session then made no progress (3,636 markers through 64 passes). Each route
# therefore runs in a session of its own on a guided database. When one stops on pins without access,
# the next session clears the wires of the nets on those pins, so that the router plans their access
# afresh; at most three sessions.
#
# Sourced, this file gives route_in_sessions. Run with ROUTE_IN set, it is the route session: it reads
# ROUTE_IN, clears the nets on the pins listed in ROUTE_PINS, routes on ROUTE_THREADS threads, writes the
# router's report to ROUTE_DRC and the antenna report to ROUTE_ANTENNAS, and saves ROUTE_OUT.

set route_variables {ROUTE_STAGE ROUTE_IN ROUTE_OUT ROUTE_DRC ROUTE_ANTENNAS ROUTE_THREADS ROUTE_PINS}

if {[info exists ::env(ROUTE_IN)]} {
    source flow/setup.tcl
    source flow/corners.tcl
    source flow/post_route.tcl
    set stage $::env(ROUTE_STAGE)
    load_corner_stage $::env(ROUTE_IN) 1
    set block [ord::get_db_block]
    if {[file exists $::env(ROUTE_PINS)]} {
        set channel [open $::env(ROUTE_PINS) r]
        set pins [split [string trim [read $channel]] \n]
        close $channel
        set nets {}
        foreach pin $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "$stage: cell of pin $pin not found" }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm eq "NULL"} { error "$stage: pin $pin not found" }
            if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        puts "$stage: wires of [remove_wires [lsort -unique $nets]] nets on [llength $pins] pins without access removed"
    }
    # the router's result repeats at a fixed thread count; every fifth pass it writes its markers to a
    # report of their own beside ROUTE_DRC, so that a long route can be read while it runs (round 1 of the
    # closure stage on the RTL-proof synthesis: 997 markers after 17 passes and about three hours)
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $::env(ROUTE_DRC) -drc_report_iter_step 5 -verbose 1
    set_thread_count 8
    count_markers $stage $::env(ROUTE_DRC)
    if {![design_is_routed -verbose]} { puts "$stage: nets are left unrouted" }
    puts "$stage: [check_antennas -report_file $::env(ROUTE_ANTENNAS)] nets over the antenna rule after the route"
    write_db $::env(ROUTE_OUT)
    exit
}

# routes the guided database into the routed one; logs are the guided database's name with _routeN.log
proc route_in_sessions {stage guided routed drc antennas threads} {
    global route_variables
    set base [file rootname $guided]
    set pins_file $base.access
    file delete $pins_file $routed
    foreach name $route_variables value [list $stage $guided $routed $drc $antennas $threads $pins_file] {
        set ::env($name) $value
    }
    set outcome ""
    for {set attempt 1} {$outcome eq ""} {incr attempt} {
        set log ${base}_route$attempt.log
        if {![catch {exec openroad -no_init -no_splash -exit flow/route_session.tcl >& $log}]} {
            set outcome "routed in session $attempt, log $log"
            break
        }
        set channel [open $log r]
        set pins [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] { set pin }]
        close $channel
        if {$attempt == 3 || ![llength $pins]} {
            set outcome "error"
            break
        }
        set channel [open $pins_file a]
        puts $channel [join $pins \n]
        close $channel
        puts "$stage: route session $attempt stopped on [llength $pins] pins without access ([join $pins {, }])"
    }
    foreach name $route_variables { unset -nocomplain ::env($name) }
    if {$outcome eq "error" || ![file exists $routed]} { error "$stage: the detailed route stopped, see $log" }
    puts "$stage: $outcome"
}
