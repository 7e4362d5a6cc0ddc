// ----------------------------------------------------------------------------
// lka_intra.sv
// Block buffers, neighbors, job issue and above modes
// ----------------------------------------------------------------------------

module lka_intra #(
    parameter int LANES   = 4,
    parameter int RECORDS = 4
) (
    input  logic         clk,
    input  logic         clk_free,
    input  logic         rst,

    // blocks from control
    input  logic         blk_valid,
    output logic         blk_ready,
    input  logic         blk_ctx,
    input  logic [7:0]   blk_x,
    input  logic [7:0]   blk_y,
    input  logic [7:0]   blk_width,
    input  logic         blk_last,
    input  logic [5:0]   blk_qp,
    input  logic         row_valid,
    input  logic [63:0]  row_data,

    // block copy and jobs to the lanes
    output logic         lane_load,
    output logic [511:0] lane_pixels,
    output logic [127:0] lane_above,
    output logic [63:0]  lane_left,
    output logic [7:0]   lane_corner,
    output logic [39:0]  lane_dc,
    output logic         lane_top_avail,
    output logic         lane_left_avail,
    output logic         job_valid,
    output logic [4:0]   job_cycle,
    output logic         lane_work_due,

    // decision
    output logic         desc_valid,
    output logic         desc_ctx,
    output logic [5:0]   desc_qp,
    output logic         desc_left_avail,
    output logic         above_valid,
    output logic [6:0]   above_modes,
    input  logic         mode_valid,
    input  logic [5:0]   mode_bottom,
    input  logic         blk_done,
    output logic         pipe_idle,
    output logic         busy,

    // BIST of u_above_row and u_above_mode
    input  logic         bist_sel_above_row,
    input  logic         bist_sel_above_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_clear,
    output logic         bist_fail_above_row,
    output logic         bist_fail_above_mode
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int         CYCLES     = (64 + LANES - 1) / LANES;
    localparam logic [4:0] LAST_CYCLE = 5'(CYCLES - 1);
    localparam int         OUTSTANDING = $clog2(RECORDS + 1);

    // ------------------------------------------------------------------------
    // Block buffers
    // ------------------------------------------------------------------------

    // Two pixel buffers let the rows of one block arrive while the other
    // waits for the lanes. Blocks are taken, filled and loaded in the same
    // order.
    logic [1:0][63:0][7:0] buf_pixels;
    logic [1:0]            buf_top;
    logic [1:0]            buf_side;
    logic [1:0]            buf_far;
    logic [1:0]            buf_ctx;
    logic [1:0][5:0]       buf_qp;
    logic [1:0][7:0]       buf_x;
    logic [1:0]            buf_group_end;
    logic [1:0]            buf_wide;
    logic [1:0]            buf_last;

    logic       take;
    logic       load;
    logic [1:0] taken_count;
    logic [1:0] taken_next;
    logic       take_slot;
    logic       fill_slot;
    logic       load_slot;
    logic [2:0] fill_row;
    logic       row_first;
    logic       row_last;
    logic       neighbors_full;

    assign take      = blk_valid & blk_ready;
    assign row_first = row_valid & (fill_row == 3'd0);
    assign row_last  = row_valid & (fill_row == 3'd7);
    assign load      = neighbors_full & (~job_valid | (job_cycle == LAST_CYCLE));

    always_ff @(posedge clk) begin
        if (rst) begin
            taken_count <= 2'd0;
            take_slot   <= 1'b0;
            fill_slot   <= 1'b0;
            load_slot   <= 1'b0;
            fill_row    <= 3'd0;
        end else begin
            taken_count <= taken_next;

            if (take) begin
                take_slot <= ~take_slot;
            end

            if (row_valid) begin
                fill_row <= fill_row + 3'd1;
            end

            if (row_last) begin
                fill_slot <= ~fill_slot;
            end

            if (load) begin
                load_slot <= ~load_slot;
            end
        end
    end

    assign taken_next = taken_count + 2'(take) - 2'(load);

    // Descriptor fields at the transfer
    always_ff @(posedge clk) begin
        if (take) begin
            buf_top[take_slot]       <= (blk_y != 8'd0);
            buf_side[take_slot]      <= (blk_x != 8'd0);
            buf_far[take_slot]       <= (blk_y != 8'd0) & (blk_x != blk_width - 8'd1);
            buf_ctx[take_slot]       <= blk_ctx;
            buf_qp[take_slot]        <= blk_qp;
            buf_x[take_slot]         <= blk_x;
            buf_group_end[take_slot] <= (blk_x[1:0] == 2'd3) | (blk_x == blk_width - 8'd1);
            buf_wide[take_slot]      <= (blk_width > 8'd4);
            buf_last[take_slot]      <= blk_last;
        end
    end

    // Rows
    always_ff @(posedge clk) begin
        if (row_valid) begin
            for (int i = 0; i < 8; i++) begin
                buf_pixels[fill_slot][8*fill_row+i] <= row_data[8*i+:8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Above row memory
    // ------------------------------------------------------------------------

    // Each block reads the above word of its right neighbor's column, and
    // at the start of a row also its own, right after its first row. Its
    // bottom row is written back to its own column after its last row, so
    // no word is overwritten before the blocks below and beside have read it.
    logic        row_ce;
    logic        row_we;
    logic [7:0]  row_addr;
    logic [63:0] row_wdata;
    logic [63:0] row_rdata;
    logic        near_pending;
    logic        far_pending;
    logic [2:0]  near_issued;
    logic [2:0]  far_issued;
    logic [63:0] near_word;
    logic [63:0] far_word;
    logic        build;

    always_ff @(posedge clk) begin
        if (rst) begin
            near_pending <= 1'b0;
            far_pending  <= 1'b0;
            row_ce       <= 1'b0;
            row_we       <= 1'b0;
            near_issued  <= 3'd0;
            far_issued   <= 3'd0;
        end else begin
            row_ce      <= 1'b0;
            row_we      <= 1'b0;
            near_issued <= {near_issued[1:0], 1'b0};
            far_issued  <= {far_issued[1:0], 1'b0};

            if (row_first) begin
                near_pending <= buf_top[fill_slot] & (buf_x[fill_slot] == 8'd0);
                far_pending  <= buf_far[fill_slot];
            end else if (row_last) begin
                row_ce <= 1'b1;
                row_we <= 1'b1;
            end else if (near_pending) begin
                near_pending   <= 1'b0;
                row_ce         <= 1'b1;
                near_issued[0] <= 1'b1;
            end else if (far_pending) begin
                far_pending   <= 1'b0;
                row_ce        <= 1'b1;
                far_issued[0] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_last) begin
            row_addr  <= buf_x[fill_slot];
            row_wdata <= row_data;
        end else if (far_pending && !near_pending) begin
            row_addr <= buf_x[fill_slot] + 8'd1;
        end else begin
            row_addr <= buf_x[fill_slot];
        end
    end

    // The near word of a block is its own read at the start of a row, or
    // else the far word of the block to its left, kept from that block's
    // build.
    always_ff @(posedge clk) begin
        if (near_issued[2]) begin
            near_word <= row_rdata;
        end else if (build) begin
            near_word <= far_word;
        end

        if (far_issued[2]) begin
            far_word <= row_rdata;
        end
    end

    lka_sram_256x64 u_above_row (
        .clk        (clk),
        .rst        (rst),
        .ce         (row_ce),
        .we         (row_we),
        .addr       (row_addr),
        .wdata      (row_wdata),
        .rdata      (row_rdata),
        .bist_sel   (bist_sel_above_row),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_above_row)
    );

    // ------------------------------------------------------------------------
    // Neighbors and DC values
    // ------------------------------------------------------------------------

    // One neighbor set serves the block next for the lanes. A block's build
    // waits until the set is free (the block before it loads into the lanes
    // in that cycle at the latest). Step 1: frame neighbors with their
    // substitutions and partial sums. Step 2: DC values, set full.
    logic        build_pending;
    logic        build_slot;
    logic        finish;
    logic        finish_slot;

    logic [7:0]  previous_corner;
    logic [63:0] previous_column;

    logic [15:0][7:0] neighbor_above;
    logic [7:0][7:0]  neighbor_left;
    logic [7:0]       neighbor_corner;
    logic [4:0][7:0]  neighbor_dc;

    logic [7:0][7:0]  top_near;
    logic [7:0][7:0]  top_far;
    logic [7:0][7:0]  side_column;
    logic [15:0][7:0] above8;
    logic [7:0][7:0]  left8;
    logic [7:0]       corner8;

    assign build = build_pending & ~finish & (~neighbors_full | load);

    always_ff @(posedge clk) begin
        if (rst) begin
            build_pending  <= 1'b0;
            finish         <= 1'b0;
            neighbors_full <= 1'b0;
        end else begin
            finish <= build;

            if (row_last) begin
                build_pending <= 1'b1;
            end else if (build) begin
                build_pending <= 1'b0;
            end

            if (finish) begin
                neighbors_full <= 1'b1;
            end else if (load) begin
                neighbors_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_last) begin
            build_slot <= fill_slot;
        end

        if (build) begin
            finish_slot <= build_slot;
        end
    end

    assign top_near    = near_word;
    assign top_far     = far_word;
    assign side_column = previous_column;

    always_comb begin
        logic top;
        logic side;

        top  = buf_top[build_slot];
        side = buf_side[build_slot];

        for (int i = 0; i < 8; i++) begin
            if (top) begin
                above8[i] = top_near[i];
            end else if (side) begin
                above8[i] = side_column[0];
            end else begin
                above8[i] = 8'd128;
            end

            if (side) begin
                left8[i] = side_column[i];
            end else if (top) begin
                left8[i] = top_near[0];
            end else begin
                left8[i] = 8'd128;
            end
        end

        for (int i = 8; i < 16; i++) begin
            above8[i] = buf_far[build_slot] ? top_far[i-8] : above8[7];
        end

        if (top && side) begin
            corner8 = previous_corner;
        end else if (side) begin
            corner8 = side_column[0];
        end else if (top) begin
            corner8 = top_near[0];
        end else begin
            corner8 = 8'd128;
        end
    end

    // Partial sums of four pixels
    logic [63:0][7:0] build_pixels;
    logic [7:0][9:0]  partial_next;
    logic [7:0][9:0]  partial;

    assign build_pixels = buf_pixels[build_slot];

    function automatic logic [9:0] sum4(input logic [7:0] a, input logic [7:0] b,
                                        input logic [7:0] c, input logic [7:0] d);
        return 10'(a) + 10'(b) + 10'(c) + 10'(d);
    endfunction

    always_comb begin
        partial_next[0] = sum4(above8[0], above8[1], above8[2], above8[3]);
        partial_next[1] = sum4(above8[4], above8[5], above8[6], above8[7]);
        partial_next[2] = sum4(left8[0], left8[1], left8[2], left8[3]);
        partial_next[3] = sum4(left8[4], left8[5], left8[6], left8[7]);
        partial_next[4] = sum4(build_pixels[3], build_pixels[11], build_pixels[19], build_pixels[27]);
        partial_next[5] = sum4(build_pixels[35], build_pixels[43], build_pixels[51], build_pixels[59]);
        partial_next[6] = sum4(build_pixels[24], build_pixels[25], build_pixels[26], build_pixels[27]);
        partial_next[7] = sum4(build_pixels[28], build_pixels[29], build_pixels[30], build_pixels[31]);
    end

    always_ff @(posedge clk) begin
        if (build) begin
            neighbor_above  <= above8;
            neighbor_left   <= left8;
            neighbor_corner <= corner8;
            partial         <= partial_next;
            previous_corner <= top_near[7];

            for (int j = 0; j < 8; j++) begin
                previous_column[8*j+:8] <= build_pixels[8*j+7];
            end
        end
    end

    // DC of the 8x8 prediction and quarters 0 to 3. Quarter 1 has no frame
    // neighbors above in the first block row, quarter 2 none at the left in
    // the first column, and both then repeat a pixel of their own block.
    logic [4:0][7:0]  dc_next;
    logic [9:0]       quarter1_above;
    logic [9:0]       quarter2_left;

    assign quarter1_above = buf_top[finish_slot] ? partial[1] : {buf_pixels[finish_slot][3], 2'b00};
    assign quarter2_left  = buf_side[finish_slot] ? partial[3] : {buf_pixels[finish_slot][24], 2'b00};

    always_comb begin
        dc_next[0] = 8'((12'(partial[0]) + 12'(partial[1]) + 12'(partial[2]) + 12'(partial[3]) + 12'd8) >> 4);
        dc_next[1] = 8'((11'(partial[0]) + 11'(partial[2]) + 11'd4) >> 3);
        dc_next[2] = 8'((11'(quarter1_above) + 11'(partial[4]) + 11'd4) >> 3);
        dc_next[3] = 8'((11'(partial[6]) + 11'(quarter2_left) + 11'd4) >> 3);
        dc_next[4] = 8'((11'(partial[7]) + 11'(partial[5]) + 11'd4) >> 3);
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            neighbor_dc <= dc_next;
        end
    end

    // ------------------------------------------------------------------------
    // Lane load and job issue
    // ------------------------------------------------------------------------

    // The next block loads in the last job cycle of the current one, so
    // blocks follow each other without a gap. The lanes take the pixels of
    // the block once more in the next cycle, from the slot just loaded.
    assign lane_load       = load;
    assign lane_work_due   = finish | neighbors_full | job_valid;
    assign lane_pixels     = buf_pixels[load ? load_slot : ~load_slot];
    assign lane_above      = neighbor_above;
    assign lane_left       = neighbor_left;
    assign lane_corner     = neighbor_corner;
    assign lane_dc         = neighbor_dc;
    assign lane_top_avail  = buf_top[load_slot];
    assign lane_left_avail = buf_side[load_slot];

    // The job counter runs on the free clock, so the unit's gate can stay
    // closed while jobs issue and nothing else in the unit changes.
    always_ff @(posedge clk_free) begin
        if (rst) begin
            job_valid  <= 1'b0;
            job_cycle  <= 5'd0;
            desc_valid <= 1'b0;
        end else begin
            desc_valid <= load;

            if (load) begin
                job_valid <= 1'b1;
                job_cycle <= 5'd0;
            end else if (job_valid) begin
                job_valid <= (job_cycle != LAST_CYCLE);
                job_cycle <= job_cycle + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            desc_ctx        <= buf_ctx[load_slot];
            desc_qp         <= buf_qp[load_slot];
            desc_left_avail <= buf_side[load_slot];
        end
    end

    // ------------------------------------------------------------------------
    // Above modes
    // ------------------------------------------------------------------------

    // Blocks reach decision in load order. Each column keeps the final modes
    // of quarters 2 and 3 and an available bit, four columns to a word. The
    // word of the row above is read when a row enters a group of four
    // columns, and the staging word of the current row is written when it
    // leaves one. A frame four columns wide or less never leaves its group,
    // so its row above is taken from the staging word itself.
    localparam logic [1:0] MODES_PREPARE = 2'd0;
    localparam logic [1:0] MODES_WAIT    = 2'd1;
    localparam logic [1:0] MODES_READY   = 2'd2;

    // Up to three blocks are between the lane load and their final modes.
    // Four entries let the pointers wrap by themselves.
    localparam int QUEUE = 4;

    logic [1:0]            modes_state;
    logic [2:0]            queue_count;
    logic [1:0]            queue_head;
    logic [1:0]            queue_tail;
    logic [QUEUE-1:0][1:0] queue_slot;
    logic [QUEUE-1:0][5:0] queue_group;
    logic [QUEUE-1:0]      queue_top;
    logic [QUEUE-1:0]      queue_end;
    logic [QUEUE-1:0]      queue_wide;
    logic [QUEUE-1:0]      queue_last;
    logic                  queue_pop;

    logic [1:0]  head_slot;
    logic [5:0]  head_group;
    logic        head_top;
    logic        head_end;
    logic        head_wide;
    logic        head_last;

    logic [3:0][6:0] staging;
    logic [3:0][6:0] staging_next;
    logic [3:0][6:0] above_word;
    logic            mode_ce;
    logic            mode_we;
    logic [5:0]      mode_addr;
    logic [27:0]     mode_rdata;
    logic [2:0]      mode_issued;
    logic            prepare;
    logic [2:0]      queue_next;

    assign head_slot  = queue_slot[queue_head];
    assign head_group = queue_group[queue_head];
    assign head_top   = queue_top[queue_head];
    assign head_end   = queue_end[queue_head];
    assign head_wide  = queue_wide[queue_head];
    assign head_last  = queue_last[queue_head];

    assign queue_pop  = mode_valid;
    assign queue_next = queue_count + 3'(load) - 3'(queue_pop);
    assign prepare    = (modes_state == MODES_PREPARE) & (queue_count != 3'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
        end else begin
            queue_count <= queue_next;

            if (load) begin
                queue_tail <= queue_tail + 2'd1;
            end

            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            queue_slot[queue_tail]  <= buf_x[load_slot][1:0];
            queue_group[queue_tail] <= buf_x[load_slot][7:2];
            queue_top[queue_tail]   <= buf_top[load_slot];
            queue_end[queue_tail]   <= buf_group_end[load_slot];
            queue_wide[queue_tail]  <= buf_wide[load_slot];
            queue_last[queue_tail]  <= buf_last[load_slot];
        end
    end

    always_comb begin
        staging_next            = staging;
        staging_next[head_slot] = {1'b1, mode_bottom};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            modes_state <= MODES_PREPARE;
            mode_ce     <= 1'b0;
            mode_we     <= 1'b0;
            mode_issued <= 3'd0;
        end else begin
            mode_ce     <= 1'b0;
            mode_we     <= 1'b0;
            mode_issued <= {mode_issued[1:0], 1'b0};

            case (modes_state)
                MODES_PREPARE: begin
                    if (prepare && head_top && head_slot == 2'd0 && head_wide) begin
                        mode_ce        <= 1'b1;
                        mode_issued[0] <= 1'b1;
                        modes_state    <= MODES_WAIT;
                    end else if (prepare) begin
                        modes_state <= MODES_READY;
                    end
                end

                MODES_WAIT: begin
                    if (mode_issued[2]) begin
                        modes_state <= MODES_READY;
                    end
                end

                default: begin
                    if (mode_valid) begin
                        mode_ce     <= head_end & head_wide & ~head_last;
                        mode_we     <= 1'b1;
                        modes_state <= MODES_PREPARE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (modes_state == MODES_READY && mode_valid) begin
            staging <= staging_next;
        end

        if (prepare || modes_state == MODES_READY) begin
            mode_addr <= head_group;
        end

        if (prepare && head_top && head_slot == 2'd0 && !head_wide) begin
            above_word <= staging;
        end else if (mode_issued[2]) begin
            above_word <= mode_rdata;
        end
    end

    // The head's entry is registered here, as decision's mode chain starts
    // from it at the far end of the lanes.
    always_ff @(posedge clk) begin
        if (prepare && !head_top) begin
            above_modes <= 7'd0;
        end else if (prepare && head_slot == 2'd0 && !head_wide) begin
            above_modes <= staging[0];
        end else if (prepare) begin
            above_modes <= above_word[head_slot];
        end else if (mode_issued[2]) begin
            above_modes <= mode_rdata[6:0];
        end
    end

    assign above_valid = (modes_state == MODES_READY);

    lka_sram_64x28 u_above_mode (
        .clk        (clk),
        .rst        (rst),
        .ce         (mode_ce),
        .we         (mode_we),
        .addr       (mode_addr),
        .wdata      (staging),
        .rdata      (mode_rdata),
        .bist_sel   (bist_sel_above_mode),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_above_mode)
    );

    // ------------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------------

    // A block is taken only when a buffer is free and the decision's record
    // queue has room for it and every block already taken.
    logic [OUTSTANDING-1:0] outstanding;
    logic [OUTSTANDING-1:0] outstanding_next;

    assign outstanding_next = outstanding + OUTSTANDING'(take) - OUTSTANDING'(blk_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= '0;
            blk_ready   <= 1'b0;
            pipe_idle   <= 1'b1;
        end else begin
            outstanding <= outstanding_next;
            blk_ready   <= (taken_next != 2'd2) & (32'(outstanding_next) < RECORDS);
            pipe_idle   <= (outstanding_next == '0) & (queue_count == 3'd0) & (queue_next == 3'd0);
        end
    end

    // Work in the unit, but for an entry waiting for its final modes and for
    // jobs issuing. The final modes and the block's end are announced by
    // decision a cycle ahead, so that wait needs no clock, and the job
    // counter has the free clock.
    assign busy = (taken_count != 2'd0) | build_pending | finish | neighbors_full | desc_valid |
                  near_pending | far_pending | row_ce | (near_issued != 3'd0) | (far_issued != 3'd0) |
                  prepare | (modes_state == MODES_WAIT) | mode_ce | mode_we | (mode_issued != 3'd0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    property rows_expected;
        @(posedge clk) disable iff (rst !== 1'b0) row_valid |-> (taken_count != 2'd0);
    endproperty

    property decision_has_above;
        @(posedge clk) disable iff (rst !== 1'b0) mode_valid |-> (modes_state == MODES_READY);
    endproperty

    property modes_queue_room;
        @(posedge clk) disable iff (rst !== 1'b0) load |-> (32'(queue_count) < QUEUE) || queue_pop;
    endproperty

    property one_build_pending;
        @(posedge clk) disable iff (rst !== 1'b0) row_last |-> !build_pending;
    endproperty

    property block_done_expected;
        @(posedge clk) disable iff (rst !== 1'b0) blk_done |-> (outstanding != '0);
    endproperty

    assert property (rows_expected);
    assert property (decision_has_above);
    assert property (block_done_expected);
    assert property (one_build_pending);
    assert property (modes_queue_room);

endmodule
