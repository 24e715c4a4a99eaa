module mud_classifier (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         clear,
    input  logic         sample_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]   sample_code,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [15:0]  sample_i,
    input  logic [15:0]  sample_q,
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
    localparam int LAST_SLOT = 16;

    // sample path
    logic [7:1]         sample_stage;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic [14:0]        magnitude_i;
    logic [14:0]        magnitude_q;
    logic [31:0]        square_i_sum;
    logic [31:0]        square_i_carry;
    logic [31:0]        square_q_sum;
    logic [31:0]        square_q_carry;
    logic [15:0]        magnitude_sum_square;
    logic [31:0]        energy_sum_row;
    logic [31:0]        energy_carry_row;
    logic [15:0]        magnitude_sum_energy;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0]        energy;
    // verilator lint_on UNUSEDSIGNAL
    logic [15:0]        power;
    logic [15:0]        magnitude_sum_power;
    logic [31:0]        power_sum_row;
    logic [31:0]        power_carry_row;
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
    logic [3:0]         fresh_count;
    logic               fresh;
    (* keep *) logic [20:0]  energy_added;
    (* keep *) logic [19:0]  moment_low_added;
    (* keep *) logic [17:0]  moment_high_added;
    (* keep *) logic [20:0]  amplitude_added;

    // decision sequence
    logic [3:0]         drain_count;
    logic               sequencing;
    logic [4:0]         slot;
    logic [3:0]         tick;
    logic               square_load;
    logic               square_step;
    logic               high_load;
    logic               high_step;
    logic               result_load;
    logic               result_write;

    // threshold multiples
    logic [8:0]         high_single;
    logic [10:0]        high_triple;
    logic [8:0]         low_single;
    logic [10:0]        low_triple;

    // E * E, radix 4, low digits first
    logic [20:0]        square_energy;
    logic [22:0]        square_triple;
    logic [20:0]        square_multiplier;
    logic [23:0]        square_accumulator;
    logic [22:0]        square_addend;
    logic [23:0]        square_sum;
    logic [1:0]         square_digit;

    // MOD_HIGH and MOD_LOW times E * E, compared with F << 13 digit by digit, low digits first
    logic [21:0]        low_moment;
    logic [8:0]         low_high_carry;
    logic [8:0]         low_low_carry;
    logic               low_high_above;
    logic               low_low_above;
    logic [10:0]        low_high_scaled;
    logic [10:0]        low_low_scaled;
    logic [8:0]         low_high_source;
    logic [8:0]         low_low_source;
    logic               low_high_previous;
    logic               low_low_previous;

    logic [3:0]         high_code;
    logic               high_active;
    logic [14:0]        high_mean;
    logic [19:0]        high_square;
    logic [27:0]        high_moment;
    logic [8:0]         high_high_carry;
    logic [8:0]         high_low_carry;
    logic               high_high_above;
    logic               high_low_above;
    logic [10:0]        high_high_scaled;
    logic [10:0]        high_low_scaled;
    logic [8:0]         high_high_source;
    logic [8:0]         high_low_source;
    logic               high_high_previous;
    logic               high_low_previous;

    logic               above_high;
    logic               above_low;
    logic [1:0]         forced_mod;
    logic               final_active;
    logic [1:0]         final_mod;
    logic [3:0]         result_code;
    logic               result_active;
    logic [1:0]         result_mod;
    logic [14:0]        result_mean;

    // carry-save reduction to two rows
    function automatic logic [63:0] reduce_rows(input logic [15:0][31:0] rows_in, input int rows_used);
        logic [15:0][31:0] rows;
        logic [15:0][31:0] next;
        int count;
        int fill;
        rows = rows_in;
        count = rows_used;
        for (int level = 0; level < 6; level++) begin
            next = '0;
            fill = 0;
            for (int i = 0; i < 16; i = i + 3) begin
                if (i + 2 < count) begin
                    next[fill] = rows[i] ^ rows[i + 1] ^ rows[i + 2];
                    next[fill + 1] = ((rows[i] & rows[i + 1]) | (rows[i] & rows[i + 2]) | (rows[i + 1] & rows[i + 2])) << 1;
                    fill = fill + 2;
                end else begin
                    if (i < count) begin
                        next[fill] = rows[i];
                        fill = fill + 1;
                    end
                    if (i + 1 < count) begin
                        next[fill] = rows[i + 1];
                        fill = fill + 1;
                    end
                end
            end
            rows = next;
            count = fill;
        end
        reduce_rows = {rows[1], rows[0]};
    endfunction

    function automatic logic [63:0] square_rows(input logic [15:0] value, input int width);
        logic [15:0][31:0] rows;
        for (int j = 0; j < 16; j++) begin
            rows[j] = value[j] ? (32'(value) << j) : 32'd0;
        end
        square_rows = reduce_rows(rows, width);
    endfunction

    function automatic logic [22:0] energy_multiple(input logic [1:0] digit, input logic [20:0] single,
                                                    input logic [22:0] triple);
        case (digit)
            2'd0: energy_multiple = '0;
            2'd1: energy_multiple = 23'(single);
            2'd2: energy_multiple = {1'b0, single, 1'b0};
            default: energy_multiple = triple;
        endcase
    endfunction

    function automatic logic [10:0] threshold_multiple(input logic [1:0] digit, input logic [8:0] single,
                                                       input logic [10:0] triple);
        case (digit)
            2'd0: threshold_multiple = '0;
            2'd1: threshold_multiple = 11'(single);
            2'd2: threshold_multiple = {1'b0, single, 1'b0};
            default: threshold_multiple = triple;
        endcase
    endfunction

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

    // a symbol lies in -16384 to 16384, so its magnitude fits 15 bits
    always_ff @(posedge clk) begin
        magnitude_i <= value_i[15] ? 15'(-value_i) : 15'(value_i);
        magnitude_q <= value_q[15] ? 15'(-value_q) : 15'(value_q);
    end

    // squares as carry-save pairs
    always_ff @(posedge clk) begin
        {square_i_carry, square_i_sum} <= square_rows(16'(magnitude_i), 15);
        {square_q_carry, square_q_sum} <= square_rows(16'(magnitude_q), 15);
        magnitude_sum_square <= 16'(magnitude_i) + 16'(magnitude_q);
    end

    always_ff @(posedge clk) begin
        {energy_carry_row, energy_sum_row} <= reduce_rows({384'd0, square_q_carry, square_q_sum, square_i_carry, square_i_sum}, 4);
        magnitude_sum_energy <= magnitude_sum_square;
    end

    // p = min(energy >> 10, 65535)
    assign energy = energy_sum_row + energy_carry_row;

    always_ff @(posedge clk) begin
        power <= (energy[29:26] != 4'd0) ? 16'hFFFF : energy[25:10];
        magnitude_sum_power <= magnitude_sum_energy;
    end

    always_ff @(posedge clk) begin
        {power_carry_row, power_sum_row} <= square_rows(power, 16);
        power_product <= power;
        magnitude_sum_product <= magnitude_sum_power;
    end

    always_ff @(posedge clk) begin
        power_square <= power_sum_row + power_carry_row;
        power_accumulate <= power_product;
        magnitude_sum_accumulate <= magnitude_sum_product;
    end

    // ring control; samples must come in code order 0 to 15 for each symbol, 512 in a block
    assign accumulate = sample_stage[7];
    assign ring_enable = accumulate | rotate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_count <= '0;
            fresh <= 1'b1;
        end else begin
            if (clear) begin
                fresh_count <= '0;
                fresh <= 1'b1;
            end else if (accumulate && fresh) begin
                fresh_count <= fresh_count + 4'd1;
                fresh <= (fresh_count != 4'd15);
            end
        end
    end

    mud_clock_gate u_ring_gate (
        .clk     (clk),
        .enable  (ring_enable),
        .scan_en (scan_en),
        .gclk    (ring_clk)
    );

    // the first sample of each code after clear replaces the old sum; the sums are kept as nets of their
    // own, so that the widely buffered fresh flag selects after the adders instead of gating their inputs
    assign energy_added = energy_sum[0] + 21'(power_accumulate);
    assign moment_low_added = 20'(moment_low[0]) + 20'(power_square[18:0]);
    assign moment_high_added = moment_high[0] + 18'(power_square[31:19]) + 18'(moment_carry[0]);
    assign amplitude_added = amplitude_sum[0] + 21'(magnitude_sum_accumulate);

    always_ff @(posedge ring_clk) begin
        for (int k = 0; k < 15; k++) begin
            energy_sum[k] <= energy_sum[k+1];
            moment_low[k] <= moment_low[k+1];
            moment_carry[k] <= moment_carry[k+1];
            moment_high[k] <= moment_high[k+1];
            amplitude_sum[k] <= amplitude_sum[k+1];
        end
        if (accumulate & fresh) begin
            energy_sum[15] <= 21'(power_accumulate);
            moment_low[15] <= power_square[18:0];
            moment_carry[15] <= 1'b0;
            moment_high[15] <= 18'(power_square[31:19]);
            amplitude_sum[15] <= 21'(magnitude_sum_accumulate);
        end else if (accumulate) begin
            energy_sum[15] <= energy_added;
            moment_low[15] <= moment_low_added[18:0];
            moment_carry[15] <= moment_low_added[19];
            moment_high[15] <= moment_high_added;
            amplitude_sum[15] <= amplitude_added;
        end else begin
            energy_sum[15] <= energy_sum[0];
            moment_low[15] <= moment_low[0];
            moment_carry[15] <= moment_carry[0];
            moment_high[15] <= moment_high[0];
            amplitude_sum[15] <= amplitude_sum[0];
        end
    end

    // slot s squares code s, finishes code s - 1 and decides it at its last tick
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= '0;
            sequencing <= 1'b0;
            slot <= '0;
            tick <= '0;
        end else if (decide) begin
            drain_count <= 4'(DRAIN);
            sequencing <= 1'b0;
            slot <= '0;
            tick <= '0;
        end else if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
            sequencing <= (drain_count == 4'd1);
        end else if (sequencing) begin
            if (tick == 4'(SLOT - 1)) begin
                tick <= '0;
                slot <= slot + 5'd1;
                sequencing <= (slot != 5'(LAST_SLOT));
            end else begin
                tick <= tick + 4'd1;
            end
        end
    end

    assign square_load = sequencing & (tick == 4'd0) & (slot < 5'd16);
    assign square_step = sequencing & (tick != 4'd0) & (slot < 5'd16);
    assign high_load = sequencing & (tick == 4'd0) & (slot != 5'd0);
    assign high_step = sequencing & (tick != 4'd0) & (tick != 4'(SLOT - 1)) & (slot != 5'd0);
    assign result_load = sequencing & (tick == 4'(SLOT - 1)) & (slot != 5'd0);
    assign rotate = square_load;

    always_ff @(posedge clk) begin
        if (decide) begin
            high_single <= mod_high;
            high_triple <= 11'(mod_high) + {1'b0, mod_high, 1'b0};
            low_single <= mod_low;
            low_triple <= 11'(mod_low) + {1'b0, mod_low, 1'b0};
        end
    end

    // E * E over eleven ticks, two bits of the square out each tick
    assign square_addend = energy_multiple(square_multiplier[1:0], square_energy, square_triple);

    assign square_sum = square_accumulator + 24'(square_addend);
    assign square_digit = square_sum[1:0];

    always_ff @(posedge clk) begin
        if (square_load) begin
            square_energy <= energy_sum[0];
            square_triple <= 23'(energy_sum[0]) + {1'b0, energy_sum[0], 1'b0};
            square_multiplier <= energy_sum[0];
            square_accumulator <= '0;
        end else if (square_step) begin
            square_multiplier <= square_multiplier >> 2;
            square_accumulator <= square_sum >> 2;
        end
    end

    // low half: square digits 0 to 10 as they leave the square
    assign low_high_source = (tick == 4'd1) ? 9'd0 : low_high_carry;
    assign low_low_source = (tick == 4'd1) ? 9'd0 : low_low_carry;
    assign low_high_previous = (tick == 4'd1) | low_high_above;
    assign low_low_previous = (tick == 4'd1) | low_low_above;
    assign low_high_scaled = 11'(low_high_source) + threshold_multiple(square_digit, high_single, high_triple);
    assign low_low_scaled = 11'(low_low_source) + threshold_multiple(square_digit, low_single, low_triple);

    always_ff @(posedge clk) begin
        if (square_load) begin
            low_moment <= {moment_low[0][8:0], 13'd0};
        end else if (square_step) begin
            low_moment <= low_moment >> 2;
            low_high_carry <= low_high_scaled[10:2];
            low_low_carry <= low_low_scaled[10:2];
            low_high_above <= (low_moment[1:0] > low_high_scaled[1:0])
                            | ((low_moment[1:0] == low_high_scaled[1:0]) & low_high_previous);
            low_low_above <= (low_moment[1:0] > low_low_scaled[1:0])
                           | ((low_moment[1:0] == low_low_scaled[1:0]) & low_low_previous);
        end
    end

    // high half: digits 11 to 20 in the next slot, carried on from the low half
    assign high_high_source = (tick == 4'd1) ? low_high_carry : high_high_carry;
    assign high_low_source = (tick == 4'd1) ? low_low_carry : high_low_carry;
    assign high_high_previous = (tick == 4'd1) ? low_high_above : high_high_above;
    assign high_low_previous = (tick == 4'd1) ? low_low_above : high_low_above;
    assign high_high_scaled = 11'(high_high_source) + threshold_multiple(high_square[1:0], high_single, high_triple);
    assign high_low_scaled = 11'(high_low_source) + threshold_multiple(high_square[1:0], low_single, low_triple);

    always_ff @(posedge clk) begin
        if (high_load) begin
            high_code <= 4'(slot - 5'd1);
            high_active <= 24'(energy_sum[15]) >= active_threshold;
            high_mean <= amplitude_sum[15][20:6];
            high_square <= square_accumulator[19:0];
            high_moment <= {moment_high[15] + 18'(moment_carry[15]), moment_low[15][18:9]};
        end else if (high_step) begin
            high_square <= high_square >> 2;
            high_moment <= high_moment >> 2;
            high_high_carry <= high_high_scaled[10:2];
            high_low_carry <= high_low_scaled[10:2];
            high_high_above <= (high_moment[1:0] > high_high_scaled[1:0])
                             | ((high_moment[1:0] == high_high_scaled[1:0]) & high_high_previous);
            high_low_above <= (high_moment[1:0] > high_low_scaled[1:0])
                            | ((high_moment[1:0] == high_low_scaled[1:0]) & high_low_previous);
        end
    end

    // top bits: F[36:29] against the carry left over
    assign above_high = ({1'b0, high_moment[7:0]} > high_high_carry)
                      | (({1'b0, high_moment[7:0]} == high_high_carry) & high_high_above);
    assign above_low = ({1'b0, high_moment[7:0]} > high_low_carry)
                     | (({1'b0, high_moment[7:0]} == high_low_carry) & high_low_above);
    assign forced_mod = force_mod[2*high_code +: 2];

    always_comb begin
        if (force_enable[high_code]) begin
            final_active = force_active[high_code];
            final_mod = (forced_mod == 2'd3) ? 2'd2 : forced_mod;
        end else begin
            final_active = high_active;
            final_mod = above_high ? 2'd2 : (above_low ? 2'd1 : 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (result_load) begin
            result_code <= high_code;
            result_active <= final_active;
            result_mod <= final_mod;
            result_mean <= high_mean;
        end
    end

    // outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write <= 1'b0;
            decided <= 1'b0;
        end else begin
            result_write <= result_load;
            decided <= result_write & (result_code == 4'd15);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
            modulation <= '0;
            spacing <= '0;
        end else if (result_write) begin
            // constant slices only, because Yosys writes a variable-offset slice write as a negative
            // part-select, which Verilator reads as offset zero
            for (int k = 0; k < 16; k++) begin
                if (result_code == 4'(k)) begin
                    active[k] <= result_active;
                    modulation[2*k +: 2] <= result_mod;
                    spacing[15*k +: 15] <= result_mean >> result_mod;
                end
            end
        end
    end

endmodule
