module mud_classifier (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         clear,
    input  logic         sample_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]   sample_code,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [14:0]  sample_i,
    input  logic [14:0]  sample_q,
    input  logic         decide,
    input  logic [23:0]  active_threshold,
    input  logic [8:0]   mod_low,
    input  logic [8:0]   mod_high,
    input  logic [15:0]  force_enable,
    input  logic [15:0]  force_active,
    input  logic [31:0]  force_mod,
    output logic [15:0]  active,
    output logic [31:0]  modulation,
    output logic [239:0] spacing,
    output logic         decided
);

    localparam int DRAIN = 9;
    localparam int SLOT = 12;
    localparam int SLOTS = 17;
    localparam int DECIDE_LATENCY = DRAIN + SLOTS * SLOT;

    // sample path
    logic [7:1]         sample_stage;
    logic signed [14:0] value_i;
    logic signed [14:0] value_q;
    logic [14:0]        magnitude_i;
    logic [14:0]        magnitude_q;
    logic [13:0]        square_i_high;
    logic [14:0]        square_i_cross;
    logic [15:0]        square_i_low;
    logic [13:0]        square_q_high;
    logic [14:0]        square_q_cross;
    logic [15:0]        square_q_low;
    logic [15:0]        magnitude_sum_square;
    // verilator lint_off UNUSEDSIGNAL
    logic [29:0]        energy_full;
    // verilator lint_on UNUSEDSIGNAL
    logic [15:0]        magnitude_sum_energy;
    logic [15:0]        power;
    logic [15:0]        magnitude_sum_power;
    logic [15:0]        power_high;
    logic [15:0]        power_cross;
    logic [15:0]        power_low;
    logic [15:0]        power_product;
    logic [15:0]        magnitude_sum_product;
    logic [31:0]        power_square;
    logic [15:0]        power_accumulate;
    logic [15:0]        magnitude_sum_accumulate;

    // per-code sums in a ring that turns once per sample, fourth moment with a deferred carry
    logic [20:0]        energy_sum [16];
    logic [18:0]        moment_low [16];
    logic               moment_carry [16];
    logic [17:0]        moment_high [16];
    logic [20:0]        amplitude_sum [16];
    logic               ring_clk;
    logic               ring_enable;
    logic               accumulate;
    logic               rotate;
    logic [4:0]         fresh_count;
    logic               fresh;
    logic [20:0]        energy_base;
    logic [18:0]        moment_low_base;
    logic               moment_carry_base;
    logic [17:0]        moment_high_base;
    logic [20:0]        amplitude_base;
    logic [19:0]        moment_low_next;

    // decision sequence
    logic               running;
    logic [7:0]         decide_count;
    logic [4:0]         slot;
    logic [3:0]         tick;
    logic               in_slots;
    logic               square_active;
    logic               product_active;
    logic [3:0]         product_code;

    // E * E, radix 4, low bits first
    logic [20:0]        square_energy;
    logic [22:0]        square_triple;
    logic [20:0]        square_multiplier;
    logic [23:0]        square_accumulator;
    logic [21:0]        square_low;
    logic [22:0]        square_addend;
    logic [23:0]        square_sum;

    // thresholds times E * E, radix 2, low bits first
    logic [41:0]        product_square;
    logic [8:0]         product_high_bits;
    logic [8:0]         product_low_bits;
    logic [42:0]        high_accumulator;
    logic [8:0]         high_low;
    logic [42:0]        low_accumulator;
    logic [8:0]         low_low;
    logic [42:0]        high_sum;
    logic [42:0]        low_sum;
    logic [50:0]        high_bound;
    logic [50:0]        low_bound;

    logic [3:0]         compare_place;
    logic [36:0]        compare_moment;
    logic [14:0]        compare_mean;
    logic               compare_active;
    logic               above_high;
    logic               above_low;
    logic               final_active;
    logic [1:0]         final_mod;
    logic [1:0]         forced_mod;

    // input and magnitudes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_stage <= '0;
        end else begin
            sample_stage <= {sample_stage[6:1], sample_valid};
        end
    end

    always_ff @(posedge clk) begin
        value_i <= sample_i;
        value_q <= sample_q;
    end

    always_ff @(posedge clk) begin
        magnitude_i <= value_i[14] ? 15'(-value_i) : 15'(value_i);
        magnitude_q <= value_q[14] ? 15'(-value_q) : 15'(value_q);
    end

    // squares from a 7-bit high and an 8-bit low part
    always_ff @(posedge clk) begin
        square_i_high <= 14'(magnitude_i[14:8]) * 14'(magnitude_i[14:8]);
        square_i_cross <= 15'(magnitude_i[14:8]) * 15'(magnitude_i[7:0]);
        square_i_low <= 16'(magnitude_i[7:0]) * 16'(magnitude_i[7:0]);
        square_q_high <= 14'(magnitude_q[14:8]) * 14'(magnitude_q[14:8]);
        square_q_cross <= 15'(magnitude_q[14:8]) * 15'(magnitude_q[7:0]);
        square_q_low <= 16'(magnitude_q[7:0]) * 16'(magnitude_q[7:0]);
        magnitude_sum_square <= 16'(magnitude_i) + 16'(magnitude_q);
    end

    always_ff @(posedge clk) begin
        energy_full <= {square_i_high, 16'd0} + {6'd0, square_i_cross, 9'd0} + 30'(square_i_low)
                     + {square_q_high, 16'd0} + {6'd0, square_q_cross, 9'd0} + 30'(square_q_low);
        magnitude_sum_energy <= magnitude_sum_square;
    end

    // p = min(energy >> 10, 65535)
    always_ff @(posedge clk) begin
        power <= (energy_full[29:26] != 4'd0) ? 16'hFFFF : energy_full[25:10];
        magnitude_sum_power <= magnitude_sum_energy;
    end

    always_ff @(posedge clk) begin
        power_high <= 16'(power[15:8]) * 16'(power[15:8]);
        power_cross <= 16'(power[15:8]) * 16'(power[7:0]);
        power_low <= 16'(power[7:0]) * 16'(power[7:0]);
        power_product <= power;
        magnitude_sum_product <= magnitude_sum_power;
    end

    always_ff @(posedge clk) begin
        power_square <= {power_high, 16'd0} + {7'd0, power_cross, 9'd0} + 32'(power_low);
        power_accumulate <= power_product;
        magnitude_sum_accumulate <= magnitude_sum_product;
    end

    // ring control; samples must come in code order 0 to 15 for each symbol, 512 in a block
    assign accumulate = sample_stage[7];
    assign rotate = square_active & (tick == 4'd0);
    assign ring_enable = accumulate | rotate;
    assign fresh = (fresh_count != 5'd16);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_count <= '0;
        end else begin
            if (clear) begin
                fresh_count <= '0;
            end else if (accumulate && fresh) begin
                fresh_count <= fresh_count + 5'd1;
            end
        end
    end

    mud_clock_gate u_ring_gate (
        .clk     (clk),
        .enable  (ring_enable),
        .scan_en (scan_en),
        .gclk    (ring_clk)
    );

    // the first sample of each code after clear replaces the old sum
    assign energy_base = fresh ? 21'd0 : energy_sum[0];
    assign moment_low_base = fresh ? 19'd0 : moment_low[0];
    assign moment_carry_base = fresh ? 1'b0 : moment_carry[0];
    assign moment_high_base = fresh ? 18'd0 : moment_high[0];
    assign amplitude_base = fresh ? 21'd0 : amplitude_sum[0];
    assign moment_low_next = 20'(moment_low_base) + 20'(power_square[18:0]);

    always_ff @(posedge ring_clk) begin
        for (int k = 0; k < 15; k++) begin
            energy_sum[k] <= energy_sum[k+1];
            moment_low[k] <= moment_low[k+1];
            moment_carry[k] <= moment_carry[k+1];
            moment_high[k] <= moment_high[k+1];
            amplitude_sum[k] <= amplitude_sum[k+1];
        end
        if (accumulate) begin
            energy_sum[15] <= energy_base + 21'(power_accumulate);
            moment_low[15] <= moment_low_next[18:0];
            moment_carry[15] <= moment_low_next[19];
            moment_high[15] <= moment_high_base + 18'(power_square[31:19]) + 18'(moment_carry_base);
            amplitude_sum[15] <= amplitude_base + 21'(magnitude_sum_accumulate);
        end else begin
            energy_sum[15] <= energy_sum[0];
            moment_low[15] <= moment_low[0];
            moment_carry[15] <= moment_carry[0];
            moment_high[15] <= moment_high[0];
            amplitude_sum[15] <= amplitude_sum[0];
        end
    end

    // code s is squared in slot s, and its products and compare follow in slot s+1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            decide_count <= '0;
            slot <= '0;
            tick <= '0;
            decided <= 1'b0;
        end else begin
            decided <= running && (decide_count == 8'(DECIDE_LATENCY - 1));
            if (decide) begin
                running <= 1'b1;
                decide_count <= '0;
                slot <= '0;
                tick <= '0;
            end else if (running) begin
                decide_count <= decide_count + 8'd1;
                if (decide_count == 8'(DECIDE_LATENCY - 1)) begin
                    running <= 1'b0;
                end
                if (decide_count >= 8'(DRAIN)) begin
                    if (tick == 4'(SLOT - 1)) begin
                        tick <= '0;
                        slot <= slot + 5'd1;
                    end else begin
                        tick <= tick + 4'd1;
                    end
                end
            end
        end
    end

    assign in_slots = running & (decide_count >= 8'(DRAIN)) & (slot < 5'(SLOTS));
    assign square_active = in_slots & (slot < 5'd16);
    assign product_active = in_slots & (slot != 5'd0);

    // E * E over eleven ticks
    always_comb begin
        case (square_multiplier[1:0])
            2'd0: square_addend = '0;
            2'd1: square_addend = 23'(square_energy);
            2'd2: square_addend = {1'b0, square_energy, 1'b0};
            default: square_addend = square_triple;
        endcase
    end

    assign square_sum = square_accumulator + 24'(square_addend);

    always_ff @(posedge clk) begin
        if (square_active && (tick == 4'd0)) begin
            square_energy <= energy_sum[0];
            square_triple <= 23'(energy_sum[0]) + {1'b0, energy_sum[0], 1'b0};
            square_multiplier <= energy_sum[0];
            square_accumulator <= '0;
            square_low <= '0;
        end else if (square_active) begin
            square_multiplier <= square_multiplier >> 2;
            square_accumulator <= square_sum >> 2;
            square_low <= {square_sum[1:0], square_low[21:2]};
        end
    end

    // MOD_HIGH and MOD_LOW times E * E over nine ticks
    assign high_sum = high_accumulator + (product_high_bits[0] ? 43'(product_square) : 43'd0);
    assign low_sum = low_accumulator + (product_low_bits[0] ? 43'(product_square) : 43'd0);

    always_ff @(posedge clk) begin
        if (product_active && (tick == 4'd0)) begin
            product_square <= {square_accumulator[19:0], square_low};
            product_code <= 4'(slot - 5'd1);
            product_high_bits <= mod_high;
            product_low_bits <= mod_low;
            high_accumulator <= '0;
            high_low <= '0;
            low_accumulator <= '0;
            low_low <= '0;
        end else if (product_active && (tick <= 4'd9)) begin
            product_high_bits <= product_high_bits >> 1;
            product_low_bits <= product_low_bits >> 1;
            high_accumulator <= high_sum >> 1;
            high_low <= {high_sum[0], high_low[8:1]};
            low_accumulator <= low_sum >> 1;
            low_low <= {low_sum[0], low_low[8:1]};
        end
    end

    assign high_bound = {high_accumulator[41:0], high_low};
    assign low_bound = {low_accumulator[41:0], low_low};

    // the code under products sits two places back in the ring, or one in the last slot, which does not turn it
    assign compare_place = (slot == 5'd16) ? 4'd15 : 4'd14;

    always_ff @(posedge clk) begin
        if (product_active && (tick == 4'd10)) begin
            compare_moment <= {moment_high[compare_place] + 18'(moment_carry[compare_place]), moment_low[compare_place]};
            compare_mean <= amplitude_sum[compare_place][20:6];
            compare_active <= 24'(energy_sum[compare_place]) >= active_threshold;
        end
    end

    assign above_high = 51'({compare_moment, 13'd0}) >= high_bound;
    assign above_low = 51'({compare_moment, 13'd0}) >= low_bound;
    assign forced_mod = force_mod[2*product_code +: 2];

    always_comb begin
        if (force_enable[product_code]) begin
            final_active = force_active[product_code];
            final_mod = (forced_mod == 2'd3) ? 2'd2 : forced_mod;
        end else begin
            final_active = compare_active;
            final_mod = above_high ? 2'd2 : (above_low ? 2'd1 : 2'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
            modulation <= '0;
            spacing <= '0;
        end else if (product_active && (tick == 4'd11)) begin
            active[product_code] <= final_active;
            modulation[2*product_code +: 2] <= final_mod;
            spacing[15*product_code +: 15] <= compare_mean >> final_mod;
        end
    end

endmodule
