// ----------------------------------------------------------------------------
// lka_fitter_divider.sv
// Radix-2 SRT divider with carry-save remainder
// ----------------------------------------------------------------------------

module lka_fitter_divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [47:0] dividend,
    input  logic [39:0] divisor,
    input  logic [4:0]  quotient_bits,
    output logic        done,
    output logic [23:0] quotient
);

    typedef enum logic [1:0] {
        DIV_IDLE,
        DIV_NORMALIZE,
        DIV_ITERATE,
        DIV_RESOLVE
    } div_phase_t;

    div_phase_t  phase;
    logic [4:0]  count;
    logic [1:0]  chunk;

    logic [39:0] d_in;
    logic [4:0]  q_bits;
    logic [63:0] x_aligned;
    logic        x_overflow;
    logic [5:0]  shift;
    logic [39:0] d_norm;
    logic [42:0] rem_sum;
    logic [42:0] rem_carry;
    logic [23:0] low_bits;
    logic [23:0] q_plain;
    logic [23:0] q_less;
    logic        sign_carry;
    logic        sat_borrow;

    logic [71:0] x_shifted;
    logic [63:0] x_norm;
    logic [42:0] y_sum;
    logic [42:0] y_carry;
    logic [3:0]  estimate;
    logic        digit_plus;
    logic        digit_minus;
    logic [42:0] subtrahend;
    // Only the carry or borrow out of these chunk sums is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] sign_chunk0;
    logic [16:0] sign_chunk1;
    logic [10:0] sign_chunk2;
    logic [16:0] sat_chunk0;
    logic [16:0] sat_chunk1;
    logic [8:0]  sat_chunk2;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        saturated;
    logic [23:0] all_ones;

    function automatic logic [5:0] leading_zeros(input logic [39:0] value);
        logic [5:0] zeros;
        zeros = 6'd40;
        for (int i = 0; i < 40; i++) begin
            if (value[i]) begin
                zeros = 6'(39 - i);
            end
        end
        return zeros;
    endfunction

    // Sequencing
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= DIV_IDLE;
            count <= '0;
            chunk <= '0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                DIV_IDLE: begin
                    if (start) begin
                        phase <= DIV_NORMALIZE;
                    end
                end
                DIV_NORMALIZE: begin
                    phase <= DIV_ITERATE;
                    count <= q_bits;
                end
                DIV_ITERATE: begin
                    count <= count - 5'd1;
                    if (count == 5'd1) begin
                        phase <= DIV_RESOLVE;
                        chunk <= 2'd0;
                    end
                end
                DIV_RESOLVE: begin
                    chunk <= chunk + 2'd1;
                    if (chunk == 2'd2) begin
                        phase <= DIV_IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    phase <= DIV_IDLE;
                end
            endcase
        end
    end

    // Align the dividend as if for 24 quotient bits, and find the shift
    // that brings the divisor's leading one to bit 39
    assign x_shifted = {24'b0, dividend} << (5'd24 - quotient_bits);

    always_ff @(posedge clk) begin
        if (phase == DIV_IDLE && start) begin
            d_in       <= divisor;
            q_bits     <= quotient_bits;
            x_aligned  <= x_shifted[63:0];
            x_overflow <= |x_shifted[71:64];
            shift      <= leading_zeros(divisor);
        end
    end

    assign x_norm = x_aligned << shift;

    // Quotient digit from the top four bits of the doubled remainder
    assign y_sum       = {rem_sum[41:0], low_bits[23]};
    assign y_carry     = {rem_carry[41:0], 1'b0};
    assign estimate    = y_sum[42:39] + y_carry[42:39];
    assign digit_plus  = ~estimate[3];
    assign digit_minus = estimate[3] & (estimate != 4'b1111);
    assign subtrahend  = digit_plus ? ~{3'b000, d_norm} : (digit_minus ? {3'b000, d_norm} : '0);

    always_ff @(posedge clk) begin
        if (phase == DIV_NORMALIZE) begin
            d_norm    <= d_in << shift;
            rem_sum   <= {3'b000, x_norm[63:24]};
            rem_carry <= '0;
            low_bits  <= x_norm[23:0];
            q_plain   <= '0;
            q_less    <= '1;
        end else if (phase == DIV_ITERATE) begin
            rem_sum   <= y_sum ^ y_carry ^ subtrahend;
            rem_carry <= {((y_sum[41:0] & y_carry[41:0]) | (y_sum[41:0] & subtrahend[41:0]) | (y_carry[41:0] & subtrahend[41:0])), digit_plus};
            low_bits  <= {low_bits[22:0], 1'b0};

            // On-the-fly conversion of the signed digits
            if (digit_plus) begin
                q_plain <= {q_plain[22:0], 1'b1};
                q_less  <= {q_plain[22:0], 1'b0};
            end else if (digit_minus) begin
                q_plain <= {q_less[22:0], 1'b1};
                q_less  <= {q_less[22:0], 1'b0};
            end else begin
                q_plain <= {q_plain[22:0], 1'b0};
                q_less  <= {q_less[22:0], 1'b1};
            end
        end
    end

    // Remainder sign and saturation test, 16 bits a cycle. The saturation
    // test compares dividend >> quotient_bits with the divisor.
    assign sign_chunk0 = {1'b0, rem_sum[15:0]} + {1'b0, rem_carry[15:0]};
    assign sign_chunk1 = {1'b0, rem_sum[31:16]} + {1'b0, rem_carry[31:16]} + 17'(sign_carry);
    assign sign_chunk2 = rem_sum[42:32] + rem_carry[42:32] + 11'(sign_carry);
    assign sat_chunk0  = {1'b0, x_aligned[39:24]} - {1'b0, d_in[15:0]};
    assign sat_chunk1  = {1'b0, x_aligned[55:40]} - {1'b0, d_in[31:16]} - 17'(sat_borrow);
    assign sat_chunk2  = {1'b0, x_aligned[63:56]} - {1'b0, d_in[39:32]} - 9'(sat_borrow);
    // A quotient that does not fit, or a divisor of 0, reads all ones
    assign saturated   = x_overflow | ~sat_chunk2[8];
    assign all_ones    = ~(24'hFF_FFFF << q_bits);

    always_ff @(posedge clk) begin
        if (phase == DIV_RESOLVE) begin
            case (chunk)
                2'd0: begin
                    sign_carry <= sign_chunk0[16];
                    sat_borrow <= sat_chunk0[16];
                end
                2'd1: begin
                    sign_carry <= sign_chunk1[16];
                    sat_borrow <= sat_chunk1[16];
                end
                default: begin
                    if (saturated) begin
                        quotient <= all_ones;
                    end else if (sign_chunk2[10]) begin
                        quotient <= q_less;
                    end else begin
                        quotient <= q_plain;
                    end
                end
            endcase
        end
    end

endmodule
