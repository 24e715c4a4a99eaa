module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:255];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  // port 0: inputs on the rising edge, array access after the falling edge
  // dout is unknown from the rising edge on, as in the kit's model, so a
  // consumer that samples it a cycle late reads garbage
  always @(clk0) begin
    if (clk0) begin
      csb0_q   <= csb0;
      web0_q   <= web0;
      wmask0_q <= wmask0;
      addr0_q  <= addr0;
      din0_q   <= din0;
      dout0    <= 'x;
    end else if (!csb0_q) begin
      if (web0_q) begin
        dout0 <= mem[addr0_q];
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (wmask0_q[b]) begin
            mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
          end
        end
      end
    end
  end

  // port 1: read only
  always @(clk1) begin
    if (clk1) begin
      csb1_q  <= csb1;
      addr1_q <= addr1;
      dout1   <= 'x;
    end else if (!csb1_q) begin
      // a read of the word that port 0 writes on the same edge is undefined in the macro
      if ($time > 0 && !csb0_q && !web0_q && addr0_q == addr1_q) begin
        $error("%m: port 1 reads word %0d while port 0 writes it", addr1_q);
      end
      dout1 <= mem[addr1_q];
    end
  end

endmodule
