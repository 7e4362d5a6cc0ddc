// ----------------------------------------------------------------------------
// lka_fitter.sv
// Curve fitter: history, sums, refit and line evaluation
// ----------------------------------------------------------------------------

module lka_fitter (
    input  logic        clk,
    input  logic        rst,
    input  logic        valid_clear,

    // register values
    input  logic [23:0] default_slope,
    input  logic [17:0] default_intercept,
    input  logic [5:0]  default_qp,
    input  logic [31:0] denom_min,

    // operations from the predictor, fields held from fit_start to fit_done
    input  logic        fit_start,
    input  logic        fit_update,
    input  logic        fit_mean,
    input  logic [4:0]  fit_stream,
    input  logic [1:0]  fit_type,
    input  logic [15:0] fit_x,
    input  logic [31:0] fit_value,
    input  logic [5:0]  fit_qp,
    input  logic [14:0] fit_blocks,
    output logic        fit_done,
    output logic [15:0] fit_mean_x,

    // line evaluation, one request every other cycle at most
    input  logic        eval_valid,
    input  logic [1:0]  eval_type,
    input  logic [15:0] eval_x,
    input  logic [14:0] eval_blocks,
    output logic        size_valid,
    output logic [31:0] size,

    // BIST
    input  logic        bist_sel_history0,
    input  logic        bist_sel_history1,
    input  logic        bist_sel_history2,
    input  logic        bist_sel_history3,
    input  logic        bist_sel_sums,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic        bist_fail_history0,
    output logic        bist_fail_history1,
    output logic        bist_fail_history2,
    output logic        bist_fail_history3,
    output logic        bist_fail_sums
);

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // A memory read requested in step s is in the wrapper's read register in
    // step s + 3. A multiply-add started in step s lands in its destination
    // register at the end of step s + 4. Wait steps hold until the divider
    // is done.
    localparam logic [6:0] UP_READ_SUMS     = 7'd0;
    localparam logic [6:0] UP_TAKE_SUMS     = 7'd3;
    localparam logic [6:0] UP_READ_PAIR     = 7'd4;
    localparam logic [6:0] UP_START_Y       = 7'd5;
    localparam logic [6:0] UP_TAKE_PAIR     = 7'd7;
    localparam logic [6:0] UP_SUM_X         = 7'd8;
    localparam logic [6:0] UP_SUM_XX        = 7'd9;
    localparam logic [6:0] UP_TRIM_XY       = 7'd10;
    localparam logic [6:0] UP_DENOM_SCALE   = 7'd14;
    localparam logic [6:0] UP_DENOM         = 7'd19;
    localparam logic [6:0] UP_DENOM_CHECK   = 7'd24;
    localparam logic [6:0] UP_WAIT_Y        = 7'd25;
    localparam logic [6:0] UP_SUM_Y         = 7'd26;
    localparam logic [6:0] UP_SUM_XY        = 7'd27;
    localparam logic [6:0] UP_NUMER_SCALE   = 7'd32;
    localparam logic [6:0] UP_NUMER         = 7'd37;
    localparam logic [6:0] UP_DECIDE        = 7'd42;
    localparam logic [6:0] UP_START_SLOPE   = 7'd47;
    localparam logic [6:0] UP_SIGN_SLOPE    = 7'd48;
    localparam logic [6:0] UP_RESIDUAL      = 7'd53;
    localparam logic [6:0] UP_RESIDUAL_MAG  = 7'd58;
    localparam logic [6:0] UP_START_ICPT    = 7'd63;
    localparam logic [6:0] UP_SIGN_ICPT     = 7'd64;
    localparam logic [6:0] UP_LINE          = 7'd69;
    localparam logic [6:0] UP_FALLBACK      = 7'd70;
    localparam logic [6:0] LD_READ          = 7'd80;
    localparam logic [6:0] LD_TAKE          = 7'd83;
    localparam logic [6:0] LD_FINISH        = 7'd87;

    // Multiply-add destinations
    localparam logic [3:0] DEST_NONE      = 4'd0;
    localparam logic [3:0] DEST_WORK      = 4'd1;
    localparam logic [3:0] DEST_SUM_X     = 4'd2;
    localparam logic [3:0] DEST_SUM_Y     = 4'd3;
    localparam logic [3:0] DEST_SUM_XX    = 4'd4;
    localparam logic [3:0] DEST_SUM_XY    = 4'd5;
    localparam logic [3:0] DEST_DENOM     = 4'd6;
    localparam logic [3:0] DEST_BELOW     = 4'd7;
    localparam logic [3:0] DEST_NUMER     = 4'd8;
    localparam logic [3:0] DEST_SLOPE     = 4'd9;
    localparam logic [3:0] DEST_INTERCEPT = 4'd10;
    localparam logic [3:0] DEST_YHAT      = 4'd11;
    localparam logic [3:0] DEST_SIZE      = 4'd13;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    logic         busy;
    logic [6:0]   step;
    logic         step_hold;
    logic [6:0]   key;

    logic [127:0] key_valid;
    logic         key_was_valid;

    logic [4:0]   pair_count;
    logic [3:0]   pair_head;
    logic [3:0]   pair_index;
    logic         pair_full;
    logic [19:0]  sum_x;
    logic [19:0]  sum_y;
    logic [35:0]  sum_xx;
    logic [35:0]  sum_xy;
    logic [63:0]  history_word;
    logic [15:0]  old_x;
    logic [15:0]  old_y;
    logic [16:0]  delta_x;
    logic [16:0]  pair_x_sum;
    logic [15:0]  pair_y;
    logic [16:0]  delta_y;

    logic [47:0]  work;
    logic [39:0]  denom;
    logic         denom_below;
    logic [47:0]  numer;
    logic [23:0]  slope;
    logic [17:0]  intercept;
    logic         fitted;
    logic [23:0]  slope_limited;
    logic [17:0]  intercept_limited;

    logic [23:0]  line_slope     [4];
    logic [17:0]  line_intercept [4];
    logic [5:0]   line_qp        [4];
    logic [15:0]  yhat;
    logic [30:0]  frame_yhat;
    logic [1:0]   frame_type;
    logic         frame_pending;

    logic         mac_start;
    logic [36:0]  mac_a;
    logic [19:0]  mac_b;
    logic [47:0]  mac_c;
    logic         mac_negate_addend;
    logic         mac_negate_product;
    logic [3:0]   mac_dest;
    logic [1:0]   mac_tag;
    logic [47:0]  mac_result;
    logic [3:0]   dest_pipe   [4];
    logic [1:0]   tag_pipe    [4];
    logic [14:0]  blocks_pipe [4];
    logic [3:0]   dest_out;
    logic [1:0]   tag_out;
    logic [14:0]  blocks_out;

    logic         div_start;
    logic [47:0]  div_dividend;
    logic [39:0]  div_divisor;
    logic [4:0]   div_bits;
    logic         div_done;
    logic [23:0]  div_quotient;
    logic         div_ready;
    logic         div_available;

    logic         sums_ce;
    logic         sums_we;
    logic [7:0]   sums_addr;
    logic [127:0] sums_wdata;
    // Bits 127:121 of a sums word are written zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] sums_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]   history_ce;
    logic         history_we;
    logic [7:0]   history_addr;
    logic [63:0]  history_rdata [4];
    logic [63:0]  pair_rdata;
    logic [31:0]  pair_half;
    logic [63:0]  history_merged;
    logic [1:0]   read_type;
    logic [1:0]   take_type;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    // Quantizer step in units of 1/16. QP above 51 reads entry 51.
    function automatic logic [11:0] qstep(input logic [5:0] qp);
        case (qp)
            6'd0:    return 12'd10;
            6'd1:    return 12'd11;
            6'd2:    return 12'd13;
            6'd3:    return 12'd14;
            6'd4:    return 12'd16;
            6'd5:    return 12'd18;
            6'd6:    return 12'd20;
            6'd7:    return 12'd22;
            6'd8:    return 12'd25;
            6'd9:    return 12'd28;
            6'd10:   return 12'd32;
            6'd11:   return 12'd36;
            6'd12:   return 12'd40;
            6'd13:   return 12'd45;
            6'd14:   return 12'd50;
            6'd15:   return 12'd57;
            6'd16:   return 12'd63;
            6'd17:   return 12'd71;
            6'd18:   return 12'd80;
            6'd19:   return 12'd90;
            6'd20:   return 12'd101;
            6'd21:   return 12'd113;
            6'd22:   return 12'd127;
            6'd23:   return 12'd143;
            6'd24:   return 12'd160;
            6'd25:   return 12'd180;
            6'd26:   return 12'd202;
            6'd27:   return 12'd226;
            6'd28:   return 12'd254;
            6'd29:   return 12'd285;
            6'd30:   return 12'd320;
            6'd31:   return 12'd359;
            6'd32:   return 12'd403;
            6'd33:   return 12'd453;
            6'd34:   return 12'd508;
            6'd35:   return 12'd570;
            6'd36:   return 12'd640;
            6'd37:   return 12'd718;
            6'd38:   return 12'd806;
            6'd39:   return 12'd905;
            6'd40:   return 12'd1016;
            6'd41:   return 12'd1140;
            6'd42:   return 12'd1280;
            6'd43:   return 12'd1437;
            6'd44:   return 12'd1613;
            6'd45:   return 12'd1810;
            6'd46:   return 12'd2032;
            6'd47:   return 12'd2281;
            6'd48:   return 12'd2560;
            6'd49:   return 12'd2874;
            6'd50:   return 12'd3225;
            default: return 12'd3620;
        endcase
    endfunction

    // Inverse step, round(65536 / QSTEP). QP above 51 reads entry 51.
    function automatic logic [12:0] inverse_qstep(input logic [5:0] qp);
        case (qp)
            6'd0:    return 13'd6554;
            6'd1:    return 13'd5958;
            6'd2:    return 13'd5041;
            6'd3:    return 13'd4681;
            6'd4:    return 13'd4096;
            6'd5:    return 13'd3641;
            6'd6:    return 13'd3277;
            6'd7:    return 13'd2979;
            6'd8:    return 13'd2621;
            6'd9:    return 13'd2341;
            6'd10:   return 13'd2048;
            6'd11:   return 13'd1820;
            6'd12:   return 13'd1638;
            6'd13:   return 13'd1456;
            6'd14:   return 13'd1311;
            6'd15:   return 13'd1150;
            6'd16:   return 13'd1040;
            6'd17:   return 13'd923;
            6'd18:   return 13'd819;
            6'd19:   return 13'd728;
            6'd20:   return 13'd649;
            6'd21:   return 13'd580;
            6'd22:   return 13'd516;
            6'd23:   return 13'd458;
            6'd24:   return 13'd410;
            6'd25:   return 13'd364;
            6'd26:   return 13'd324;
            6'd27:   return 13'd290;
            6'd28:   return 13'd258;
            6'd29:   return 13'd230;
            6'd30:   return 13'd205;
            6'd31:   return 13'd183;
            6'd32:   return 13'd163;
            6'd33:   return 13'd145;
            6'd34:   return 13'd129;
            6'd35:   return 13'd115;
            6'd36:   return 13'd102;
            6'd37:   return 13'd91;
            6'd38:   return 13'd81;
            6'd39:   return 13'd72;
            6'd40:   return 13'd65;
            6'd41:   return 13'd57;
            6'd42:   return 13'd51;
            6'd43:   return 13'd46;
            6'd44:   return 13'd41;
            6'd45:   return 13'd36;
            6'd46:   return 13'd32;
            6'd47:   return 13'd29;
            6'd48:   return 13'd26;
            6'd49:   return 13'd23;
            6'd50:   return 13'd20;
            default: return 13'd18;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    assign div_available = div_ready | div_done;
    assign fitted        = (pair_count >= 5'd2) & ~denom_below & (denom != '0);
    assign read_type     = 2'(step - LD_READ);
    assign take_type     = 2'(step - LD_TAKE);

    always_comb begin
        case (step)
            UP_WAIT_Y,
            UP_SIGN_SLOPE,
            UP_SIGN_ICPT,
            UP_FALLBACK: step_hold = ~div_available;
            LD_FINISH:   step_hold = fit_mean & ~div_available;
            default:     step_hold = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy     <= 1'b0;
            step     <= '0;
            fit_done <= 1'b0;
        end else begin
            fit_done <= 1'b0;
            if (!busy) begin
                if (fit_start) begin
                    busy <= 1'b1;
                    step <= fit_update ? UP_READ_SUMS : LD_READ;
                end
            end else if (!step_hold) begin
                case (step)
                    UP_DECIDE: begin
                        if (fitted) begin
                            step <= step + 7'd1;
                        end else if (sum_x == '0) begin
                            step <= UP_LINE;
                        end else begin
                            step <= UP_FALLBACK;
                        end
                    end
                    UP_FALLBACK: begin
                        step <= UP_LINE;
                    end
                    UP_LINE,
                    LD_FINISH: begin
                        busy     <= 1'b0;
                        fit_done <= 1'b1;
                    end
                    default: begin
                        step <= step + 7'd1;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            div_ready <= 1'b0;
        end else if (div_start) begin
            div_ready <= 1'b0;
        end else if (div_done) begin
            div_ready <= 1'b1;
        end
    end

    assign key = {fit_stream, fit_type};

    // Key valid flags
    always_ff @(posedge clk) begin
        if (rst || valid_clear) begin
            key_valid <= '0;
        end else if (busy && step == UP_LINE) begin
            key_valid[key] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply-add and divider operands
    // ------------------------------------------------------------------------

    assign slope_limited     = numer[47] ? (div_quotient[23] ? 24'h80_0000 : div_quotient) : (div_quotient[23] ? 24'h7F_FFFF : div_quotient);
    assign intercept_limited = numer[47] ? (div_quotient[17] ? 18'h2_0000 : div_quotient[17:0]) : (div_quotient[17] ? 18'h1_FFFF : div_quotient[17:0]);

    always_comb begin
        mac_start          = 1'b0;
        mac_a              = '0;
        mac_b              = '0;
        mac_c              = '0;
        mac_negate_addend  = 1'b0;
        mac_negate_product = 1'b0;
        mac_dest           = DEST_NONE;
        mac_tag            = '0;
        div_start          = 1'b0;
        div_dividend       = '0;
        div_divisor        = '0;
        div_bits           = '0;

        // Evaluation passes: yhat, then yhat x blocks x INVQ
        if (frame_pending) begin
            mac_start = 1'b1;
            mac_a     = {6'b0, frame_yhat};
            mac_b     = {7'b0, inverse_qstep(line_qp[frame_type])};
            mac_dest  = DEST_SIZE;
        end else if (eval_valid) begin
            mac_start = 1'b1;
            mac_a     = {{13{line_slope[eval_type][23]}}, line_slope[eval_type]};
            mac_b     = {4'b0, eval_x};
            mac_c     = {{22{line_intercept[eval_type][17]}}, line_intercept[eval_type], 8'b0};
            mac_dest  = DEST_YHAT;
            mac_tag   = eval_type;
        end else if (busy) begin
            case (step)
                UP_READ_SUMS: begin
                    mac_start = 1'b1;
                    mac_a     = {5'b0, fit_value};
                    mac_b     = {8'b0, qstep(fit_qp)};
                    mac_dest  = DEST_WORK;
                end
                UP_START_Y: begin
                    div_start    = 1'b1;
                    div_dividend = {8'b0, work[43:4]};
                    div_divisor  = {25'b0, fit_blocks};
                    div_bits     = 5'd16;
                end
                UP_SUM_X: begin
                    mac_start = 1'b1;
                    mac_a     = {{20{delta_x[16]}}, delta_x};
                    mac_b     = 20'd1;
                    mac_c     = {28'b0, sum_x};
                    mac_dest  = DEST_SUM_X;
                end
                UP_SUM_XX: begin
                    mac_start = 1'b1;
                    mac_a     = {{20{delta_x[16]}}, delta_x};
                    mac_b     = {3'b0, pair_x_sum};
                    mac_c     = {12'b0, sum_xx};
                    mac_dest  = DEST_SUM_XX;
                end
                UP_TRIM_XY: begin
                    mac_start          = 1'b1;
                    mac_a              = {21'b0, old_x};
                    mac_b              = {4'b0, old_y};
                    mac_c              = {12'b0, sum_xy};
                    mac_negate_product = 1'b1;
                    mac_dest           = DEST_SUM_XY;
                end
                UP_DENOM_SCALE: begin
                    mac_start = 1'b1;
                    mac_a     = {1'b0, sum_xx};
                    mac_b     = {15'b0, pair_count};
                    mac_dest  = DEST_WORK;
                end
                UP_DENOM: begin
                    mac_start          = 1'b1;
                    mac_a              = {17'b0, sum_x};
                    mac_b              = sum_x;
                    mac_c              = work;
                    mac_negate_product = 1'b1;
                    mac_dest           = DEST_DENOM;
                end
                UP_DENOM_CHECK: begin
                    mac_start          = 1'b1;
                    mac_a              = {5'b0, denom_min};
                    mac_b              = 20'd1;
                    mac_c              = {8'b0, denom};
                    mac_negate_product = 1'b1;
                    mac_dest           = DEST_BELOW;
                end
                UP_SUM_Y: begin
                    mac_start = 1'b1;
                    mac_a     = {{20{delta_y[16]}}, delta_y};
                    mac_b     = 20'd1;
                    mac_c     = {28'b0, sum_y};
                    mac_dest  = DEST_SUM_Y;
                end
                UP_SUM_XY: begin
                    mac_start = 1'b1;
                    mac_a     = {21'b0, fit_x};
                    mac_b     = {4'b0, pair_y};
                    mac_c     = {12'b0, sum_xy};
                    mac_dest  = DEST_SUM_XY;
                end
                UP_NUMER_SCALE: begin
                    mac_start = 1'b1;
                    mac_a     = {1'b0, sum_xy};
                    mac_b     = {15'b0, pair_count};
                    mac_dest  = DEST_WORK;
                end
                UP_NUMER: begin
                    mac_start          = 1'b1;
                    mac_a              = {17'b0, sum_x};
                    mac_b              = sum_y;
                    mac_c              = work;
                    mac_negate_product = 1'b1;
                    mac_dest           = DEST_NUMER;
                end
                UP_DECIDE: begin
                    if (fitted) begin
                        mac_start         = 1'b1;
                        mac_c             = numer;
                        mac_negate_addend = numer[47];
                        mac_dest          = DEST_WORK;
                    end else if (sum_x != '0) begin
                        div_start    = 1'b1;
                        div_dividend = {20'b0, sum_y, 8'b0};
                        div_divisor  = {20'b0, sum_x};
                        div_bits     = 5'd23;
                    end
                end
                UP_START_SLOPE: begin
                    div_start    = 1'b1;
                    div_dividend = {work[39:0], 8'b0};
                    div_divisor  = denom;
                    div_bits     = 5'd24;
                end
                UP_SIGN_SLOPE: begin
                    mac_start         = div_available;
                    mac_c             = {24'b0, slope_limited};
                    mac_negate_addend = numer[47];
                    mac_dest          = DEST_SLOPE;
                end
                UP_RESIDUAL: begin
                    mac_start          = 1'b1;
                    mac_a              = {{13{slope[23]}}, slope};
                    mac_b              = sum_x;
                    mac_c              = {20'b0, sum_y, 8'b0};
                    mac_negate_product = 1'b1;
                    mac_dest           = DEST_NUMER;
                end
                UP_RESIDUAL_MAG: begin
                    mac_start         = 1'b1;
                    mac_c             = numer;
                    mac_negate_addend = numer[47];
                    mac_dest          = DEST_WORK;
                end
                UP_START_ICPT: begin
                    div_start    = 1'b1;
                    div_dividend = {8'b0, work[47:8]};
                    div_divisor  = {35'b0, pair_count};
                    div_bits     = 5'd18;
                end
                UP_SIGN_ICPT: begin
                    mac_start         = div_available;
                    mac_c             = {30'b0, intercept_limited};
                    mac_negate_addend = numer[47];
                    mac_dest          = DEST_INTERCEPT;
                end
                LD_READ: begin
                    div_start    = fit_mean;
                    div_dividend = {16'b0, fit_value};
                    div_divisor  = {25'b0, fit_blocks};
                    div_bits     = 5'd16;
                end
                default: begin
                end
            endcase
        end
    end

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

    // Destination tags travel beside the multiply-add pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 4; i++) begin
                dest_pipe[i] <= DEST_NONE;
                tag_pipe[i]  <= '0;
            end
        end else begin
            dest_pipe[0] <= mac_start ? mac_dest : DEST_NONE;
            tag_pipe[0]  <= mac_tag;
            for (int i = 1; i < 4; i++) begin
                dest_pipe[i] <= dest_pipe[i-1];
                tag_pipe[i]  <= tag_pipe[i-1];
            end
        end
    end

    // Each slot's block count rides beside its first pass
    always_ff @(posedge clk) begin
        if (mac_dest == DEST_YHAT) begin
            blocks_pipe[0] <= eval_blocks;
        end
        for (int i = 1; i < 4; i++) begin
            if (dest_pipe[i-1] == DEST_YHAT) begin
                blocks_pipe[i] <= blocks_pipe[i-1];
            end
        end
    end

    assign dest_out   = dest_pipe[3];
    assign tag_out    = tag_pipe[3];
    assign blocks_out = blocks_pipe[3];

    // ------------------------------------------------------------------------
    // Update datapath
    // ------------------------------------------------------------------------

    assign pair_rdata     = history_rdata[pair_index[3:2]];
    assign pair_half      = pair_index[0] ? pair_rdata[63:32] : pair_rdata[31:0];
    assign history_merged = pair_index[0] ? {div_quotient[15:0], fit_x, history_word[31:0]} : {history_word[63:32], div_quotient[15:0], fit_x};

    always_ff @(posedge clk) begin
        if (busy) begin
            case (step)
                UP_READ_SUMS: begin
                    key_was_valid <= key_valid[key];
                end
                UP_TAKE_SUMS: begin
                    if (key_was_valid) begin
                        pair_full  <= sums_rdata[4];
                        pair_count <= sums_rdata[4] ? 5'd16 : sums_rdata[4:0] + 5'd1;
                        pair_head  <= sums_rdata[4] ? sums_rdata[8:5] + 4'd1 : sums_rdata[8:5];
                        pair_index <= sums_rdata[4] ? sums_rdata[8:5] : sums_rdata[8:5] + sums_rdata[3:0];
                        sum_x      <= sums_rdata[28:9];
                        sum_y      <= sums_rdata[48:29];
                        sum_xx     <= sums_rdata[84:49];
                        sum_xy     <= sums_rdata[120:85];
                    end else begin
                        pair_full  <= 1'b0;
                        pair_count <= 5'd1;
                        pair_head  <= '0;
                        pair_index <= '0;
                        sum_x      <= '0;
                        sum_y      <= '0;
                        sum_xx     <= '0;
                        sum_xy     <= '0;
                    end
                end
                UP_TAKE_PAIR: begin
                    history_word <= pair_rdata;
                    if (pair_full) begin
                        old_x      <= pair_half[15:0];
                        old_y      <= pair_half[31:16];
                        delta_x    <= {1'b0, fit_x} - {1'b0, pair_half[15:0]};
                        pair_x_sum <= {1'b0, fit_x} + {1'b0, pair_half[15:0]};
                    end else begin
                        old_x      <= '0;
                        old_y      <= '0;
                        delta_x    <= {1'b0, fit_x};
                        pair_x_sum <= {1'b0, fit_x};
                    end
                end
                UP_WAIT_Y: begin
                    pair_y       <= div_quotient[15:0];
                    delta_y      <= {1'b0, div_quotient[15:0]} - {1'b0, old_y};
                    history_word <= history_merged;
                end
                UP_DECIDE: begin
                    if (!fitted) begin
                        slope     <= default_slope;
                        intercept <= '0;
                    end
                end
                UP_FALLBACK: begin
                    slope <= div_quotient;
                end
                default: begin
                end
            endcase
        end

        // Multiply-add results
        case (dest_out)
            DEST_WORK:      work        <= mac_result;
            DEST_SUM_X:     sum_x       <= mac_result[19:0];
            DEST_SUM_Y:     sum_y       <= mac_result[19:0];
            DEST_SUM_XX:    sum_xx      <= mac_result[35:0];
            DEST_SUM_XY:    sum_xy      <= mac_result[35:0];
            DEST_DENOM:     denom       <= mac_result[39:0];
            DEST_BELOW:     denom_below <= mac_result[47];
            DEST_NUMER:     numer       <= mac_result;
            DEST_SLOPE:     slope       <= mac_result[23:0];
            DEST_INTERCEPT: intercept   <= mac_result[17:0];
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Line cache and evaluation
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (busy && step >= LD_TAKE && step < LD_TAKE + 7'd4) begin
            if (key_valid[{key[6:2], take_type}]) begin
                line_slope[take_type]     <= sums_rdata[23:0];
                line_intercept[take_type] <= sums_rdata[41:24];
                line_qp[take_type]        <= sums_rdata[47:42];
            end else begin
                line_slope[take_type]     <= default_slope;
                line_intercept[take_type] <= default_intercept;
                line_qp[take_type]        <= default_qp;
            end
        end

        if (busy && step == LD_FINISH && fit_mean) begin
            fit_mean_x <= div_quotient[15:0];
        end
    end

    // The first pass adds intercept x 256, so yhat is bits 23:8 clamped
    always_comb begin
        if (mac_result[47]) begin
            yhat = '0;
        end else if (mac_result[46:24] != '0) begin
            yhat = 16'hFFFF;
        end else begin
            yhat = mac_result[23:8];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_pending <= 1'b0;
            size_valid    <= 1'b0;
        end else begin
            frame_pending <= (dest_out == DEST_YHAT);
            size_valid    <= (dest_out == DEST_SIZE);
        end
    end

    // The slot's block count is multiplied in on the way to the second pass,
    // which then starts one cycle after the first pass ends, as a pass of
    // the next slot cannot
    always_ff @(posedge clk) begin
        if (dest_out == DEST_YHAT) begin
            frame_type <= tag_out;
            frame_yhat <= yhat * blocks_out;
        end
        if (dest_out == DEST_SIZE) begin
            size <= mac_result[43:12];
        end
    end

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            sums_ce    <= 1'b0;
            sums_we    <= 1'b0;
            history_ce <= '0;
            history_we <= 1'b0;
        end else begin
            sums_ce    <= 1'b0;
            sums_we    <= 1'b0;
            history_ce <= '0;
            history_we <= 1'b0;
            if (busy) begin
                case (step)
                    UP_READ_SUMS: begin
                        sums_ce <= key_valid[key];
                    end
                    UP_READ_PAIR: begin
                        history_ce[pair_index[3:2]] <= 1'b1;
                    end
                    UP_WAIT_Y: begin
                        history_ce[pair_index[3:2]] <= div_available;
                        history_we                  <= div_available;
                    end
                    UP_NUMER_SCALE: begin
                        sums_ce <= 1'b1;
                        sums_we <= 1'b1;
                    end
                    UP_LINE: begin
                        sums_ce <= 1'b1;
                        sums_we <= 1'b1;
                    end
                    LD_READ,
                    LD_READ + 7'd1,
                    LD_READ + 7'd2,
                    LD_READ + 7'd3: begin
                        sums_ce <= key_valid[{key[6:2], read_type}];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (busy) begin
            case (step)
                UP_READ_SUMS: begin
                    sums_addr <= {key, 1'b0};
                end
                UP_READ_PAIR: begin
                    history_addr <= {key, pair_index[1]};
                end
                UP_NUMER_SCALE: begin
                    sums_addr  <= {key, 1'b0};
                    sums_wdata <= {7'b0, sum_xy, sum_xx, sum_y, sum_x, pair_head, pair_count};
                end
                UP_LINE: begin
                    sums_addr  <= {key, 1'b1};
                    sums_wdata <= {80'b0, fit_qp, intercept, slope};
                end
                LD_READ,
                LD_READ + 7'd1,
                LD_READ + 7'd2,
                LD_READ + 7'd3: begin
                    sums_addr <= {key[6:2], read_type, 1'b1};
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    lka_sram_256x64 u_history0 (
        .clk        (clk),
        .rst        (rst),
        .ce         (history_ce[0]),
        .we         (history_we),
        .addr       (history_addr),
        .wdata      (history_word),
        .rdata      (history_rdata[0]),
        .bist_sel   (bist_sel_history0),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_history0)
    );

    lka_sram_256x64 u_history1 (
        .clk        (clk),
        .rst        (rst),
        .ce         (history_ce[1]),
        .we         (history_we),
        .addr       (history_addr),
        .wdata      (history_word),
        .rdata      (history_rdata[1]),
        .bist_sel   (bist_sel_history1),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_history1)
    );

    lka_sram_256x64 u_history2 (
        .clk        (clk),
        .rst        (rst),
        .ce         (history_ce[2]),
        .we         (history_we),
        .addr       (history_addr),
        .wdata      (history_word),
        .rdata      (history_rdata[2]),
        .bist_sel   (bist_sel_history2),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_history2)
    );

    lka_sram_256x64 u_history3 (
        .clk        (clk),
        .rst        (rst),
        .ce         (history_ce[3]),
        .we         (history_we),
        .addr       (history_addr),
        .wdata      (history_word),
        .rdata      (history_rdata[3]),
        .bist_sel   (bist_sel_history3),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_history3)
    );

    lka_sram_256x128 u_sums (
        .clk        (clk),
        .rst        (rst),
        .ce         (sums_ce),
        .we         (sums_we),
        .addr       (sums_addr),
        .wdata      (sums_wdata),
        .rdata      (sums_rdata),
        .bist_sel   (bist_sel_sums),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_sums)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // An evaluation never meets a later pass of another slot, which would
    // take the multiply-add from it
    assert property (@(posedge clk) disable iff (rst !== 1'b0) eval_valid |-> !frame_pending);

endmodule
