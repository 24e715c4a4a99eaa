module mud_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // the reset port drives the flops directly in scan
    assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
