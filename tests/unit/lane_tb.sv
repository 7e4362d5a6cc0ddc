// ----------------------------------------------------------------------------
// lane_tb.sv
// Unit testbench of the lanes at three, four and five lanes
// ----------------------------------------------------------------------------

module lane_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int CONFIGS     = 3;
    localparam int FIRST_LANES = 3;
    localparam int BLOCKS      = 24;
    localparam int RESET       = 12;
    localparam int IDLE        = 20;
    localparam int TIME_LIMIT  = 2000;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   cycle  = 0;
    int   errors = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Blocks and the expected SATDs
    // ------------------------------------------------------------------------

    // Picture of each block with its frame neighbors: row 0 holds the
    // corner and the row above, column 0 the column to the left.
    int picture [BLOCKS][9][17];
    bit top_avail [BLOCKS];
    bit far_avail [BLOCKS];
    bit left_avail [BLOCKS];

    logic [511:0] block_pixels [BLOCKS];
    logic [127:0] block_above  [BLOCKS];
    logic [63:0]  block_left   [BLOCKS];
    logic [7:0]   block_corner [BLOCKS];
    logic [39:0]  block_dc     [BLOCKS];

    int expected [BLOCKS][64];
    int results [CONFIGS][BLOCKS][64];
    bit config_done [CONFIGS];

    function automatic logic [7:0] draw_byte();
        return 8'($urandom_range(0, 255));
    endfunction

    function automatic int min_int(input int a, input int b);
        return (a < b) ? a : b;
    endfunction

    // Neighbors of a prediction of size N at (ox, oy), substituted
    function automatic void neighbors(input int b, input int size, input int ox, input int oy,
                                       output int above [16], output int left [8], output int corner);
        bit near_ok;
        bit far_ok;
        bit left_ok;

        near_ok = (oy > 0) || top_avail[b];
        left_ok = (ox > 0) || left_avail[b];
        far_ok  = (ox + 2 * size <= 8) || (oy == 0 && far_avail[b]);

        for (int i = 0; i < 16; i++) begin
            above[i] = (i < 2 * size) ? picture[b][oy][ox+1+i] : 0;
        end
        for (int j = 0; j < 8; j++) begin
            left[j] = (j < size) ? picture[b][oy+1+j][ox] : 0;
        end
        corner = picture[b][oy][ox];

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

        if (!far_ok) begin
            for (int i = size; i < 2 * size; i++) begin
                above[i] = above[size-1];
            end
        end
    endfunction

    function automatic int edge_at(input int k, input int size, input int above [16], input int left [8],
                                   input int corner);
        if (k < size) begin
            return left[size-1-k];
        end
        return (k == size) ? corner : above[k-size-1];
    endfunction

    function automatic int dc_of(input int size, input int above [16], input int left [8]);
        int sum;

        sum = size;
        for (int i = 0; i < size; i++) begin
            sum += above[i] + left[i];
        end
        return sum >> ((size == 8) ? 4 : 3);
    endfunction

    function automatic int predict(input int mode, input int size, input int x, input int y,
                                   input int above [16], input int left [8], input int corner);
        int shift;
        int k;

        shift = (size == 8) ? 4 : 3;

        case (mode)
            0: return ((size - 1 - x) * left[y] + (x + 1) * above[size] + (size - 1 - y) * above[x] +
                       (y + 1) * left[size-1] + size) >> shift;
            1: return dc_of(size, above, left);
            2: return left[y];
            3: return above[x];
            4: return (above[min_int(x + y, 2 * size - 1)] + 2 * above[min_int(x + y + 1, 2 * size - 1)] +
                       above[min_int(x + y + 2, 2 * size - 1)] + 2) >> 2;
            5: return (edge_at(size + x - y - 1, size, above, left, corner) +
                       2 * edge_at(size + x - y, size, above, left, corner) +
                       edge_at(size + x - y + 1, size, above, left, corner) + 2) >> 2;
            6: return (left[min_int(x + y, size - 1)] + 2 * left[min_int(x + y + 1, size - 1)] +
                       left[min_int(x + y + 2, size - 1)] + 2) >> 2;
            default: begin
                k = size + x - (y >> 1);
                return (edge_at(k, size, above, left, corner) + edge_at(k + 1, size, above, left, corner) +
                        1) >> 1;
            end
        endcase
    endfunction

    // Job j: mode j[5:3], 8x8 prediction or quarter prediction by j[2],
    // region or quarter j[1:0]
    function automatic int satd_of(input int b, input int job);
        int hadamard [4][4] = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
        int above [16];
        int left [8];
        int corner;
        int mode;
        int size;
        int rx;
        int ry;
        int ox;
        int oy;
        int residual [4][4];
        int half [4][4];
        int term;
        int sum;

        mode = job / 8;
        size = (job & 4) ? 4 : 8;
        rx   = 4 * (job % 2);
        ry   = 4 * ((job / 2) % 2);
        ox   = (size == 4) ? rx : 0;
        oy   = (size == 4) ? ry : 0;

        neighbors(b, size, ox, oy, above, left, corner);

        for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 4; x++) begin
                residual[y][x] = picture[b][ry+y+1][rx+x+1] -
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
                term = 0;
                for (int x = 0; x < 4; x++) begin
                    term += half[i][x] * hadamard[j][x];
                end
                sum += (term < 0) ? -term : term;
            end
        end

        return (sum + 1) >> 1;
    endfunction

    // Kinds of block: random, flat, and only 0 and 255. Every mix of
    // availability comes with each kind.
    initial begin
        int above [16];
        int left [8];
        int corner;
        int kind;
        int value;

        void'($urandom(20260114));

        for (int b = 0; b < BLOCKS; b++) begin
            kind          = b % 3;
            top_avail[b]  = b[0];
            left_avail[b] = b[1];
            far_avail[b]  = b[0] & b[2];
            value         = $urandom_range(0, 255);

            for (int y = 0; y < 9; y++) begin
                for (int x = 0; x < 17; x++) begin
                    case (kind)
                        1:       picture[b][y][x] = value;
                        2:       picture[b][y][x] = 255 * $urandom_range(0, 1);
                        default: picture[b][y][x] = $urandom_range(0, 255);
                    endcase
                end
            end

            for (int y = 0; y < 8; y++) begin
                for (int x = 0; x < 8; x++) begin
                    block_pixels[b][8*(8*y+x)+:8] = 8'(picture[b][y+1][x+1]);
                end
            end

            neighbors(b, 8, 0, 0, above, left, corner);
            for (int i = 0; i < 16; i++) begin
                block_above[b][8*i+:8] = 8'(above[i]);
            end
            for (int j = 0; j < 8; j++) begin
                block_left[b][8*j+:8] = 8'(left[j]);
            end
            block_corner[b]     = 8'(corner);
            block_dc[b][7:0]    = 8'(dc_of(8, above, left));

            for (int q = 0; q < 4; q++) begin
                neighbors(b, 4, 4 * (q % 2), 4 * (q / 2), above, left, corner);
                block_dc[b][8*(q+1)+:8] = 8'(dc_of(4, above, left));
            end

            for (int j = 0; j < 64; j++) begin
                expected[b][j] = satd_of(b, j);
                for (int c = 0; c < CONFIGS; c++) begin
                    results[c][b][j] = -1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes of each lane count, wired as in lka_top
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < CONFIGS; c++) begin : gen_config
        localparam int         LANES      = FIRST_LANES + c;
        localparam logic [4:0] LAST_CYCLE = 5'((64 + LANES - 1) / LANES - 1);

        logic                   load      = 1'b0;
        logic [511:0]           load_pixels;
        logic [127:0]           load_above;
        logic [63:0]            load_left;
        logic [7:0]             load_corner;
        logic [39:0]            load_dc;
        logic                   load_top_avail;
        logic                   load_left_avail;
        logic                   job_valid = 1'b0;
        logic [4:0]             job_cycle = 5'd0;
        logic [LANES-1:0]       satd_valid;
        logic [LANES-1:0][12:0] satd;
        logic [LANES-1:0]       busy;

        for (genvar i = 0; i < LANES; i++) begin : gen_lane
            lka_lane #(
                .LANES (LANES),
                .LANE  (i)
            ) u_lane (
                .clk             (clk),
                .rst             (rst),
                .load            (load),
                .load_pixels     (load_pixels),
                .load_above      (load_above),
                .load_left       (load_left),
                .load_corner     (load_corner),
                .load_dc         (load_dc),
                .load_top_avail  (load_top_avail),
                .load_left_avail (load_left_avail),
                .job_valid       (job_valid),
                .job_cycle       (job_cycle),
                .satd_valid      (satd_valid[i]),
                .satd            (satd[i]),
                .busy            (busy[i]),
                .test_mode       (1'b0)
            );
        end

        // Issue as in lka_intra: a block loads its neighbors, shows its
        // pixels again in the next cycle while its jobs start, and the next
        // block may load in the last job cycle. Inputs change at the falling
        // edge, and outputs are read there too.
        int next_block;
        int job_block;
        int shown_block;
        int gap;
        int pending [LANES][$];

        always @(negedge clk) begin
            int job;

            if (rst) begin
                load        = 1'b0;
                job_valid   = 1'b0;
                job_cycle   = 5'd0;
                next_block  = 0;
                job_block   = -1;
                shown_block = -1;
                gap         = IDLE;
            end else begin
                // Results in issue order, lane by lane
                for (int i = 0; i < LANES; i++) begin
                    if (satd_valid[i]) begin
                        if (pending[i].size() == 0) begin
                            $display("ERROR: %0d lanes, lane %0d: result with no job at cycle %0d",
                                     LANES, i, cycle);
                            errors++;
                        end else begin
                            job = pending[i].pop_front();
                            results[c][job/64][job%64] = int'(satd[i]);
                        end
                    end
                end

                // Job counter
                shown_block = load ? next_block - 1 : -1;
                if (load) begin
                    job_valid = 1'b1;
                    job_cycle = 5'd0;
                end else if (job_valid) begin
                    job_valid = (job_cycle != LAST_CYCLE);
                    job_cycle = job_cycle + 5'd1;
                end

                if (job_valid) begin
                    for (int i = 0; i < LANES; i++) begin
                        job = int'(job_cycle) * LANES + i;
                        if (job < 64) begin
                            pending[i].push_back(64 * job_block + job);
                        end
                    end
                end

                // Next load, after a random gap
                if (gap > 0) begin
                    gap--;
                end
                load = (next_block < BLOCKS) && (gap == 0) && (!job_valid || job_cycle == LAST_CYCLE);

                // Inputs the lanes must not take are drawn at random
                load_above      = {4{$urandom}};
                load_left       = {2{$urandom}};
                load_corner     = draw_byte();
                load_dc         = {$urandom, draw_byte()};
                load_top_avail  = 1'($urandom_range(0, 1));
                load_left_avail = 1'($urandom_range(0, 1));
                load_pixels     = {16{$urandom}};

                if (load) begin
                    load_pixels     = block_pixels[next_block];
                    load_above      = block_above[next_block];
                    load_left       = block_left[next_block];
                    load_corner     = block_corner[next_block];
                    load_dc         = block_dc[next_block];
                    load_top_avail  = top_avail[next_block];
                    load_left_avail = left_avail[next_block];
                    job_block       = next_block;
                    next_block++;
                    gap = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 6) : 0;
                end else if (shown_block >= 0) begin
                    load_pixels = block_pixels[shown_block];
                end

                config_done[c] = (next_block == BLOCKS) && !load && !job_valid && (busy == '0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        rst = 1'b1;
        repeat (RESET) @(negedge clk);
        rst = 1'b0;

        while (!(config_done[0] && config_done[1] && config_done[2]) && cycle < TIME_LIMIT) begin
            @(negedge clk);
        end

        if (cycle >= TIME_LIMIT) begin
            $display("ERROR: lanes still busy at cycle %0d", cycle);
            errors++;
        end

        for (int b = 0; b < BLOCKS; b++) begin
            for (int j = 0; j < 64; j++) begin
                for (int c = 0; c < CONFIGS; c++) begin
                    if (results[c][b][j] < 0) begin
                        $display("ERROR: %0d lanes: no SATD for block %0d job %0d", FIRST_LANES + c, b, j);
                        errors++;
                    end else if (results[c][b][j] != expected[b][j]) begin
                        $display("ERROR: %0d lanes: block %0d job %0d SATD %0d, expected %0d",
                                 FIRST_LANES + c, b, j, results[c][b][j], expected[b][j]);
                        errors++;
                    end
                end
            end
        end

        $display("%0d blocks at 3, 4 and 5 lanes, %0d errors", BLOCKS, errors);

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
