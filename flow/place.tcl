source flow/setup.tcl
load_stage build/pins/$top.odb
check_macros

set_dont_use {*probe* *lpflow* *dlygate* *dlymetal* *clkdly*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# loads of a net split in halves by location until each group has at most 24 pins, one buffer a group,
# then the buffers are grouped the same way until the net itself drives few pins
proc buffer_tree {name {group 24}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set root [$block findNet $name]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [concat $iterm [pin_location $iterm]] }
    }
    set level 0
    while {[llength $loads] > $group} {
        incr level
        set groups [split_groups $loads $group 1]
        set loads {}
        set index 0
        foreach members $groups {
            set net [odb::dbNet_create $block ${name}_tree_${level}_$index]
            set buffer [odb::dbInst_create $block $master ${name}_buffer_${level}_$index]
            set sx 0
            set sy 0
            foreach member $members {
                lassign $member iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sx $x
                incr sy $y
            }
            set x [expr {$sx / [llength $members]}]
            set y [expr {$sy / [llength $members]}]
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend loads [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "buffer tree $name: level $level, $index buffers"
    }
}

proc split_groups {members group axis} {
    if {[llength $members] <= $group} { return [list $members] }
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    set other [expr {3 - $axis}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $group $other] \
        [split_groups [lrange $sorted $half end] $group $other]]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# failing endpoints by the register names that synthesis kept on the nets, one line for each pair of buses
proc report_worst_registers {group file} {
    set channel [open $file w]
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 2000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0]
    puts $channel "$group: [llength $paths] failing endpoints listed"
    set seen {}
    foreach path $paths {
        set start [register_name [get_property $path startpoint]]
        set end [register_name [get_property $path endpoint]]
        regsub -all {\[[0-9]+\]} "$start $end" {[*]} key
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        puts $channel [format "%8.3f  %s  ->  %s" [get_property $path slack] $start $end]
    }
    close $channel
}

proc register_name {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { return [get_full_name $pin] }
    foreach name {Q Q_N} {
        set output [$inst find_pin $name]
        if {$output eq "NULL" || $output eq ""} continue
        set net [$output net]
        if {$net ne "NULL" && $net ne ""} { return [get_full_name $net] }
    }
    return [get_full_name $pin]
}

set_routing_layers -signal met1-met4 -clock met3-met4

# wirelength-driven: in timing-driven mode the resizer recomputes every timing check on the ideal clock
# nets (6,000 pins on clk) for each net that it repairs, and its first pass did not end in 20 minutes
global_placement -density 0.50

# one tie cell near each tied pin, and the scan enable tree built on the placed flops, because the
# resizer takes hours over a single net of 12,700 pins
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
buffer_tree scan_en

# the floorplan's cells, scan flops and taps as placed, before repair adds buffers
puts "utilization after global placement"
lassign [report_utilization] overall over
if {[llength $over]} { error "regions above 55% after global placement: $over" }

# the test controls are constant in both modes, so their case analysis is lifted while the resizer
# works, or it leaves their nets unbuffered
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
check_macros
check_constraints

estimate_parasitics -placement
set reports build/place/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_registers clk $reports/worst_clk.rpt
report_worst_registers pclk $reports/worst_pclk.rpt
puts "placed timing at ss, ideal clocks"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_design_area

puts "utilization after repair"
report_utilization
global_connect
save_stage place
write_def build/place/$top.def
