set_thread_count 8

set top dwina_mud
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_1kbyte_1rw1r_32x256_8

proc read_views {} {
    global platform cell_libs sram
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef build/kit/lef/$sram.lef
    read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty build/kit/lib/${sram}_TT_1p8V_25C.lib
}

proc set_wire_parasitics {} {
    set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
    set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
    set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
    set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
    set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
}

# a constraint that matches nothing stops the stage
proc read_constraints {mode} {
    sta::redirect_string_begin
    set failed [catch {read_sdc flow/sdc/$mode.sdc} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} { error "flow/sdc/$mode.sdc: $message" }
    set misses [regexp -all -inline -line {^.*not found.*$} $output]
    if {[llength $misses]} { error "flow/sdc/$mode.sdc matches nothing in [llength $misses] place(s)" }
}

# an unconstrained endpoint or an unclocked register stops the stage
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {[regexp -line {^Warning: There (is|are) \d+ (unconstrained|unclocked).*$} $output line]} {
        error "check_setup: $line"
    }
    if {[string trim $output] ne ""} { error "check_setup reports problems" }
}

proc load_stage {odb} {
    read_views
    read_db $odb
    set_wire_parasitics
    read_constraints func
}

proc save_stage {stage} {
    global top
    file mkdir build/$stage
    write_db build/$stage/$top.odb
}

# scan twin of every sky130_fd_sc_hd flop: same pins plus SCD and SCE
proc scan_master {name} {
    if {[regexp {^sky130_fd_sc_hd__(df(xtp|xbp|rtp|rbp|stp|sbp|bbp|rtn|bbn))_(\d+)$} $name -> type - drive]} {
        return sky130_fd_sc_hd__s${type}_$drive
    }
    return ""
}

# standard-cell area, taps included, over the free area of the core and of each region; regions follow the
# macro row: the west region, the north band above the row and the south band in one stretch a macro;
# with only, the regions count just the instances named in that dictionary
proc report_utilization {{limit 0.55} {only {}}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set macros {}
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
    }
    set macros [lsort -integer -index 0 $macros]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        set blocked [expr {$blocked + [$box getDX] * double([$box getDY])}]
    }

    lassign [lindex $macros 0] row_west row_bottom - row_top
    set regions [list west [list [$core xMin] [$core yMin] $row_west [$core yMax]] \
        north [list $row_west $row_top [$core xMax] [$core yMax]]]
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set x0 [lindex $macros $i 0]
        set x1 [expr {$i + 1 < [llength $macros] ? [lindex $macros [expr {$i + 1}] 0] : [$core xMax]}]
        lappend regions south$i [list $x0 [$core yMin] $x1 $row_bottom]
    }

    set total 0.0
    set used [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set total [expr {$total + $area}]
        if {![$inst isPlaced]} continue
        if {[dict size $only] && ![dict exists $only [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {name region} $regions {
            lassign $region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set before [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
                dict set used $name [expr {$before + $area}]
                break
            }
        }
    }

    set free [expr {[$core dx] * double([$core dy]) - $macro_area - $blocked}]
    set overall [expr {$total / $free}]
    puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2 free)" \
        [expr {100 * $overall}] [expr {$total / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
    set over {}
    foreach {name region} $regions {
        lassign $region x0 y0 x1 y1
        set area [expr {($x1 - $x0) * double($y1 - $y0)}]
        set cells [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
        set share [expr {$cells / $area}]
        puts [format "  %-8s %8.1f to %8.1f um x %6.1f to %6.1f um  %5.1f%%" $name [expr {$x0 / $dbu}] \
            [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] [expr {100 * $share}]]
        if {$share > $limit} { lappend over $name }
    }
    return [list $overall $over]
}

# macros inside the core, on the manufacturing grid, fixed, apart and in their planned orientation
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
        set planned [expr {[regexp {^u_(in|tap)_buf} $name] ? "MX" : "R0"}]
        if {[$inst getOrient] ne $planned} { lappend faults "$name is [$inst getOrient], planned $planned" }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 9} { lappend faults "[llength $boxes] macros, 9 planned" }
    if {[llength $faults]} { error "illegal macro placement: [join $faults {; }]" }
}
