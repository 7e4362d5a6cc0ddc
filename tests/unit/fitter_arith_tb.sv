// ----------------------------------------------------------------------------
// fitter_arith_tb.sv
// Random checks of the fitter multiply-add and divider
// ----------------------------------------------------------------------------

module fitter_arith_tb;

    logic        clk;
    logic        rst;

    logic        mac_start;
    logic [36:0] mac_a;
    logic [19:0] mac_b;
    logic [47:0] mac_c;
    logic        mac_negate_addend;
    logic        mac_negate_product;
    logic [47:0] mac_result;

    logic        div_start;
    logic [47:0] div_dividend;
    logic [39:0] div_divisor;
    logic [4:0]  div_bits;
    logic        div_done;
    logic [23:0] div_quotient;

    int          errors;
    int          mac_checks;
    int          div_checks;
    longint      expected_queue [$];

    lka_fitter_mac u_mac (
        .clk            (clk),
        .start          (mac_start),
        .multiplicand   (mac_a),
        .multiplier     (mac_b),
        .addend         (mac_c),
        .negate_addend  (mac_negate_addend),
        .negate_product (mac_negate_product),
        .result         (mac_result)
    );

    lka_fitter_divider u_divider (
        .clk           (clk),
        .rst           (rst),
        .start         (div_start),
        .dividend      (div_dividend),
        .divisor       (div_divisor),
        .quotient_bits (div_bits),
        .done          (div_done),
        .quotient      (div_quotient)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------------

    function automatic longint mac_model(longint a, longint b, longint c, bit negate_addend, bit negate_product);
        longint sum;
        sum = (negate_addend ? -c : c) + (negate_product ? -(a * b) : a * b);
        return sum & 64'hFFFF_FFFF_FFFF;
    endfunction

    function automatic longint div_model(longint x, longint d, int bits);
        longint limit;
        limit = (64'sd1 <<< bits) - 1;
        if (d == 0) begin
            return limit;
        end
        if (x / d > limit) begin
            return limit;
        end
        return x / d;
    endfunction

    // ------------------------------------------------------------------------
    // Multiply-add: one operation a cycle, results checked four cycles later
    // ------------------------------------------------------------------------

    task automatic mac_run(int count);
        longint a;
        longint b;
        longint c;
        bit     na;
        bit     np;
        for (int i = 0; i < count + 4; i++) begin
            @(negedge clk);
            if (i >= 4) begin
                longint want;
                want = expected_queue.pop_front();
                if (longint'(mac_result) != want) begin
                    errors++;
                    if (errors < 10) $display("MAC mismatch: got %h want %h", mac_result, want);
                end
                mac_checks++;
            end
            if (i < count) begin
                case ($urandom_range(0, 3))
                    0: a = longint'($signed(37'($urandom()) ^ (37'($urandom()) << 32)));
                    1: a = longint'($urandom_range(0, 65535));
                    2: a = -longint'($urandom_range(0, 1 << 23));
                    default: a = (i % 2 == 1) ? -64'sd68719476736 : 64'sd68719476735;
                endcase
                case ($urandom_range(0, 2))
                    0: b = longint'($urandom()) & 64'hF_FFFF;
                    1: b = longint'($urandom_range(0, 3));
                    default: b = 64'hF_FFFF;
                endcase
                // Small signed operands give carries through whole chunks
                case ($urandom_range(0, 2))
                    0: c = longint'($signed({$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFF) <<< 16) >>> 16;
                    1: c = longint'($urandom_range(0, 2000)) - 1000;
                    default: c = 0;
                endcase
                if ($urandom_range(0, 2) == 0) begin
                    a = longint'($urandom_range(0, 200)) - 100;
                    b = longint'($urandom_range(0, 100));
                end
                na = 1'($urandom());
                np = 1'($urandom());
                mac_start          = 1'b1;
                mac_a              = 37'(a);
                mac_b              = 20'(b);
                mac_c              = 48'(c);
                mac_negate_addend  = na;
                mac_negate_product = np;
                expected_queue.push_back(mac_model(a, b, c, na, np));
            end else begin
                mac_start = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------

    task automatic div_one(longint x, longint d, int bits);
        longint want;
        int     cycles;
        @(negedge clk);
        div_start    = 1'b1;
        div_dividend = 48'(x);
        div_divisor  = 40'(d);
        div_bits     = 5'(bits);
        @(negedge clk);
        div_start = 1'b0;
        cycles    = 1;
        while (!div_done) begin
            @(negedge clk);
            cycles++;
        end
        want = div_model(x, d, bits);
        if (longint'(div_quotient) != want || cycles != bits + 5) begin
            errors++;
            if (errors < 10) $display("DIV mismatch: %0d / %0d (%0d bits) got %0d want %0d in %0d cycles", x, d, bits, div_quotient, want, cycles);
        end
        div_checks++;
    endtask

    task automatic div_run(int count);
        int     widths [5] = '{16, 16, 23, 24, 18};
        int     bits;
        longint x;
        longint d;
        for (int i = 0; i < count; i++) begin
            bits = widths[$urandom_range(0, 4)];
            x    = longint'({$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFF) >> $urandom_range(0, 47);
            d    = longint'({$urandom(), $urandom()} & 64'hFF_FFFF_FFFF) >> $urandom_range(0, 40);
            case ($urandom_range(0, 3))
                0: x = d * longint'($urandom_range(0, (1 << bits) - 1)) + longint'($urandom_range(0, 1)) * (d - 1);
                1: x = d * ((64'sd1 <<< bits) - 1) + d - longint'($urandom_range(0, 1));
                default: ;
            endcase
            div_one(x & 64'hFFFF_FFFF_FFFF, d, bits);
        end
    endtask

    initial begin
        errors             = 0;
        mac_checks         = 0;
        div_checks         = 0;
        rst                = 1'b1;
        mac_start          = 1'b0;
        mac_a              = '0;
        mac_b              = '0;
        mac_c              = '0;
        mac_negate_addend  = 1'b0;
        mac_negate_product = 1'b0;
        div_start          = 1'b0;
        div_dividend       = '0;
        div_divisor        = '0;
        div_bits           = '0;
        repeat (3) @(negedge clk);
        rst = 1'b0;

        mac_run(20000);

        // Edge cases of the divider
        div_one(0, 1, 16);
        div_one(64'hFFFF_FFFF_FFFF, 1, 24);
        div_one(5, 0, 23);
        div_one(65535 * 32400, 32400, 16);
        div_one(65536 * 32400 - 1, 32400, 16);
        div_one(65536 * 32400, 32400, 16);
        div_one(64'hFF_FFFF_FFFF, 64'hFF_FFFF_FFFF, 24);
        div_one(64'h80_0000_0000, 64'h80_0000_0001, 24);
        div_one(3, 2, 18);
        div_run(20000);

        $display("%0d multiply-add and %0d divider checks, %0d errors", mac_checks, div_checks, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
