module mud_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [8:0]  sample_i,
    input  logic [8:0]  sample_q,
    input  logic [11:0] tap_i,
    input  logic [11:0] tap_q,
    input  logic        first,
    input  logic        last,
    output logic [25:0] result_i,
    output logic [25:0] result_q
);

    localparam int WIDTH = 26;
    localparam int DIGITS = 5;
    localparam int ROWS = 2 * DIGITS + 1;

    // each of the two products in a sum adds -2^12 per digit row, from the sign trick below
    localparam int ROW_OFFSET = 4096 * 341 * 2;
    localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-ROW_OFFSET);
    localparam int PRODUCT_TOP = 21;

    typedef logic [WIDTH-1:0] row_t;

    logic [8:0]  operand_i;
    logic [8:0]  operand_q;
    logic [11:0] coefficient_i;
    logic [11:0] coefficient_q;
    logic        first_operand;
    logic        last_operand;
    row_t [1:0]  real_rows;
    row_t [1:0]  imag_rows;
    logic [PRODUCT_TOP:0] real_sum_low;
    logic [PRODUCT_TOP:0] imag_sum_low;
    row_t        real_sum;
    row_t        real_carry;
    row_t        imag_sum;
    row_t        imag_carry;
    logic        last_product;
    row_t        accumulator_i;
    row_t        accumulator_q;
    row_t        sum_i;
    row_t        sum_q;

    // radix-4 booth digit of the sample operand
    function automatic logic [2:0] booth_digit(input logic [8:0] value, input int index);
        logic [10:0] extended;
        logic        low;
        logic        middle;
        logic        high;
        extended = {value[8], value, 1'b0};
        low = extended[2 * index];
        middle = extended[2 * index + 1];
        high = extended[2 * index + 2];
        booth_digit[0] = low ^ middle;
        booth_digit[1] = (high & ~middle & ~low) | (~high & middle & low);
        booth_digit[2] = high;
    endfunction

    // one partial product row {~sign, bits} at its weight
    function automatic row_t booth_row(input logic [2:0] digit, input logic [11:0] multiplicand,
                                       input logic invert, input int index);
        logic [12:0] magnitude;
        logic [12:0] signed_row;
        row_t        placed;
        magnitude = digit[0] ? {multiplicand[11], multiplicand} :
                    digit[1] ? {multiplicand, 1'b0} : 13'd0;
        signed_row = (digit[2] ^ invert) ? ~magnitude : magnitude;
        placed = row_t'({~signed_row[12], signed_row[11:0]});
        booth_row = placed << (2 * index);
    endfunction

    // negate bits of both products, added as two-bit counts at each digit weight
    function automatic row_t negate_row(input logic [DIGITS-1:0] first_negate,
                                        input logic [DIGITS-1:0] second_negate);
        row_t counts;
        counts = OFFSET;
        for (int i = 0; i < DIGITS; i++) begin
            counts[2 * i] = first_negate[i] ^ second_negate[i];
            counts[2 * i + 1] = first_negate[i] & second_negate[i];
        end
        negate_row = counts;
    endfunction

    function automatic row_t csa_sum(input row_t a, input row_t b, input row_t c);
        csa_sum = a ^ b ^ c;
    endfunction

    function automatic row_t csa_carry(input row_t a, input row_t b, input row_t c);
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // eleven rows to two in five carry-save levels
    function automatic row_t [1:0] compress(input row_t [ROWS-1:0] rows);
        row_t [7:0] level1;
        row_t [5:0] level2;
        row_t [3:0] level3;
        row_t [2:0] level4;
        level1[0] = csa_sum(rows[0], rows[1], rows[2]);
        level1[1] = csa_carry(rows[0], rows[1], rows[2]);
        level1[2] = csa_sum(rows[3], rows[4], rows[5]);
        level1[3] = csa_carry(rows[3], rows[4], rows[5]);
        level1[4] = csa_sum(rows[6], rows[7], rows[8]);
        level1[5] = csa_carry(rows[6], rows[7], rows[8]);
        level1[6] = rows[9];
        level1[7] = rows[10];
        level2[0] = csa_sum(level1[0], level1[1], level1[2]);
        level2[1] = csa_carry(level1[0], level1[1], level1[2]);
        level2[2] = csa_sum(level1[3], level1[4], level1[5]);
        level2[3] = csa_carry(level1[3], level1[4], level1[5]);
        level2[4] = level1[6];
        level2[5] = level1[7];
        level3[0] = csa_sum(level2[0], level2[1], level2[2]);
        level3[1] = csa_carry(level2[0], level2[1], level2[2]);
        level3[2] = csa_sum(level2[3], level2[4], level2[5]);
        level3[3] = csa_carry(level2[3], level2[4], level2[5]);
        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        compress[0] = csa_sum(level4[0], level4[1], level4[2]);
        compress[1] = csa_carry(level4[0], level4[1], level4[2]);
    endfunction

    // rows of a*b + c*d, with the second product negated on request
    function automatic row_t [1:0] complex_part(input logic [8:0] a, input logic [11:0] b,
                                                 input logic [8:0] c, input logic [11:0] d,
                                                 input logic negate_second);
        row_t [ROWS-1:0]   rows;
        logic [DIGITS-1:0] first_negate;
        logic [DIGITS-1:0] second_negate;
        logic [2:0]        digit;
        for (int i = 0; i < DIGITS; i++) begin
            digit = booth_digit(a, i);
            rows[i] = booth_row(digit, b, 1'b0, i);
            first_negate[i] = digit[2];
            digit = booth_digit(c, i);
            rows[DIGITS + i] = booth_row(digit, d, negate_second, i);
            second_negate[i] = digit[2] ^ negate_second;
        end
        rows[ROWS-1] = negate_row(first_negate, second_negate);
        complex_part = compress(rows);
    endfunction

    // kogge-stone adder, because the accumulate loop must close in one cycle at the slow corner
    function automatic row_t prefix_add(input row_t a, input row_t b);
        row_t generate_bits;
        row_t propagate_bits;
        row_t half_sum;
        half_sum = a ^ b;
        generate_bits = a & b;
        propagate_bits = half_sum;
        for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
            for (int i = WIDTH - 1; i >= distance; i--) begin
                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
            end
        end
        prefix_add = half_sum ^ {generate_bits[WIDTH-2:0], 1'b0};
    endfunction

    function automatic row_t accumulate(input row_t previous, input row_t sum_row, input row_t carry_row);
        accumulate = prefix_add(csa_sum(previous, sum_row, carry_row), csa_carry(previous, sum_row, carry_row));
    endfunction

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_operand <= 1'b0;
            last_operand <= 1'b0;
            last_product <= 1'b0;
        end else begin
            first_operand <= first;
            last_operand <= last;
            last_product <= last_operand;
        end
    end

    // operands
    always_ff @(posedge clk) begin
        operand_i <= sample_i;
        operand_q <= sample_q;
        coefficient_i <= tap_i;
        coefficient_q <= tap_q;
    end

    // products in carry-save form
    assign real_rows = complex_part(operand_i, coefficient_i, operand_q, coefficient_q, 1'b1);
    assign imag_rows = complex_part(operand_i, coefficient_q, operand_q, coefficient_i, 1'b0);

    // above bit 21 the sum row holds only the offset row's constant ones, so those bits are wired from the
    // compressor and not registered; a register there starts unknown and has no partner in the netlist
    always_ff @(posedge clk) begin
        real_carry <= real_rows[1];
        imag_carry <= imag_rows[1];
        real_sum_low <= real_rows[0][PRODUCT_TOP:0];
        imag_sum_low <= imag_rows[0][PRODUCT_TOP:0];
    end

    assign real_sum = {real_rows[0][WIDTH-1:PRODUCT_TOP+1], real_sum_low};
    assign imag_sum = {imag_rows[0][WIDTH-1:PRODUCT_TOP+1], imag_sum_low};

    // accumulate
    assign sum_i = accumulate(accumulator_i, real_sum, real_carry);
    assign sum_q = accumulate(accumulator_q, imag_sum, imag_carry);

    // the register holds the sum already cleared for the next accumulation, which puts the clear at the
    // end of the loop instead of in front of the adder, and the result is taken from the sum before it
    always_ff @(posedge clk) begin
        accumulator_i <= first_operand ? '0 : sum_i;
        accumulator_q <= first_operand ? '0 : sum_q;
    end

    always_ff @(posedge clk) begin
        if (last_product) begin
            result_i <= sum_i;
            result_q <= sum_q;
        end
    end

endmodule
