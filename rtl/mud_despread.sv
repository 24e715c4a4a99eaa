module mud_despread #(
    parameter int LANES = 5
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [3:0]           round_shift,
    input  logic                 pass_start,
    input  logic                 first_pass,
    input  logic                 chip_mode,

    // lane results, read one lane a cycle from results_ready on
    input  logic                 results_ready,
    input  logic                 results_tag,
    input  logic [9:0]           first_chip,
    input  logic [LANES*26-1:0]  lane_result_i,
    input  logic [LANES*26-1:0]  lane_result_q,
    output logic                 round_valid,
    output logic                 round_tag,
    output logic [9:0]           round_chip,
    output logic [26:0]          round_i,
    output logic [26:0]          round_q,

    // scrambling code of the current chip
    input  logic                 code_i,
    input  logic                 code_q,
    output logic                 chip_step,

    // sliced symbols for the respread, in code order
    input  logic                 respread_valid,
    input  logic [17:0]          respread_i,
    input  logic [17:0]          respread_q,

    // transform outputs, one element a cycle
    output logic                 symbol_valid,
    input  logic [3:0]           element_select,
    output logic [21:0]          element_i,
    output logic [21:0]          element_q,

    // symbol store and classifier in the first pass
    output logic                 store_en,
    output logic [8:0]           store_addr,
    output logic [31:0]          store_data,
    output logic                 sample_valid,
    output logic [3:0]           sample_code,
    output logic [15:0]          sample_i,
    output logic [15:0]          sample_q,
    output logic                 first_pass_done
);

    localparam int WIDTH = 18;
    localparam int OUT_WIDTH = WIDTH + 4;

    logic [$clog2(LANES+1)-1:0] lane_count;
    logic                       serial_busy;
    logic [9:0]                 serial_chip;

    logic                       select_valid;
    logic [9:0]                 select_chip;
    logic [25:0]                select_i;
    logic [25:0]                select_q;
    logic                       serial_tag;
    logic [LANES-1:0]           lane_select;
    logic [3:0]                 shift_setting;
    logic [15:0]                round_half;
    logic                       select_tag;
    logic                       equalized_valid;
    logic [9:0]                 equalized_i;
    logic [9:0]                 equalized_q;

    logic [WIDTH-1:0]           collect_i [16];
    logic [WIDTH-1:0]           collect_q [16];
    logic [11:0]                sum_both;
    logic [11:0]                sum_difference;
    logic [11:0]                negated_both;
    logic [11:0]                negated_difference;
    logic [11:0]                descrambled_i;
    logic [11:0]                descrambled_q;
    logic                       collect_shift;
    logic                       collect_clk;
    logic [3:0]                 collect_count;
    logic                       collect_full;
    logic                       collect_last;
    logic [31:0]                transform_load;
    logic [16*WIDTH-1:0]        transform_in_i;
    logic [16*WIDTH-1:0]        transform_in_q;
    logic [16*OUT_WIDTH-1:0]    transform_out_i;
    logic [16*OUT_WIDTH-1:0]    transform_out_q;
    logic                       transform_out_valid;

    logic [4:0]                 symbol_count;
    logic                       write_busy;
    logic [3:0]                 write_code;
    logic [4:0]                 write_symbol;
    logic                       write_last;
    logic                       store_pending;
    logic [3:0]                 store_code;
    logic [4:0]                 store_symbol;
    logic                       store_last;
    logic [3:0]                 selected_element;


    function automatic logic [9:0] shift_saturate(input logic [26:0] value, input logic [3:0] shift);
        logic signed [26:0] shifted;
        shifted = $signed(value) >>> shift;
        if (shifted > 27'sd511) begin
            shift_saturate = 10'h1ff;
        end else if (shifted < -27'sd512) begin
            shift_saturate = 10'h200;
        end else begin
            shift_saturate = shifted[9:0];
        end
    endfunction

    // serializer over the lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serial_busy <= 1'b0;
            lane_count <= '0;
            serial_chip <= '0;
            serial_tag <= 1'b0;
        end else if (results_ready) begin
            serial_busy <= 1'b1;
            lane_count <= '0;
            serial_chip <= first_chip;
            serial_tag <= results_tag;
        end else if (serial_busy) begin
            lane_count <= lane_count + 1'b1;
            serial_chip <= serial_chip + 10'd1;
            if (lane_count == ($clog2(LANES+1))'(LANES - 1)) begin
                serial_busy <= 1'b0;
            end
        end
    end

    always_comb begin
        lane_select = '0;
        if (serial_busy) begin
            lane_select[lane_count] = 1'b1;
        end
    end

    // one-hot lane select, equalizer chips past the block end dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= serial_busy & (chip_mode | (serial_chip < 10'd512));
        end
    end

    always_ff @(posedge clk) begin
        logic [25:0] chosen_i;
        logic [25:0] chosen_q;
        chosen_i = '0;
        chosen_q = '0;
        for (int l = 0; l < LANES; l++) begin
            chosen_i = chosen_i | (lane_result_i[26 * l +: 26] & {26{lane_select[l]}});
            chosen_q = chosen_q | (lane_result_q[26 * l +: 26] & {26{lane_select[l]}});
        end
        select_i <= chosen_i;
        select_q <= chosen_q;
        select_chip <= serial_chip;
        select_tag <= serial_tag;
    end

    // rounding and saturation to the 10-bit equalizer output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            equalized_valid <= 1'b0;
        end else begin
            round_valid <= select_valid;
            equalized_valid <= round_valid & ~chip_mode;
        end
    end

    always_ff @(posedge clk) begin
        shift_setting <= round_shift;
        round_half <= (shift_setting == 4'd0) ? 16'd0 : 16'd1 << (shift_setting - 4'd1);
        round_i <= {select_i[25], select_i} + 27'(round_half);
        round_q <= {select_q[25], select_q} + 27'(round_half);
        round_chip <= select_chip;
        round_tag <= select_tag;
        equalized_i <= shift_saturate(round_i, shift_setting);
        equalized_q <= shift_saturate(round_q, shift_setting);
    end

    assign chip_step = equalized_valid;

    // descramble into the collector, or take sliced symbols in the regeneration
    assign collect_shift = equalized_valid | respread_valid;

    // the collector shifts on a gated clock, so that no enable net spans its 576 flops
    mud_clock_gate u_collect_gate (
        .clk     (clk),
        .enable  (collect_shift),
        .scan_en (scan_en),
        .gclk    (collect_clk)
    );

    // the four signed sums are formed before the code bits arrive, which then only pick one; 12 bits,
    // because -(-512) - (-512) does not fit in 11
    assign sum_both = 12'(signed'(equalized_i)) + 12'(signed'(equalized_q));
    assign sum_difference = 12'(signed'(equalized_i)) - 12'(signed'(equalized_q));
    assign negated_both = -12'(signed'(equalized_i)) - 12'(signed'(equalized_q));
    assign negated_difference = 12'(signed'(equalized_q)) - 12'(signed'(equalized_i));

    always_comb begin
        case ({code_i, code_q})
            2'b00: begin
                descrambled_i = sum_both;
                descrambled_q = negated_difference;
            end
            2'b01: begin
                descrambled_i = sum_difference;
                descrambled_q = sum_both;
            end
            2'b10: begin
                descrambled_i = negated_difference;
                descrambled_q = negated_both;
            end
            default: begin
                descrambled_i = negated_both;
                descrambled_q = sum_difference;
            end
        endcase
    end

    always_ff @(posedge collect_clk) begin
        for (int k = 0; k < 15; k++) begin
            collect_i[k] <= collect_i[k + 1];
            collect_q[k] <= collect_q[k + 1];
        end
        if (respread_valid) begin
            collect_i[15] <= respread_i;
            collect_q[15] <= respread_q;
        end else begin
            collect_i[15] <= WIDTH'(signed'(descrambled_i));
            collect_q[15] <= WIDTH'(signed'(descrambled_q));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_count <= '0;
            collect_full <= 1'b0;
        end else begin
            collect_full <= collect_last;
            if (pass_start) begin
                collect_count <= '0;
            end else if (collect_shift) begin
                collect_count <= collect_count + 4'd1;
            end
        end
    end

    assign collect_last = ~pass_start & collect_shift & (collect_count == 4'd15);

    // one copy of the full flag for each input element of the transform, kept apart in synthesis, because
    // a single flop on all 704 input selects needs a buffer tree longer than the cycle
    for (genvar n = 0; n < 32; n++) begin : g_load
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                transform_load[n] <= 1'b0;
            end else begin
                transform_load[n] <= collect_last;
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            transform_in_i[WIDTH * k +: WIDTH] = collect_i[k];
            transform_in_q[WIDTH * k +: WIDTH] = collect_q[k];
        end
    end

    mud_fht #(
        .WIDTH (WIDTH)
    ) u_fht (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (collect_full),
        .in_load   (transform_load),
        .in_i      (transform_in_i),
        .in_q      (transform_in_q),
        .out_valid (transform_out_valid),
        .out_i     (transform_out_i),
        .out_q     (transform_out_q)
    );

    assign symbol_valid = transform_out_valid;

    assign selected_element = first_pass ? write_code : element_select;

    // element select, while the transform holds its outputs
    always_ff @(posedge clk) begin
        element_i <= transform_out_i[OUT_WIDTH * selected_element +: OUT_WIDTH];
        element_q <= transform_out_q[OUT_WIDTH * selected_element +: OUT_WIDTH];
    end

    // each code's symbol to the store and the classifier in the first pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
            write_busy <= 1'b0;
            write_code <= '0;
            write_symbol <= '0;
            write_last <= 1'b0;
            store_pending <= 1'b0;
            store_code <= '0;
            store_symbol <= '0;
            store_last <= 1'b0;
        end else begin
            if (pass_start) begin
                symbol_count <= '0;
            end else if (transform_out_valid) begin
                symbol_count <= symbol_count + 5'd1;
            end
            if (transform_out_valid & first_pass) begin
                write_busy <= 1'b1;
                write_code <= '0;
                write_symbol <= symbol_count;
            end else if (write_busy) begin
                write_code <= write_code + 4'd1;
                if (write_code == 4'd15) begin
                    write_busy <= 1'b0;
                end
            end
            write_last <= write_busy & (write_code == 4'd15) & (write_symbol == 5'd31);
            store_pending <= write_busy;
            store_code <= write_code;
            store_symbol <= write_symbol;
            store_last <= write_last;
        end
    end

    assign store_en = store_pending;
    assign store_addr = {store_code, store_symbol};
    assign store_data = {element_q[15:0], element_i[15:0]};
    assign sample_valid = store_pending;
    assign sample_code = store_code;
    assign sample_i = element_i[15:0];
    assign sample_q = element_q[15:0];
    assign first_pass_done = store_last;

endmodule
