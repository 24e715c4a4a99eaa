module mud_regen #(
    parameter int LANES = 5
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               chip_mode,
    input  logic               second_pass,
    input  logic               pass_start,
    input  logic               previous_valid,
    input  logic [3:0]         chip_shift,
    input  logic [3:0]         rg_shift,

    // decisions of the block
    input  logic [15:0]        active,
    input  logic [31:0]        modulation,
    input  logic [16*15-1:0]   spacing,

    // symbol store reads
    output logic               symbol_rd_en,
    output logic [8:0]         symbol_rd_addr,
    input  logic [31:0]        symbol_rd_data,

    // sliced symbols in code order
    output logic               slice_valid,
    output logic [3:0]         slice_code,
    output logic [17:0]        slice_i,
    output logic [17:0]        slice_q,

    // respread chips from the transform
    input  logic               symbol_valid,
    output logic [3:0]         element_select,
    input  logic [21:0]        element_i,
    input  logic [21:0]        element_q,
    input  logic               code_i,
    input  logic               code_q,
    output logic               chip_step,

    // chips for the window, carried chips first
    input  logic               chip_pop,
    output logic [17:0]        chip_value,
    output logic               chip_available,

    // second pass slots
    input  logic               slot_credit,
    output logic               slot_issue,

    // convolution results and the stored samples
    input  logic               round_valid,
    input  logic               round_tag,
    input  logic [9:0]         round_chip,
    input  logic [26:0]        round_i,
    input  logic [26:0]        round_q,
    input  logic [31:0]        raw_word,
    output logic               residual_wr_en,
    output logic [8:0]         residual_wr_addr,
    output logic [31:0]        residual_wr_data,
    output logic               residual_done,

    // edge words for the second pass
    input  logic               capture_previous,
    input  logic [2:0]         previous_index,
    input  logic [31:0]        residual_word,
    input  logic               capture_raw,
    input  logic [3:0]         edge_select,
    output logic [31:0]        edge_word
);

    localparam int CARRY = 7;
    localparam int DEPTH = 24;
    localparam int TAIL = 512 + CARRY;
    localparam int LAST_CHIP = ((TAIL + LANES - 1) / LANES) * LANES - 1;

    // symbol reads
    logic        reader_busy;
    logic [4:0]  reader_symbol;
    logic [3:0]  reader_code;
    logic        reader_start;
    logic [4:0]  reader_start_symbol;
    logic        slot_busy;
    logic [4:0]  slot_symbol;
    logic [3:0]  slot_code;
    logic        read_issue;
    logic [3:0]  read_code;
    logic [4:0]  read_symbol;

    // slicer pipeline
    logic [3:0]  code_delay [5];
    logic [3:0]  valid_delay;
    logic        decide_valid;
    logic [3:0]  decide_code;
    logic        decide_active;
    logic [1:0]  decide_modulation;
    logic        active_quarter [4];
    logic [1:0]  modulation_quarter [4];
    logic [14:0] spacing_quarter [4];
    logic [14:0] early_spacing;
    logic [14:0] decide_spacing;
    logic [17:0] decide_spacing3;
    logic [17:0] decide_spacing5;
    logic [17:0] decide_spacing6;
    logic [17:0] decide_spacing7;
    logic        magnitude_valid;
    logic [3:0]  magnitude_code;
    logic [1:0]  magnitude_i;
    logic [1:0]  magnitude_q;
    logic        negative_i;
    logic        negative_q;
    logic        magnitude_active;
    logic [14:0] magnitude_spacing;
    logic [17:0] magnitude_spacing3;
    logic [17:0] magnitude_spacing5;
    logic [17:0] magnitude_spacing7;

    // chip conversion
    logic        transform_ready;
    logic        convert_start;
    logic        converting;
    logic [3:0]  convert_index;
    logic [4:0]  convert_symbol;
    logic [4:0]  next_convert_symbol;
    logic        element_valid;
    logic [9:0]  element_chip;
    logic        signed_valid;
    logic [9:0]  signed_chip;
    logic [22:0] signed_i;
    logic [22:0] signed_q;
    logic        signed_code_i;
    logic        signed_code_q;
    logic        product_valid;
    logic [9:0]  product_chip;
    logic [22:0] product_i;
    logic [22:0] product_q;
    logic [15:0] chip_half;
    logic        rounded_valid;
    logic [9:0]  rounded_chip;
    logic [23:0] rounded_i;
    logic [23:0] rounded_q;
    logic        chip_ready;
    logic [9:0]  ready_chip;
    logic [17:0] ready_value;

    // chip queue
    logic [17:0] queue [DEPTH];
    logic [4:0]  queue_write;
    logic [4:0]  queue_read;
    logic [5:0]  queue_count;
    logic [5:0]  queue_filled;
    logic [17:0] carry [CARRY];
    logic [2:0]  carry_left;
    logic [9:0]  pop_chip;
    logic        pop_queue;

    // residual
    logic        shifted_valid;
    logic        shifted_tag;
    logic [9:0]  shifted_chip;
    logic [9:0]  shifted_i;
    logic [9:0]  shifted_q;
    logic [31:0] raw_sample;
    logic        residual_valid;
    logic        residual_tag;
    logic [9:0]  residual_chip;
    logic [15:0] residual_sample;
    logic [15:0] early_sample [LANES];
    logic [31:0] previous_words [8];
    logic [31:0] next_words [8];


    function automatic logic [8:0] chip_saturate(input logic [23:0] value, input logic [3:0] shift);
        logic signed [23:0] shifted;
        shifted = $signed(value) >>> shift;
        if (shifted > 24'sd255) begin
            chip_saturate = 9'h0ff;
        end else if (shifted < -24'sd256) begin
            chip_saturate = 9'h100;
        end else begin
            chip_saturate = shifted[8:0];
        end
    endfunction

    // +/-a +/-b as one sum, the negations folded into inverted bits and carries
    function automatic logic [22:0] signed_sum(input logic [22:0] a, input logic negate_a,
                                               input logic [22:0] b, input logic negate_b);
        signed_sum = (a ^ {23{negate_a}}) + (b ^ {23{negate_b}}) + 23'(negate_a) + 23'(negate_b);
    endfunction

    // an estimate beyond 10 bits saturates the residual either way, so it is clamped first
    function automatic logic [9:0] estimate_clamp(input logic [26:0] value, input logic [3:0] shift);
        logic signed [26:0] shifted;
        shifted = $signed(value) >>> shift;
        if (shifted > 27'sd511) begin
            estimate_clamp = 10'h1ff;
        end else if (shifted < -27'sd512) begin
            estimate_clamp = 10'h200;
        end else begin
            estimate_clamp = shifted[9:0];
        end
    endfunction

    function automatic logic [7:0] sample_saturate(input logic [7:0] sample, input logic [9:0] estimate);
        logic signed [10:0] difference;
        difference = 11'(signed'(sample)) - 11'(signed'(estimate));
        if (difference > 11'sd127) begin
            sample_saturate = 8'h7f;
        end else if (difference < -11'sd128) begin
            sample_saturate = 8'h80;
        end else begin
            sample_saturate = difference[7:0];
        end
    endfunction

    // a symbol's reads start once the previous symbol is being converted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_busy <= 1'b0;
            reader_symbol <= '0;
            reader_code <= '0;
        end else if (pass_start) begin
            reader_busy <= chip_mode;
            reader_symbol <= '0;
            reader_code <= '0;
        end else if (reader_start) begin
            reader_busy <= 1'b1;
            reader_symbol <= reader_start_symbol;
            reader_code <= '0;
        end else if (reader_busy) begin
            reader_code <= reader_code + 4'd1;
            if (reader_code == 4'd15) begin
                reader_busy <= 1'b0;
            end
        end
    end

    // second pass reads, one slot a code as the output has room
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= 1'b0;
            slot_symbol <= '0;
            slot_code <= '0;
        end else if (pass_start) begin
            slot_busy <= 1'b0;
            slot_symbol <= '0;
            slot_code <= '0;
        end else if (symbol_valid & second_pass) begin
            slot_busy <= 1'b1;
            slot_code <= '0;
        end else if (slot_busy & slot_credit) begin
            slot_code <= slot_code + 4'd1;
            if (slot_code == 4'd15) begin
                slot_busy <= 1'b0;
                slot_symbol <= slot_symbol + 5'd1;
            end
        end
    end

    assign slot_issue = slot_busy & slot_credit;
    assign read_issue = reader_busy | slot_issue;
    assign read_code = reader_busy ? reader_code : slot_code;
    assign read_symbol = reader_busy ? reader_symbol : slot_symbol;
    assign symbol_rd_en = read_issue;
    assign symbol_rd_addr = {read_code, read_symbol};

    // decisions of the code, ready with the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            decide_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            slice_valid <= 1'b0;
        end else begin
            valid_delay <= {valid_delay[2:0], read_issue};
            decide_valid <= valid_delay[3];
            magnitude_valid <= decide_valid;
            slice_valid <= magnitude_valid;
        end
    end

    // the classifier's registers are placed far away, so its decisions are picked in two steps of four
    // codes each; they hold still from the end of the decisions on, so the first step may run a cycle early
    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            active_quarter[j] <= active[{2'(j), code_delay[2][1:0]}];
            modulation_quarter[j] <= modulation[2 * {2'(j), code_delay[2][1:0]} +: 2];
            spacing_quarter[j] <= spacing[15 * {2'(j), code_delay[1][1:0]} +: 15];
        end
    end

    always_ff @(posedge clk) begin
        code_delay[0] <= read_code;
        for (int d = 1; d < 5; d++) begin
            code_delay[d] <= code_delay[d - 1];
        end
        decide_code <= code_delay[3];
        decide_active <= active_quarter[code_delay[3][3:2]];
        decide_modulation <= modulation_quarter[code_delay[3][3:2]];
        early_spacing <= spacing_quarter[code_delay[2][3:2]];
        decide_spacing <= early_spacing;
        decide_spacing3 <= 18'(early_spacing) * 18'd3;
        decide_spacing5 <= 18'(early_spacing) * 18'd5;
        decide_spacing6 <= 18'(early_spacing) * 18'd6;
        decide_spacing7 <= 18'(early_spacing) * 18'd7;
    end

    // slicer
    // amplitude level 1, 3, 5 or 7 as 0 to 3
    function automatic logic [1:0] level(input logic [15:0] value, input logic [1:0] kind,
                                         input logic [14:0] step, input logic [17:0] step6);
        logic [15:0] size;
        logic [17:0] step2;
        logic [17:0] step4;
        size = value[15] ? -value : value;
        step2 = 18'(step) << 1;
        step4 = 18'(step) << 2;
        if (kind == 2'd0) begin
            level = 2'd0;
        end else if (18'(size) < step2) begin
            level = 2'd0;
        end else if (kind == 2'd1 || 18'(size) < step4) begin
            level = 2'd1;
        end else if (18'(size) < step6) begin
            level = 2'd2;
        end else begin
            level = 2'd3;
        end
    endfunction

    always_ff @(posedge clk) begin
        magnitude_code <= decide_code;
        magnitude_active <= decide_active;
        magnitude_spacing <= decide_spacing;
        magnitude_spacing3 <= decide_spacing3;
        magnitude_spacing5 <= decide_spacing5;
        magnitude_spacing7 <= decide_spacing7;
        magnitude_i <= level(symbol_rd_data[15:0], decide_modulation, decide_spacing, decide_spacing6);
        magnitude_q <= level(symbol_rd_data[31:16], decide_modulation, decide_spacing, decide_spacing6);
        negative_i <= symbol_rd_data[15];
        negative_q <= symbol_rd_data[31];
    end

    function automatic logic [17:0] scaled(input logic [1:0] size, input logic negative, input logic enable,
                                           input logic [14:0] step, input logic [17:0] step3,
                                           input logic [17:0] step5, input logic [17:0] step7);
        logic [17:0] product;
        case (size)
            2'd0: product = 18'(step);
            2'd1: product = step3;
            2'd2: product = step5;
            default: product = step7;
        endcase
        if (!enable) begin
            scaled = '0;
        end else if (negative) begin
            scaled = -product;
        end else begin
            scaled = product;
        end
    endfunction

    always_ff @(posedge clk) begin
        slice_code <= magnitude_code;
        slice_i <= scaled(magnitude_i, negative_i, magnitude_active, magnitude_spacing, magnitude_spacing3,
                          magnitude_spacing5, magnitude_spacing7);
        slice_q <= scaled(magnitude_q, negative_q, magnitude_active, magnitude_spacing, magnitude_spacing3,
                          magnitude_spacing5, magnitude_spacing7);
    end

    // conversion of the respread symbol, started only with room for all 16 chips
    assign convert_start = chip_mode & transform_ready & ~converting & (queue_count <= 6'(DEPTH - 16));
    assign reader_start = convert_start & (next_convert_symbol != 5'd31);
    assign reader_start_symbol = next_convert_symbol + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_ready <= 1'b0;
            converting <= 1'b0;
            convert_index <= '0;
            convert_symbol <= '0;
            next_convert_symbol <= '0;
        end else if (pass_start) begin
            transform_ready <= 1'b0;
            converting <= 1'b0;
            convert_index <= '0;
            convert_symbol <= '0;
            next_convert_symbol <= '0;
        end else begin
            if (symbol_valid & chip_mode) begin
                transform_ready <= 1'b1;
            end
            if (convert_start) begin
                transform_ready <= 1'b0;
                converting <= 1'b1;
                convert_index <= '0;
                convert_symbol <= next_convert_symbol;
                next_convert_symbol <= next_convert_symbol + 5'd1;
            end else if (converting) begin
                convert_index <= convert_index + 4'd1;
                if (convert_index == 4'd15) begin
                    converting <= 1'b0;
                end
            end
        end
    end

    // in the second pass the element is picked one cycle ahead of its sliced symbol
    assign element_select = second_pass ? magnitude_code : convert_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element_valid <= 1'b0;
            signed_valid <= 1'b0;
            product_valid <= 1'b0;
            rounded_valid <= 1'b0;
            chip_ready <= 1'b0;
        end else begin
            element_valid <= converting;
            signed_valid <= element_valid;
            product_valid <= signed_valid;
            rounded_valid <= product_valid;
            chip_ready <= rounded_valid;
        end
    end

    assign chip_step = element_valid;

    // the element and its code are registered first, so the scrambler output sees no adder
    always_ff @(posedge clk) begin
        element_chip <= {1'b0, convert_symbol, convert_index};
        signed_chip <= element_chip;
        signed_i <= 23'(signed'(element_i));
        signed_q <= 23'(signed'(element_q));
        signed_code_i <= code_i;
        signed_code_q <= code_q;
        product_chip <= signed_chip;
        product_i <= signed_sum(signed_i, signed_code_i, signed_q, ~signed_code_q);
        product_q <= signed_sum(signed_i, signed_code_q, signed_q, signed_code_i);
        rounded_chip <= product_chip;
        chip_half <= (chip_shift == 4'd0) ? 16'd0 : 16'd1 << (chip_shift - 4'd1);
        rounded_i <= {product_i[22], product_i} + 24'(chip_half);
        rounded_q <= {product_q[22], product_q} + 24'(chip_half);
        ready_chip <= rounded_chip;
        ready_value <= {chip_saturate(rounded_q, chip_shift), chip_saturate(rounded_i, chip_shift)};
    end

    // chip queue and the carried chips of the previous block
    // the queue count includes chips still in conversion
    assign pop_queue = chip_pop & (carry_left == 3'd0) & (pop_chip < 10'd512);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            queue_filled <= '0;
            chip_available <= 1'b0;
            carry_left <= '0;
            pop_chip <= '0;
        end else if (pass_start) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            queue_filled <= '0;
            chip_available <= 1'b1;
            carry_left <= 3'(CARRY);
            pop_chip <= '0;
        end else begin
            if (chip_ready) begin
                queue_write <= (queue_write == 5'(DEPTH - 1)) ? 5'd0 : queue_write + 5'd1;
            end
            if (pop_queue) begin
                queue_read <= (queue_read == 5'(DEPTH - 1)) ? 5'd0 : queue_read + 5'd1;
            end
            queue_count <= queue_count + 6'(converting) - 6'(pop_queue);
            queue_filled <= queue_filled + 6'(chip_ready) - 6'(pop_queue);
            chip_available <= (queue_filled + 6'(chip_ready) - 6'(pop_queue) != 6'd0)
                              | (carry_left > 3'(chip_pop));
            if (chip_pop) begin
                if (carry_left != 3'd0) begin
                    carry_left <= carry_left - 3'd1;
                end else begin
                    pop_chip <= pop_chip + 10'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (chip_ready) begin
            queue[queue_write] <= ready_value;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start & chip_mode & ~previous_valid) begin
            for (int c = 0; c < CARRY; c++) begin
                carry[c] <= '0;
            end
        end else if ((chip_pop & (carry_left != 3'd0)) | (chip_ready & (ready_chip >= 10'(512 - CARRY)))) begin
            for (int c = 0; c < CARRY - 1; c++) begin
                carry[c] <= carry[c + 1];
            end
            carry[CARRY - 1] <= ready_value;
        end
    end


    always_comb begin
        if (carry_left != 3'd0) begin
            chip_value = carry[0];
        end else if (pop_chip < 10'd512) begin
            chip_value = queue[queue_read];
        end else begin
            chip_value = '0;
        end
    end

    // stored sample less the rounded estimate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
            residual_valid <= 1'b0;
        end else begin
            shifted_valid <= round_valid & chip_mode;
            residual_valid <= shifted_valid;
        end
    end

    always_ff @(posedge clk) begin
        raw_sample <= raw_word;
        shifted_i <= estimate_clamp(round_i, rg_shift);
        shifted_q <= estimate_clamp(round_q, rg_shift);
        shifted_tag <= round_tag;
        shifted_chip <= round_chip;
        residual_tag <= shifted_tag;
        residual_chip <= shifted_chip;
        if (shifted_tag) begin
            residual_sample <= {sample_saturate(raw_sample[31:24], shifted_q), sample_saturate(raw_sample[23:16], shifted_i)};
        end else begin
            residual_sample <= {sample_saturate(raw_sample[15:8], shifted_q), sample_saturate(raw_sample[7:0], shifted_i)};
        end
    end

    // on-time samples wait for the late ones of the same chips
    always_ff @(posedge clk) begin
        if (residual_valid) begin
            for (int l = 0; l < LANES - 1; l++) begin
                early_sample[l] <= early_sample[l + 1];
            end
            early_sample[LANES - 1] <= residual_sample;
        end
    end

    assign residual_wr_en = residual_valid & residual_tag & (residual_chip < 10'd512);
    assign residual_wr_addr = residual_chip[8:0];
    assign residual_wr_data = {residual_sample, early_sample[0]};
    assign residual_done = residual_valid & residual_tag & (residual_chip == 10'(LAST_CHIP));

    // previous block's last residual words, tail into the next block
    always_ff @(posedge clk) begin
        if (capture_previous) begin
            previous_words[previous_index] <= residual_word;
        end
        if (residual_valid & residual_tag & (residual_chip >= 10'd512) & (residual_chip < 10'(TAIL))) begin
            next_words[residual_chip[2:0]] <= {residual_sample, early_sample[0]};
        end
        if (capture_raw) begin
            next_words[7] <= raw_sample;
        end
    end

    always_ff @(posedge clk) begin
        if (edge_select[3]) begin
            edge_word <= next_words[edge_select[2:0]];
        end else begin
            edge_word <= previous_valid ? previous_words[edge_select[2:0]] : 32'd0;
        end
    end

endmodule
