source flow/setup.tcl
read_views
read_db build/trim/$top.odb

# filler in every free site, joined to the rails like the other cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
check_placement -verbose
report_design_area

# final views; the database and DEF are written before any extraction, which would drop the router's patches
set final build/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $final/$top.v
