// ----------------------------------------------------------------------------
// lka_fitter_mac.sv
// Pipelined multiply-add of the curve fitter
// ----------------------------------------------------------------------------

module lka_fitter_mac (
    input  logic        clk,
    input  logic        start,

    // signed multiplicand, unsigned multiplier, signed addend
    input  logic [36:0] multiplicand,
    input  logic [19:0] multiplier,
    input  logic [47:0] addend,
    input  logic        negate_addend,
    input  logic        negate_product,
    output logic [47:0] result
);

    localparam int ROWS = 13;

    logic [36:0] a_q;
    logic [19:0] b_q;
    logic [47:0] c_q;
    logic        negate_addend_q;
    logic        negate_product_q;

    logic [47:0] a_wide;
    logic [22:0] b_coded;
    logic [47:0] rows     [ROWS];
    logic [47:0] level1   [9];
    logic [47:0] level2   [6];
    logic [47:0] level3   [4];
    logic [47:0] stage1_q [4];
    logic [47:0] level4   [3];
    logic [47:0] final_sum;
    logic [47:0] final_carry;
    logic [16:0] chunk0;
    logic [16:0] chunk1;
    logic [15:0] chunk2;
    logic [16:0] chunk0_q;
    logic [16:0] chunk1_q;
    logic [15:0] chunk2_q;
    logic        carry_into2;

    function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // Operand registers
    always_ff @(posedge clk) begin
        if (start) begin
            a_q              <= multiplicand;
            b_q              <= multiplier;
            c_q              <= addend;
            negate_addend_q  <= negate_addend;
            negate_product_q <= negate_product;
        end
    end

    // Radix-4 Booth rows
    assign a_wide  = {{11{a_q[36]}}, a_q};
    assign b_coded = {2'b00, b_q, 1'b0};

    always_comb begin
        logic [2:0]  triplet;
        logic        single;
        logic        double;
        logic        negative;
        logic [47:0] magnitude;
        logic [47:0] correction;

        correction = '0;
        for (int i = 0; i < 11; i++) begin
            triplet   = b_coded[2*i +: 3];
            single    = triplet[1] ^ triplet[0];
            double    = (triplet == 3'b011) || (triplet == 3'b100);
            negative  = triplet[2] ^ negate_product_q;
            magnitude = single ? a_wide : (double ? {a_wide[46:0], 1'b0} : '0);
            rows[i]   = (magnitude ^ {48{negative}}) << (2 * i);
            correction[2*i] = negative;
        end

        // The +1 of a negated addend rides in bit 0 of Booth row 1, which
        // its shift leaves empty.
        rows[1][0] = negate_addend_q;
        rows[11]   = correction;
        rows[12]   = c_q ^ {48{negate_addend_q}};
    end

    // Carry-save tree, 13 rows to 4
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            level1[2*i]   = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
            level1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
        end
        level1[8] = rows[12];

        for (int i = 0; i < 3; i++) begin
            level2[2*i]   = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
            level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
        end

        for (int i = 0; i < 2; i++) begin
            level3[2*i]   = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
            level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
        end
    end

    always_ff @(posedge clk) begin
        stage1_q <= level3;
    end

    // Carry-save tree, 4 rows to 2, then 16-bit chunk adds
    always_comb begin
        level4[0]   = csa_sum(stage1_q[0], stage1_q[1], stage1_q[2]);
        level4[1]   = csa_carry(stage1_q[0], stage1_q[1], stage1_q[2]);
        level4[2]   = stage1_q[3];
        final_sum   = csa_sum(level4[0], level4[1], level4[2]);
        final_carry = csa_carry(level4[0], level4[1], level4[2]);
    end

    assign chunk0 = {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]};
    assign chunk1 = {1'b0, final_sum[31:16]} + {1'b0, final_carry[31:16]};
    assign chunk2 = final_sum[47:32] + final_carry[47:32];

    always_ff @(posedge clk) begin
        chunk0_q <= chunk0;
        chunk1_q <= chunk1;
        chunk2_q <= chunk2;
    end

    // Chunk carries, result four cycles after start
    assign carry_into2 = chunk1_q[16] | (chunk0_q[16] & (&chunk1_q[15:0]));

    always_ff @(posedge clk) begin
        result[15:0]  <= chunk0_q[15:0];
        result[31:16] <= chunk1_q[15:0] + 16'(chunk0_q[16]);
        result[47:32] <= chunk2_q + 16'(carry_into2);
    end

endmodule
