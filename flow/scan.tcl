source flow/setup.tcl
load_stage build/floorplan/$top.odb
set block [ord::get_db_block]

set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace

# scan enable to every flop; each flop shifts its own output until the chains are stitched after placement
set scan_enable [$block findNet scan_en]
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *clkp* [$master getName]]} continue
    if {![string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL"} { set output [$inst findITerm Q_N] }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [$output getNet]
    incr flops
}
if {[llength $plain]} { error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]" }
puts "scan: $flops flops replaced by scan flops"

check_constraints
save_stage scan
