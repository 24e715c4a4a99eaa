source flow/setup.tcl
load_stage build/pdn/$top.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits $name\[$i\] }
    return $bits
}

# a one-bit vector port can come out of synthesis as a plain port
proc port_name {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} { return $name }
    regsub {\[0\]$} $name {} plain
    if {[$block findBTerm $plain] ne "NULL"} { return $plain }
    error "no port $name"
}

# pins at an even pitch, the group centred on x (north and south) or spread from y downwards (west)
proc place_row {names edge centre pitch} {
    global die dbu
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            north { set location [list $first [expr {[$die yMax] / $dbu}]]; set layer met2; set size {0.28 1.0} }
            south { set location [list $first [expr {[$die yMin] / $dbu}]]; set layer met2; set size {0.28 1.0} }
            west { set location [list [expr {[$die xMin] / $dbu}] $first]; set layer met3; set size {1.0 0.3} }
        }
        place_pin -pin_name [port_name $name] -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

proc macro_box {buffer bank} {
    global dbu sram
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram} continue
        if {[regexp "^$buffer\\W.*\\D$bank\\D*u_macro$" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
        }
    }
    error "no macro for $buffer bank $bank"
}

proc stream {prefix} {
    return [list ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast ${prefix}_tuser\[0\] {*}[bus ${prefix}_tdata 32]]
}

# north: sample stream on the IN1 and IN2 channel, clock and reset on the IN3 and TAP channel, taps on TAP
lassign [macro_box u_in_buf 1] - in1_east
lassign [macro_box u_in_buf 2] in2_west -
place_row [stream s_axis_sample] north [expr {($in1_east + $in2_west) / 2}] 10.0
lassign [macro_box u_in_buf 3] - in3_east
lassign [macro_box u_tap_buf 0] tap_west tap_east
set channel_centre [expr {($in3_east + $tap_west) / 2}]
place_row {rst_n clk} north [expr {$channel_centre - 5.0}] 10.0
place_row [stream s_axis_tap] north [expr {($tap_west + $tap_east) / 2}] 10.0

# south: symbol stream below SYM0
lassign [macro_box u_sym_buf 0] sym_west sym_east
set symbol [list m_axis_symbol_tvalid m_axis_symbol_tready m_axis_symbol_tlast \
    {*}[bus m_axis_symbol_tuser 6] {*}[bus m_axis_symbol_tdata 32]]
place_row $symbol south [expr {($sym_west + $sym_east) / 2}] 10.0

# west: APB then test, north to south over the core height
set west [list pclk presetn psel penable pwrite {*}[bus paddr 12] {*}[bus pwdata 32] {*}[bus prdata 32] \
    pready pslverr irq test_mode scan_en {*}[bus scan_in 8] {*}[bus scan_out 8]]
set pitch [expr {-floor([$core dy] / $dbu / [llength $west] / 0.68) * 0.68}]
place_row $west west [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}] $pitch

# every signal port placed
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[llength [$term getBPins]] == 0} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage pins
