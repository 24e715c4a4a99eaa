# clocks
create_clock -name clk -period 13.0208 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set crossing_ns 13.0208
set scan_ns 0.0
source flow/sdc/dwina_mud.sdc
