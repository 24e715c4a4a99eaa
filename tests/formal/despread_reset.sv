module despread_reset (
    input logic         clk,
    input logic         rst_n,
    input logic         test_mode,
    input logic         pass_start,
    input logic         first_pass,
    input logic         chip_mode,
    input logic         results_ready,
    input logic         results_tag,
    input logic [9:0]   first_chip,
    input logic [129:0] lane_result_i,
    input logic [129:0] lane_result_q,
    input logic         respread_valid,
    output logic        round_valid
);
    logic core_rst_n;
    logic mutant_select_valid;
    logic mutant_out_valid;
    logic powered = 1'b0;

    mud_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));

    mud_despread u_dut (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .round_shift(4'd0), .pass_start(pass_start),
        .first_pass(first_pass), .chip_mode(chip_mode), .results_ready(results_ready), .results_tag(results_tag),
        .first_chip(first_chip), .lane_result_i(lane_result_i), .lane_result_q(lane_result_q),
        .round_valid(round_valid), .round_tag(), .round_chip(), .round_i(), .round_q(), .code_i(1'b0), .code_q(1'b0),
        .chip_step(), .respread_valid(respread_valid), .respread_i(18'd0), .respread_q(18'd0), .symbol_valid(),
        .element_select(4'd0), .element_i(), .element_q(), .store_en(), .store_addr(), .store_data(),
        .sample_valid(), .sample_code(), .sample_i(), .sample_q(), .first_pass_done());

    // survivors 30 and 98: the same flops without their resets, fed from the same state
    always_ff @(posedge clk) begin
        mutant_select_valid <= u_dut.serial_busy & (chip_mode | (u_dut.serial_chip < 10'd512));
        mutant_out_valid <= u_dut.u_fht.step[2];
    end

    // power-up reset from the first instant, as the specification requires
    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    always_comb begin
        if (!powered) assume (!rst_n);
`ifdef FUNCTIONAL
        assume (!test_mode);
`endif
    end

    // every reader takes the flop only at an edge out of reset, because each is held by the same core reset
    // (round_valid for select_valid, and for out_valid the symbol counter and first-pass writer here and the
    // slot reader and transform_ready in the regenerator)
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
`ifdef SELECT_VALID
            assert (mutant_select_valid == u_dut.select_valid);
`endif
`ifdef OUT_VALID
            assert (mutant_out_valid == u_dut.u_fht.out_valid);
`endif
        end
    end

`ifdef EDGE_IN_RESET
    // test mode with a reset that spans at least one rising edge of clk, far less than the minimum length
    logic fall_phase = 1'b0;
    logic edge_phase = 1'b1;
    always_ff @(negedge rst_n) begin
        fall_phase <= ~fall_phase;
    end
    always_ff @(posedge clk) begin
        if (!rst_n) edge_phase <= fall_phase;
    end
    always_ff @(posedge rst_n) begin
        assume (edge_phase == fall_phase);
    end
`endif

`ifdef COVER
    // the cases of interest: a core reset asserted while the serializer runs or the transform's output is
    // valid, after an edge out of reset so that the flops hold values of their own, then a later result round
    // or the release of the reset
    logic ran = 1'b0;
    logic reset_while_busy = 1'b0;
    logic reset_while_valid = 1'b0;
    always_ff @(posedge clk) begin
        if (core_rst_n) ran <= 1'b1;
        if (ran && !core_rst_n && mutant_select_valid) reset_while_busy <= 1'b1;
        if (ran && !core_rst_n && mutant_out_valid) reset_while_valid <= 1'b1;
        cover (reset_while_busy && core_rst_n && u_dut.select_valid && round_valid);
        cover (reset_while_valid && core_rst_n);
    end
`endif
endmodule
