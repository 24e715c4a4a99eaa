source flow/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views build/views
file mkdir $views

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/lef/$sram.lef
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty build/kit/lib/${sram}_TT_1p8V_25C.lib
read_db build/final/$top.odb
if {![design_is_routed]} { error "build/final/$top.odb is not routed" }

# parasitics, extracted in the functional session with the kit's rules for the corner's RC and read back
# in the scan shift session
set spef $views/${top}_$corner.spef
if {$mode eq "func"} {
    set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
}
read_spef $spef

# the constraints without their driving cells, since write_timing_model would count the clock port's
# driver into every arc; the drivers are set again before the SDC is written
set drivers {}
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} { lappend ::drivers $args }
set ::clock_tree_built 1
read_constraints $mode
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib

# the mode's SDC from the slow corner, whose register nearest the mean clock arrival is the reference
# pin of every port delay
if {$corner eq "ss_100C_1v60"} {
    foreach arguments $drivers { set_driving_cell {*}$arguments }
    write_sdc -no_timestamp -digits 4 $views/${top}_$mode.sdc
}
