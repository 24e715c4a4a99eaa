`timescale 1ns/1ps

module mud_buffer_tb #(
  parameter int BANKS = 4,
  parameter int READ_PORT = 1
);

  localparam int AW = 8 + $clog2(BANKS);
  localparam int WORDS = 1 << AW;
  localparam int LATENCY = 4;
  localparam real HALF_PERIOD = 13.0208 / 2.0;
  localparam real CLOCK_TO_Q = 1.0;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          wr_en = 1'b0;
  logic [AW-1:0] wr_addr = '0;
  logic [31:0]   wr_data = '0;
  logic          rd_en = 1'b0;
  logic [AW-1:0] rd_addr = '0;
  logic [31:0]   rd_data;

  int errors = 0;
  int reads_measured = 0;

  mud_buffer #(
    .BANKS     (BANKS),
    .READ_PORT (READ_PORT)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  always #(HALF_PERIOD) clk = ~clk;

  function automatic logic [31:0] pattern(input int address, input int round);
    return (address * 32'h9E3779B1) ^ (round * 32'h7F4A7C15) ^ 32'hC3A5_0F1E;
  endfunction

  // inputs change a little after the edge, as flop outputs do
  task automatic step();
    @(posedge clk);
    #(CLOCK_TO_Q);
  endtask

  task automatic write_word(input int address, input logic [31:0] data);
    step();
    wr_en   = 1'b1;
    wr_addr = AW'(address);
    wr_data = data;
    step();
    wr_en   = 1'b0;
  endtask

  // the address flop takes rd_en and rd_addr at E0, the first edge after
  // they are driven; the word must first show after E4
  task automatic measure_read(input int address, input logic [31:0] expected, input string label);
    int found;
    found = -1;
    step();
    rd_en   = 1'b1;
    rd_addr = AW'(address);
    for (int edge_count = 0; edge_count <= LATENCY + 2; edge_count++) begin
      step();
      rd_en = 1'b0;
      @(negedge clk);
      if (found < 0 && rd_data === expected) begin
        found = edge_count;
      end
    end
    reads_measured++;
    if (found != LATENCY) begin
      $display("BENCH FAIL BANKS=%0d READ_PORT=%0d %s address 0x%0h: read latency %0d cycles, expected %0d (data 0x%08h, want 0x%08h)",
               BANKS, READ_PORT, label, address, found, LATENCY, rd_data, expected);
      errors++;
    end
  endtask

  task automatic expect_data(input logic [31:0] expected, input string label);
    if (rd_data !== expected) begin
      $display("BENCH FAIL BANKS=%0d READ_PORT=%0d %s: rd_data 0x%08h, expected 0x%08h",
               BANKS, READ_PORT, label, rd_data, expected);
      errors++;
    end
  endtask

  logic [31:0] mirror [0:WORDS-1];
  logic        pipe_valid [0:LATENCY];
  logic [31:0] pipe_data [0:LATENCY];
  int          pipe_checked = 0;

  // reference: a read taken at E0 returns the mirror's word after E4
  always @(posedge clk) begin
    if (wr_en) begin
      mirror[wr_addr] <= wr_data;
    end
    pipe_valid[0] <= rd_en && !(READ_PORT == 0 && wr_en);
    pipe_data[0]  <= mirror[rd_addr];
    for (int k = 1; k <= LATENCY; k++) begin
      pipe_valid[k] <= pipe_valid[k-1];
      pipe_data[k]  <= pipe_data[k-1];
    end
  end

  always @(negedge clk) begin
    if (rst_n && pipe_valid[LATENCY] === 1'b1) begin
      pipe_checked++;
      if (rd_data !== pipe_data[LATENCY]) begin
        $display("BENCH FAIL BANKS=%0d READ_PORT=%0d: word 0x%08h after edge %0d of a read, expected 0x%08h",
                 BANKS, READ_PORT, rd_data, LATENCY, pipe_data[LATENCY]);
        errors++;
      end
    end
  end

  initial begin
    int address;
    int bank_words;
    int previous;
    logic [31:0] held;

    bank_words = 256;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    // fill
    for (int a = 0; a < WORDS; a++) begin
      step();
      wr_en   = 1'b1;
      wr_addr = AW'(a);
      wr_data = pattern(a, 0);
    end
    step();
    wr_en = 1'b0;
    repeat (4) step();

    // latency of every bank, near and far words
    previous = WORDS - 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < 6; word++) begin
        case (word)
          0: address = bank * bank_words;
          1: address = bank * bank_words + bank_words - 1;
          2: address = bank * bank_words + 1;
          3: address = bank * bank_words + bank_words - 2;
          default: address = bank * bank_words + ($urandom % bank_words);
        endcase
        if (address == previous) begin
          address = address ^ 1;
        end
        measure_read(address, pattern(address, 0), $sformatf("bank %0d", bank));
        previous = address;
      end
    end

    // data holds until the next read
    held = rd_data;
    repeat (12) step();
    @(negedge clk);
    expect_data(held, "hold after read");

    // back-to-back reads alternating between far banks
    for (int i = 0; i < 4 * BANKS + 8; i++) begin
      step();
      rd_en   = 1'b1;
      address = ((i % BANKS) * bank_words + ((i * 37) % bank_words)) ^ ((i & 1) ? (BANKS - 1) * bank_words : 0);
      rd_addr = AW'(address);
    end
    step();
    rd_en = 1'b0;
    repeat (LATENCY + 2) step();

    // rewrite and read back after one idle cycle
    for (int bank = 0; bank < BANKS; bank++) begin
      address = bank * bank_words + 17;
      write_word(address, pattern(address, 1));
      measure_read(address, pattern(address, 1), $sformatf("bank %0d after write", bank));
    end

    // read in the cycle right after a write to the same word
    for (int bank = 0; bank < BANKS; bank++) begin
      address = bank * bank_words + 200;
      step();
      wr_en   = 1'b1;
      wr_addr = AW'(address);
      wr_data = pattern(address, 3);
      step();
      wr_en   = 1'b0;
      rd_en   = 1'b1;
      rd_addr = AW'(address);
      step();
      rd_en   = 1'b0;
      repeat (LATENCY + 1) step();
      @(negedge clk);
      expect_data(pattern(address, 3), $sformatf("bank %0d read right after a write", bank));
    end

    // read and write in one cycle on a single-port buffer: the write wins
    if (READ_PORT == 0) begin
      address = 5;
      measure_read(address, pattern(address, 0), "before collision");
      held = rd_data;
      step();
      wr_en   = 1'b1;
      wr_addr = AW'(address + 1);
      wr_data = pattern(address + 1, 2);
      rd_en   = 1'b1;
      rd_addr = AW'(address + 2);
      step();
      wr_en = 1'b0;
      rd_en = 1'b0;
      repeat (LATENCY + 2) step();
      @(negedge clk);
      expect_data(held, "read dropped in a write cycle");
      measure_read(address + 1, pattern(address + 1, 2), "write done in a read cycle");
    end

    repeat (4) @(posedge clk);
    $display("BANKS=%0d READ_PORT=%0d: %0d single reads measured against %0d cycles, %0d reads checked in all",
             BANKS, READ_PORT, reads_measured, LATENCY, pipe_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
