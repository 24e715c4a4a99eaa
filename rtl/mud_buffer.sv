module mud_buffer #(
    parameter int BANKS = 1,
    parameter int READ_PORT = 1,
    localparam int AW = 8 + $clog2(BANKS)
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          wr_en,
    input  logic [AW-1:0] wr_addr,
    input  logic [31:0]   wr_data,
    input  logic          rd_en,
    input  logic [AW-1:0] rd_addr,
    output logic [31:0]   rd_data
);

    localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

    logic                 write_en_q;
    logic [AW-1:0]        write_addr_q;
    logic [31:0]          write_data_q;
    logic                 read_en_q;
    logic [AW-1:0]        read_addr_q;
    logic [BANK_BITS-1:0] write_bank;
    logic [BANK_BITS-1:0] read_bank;
    logic                 read_go;
    logic                 macro_read_valid;
    logic                 select_valid;
    logic [31:0]          bank_data [BANKS];
    logic [31:0]          selected_data;
    logic                 near_valid;
    logic [31:0]          near_data;

    // address flops at the consumer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en_q <= 1'b0;
            read_en_q <= 1'b0;
        end else begin
            write_en_q <= wr_en;
            read_en_q <= rd_en;
        end
    end

    always_ff @(posedge clk) begin
        write_addr_q <= wr_addr;
        write_data_q <= wr_data;
        read_addr_q <= rd_addr;
    end

    if (BANKS > 1) begin : g_bank_select
        assign write_bank = write_addr_q[AW-1:8];
        assign read_bank = read_addr_q[AW-1:8];
    end else begin : g_single_bank
        assign write_bank = 1'b0;
        assign read_bank = 1'b0;
    end

    // with one port, a write takes the cycle and the read is dropped
    if (READ_PORT == 0) begin : g_read_go_shared
        assign read_go = read_en_q & ~write_en_q;
    end else begin : g_read_go_separate
        assign read_go = read_en_q;
    end

    // banks with their pin registers
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic        port0_en;
        logic        port0_we;
        logic [7:0]  port0_addr;
        logic [31:0] port0_wdata;
        logic        port1_en;
        logic [7:0]  port1_addr;
        // verilator lint_off UNUSEDSIGNAL
        logic [31:0] port0_rdata;
        logic [31:0] port1_rdata;
        // verilator lint_on UNUSEDSIGNAL
        logic        write_here;
        logic        read_here;

        assign write_here = write_en_q & (write_bank == BANK_BITS'(b));
        assign read_here = read_go & (read_bank == BANK_BITS'(b));

        if (READ_PORT == 0) begin : g_port0_read
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    port0_en <= 1'b0;
                    port0_we <= 1'b0;
                end else begin
                    port0_en <= write_here | read_here;
                    port0_we <= write_here;
                end
            end

            always_ff @(posedge clk) begin
                port0_addr <= write_en_q ? write_addr_q[7:0] : read_addr_q[7:0];
                port0_wdata <= write_data_q;
            end

            assign port1_en = 1'b0;
            assign port1_addr = 8'd0;
            assign bank_data[b] = port0_rdata;
        end else begin : g_port1_read
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    port0_en <= 1'b0;
                    port0_we <= 1'b0;
                    port1_en <= 1'b0;
                end else begin
                    port0_en <= write_here;
                    port0_we <= write_here;
                    port1_en <= read_here;
                end
            end

            always_ff @(posedge clk) begin
                port0_addr <= write_addr_q[7:0];
                port0_wdata <= write_data_q;
                port1_addr <= read_addr_q[7:0];
            end

            assign bank_data[b] = port1_rdata;
        end

        mud_sram_256x32 u_bank (
            .clk      (clk),
            .p0_en    (port0_en),
            .p0_we    (port0_we),
            .p0_addr  (port0_addr),
            .p0_wdata (port0_wdata),
            .p0_rdata (port0_rdata),
            .p1_en    (port1_en),
            .p1_addr  (port1_addr),
            .p1_rdata (port1_rdata)
        );
    end

    // read tracking beside the macros
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_read_valid <= 1'b0;
            select_valid <= 1'b0;
            near_valid <= 1'b0;
        end else begin
            macro_read_valid <= read_go;
            select_valid <= macro_read_valid;
            near_valid <= select_valid;
        end
    end

    if (BANKS > 1) begin : g_data_select
        logic [BANK_BITS-1:0] macro_read_bank;
        logic [BANK_BITS-1:0] select_bank;

        always_ff @(posedge clk) begin
            macro_read_bank <= read_bank;
            select_bank <= macro_read_bank;
        end

        assign selected_data = bank_data[select_bank];
    end else begin : g_data_single
        assign selected_data = bank_data[0];
    end

    // macro data is valid only after the falling edge; it is taken in every cycle, with no enable ahead of
    // the flop, and rd_data keeps only the cycle of a read
    always_ff @(posedge clk) begin
        near_data <= selected_data;
    end

    always_ff @(posedge clk) begin
        if (near_valid) begin
            rd_data <= near_data;
        end
    end

endmodule
