module mud_symbol_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_data,
    input  logic [5:0]  in_user,
    input  logic        in_last,
    output logic [31:0] m_axis_symbol_tdata,
    output logic        m_axis_symbol_tvalid,
    input  logic        m_axis_symbol_tready,
    output logic        m_axis_symbol_tlast,
    output logic [5:0]  m_axis_symbol_tuser
);

    localparam int DEPTH = 32;

    logic [38:0] storage [DEPTH];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [5:0]  count;
    logic        push;
    logic        pop;
    logic [38:0] head;

    assign in_ready = (count != 6'(DEPTH));
    assign push = in_valid & in_ready;

    // the output register reloads when it is empty or its word is taken
    assign pop = (count != 6'd0) & (~m_axis_symbol_tvalid | m_axis_symbol_tready);
    assign head = storage[read_pointer];

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= {in_last, in_user, in_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            count <= count + 6'(push) - 6'(pop);
        end
    end

    // port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_symbol_tvalid <= 1'b0;
            m_axis_symbol_tdata <= '0;
            m_axis_symbol_tuser <= '0;
            m_axis_symbol_tlast <= 1'b0;
        end else if (pop) begin
            m_axis_symbol_tvalid <= 1'b1;
            m_axis_symbol_tdata <= head[31:0];
            m_axis_symbol_tuser <= head[37:32];
            m_axis_symbol_tlast <= head[38];
        end else if (m_axis_symbol_tready) begin
            m_axis_symbol_tvalid <= 1'b0;
        end
    end

endmodule
