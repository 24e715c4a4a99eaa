module mud_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
