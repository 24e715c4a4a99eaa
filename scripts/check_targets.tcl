source flow/setup.tcl
read_views
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/final/$top.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "targets: fault: $text"
}

proc um {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}

# outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
set rectangle [[$block getDieAreaPolygon] isRect]
puts [format "targets: die %.2f x %.2f um, %.2f:1, %s" $width $height $aspect [expr {$rectangle ? "a rectangle" : "not a rectangle"}]]
if {!$rectangle} { fault "the die is not a rectangle" }
if {$aspect < 4.0} { fault [format "die aspect %.2f:1, at least 4:1 required" $aspect] }

# pins on their edges, signals below met5 and the supplies on met5 at both ends
set planned {
    "sample stream" {^s_axis_sample_} north
    "tap stream" {^s_axis_tap_} north
    "clock and reset" {^(clk|rst_n)$} north
    "symbol stream" {^m_axis_symbol_} south
    "APB" {^(pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)} west
    "scan" {^(scan_en|test_mode|scan_in|scan_out)} west
    "supplies" {^(VPWR|VGND)$} ends
}
set groups [dict create]
set sides_seen [dict create]
set layers_seen [dict create]
foreach term [$block getBTerms] {
    set name [$term getName]
    set group ""
    foreach {interface pattern edge} $planned {
        if {[regexp $pattern $name]} {
            set group $interface
            break
        }
    }
    if {$group eq ""} {
        fault "$name has no planned edge"
        continue
    }
    dict lappend groups $group $name
    if {[llength [$term getBPins]] == 0} { fault "$name has no pin" }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set sides {}
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            dict lappend sides_seen $group {*}$sides
            dict lappend layers_seen $group $layer
            if {$edge eq "ends"} {
                if {$layer ne "met5"} { fault "supply pin $name on $layer" }
                if {[llength $sides] != 1 || [lindex $sides 0] ni {west east}} {
                    fault "supply pin $name at ([um [$box xMin]], [um [$box yMin]]) is not at the west or east end"
                }
            } else {
                if {$layer eq "met5"} { fault "signal pin $name on met5" }
                if {$sides ne [list $edge]} {
                    fault "$name at ([um [$box xMin]], [um [$box yMin]]) on [expr {[llength $sides] ? [join $sides { and }] : {no}}] edge, planned $edge"
                }
            }
        }
    }
}
foreach {interface pattern edge} $planned {
    if {![dict exists $groups $interface]} {
        fault "no $interface port"
        continue
    }
    set sides [lsort -unique [dict get $sides_seen $interface]]
    set layers [lsort -unique [dict get $layers_seen $interface]]
    puts [format "targets: %-15s %3d ports, planned %-5s found %s on %s" $interface [llength [dict get $groups $interface]] \
        $edge [join $sides { and }] [join $layers {, }]]
    if {$edge eq "ends" && $sides ne {east west}} { fault "supplies reach the [join $sides { and }] edge, planned both ends" }
}

# north and south pin order from west to east, as agreed with the neighbours (Dwina-MUD interface,
# section Pin order)
proc stream {prefix user} {
    set names [list ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast]
    for {set i 0} {$i < $user} {incr i} { lappend names ${prefix}_tuser\[$i\] }
    for {set i 0} {$i < 32} {incr i} { lappend names ${prefix}_tdata\[$i\] }
    return $names
}
set agreed [dict create \
    north [concat [stream s_axis_sample 1] rst_n clk [stream s_axis_tap 1]] \
    south [stream m_axis_symbol 6]]
dict for {edge names} $agreed {
    set placed {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            if {($edge eq "north" && [$box yMax] >= [$die yMax]) || ($edge eq "south" && [$box yMin] <= [$die yMin])} {
                # a one-bit vector port comes out of synthesis as a plain port
                set name [$term getName]
                if {[regexp {_tuser$} $name]} { append name {[0]} }
                lappend placed [list [$box xMin] $name]
            }
        }
    }
    set order [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
    if {$order eq $names} {
        puts "targets: $edge edge holds [llength $order] pins in the agreed order"
    } else {
        fault "$edge edge order differs from the agreed one: [llength $order] pins from [lindex $order 0] to [lindex $order end]"
        for {set i 0} {$i < max([llength $order], [llength $names])} {incr i} {
            if {[lindex $order $i] ne [lindex $names $i]} {
                fault "$edge pin [expr {$i + 1}] is [lindex $order $i], agreed [lindex $names $i]"
                break
            }
        }
    }
}

# met5: supply straps only
set supply_shapes 0
set signal_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set on_met5 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer eq "met5"} { incr on_met5 }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] eq "met5"} { incr on_met5 }
        }
    }
    if {$supply} {
        incr supply_shapes $on_met5
    } elseif {$on_met5} {
        incr signal_nets
        fault "signal net [$net getName] has $on_met5 shapes on met5"
    }
}
puts "targets: met5 holds $supply_shapes supply shapes and $signal_nets signal nets"
if {$supply_shapes == 0} { fault "no supply strap on met5" }

# macros: planned orientation, and each top edge 0.8 um above a multiple of 6.9 um
if {[catch {check_macros} message]} { fault $message }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set top_edge [expr {[[$inst getBBox] yMax] / $dbu}]
    set offset [expr {fmod($top_edge, 6.9)}]
    puts [format "targets: %-45s %-2s top edge %8.3f um, %.3f um above a multiple of 6.9 um" \
        [$inst getName] [$inst getOrient] $top_edge $offset]
    if {abs($offset - 0.8) > 0.001} { fault [format "%s top edge %.3f um above a multiple of 6.9 um, 0.8 um planned" [$inst getName] $offset] }
}

# utilization by region, reported only: its 55% rule holds at the floorplan
report_utilization

if {[llength $faults]} { error "targets: [llength $faults] fault(s) in $odb" }
puts "targets: passed on $odb"
