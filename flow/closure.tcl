source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl

# The closure stage repairs the antenna stage's result on the parasitics of the sign-off corners: the
# antenna nets left over, setup, hold, slew and load, then routes what changed. The antenna stage's diodes
# sit on long nets whose slew the post-route stage had repaired without them (ant-1: 321 slew and 41 load
# misses at ss, the worst on diodes, 2.37 ns against 1.5). It runs in rounds, each on the extraction of
# the round before, since a net whose cells move keeps its old extracted wire in the repair until it is
# routed again (closure-1: the moved select gates' nets were judged on their old wires, and their select
# nets came out at 1.91 ns of slew). CLOSURE_START restarts at a later round from the database that the
# round before wrote, build/closure/roundN.odb.
set rounds 4
set start [expr {[info exists ::env(CLOSURE_START)] ? $::env(CLOSURE_START) : 1}]

set input [expr {$start == 1 ? "build/antenna/$top.odb" : "build/closure/round[expr {$start - 1}].odb"}]
load_corner_stage $input 1
set reports build/closure/reports
file mkdir $reports

# A bank select that stands far from the register it feeds: on a failing read from a macro, the gate that
# drives the register through buffers alone moves onto the register, the buffers after it move with it,
# and the repeaters on each of its inputs are spread evenly along the straight line from the macro pin to
# the register (ant-1: the IN select mux of near_data[30] stood 1.1 mm west of its register and 1.8 mm from
# bank 3). The repeaters are moved, not removed: remove_buffers inside the incremental global route stops
# in the router's net callback (signal 11 in grt::GlobalRouter::removeNet). Fixing these gates on their
# registers in the placement stage raised the route stage's global-route overflow from 128 units in 3
# gcells to 285 units in 193 gcells of the thin north band (run record "Closure stage", trial b2).
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}
proc single_load {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]} { incr loads }
    }
    return [expr {$loads == 1}]
}
# buffers back from an input pin while each drives only the next; returns them and the first other driver
proc buffers_before {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [single_load $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list $buffers $inst] }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} { return [list $buffers {}] }
    set driver [$net getFirstOutput]
    return [list $buffers [expr {$driver eq "NULL" ? {} : [$driver getInst]}]]
}
# The resizer judges a repeater by its drive resistance and the wire alone, and leaves a buf_1 or
# clkbuf_1 on SRAM inputs, which are held to 0.15 ns (ant-1 after a trial repair: clkbuf_1 on TAP addr0[0],
# 0.20 ns at the pin); such drivers are sized up in steps, as in the placement stage.
proc size_macro_drivers {} {
    global sram
    foreach size {4 8 16} {
        set sized 0
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == input"] {
            if {[string match clk* [get_property $pin lib_pin_name]]} continue
            if {[get_property $pin slew_max] <= 0.135} continue
            set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            if {[regexp {__(buf|clkbuf|inv|clkinv)_(\d+)$} [get_property $cell ref_name] -> type drive] && $drive < $size} {
                set kind [expr {[string match *inv $type] ? "inv" : "buf"}]
                replace_cell $cell sky130_fd_sc_hd__${kind}_$size
                incr sized
            }
        }
        puts "closure: $sized SRAM input drivers sized to $size"
    }
}

# A moved cell's nets keep their extracted wires in the timer until they are routed again (closure-1: the
# moved select gates' nets were repaired on their old wires); their parasitics are estimated from the new
# pin places instead.
proc estimate_moved {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
        }
    }
    set estimated 0
    foreach name [dict keys $nets] {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        est::estimate_parasitic_net $net
        incr estimated
    }
    return $estimated
}

# The nets along the paths that still fail setup lose their wires, so that the router takes them again,
# and a detour among them gets straight guides (closure-2: a classifier net that the route took round the
# macro row drove 1.06 pF, and its path missed by 2.2 ns).
proc release_failing_paths {} {
    set released 0
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set dbnet [sta::sta_to_db_net $net]
            if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet getWire] eq "NULL"} continue
            odb::dbWire_destroy [$dbnet getWire]
            incr released
        }
    }
    return $released
}

# A net on a failing path that runs far to a single load gets a chain of buf_8 repeaters, one for each
# 500 um of its span, on the straight line from its driver to its load. The resizer judges a routed net by
# its pins' spanning tree and leaves these nets as they are (closure-3: the classifier's net to
# u_classifier.power[2] runs 1.2 mm on met1 from one buf_16 to the next, 1.08 ns).
proc chain_long_nets {round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set chained 0
    set inserted 0
    set done {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [dict exists $done [get_full_name $net]]} continue
            dict set done [get_full_name $net] 1
            set dbnet [sta::sta_to_db_net $net]
            if {[$dbnet getSigType] ne "SIGNAL"} continue
            set loads {}
            foreach iterm [$dbnet getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} { lappend loads $iterm }
            }
            set driver [$dbnet getFirstOutput]
            if {[llength $loads] != 1 || $driver eq "NULL"} continue
            lassign [$driver getAvgXY] - x0 y0
            lassign [[lindex $loads 0] getAvgXY] - x1 y1
            set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set count [expr {int($span / (500.0 * $dbu))}]
            if {$count < 1} continue
            set current $net
            for {set k 1} {$k <= $count} {incr k} {
                set share [expr {double($k) / ($count + 1)}]
                set name closure${round}_chain${chained}_$k
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $current -buffer_name $name -net_name $name \
                    -location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]]
                set current [get_nets -of_objects [get_pins -of_objects [get_cells $name*] -filter "direction == output"]]
                incr inserted
            }
            # the first piece keeps the whole net's extracted wire in the timer until it is estimated
            est::estimate_parasitic_net $net
            incr chained
        }
    }
    puts "closure: round $round, $chained long nets on failing paths chained with $inserted repeaters"
}

# pins over their slew or load limit, from the report of the checks: a list of "slew" or "capacitance"
# and the pin's name
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set found {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend found $kind $pin }
    }
    return $found
}

# What the resizer leaves over its limits: a macro pin over its limit gets its repeater beside it (the
# buffer that drives an input, the single buffer that an output drives), and a cell output over its load
# or slew limit gets a buf_8 beside it that takes over its loads. The resizer estimates a routed net from
# its pins, so a net that the router took round a macro looks short to it (closure-1: _31273_ drove 193 fF
# against 155 on in_word[2], whose estimate was under the limit).
proc repair_leftovers {round} {
    global sram
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set moved 0
    set moved_insts {}
    set buffered 0
    set done {}
    set violators [electrical_violators]

    # A diode stands beside the gate that it protects, but a repair that moves the gate or splits its net
    # leaves it behind, and the net then runs out to it (closure-2: nine diodes of a moved select mux's input
    # stayed 1 mm away at its old place, 1.65 ns of slew). On each net over a limit, a diode more than 30 um
    # from every gate of its net moves to the nearest one.
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach {kind name} $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] [sta::sta_to_db_net $net] }
    }
    set diodes_moved 0
    dict for {name dbnet} $nets {
        set gates {}
        set strays {}
        foreach iterm [$dbnet getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] getMaster] eq $diode} { lappend strays [$iterm getInst] } else { lappend gates $iterm }
        }
        if {![llength $gates]} continue
        foreach inst $strays {
            lassign [$inst getLocation] x y
            set nearest {}
            set best -1
            foreach iterm $gates {
                lassign [$iterm getAvgXY] - gx gy
                set distance [expr {abs($gx - $x) + abs($gy - $y)}]
                if {$best < 0 || $distance < $best} { set best $distance; set nearest [$iterm getInst] }
            }
            if {$best <= 30 * $dbu} continue
            $inst setLocation {*}[$nearest getLocation]
            lappend moved_insts $inst
            incr diodes_moved
        }
    }
    puts "closure: $diodes_moved diodes moved back to their gates"

    foreach {kind name} $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [dict exists $done $name]} continue
        dict set done $name 1
        set cell [get_cells -of_objects $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set dbnet [sta::sta_to_db_net $net]
        if {[get_property $cell ref_name] eq $sram} {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
            if {[get_property $pin direction] eq "input"} {
                set driver [$dbnet getFirstOutput]
                if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![single_load $dbnet]} continue
                set buffer [$driver getInst]
            } else {
                set loads {}
                foreach iterm [$dbnet getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} { lappend loads [$iterm getInst] }
                }
                if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} continue
                set buffer [lindex $loads 0]
            }
            $buffer setLocation $px $py
            lappend moved_insts $buffer
            incr moved
        } elseif {[get_property $pin direction] eq "output"} {
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            # without a name the command stops with signal 11 in odb::dbBlock::makeNewInstName
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name closure${round}_load$buffered -net_name closure${round}_load$buffered
            incr buffered
        }
    }
    puts "closure: $moved macro pin repeaters moved to their pins, $buffered cell outputs buffered,\
        [estimate_moved $moved_insts] nets estimated again"
}

proc move_read_selects {} {
    global sram
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set select_moves 0
    set moved_insts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        set start [get_cells -of_objects [get_property $path startpoint]]
        if {$start eq "" || [get_property $start ref_name] ne $sram} continue
        set end_pin [get_property $path endpoint]
        set register [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
        set data [$register findITerm [get_property $end_pin lib_pin_name]]
        lassign [buffers_before $data] out_buffers gate
        if {$gate eq "" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] gx gy
        lassign [$register getLocation] rx ry
        if {abs($gx - $rx) + abs($gy - $ry) < 100 * $dbu} continue
        set chains {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [buffers_before $iterm] buffers source
            if {$source eq "" || ![[$source getMaster] isBlock]} continue
            lappend chains $buffers $source
        }
        set moved_buffers 0
        lappend moved_insts $gate {*}$out_buffers
        foreach {buffers source} $chains {
            lappend moved_insts {*}$buffers
            # the macro pin that starts the chain: the driver of the first buffer's input, or of the gate's
            set first [expr {[llength $buffers] ? [lindex $buffers end] : $gate}]
            set sx $rx
            set sy $ry
            foreach iterm [$first getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && [$driver getInst] eq $source} { lassign [$driver getAvgXY] - sx sy }
            }
            # buffers are listed from the gate back to the macro; the first stands at the macro pin, whose
            # output is held to 0.03 pF, and the others evenly towards the register (closure-1 put the
            # first at a share of the way, and the macro pins came out over their load limit)
            set count [llength $buffers]
            for {set k 0} {$k < $count} {incr k} {
                set share [expr {double($count - 1 - $k) / $count}]
                [lindex $buffers $k] setLocation [expr {round($sx + $share * ($rx - $sx))}] [expr {round($sy + $share * ($ry - $sy))}]
                incr moved_buffers
            }
        }
        foreach buffer $out_buffers { $buffer setLocation $rx $ry }
        puts [format "closure: %s moves %.0f um onto %s, with %d buffers after it; %d repeaters on its inputs spread" \
            [$gate getName] [expr {(abs($gx - $rx) + abs($gy - $ry)) / double($dbu)}] [$register getName] \
            [llength $out_buffers] $moved_buffers]
        $gate setLocation $rx $ry
        incr select_moves
    }
    puts "closure: $select_moves select gates moved"
    puts "closure: [estimate_moved $moved_insts] nets of the moved cells estimated again"
    return $select_moves
}

for {set round $start} {$round <= $rounds} {incr round} {
    # nets that the repair adds or changes get Steiner estimates, which the SPEF overrides on every routed net
    estimate_parasitics -placement
    extract_corners $input build/closure/round${round}_in
    report_figures closure "round $round, routed design"
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/setup_round${round}_in.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical_round${round}_in.rpt

    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] { dict set places [$inst getName] [cell_place $inst] }
    set pins_before [net_pins]
    if {![grt::have_routes]} { error "closure: $input holds no global-route guides" }

    # antennas first, on the routed wires: another round of diodes for the nets over the rule
    set diode sky130_fd_sc_hd__diode_2
    set antennas_before [check_antennas -report_file $reports/antennas_round${round}_in.rpt]
    set cells_before [llength [$block getInsts]]
    if {$antennas_before > 0} { repair_antennas $diode -iterations 1 -allow_congestion }
    puts "closure: round $round, $antennas_before nets over the antenna rule, [expr {[llength [$block getInsts]] - $cells_before}] diodes added"

    # from here the global router follows every change, for the incremental route at the end; the diodes'
    # global route leaves the parasitics in a state that the resizer refuses (EST-0104), so they are read again
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner build/closure/round${round}_in.$corner.spef }

    set select_moves [move_read_selects]
    chain_long_nets $round
    puts "closure: round $round, $select_moves select gates moved"

    # Repair on the sign-off corners' parasitics, with margins for the wires still to be routed. The test
    # controls are constant in both modes, so their case analysis is lifted while the resizer works, or it
    # leaves the nets that they hold unrepaired, which sign-off still checks (ant-1: the scan enable tree's
    # diodes at 2.37 ns, a test_mode gate's output at 1.86 ns); the scan enable stays free for timing repair,
    # as in the route stage, so that shift paths keep their hold repair.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    size_macro_drivers
    repair_leftovers $round
    set_case_analysis 0 [get_ports test_mode]
    report_figures closure "design repaired"
    repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    set_case_analysis 0 [get_ports scan_en]

    set locked [legalize_changed $places]
    report_figures closure "round $round, repaired, changed nets estimated"
    set rerouted [remove_changed_wires $pins_before]
    puts "closure: round $round, $locked cells locked, wires of $rerouted nets removed"
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_round$round.rpt
    puts "closure: round $round, wires of [release_failing_paths] nets on failing paths removed"
    straighten_detours closure 2 1
    write_db build/closure/round${round}_guided.odb

    # the router gets every core but one; its result repeats at a fixed thread count
    set_thread_count 14
    detailed_route -output_drc $reports/drc_round$round.rpt -verbose 1
    set_thread_count 8
    set markers [count_markers closure $reports/drc_round$round.rpt]
    if {![design_is_routed -verbose]} { puts "closure: nets are left unrouted" }
    set antennas_after [check_antennas -report_file $reports/antennas_round$round.rpt]
    puts "closure: round $round, $antennas_before nets over the antenna rule before, $antennas_after after"
    write_db build/closure/round$round.odb
    set input build/closure/round$round.odb
}

check_constraints
save_stage closure

extract_corners build/closure/$top.odb build/closure/$top
report_figures closure "rerouted design"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
