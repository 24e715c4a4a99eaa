yosys -import
package require json

set top dwina_mud
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
file mkdir $out

# sources
if {[info exists ::env(SYNTH_FILES)]} {
    set files $::env(SYNTH_FILES)
} else {
    set channel [open design.json r]
    set files [dict get [json::json2dict [read $channel]] files]
    close $channel
}
set parameters {}
if {[info exists ::env(LANES)]} { lappend parameters -G LANES=$::env(LANES) }

read_liberty -lib $cells
read_liberty -lib $sram
read_slang --threads 8 --keep-hierarchy --top $top {*}$parameters {*}$files
hierarchy -check -top $top

# lanes stay apart, so that equal registers in different lanes are never merged
tee -q -o $out/modules.txt select -list-mod *
set channel [open $out/modules.txt r]
set modules [split [string trim [read $channel]] \n]
close $channel
set lane 0
foreach module [lsort -dictionary $modules] {
    if {![string match {mud_lane$*} $module]} continue
    yosys rename $module mud_lane_$lane
    chtype -map $module mud_lane_$lane
    setattr -mod -set keep_hierarchy 1 mud_lane_$lane
    incr lane
}
if {$lane == 0} { puts "synth: no mud_lane instance found" }

synth -top $top -flatten -run :coarse
yosys proc

# array words keep their own rows and state registers their encoding, so that every register of the
# netlist has its partner in the RTL; widened rows and recoded states left 1,948 registers unpaired
memory -nowiden

# every bank keeps its own pin registers, so that placement can stand them at its macro; merged, one
# register drove the pins of four macros up to 2 mm apart
setattr -set keep 1 mud_buffer*/w:g_bank*.port* %ci1 mud_buffer*/t:\$dff %i
synth -top $top -flatten -nofsm -run coarse:fine
opt -fast -full
memory_map
opt -full
# parallel-prefix carries: the plain map gives ripple chains of maj3 cells that no abc script undoes
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
opt_clean -purge

# mapping at the slow corner
set dont_use {
    *probe* *lpflow* *sdf* *sedf* *edf* *dlx* *dlr* *dlclkp* *sdlclkp* *clkbuf* *clkinv* *clkdly* *dlygate*
    *dlymetal* *tap* *fill* *decap* *diode* *conb*
}
set excluded {}
foreach pattern $dont_use { lappend excluded -dont_use $pattern }
# registers take the names of the wires that they drive, so that the equivalence proofs can pair them
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $cells {*}$excluded
opt -undriven -purge
# mapping for delay with the cells' own timing; a delay target lets area recovery turn adders back into
# ripple chains of maj3 cells, 13.4 ns on one 22-bit sum at ss against 4.3 ns without it
abc -script flow/abc_delay.script -liberty $cells {*}$excluded
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert -mapped -noinit
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# cell report from the written netlist, every lane counted
design -reset
read_liberty -lib $cells
read_liberty -lib $sram
read_verilog $out/$top.v
hierarchy -top $top
tee -q -o $out/cells.rpt stat -liberty $cells -liberty $sram -top $top
flatten
tee -q -o $out/cells.json stat -json

set channel [open $out/cells.json r]
set types [dict get [json::json2dict [read $channel]] modules \\$top num_cells_by_type]
close $channel
set total 0
set counted 0
foreach {type count} $types {
    if {[string match {$*} $type]} continue
    incr total $count
    if {![string match sky130_fd_sc_hd__* $type] || [regexp {__(buf|clkbuf|conb)_} $type]} continue
    incr counted $count
}
set channel [open $out/cells.txt w]
puts $channel "lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : "default"}]"
puts $channel "cells $total"
puts $channel "cells_without_buffers_and_ties $counted"
close $channel
log "cells: $total, without buffers and ties: $counted"
