source flow/setup.tcl
source flow/corners.tcl
source flow/post_route.tcl
source flow/route_session.tcl
source flow/macro_guides.tcl

# The trim stage mends the last slew, load and antenna misses of the closure stage's result, cell by cell,
# on its extracted parasitics, and routes only the nets that change.
set reports build/trim/reports
file mkdir $reports

# after the route (flow/route_session.tcl), in a session of its own on the routed database
if {[info exists ::env(TRIM_ROUTED)]} {
    load_corner_stage build/trim/routed.odb 1
    save_stage trim
    extract_corners build/trim/$top.odb build/trim/$top
    report_figures trim "trimmed design"
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
    set channel [open build/trim/sram.pins r]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} { puts [format "trim: %s at %.4f ns" $name [get_property [get_pins $name] slew_max]] }
    }
    close $channel
    exit
}

load_corner_stage build/closure/$top.odb 1

# the incremental route starts ahead of the parasitics, which it would leave in a state that the resizer
# refuses (EST-0104)
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner build/closure/$top.$corner.spef }
report_figures trim "closure result"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_in.rpt
set antennas_before [check_antennas -report_file $reports/antennas_in.rpt]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [cell_place $inst] }
set pins_before [net_pins]

# outputs over their load limit
# The timer's violator list and count leave such pins out, although its worst-pin report shows them
# violated (closure-7b: _39270_/Y at 137.66 fF against 137.34 hid _31254_/Y at 155.00 against 154.73 from
# sign-off as well), so the worst pin is read again after each fix. A buf_8 goes on the net's old wire,
# at the point nearest halfway to the loads. Placed off the wire, the buffer's first half came out
# detoured in the south band (trim-a: in_word[21], 666 um of wire for 268 um between its pins). These
# edits go in ahead of the others, since insert_buffer refuses parasitics that those leave stale (EST-0104).
proc wire_segments {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set previous {}
    set layer ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
            continue
        }
        if {$code != $odb::dbWireDecoder_POINT} continue
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} { lappend segments [list $layer {*}$previous {*}$point] }
        set previous $point
    }
    return $segments
}

proc wire_point_near {net x y} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set best {}
    set best_distance -1
    set previous {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
            continue
        }
        if {$code != $odb::dbWireDecoder_POINT} continue
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
            lassign $previous x0 y0
            lassign $point x1 y1
            set nx [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
            set ny [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $nx $ny]
                set best_distance $distance
            }
        }
        set previous $point
    }
    return [expr {[llength $best] ? $best : [list $x $y]}]
}

set fixed {}
set split_wires {}
while {[llength $fixed] < 10} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $text -> name limit load]} break
    if {$name in $fixed} { puts "trim: $name stays over its load limit"; break }
    lappend fixed $name
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set dbnet [sta::sta_to_db_net $net]
    set loads {}
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} { lappend loads $iterm }
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - lx ly
        set x [expr {$x + $lx / [llength $loads]}]
        set y [expr {$y + $ly / [llength $loads]}]
    }
    set place [expr {[$dbnet getWire] eq "NULL" ? [list [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]] \
        : [wire_point_near $dbnet [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]}]
    # insert_buffer numbers both names from one counter, so one stem for both gave a cell and a net the
    # same name, which the netlist readers refuse
    if {[$dbnet getWire] ne "NULL"} { set old_wire [wire_segments $dbnet] } else { set old_wire {} }
    set inserted [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -buffer_name trim_buffer \
        -net_name trim_net -location [lmap value $place { expr {$value / double($dbu)} }]]
    foreach part [get_nets -of_objects [get_pins -of_objects $inserted]] { est::estimate_parasitic_net $part }
    lappend split_wires [sta::sta_to_db_inst $inserted] $old_wire
    puts [format "trim: %s at %.2f fF against %.2f, %.0f um to %d loads, %s at (%.1f, %.1f)" $name \
        [expr {$load * 1e3}] [expr {$limit * 1e3}] [expr {(abs($x - $px) + abs($y - $py)) / $dbu}] \
        [llength $loads] [get_full_name $inserted] {*}[lmap value $place { expr {$value / double($dbu)} }]]
}

# SRAM inputs near their limit or over the antenna rule
# The macro reads slew from 10% to 90%, so its 0.15 ns limit leaves a buf_16 about 45 fF. A diode costs
# 1 fF, and the register ahead of the buf_16 hands on part of its own slow edge (closure-7b, SYM0 addr0[3]:
# 0.1500 ns; 0.1453 without its two diodes, 0.1411 with an sdfxtp_4 as well, on sign-off's parasitics).
# Such a net loses its diodes and is routed again with its pin end on met2 (below).
set antenna_nets {}
set channel [open $reports/antennas_in.rpt r]
foreach line [split [read $channel] \n] { if {[regexp {^Net: (\S+)} $line -> name]} { lappend antenna_nets $name } }
close $channel
set sram_pins {}
set sram_names {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == input"] {
    if {[string match clk* [get_property $pin lib_pin_name]]} continue
    set near [expr {[get_property $pin slew_max] > 0.145}]
    set antenna [expr {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] in $antenna_nets}]
    if {!$near && !$antenna} continue
    set net [get_nets -of_objects $pin]
    set dbnet [sta::sta_to_db_net $net]
    set removed 0
    foreach iterm [$dbnet getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode} { odb::dbInst_destroy [$iterm getInst]; incr removed }
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set sized ""
    if {[get_property $driver ref_name] eq "sky130_fd_sc_hd__buf_16"} {
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        set ref [get_property $stage ref_name]
        if {[regexp {__sdfxtp_[12]$} $ref]} {
            replace_cell $stage sky130_fd_sc_hd__sdfxtp_4
            set sized "[get_full_name $stage] $ref to sdfxtp_4"
        } elseif {[regexp {__(buf|clkbuf)_[124]$} $ref]} {
            replace_cell $stage sky130_fd_sc_hd__buf_8
            set sized "[get_full_name $stage] $ref to buf_8"
        }
    }
    lappend sram_pins [sta::sta_to_db_pin $pin]
    lappend sram_names [get_full_name $pin]
    puts [format "trim: %s%s, at %.4f ns now, %d diodes removed, %s" [get_full_name $pin] \
        [expr {$antenna ? " over the antenna rule" : ""}] [get_property $pin slew_max] $removed \
        [expr {$sized eq "" ? "nothing sized" : $sized}]]
}

set locked [legalize_changed $places]
set rerouted [remove_changed_wires $pins_before]
puts "trim: $locked cells locked, wires of $rerouted nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
guide_off_macros trim

# The closure stage's route sessions can leave a marker that no later pass moves (r14: a met4 short of
# net2566 and net4864 at the corner of IN1 through two sessions), so the nets of the markers in its last
# router report are routed again from their guides.
set closure_reports {}
foreach file [glob -nocomplain build/closure/reports/drc_round*.rpt] {
    if {[regexp {/drc_round\d+(_antenna\d+)?\.rpt$} $file]} { lappend closure_reports $file }
}
set closure_reports [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $closure_reports]
set marker_nets {}
if {[llength $closure_reports]} {
    set channel [open [lindex $closure_reports end] r]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend marker_nets $name }
    }
    close $channel
}
set marker_nets [lsort -unique $marker_nets]
puts "trim: [remove_wires $marker_nets] nets of the closure stage's last markers lose their wires: [join $marker_nets {, }]"

# The SRAM pin stands on met3. The run's stretch nearest the pin goes on met2, which joins the gate only at
# met3 and carries no side area there, and the rest of the run on met4, which joins the gate together with
# the driver's diffusion. With no diodes left, the met4 side area alone then stays under the rule (SYM0
# addr0[3]: 195 um of met4, ratio 5,221 against 4,025 for the buf_16 alone).
proc split_pin_run {net iterm share} {
    global guide_grid
    set gcell [lindex $guide_grid 0]
    set tech [[ord::get_db] getTech]
    lassign [$iterm getAvgXY] - px py
    lassign [[$net getFirstOutput] getAvgXY] - dx dy
    set turn [expr {int($py + $share * ($dy - $py))}]
    set low [expr {min($py, $turn)}]
    set high [expr {max($py, $turn)}]
    set column [list [expr {$px - 3 * $gcell}] [expr {$px + 3 * $gcell}]]
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        odb::dbGuide_destroy $guide
    }
    set boxes {}
    set run_x ""
    foreach guide $guides {
        lassign $guide layer via box
        lassign $box x0 y0 x1 y1
        set in_column [expr {$x0 < [lindex $column 1] && $x1 > [lindex $column 0]}]
        if {!$in_column || $layer ni {met2 met3 met4}} { lappend boxes $guide; continue }
        if {$layer ne $via || $layer eq "met3"} {
            # no met4 in the pin's via stack
            if {$y0 <= $py && $y1 >= $py && $x0 <= $px && $x1 >= $px && $via eq "met4"} continue
            lappend boxes $guide
            continue
        }
        set inner_low [expr {max($y0, $low)}]
        set inner_high [expr {min($y1, $high)}]
        if {$inner_high > $inner_low} { lappend boxes [list met2 met2 [list $x0 $inner_low $x1 $inner_high]] }
        # met4 stays on the driver's side of the turn only
        if {$layer eq "met4" && $dy < $py && $y0 < $low} {
            lappend boxes [list met4 met4 [list $x0 $y0 $x1 [expr {min($y1, $low)}]]]
        } elseif {$layer eq "met4" && $dy > $py && $y1 > $high} {
            lappend boxes [list met4 met4 [list $x0 [expr {max($y0, $high)}] $x1 $y1]]
        }
        if {$layer eq "met4" && $y0 < $turn && $y1 > $turn} { set run_x [list $x0 $x1] }
    }
    if {$run_x eq ""} {
        puts "trim: [$net getName] has no met4 run past the turn, guides unchanged"
        set boxes $guides
    } else {
        set stack [list [lindex $run_x 0] [expr {$turn - $gcell}] [lindex $run_x 1] [expr {$turn + $gcell}]]
        lassign $stack sx0 sy0 sx1 sy1
        foreach {layer via} {met2 met3 met3 met4 met4 met4} { lappend boxes [list $layer $via [list $sx0 $sy0 $sx1 $sy1]] }
    }
    foreach entry $boxes {
        lassign $entry layer via box
        set rect [odb::Rect]
        $rect init {*}$box
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
    }
    return [expr {$run_x ne ""}]
}

# The global route sent the first half of in_word[21] round the band again, with its buffer on the old
# wire (trim-g: 655 um of wire for 288 um), so each half of a split net is guided along the stretch of
# the old wire between its pins, with via stacks at the ends of each run.
proc guide_along {net segments} {
    global guide_grid
    set gcell [lindex $guide_grid 0]
    set tech [[ord::get_db] getTech]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [lrange [$iterm getAvgXY] 1 2] }
    lassign [lindex $pins 0] x0 y0
    lassign [lindex $pins 1] x1 y1
    set margin [expr {2 * $gcell}]
    set left [expr {min($x0, $x1) - $margin}]
    set right [expr {max($x0, $x1) + $margin}]
    set bottom [expr {min($y0, $y1) - $margin}]
    set top [expr {max($y0, $y1) + $margin}]
    set boxes {}
    set stacks $pins
    foreach segment $segments {
        lassign $segment layer sx0 sy0 sx1 sy1
        set ax [expr {max($left, min($sx0, $sx1))}]
        set bx [expr {min($right, max($sx0, $sx1))}]
        set ay [expr {max($bottom, min($sy0, $sy1))}]
        set by [expr {min($top, max($sy0, $sy1))}]
        if {$ax > $bx || $ay > $by} continue
        lappend boxes [list $layer $layer [guide_box [expr {$ax / $gcell - 1}] [expr {$ay / $gcell - 1}] \
            [expr {$bx / $gcell + 1}] [expr {$by / $gcell + 1}]]]
        lappend stacks [list $ax $ay] [list $bx $by]
    }
    if {[llength $pins] != 2 || ![llength $boxes]} { return 0 }
    foreach point $stacks {
        lassign $point x y
        set box [guide_box [expr {int($x / $gcell) - 1}] [expr {int($y / $gcell) - 1}] [expr {int($x / $gcell) + 1}] \
            [expr {int($y / $gcell) + 1}]]
        foreach {layer via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} { lappend boxes [list $layer $via $box] }
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach entry $boxes {
        lassign $entry layer via box
        set rect [odb::Rect]
        $rect init {*}$box
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
    }
    return 1
}

guide_setup 2 1
foreach {buffer segments} $split_wires {
    foreach pin {A X} {
        set net [[$buffer findITerm $pin] getNet]
        if {[guide_along $net $segments]} {
            puts "trim: [$net getName] guided along its old wire"
        } else {
            puts "trim: [$net getName] keeps the global router's guides"
        }
    }
}
foreach iterm $sram_pins {
    set net [$iterm getNet]
    if {![guide_net $net]} { puts "trim: [$net getName] keeps the global router's guides" }
    if {[split_pin_run $net $iterm 0.5]} { puts "trim: [$net getName] runs on met2 for the half nearest its pin" }
}
write_db build/trim/guided.odb
puts "trim: $antennas_before nets over the antenna rule before the route"
set channel [open build/trim/sram.pins w]
puts $channel [join $sram_names \n]
close $channel

# the route on 8 threads in sessions of its own, then the routed database's session
route_in_sessions trim build/trim/guided.odb build/trim/routed.odb $reports/drc.rpt $reports/antennas.rpt 8
set ::env(TRIM_ROUTED) 1
set failed [catch {exec openroad -no_init -no_splash -exit [info script] >& build/trim/routed.log} message]
unset ::env(TRIM_ROUTED)
if {$failed} { error "trim: the session on the routed database stopped: $message" }
puts "trim: routed database saved and extracted, log build/trim/routed.log"
