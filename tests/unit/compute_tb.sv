// ----------------------------------------------------------------------------
// compute_tb.sv
// Unit testbench of prediction, lanes and decision
// ----------------------------------------------------------------------------

module compute_tb;

    parameter int LANES = 4;

    localparam int RECORDS = 4;
    localparam int CYCLES  = (64 + LANES - 1) / LANES;

    localparam int MAX_BLOCKS = 1600;
    localparam int MAX_WIDTH  = 240;
    localparam int MAX_HEIGHT = 8;

    // ------------------------------------------------------------------------
    // Clock, reset and gated clocks
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    logic             clk_intra;
    logic             clk_decide;
    logic [LANES-1:0] clk_lane;

    lka_icg u_icg_intra (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (1'b0),
        .gclk        (clk_intra)
    );

    lka_icg u_icg_decide (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (1'b0),
        .gclk        (clk_decide)
    );

    // ------------------------------------------------------------------------
    // Units, wired as in lka_top
    // ------------------------------------------------------------------------

    logic         blk_valid;
    logic         blk_ready;
    logic         blk_ctx;
    logic [7:0]   blk_x;
    logic [7:0]   blk_y;
    logic [7:0]   blk_width;
    logic         blk_last;
    logic [5:0]   blk_qp;
    logic         row_valid;
    logic [63:0]  row_data;

    logic         lane_load;
    logic [511:0] lane_pixels;
    logic [127:0] lane_above;
    logic [63:0]  lane_left;
    logic [7:0]   lane_corner;
    logic [39:0]  lane_dc;
    logic         lane_top_avail;
    logic         lane_left_avail;
    logic         job_valid;
    logic [4:0]   job_cycle;

    logic                   desc_valid;
    logic                   desc_ctx;
    logic [5:0]             desc_qp;
    logic                   desc_left_avail;
    logic                   above_valid;
    logic [6:0]             above_modes;
    logic                   mode_valid;
    logic [5:0]             mode_bottom;
    logic [LANES-1:0]       satd_valid;
    logic [LANES-1:0][12:0] satd;

    logic         brec_valid;
    logic         brec_ready;
    logic [31:0]  brec_data;
    logic         blk_done;
    logic         blk_done_ctx;
    logic [31:0]  frame_cost0;
    logic [31:0]  frame_cost1;
    logic [1:0]   ctx_clear;
    logic         pipe_idle;

    logic         bist_fail_above_row;
    logic         bist_fail_above_mode;

    lka_intra #(
        .LANES   (LANES),
        .RECORDS (RECORDS)
    ) u_intra (
        .clk                  (clk_intra),
        .clk_free             (clk),
        .rst                  (rst),
        .blk_valid            (blk_valid),
        .blk_ready            (blk_ready),
        .blk_ctx              (blk_ctx),
        .blk_x                (blk_x),
        .blk_y                (blk_y),
        .blk_width            (blk_width),
        .blk_last             (blk_last),
        .blk_qp               (blk_qp),
        .row_valid            (row_valid),
        .row_data             (row_data),
        .lane_load            (lane_load),
        .lane_pixels          (lane_pixels),
        .lane_above           (lane_above),
        .lane_left            (lane_left),
        .lane_corner          (lane_corner),
        .lane_dc              (lane_dc),
        .lane_top_avail       (lane_top_avail),
        .lane_left_avail      (lane_left_avail),
        .job_valid            (job_valid),
        .job_cycle            (job_cycle),
        .desc_valid           (desc_valid),
        .desc_ctx             (desc_ctx),
        .desc_qp              (desc_qp),
        .desc_left_avail      (desc_left_avail),
        .above_valid          (above_valid),
        .above_modes          (above_modes),
        .mode_valid           (mode_valid),
        .mode_bottom          (mode_bottom),
        .blk_done             (blk_done),
        .pipe_idle            (pipe_idle),
        .bist_sel_above_row   (1'b0),
        .bist_sel_above_mode  (1'b0),
        .bist_ce              (1'b0),
        .bist_we              (1'b0),
        .bist_addr            (8'd0),
        .bist_data            (1'b0),
        .bist_clear           (1'b0),
        .bist_fail_above_row  (bist_fail_above_row),
        .bist_fail_above_mode (bist_fail_above_mode)
    );

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        lka_icg u_icg (
            .clk         (clk),
            .enable      (1'b1),
            .test_enable (1'b0),
            .gclk        (clk_lane[i])
        );

        lka_lane #(
            .LANES (LANES),
            .LANE  (i)
        ) u_lane (
            .clk             (clk_lane[i]),
            .rst             (rst),
            .load            (lane_load),
            .load_pixels     (lane_pixels),
            .load_above      (lane_above),
            .load_left       (lane_left),
            .load_corner     (lane_corner),
            .load_dc         (lane_dc),
            .load_top_avail  (lane_top_avail),
            .load_left_avail (lane_left_avail),
            .job_valid       (job_valid),
            .job_cycle       (job_cycle),
            .satd_valid      (satd_valid[i]),
            .satd            (satd[i]),
            .test_mode       (1'b0)
        );
    end

    lka_decide #(
        .LANES   (LANES),
        .RECORDS (RECORDS)
    ) u_decide (
        .clk             (clk_decide),
        .rst             (rst),
        .satd_valid      (satd_valid),
        .satd            (satd),
        .desc_valid      (desc_valid),
        .desc_ctx        (desc_ctx),
        .desc_qp         (desc_qp),
        .desc_left_avail (desc_left_avail),
        .above_valid     (above_valid),
        .above_modes     (above_modes),
        .mode_valid      (mode_valid),
        .mode_bottom     (mode_bottom),
        .brec_valid      (brec_valid),
        .brec_ready      (brec_ready),
        .brec_data       (brec_data),
        .blk_done        (blk_done),
        .blk_done_ctx    (blk_done_ctx),
        .frame_cost0     (frame_cost0),
        .frame_cost1     (frame_cost1),
        .ctx_clear       (ctx_clear)
    );

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    // Written from the Enkoping-LKA specification, sections 4 and 5, pixel
    // by pixel and mode by mode, without the unit's decompositions.
    int image [MAX_HEIGHT*8][MAX_WIDTH*8];
    int final_modes [MAX_HEIGHT][MAX_WIDTH][4];

    function automatic int lambda_of(input int qp);
        int table_values [52] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1,
                                  1, 1, 1, 1, 1, 1, 1, 2, 2, 2,
                                  2, 3, 3, 3, 4, 4, 5, 5, 6, 7,
                                  7, 8, 9, 10, 12, 13, 15, 17, 19, 21,
                                  23, 26, 30, 33, 37, 42, 47, 53, 59, 66,
                                  74, 83};
        return table_values[qp];
    endfunction

    // Neighbors A[0..2N-1], L[0..N-1] and Q of one prediction, substituted
    function automatic void neighbors(input int bx, input int by, input int width,
                                      input int size, input int ox, input int oy,
                                      output int above [16], output int left [8],
                                      output int corner);
        int  x0;
        int  y0;
        bit  near_ok;
        bit  far_ok;
        bit  left_ok;
        bit  corner_ok;

        x0 = 8 * bx;
        y0 = 8 * by;

        for (int i = 0; i < 16; i++) begin
            above[i] = 0;
        end
        for (int j = 0; j < 8; j++) begin
            left[j] = 0;
        end

        if (oy == 0) begin
            near_ok = (by > 0);
            far_ok  = (by > 0) && ((ox + size > 7) ? (bx < width - 1) : 1'b1);
        end else begin
            near_ok = 1'b1;
            far_ok  = (ox + size <= 7);
        end
        left_ok   = (ox > 0) || (bx > 0);
        corner_ok = near_ok && left_ok;

        for (int i = 0; i < 2 * size; i++) begin
            above[i] = image[y0+oy-1][x0+ox+i];
        end
        for (int j = 0; j < size; j++) begin
            left[j] = image[y0+oy+j][x0+ox-1];
        end
        corner = corner_ok ? image[y0+oy-1][x0+ox-1] : 0;

        if (!near_ok && !left_ok) begin
            for (int i = 0; i < 2 * size; i++) begin
                above[i] = 128;
            end
            for (int j = 0; j < size; j++) begin
                left[j] = 128;
            end
            corner = 128;
        end else if (!near_ok) begin
            for (int i = 0; i < 2 * size; i++) begin
                above[i] = left[0];
            end
            corner = left[0];
        end else if (!left_ok) begin
            for (int j = 0; j < size; j++) begin
                left[j] = above[0];
            end
            corner = above[0];
        end

        if (near_ok && !far_ok) begin
            for (int i = size; i < 2 * size; i++) begin
                above[i] = above[size-1];
            end
        end
    endfunction

    function automatic int edge_at(input int k, input int size, input int above [16],
                                   input int left [8], input int corner);
        if (k < size) begin
            return left[size-1-k];
        end
        if (k == size) begin
            return corner;
        end
        return above[k-size-1];
    endfunction

    function automatic int min_int(input int a, input int b);
        return (a < b) ? a : b;
    endfunction

    function automatic int predict(input int mode, input int size, input int x, input int y,
                                   input int above [16], input int left [8], input int corner);
        int s;
        int sum;
        int a;
        int b;
        int c;
        int d;
        int k;

        s = (size == 8) ? 3 : 2;

        case (mode)
            0: begin
                return ((size - 1 - x) * left[y] + (x + 1) * above[size] +
                        (size - 1 - y) * above[x] + (y + 1) * left[size-1] + size) >> (s + 1);
            end
            1: begin
                sum = size;
                for (int i = 0; i < size; i++) begin
                    sum += above[i] + left[i];
                end
                return sum >> (s + 1);
            end
            2: return left[y];
            3: return above[x];
            4: begin
                a = min_int(x + y, 2 * size - 1);
                b = min_int(x + y + 1, 2 * size - 1);
                c = min_int(x + y + 2, 2 * size - 1);
                return (above[a] + 2 * above[b] + above[c] + 2) >> 2;
            end
            5: begin
                d = x - y;
                return (edge_at(size + d - 1, size, above, left, corner) +
                        2 * edge_at(size + d, size, above, left, corner) +
                        edge_at(size + d + 1, size, above, left, corner) + 2) >> 2;
            end
            6: begin
                a = min_int(x + y, size - 1);
                b = min_int(x + y + 1, size - 1);
                c = min_int(x + y + 2, size - 1);
                return (left[a] + 2 * left[b] + left[c] + 2) >> 2;
            end
            default: begin
                k = size + x - (y >> 1);
                return (edge_at(k, size, above, left, corner) +
                        edge_at(k + 1, size, above, left, corner) + 1) >> 1;
            end
        endcase
    endfunction

    // SATD of the 4x4 region at (rx, ry) of the block, predicted by a
    // prediction of size N at offset (ox, oy)
    function automatic int satd4(input int bx, input int by, input int mode, input int size,
                                 input int ox, input int oy, input int rx, input int ry,
                                 input int above [16], input int left [8], input int corner);
        int residual [4][4];
        int half [4][4];
        int transformed [4][4];
        int hadamard [4][4] = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
        int sum;

        for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 4; x++) begin
                residual[y][x] = image[8*by+ry+y][8*bx+rx+x] -
                                 predict(mode, size, rx - ox + x, ry - oy + y, above, left, corner);
            end
        end

        for (int i = 0; i < 4; i++) begin
            for (int x = 0; x < 4; x++) begin
                half[i][x] = 0;
                for (int y = 0; y < 4; y++) begin
                    half[i][x] += hadamard[i][y] * residual[y][x];
                end
            end
        end

        sum = 0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                transformed[i][j] = 0;
                for (int x = 0; x < 4; x++) begin
                    transformed[i][j] += half[i][x] * hadamard[j][x];
                end
                sum += (transformed[i][j] < 0) ? -transformed[i][j] : transformed[i][j];
            end
        end

        return (sum + 1) >> 1;
    endfunction

    // Decision of one block: record and block cost
    function automatic void decide_block(input int bx, input int by, input int width,
                                         input int qp, output int record, output int cost);
        int above [16];
        int left [8];
        int corner;
        int satd8 [8];
        int satdq [4][8];
        int lambda;
        int left_choice;
        int above_choice;
        int mpm;
        int best8;
        int best8_cost;
        int choice [4];
        int choice_cost [4];
        int split_cost;
        int trial;
        int split;
        int q_left [4];
        int q_above [4];

        lambda = lambda_of(qp);

        // 8x8 prediction, SATD of its four quarters
        neighbors(bx, by, width, 8, 0, 0, above, left, corner);
        for (int m = 0; m < 8; m++) begin
            satd8[m] = 0;
            for (int r = 0; r < 4; r++) begin
                satd8[m] += satd4(bx, by, m, 8, 0, 0, 4 * (r % 2), 4 * (r / 2), above, left, corner);
            end
        end

        // quarter predictions
        for (int q = 0; q < 4; q++) begin
            neighbors(bx, by, width, 4, 4 * (q % 2), 4 * (q / 2), above, left, corner);
            for (int m = 0; m < 8; m++) begin
                satdq[q][m] = satd4(bx, by, m, 4, 4 * (q % 2), 4 * (q / 2),
                                    4 * (q % 2), 4 * (q / 2), above, left, corner);
            end
        end

        // 8x8 decision
        left_choice  = (bx > 0) ? final_modes[by][bx-1][1] : 1;
        above_choice = (by > 0) ? final_modes[by-1][bx][2] : 1;
        mpm          = min_int(left_choice, above_choice);
        best8        = 0;
        best8_cost   = 1 << 30;
        for (int m = 0; m < 8; m++) begin
            trial = satd8[m] + lambda * ((m == mpm) ? 1 : 4);
            if (trial < best8_cost) begin
                best8_cost = trial;
                best8      = m;
            end
        end

        // quarter decisions in order
        for (int q = 0; q < 4; q++) begin
            case (q)
                0: begin
                    q_left[q]  = (bx > 0) ? final_modes[by][bx-1][1] : 1;
                    q_above[q] = (by > 0) ? final_modes[by-1][bx][2] : 1;
                end
                1: begin
                    q_left[q]  = choice[0];
                    q_above[q] = (by > 0) ? final_modes[by-1][bx][3] : 1;
                end
                2: begin
                    q_left[q]  = (bx > 0) ? final_modes[by][bx-1][3] : 1;
                    q_above[q] = choice[0];
                end
                default: begin
                    q_left[q]  = choice[2];
                    q_above[q] = choice[1];
                end
            endcase

            mpm            = min_int(q_left[q], q_above[q]);
            choice[q]      = 0;
            choice_cost[q] = 1 << 30;
            for (int m = 0; m < 8; m++) begin
                trial = satdq[q][m] + lambda * ((m == mpm) ? 1 : 4);
                if (trial < choice_cost[q]) begin
                    choice_cost[q] = trial;
                    choice[q]      = m;
                end
            end
        end

        split_cost = choice_cost[0] + choice_cost[1] + choice_cost[2] + choice_cost[3];
        split      = (split_cost < best8_cost) ? 1 : 0;
        cost       = split ? split_cost : best8_cost;

        for (int q = 0; q < 4; q++) begin
            final_modes[by][bx][q] = split ? choice[q] : best8;
        end

        record = (min_int(cost, 65535) << 16) | (split << 15) | (best8 << 12);
        for (int q = 0; q < 4; q++) begin
            record |= final_modes[by][bx][q] << (3 * q);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus store
    // ------------------------------------------------------------------------

    typedef struct {
        int          frame;
        int          ctx;
        int          x;
        int          y;
        int          width;
        int          qp;
        bit          last;
        logic [63:0] rows [8];
        int          record;
        int          cost;
    } block_t;

    block_t block_list [MAX_BLOCKS];
    int     block_count;
    int     frame_count;
    int     frame_ctx [64];
    int     frame_first [64];
    int     frame_blocks [64];

    // Kinds of picture
    localparam int PICTURE_RANDOM   = 0;
    localparam int PICTURE_FLAT     = 1;
    localparam int PICTURE_GRADIENT = 2;
    localparam int PICTURE_EXTREME  = 3;

    // Adds a frame of width x height blocks; only the first 'sent' blocks
    // are given, so a frame with fewer is closed early as if aborted.
    task automatic add_frame(input int width, input int height, input int qp, input int kind,
                             input int sent);
        int ctx;
        int record;
        int cost;
        int base;
        int value;

        ctx   = frame_count % 2;
        base  = $urandom_range(0, 255);

        for (int y = 0; y < 8 * height; y++) begin
            for (int x = 0; x < 8 * width; x++) begin
                case (kind)
                    PICTURE_FLAT:     value = base;
                    PICTURE_GRADIENT: value = (base + 3 * x + 2 * y + $urandom_range(0, 6)) % 256;
                    PICTURE_EXTREME:  value = $urandom_range(0, 1) * 255;
                    default:          value = $urandom_range(0, 255);
                endcase
                image[y][x] = value;
            end
        end

        frame_ctx[frame_count]    = ctx;
        frame_first[frame_count]  = block_count;
        frame_blocks[frame_count] = sent;

        for (int n = 0; n < sent; n++) begin
            block_list[block_count].frame = frame_count;
            block_list[block_count].ctx   = ctx;
            block_list[block_count].x     = n % width;
            block_list[block_count].y     = n / width;
            block_list[block_count].width = width;
            block_list[block_count].qp    = qp;
            block_list[block_count].last  = (n == width * height - 1);

            for (int r = 0; r < 8; r++) begin
                for (int c = 0; c < 8; c++) begin
                    block_list[block_count].rows[r][8*c+:8] = 8'(image[8*(n/width)+r][8*(n%width)+c]);
                end
            end

            decide_block(n % width, n / width, width, qp, record, cost);
            block_list[block_count].record = record;
            block_list[block_count].cost   = cost;
            block_count++;
        end

        frame_count++;
    endtask

    // ------------------------------------------------------------------------
    // Control model
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge. A transfer, row or record happens
    // at the next rising edge when the values set here say so.
    int  cycle;
    int  spacing;
    int  row_delay;
    bit  row_gaps;
    bit  ready_random;
    int  ready_hold;
    bit  ready_level;

    int  offer_index;
    int  offer_wait;
    int  row_block;
    int  row_number;
    int  row_due [MAX_BLOCKS];
    int  record_index;
    int  taken_index;
    int  done_index;
    int  record_cycle [MAX_BLOCKS];
    int  errors;
    int  running_cost [2];
    int  frames_done [64];
    bit  cleared [64];

    // A frame may start once the previous frame of its context is done
    function automatic bit context_free(input int frame);
        if (frame < 2) begin
            return 1'b1;
        end
        return frames_done[frame-2] == frame_blocks[frame-2];
    endfunction

    always @(negedge clk) begin
        int          frame;
        logic [31:0] shown_cost;
        bit          clearing;

        cycle++;

        if (!rst) begin
            // Done blocks and their frame costs
            if (blk_done) begin
                if (done_index >= block_count) begin
                    $display("ERROR: blk_done with no block outstanding at cycle %0d", cycle);
                    errors++;
                end else begin
                    frame = block_list[done_index].frame;
                    running_cost[block_list[done_index].ctx] += block_list[done_index].cost;
                    frames_done[frame]++;
                    shown_cost = blk_done_ctx ? frame_cost1 : frame_cost0;

                    if (32'(block_list[done_index].ctx) != 32'(blk_done_ctx)) begin
                        $display("ERROR: blk_done_ctx %0d, expected %0d", blk_done_ctx,
                                 block_list[done_index].ctx);
                        errors++;
                    end

                    if (shown_cost != 32'(running_cost[block_list[done_index].ctx])) begin
                        $display("ERROR: frame %0d cost %0d after block %0d, expected %0d",
                                 frame, shown_cost, done_index, running_cost[block_list[done_index].ctx]);
                        errors++;
                    end

                    done_index++;
                end
            end

            if ($isunknown({blk_ready, lane_load, job_valid, desc_valid, above_valid, mode_valid,
                            satd_valid, brec_valid, blk_done, blk_done_ctx, frame_cost0,
                            frame_cost1, pipe_idle})) begin
                $display("ERROR: unknown control output at cycle %0d", cycle);
                errors++;
            end

            if (taken_index > done_index && pipe_idle) begin
                $display("ERROR: pipe_idle with blocks in flight at cycle %0d", cycle);
                errors++;
            end

            // Context clear a cycle ahead of a frame's first block
            ctx_clear <= 2'b00;
            clearing = 1'b0;
            if (offer_index < block_count) begin
                frame = block_list[offer_index].frame;
                if (offer_index == frame_first[frame] && !cleared[frame] && context_free(frame)) begin
                    ctx_clear[frame_ctx[frame]] <= 1'b1;
                    running_cost[frame_ctx[frame]] = 0;
                    cleared[frame] = 1'b1;
                    clearing = 1'b1;
                end
            end

            // Block offers
            if (offer_wait > 0) begin
                offer_wait--;
            end

            if (offer_index < block_count && offer_wait == 0 &&
                cleared[block_list[offer_index].frame] && !clearing) begin
                blk_valid <= 1'b1;
                blk_ctx   <= 1'(block_list[offer_index].ctx);
                blk_x     <= 8'(block_list[offer_index].x);
                blk_y     <= 8'(block_list[offer_index].y);
                blk_width <= 8'(block_list[offer_index].width);
                blk_last  <= block_list[offer_index].last;
                blk_qp    <= 6'(block_list[offer_index].qp);

                if (blk_ready) begin
                    row_due[offer_index] = cycle + row_delay;
                    offer_index++;
                    offer_wait = spacing + (row_gaps ? $urandom_range(0, 6) : 0);
                end
            end else begin
                blk_valid <= 1'b0;
            end

            // Rows, one per cycle at most, block after block
            row_valid <= 1'b0;
            if (row_block < offer_index && cycle >= row_due[row_block] &&
                !(row_gaps && $urandom_range(0, 3) == 0)) begin
                row_valid <= 1'b1;
                row_data  <= block_list[row_block].rows[row_number];
                row_number++;
                if (row_number == 8) begin
                    row_number = 0;
                    row_block++;
                end
            end

            // Records, with random ready and long stretches of backpressure
            // that fill the record queue
            if (ready_random) begin
                if (ready_hold == 0) begin
                    ready_level = ~ready_level;
                    ready_hold  = ready_level ? $urandom_range(1, 60) : $urandom_range(1, 300);
                end
                ready_hold--;
                brec_ready <= ready_level & 1'($urandom_range(0, 1));
            end else begin
                brec_ready <= 1'b1;
            end
        end
    end

    // Transfers are counted and records checked at the rising edge that
    // takes them
    always @(posedge clk) begin
        if (!rst && blk_valid && blk_ready) begin
            taken_index++;
        end

        if (!rst && brec_valid && brec_ready) begin
            if (record_index >= block_count) begin
                $display("ERROR: record %08h with no block outstanding", brec_data);
                errors++;
            end else begin
                if (brec_data != 32'(block_list[record_index].record)) begin
                    $display("ERROR: block %0d (frame %0d, %0d, %0d) record %08h, expected %08h",
                             record_index, block_list[record_index].frame,
                             block_list[record_index].x, block_list[record_index].y,
                             brec_data, block_list[record_index].record);
                    errors++;
                end
                record_cycle[record_index] = cycle;
                record_index++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic reset_state();
        block_count  = 0;
        frame_count  = 0;
        offer_index  = 0;
        offer_wait   = 0;
        row_block    = 0;
        row_number   = 0;
        record_index = 0;
        taken_index  = 0;
        done_index   = 0;
        ready_hold   = 0;
        ready_level  = 1'b0;
        running_cost = '{0, 0};
        for (int f = 0; f < 64; f++) begin
            frames_done[f] = 0;
            cleared[f]     = 1'b0;
        end
    endtask

    // Feeds every stored block and waits until all records and frame costs
    // are out; gives the cycles per block between the first and last record.
    task automatic run_blocks(input string name, output real per_block);
        int limit;

        limit = cycle + 400 * block_count + 400;
        rst   = 1'b0;

        while ((done_index < block_count || !pipe_idle) && cycle < limit) begin
            @(negedge clk);
        end

        if (done_index < block_count) begin
            $display("ERROR: %s: %0d of %0d blocks done when the run timed out", name, done_index,
                     block_count);
            errors++;
        end

        for (int f = 0; f < frame_count; f++) begin
            if (frames_done[f] != frame_blocks[f]) begin
                $display("ERROR: %s: frame %0d has %0d of %0d blocks done", name, f, frames_done[f],
                         frame_blocks[f]);
                errors++;
            end
        end

        per_block = real'(record_cycle[block_count-1] - record_cycle[0]) / real'(block_count - 1);
        $display("%s: %0d blocks in %0d frames, %.3f cycles a block", name, block_count, frame_count,
                 per_block);
    endtask

    task automatic hold_reset();
        rst        = 1'b1;
        blk_valid  = 1'b0;
        row_valid  = 1'b0;
        brec_ready = 1'b0;
        ctx_clear  = 2'b00;
        repeat (4) @(negedge clk);
    endtask

    // Frames of the listed sizes and kinds, contexts alternating
    task automatic add_standard_frames();
        add_frame(1, 1, 30, PICTURE_RANDOM, 1);
        add_frame(3, 2, 22, PICTURE_RANDOM, 6);
        add_frame(9, 4, 37, PICTURE_RANDOM, 36);
        add_frame(3, 2, 51, PICTURE_FLAT, 6);
        add_frame(9, 4, 0, PICTURE_FLAT, 36);
        add_frame(1, 3, 12, PICTURE_RANDOM, 3);
        add_frame(2, 3, 45, PICTURE_GRADIENT, 6);
        add_frame(5, 3, 28, PICTURE_RANDOM, 15);
        add_frame(9, 4, 33, PICTURE_GRADIENT, 11);
        add_frame(4, 3, 7, PICTURE_EXTREME, 12);
        add_frame(12, 2, 40, PICTURE_RANDOM, 24);
        add_frame(1, 1, 18, PICTURE_FLAT, 1);
        add_frame(240, 2, 26, PICTURE_GRADIENT, 480);
        add_frame(3, 3, 35, PICTURE_RANDOM, 9);
    endtask

    // Frames of six blocks or more, so that a frame never waits for the
    // context of the frame two back
    task automatic add_long_frames();
        add_frame(9, 4, 37, PICTURE_RANDOM, 36);
        add_frame(3, 2, 22, PICTURE_RANDOM, 6);
        add_frame(5, 3, 28, PICTURE_GRADIENT, 15);
        add_frame(12, 2, 40, PICTURE_RANDOM, 24);
        add_frame(4, 3, 7, PICTURE_EXTREME, 12);
        add_frame(9, 4, 0, PICTURE_FLAT, 36);
        add_frame(2, 3, 45, PICTURE_RANDOM, 6);
        add_frame(6, 2, 51, PICTURE_RANDOM, 12);
    endtask

    real per_block;
    real paced;
    real saturated;

    initial begin
        cycle  = 0;
        errors = 0;
        void'($urandom(20260101 + LANES));

        // Control's own pacing: a transfer at most every 11 cycles, rows
        // from 5 cycles after it
        hold_reset();
        reset_state();
        spacing      = 10;
        row_delay    = 5;
        row_gaps     = 1'b0;
        ready_random = 1'b0;
        add_standard_frames();
        run_blocks("frames", per_block);

        // Random row gaps, offer delays and record backpressure
        hold_reset();
        reset_state();
        spacing      = 0;
        row_delay    = 1;
        row_gaps     = 1'b1;
        ready_random = 1'b1;
        add_standard_frames();
        run_blocks("stalls", per_block);

        // Sustained rate over frame boundaries, at control's pacing and with
        // blocks offered as fast as they are taken
        hold_reset();
        reset_state();
        spacing      = 10;
        row_delay    = 5;
        row_gaps     = 1'b0;
        ready_random = 1'b0;
        add_long_frames();
        run_blocks("paced", paced);

        hold_reset();
        reset_state();
        spacing      = 0;
        row_delay    = 3;
        row_gaps     = 1'b0;
        ready_random = 1'b0;
        add_long_frames();
        add_long_frames();
        run_blocks("saturated", saturated);

        if (paced > real'(CYCLES) + 0.001 || saturated > real'(CYCLES) + 0.001) begin
            $display("ERROR: more than %0d cycles a block", CYCLES);
            errors++;
        end

        $display("LANES %0d: FIGURE block_cycles %.3f (paced %.3f), %0d errors", LANES, saturated,
                 paced, errors);

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
