source flow/setup.tcl
read_views
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "floorplan check: $text"
}

# macro row: order, orientation, offset of the top edge
set planned {u_in_buf 0 MX u_in_buf 1 MX u_in_buf 2 MX u_in_buf 3 MX u_tap_buf 0 MX u_res_buf 0 R0 u_res_buf 1 R0
    u_sym_buf 0 R0 u_sym_buf 1 R0}
set row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend row [list [[$inst getBBox] xMin] $inst] }
}
set row [lsort -integer -index 0 $row]
if {[llength $row] != 9} { fault "[llength $row] macros, 9 planned" }
foreach entry $row {buffer bank orientation} $planned {
    set inst [lindex $entry 1]
    if {$inst eq ""} break
    set name [$inst getName]
    if {![regexp "^$buffer\\W.*\\D$bank\\D*u_macro$" $name]} { fault "$name stands where $buffer bank $bank is planned" }
    if {[$inst getOrient] ne $orientation} { fault "$name is [$inst getOrient], planned $orientation" }
    set top [expr {[[$inst getBBox] yMax] / $dbu}]
    set remainder [expr {fmod($top - 0.8, 6.9)}]
    if {$remainder > 0.001 && $remainder < 6.899} { fault [format "%s top edge at %.3f um, not 0.8 um above a multiple of 6.9 um" $name $top] }
}

# channels: a hard placement blockage over each 60 um gap, and no cell inside
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}] 1] getBBox]
    set east [[lindex $row $i 1] getBBox]
    set gap [expr {([$east xMin] - [$west xMax]) / $dbu}]
    if {abs($gap - 60.0) > 0.01} { fault [format "channel %d is %.2f um wide, 60 um planned" $i $gap] }
    set covered 0
    foreach box $blockages {
        if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] && [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
            set covered 1
        }
    }
    if {!$covered} { fault "channel $i has no hard placement blockage" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
            fault "[$inst getName] stands in channel $i"
        }
    }
}

# pins: interfaces on their edges, signals on met2 to met4, supplies on met5 at the ends
foreach term [$block getBTerms] {
    set name [$term getName]
    switch -regexp -- $name {
        {^(s_axis_|clk$|rst_n$)} { set edge north }
        {^m_axis_} { set edge south }
        {^(VPWR|VGND)$} { set edge ends }
        default { set edge west }
    }
    if {[llength [$term getBPins]] == 0} { fault "$name has no pin" }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ? "ends" : "inside"}]
            if {$edge eq "ends"} {
                if {$layer ne "met5" || $side ne "ends"} { fault "$name pin on $layer ($side), planned on met5 at the ends" }
                continue
            }
            if {$side eq "ends"} { set side [expr {[$box xMin] == [$die xMin] ? "west" : "east"}] }
            if {$side ne $edge} { fault "$name on the $side edge, planned $edge" }
            if {$layer ni {met2 met3 met4}} { fault "$name pin on $layer" }
        }
    }
}

# signal wiring below met5
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[string match *met5* [$wire getShapes]]} { fault "[$net getName] is wired on met5" }
}
set settings 0
foreach script [glob flow/*.tcl] {
    set channel [open $script r]
    foreach line [split [read $channel] \n] {
        if {![regexp {set_routing_layers.*-signal\s+(\S+)} $line -> layers]} continue
        incr settings
        if {$layers ne "met1-met4"} { fault "$script routes signals on $layers" }
    }
    close $channel
}
if {$settings == 0} { fault "no script in flow/ sets the signal routing layers" }

# scan: every flop a scan flop with its enable fed from scan_en through buffers only
set scan_enable [$block findNet scan_en]
set from_port [dict create [$scan_enable getName] 1]
proc fed_by_scan_enable {net} {
    global from_port
    set name [$net getName]
    if {[dict exists $from_port $name]} { return [dict get $from_port $name] }
    set result 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input ne "NULL"} { set result [fed_by_scan_enable $input] }
    }
    dict set from_port $name $result
    return $result
}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *clkp* [$master getName]]} continue
    incr flops
    if {![string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        fault "[$inst getName] is a [$master getName], not a scan flop"
    } elseif {[[$inst findITerm SCE] getNet] eq "NULL" || ![fed_by_scan_enable [[$inst findITerm SCE] getNet]]} {
        fault "[$inst getName] scan enable is not fed from scan_en"
    }
}
puts "floorplan check: $flops flops"

# starting utilization on the floorplan with scan flops and taps, and no region above 60% with those
# cells where placement put them; the buffers of repair come on top and are reported only
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_START_ODB)
set start_block [[$start getChip] getBlock]
set core [$start_block getCoreArea]
set free [expr {[$core dx] * double([$core dy])}]
set cells 0.0
set names [dict create]
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set free [expr {$free - [$box getDX] * double([$box getDY])}]
    } else {
        set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
        dict set names [$inst getName] 1
    }
}
foreach blockage [$start_block getBlockages] {
    if {![$blockage isSoft]} { set free [expr {$free - [[$blockage getBBox] getDX] * double([[$blockage getBBox] getDY])}] }
}
set share [expr {100 * $cells / $free}]
puts [format "floorplan check: starting utilization %.1f%%" $share]
if {$share < 45.0 || $share > 47.0} { fault [format "starting utilization %.1f%%, planned 46%%" $share] }
puts "floorplan check: the floorplan's cells as placed"
lassign [report_utilization 0.60 $names] overall over
foreach name $over { fault "region $name above 60%" }
puts "floorplan check: every cell as placed"
report_utilization

if {[llength $faults]} { error "floorplan check: [llength $faults] fault(s)" }
puts "floorplan check: passed"
