// ----------------------------------------------------------------------------
// lka_model_pkg.sv
// Transaction-level reference model of lka_top
// ----------------------------------------------------------------------------

package lka_model_pkg;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    localparam int LAMBDA [52] = '{
         0,  0,  0,  0,  0,  0,  0,  1,  1,  1,
         1,  1,  1,  1,  1,  1,  1,  2,  2,  2,
         2,  3,  3,  3,  4,  4,  5,  5,  6,  7,
         7,  8,  9, 10, 12, 13, 15, 17, 19, 21,
        23, 26, 30, 33, 37, 42, 47, 53, 59, 66,
        74, 83
    };

    localparam int QSTEP [52] = '{
          10,   11,   13,   14,   16,   18,   20,   22,   25,   28,
          32,   36,   40,   45,   50,   57,   63,   71,   80,   90,
         101,  113,  127,  143,  160,  180,  202,  226,  254,  285,
         320,  359,  403,  453,  508,  570,  640,  718,  806,  905,
        1016, 1140, 1280, 1437, 1613, 1810, 2032, 2281, 2560, 2874,
        3225, 3620
    };

    localparam int INVQ [52] = '{
        6554, 5958, 5041, 4681, 4096, 3641, 3277, 2979, 2621, 2341,
        2048, 1820, 1638, 1456, 1311, 1150, 1040,  923,  819,  728,
         649,  580,  516,  458,  410,  364,  324,  290,  258,  230,
         205,  183,  163,  145,  129,  115,  102,   91,   81,   72,
          65,   57,   51,   46,   41,   36,   32,   29,   26,   23,
          20,   18
    };

    localparam logic [31:0] ID_VALUE = 32'h4C4B4101;

    // Record classes
    localparam int REC_BLOCK = 0;
    localparam int REC_FRAME = 1;
    localparam int REC_READ  = 2;

    // Register addresses
    localparam int REG_ID                = 8'h00;
    localparam int REG_STATUS            = 8'h01;
    localparam int REG_BIST_STATUS       = 8'h02;
    localparam int REG_DROPPED           = 8'h03;
    localparam int REG_ORPHAN_BLOCKS     = 8'h04;
    localparam int REG_RETIRED           = 8'h05;
    localparam int REG_LATE_REPORTS      = 8'h06;
    localparam int REG_ABORTED_FRAMES    = 8'h07;
    localparam int REG_DEFAULT_SLOPE     = 8'h10;
    localparam int REG_DEFAULT_INTERCEPT = 8'h11;
    localparam int REG_DEFAULT_QP        = 8'h12;
    localparam int REG_DENOM_MIN         = 8'h13;
    localparam int REG_DRAIN             = 8'h20;

    // ------------------------------------------------------------------------
    // Prediction
    // ------------------------------------------------------------------------

    // The block functions below stay out of line in the compiled bench,
    // because inlining them with their loops unrolled took minutes to build.

    // Neighbor set of one prediction after substitution
    typedef struct {
        int above [16];
        int left  [8];
        int corner;
    } lka_edge_t;

    // Frame neighbors of one block and their availability
    typedef struct {
        int top [16];
        int left [8];
        int corner;
        bit top_near_ok;
        bit top_far_ok;
        bit left_ok;
    } lka_frame_edge_t;

    // Tables are indexed with the QP limited to 51
    function automatic int lka_qp_index(input int qp);
        return (qp > 51) ? 51 : qp;
    endfunction

    function automatic int lka_min(input int a, input int b);
        return (a < b) ? a : b;
    endfunction

    function automatic lka_edge_t lka_gather(input int pixels [8][8],
                                             input lka_frame_edge_t frame_edge,
                                             input int n, input int ox, input int oy);
        /* verilator no_inline_task */
        lka_edge_t edges;
        bit near_ok;
        bit far_ok;
        bit left_ok;

        // above
        for (int i = 0; i < 16; i++) begin
            edges.above[i] = 0;
        end
        for (int i = 0; i < 2 * n; i++) begin
            if (oy == 0) begin
                edges.above[i] = frame_edge.top[ox + i];
            end else if (ox + i <= 7) begin
                edges.above[i] = pixels[oy - 1][ox + i];
            end
        end
        if (oy == 0) begin
            near_ok = frame_edge.top_near_ok;
            far_ok  = (ox + n < 8) ? frame_edge.top_near_ok : frame_edge.top_far_ok;
        end else begin
            near_ok = 1'b1;
            far_ok  = (ox + 2 * n - 1 <= 7);
        end

        // left
        for (int j = 0; j < 8; j++) begin
            edges.left[j] = 0;
        end
        for (int j = 0; j < n; j++) begin
            edges.left[j] = (ox == 0) ? frame_edge.left[oy + j] : pixels[oy + j][ox - 1];
        end
        left_ok = (ox == 0) ? frame_edge.left_ok : 1'b1;

        // corner
        if (ox > 0 && oy > 0) begin
            edges.corner = pixels[oy - 1][ox - 1];
        end else if (oy > 0) begin
            edges.corner = frame_edge.left[oy - 1];
        end else if (ox > 0) begin
            edges.corner = frame_edge.top[ox - 1];
        end else begin
            edges.corner = frame_edge.corner;
        end

        // substitution
        if (!near_ok && !left_ok) begin
            for (int i = 0; i < 2 * n; i++) edges.above[i] = 128;
            for (int j = 0; j < n; j++) edges.left[j] = 128;
            edges.corner = 128;
        end else if (!near_ok) begin
            for (int i = 0; i < 2 * n; i++) edges.above[i] = edges.left[0];
            edges.corner = edges.left[0];
        end else if (!left_ok) begin
            for (int j = 0; j < n; j++) edges.left[j] = edges.above[0];
            edges.corner = edges.above[0];
        end
        if (near_ok && !far_ok) begin
            for (int i = n; i < 2 * n; i++) edges.above[i] = edges.above[n - 1];
        end
        return edges;
    endfunction

    function automatic int lka_edge_at(input lka_edge_t edges, input int n, input int k);
        /* verilator no_inline_task */
        if (k < n) return edges.left[n - 1 - k];
        if (k == n) return edges.corner;
        return edges.above[k - n - 1];
    endfunction

    // One predicted pixel of mode m at (x, y) of an n x n prediction
    function automatic int lka_predict(input lka_edge_t edges, input int n, input int m,
                                       input int x, input int y);
        /* verilator no_inline_task */
        int s;
        int sum;
        int k;
        int d;

        s = (n == 8) ? 3 : 2;
        case (m)
            0: return ((n - 1 - x) * edges.left[y] + (x + 1) * edges.above[n] +
                       (n - 1 - y) * edges.above[x] + (y + 1) * edges.left[n - 1] + n) >> (s + 1);
            1: begin
                sum = n;
                for (int i = 0; i < n; i++) sum += edges.above[i] + edges.left[i];
                return sum >> (s + 1);
            end
            2: return edges.left[y];
            3: return edges.above[x];
            4: return (edges.above[lka_min(x + y, 2 * n - 1)] +
                       2 * edges.above[lka_min(x + y + 1, 2 * n - 1)] +
                       edges.above[lka_min(x + y + 2, 2 * n - 1)] + 2) >> 2;
            5: begin
                d = x - y;
                return (lka_edge_at(edges, n, n + d - 1) + 2 * lka_edge_at(edges, n, n + d) +
                        lka_edge_at(edges, n, n + d + 1) + 2) >> 2;
            end
            6: return (edges.left[lka_min(x + y, n - 1)] +
                       2 * edges.left[lka_min(x + y + 1, n - 1)] +
                       edges.left[lka_min(x + y + 2, n - 1)] + 2) >> 2;
            default: begin
                k = n + x - (y >> 1);
                return (lka_edge_at(edges, n, k) + lka_edge_at(edges, n, k + 1) + 1) >> 1;
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // SATD
    // ------------------------------------------------------------------------

    localparam int HADAMARD [4][4] = '{
        '{1,  1,  1,  1},
        '{1,  1, -1, -1},
        '{1, -1, -1,  1},
        '{1, -1,  1, -1}
    };

    function automatic int lka_satd4(input int diff [4][4]);
        /* verilator no_inline_task */
        int row [4][4];
        int coef;
        int total;

        for (int i = 0; i < 4; i++) begin
            for (int x = 0; x < 4; x++) begin
                row[i][x] = 0;
                for (int y = 0; y < 4; y++) row[i][x] += HADAMARD[i][y] * diff[y][x];
            end
        end
        total = 0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                coef = 0;
                for (int x = 0; x < 4; x++) coef += row[i][x] * HADAMARD[j][x];
                total += (coef < 0) ? -coef : coef;
            end
        end
        return (total + 1) >> 1;
    endfunction

    // SATD of one 4x4 region of the block against an n x n prediction at (ox, oy)
    function automatic int lka_region_satd(input int pixels [8][8], input lka_edge_t edges,
                                           input int n, input int m, input int ox, input int oy,
                                           input int rx, input int ry);
        /* verilator no_inline_task */
        int diff [4][4];

        for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 4; x++) begin
                diff[y][x] = pixels[ry + y][rx + x] -
                             lka_predict(edges, n, m, rx + x - ox, ry + y - oy);
            end
        end
        return lka_satd4(diff);
    endfunction

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    typedef struct {
        int satd8 [8];
        int satd4 [4][8];
        int best8;
        int cost8;
        int choice [4];
        int split_cost;
        bit split;
        int cost;
        int modes [4];
    } lka_decision_t;

    localparam int QX [4] = '{0, 4, 0, 4};
    localparam int QY [4] = '{0, 0, 4, 4};

    // left_modes and above_modes are the neighbors' final quarter modes,
    // ignored where left_in or above_in is clear
    function automatic lka_decision_t lka_decide(input int pixels [8][8],
                                                 input lka_frame_edge_t frame_edge,
                                                 input int left_modes [4], input bit left_in,
                                                 input int above_modes [4], input bit above_in,
                                                 input int qp);
        /* verilator no_inline_task */
        lka_decision_t result;
        lka_edge_t edge8;
        lka_edge_t edge4;
        int lambda;
        int left1;
        int left3;
        int above2;
        int above3;
        int mpm;
        int cost;
        int best_cost;

        lambda = LAMBDA[lka_qp_index(qp)];

        // SATDs
        edge8 = lka_gather(pixels, frame_edge, 8, 0, 0);
        for (int m = 0; m < 8; m++) begin
            result.satd8[m] = 0;
            for (int q = 0; q < 4; q++) begin
                result.satd8[m] += lka_region_satd(pixels, edge8, 8, m, 0, 0, QX[q], QY[q]);
            end
        end
        for (int q = 0; q < 4; q++) begin
            edge4 = lka_gather(pixels, frame_edge, 4, QX[q], QY[q]);
            for (int m = 0; m < 8; m++) begin
                result.satd4[q][m] = lka_region_satd(pixels, edge4, 4, m, QX[q], QY[q],
                                                     QX[q], QY[q]);
            end
        end

        // neighbor choices, DC outside the frame
        left1  = left_in  ? left_modes[1]  : 1;
        left3  = left_in  ? left_modes[3]  : 1;
        above2 = above_in ? above_modes[2] : 1;
        above3 = above_in ? above_modes[3] : 1;

        // 8x8
        mpm = lka_min(left1, above2);
        result.best8 = 0;
        result.cost8 = 0;
        for (int m = 0; m < 8; m++) begin
            cost = result.satd8[m] + lambda * ((m == mpm) ? 1 : 4);
            if (m == 0 || cost < result.cost8) begin
                result.best8 = m;
                result.cost8 = cost;
            end
        end

        // quarters in order
        result.split_cost = 0;
        for (int q = 0; q < 4; q++) begin
            case (q)
                0: mpm = lka_min(left1, above2);
                1: mpm = lka_min(result.choice[0], above3);
                2: mpm = lka_min(left3, result.choice[0]);
                default: mpm = lka_min(result.choice[2], result.choice[1]);
            endcase
            result.choice[q] = 0;
            best_cost = 0;
            for (int m = 0; m < 8; m++) begin
                cost = result.satd4[q][m] + lambda * ((m == mpm) ? 1 : 4);
                if (m == 0 || cost < best_cost) begin
                    result.choice[q] = m;
                    best_cost = cost;
                end
            end
            result.split_cost += best_cost;
        end

        // split
        result.split = (result.split_cost < result.cost8);
        result.cost  = result.split ? result.split_cost : result.cost8;
        for (int q = 0; q < 4; q++) begin
            result.modes[q] = result.split ? result.choice[q] : result.best8;
        end
        return result;
    endfunction

    function automatic logic [31:0] lka_block_word(input lka_decision_t decision);
        logic [31:0] word;

        word = '0;
        word[31:16] = (decision.cost > 65535) ? 16'hFFFF : decision.cost[15:0];
        word[15]    = decision.split;
        word[14:12] = decision.best8[2:0];
        for (int q = 0; q < 4; q++) begin
            word[3 * q +: 3] = decision.modes[q][2:0];
        end
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Fitter arithmetic
    // ------------------------------------------------------------------------

    typedef struct {
        longint slope;
        longint intercept;
        int     qp;
    } lka_line_t;

    function automatic longint lka_clamp(input longint v, input longint lo, input longint hi);
        if (v < lo) return lo;
        if (v > hi) return hi;
        return v;
    endfunction

    // Least-squares line, or the fallback line, from the sums of n pairs
    function automatic lka_line_t lka_refit(input int n, input longint sx, input longint sy,
                                            input longint sxx, input longint sxy,
                                            input longint denom_min, input longint default_slope,
                                            input int qp);
        lka_line_t line;
        longint denominator;
        longint numerator;

        denominator = n * sxx - sx * sx;
        numerator   = n * sxy - sx * sy;
        if (n >= 2 && denominator >= denom_min) begin
            line.slope     = lka_clamp((256 * numerator) / denominator,
                                       -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
            line.intercept = lka_clamp((256 * sy - line.slope * sx) / (256 * n),
                                       -(64'sd1 <<< 17), (64'sd1 <<< 17) - 1);
        end else begin
            if (sx == 0) begin
                line.slope = default_slope;
            end else begin
                line.slope = (256 * sy) / sx;
                if (line.slope > (64'sd1 <<< 23) - 1) line.slope = (64'sd1 <<< 23) - 1;
            end
            line.intercept = 0;
        end
        line.qp = qp;
        return line;
    endfunction

    function automatic longint lka_yhat(input lka_line_t line, input longint x);
        return lka_clamp(((line.slope * x) >>> 8) + line.intercept, 0, 65535);
    endfunction

    function automatic longint lka_size(input lka_line_t line, input longint x,
                                        input longint blocks);
        longint size;

        size = (lka_yhat(line, x) * blocks * INVQ[lka_qp_index(line.qp)]) >> 12;
        return (size > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : size;
    endfunction

    function automatic longint lka_norm_bits(input longint bits, input int qp,
                                             input longint blocks);
        longint y;

        y = (bits * QSTEP[lka_qp_index(qp)]) / (16 * blocks);
        return (y > 65535) ? 65535 : y;
    endfunction

    // ------------------------------------------------------------------------
    // Packets and expected records
    // ------------------------------------------------------------------------

    class lka_packet;
        logic [63:0] data [$];
        logic [1:0]  user [$];
        logic        last [$];

        function void add(input logic [63:0] d, input logic [1:0] u, input logic l);
            data.push_back(d);
            user.push_back(u);
            last.push_back(l);
        endfunction
    endclass

    // Beat builders
    function automatic logic [63:0] lka_cmd_write(input int address, input logic [31:0] value);
        return {4'h1, 4'h0, address[7:0], 16'h0, value};
    endfunction

    function automatic logic [63:0] lka_cmd_read(input int address);
        return {4'h2, 4'h0, address[7:0], 48'h0};
    endfunction

    function automatic logic [63:0] lka_cmd_frame(input int stream, input int number,
                                                  input int kind, input int qp, input int width,
                                                  input int height);
        return {4'h3, 7'h0, stream[4:0], number[15:0], kind[1:0], qp[5:0], width[7:0],
                height[7:0], 8'h0};
    endfunction

    function automatic logic [63:0] lka_cmd_bist(input logic [9:0] mask);
        return {4'h4, 50'h0, mask};
    endfunction

    function automatic logic [63:0] lka_cmd_window(input int stream, input int slot);
        return {4'h5, 7'h0, stream[4:0], 11'h0, slot[4:0], 32'h0};
    endfunction

    function automatic logic [63:0] lka_report(input int stream, input int number, input int qp,
                                               input logic [31:0] bits);
        return {qp[5:0], 5'h0, stream[4:0], number[15:0], bits};
    endfunction

    function automatic lka_packet lka_single(input logic [63:0] beat, input logic [1:0] kind);
        lka_packet packet;

        packet = new();
        packet.add(beat, kind, 1'b1);
        return packet;
    endfunction

    function automatic lka_packet lka_pixels(input int pixels [8][8]);
        lka_packet packet;
        logic [63:0] row;

        packet = new();
        for (int y = 0; y < 8; y++) begin
            for (int x = 0; x < 8; x++) row[8 * x +: 8] = pixels[y][x][7:0];
            packet.add(row, 2'd0, y == 7);
        end
        return packet;
    endfunction

    class lka_expect;
        int          kind;
        int          beats;
        logic [31:0] word [4];
        logic [31:0] mask [4];
        string       what;

        // Matching rules used around resets
        bit          optional;
        bit          conditional;
        realtime     deadline;

        // An aborted frame cut by a fabric reset: its cost is one of these
        bit          cost_open;
        longint      cost_choices [$];

        // Block records: frame serial number and the frame cost up to this block
        int          serial;
        longint      prefix_cost;

        function new(input int kind, input string what);
            this.kind = kind;
            this.beats = (kind == REC_BLOCK) ? 1 : (kind == REC_FRAME) ? 4 : 2;
            this.what = what;
            for (int i = 0; i < 4; i++) begin
                word[i] = '0;
                mask[i] = '1;
            end
            optional = 0;
            conditional = 0;
            deadline = 0;
            cost_open = 0;
            serial = -1;
            prefix_cost = 0;
        endfunction

        function bit accepts(input logic [31:0] got [4], input int n);
            longint choice;

            if (n != beats) return 0;
            for (int i = 0; i < beats; i++) begin
                if (cost_open && kind == REC_FRAME && i == 1) continue;
                if (((got[i] ^ word[i]) & mask[i]) !== 32'h0) return 0;
            end
            if (cost_open) begin
                foreach (cost_choices[k]) begin
                    choice = cost_choices[k];
                    if (got[1] === choice[31:0]) return 1;
                end
                return 0;
            end
            return 1;
        endfunction

        function string image();
            string s;

            s = $sformatf("%s [", what);
            for (int i = 0; i < beats; i++) begin
                s = {s, $sformatf(" %08h", word[i])};
                if (mask[i] !== '1) s = {s, $sformatf("/%08h", mask[i])};
            end
            s = {s, " ]"};
            if (cost_open) s = {s, $sformatf(" cost one of %0d values", cost_choices.size())};
            return s;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Engine model
    // ------------------------------------------------------------------------

    class lka_model;

        int lanes = 4;

        // Registers
        logic [23:0] default_slope;
        logic [17:0] default_intercept;
        logic [5:0]  default_qp;
        logic [31:0] denom_min;
        logic [12:0] drain [32];
        logic [31:0] bist_status;
        int          counter [3:7];
        bit          counter_known [3:7];

        // Open frame
        bit          frame_open;
        int          frame_stream;
        int          frame_number;
        int          frame_type;
        int          frame_qp;
        int          frame_width;
        int          frame_height;
        int          frame_count;
        longint      frame_cost;
        int          frame_serial;
        longint      frame_prefix [$];

        // Pixels and modes kept for the open frame
        int          above_bottom [240][8];
        int          row_bottom [240][8];
        int          above_modes [240][4];
        int          row_modes [240][4];
        int          left_column [8];

        // Predictor state
        bit          stream_valid [32];
        int          stream_newest [32];
        int          stream_base [32];
        bit          slot_pending [32][32];
        int          slot_type [32][32];
        int          slot_full [32][32];
        int          slot_x [32][32];
        int          slot_blocks [32][32];

        // Fitter state
        bit          key_valid [128];
        int          key_n [128];
        int          key_head [128];
        int          pair_x [128][16];
        int          pair_y [128][16];
        lka_line_t   key_line [128];

        // History wrap coverage of the keys that the bench watches, with
        // every pair reported and the line that each other choice of the
        // dropped pair would have given
        bit          wrap_watch [128];
        bit          wrap_dropped [128];
        int          wrap_x [128][$];
        int          wrap_y [128][$];
        lka_line_t   wrap_lines [128][16];
        int          wrap_frames;
        string       wrap_blind [$];

        // Last frame start passed by the parser, kept over a core reset
        bit          parser_start_valid;
        int          parser_start_stream;
        int          parser_start_number;
        int          parser_start_type;
        bit          parser_start_sent;

        // Expected records, each class in its own order
        lka_expect   block_q [$];
        lka_expect   frame_q [$];
        lka_expect   read_q [$];

        function new(input int lanes = 4);
            this.lanes = lanes;
            frame_serial = 0;
            parser_start_valid = 0;
            wrap_frames = 0;
            for (int k = 0; k < 128; k++) begin
                wrap_watch[k] = 0;
                wrap_dropped[k] = 0;
            end
            for (int i = 0; i < 32 * 32; i++) begin
                slot_pending[i / 32][i % 32] = 0;
                slot_type[i / 32][i % 32] = 0;
                slot_full[i / 32][i % 32] = 0;
                slot_x[i / 32][i % 32] = 0;
            end
            core_reset();
        endfunction

        // --------------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------------

        // Core reset alone: every core flop returns to its reset value, and the
        // memories keep their contents behind cleared valid flags.
        function void core_reset();
            default_slope = 24'h000100;
            default_intercept = '0;
            default_qp = 6'd26;
            denom_min = 32'd256;
            for (int s = 0; s < 32; s++) drain[s] = '0;
            bist_status = '0;
            for (int a = 3; a <= 7; a++) begin
                counter[a] = 0;
                counter_known[a] = 1;
            end
            frame_open = 0;
            for (int s = 0; s < 32; s++) stream_valid[s] = 0;
            for (int k = 0; k < 128; k++) begin
                key_valid[k] = 0;
                wrap_dropped[k] = 0;
            end
        endfunction

        // Whether a dropped or cut packet is counted is not fixed at a reset
        function void forget_counters();
            counter_known[REG_DROPPED] = 0;
            counter_known[REG_ABORTED_FRAMES] = 0;
        endfunction

        // Fabric reset alone: the open frame is closed as aborted. Its cost
        // covers the blocks the core had read, which timing decides.
        function void fabric_reset();
            lka_expect record;

            parser_start_valid = 0;
            if (frame_open) begin
                record = abort_frame();
                record.cost_open = 1;
                record.cost_choices.push_back(0);
                foreach (frame_prefix[i]) record.cost_choices.push_back(frame_prefix[i]);
            end
        endfunction

        // --------------------------------------------------------------------
        // Counters
        // --------------------------------------------------------------------

        function void count(input int address);
            if (counter[address] < 65535) counter[address]++;
        endfunction

        // --------------------------------------------------------------------
        // Packets in stream order
        // --------------------------------------------------------------------

        function void packet(input lka_packet incoming);
            int  kind;
            int  beats;
            bit  bad;

            beats = incoming.data.size();
            if (beats == 0) return;
            kind = incoming.user[0];
            bad = 0;
            foreach (incoming.user[i]) begin
                if (incoming.user[i] !== kind[1:0]) bad = 1;
            end
            if (kind == 3) bad = 1;
            if (kind == 0 && beats != 8) bad = 1;
            if (kind != 0 && beats != 1) bad = 1;
            if (bad) begin
                count(REG_DROPPED);
                return;
            end

            case (kind)
                0: pixel_block(incoming);
                1: command(incoming.data[0]);
                default: report(incoming.data[0][52:48], incoming.data[0][47:32],
                                incoming.data[0][63:58], incoming.data[0][31:0]);
            endcase
        endfunction

        function void command(input logic [63:0] beat);
            case (beat[63:60])
                4'h1: reg_write(beat[55:48], beat[31:0]);
                4'h2: reg_read(beat[55:48]);
                4'h3: begin
                    parser_start_valid = 1;
                    parser_start_stream = beat[52:48];
                    parser_start_number = beat[47:32];
                    parser_start_type = beat[31:30];
                    parser_start_sent = 0;
                    frame_start(beat[52:48], beat[47:32], beat[31:30], beat[29:24], beat[23:16],
                                beat[15:8]);
                end
                4'h4: bist_start(beat[9:0]);
                4'h5: window_read(beat[52:48], beat[36:32]);
                default: count(REG_DROPPED);
            endcase
        endfunction

        // --------------------------------------------------------------------
        // Registers
        // --------------------------------------------------------------------

        function void reg_write(input int address, input logic [31:0] value);
            if (address >= REG_DROPPED && address <= REG_ABORTED_FRAMES) begin
                counter[address] = 0;
                counter_known[address] = 1;
            end else if (address == REG_DEFAULT_SLOPE) begin
                default_slope = value[23:0];
            end else if (address == REG_DEFAULT_INTERCEPT) begin
                default_intercept = value[17:0];
            end else if (address == REG_DEFAULT_QP) begin
                default_qp = value[5:0];
            end else if (address == REG_DENOM_MIN) begin
                denom_min = value;
            end else if (address >= REG_DRAIN && address < REG_DRAIN + 32) begin
                drain[address - REG_DRAIN] = value[12:0];
            end
        endfunction

        function logic [31:0] reg_value(input int address, output bit known);
            logic [31:0] value;

            known = 1;
            value = '0;
            if (address == REG_ID) begin
                value = ID_VALUE;
            end else if (address == REG_STATUS) begin
                value[0] = frame_open;
                value[11:8] = lanes[3:0];
            end else if (address == REG_BIST_STATUS) begin
                value = bist_status;
            end else if (address >= REG_DROPPED && address <= REG_ABORTED_FRAMES) begin
                value = counter[address];
                known = counter_known[address];
            end else if (address == REG_DEFAULT_SLOPE) begin
                value[23:0] = default_slope;
            end else if (address == REG_DEFAULT_INTERCEPT) begin
                value[17:0] = default_intercept;
            end else if (address == REG_DEFAULT_QP) begin
                value[5:0] = default_qp;
            end else if (address == REG_DENOM_MIN) begin
                value = denom_min;
            end else if (address >= REG_DRAIN && address < REG_DRAIN + 32) begin
                value[12:0] = drain[address - REG_DRAIN];
            end
            return value;
        endfunction

        function void reg_read(input int address);
            lka_expect record;
            bit known;

            record = new(REC_READ, $sformatf("register read 0x%02h", address));
            record.word[0] = {4'h2, 20'h0, address[7:0]};
            record.word[1] = reg_value(address, known);
            if (!known) record.mask[1] = '0;
            read_q.push_back(record);
        endfunction

        // --------------------------------------------------------------------
        // Frames
        // --------------------------------------------------------------------

        function void frame_start(input int stream, input int number, input int kind, input int qp,
                                  input int width, input int height);
            if (width == 0 || width > 240 || height == 0 || height > 135) begin
                count(REG_DROPPED);
                return;
            end
            if (frame_open) void'(abort_frame());
            frame_open = 1;
            frame_stream = stream;
            frame_number = number;
            frame_type = kind;
            frame_qp = qp;
            frame_width = width;
            frame_height = height;
            frame_count = 0;
            frame_cost = 0;
            frame_serial++;
            frame_prefix.delete();
        endfunction

        function lka_expect abort_frame();
            lka_expect record;

            record = new(REC_FRAME, $sformatf("aborted frame %0d of stream %0d", frame_number,
                                              frame_stream));
            record.word[0] = {1'b1, frame_type[1:0], frame_stream[4:0], 8'h0, frame_number[15:0]};
            record.word[1] = frame_cost[31:0];
            record.serial = frame_serial;
            frame_q.push_back(record);
            count(REG_ABORTED_FRAMES);
            frame_open = 0;
            return record;
        endfunction

        function void pixel_block(input lka_packet block);
            int pixels [8][8];
            int bx;
            int by;
            lka_frame_edge_t frame_edge;
            lka_decision_t decision;
            lka_expect record;
            int left_modes [4];
            int upper_modes [4];

            if (!frame_open) begin
                count(REG_ORPHAN_BLOCKS);
                return;
            end
            for (int y = 0; y < 8; y++) begin
                for (int x = 0; x < 8; x++) pixels[y][x] = block.data[y][8 * x +: 8];
            end
            bx = frame_count % frame_width;
            by = frame_count / frame_width;

            // a new row takes the finished one as its above row
            if (bx == 0 && by > 0) begin
                above_bottom = row_bottom;
                above_modes = row_modes;
            end

            // frame neighbors
            for (int i = 0; i < 16; i++) frame_edge.top[i] = 0;
            for (int i = 0; i < 8; i++) begin
                if (by > 0) frame_edge.top[i] = above_bottom[bx][i];
                if (by > 0 && bx < frame_width - 1) frame_edge.top[8 + i] = above_bottom[bx + 1][i];
                frame_edge.left[i] = (bx > 0) ? left_column[i] : 0;
            end
            frame_edge.corner = (bx > 0 && by > 0) ? above_bottom[bx - 1][7] : 0;
            frame_edge.top_near_ok = (by > 0);
            frame_edge.top_far_ok = (by > 0 && bx < frame_width - 1);
            frame_edge.left_ok = (bx > 0);

            for (int q = 0; q < 4; q++) begin
                left_modes[q] = (bx > 0) ? row_modes[bx - 1][q] : 1;
                upper_modes[q] = (by > 0) ? above_modes[bx][q] : 1;
            end
            decision = lka_decide(pixels, frame_edge, left_modes, bx > 0, upper_modes, by > 0,
                                  frame_qp);

            // keep what the next blocks need
            for (int i = 0; i < 8; i++) begin
                row_bottom[bx][i] = pixels[7][i];
                left_column[i] = pixels[i][7];
            end
            for (int q = 0; q < 4; q++) row_modes[bx][q] = decision.modes[q];

            frame_cost += decision.cost;
            frame_count++;
            frame_prefix.push_back(frame_cost);

            record = new(REC_BLOCK, $sformatf("block (%0d, %0d) of frame %0d stream %0d",
                                              bx, by, frame_number, frame_stream));
            record.word[0] = lka_block_word(decision);
            record.serial = frame_serial;
            record.prefix_cost = frame_cost;
            block_q.push_back(record);

            if (frame_count == frame_width * frame_height) begin
                frame_open = 0;
                frame_end();
            end
        endfunction

        // --------------------------------------------------------------------
        // Predictor
        // --------------------------------------------------------------------

        function lka_line_t line_of(input int key);
            lka_line_t line;

            if (key_valid[key]) return key_line[key];
            line.slope = longint'($signed(default_slope));
            line.intercept = longint'($signed(default_intercept));
            line.qp = default_qp;
            return line;
        endfunction

        // Walks the window of a stream from its oldest slot to its newest
        function void trajectory(input int s, output longint size_newest, output int full_newest,
                                 output int peak);
            int newest;
            int k;
            int full;
            longint size;

            newest = stream_newest[s] % 32;
            full = stream_base[s];
            peak = 0;
            size_newest = 0;
            full_newest = 0;
            for (int i = 1; i <= 32; i++) begin
                k = (newest + i) % 32;
                if (slot_pending[s][k]) begin
                    size = lka_size(line_of(4 * s + slot_type[s][k]), slot_x[s][k],
                                    slot_blocks[s][k]);
                    full = int'(lka_clamp(full + size / 1024 - int'(drain[s]), 0, 8191));
                    slot_full[s][k] = full;
                    if (full > peak) peak = full;
                    if (k == newest) begin
                        size_newest = size;
                        full_newest = full;
                    end
                end
            end
        endfunction

        // Frame of slot k of stream s: the newest frame number that is k
        // modulo 32 and not past the stream's newest frame
        function int slot_frame(input int s, input int k);
            return (stream_newest[s] - ((stream_newest[s] - k) & 31)) & 16'hFFFF;
        endfunction

        // Before the newest frame number of a valid stream becomes f, each
        // pending slot other than f mod 32 whose frame is then 32 or more
        // frames back, as aborted or skipped frame numbers leave them, is no
        // longer pending and its frame is retired. The slot keeps its type,
        // fullness and x.
        function void retire_stale(input int s, input int f);
            for (int k = 0; k < 32; k++) begin
                if (k != f % 32 && slot_pending[s][k] &&
                    ((f - slot_frame(s, k)) & 16'hFFFF) >= 32) begin
                    slot_pending[s][k] = 0;
                    count(REG_RETIRED);
                end
            end
        endfunction

        function void frame_end();
            lka_expect record;
            int s;
            int k;
            int blocks;
            longint x;
            longint size;
            int full;
            int peak;

            s = frame_stream;
            blocks = frame_width * frame_height;
            // first frame end of the stream
            if (!stream_valid[s]) begin
                for (int i = 0; i < 32; i++) begin
                    slot_pending[s][i] = 0;
                    slot_type[s][i] = 0;
                    slot_full[s][i] = 0;
                    slot_x[s][i] = 0;
                end
                stream_base[s] = 0;
                stream_valid[s] = 1;
            end else begin
                retire_stale(s, frame_number);
            end
            x = frame_cost / blocks;
            if (x > 65535) x = 65535;
            stream_newest[s] = frame_number;
            k = frame_number % 32;
            if (slot_pending[s][k]) count(REG_RETIRED);
            slot_pending[s][k] = 1;
            slot_type[s][k] = frame_type;
            slot_x[s][k] = int'(x);
            slot_blocks[s][k] = blocks;
            trajectory(s, size, full, peak);
            wrap_frame(4 * s + frame_type, x, blocks, size);

            record = new(REC_FRAME, $sformatf("frame %0d of stream %0d", frame_number, s));
            record.word[0] = {1'b0, frame_type[1:0], s[4:0], 8'h0, frame_number[15:0]};
            record.word[1] = frame_cost[31:0];
            record.word[2] = size[31:0];
            record.word[3] = {3'b0, peak[12:0], 3'b0, full[12:0]};
            frame_q.push_back(record);
        endfunction

        function void report(input int s, input int number, input int qp, input longint bits);
            int k;
            int key;
            longint y;
            longint size;
            int full;
            int peak;

            k = number % 32;
            if (!stream_valid[s] || ((stream_newest[s] - number) & 16'hFFFF) >= 32 ||
                !slot_pending[s][k]) begin
                count(REG_LATE_REPORTS);
                return;
            end
            key = 4 * s + slot_type[s][k];
            y = lka_norm_bits(bits, qp, slot_blocks[s][k]);
            fit_update(key, slot_x[s][k], int'(y), qp);
            slot_pending[s][k] = 0;
            stream_base[s] = int'(lka_clamp(stream_base[s] + bits / 1024 - int'(drain[s]),
                                            0, 8191));
            trajectory(s, size, full, peak);
        endfunction

        function void window_read(input int s, input int k);
            lka_expect record;

            record = new(REC_READ, $sformatf("window read of slot %0d stream %0d", k, s));
            record.word[0] = {4'h5, 15'h0, s[4:0], k[7:0]};
            if (stream_valid[s]) begin
                record.word[1] = {slot_pending[s][k], slot_type[s][k][1:0],
                                  slot_full[s][k][12:0], slot_x[s][k][15:0]};
            end
            read_q.push_back(record);
        endfunction

        // --------------------------------------------------------------------
        // Fitter
        // --------------------------------------------------------------------

        // Line of the first n pairs of xs and ys
        function lka_line_t fit_pairs(input int xs [16], input int ys [16], input int n,
                                      input int qp);
            longint sx;
            longint sy;
            longint sxx;
            longint sxy;

            sx = 0;
            sy = 0;
            sxx = 0;
            sxy = 0;
            for (int i = 0; i < n; i++) begin
                sx += xs[i];
                sy += ys[i];
                sxx += longint'(xs[i]) * xs[i];
                sxy += longint'(xs[i]) * ys[i];
            end
            return lka_refit(n, sx, sy, sxx, sxy, longint'(denom_min),
                             longint'($signed(default_slope)), qp);
        endfunction

        function void fit_update(input int key, input int x, input int y, input int qp);
            int index;
            int dropped_x;
            int dropped_y;
            bit dropped;
            int xs [16];
            int ys [16];

            if (!key_valid[key]) begin
                key_n[key] = 0;
                key_head[key] = 0;
                key_valid[key] = 1;
            end
            dropped = (key_n[key] == 16);
            if (!dropped) begin
                index = (key_head[key] + key_n[key]) % 16;
                key_n[key]++;
            end else begin
                index = key_head[key];
                dropped_x = pair_x[key][index];
                dropped_y = pair_y[key][index];
                key_head[key] = (key_head[key] + 1) % 16;
            end
            pair_x[key][index] = x;
            pair_y[key][index] = y;

            for (int i = 0; i < key_n[key]; i++) begin
                xs[i] = pair_x[key][(key_head[key] + i) % 16];
                ys[i] = pair_y[key][(key_head[key] + i) % 16];
            end
            key_line[key] = fit_pairs(xs, ys, key_n[key], qp);

            // wrap coverage
            if (wrap_watch[key]) begin
                wrap_x[key].push_back(x);
                wrap_y[key].push_back(y);
                wrap_dropped[key] = dropped;
            end
            if (wrap_watch[key] && dropped) begin
                for (int j = 0; j < 16; j++) begin
                    int keep_x;
                    int keep_y;

                    keep_x = xs[j];
                    keep_y = ys[j];
                    xs[j] = dropped_x;
                    ys[j] = dropped_y;
                    wrap_lines[key][j] = fit_pairs(xs, ys, 16, qp);
                    xs[j] = keep_x;
                    ys[j] = keep_y;
                end
            end
        endfunction

        // After a wrap, the frame size of a watched key must differ from the
        // size that any other choice of the dropped pair would give
        function void wrap_frame(input int key, input longint x, input longint blocks,
                                 input longint size);
            longint other;

            if (!wrap_watch[key] || !wrap_dropped[key]) return;
            wrap_frames++;
            for (int j = 0; j < 16; j++) begin
                other = lka_size(wrap_lines[key][j], x, blocks);
                if (other == size) begin
                    wrap_blind.push_back($sformatf(
                        "frame %0d of key %0d: size %0d also with pair %0d dropped",
                        frame_number, key, size, j));
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // BIST
        // --------------------------------------------------------------------

        // The bench's memory models hold every write, so a march never fails
        function void bist_start(input logic [9:0] mask);
            if (frame_open) begin
                bist_status = 32'h0000_4000;
                return;
            end
            bist_status = 32'h0000_3000;
            for (int s = 0; s < 32; s++) stream_valid[s] = 0;
            for (int k = 0; k < 128; k++) begin
                key_valid[k] = 0;
                wrap_dropped[k] = 0;
            end
        endfunction

    endclass

endpackage
