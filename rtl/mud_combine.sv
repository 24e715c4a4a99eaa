module mud_combine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pass_start,
    input  logic        second_pass,
    input  logic [15:0] active,
    input  logic [31:0] modulation,

    // sliced first-pass estimate with the second-pass symbol of its code
    input  logic        slice_valid,
    input  logic [3:0]  slice_code,
    input  logic [17:0] slice_i,
    input  logic [17:0] slice_q,
    input  logic [21:0] element_i,
    input  logic [21:0] element_q,

    // room in the output path
    input  logic        slot_issue,
    input  logic        output_taken,
    output logic        slot_credit,
    output logic [6:0]  committed,

    output logic        out_valid,
    output logic [31:0] out_data,
    output logic [5:0]  out_user,
    output logic        out_last,
    output logic        block_finished
);

    // words held here, in the output queue, or still on their way from a slot
    localparam int CAPACITY = 32;

    logic        slot_active;
    logic        word_valid;
    logic [22:0] word_sum_i;
    logic [22:0] word_sum_q;
    logic [31:0] word_data;
    logic [5:0]  word_user;
    logic        held_valid;
    logic [31:0] held_data;
    logic [5:0]  held_user;
    logic [4:0]  symbol_count;
    logic        closing;
    logic        closing_empty;
    logic        close_now;
    logic        empty_word;
    logic        slot_dropped;

    function automatic logic [15:0] saturate(input logic [22:0] total);
        if ($signed(total) > 23'sd32767) begin
            saturate = 16'h7fff;
        end else if ($signed(total) < -23'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = total[15:0];
        end
    endfunction

    assign slot_active = active[slice_code];

    // the sum is saturated on its way into the holding register
    assign word_data = {saturate(word_sum_q), saturate(word_sum_i)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= slice_valid & second_pass & slot_active;
        end
    end

    always_ff @(posedge clk) begin
        word_sum_i <= 23'(signed'(element_i)) + 23'(signed'(slice_i));
        word_sum_q <= 23'(signed'(element_q)) + 23'(signed'(slice_q));
        word_user <= {modulation[2 * slice_code +: 2], slice_code};
    end

    // the block's last word is held back so that it leaves in a fixed slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
            closing <= 1'b0;
        end else if (pass_start) begin
            symbol_count <= '0;
            closing <= 1'b0;
        end else begin
            if (slice_valid & second_pass & (slice_code == 4'd15)) begin
                symbol_count <= symbol_count + 5'd1;
            end
            if (slice_valid & second_pass & (slice_code == 4'd15) & (symbol_count == 5'd31)) begin
                closing <= 1'b1;
            end else if (close_now) begin
                closing <= 1'b0;
            end
        end
    end

    // the closing step waits one cycle for the last word to reach the holding register
    logic closing_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing_wait <= 1'b0;
        end else begin
            closing_wait <= closing & ~closing_wait & ~close_now;
        end
    end

    assign closing_empty = ~held_valid;
    assign close_now = closing & closing_wait & (held_valid | slot_credit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            block_finished <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            block_finished <= close_now;
            if (word_valid) begin
                held_valid <= 1'b1;
                out_valid <= held_valid;
            end else if (close_now) begin
                held_valid <= 1'b0;
                out_valid <= 1'b1;
                out_last <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            held_data <= word_data;
            held_user <= word_user;
            out_data <= held_data;
            out_user <= held_user;
        end else if (close_now) begin
            out_data <= closing_empty ? 32'd0 : held_data;
            out_user <= closing_empty ? 6'h30 : held_user;
        end
    end

    assign empty_word = close_now & closing_empty;
    assign slot_dropped = slice_valid & second_pass & ~slot_active;

    // a slot takes one place when issued and gives it back if its code is inactive
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed <= '0;
        end else begin
            committed <= committed + 7'(slot_issue) + 7'(empty_word) - 7'(slot_dropped) - 7'(output_taken);
        end
    end

    assign slot_credit = committed < 7'(CAPACITY);

endmodule
