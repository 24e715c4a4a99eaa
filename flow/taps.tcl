source flow/setup.tcl
load_stage build/scan/$top.odb

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_utilization
save_stage taps
