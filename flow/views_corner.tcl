source flow/setup.tcl
source flow/post_route.tcl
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

# parasitics, extracted in the functional session with the kit's rules for the corner's RC and its cut
# resistances, as the closure stage does, and read back in the scan shift session
set spef $views/${top}_$corner.spef
if {$mode eq "func"} {
    set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    set_cut_resistances
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
}
read_spef $spef

# the constraints without their driving cells, since write_timing_model would count the clock port's
# driver into every arc; the drivers are set again once the model is written
set drivers {}
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} { lappend ::drivers $args }
set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "func"} { read_sdc signoff/func_scan.sdc }
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
if {![llength $drivers]} { error "no driving cell was held back from the $mode constraints" }

set liberty $views/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $liberty

# the SRAMs have a typical view only, so every model but the typical one is marked as an estimate
if {$corner ne "tt_025C_1v80"} {
    set channel [open $liberty r]
    set text [read $channel]
    close $channel
    set note "timed with the typical view of sky130_sram_1kbyte_1rw1r_32x256_8 under a 10% derate at $corner, so every arc through a macro is an estimate"
    if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$note\" ;" text]} { error "$liberty has no comment line" }
    set channel [open $liberty w]
    puts -nonewline $channel $text
    close $channel
}

foreach arguments $drivers { set_driving_cell {*}$arguments }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# port slack by interface and the mean clock arrivals, with the drivers set again as sign-off sets them;
# the wrapper test of the views compares its own port timing with these lines
set interfaces {
    north {^s_axis_(sample|tap)_}
    south {^m_axis_symbol_}
    apb {^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)}
}
foreach {interface pattern} $interfaces {
    foreach direction {input output} {
        set ports [lsearch -all -inline -regexp [lmap port [get_ports -filter "direction == $direction" *] { get_full_name $port }] $pattern]
        set figures {}
        foreach check {max min} {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set slacks [lmap path [find_timing_paths $side [get_ports $ports] -path_delay $check -group_path_count 1] { get_property $path slack }]
            if {[llength $slacks]} {
                lappend figures [format %.3f [tcl::mathfunc::min {*}$slacks]]
            } else {
                lappend figures none
            }
        }
        puts "port slack $interface ${direction}s [llength $ports] setup [lindex $figures 0] hold [lindex $figures 1]"
    }
}
foreach clock {clk pclk} {
    puts [format "mean clock arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}

# the mode's SDC from the slow corner, whose register nearest the mean clock arrival is the reference
# pin of every port delay
if {$corner eq "ss_100C_1v60"} {
    write_sdc -no_timestamp -digits 4 $views/${top}_$mode.sdc
}
