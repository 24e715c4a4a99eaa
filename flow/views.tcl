source flow/setup.tcl
set views build/views
file mkdir $views

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/lef/$sram.lef
read_db build/final/$top.odb

# netlists: the logical one without fill and taps, and the powered one with the taps on their supplies
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views/$top.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $views/${top}_power.v

# abstract with the block's own obstructions rather than whole layers, so that the top can use what is left free
write_abstract_lef $views/$top.lef
