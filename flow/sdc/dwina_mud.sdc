# neighbours' drivers and loads
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# on-chip variation; the SRAMs have a typical view only, so they get twice the margin
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# north: sample and tap streams
set north_inputs [get_ports {s_axis_sample_tdata* s_axis_sample_tvalid s_axis_sample_tlast s_axis_sample_tuser*
    s_axis_tap_tdata* s_axis_tap_tvalid s_axis_tap_tlast s_axis_tap_tuser*}]
set north_outputs [get_ports {s_axis_sample_tready s_axis_tap_tready}]
set_input_delay {*}$core -max 5.2 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 5.2 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# south: symbol stream
set south_inputs [get_ports m_axis_symbol_tready]
set south_outputs [get_ports {m_axis_symbol_tdata* m_axis_symbol_tvalid m_axis_symbol_tlast m_axis_symbol_tuser*}]
set_input_delay {*}$core -max 6.0 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 6.0 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# west: APB and interrupt
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# west: scan, chains 0 to 6 on clk and chain 7 on pclk; the tester's budget applies in shift, and in func,
# where the scan ports carry nothing that is sampled, they keep a whole cycle and their hold checks
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_ns $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $scan_ns $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max $scan_ns [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $scan_ns [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# west: test controls, which reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 11.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$apb -max 11.0 -add_delay $test_inputs
set_input_delay {*}$apb -min 0.0 -add_delay $test_inputs

# the resets are asserted asynchronously and released through two-flop synchronizers (bypassed in test
# mode), so their ports are bounded in delay and have no hold requirement
set_max_delay $crossing_ns -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# the crossings between clk and pclk are synchronized flags and a register set held stable over the
# handshake, so each path is bounded to one core period and has no hold requirement
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
