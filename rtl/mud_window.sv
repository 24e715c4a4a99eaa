module mud_window #(
    parameter int LANES = 5
) (
    input  logic                  clk,
    input  logic                  push,
    input  logic [1:0]            push_source,
    input  logic                  push_zero,
    input  logic [31:0]           sample_word,
    input  logic [31:0]           residual_word,
    input  logic [31:0]           edge_word,
    input  logic [17:0]           chip_value,
    input  logic                  load,
    input  logic                  chip_mode,
    output logic [LANES*9-1:0]    lane_i,
    output logic [LANES*9-1:0]    lane_q
);

    // one entry is a complex operand, 9-bit I in the low half
    localparam int WORDS = LANES + 15;
    localparam int ENTRIES = 2 * WORDS;
    localparam int CHIP_ENTRIES = LANES + 7;

    logic [35:0] shadow [WORDS];
    logic [17:0] working [ENTRIES];
    logic [31:0] source_word;
    logic [35:0] push_word;

    // sources: input samples, residual, edge registers, respread chip
    always_comb begin
        case (push_source)
            2'd0: source_word = sample_word;
            2'd1: source_word = residual_word;
            default: source_word = edge_word;
        endcase
        if (push_zero) begin
            push_word = '0;
        end else if (push_source == 2'd3) begin
            push_word = {18'd0, chip_value};
        end else begin
            push_word = {source_word[31], source_word[31:24], source_word[23], source_word[23:16],
                         source_word[15], source_word[15:8], source_word[7], source_word[7:0]};
        end
    end

    // shadow chain, one word a push, oldest word at the bottom
    always_ff @(posedge clk) begin
        if (push) begin
            for (int w = 0; w < WORDS - 1; w++) begin
                shadow[w] <= shadow[w + 1];
            end
            shadow[WORDS - 1] <= push_word;
        end
    end

    // working chain, one sample a cycle
    // in chip mode each shadow word holds one chip, and the group's chips are the newest ones at the top
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (load) begin
                if (chip_mode && e < CHIP_ENTRIES) begin
                    working[e] <= shadow[WORDS - CHIP_ENTRIES + e][17:0];
                end else begin
                    working[e] <= shadow[e / 2][18 * (e % 2) +: 18];
                end
            end else if (e < ENTRIES - 1) begin
                working[e] <= working[e + 1];
            end
        end
    end

    // lane taps: sample pairs apart in the equalizer, adjacent chips in the convolution
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            if (chip_mode) begin
                lane_i[9 * l +: 9] = working[l][8:0];
                lane_q[9 * l +: 9] = working[l][17:9];
            end else begin
                lane_i[9 * l +: 9] = working[2 * l][8:0];
                lane_q[9 * l +: 9] = working[2 * l][17:9];
            end
        end
    end

endmodule
