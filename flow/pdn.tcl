source flow/setup.tcl
load_stage build/taps/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies: the cells' rails and the SRAMs' vccd1 and vssd1
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# met1 rails, met4 straps across the bands, wide met5 straps along the length and over the macros
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the macros' own met4 supply pins join the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram -halo {2.0 2.0 2.0 2.0} -grid_over_boundary \
    -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply pins on the met5 straps at the west and east ends only, where the chip grid joins the block
set die [$block getDieArea]
set pin_length [expr {10 * $dbu}]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $name] }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box getDX] <= [$box getDY]} continue
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                    [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} { error "$name has no met5 strap that reaches the west and east edges" }
    puts "pdn: $name pins on $ends strap ends"
}

# every cell and macro joined, and the grid whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
}
check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
