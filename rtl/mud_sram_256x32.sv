module mud_sram_256x32 (
    input  logic        clk,
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [7:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (4'hF),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
