// ----------------------------------------------------------------------------
// lka_predictor.sv
// Back-end sequencer, stream state, window and trajectory
// ----------------------------------------------------------------------------

module lka_predictor (
    input  logic         clk,
    input  logic         rst,
    input  logic         valid_clear,

    // entries from control
    input  logic         ev_valid,
    output logic         ev_ready,
    input  logic [1:0]   ev_kind,
    input  logic [4:0]   ev_stream,
    input  logic [15:0]  ev_frame,
    input  logic [1:0]   ev_type,
    input  logic [5:0]   ev_qp,
    input  logic [31:0]  ev_value,
    input  logic [14:0]  ev_blocks,
    input  logic         ev_aborted,
    input  logic [4:0]   ev_slot,
    output logic         be_idle,

    // registers and counters
    input  logic [415:0] drain,
    output logic [2:0]   count_retired,
    output logic         count_late,

    // frame and read records
    output logic         prec_valid,
    input  logic         prec_ready,
    output logic [31:0]  prec_data,
    output logic [1:0]   prec_class,
    output logic         prec_last,

    // fitter operations
    output logic         fit_start,
    output logic         fit_update,
    output logic         fit_mean,
    output logic [4:0]   fit_stream,
    output logic [1:0]   fit_type,
    output logic [15:0]  fit_x,
    output logic [31:0]  fit_value,
    output logic [5:0]   fit_qp,
    output logic [14:0]  fit_blocks,
    input  logic         fit_done,
    input  logic [15:0]  fit_mean_x,

    // line evaluation
    output logic         eval_valid,
    output logic [1:0]   eval_type,
    output logic [15:0]  eval_x,
    output logic [14:0]  eval_blocks,
    input  logic         size_valid,
    input  logic [31:0]  size,

    // BIST
    input  logic         bist_sel_window,
    input  logic         bist_sel_trajectory,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_clear,
    output logic         bist_fail_window,
    output logic         bist_fail_trajectory
);

    localparam logic [1:0] KIND_FRAME_END = 2'd0;
    localparam logic [1:0] KIND_REPORT    = 2'd1;
    localparam logic [1:0] KIND_WINDOW    = 2'd2;

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_LOOKUP,
        ST_DISPATCH,
        ST_SLOT_WAIT,
        ST_SLOT,
        ST_FIT_UPDATE,
        ST_FIT_LOAD,
        ST_WALK,
        ST_COMMIT,
        ST_RECORD,
        ST_FINISH
    } state_t;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    state_t       state;
    logic         slot_wait;

    logic [1:0]   entry_kind;
    logic [4:0]   entry_stream;
    logic [15:0]  entry_frame;
    logic [1:0]   entry_type;
    logic [5:0]   entry_qp;
    logic [31:0]  entry_value;
    logic [14:0]  entry_blocks;
    logic         entry_aborted;
    logic [4:0]   entry_slot;

    logic [31:0]  stream_valid;
    logic [15:0]  stream_newest [32];
    logic [12:0]  stream_base   [32];
    logic         current_valid;
    logic [15:0]  current_newest;
    logic [12:0]  current_base;
    logic [12:0]  current_drain;

    logic [15:0]  report_age;
    logic         report_late;
    logic [2:0]   slot_word;
    logic [1:0]   slot_position;
    logic [15:0]  slot_field;
    logic [15:0]  slot_x;
    logic [14:0]  slot_blocks;
    logic [31:0]  read_data;

    logic [4:0]   walk_newest_slot;
    logic [12:0]  walk_base;
    logic         walk_insert;
    logic         walk_clear;
    logic [15:0]  newest_step;
    logic [4:0]   stale_first;
    logic [4:0]   stale_last;

    logic         walk_active;
    logic [4:0]   walk_start;
    logic [1:0]   walk_end_position;
    logic [3:0]   walk_visits;
    logic [15:0]  insert_x;
    logic [3:0]   fetch_next;
    logic         fetch_access;
    logic         fetch_load;
    logic         held_valid;
    logic [3:0]   held_visit;
    logic [2:0]   fetch_word;
    logic         fetch_hazard;
    logic         fetch_now;
    logic         walk_done;

    logic         held_first;
    logic         held_last;
    logic [1:0]   held_low;
    logic [1:0]   held_high;
    logic [2:0]   held_word;
    logic [3:0]   range_mask;
    logic [3:0]   stale_mask;
    logic [3:0]   consume_stale;
    logic [63:0]  consume_traj;
    logic [127:0] consume_window;
    logic [3:0]   consume_mask;
    logic         consume_dirty;
    logic         consume_retire;
    logic [2:0]   consume_retired;
    logic         consume_now;

    logic [63:0]  queue_traj [4];
    logic [2:0]   queue_word [4];
    logic [3:0]   queue_fill [4];
    logic [1:0]   queue_head;
    logic [2:0]   queue_count;
    logic [1:0]   queue_tail;
    logic         writeback_now;
    logic [3:0]   offer_mask;
    logic [127:0] offer_window;
    logic [1:0]   offer_entry;
    logic         offer_phase;
    logic         offer_now;
    logic [1:0]   offer_position;
    logic         fill_pending;
    logic         fill_found;
    logic [1:0]   fill_entry;
    logic [1:0]   fill_position;

    logic [12:0]  fullness;
    logic [12:0]  peak;
    logic [31:0]  last_size;

    logic [1:0]   record_beat;
    logic [1:0]   record_last_beat;
    logic [31:0]  record_next;
    logic         record_start;

    logic         traj_ce;
    logic         traj_we;
    logic [7:0]   traj_addr;
    logic [63:0]  traj_wdata;
    logic [63:0]  traj_rdata;
    logic         window_ce;
    logic         window_we;
    logic [7:0]   window_addr;
    logic [127:0] window_wdata;
    logic [127:0] window_rdata;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // Fullness step, clamp(level + min(16383, kilobits) - drain, 0, 8191).
    // The 14-bit bound on the added term cannot change the clamped result.
    function automatic logic [12:0] fullness_step(input logic [12:0] level, input logic [21:0] kilobits, input logic [12:0] drained);
        logic [13:0] added;
        logic [15:0] total;
        added = (kilobits[21:14] != '0) ? 14'h3FFF : kilobits[13:0];
        total = {3'b0, level} + {2'b0, added} - {3'b0, drained};
        if (total[15]) begin
            return '0;
        end else if (total[14:13] != '0) begin
            return 13'h1FFF;
        end else begin
            return total[12:0];
        end
    endfunction

    function automatic logic [1:0] lowest_set(input logic [3:0] mask);
        if (mask[0]) begin
            return 2'd0;
        end else if (mask[1]) begin
            return 2'd1;
        end else if (mask[2]) begin
            return 2'd2;
        end else if (mask[3]) begin
            return 2'd3;
        end else begin
            return 2'd0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry sequencer
    // ------------------------------------------------------------------------

    assign ev_ready = (state == ST_IDLE);
    assign be_idle  = (state == ST_IDLE);

    assign report_age    = current_newest - entry_frame;
    assign report_late   = ~current_valid | (report_age > 16'd31);
    assign slot_word     = (entry_kind == KIND_WINDOW) ? entry_slot[4:2] : entry_frame[4:2];
    assign slot_position = (entry_kind == KIND_WINDOW) ? entry_slot[1:0] : entry_frame[1:0];
    assign slot_field    = traj_rdata[16*slot_position +: 16];
    assign slot_x        = window_rdata[32*slot_position +: 16];
    assign slot_blocks   = window_rdata[32*slot_position+16 +: 15];

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= ST_IDLE;
            slot_wait     <= 1'b0;
            count_late    <= 1'b0;
            fit_start     <= 1'b0;
            prec_valid    <= 1'b0;
            record_beat   <= '0;
        end else begin
            count_late <= 1'b0;
            fit_start  <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (ev_valid) begin
                        state <= ST_LOOKUP;
                    end
                end
                ST_LOOKUP: begin
                    state <= ST_DISPATCH;
                end
                ST_DISPATCH: begin
                    case (entry_kind)
                        KIND_FRAME_END: begin
                            if (entry_aborted) begin
                                state      <= ST_RECORD;
                                prec_valid <= 1'b1;
                            end else begin
                                state     <= ST_FIT_LOAD;
                                fit_start <= 1'b1;
                            end
                        end
                        KIND_REPORT: begin
                            if (report_late) begin
                                state      <= ST_FINISH;
                                count_late <= 1'b1;
                            end else begin
                                state     <= ST_SLOT_WAIT;
                                slot_wait <= 1'b0;
                            end
                        end
                        KIND_WINDOW: begin
                            if (current_valid) begin
                                state     <= ST_SLOT_WAIT;
                                slot_wait <= 1'b0;
                            end else begin
                                state      <= ST_RECORD;
                                prec_valid <= 1'b1;
                            end
                        end
                        default: begin
                            state <= ST_FINISH;
                        end
                    endcase
                end
                ST_SLOT_WAIT: begin
                    slot_wait <= 1'b1;
                    if (slot_wait) begin
                        state <= ST_SLOT;
                    end
                end
                ST_SLOT: begin
                    if (entry_kind == KIND_WINDOW) begin
                        state      <= ST_RECORD;
                        prec_valid <= 1'b1;
                    end else if (!slot_field[15]) begin
                        state      <= ST_FINISH;
                        count_late <= 1'b1;
                    end else begin
                        state     <= ST_FIT_UPDATE;
                        fit_start <= 1'b1;
                    end
                end
                ST_FIT_UPDATE: begin
                    if (fit_done) begin
                        state     <= ST_FIT_LOAD;
                        fit_start <= 1'b1;
                    end
                end
                ST_FIT_LOAD: begin
                    if (fit_done) begin
                        state <= ST_WALK;
                    end
                end
                ST_WALK: begin
                    if (walk_done) begin
                        state <= ST_COMMIT;
                    end
                end
                ST_COMMIT: begin
                    if (entry_kind == KIND_FRAME_END) begin
                        state      <= ST_RECORD;
                        prec_valid <= 1'b1;
                    end else begin
                        state <= ST_FINISH;
                    end
                end
                ST_RECORD: begin
                    if (prec_ready) begin
                        if (record_beat == record_last_beat) begin
                            state       <= ST_FINISH;
                            prec_valid  <= 1'b0;
                            record_beat <= '0;
                        end else begin
                            record_beat <= record_beat + 2'd1;
                        end
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // Entry fields
    always_ff @(posedge clk) begin
        if (state == ST_IDLE && ev_valid) begin
            entry_kind    <= ev_kind;
            entry_stream  <= ev_stream;
            entry_frame   <= ev_frame;
            entry_type    <= ev_type;
            entry_qp      <= ev_qp;
            entry_value   <= ev_value;
            entry_blocks  <= ev_blocks;
            entry_aborted <= ev_aborted;
            entry_slot    <= ev_slot;
        end
    end

    // Stream state lookup, a stage of its own behind the 32:1 selects
    always_ff @(posedge clk) begin
        if (state == ST_LOOKUP) begin
            current_valid  <= stream_valid[entry_stream];
            current_newest <= stream_newest[entry_stream];
            current_base   <= stream_base[entry_stream];
            current_drain  <= drain[13*entry_stream +: 13];
        end
    end

    // Stale slots of a frame end, as ages behind the new frame. Moving
    // forward by 1 to 31 leaves the numbers passed over, moving back by 1 to
    // 32 leaves those above the new frame, and any other step leaves every
    // slot but the new frame's.
    assign newest_step = entry_frame - current_newest;

    // Walk set-up and report values
    always_ff @(posedge clk) begin
        case (state)
            ST_DISPATCH: begin
                walk_newest_slot <= entry_frame[4:0];
                walk_base        <= current_valid ? current_base : '0;
                walk_insert      <= 1'b1;
                walk_clear       <= ~current_valid;
                read_data        <= '0;
                if (!current_valid || newest_step == '0) begin
                    stale_first <= 5'd31;
                    stale_last  <= 5'd0;
                end else if (newest_step[15:5] == '0) begin
                    stale_first <= 5'd1;
                    stale_last  <= newest_step[4:0] - 5'd1;
                end else if (newest_step[15:5] == '1) begin
                    stale_first <= newest_step[4:0];
                    stale_last  <= 5'd31;
                end else begin
                    stale_first <= 5'd1;
                    stale_last  <= 5'd31;
                end
            end
            ST_SLOT: begin
                walk_newest_slot <= current_newest[4:0];
                walk_base        <= fullness_step(current_base, entry_value[31:10], current_drain);
                walk_insert      <= 1'b0;
                walk_clear       <= 1'b0;
                read_data        <= {slot_field, slot_x};
                stale_first      <= 5'd31;
                stale_last       <= 5'd0;
            end
            ST_FIT_LOAD: begin
                insert_x <= fit_mean_x;
            end
            default: begin
            end
        endcase
    end

    // Fitter operation fields, held until the fitter is done
    always_ff @(posedge clk) begin
        case (state)
            ST_DISPATCH: begin
                fit_update <= 1'b0;
                fit_mean   <= 1'b1;
                fit_stream <= entry_stream;
                fit_value  <= entry_value;
                fit_blocks <= entry_blocks;
            end
            ST_SLOT: begin
                fit_update <= 1'b1;
                fit_mean   <= 1'b0;
                fit_stream <= entry_stream;
                fit_type   <= slot_field[14:13];
                fit_x      <= slot_x;
                fit_value  <= entry_value;
                fit_qp     <= entry_qp;
                fit_blocks <= slot_blocks;
            end
            ST_FIT_UPDATE: begin
                if (fit_done) begin
                    fit_update <= 1'b0;
                end
            end
            default: begin
            end
        endcase
    end

    // Stream state
    always_ff @(posedge clk) begin
        if (rst || valid_clear) begin
            stream_valid <= '0;
        end else if (state == ST_COMMIT && entry_kind == KIND_FRAME_END) begin
            stream_valid[entry_stream] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == ST_COMMIT) begin
            stream_base[entry_stream] <= walk_base;
            if (entry_kind == KIND_FRAME_END) begin
                stream_newest[entry_stream] <= entry_frame;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Trajectory walk
    // ------------------------------------------------------------------------

    // Slots are visited in frame order from newest + 1 to newest, a memory
    // word of four slots at a time. When newest + 1 is not the first slot of
    // its word, that word is visited first for its upper slots and again last
    // for its lower ones, so the walk makes nine visits.

    assign held_first = (held_visit == 4'd0);
    assign held_last  = (held_visit == walk_visits - 4'd1);
    assign held_low   = held_first ? walk_start[1:0] : 2'd0;
    assign held_high  = held_last ? walk_end_position : 2'd3;
    assign held_word  = walk_start[4:2] + held_visit[2:0];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [4:0] age;
            age           = walk_newest_slot - {held_word, 2'(p)};
            range_mask[p] = (2'(p) >= held_low) && (2'(p) <= held_high);
            stale_mask[p] = range_mask[p] && (age != '0) && (age >= stale_first) && (age <= stale_last);
        end

        consume_traj   = traj_rdata;
        consume_window = window_rdata;
        // First frame end of a stream: every slot of the stream is cleared,
        // so a window read never returns contents from before the stream
        // became valid
        if (walk_clear) begin
            consume_traj   = '0;
            consume_window = '0;
        end

        // Stale slots are retired before the trajectory, which skips them
        for (int p = 0; p < 4; p++) begin
            consume_stale[p]      = consume_traj[16*p+15] & stale_mask[p];
            consume_traj[16*p+15] = consume_traj[16*p+15] & ~stale_mask[p];
        end

        // Slot of the new frame, selected by a constant index in each pass
        consume_retire = 1'b0;
        for (int p = 0; p < 4; p++) begin
            if (held_last && walk_insert && (walk_end_position == 2'(p))) begin
                consume_retire              = consume_traj[16*p+15];
                consume_traj[16*p+13 +: 3]  = {1'b1, entry_type};
                consume_window[32*p +: 32]  = {1'b0, entry_blocks, insert_x};
            end
        end

        for (int p = 0; p < 4; p++) begin
            consume_mask[p] = consume_traj[16*p+15] & range_mask[p];
        end
        consume_dirty = walk_clear | (held_last & walk_insert) | (consume_mask != '0) | (consume_stale != '0);

        consume_retired = 3'(consume_retire);
        for (int p = 0; p < 4; p++) begin
            consume_retired = consume_retired + 3'(consume_stale[p]);
        end
    end

    assign queue_tail    = queue_head + queue_count[1:0];
    assign consume_now   = walk_active & held_valid & (offer_mask == '0) & ~queue_count[2];
    assign writeback_now = walk_active & (queue_count != '0) & (queue_fill[queue_head] == '0);
    assign offer_now     = walk_active & (offer_mask != '0) & ~offer_phase;
    assign offer_position = lowest_set(offer_mask);

    // A word is not read while an older copy of it waits in the queue. The
    // first visit's word comes back as the last visit, and timing alone keeps
    // its write ahead of that read by only about a cycle.
    always_comb begin
        logic [1:0] entry;
        fetch_word   = walk_start[4:2] + fetch_next[2:0];
        fetch_hazard = 1'b0;
        entry        = queue_head;
        for (int i = 0; i < 4; i++) begin
            if ((3'(i) < queue_count) && (queue_word[entry] == fetch_word)) begin
                fetch_hazard = 1'b1;
            end
            entry = entry + 2'd1;
        end
    end

    assign fetch_now = walk_active
                     & (fetch_next != walk_visits)
                     & ~fetch_access
                     & ~fetch_load
                     & (~held_valid | consume_now)
                     & ~writeback_now
                     & ~fetch_hazard;

    assign walk_done = walk_active
                     & (fetch_next == walk_visits)
                     & ~fetch_access
                     & ~fetch_load
                     & ~held_valid
                     & (queue_count == '0);

    // Fill target, the oldest word still waiting for a fullness
    always_comb begin
        logic [1:0] entry;
        fill_found    = 1'b0;
        fill_entry    = queue_head;
        fill_position = '0;
        entry         = queue_head;
        for (int i = 0; i < 4; i++) begin
            if (!fill_found && (3'(i) < queue_count) && (queue_fill[entry] != '0)) begin
                fill_found    = 1'b1;
                fill_entry    = entry;
                fill_position = lowest_set(queue_fill[entry]);
            end
            entry = entry + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_active   <= 1'b0;
            fetch_next    <= '0;
            fetch_access  <= 1'b0;
            fetch_load    <= 1'b0;
            held_valid    <= 1'b0;
            queue_head    <= '0;
            queue_count   <= '0;
            offer_mask    <= '0;
            offer_phase   <= 1'b0;
            eval_valid    <= 1'b0;
            fill_pending  <= 1'b0;
            count_retired <= '0;
            for (int i = 0; i < 4; i++) begin
                queue_fill[i] <= '0;
            end
        end else begin
            eval_valid    <= 1'b0;
            count_retired <= '0;
            fill_pending  <= size_valid;
            offer_phase   <= walk_active & ~offer_phase;
            fetch_access  <= fetch_now;
            fetch_load    <= fetch_access;

            if (state == ST_FIT_LOAD && fit_done) begin
                walk_active       <= 1'b1;
                walk_start        <= walk_newest_slot + 5'd1;
                walk_end_position <= walk_newest_slot[1:0];
                walk_visits       <= (walk_newest_slot[1:0] == 2'd3) ? 4'd8 : 4'd9;
                fetch_next        <= '0;
            end else if (walk_done) begin
                walk_active <= 1'b0;
            end

            // Fetch
            if (fetch_now) begin
                fetch_next <= fetch_next + 4'd1;
                held_visit <= fetch_next;
            end
            if (fetch_load) begin
                held_valid <= 1'b1;
            end else if (consume_now) begin
                held_valid <= 1'b0;
            end

            // Take a fetched word into the queue
            if (consume_now && consume_dirty) begin
                for (int e = 0; e < 4; e++) begin
                    if (queue_tail == 2'(e)) begin
                        queue_traj[e] <= consume_traj;
                        queue_word[e] <= held_word;
                        queue_fill[e] <= consume_mask;
                    end
                end
                offer_mask             <= consume_mask;
                offer_window           <= consume_window;
                offer_entry            <= queue_tail;
            end
            if (consume_now) begin
                count_retired <= consume_retired;
            end

            // Offer one pending slot every other cycle, so that the fitter's
            // second pass of each slot never meets the first pass of another
            if (offer_now) begin
                offer_mask[offer_position] <= 1'b0;
                eval_valid                 <= 1'b1;
                eval_type                  <= queue_traj[offer_entry][16*offer_position+13 +: 2];
                eval_x                     <= offer_window[32*offer_position +: 16];
                eval_blocks                <= offer_window[32*offer_position+16 +: 15];
            end

            // Fill a fullness into its word
            // Each queue word and slot is written by a constant index, so
            // this write and the queue's new word never share a port
            if (fill_pending && fill_found) begin
                for (int e = 0; e < 4; e++) begin
                    for (int p = 0; p < 4; p++) begin
                        if ((fill_entry == 2'(e)) && (fill_position == 2'(p))) begin
                            queue_traj[e][16*p +: 13] <= fullness;
                            queue_fill[e][p]          <= 1'b0;
                        end
                    end
                end
            end

            // Write back the oldest word
            if (writeback_now) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(consume_now && consume_dirty) - 3'(writeback_now);
        end
    end

    // Fullness and peak
    always_ff @(posedge clk) begin
        if (state == ST_FIT_LOAD && fit_done) begin
            fullness <= walk_base;
            peak     <= '0;
        end else begin
            if (size_valid) begin
                fullness  <= fullness_step(fullness, size[31:10], current_drain);
                last_size <= size;
            end
            if (fill_pending && fullness > peak) begin
                peak <= fullness;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            traj_ce   <= 1'b0;
            traj_we   <= 1'b0;
            window_ce <= 1'b0;
            window_we <= 1'b0;
        end else begin
            traj_ce   <= 1'b0;
            traj_we   <= 1'b0;
            window_ce <= 1'b0;
            window_we <= 1'b0;
            if (state == ST_DISPATCH && ((entry_kind == KIND_REPORT && !report_late) || (entry_kind == KIND_WINDOW && current_valid))) begin
                traj_ce   <= 1'b1;
                window_ce <= 1'b1;
            end else if (state == ST_SLOT && entry_kind == KIND_REPORT && slot_field[15]) begin
                traj_ce <= 1'b1;
                traj_we <= 1'b1;
            end else if (writeback_now) begin
                traj_ce <= 1'b1;
                traj_we <= 1'b1;
            end else if (fetch_now) begin
                traj_ce   <= 1'b1;
                window_ce <= 1'b1;
            end
            if (consume_now && (walk_clear || (held_last && walk_insert))) begin
                window_ce <= 1'b1;
                window_we <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == ST_DISPATCH) begin
            traj_addr   <= {entry_stream, slot_word};
            window_addr <= {entry_stream, slot_word};
        end else if (state == ST_SLOT) begin
            traj_wdata <= traj_rdata;
            for (int p = 0; p < 4; p++) begin
                if (slot_position == 2'(p)) begin
                    traj_wdata[16*p+15] <= 1'b0;
                end
            end
        end else if (writeback_now) begin
            traj_addr  <= {entry_stream, queue_word[queue_head]};
            traj_wdata <= queue_traj[queue_head];
        end else if (fetch_now) begin
            traj_addr   <= {entry_stream, fetch_word};
            window_addr <= {entry_stream, fetch_word};
        end
        if (consume_now && (walk_clear || (held_last && walk_insert))) begin
            window_addr  <= {entry_stream, held_word};
            window_wdata <= consume_window;
        end
    end

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    assign record_last_beat = (entry_kind == KIND_WINDOW) ? 2'd1 : 2'd3;

    always_comb begin
        case (record_beat)
            2'd0:    record_next = (entry_kind == KIND_WINDOW) ? read_data : entry_value;
            2'd1:    record_next = entry_aborted ? '0 : last_size;
            default: record_next = entry_aborted ? '0 : {3'b0, peak, 3'b0, fullness};
        endcase
    end

    assign record_start = ((state == ST_DISPATCH) & (entry_kind == KIND_FRAME_END) & entry_aborted)
                        | ((state == ST_DISPATCH) & (entry_kind == KIND_WINDOW) & ~current_valid)
                        | ((state == ST_SLOT) & (entry_kind == KIND_WINDOW))
                        | ((state == ST_COMMIT) & (entry_kind == KIND_FRAME_END));

    always_ff @(posedge clk) begin
        if (rst) begin
            prec_class <= '0;
            prec_last  <= 1'b0;
        end else if (record_start) begin
            prec_class <= (entry_kind == KIND_WINDOW) ? 2'd2 : 2'd1;
            prec_last  <= 1'b0;
        end else if (prec_valid && prec_ready) begin
            prec_last <= (record_beat + 2'd1 == record_last_beat);
        end
    end

    always_ff @(posedge clk) begin
        if (record_start) begin
            if (entry_kind == KIND_WINDOW) begin
                prec_data <= {4'h5, 15'b0, entry_stream, 3'b0, entry_slot};
            end else begin
                prec_data <= {entry_aborted, entry_type, entry_stream, 8'b0, entry_frame};
            end
        end else if (prec_valid && prec_ready) begin
            prec_data <= record_next;
        end
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    lka_sram_256x128 u_window (
        .clk        (clk),
        .rst        (rst),
        .ce         (window_ce),
        .we         (window_we),
        .addr       (window_addr),
        .wdata      (window_wdata),
        .rdata      (window_rdata),
        .bist_sel   (bist_sel_window),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_window)
    );

    lka_sram_256x64 u_trajectory (
        .clk        (clk),
        .rst        (rst),
        .ce         (traj_ce),
        .we         (traj_we),
        .addr       (traj_addr),
        .wdata      (traj_wdata),
        .rdata      (traj_rdata),
        .bist_sel   (bist_sel_trajectory),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_trajectory)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Every fullness finds its word, and nothing but a walk evaluates lines
    assert property (@(posedge clk) disable iff (rst !== 1'b0) fill_pending |-> fill_found);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) eval_valid |-> state == ST_WALK);

endmodule
