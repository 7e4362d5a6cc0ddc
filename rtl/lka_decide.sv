// ----------------------------------------------------------------------------
// lka_decide.sv
// Mode decision, block records and frame costs
// ----------------------------------------------------------------------------

module lka_decide #(
    parameter int LANES   = 4,
    parameter int RECORDS = 4
) (
    input  logic                   clk,
    input  logic                   rst,

    // lane results
    input  logic [LANES-1:0]       satd_valid,
    input  logic [LANES-1:0][12:0] satd,

    // block descriptor, one per block in lane order
    input  logic                   desc_valid,
    input  logic                   desc_ctx,
    input  logic [5:0]             desc_qp,
    input  logic                   desc_left_avail,

    // above modes in, final bottom modes out
    input  logic                   above_valid,
    input  logic [6:0]             above_modes,
    output logic                   mode_valid,
    output logic [5:0]             mode_bottom,

    // block records
    output logic                   brec_valid,
    input  logic                   brec_ready,
    output logic [31:0]            brec_data,

    // frame costs
    output logic                   blk_done,
    output logic                   blk_done_ctx,
    output logic [31:0]            frame_cost0,
    output logic [31:0]            frame_cost1,
    input  logic [1:0]             ctx_clear,

    // a block or record in the unit, and final modes or a block's end due in
    // the next cycle
    output logic                   busy,
    output logic                   events_due
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int         CYCLES     = (64 + LANES - 1) / LANES;
    localparam logic [4:0] LAST_CYCLE = 5'(CYCLES - 1);
    localparam logic [2:0] MODE_DC    = 3'd1;

    // Set 0 is the 8x8 prediction, sets 1 to 4 are quarters 0 to 3
    localparam int SETS = 5;

    // Lambda of QP 0 to 51. A QP above 51 takes the value of 51.
    localparam logic [6:0] LAMBDA [52] = '{
        7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd1,  7'd1,  7'd1,
        7'd1,  7'd1,  7'd1,  7'd1,  7'd1,  7'd1,  7'd1,  7'd2,  7'd2,  7'd2,
        7'd2,  7'd3,  7'd3,  7'd3,  7'd4,  7'd4,  7'd5,  7'd5,  7'd6,  7'd7,
        7'd7,  7'd8,  7'd9,  7'd10, 7'd12, 7'd13, 7'd15, 7'd17, 7'd19, 7'd21,
        7'd23, 7'd26, 7'd30, 7'd33, 7'd37, 7'd42, 7'd47, 7'd53, 7'd59, 7'd66,
        7'd74, 7'd83
    };

    function automatic logic [6:0] lambda_of(input logic [5:0] qp);
        return LAMBDA[(qp > 6'd51) ? 6'd51 : qp];
    endfunction

    function automatic logic [2:0] smaller(input logic [2:0] a, input logic [2:0] b);
        return (a < b) ? a : b;
    endfunction

    // ------------------------------------------------------------------------
    // Block descriptors
    // ------------------------------------------------------------------------

    // Up to three blocks are between the lane load and their record: one in
    // the lanes, one whose table is being built and one in the loop. Four
    // entries let the pointers wrap by themselves.
    localparam int DESCRIPTORS = 4;

    logic [2:0]                   desc_count;
    logic [1:0]                   desc_head;
    logic [1:0]                   desc_tail;
    logic [DESCRIPTORS-1:0]       entry_ctx;
    logic [DESCRIPTORS-1:0][6:0]  entry_lambda;
    logic [DESCRIPTORS-1:0]       entry_left;
    logic                         desc_pop;

    logic            head_ctx;
    logic [6:0]      head_lambda;
    logic            head_left;

    assign head_ctx    = entry_ctx[desc_head];
    assign head_lambda = entry_lambda[desc_head];
    assign head_left   = entry_left[desc_head];

    always_ff @(posedge clk) begin
        if (rst) begin
            desc_count <= 3'd0;
            desc_head  <= 2'd0;
            desc_tail  <= 2'd0;
        end else begin
            desc_count <= desc_count + 3'(desc_valid) - 3'(desc_pop);

            if (desc_valid) begin
                desc_tail <= desc_tail + 2'd1;
            end

            if (desc_pop) begin
                desc_head <= desc_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (desc_valid) begin
            entry_ctx[desc_tail]    <= desc_ctx;
            entry_lambda[desc_tail] <= lambda_of(desc_qp);
            entry_left[desc_tail]   <= desc_left_avail;
        end
    end

    // ------------------------------------------------------------------------
    // Lane results
    // ------------------------------------------------------------------------

    // Result cycle t of a block carries job t LANES + i on lane i. Jobs run
    // mode by mode, the four 8x8 regions and then the four quarters, so no
    // set receives two results in one cycle and no cycle touches two 8x8
    // groups.
    logic [4:0]             result_cycle;
    logic                   result_live;
    logic                   result_last;
    logic [LANES-1:0][6:0]  job;

    assign result_live = satd_valid[0];
    assign result_last = result_live & (result_cycle == LAST_CYCLE);

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            job[i] = 7'(result_cycle) * 7'(LANES) + 7'(i);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_cycle <= 5'd0;
        end else if (result_live) begin
            result_cycle <= (result_cycle == LAST_CYCLE) ? 5'd0 : result_cycle + 5'd1;
        end
    end

    // 8x8 groups
    logic [14:0] group_sum;
    logic [14:0] group_total;
    logic        group_seen;
    logic        group_done;
    logic [2:0]  group_mode;
    logic [14:0] group_partial;

    always_comb begin
        group_sum  = 15'd0;
        group_seen = 1'b0;
        group_done = 1'b0;
        group_mode = 3'd0;

        for (int i = 0; i < LANES; i++) begin
            if (satd_valid[i] && !job[i][2]) begin
                group_sum  = group_sum + 15'(satd[i]);
                group_seen = 1'b1;

                if (job[i][1:0] == 2'd3) begin
                    group_done = 1'b1;
                    group_mode = job[i][5:3];
                end
            end
        end
    end

    assign group_total = group_partial + group_sum;

    always_ff @(posedge clk) begin
        if (rst) begin
            group_partial <= 15'd0;
        end else if (group_done) begin
            group_partial <= 15'd0;
        end else if (group_seen) begin
            group_partial <= group_total;
        end
    end

    // A finished 8x8 SATD is registered before its compare with the least.
    // The last group of a block ends at job 59, so it still lands by the
    // block's last result cycle.
    logic        sum8_valid;
    logic [14:0] sum8;
    logic [2:0]  sum8_mode;

    always_ff @(posedge clk) begin
        if (rst) begin
            sum8_valid <= 1'b0;
        end else begin
            sum8_valid <= group_done;
        end
    end

    always_ff @(posedge clk) begin
        if (group_done) begin
            sum8      <= group_total;
            sum8_mode <= group_mode;
        end
    end

    // Quarter results
    logic [3:0]       quarter_seen;
    logic [3:0][12:0] quarter_value;
    logic [3:0][2:0]  quarter_mode;

    always_comb begin
        quarter_seen  = 4'd0;
        quarter_value = '0;
        quarter_mode  = '0;

        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < LANES; i++) begin
                if (satd_valid[i] && job[i][2] && (job[i][1:0] == 2'(k))) begin
                    quarter_seen[k]  = 1'b1;
                    quarter_value[k] = satd[i];
                    quarter_mode[k]  = job[i][5:3];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // SATD store and least SATD of each set
    // ------------------------------------------------------------------------

    // The least of a set is kept as results arrive in mode order, so a tie
    // keeps the lower mode.
    logic [7:0][14:0]      cost8;
    logic [3:0][7:0][12:0] cost_quarter;
    logic [14:0]           least8;
    logic [2:0]            least8_mode;
    logic [3:0][12:0]      least_quarter;
    logic [3:0][2:0]       least_quarter_mode;

    always_ff @(posedge clk) begin
        if (sum8_valid) begin
            cost8[sum8_mode] <= sum8;

            if (sum8_mode == 3'd0 || sum8 < least8) begin
                least8      <= sum8;
                least8_mode <= sum8_mode;
            end
        end

        for (int k = 0; k < 4; k++) begin
            if (quarter_seen[k]) begin
                cost_quarter[k][quarter_mode[k]] <= quarter_value[k];

                if (quarter_mode[k] == 3'd0 || quarter_value[k] < least_quarter[k]) begin
                    least_quarter[k]      <= quarter_value[k];
                    least_quarter_mode[k] <= quarter_mode[k];
                end
            end
        end
    end

    // Per-set views for the table
    logic [SETS-1:0][7:0][14:0] cost;
    logic [SETS-1:0][14:0]      least;
    logic [SETS-1:0][2:0]       least_mode;

    always_comb begin
        cost[0]       = cost8;
        least[0]      = least8;
        least_mode[0] = least8_mode;

        for (int k = 0; k < 4; k++) begin
            for (int p = 0; p < 8; p++) begin
                cost[k+1][p] = 15'(cost_quarter[k][p]);
            end
            least[k+1]      = 15'(least_quarter[k]);
            least_mode[k+1] = least_quarter_mode[k];
        end
    end

    // ------------------------------------------------------------------------
    // Decision table
    // ------------------------------------------------------------------------

    // For every set and every possible most probable mode p the table holds
    // whether p wins (SATD[p] + lambda beats the least SATD + 4 lambda, the
    // lower mode on a tie) and SATD[p] less the least SATD, which is below
    // 3 lambda whenever p wins. A column p is built each cycle from the
    // cycle after the last result. The next block's results overwrite mode p
    // no earlier than p cycles after they start, so every column is read in
    // time, column 0 with the least values before they restart.
    logic                       table_go;
    logic                       table_busy;
    logic                       table_valid;
    logic [2:0]                 table_column;
    logic [SETS-1:0][7:0]       table_win;
    logic [SETS-1:0][7:0][7:0]  table_delta;
    logic [SETS-1:0][14:0]      table_least;
    logic [SETS-1:0][2:0]       table_least_mode;
    logic signed [16:0]         table_base;

    logic [SETS-1:0][14:0]      column_least;
    logic [SETS-1:0][2:0]       column_least_mode;
    logic [SETS-1:0]            column_win;
    logic [SETS-1:0][7:0]       column_delta;
    logic signed [16:0]         next_base;
    logic [8:0]                 lambda3;

    assign lambda3           = 9'(head_lambda) * 9'd3;
    assign column_least      = table_go ? least : table_least;
    assign column_least_mode = table_go ? least_mode : table_least_mode;

    always_comb begin
        logic [14:0]        value;
        logic signed [16:0] gap;

        for (int s = 0; s < SETS; s++) begin
            value = cost[s][table_column];
            gap   = $signed({2'b00, value}) - $signed({2'b00, column_least[s]}) - $signed({8'd0, lambda3});

            column_win[s]   = (table_column == column_least_mode[s]) || (gap < 0) ||
                              ((gap == 0) && (table_column < column_least_mode[s]));
            column_delta[s] = 8'(value - column_least[s]);
        end

        next_base = $signed({2'b00, least[1]}) + $signed({2'b00, least[2]}) +
                    $signed({2'b00, least[3]}) + $signed({2'b00, least[4]}) -
                    $signed({2'b00, least[0]});
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            table_go     <= 1'b0;
            table_busy   <= 1'b0;
            table_column <= 3'd0;
        end else begin
            table_go <= result_last;

            if (table_go) begin
                table_busy <= 1'b1;
            end else if (table_column == 3'd7) begin
                table_busy <= 1'b0;
            end

            if (table_go || table_busy) begin
                table_column <= table_column + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (table_go) begin
            table_least      <= least;
            table_least_mode <= least_mode;
            table_base       <= next_base;
        end

        if (table_go || table_busy) begin
            for (int s = 0; s < SETS; s++) begin
                table_win[s][table_column]   <= column_win[s];
                table_delta[s][table_column] <= column_delta[s];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision loop
    // ------------------------------------------------------------------------

    // From the final modes of the left block to this block's final modes
    // takes two cycles: the mode chain on the table, then the split compare.
    // A set's choice is p when p wins, its least mode otherwise.
    logic            step_valid;
    logic            final_valid;
    logic            step_fire;
    logic [3:0][2:0] final_mode;
    logic            final_split;
    logic [2:0]      final_best8;
    logic [15:0]     final_cost8;
    logic [15:0]     final_margin;

    logic [2:0] left_q1;
    logic [2:0] left_q3;
    logic [2:0] above_q2;
    logic [2:0] above_q3;
    logic [2:0] mpm0;
    logic [2:0] mpm1;
    logic [2:0] mpm2;
    logic [2:0] mpm3;
    logic [3:0][2:0] chain_mode;
    logic [3:0]      chain_win;
    logic [3:0][7:0] chain_delta;

    assign step_fire = table_valid & above_valid & ~step_valid & ~final_valid;

    assign left_q1  = head_left ? final_mode[1] : MODE_DC;
    assign left_q3  = head_left ? final_mode[3] : MODE_DC;
    assign above_q2 = above_modes[6] ? above_modes[2:0] : MODE_DC;
    assign above_q3 = above_modes[6] ? above_modes[5:3] : MODE_DC;

    assign mpm0 = smaller(left_q1, above_q2);
    assign mpm1 = smaller(chain_mode[0], above_q3);
    assign mpm2 = smaller(left_q3, chain_mode[0]);
    assign mpm3 = smaller(chain_mode[2], chain_mode[1]);

    assign chain_mode[0]  = chain_win[0] ? mpm0 : table_least_mode[1];
    assign chain_mode[1]  = chain_win[1] ? mpm1 : table_least_mode[2];
    assign chain_mode[2]  = chain_win[2] ? mpm2 : table_least_mode[3];
    assign chain_mode[3]  = chain_win[3] ? mpm3 : table_least_mode[4];
    assign chain_win[0]   = table_win[1][mpm0];
    assign chain_win[1]   = table_win[2][mpm1];
    assign chain_win[2]   = table_win[3][mpm2];
    assign chain_win[3]   = table_win[4][mpm3];
    assign chain_delta[0] = table_delta[1][mpm0];
    assign chain_delta[1] = table_delta[2][mpm1];
    assign chain_delta[2] = table_delta[3][mpm2];
    assign chain_delta[3] = table_delta[4][mpm3];

    always_ff @(posedge clk) begin
        if (rst) begin
            table_valid <= 1'b0;
        end else if (table_busy && table_column == 3'd7) begin
            table_valid <= 1'b1;
        end else if (step_fire) begin
            table_valid <= 1'b0;
        end
    end

    // Step 1: quarter choices and the 8x8 choice
    logic [3:0][2:0] step_mode;
    logic [3:0][7:0] step_delta;
    logic [2:0]      step_quarter_wins;
    logic [2:0]      step_best8;
    logic            step_win8;
    logic [7:0]      step_delta8;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= step_fire;
        end
    end

    always_ff @(posedge clk) begin
        if (step_fire) begin
            step_mode   <= chain_mode;
            step_best8  <= table_win[0][mpm0] ? mpm0 : table_least_mode[0];
            step_win8   <= table_win[0][mpm0];
            step_delta8 <= table_win[0][mpm0] ? table_delta[0][mpm0] : 8'd0;

            step_quarter_wins <= 3'(chain_win[0]) + 3'(chain_win[1]) + 3'(chain_win[2]) + 3'(chain_win[3]);

            for (int k = 0; k < 4; k++) begin
                step_delta[k] <= chain_win[k] ? chain_delta[k] : 8'd0;
            end
        end
    end

    // Step 2: split cost against the best 8x8 cost. A quarter that takes its
    // most probable mode costs delta + lambda over its least SATD, any other
    // choice 4 lambda, so the difference of the two costs is
    //   base + sum(delta) - delta8 + 3 lambda (non-MPM quarters + MPM 8x8).
    logic [2:0]         split_units;
    logic signed [16:0] margin;
    logic [15:0]        best8_cost;

    assign split_units = (3'd4 - step_quarter_wins) + 3'(step_win8);

    assign margin = table_base + $signed(17'(step_delta[0])) + $signed(17'(step_delta[1])) +
                    $signed(17'(step_delta[2])) + $signed(17'(step_delta[3])) -
                    $signed(17'(step_delta8)) + $signed(17'(lambda3) * 17'(split_units));

    assign best8_cost = 16'(table_least[0]) + 16'(step_delta8) +
                        (step_win8 ? 16'(head_lambda) : 16'(head_lambda) << 2);

    always_ff @(posedge clk) begin
        if (rst) begin
            final_valid <= 1'b0;
            final_mode  <= {4{MODE_DC}};
        end else begin
            final_valid <= step_valid;

            if (step_valid) begin
                final_mode <= margin[16] ? step_mode : {4{step_best8}};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            final_split  <= margin[16];
            final_best8  <= step_best8;
            final_cost8  <= best8_cost;
            final_margin <= 16'(margin);
        end
    end

    assign mode_valid  = final_valid;
    assign mode_bottom = {final_mode[3], final_mode[2]};

    // ------------------------------------------------------------------------
    // Block record
    // ------------------------------------------------------------------------

    // The split cost is the 8x8 cost plus the (negative) margin. A block
    // cost is at most 32,640 + 4 x 83 (every SATD4 is at most 8,160), so the
    // record's 16-bit field never needs its saturation.
    logic [15:0] block_cost;
    logic [31:0] record;

    assign block_cost = final_split ? final_cost8 + final_margin : final_cost8;
    assign record     = {block_cost, final_split, final_best8, final_mode[3], final_mode[2],
                         final_mode[1], final_mode[0]};
    assign desc_pop   = final_valid;

    // ------------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------------

    // Prediction takes a block only while the queue can hold a record for
    // every block it has taken, so records are never dropped.
    localparam int POINTER = $clog2(RECORDS);
    localparam int COUNT   = $clog2(RECORDS + 1);

    logic [RECORDS-1:0][31:0] queue_record;
    logic [RECORDS-1:0]       queue_ctx;
    logic [POINTER-1:0]       queue_write;
    logic [POINTER-1:0]       queue_read;
    logic [COUNT-1:0]         queue_count;
    logic                     queue_pop;

    function automatic logic [POINTER-1:0] next_slot(input logic [POINTER-1:0] slot);
        return (32'(slot) == RECORDS - 1) ? '0 : slot + 1'b1;
    endfunction

    assign brec_valid = (queue_count != '0);
    assign brec_data  = queue_record[queue_read];
    assign queue_pop  = brec_valid & brec_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + COUNT'(final_valid) - COUNT'(queue_pop);

            if (final_valid) begin
                queue_write <= next_slot(queue_write);
            end

            if (queue_pop) begin
                queue_read <= next_slot(queue_read);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (final_valid) begin
            queue_record[queue_write] <= record;
            queue_ctx[queue_write]    <= head_ctx;
        end
    end

    // ------------------------------------------------------------------------
    // Frame costs
    // ------------------------------------------------------------------------

    // The 32-bit sum is split into two 16-bit adds a cycle apart. The low
    // half seen outside is a copy taken with the high half, so a frame cost
    // never shows a half-added block.
    logic [1:0][15:0] cost_low;
    logic [1:0][15:0] cost_high;
    logic [1:0][15:0] shown_low;
    logic [16:0]      low_sum;
    logic             carry_valid;
    logic             carry_ctx;
    logic [15:0]      carry_low;
    logic             carry_high;

    logic             pop_ctx;
    logic [15:0]      pop_cost;

    assign pop_ctx  = queue_ctx[queue_read];
    assign pop_cost = brec_data[31:16];
    assign low_sum  = 17'(cost_low[pop_ctx]) + 17'(pop_cost);

    always_ff @(posedge clk) begin
        if (rst) begin
            carry_valid  <= 1'b0;
            carry_ctx    <= 1'b0;
            blk_done     <= 1'b0;
            blk_done_ctx <= 1'b0;
        end else begin
            carry_valid  <= queue_pop;
            blk_done     <= carry_valid;
            blk_done_ctx <= carry_ctx;

            if (queue_pop) begin
                carry_ctx <= pop_ctx;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            carry_low  <= low_sum[15:0];
            carry_high <= low_sum[16];
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            if (rst || ctx_clear[c]) begin
                cost_low[c]  <= 16'd0;
                cost_high[c] <= 16'd0;
                shown_low[c] <= 16'd0;
            end else begin
                if (queue_pop && pop_ctx == 1'(c)) begin
                    cost_low[c] <= low_sum[15:0];
                end

                if (carry_valid && carry_ctx == 1'(c)) begin
                    cost_high[c] <= cost_high[c] + 16'(carry_high);
                    shown_low[c] <= carry_low;
                end
            end
        end
    end

    assign frame_cost0 = {cost_high[0], shown_low[0]};
    assign frame_cost1 = {cost_high[1], shown_low[1]};

    // Occupancy
    // A descriptor is held from its block's load to its final modes, and a
    // record from then until its cost is added.
    assign busy       = (desc_count != 3'd0) | (queue_count != '0) | carry_valid;
    assign events_due = step_valid | carry_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The next block's table must not start before this block's loop has
    // taken the current one, and prediction must keep the queues in bounds.
    property table_taken_in_time;
        @(posedge clk) disable iff (rst !== 1'b0) table_go |-> !table_valid && !table_busy;
    endproperty

    property record_room;
        @(posedge clk) disable iff (rst !== 1'b0) final_valid |-> (32'(queue_count) < RECORDS) || queue_pop;
    endproperty

    property descriptor_room;
        @(posedge clk) disable iff (rst !== 1'b0) desc_valid |-> (32'(desc_count) < DESCRIPTORS) || desc_pop;
    endproperty

    property descriptor_present;
        @(posedge clk) disable iff (rst !== 1'b0) table_go |-> (desc_count != 3'd0);
    endproperty

    assert property (table_taken_in_time);
    assert property (record_room);
    assert property (descriptor_room);
    assert property (descriptor_present);

endmodule
