// ----------------------------------------------------------------------------
// backend_tb.sv
// Unit testbench of lka_predictor and lka_fitter
// ----------------------------------------------------------------------------

module backend_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and the back end's root gates
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst;
    logic         gate_enable;
    logic         hold_open;
    logic         predictor_clk;
    logic         fitter_clk;
    logic         entry_pending;

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    lka_icg u_predictor_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gclk        (predictor_clk)
    );

    lka_icg u_fitter_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gclk        (fitter_clk)
    );

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         valid_clear;
    logic         ev_valid;
    logic         ev_ready;
    logic [1:0]   ev_kind;
    logic [4:0]   ev_stream;
    logic [15:0]  ev_frame;
    logic [1:0]   ev_type;
    logic [5:0]   ev_qp;
    logic [31:0]  ev_value;
    logic [14:0]  ev_blocks;
    logic         ev_aborted;
    logic [4:0]   ev_slot;
    logic         be_idle;
    logic [415:0] drain;
    logic [2:0]   count_retired;
    logic         count_late;
    logic         prec_valid;
    logic         prec_ready;
    logic [31:0]  prec_data;
    logic [1:0]   prec_class;
    logic         prec_last;
    logic [23:0]  default_slope;
    logic [17:0]  default_intercept;
    logic [5:0]   default_qp;
    logic [31:0]  denom_min;

    logic         fit_start;
    logic         fit_update;
    logic         fit_mean;
    logic [4:0]   fit_stream;
    logic [1:0]   fit_type;
    logic [15:0]  fit_x;
    logic [31:0]  fit_value;
    logic [5:0]   fit_qp;
    logic [14:0]  fit_blocks;
    logic         fit_done;
    logic [15:0]  fit_mean_x;
    logic         eval_valid;
    logic [1:0]   eval_type;
    logic [15:0]  eval_x;
    logic [14:0]  eval_blocks;
    logic         size_valid;
    logic [31:0]  size;
    logic [5:0]   bist_fail;

    // The enable is a register that opens a cycle before an entry is offered
    // and stays open while the back end is busy, as control keeps it. The
    // bench drives and samples on the falling edge, so that no simulator
    // orders the gated clocks against the bench.
    logic gate_next;

    always @(negedge clk) begin
        gate_next <= rst | hold_open | entry_pending | ~be_idle;
    end

    always_ff @(posedge clk) begin
        gate_enable <= gate_next;
    end

    lka_predictor u_predictor (
        .clk                  (predictor_clk),
        .rst                  (rst),
        .valid_clear          (valid_clear),
        .ev_valid             (ev_valid),
        .ev_ready             (ev_ready),
        .ev_kind              (ev_kind),
        .ev_stream            (ev_stream),
        .ev_frame             (ev_frame),
        .ev_type              (ev_type),
        .ev_qp                (ev_qp),
        .ev_value             (ev_value),
        .ev_blocks            (ev_blocks),
        .ev_aborted           (ev_aborted),
        .ev_slot              (ev_slot),
        .be_idle              (be_idle),
        .drain                (drain),
        .count_retired        (count_retired),
        .count_late           (count_late),
        .prec_valid           (prec_valid),
        .prec_ready           (prec_ready),
        .prec_data            (prec_data),
        .prec_class           (prec_class),
        .prec_last            (prec_last),
        .fit_start            (fit_start),
        .fit_update           (fit_update),
        .fit_mean             (fit_mean),
        .fit_stream           (fit_stream),
        .fit_type             (fit_type),
        .fit_x                (fit_x),
        .fit_value            (fit_value),
        .fit_qp               (fit_qp),
        .fit_blocks           (fit_blocks),
        .fit_done             (fit_done),
        .fit_mean_x           (fit_mean_x),
        .eval_valid           (eval_valid),
        .eval_type            (eval_type),
        .eval_x               (eval_x),
        .eval_blocks          (eval_blocks),
        .size_valid           (size_valid),
        .size                 (size),
        .bist_sel_window      (1'b0),
        .bist_sel_trajectory  (1'b0),
        .bist_ce              (1'b0),
        .bist_we              (1'b0),
        .bist_addr            (8'd0),
        .bist_data            (1'b0),
        .bist_clear           (1'b0),
        .bist_fail_window     (bist_fail[4]),
        .bist_fail_trajectory (bist_fail[5])
    );

    lka_fitter u_fitter (
        .clk                (fitter_clk),
        .rst                (rst),
        .valid_clear        (valid_clear),
        .default_slope      (default_slope),
        .default_intercept  (default_intercept),
        .default_qp         (default_qp),
        .denom_min          (denom_min),
        .fit_start          (fit_start),
        .fit_update         (fit_update),
        .fit_mean           (fit_mean),
        .fit_stream         (fit_stream),
        .fit_type           (fit_type),
        .fit_x              (fit_x),
        .fit_value          (fit_value),
        .fit_qp             (fit_qp),
        .fit_blocks         (fit_blocks),
        .fit_done           (fit_done),
        .fit_mean_x         (fit_mean_x),
        .eval_valid         (eval_valid),
        .eval_type          (eval_type),
        .eval_x             (eval_x),
        .eval_blocks        (eval_blocks),
        .size_valid         (size_valid),
        .size               (size),
        .bist_sel_history0  (1'b0),
        .bist_sel_history1  (1'b0),
        .bist_sel_history2  (1'b0),
        .bist_sel_history3  (1'b0),
        .bist_sel_sums      (1'b0),
        .bist_ce            (1'b0),
        .bist_we            (1'b0),
        .bist_addr          (8'd0),
        .bist_data          (1'b0),
        .bist_clear         (1'b0),
        .bist_fail_history0 (bist_fail[0]),
        .bist_fail_history1 (bist_fail[1]),
        .bist_fail_history2 (bist_fail[2]),
        .bist_fail_history3 (bist_fail[3]),
        .bist_fail_sums     ()
    );

    // ------------------------------------------------------------------------
    // Register values
    // ------------------------------------------------------------------------

    logic [12:0] drain_register [32];

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            drain[13*s +: 13] = drain_register[s];
        end
    end

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    localparam int KIND_FRAME_END = 0;
    localparam int KIND_REPORT    = 1;
    localparam int KIND_WINDOW    = 2;

    typedef struct {
        int     kind;
        int     stream;
        int     frame;
        int     frame_type;
        int     qp;
        longint value;
        int     blocks;
        bit     aborted;
        int     slot;
    } entry_t;

    typedef struct {
        int     beat_class;
        bit     last;
        longint data;
    } beat_t;

    bit     key_valid   [128];
    int     pair_count  [128];
    int     pair_head   [128];
    longint pair_x      [128][16];
    longint pair_y      [128][16];
    longint line_slope  [128];
    longint line_icpt   [128];
    int     line_qp     [128];

    bit     stream_valid  [32];
    int     stream_newest [32];
    int     stream_base   [32];
    bit     slot_pending  [32][32];
    int     slot_type     [32][32];
    longint slot_x        [32][32];
    longint slot_blocks   [32][32];
    int     slot_fullness [32][32];
    bit     slot_written  [32][32];

    beat_t  expected_beats [$];
    int     expected_retired;
    int     expected_late;
    int     seen_retired;
    int     seen_late;
    int     retired_cycles [8];
    int     retired_mark;
    int     late_mark;
    int     errors;
    int     cycle;
    int     records_checked;
    int     walk_pending;
    int     fitted_lines;
    int     fallback_lines;
    int     negative_slopes;
    int     slope_limits;
    int     intercept_limits;

    function automatic longint clamp(longint value, longint low, longint high);
        if (value < low) begin
            return low;
        end
        if (value > high) begin
            return high;
        end
        return value;
    endfunction

    // Tables from their definitions, not copied from the RTL
    function automatic longint qstep_of(int qp);
        int table_qp;
        table_qp = (qp > 51) ? 51 : qp;
        return longint'($floor(10.0 * $pow(2.0, real'(table_qp) / 6.0) + 0.5));
    endfunction

    function automatic longint inverse_qstep_of(int qp);
        return longint'($floor(65536.0 / real'(qstep_of(qp)) + 0.5));
    endfunction

    function automatic longint line_size(int key, longint x, longint blocks);
        longint slope;
        longint icpt;
        int     qp;
        longint yhat;
        longint frame_size;
        if (key_valid[key]) begin
            slope = line_slope[key];
            icpt  = line_icpt[key];
            qp    = line_qp[key];
        end else begin
            slope = longint'($signed(default_slope));
            icpt  = longint'($signed(default_intercept));
            qp    = int'(default_qp);
        end
        yhat       = clamp(((slope * x) >>> 8) + icpt, 0, 65535);
        frame_size = (yhat * blocks * inverse_qstep_of(qp)) >> 12;
        return clamp(frame_size, 0, 64'hFFFF_FFFF);
    endfunction

    function automatic int fullness_step(int level, longint bits, int drained);
        return int'(clamp(longint'(level) + bits / 1024 - longint'(drained), 0, 8191));
    endfunction

    // Recompute a stream's trajectory; returns the newest slot's size and
    // fullness and the window's peak
    function automatic void trajectory(int s, output longint last_size, output int last_fullness, output int peak);
        int level;
        int k;
        level         = stream_base[s];
        peak          = 0;
        last_size     = 0;
        last_fullness = 0;
        walk_pending  = 0;
        for (int i = 1; i <= 32; i++) begin
            k = (stream_newest[s] + i) % 32;
            if (slot_pending[s][k]) begin
                last_size           = line_size(4 * s + slot_type[s][k], slot_x[s][k], slot_blocks[s][k]);
                level               = fullness_step(level, last_size, int'(drain_register[s]));
                slot_fullness[s][k] = level;
                last_fullness       = level;
                walk_pending++;
                if (level > peak) begin
                    peak = level;
                end
            end
        end
    endfunction

    function automatic void refit(int key, longint x, longint y, int qp);
        int     index;
        longint n;
        longint sx;
        longint sy;
        longint sxx;
        longint sxy;
        longint denom;
        longint numer;
        longint slope;
        longint icpt;
        if (!key_valid[key]) begin
            pair_count[key] = 0;
            pair_head[key]  = 0;
        end
        if (pair_count[key] < 16) begin
            index = (pair_head[key] + pair_count[key]) % 16;
            pair_count[key]++;
        end else begin
            index          = pair_head[key];
            pair_head[key] = (pair_head[key] + 1) % 16;
        end
        pair_x[key][index] = x;
        pair_y[key][index] = y;

        n   = pair_count[key];
        sx  = 0;
        sy  = 0;
        sxx = 0;
        sxy = 0;
        for (int i = 0; i < pair_count[key]; i++) begin
            index = (pair_head[key] + i) % 16;
            sx  += pair_x[key][index];
            sy  += pair_y[key][index];
            sxx += pair_x[key][index] * pair_x[key][index];
            sxy += pair_x[key][index] * pair_y[key][index];
        end
        denom = n * sxx - sx * sx;
        numer = n * sxy - sx * sy;

        if (n >= 2 && denom >= longint'(denom_min) && denom != 0) begin
            slope = clamp((256 * numer) / denom, -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
            icpt  = clamp((256 * sy - slope * sx) / (256 * n), -(64'sd1 <<< 17), (64'sd1 <<< 17) - 1);
            fitted_lines++;
            negative_slopes  += int'(slope < 0);
            slope_limits     += int'(slope != (256 * numer) / denom);
            intercept_limits += int'(icpt != (256 * sy - slope * sx) / (256 * n));
        end else begin
            if (sx == 0) begin
                slope = longint'($signed(default_slope));
            end else begin
                slope = clamp((256 * sy) / sx, 0, (64'sd1 <<< 23) - 1);
            end
            icpt = 0;
            fallback_lines++;
        end
        line_slope[key] = slope;
        line_icpt[key]  = icpt;
        line_qp[key]    = qp;
        key_valid[key]  = 1'b1;
    endfunction

    function automatic void push_beat(int beat_class, bit last, longint data);
        beat_t beat;
        beat.beat_class = beat_class;
        beat.last       = last;
        beat.data       = data;
        expected_beats.push_back(beat);
    endfunction

    // Slot j holds frame newest - ((newest - j) mod 32). Every other pending
    // slot whose frame is 32 or more behind the new frame is retired, which
    // covers skipped and aborted numbers, jumps and moves back.
    function automatic void retire_stale(int s, int frame);
        int held;
        for (int j = 0; j < 32; j++) begin
            if (j != frame % 32 && slot_pending[s][j]) begin
                held = (stream_newest[s] - ((stream_newest[s] - j) & 31)) & 16'hFFFF;
                if (((frame - held) & 16'hFFFF) >= 32) begin
                    slot_pending[s][j] = 1'b0;
                    expected_retired++;
                end
            end
        end
    endfunction

    function automatic void model_entry(entry_t e);
        int     s;
        int     k;
        longint x;
        longint y;
        longint last_size;
        int     last_fullness;
        int     peak;
        s            = e.stream;
        walk_pending = 0;
        case (e.kind)
            KIND_FRAME_END: begin
                push_beat(1, 1'b0, (longint'(e.aborted) << 31) | (longint'(e.frame_type) << 29) | (longint'(s) << 24) | longint'(e.frame));
                push_beat(1, 1'b0, e.value);
                if (e.aborted) begin
                    push_beat(1, 1'b0, 0);
                    push_beat(1, 1'b1, 0);
                    return;
                end
                x = clamp(e.value / longint'(e.blocks), 0, 65535);
                if (!stream_valid[s]) begin
                    for (int i = 0; i < 32; i++) begin
                        slot_pending[s][i]  = 1'b0;
                        slot_type[s][i]     = '0;
                        slot_fullness[s][i] = '0;
                        slot_x[s][i]        = '0;
                        slot_blocks[s][i]   = '0;
                        slot_written[s][i]  = 1'b1;
                    end
                    stream_base[s]  = 0;
                    stream_valid[s] = 1'b1;
                end else begin
                    retire_stale(s, e.frame);
                end
                stream_newest[s] = e.frame;
                k = e.frame % 32;
                if (slot_pending[s][k]) begin
                    expected_retired++;
                end
                slot_x[s][k]       = x;
                slot_blocks[s][k]  = e.blocks;
                slot_type[s][k]    = e.frame_type;
                slot_pending[s][k] = 1'b1;
                slot_written[s][k] = 1'b1;
                trajectory(s, last_size, last_fullness, peak);
                push_beat(1, 1'b0, last_size);
                push_beat(1, 1'b1, (longint'(peak) << 16) | longint'(last_fullness));
            end
            KIND_REPORT: begin
                k = e.frame % 32;
                if (!stream_valid[s] || ((stream_newest[s] - e.frame) & 16'hFFFF) >= 32 || !slot_pending[s][k]) begin
                    expected_late++;
                    return;
                end
                x = slot_x[s][k];
                y = clamp((e.value * qstep_of(e.qp)) / (16 * slot_blocks[s][k]), 0, 65535);
                refit(4 * s + slot_type[s][k], x, y, e.qp);
                slot_pending[s][k] = 1'b0;
                stream_base[s]     = fullness_step(stream_base[s], e.value, int'(drain_register[s]));
                trajectory(s, last_size, last_fullness, peak);
            end
            KIND_WINDOW: begin
                push_beat(2, 1'b0, (64'h5 << 28) | (longint'(s) << 8) | longint'(e.slot));
                if (stream_valid[s]) begin
                    push_beat(2, 1'b1, (longint'(slot_pending[s][e.slot]) << 31) | (longint'(slot_type[s][e.slot]) << 29) | (longint'(slot_fullness[s][e.slot]) << 16) | slot_x[s][e.slot]);
                end else begin
                    push_beat(2, 1'b1, 0);
                end
            end
            default: begin
            end
        endcase
    endfunction

    function automatic void model_valid_clear();
        for (int i = 0; i < 128; i++) begin
            key_valid[i] = 1'b0;
        end
        for (int i = 0; i < 32; i++) begin
            stream_valid[i] = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Record and counter monitors
    // ------------------------------------------------------------------------

    // Each falling edge sets the ready that the next rising edge takes, and
    // checks the beat that edge transfers
    always @(negedge clk) begin
        logic ready;
        ready       = random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
        prec_ready <= ready;
        if (!rst && prec_valid && ready) begin
            if (expected_beats.size() == 0) begin
                errors++;
                $display("ERROR unexpected record beat %h", prec_data);
            end else begin
                beat_t want;
                want = expected_beats.pop_front();
                if (prec_data !== 32'(want.data) || prec_class !== 2'(want.beat_class) || prec_last !== want.last) begin
                    errors++;
                    if (errors < 20) begin
                        $display("ERROR record beat: got class %0d last %0d data %h, want class %0d last %0d data %h", prec_class, prec_last, prec_data, want.beat_class, want.last, 32'(want.data));
                    end
                end
                records_checked++;
            end
        end
        if (!rst && !$isunknown(count_retired)) begin
            seen_retired += int'(count_retired);
            retired_cycles[count_retired]++;
            if (count_retired > 3'd4) begin
                errors++;
                $display("ERROR cycle %0d: count_retired %0d, above four", cycle, count_retired);
            end
        end
        if (!rst && count_late === 1'b1) begin
            seen_late++;
        end
        if (!rst && $isunknown({count_retired, count_late, prec_valid, be_idle})) begin
            errors++;
            if (errors < 20) begin
                $display("ERROR cycle %0d: unknown control output", cycle);
            end
        end
    end

    // Fitter update time
    int update_start;
    int update_cycles_max;

    always @(negedge clk) begin
        cycle <= cycle + 1;
        if (u_predictor.fit_start && u_predictor.fit_update) begin
            update_start <= cycle;
        end
        if (u_fitter.fit_done && u_fitter.step < 7'd80 && cycle - update_start > update_cycles_max) begin
            update_cycles_max <= cycle - update_start;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    bit     random_ready;
    int     last_cycles;
    int     cycles_max [3];
    longint cycles_sum [3];
    int     cycles_count [3];
    int     frame_end_cycles_by_pending [33];


    task automatic send(entry_t e);
        int want_retired;
        int want_late;
        int seen_retired_before;
        int seen_late_before;

        want_retired = expected_retired;
        want_late    = expected_late;
        model_entry(e);
        want_retired        = expected_retired - want_retired;
        want_late           = expected_late - want_late;
        seen_retired_before = seen_retired;
        seen_late_before    = seen_late;
        repeat ($urandom_range(0, 2)) @(negedge clk);

        // Offer the entry once the root gate is open for the coming edge
        entry_pending <= 1'b1;
        @(negedge clk);
        while (!gate_enable) begin
            @(negedge clk);
        end
        ev_valid   <= 1'b1;
        ev_kind    <= 2'(e.kind);
        ev_stream  <= 5'(e.stream);
        ev_frame   <= 16'(e.frame);
        ev_type    <= 2'(e.frame_type);
        ev_qp      <= 6'(e.qp);
        ev_value   <= 32'(e.value);
        ev_blocks  <= 15'(e.blocks);
        ev_aborted <= e.aborted;
        ev_slot    <= 5'(e.slot);
        while (!ev_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        ev_valid      <= 1'b0;
        entry_pending <= 1'b0;
        last_cycles = 0;
        while (!be_idle) begin
            last_cycles++;
            @(negedge clk);
            if (last_cycles > 2000) begin
                $display("ERROR entry of kind %0d still running after 2000 cycles", e.kind);
                $display("UNIT FAIL");
                $finish;
            end
        end
        if (last_cycles > cycles_max[e.kind]) begin
            cycles_max[e.kind] = last_cycles;
        end
        cycles_sum[e.kind]   += longint'(last_cycles);
        cycles_count[e.kind] += 1;
        if (e.kind == KIND_FRAME_END && !e.aborted && !random_ready) begin
            frame_end_cycles_by_pending[walk_pending] = last_cycles;
        end

        // Counts of this entry, taken a cycle after be_idle so that the
        // monitor has seen the last of them
        @(negedge clk);
        if (seen_retired - seen_retired_before != want_retired || seen_late - seen_late_before != want_late) begin
            errors++;
            if (errors < 20) begin
                $display("ERROR cycle %0d: entry of kind %0d, stream %0d, frame %0d, slot %0d: retired %0d want %0d, late %0d want %0d",
                         cycle, e.kind, e.stream, e.frame, e.slot, seen_retired - seen_retired_before, want_retired,
                         seen_late - seen_late_before, want_late);
            end
        end
    endtask

    function automatic entry_t frame_end(int s, int frame, int frame_type, longint cost, int blocks);
        entry_t e;
        e            = '{default: 0};
        e.kind       = KIND_FRAME_END;
        e.stream     = s;
        e.frame      = frame & 16'hFFFF;
        e.frame_type = frame_type;
        e.value      = cost;
        e.blocks     = blocks;
        return e;
    endfunction

    function automatic entry_t report(int s, int frame, int qp, longint bits);
        entry_t e;
        e        = '{default: 0};
        e.kind   = KIND_REPORT;
        e.stream = s;
        e.frame  = frame & 16'hFFFF;
        e.qp     = qp;
        e.value  = bits;
        return e;
    endfunction

    function automatic entry_t window_read(int s, int slot);
        entry_t e;
        e        = '{default: 0};
        e.kind   = KIND_WINDOW;
        e.stream = s;
        e.slot   = slot;
        return e;
    endfunction

    task automatic settle();
        repeat (4) @(negedge clk);
    endtask

    task automatic clear_valid();
        hold_open <= 1'b1;
        @(negedge clk);
        @(negedge clk);
        valid_clear <= 1'b1;
        @(negedge clk);
        valid_clear <= 1'b0;
        hold_open   <= 1'b0;
        model_valid_clear();
        settle();
    endtask

    // A core reset in the middle of an entry. The entry's partial writes
    // leave its stream's slots unknown to the model.
    task automatic reset_during(entry_t e, int wait_cycles);
        entry_pending <= 1'b1;
        @(negedge clk);
        while (!gate_enable) begin
            @(negedge clk);
        end
        ev_valid   <= 1'b1;
        ev_kind    <= 2'(e.kind);
        ev_stream  <= 5'(e.stream);
        ev_frame   <= 16'(e.frame);
        ev_type    <= 2'(e.frame_type);
        ev_qp      <= 6'(e.qp);
        ev_value   <= 32'(e.value);
        ev_blocks  <= 15'(e.blocks);
        ev_aborted <= e.aborted;
        ev_slot    <= 5'(e.slot);
        @(negedge clk);
        ev_valid      <= 1'b0;
        entry_pending <= 1'b0;
        repeat (wait_cycles) @(negedge clk);
        if (be_idle) begin
            errors++;
            $display("ERROR reset test: entry already done");
        end
        rst <= 1'b1;
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        model_valid_clear();
        for (int k = 0; k < 32; k++) begin
            slot_written[e.stream][k] = 1'b0;
        end
        settle();
    endtask

    task automatic check(string label);
        settle();
        if (expected_beats.size() != 0) begin
            errors++;
            $display("ERROR %s: %0d record beats missing", label, expected_beats.size());
            expected_beats.delete();
        end
        if (seen_retired != expected_retired || seen_late != expected_late) begin
            errors++;
            $display("ERROR %s: retired %0d want %0d, late %0d want %0d", label, seen_retired, expected_retired, seen_late, expected_late);
            seen_retired = expected_retired;
            seen_late    = expected_late;
        end
        $display("%s: records %0d, retired %0d, late %0d, errors %0d", label, records_checked, seen_retired, seen_late, errors);
    endtask

    // Bits for a report so that y is near a chosen value
    function automatic longint bits_for(longint y, int qp, longint blocks);
        return (y * 16 * blocks) / qstep_of(qp) + longint'($urandom_range(0, 40));
    endfunction

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------

    function automatic void mark_counts();
        retired_mark = expected_retired;
        late_mark    = expected_late;
    endfunction

    // The reference's counts since the mark against those worked out by hand
    function automatic void hand_counts(string label, int retired, int late);
        if (expected_retired - retired_mark != retired || expected_late - late_mark != late) begin
            errors++;
            $display("ERROR %s: reference retired %0d late %0d, by hand %0d and %0d", label,
                     expected_retired - retired_mark, expected_late - late_mark, retired, late);
        end
    endfunction

    task automatic frame_ends(int s, int first, int last);
        for (int f = first; f <= last; f++) begin
            send(frame_end(s, f, f % 4, longint'(300 + 7 * (f % 64)) * 16, 16));
        end
    endtask

    task automatic aborted_frame_end(int s, int frame);
        entry_t e;
        e         = frame_end(s, frame, 1, 64'd4321, 16);
        e.aborted = 1'b1;
        send(e);
    endtask

    task automatic stale_slots();
        // Skipped frame numbers behind a full window
        mark_counts();
        frame_ends(16, 200, 231);
        send(report(16, 205, 24, 64'd60000));
        send(frame_end(16, 233, 0, 64'd500 * 16, 16));
        send(report(16, 232, 24, 64'd60000));
        send(report(16, 200, 24, 64'd60000));
        send(report(16, 202, 24, 64'd60000));
        send(window_read(16, 8));
        send(frame_end(16, 238, 2, 64'd700 * 16, 16));
        send(report(16, 236, 24, 64'd60000));
        send(report(16, 206, 24, 64'd60000));
        send(report(16, 207, 24, 64'd60000));
        for (int k = 8; k <= 15; k++) begin
            send(window_read(16, k));
        end
        hand_counts("skipped frame numbers", 5, 4);
        check("skipped frame numbers");

        // Forward jumps of 32 or more, one across the wrap of the frame number
        mark_counts();
        frame_ends(17, 0, 31);
        send(frame_end(17, 63, 3, 64'd900 * 16, 16));
        for (int k = 0; k < 32; k++) begin
            send(window_read(17, k));
        end
        frame_ends(17, 64, 80);
        send(frame_end(17, 1000, 1, 64'd650 * 16, 16));
        frame_ends(17, 65530, 65535);
        frame_ends(17, 0, 2);
        send(report(17, 65534, 30, 64'd80000));
        send(frame_end(17, 34, 2, 64'd420 * 16, 16));
        for (int k = 0; k < 32; k++) begin
            send(window_read(17, k));
        end
        hand_counts("forward jumps", 59, 0);
        check("forward jumps");

        // Frame number moving back by 20, by 1 and by 32
        mark_counts();
        frame_ends(18, 0, 40);
        send(report(18, 12, 26, 64'd70000));
        send(report(18, 15, 26, 64'd70000));
        send(report(18, 30, 26, 64'd70000));
        send(report(18, 35, 26, 64'd70000));
        send(frame_end(18, 20, 1, 64'd800 * 16, 16));
        send(report(18, 35, 26, 64'd70000));
        send(report(18, 15, 26, 64'd70000));
        send(report(18, 17, 26, 64'd70000));
        send(report(18, 5, 26, 64'd70000));
        send(report(18, 10, 26, 64'd70000));
        send(report(18, 20, 26, 64'd70000));
        send(window_read(18, 5));
        send(window_read(18, 25));
        frame_ends(18, 21, 22);
        send(report(18, 21, 26, 64'd70000));
        send(frame_end(18, 21, 3, 64'd350 * 16, 16));
        send(frame_end(18, 65525, 0, 64'd610 * 16, 16));
        send(report(18, 9, 26, 64'd70000));
        for (int k = 0; k < 32; k++) begin
            send(window_read(18, k));
        end
        hand_counts("frame number moving back", 37, 4);
        check("frame number moving back");

        // Reports for aborted frame numbers
        mark_counts();
        frame_ends(19, 100, 131);
        aborted_frame_end(19, 132);
        send(report(19, 132, 33, 64'd50000));
        send(frame_end(19, 133, 0, 64'd1000 * 16, 16));
        send(report(19, 132, 33, 64'd50000));
        aborted_frame_end(19, 134);
        send(frame_end(19, 134, 1, 64'd1100 * 16, 16));
        send(report(19, 134, 33, 64'd50000));
        aborted_frame_end(19, 135);
        aborted_frame_end(19, 136);
        send(report(19, 135, 33, 64'd50000));
        send(frame_end(19, 137, 2, 64'd1200 * 16, 16));
        send(report(19, 136, 33, 64'd50000));
        send(report(19, 106, 33, 64'd50000));
        send(report(19, 105, 33, 64'd50000));
        send(window_read(19, 4));
        send(window_read(19, 7));
        aborted_frame_end(20, 5);
        send(report(20, 5, 33, 64'd50000));
        send(frame_end(20, 6, 0, 64'd1000 * 16, 16));
        send(report(20, 5, 33, 64'd50000));
        hand_counts("aborted frame numbers", 6, 7);
        check("aborted frame numbers");
    endtask

    task automatic directed();
        int frame;

        // Window read of a stream that is not valid
        send(window_read(3, 7));

        // First frame of a stream, then its first report
        send(frame_end(0, 100, 1, 64'd20000, 40));
        send(report(0, 100, 30, 64'd90000));
        send(window_read(0, 100 % 32));
        check("first frame end and first report");

        // Two equal reports: equal costs give a zero denominator
        send(frame_end(0, 101, 2, 64'd30000, 40));
        send(frame_end(0, 102, 2, 64'd30000, 40));
        send(report(0, 101, 28, 64'd50000));
        send(report(0, 102, 28, 64'd50000));
        check("two equal reports");

        // Sixteen equal reports and more, to wrap the history
        for (int i = 0; i < 20; i++) begin
            send(frame_end(1, 500 + i, 0, 64'd12345 * 64, 64));
            send(report(1, 500 + i, 22, 64'd400000));
        end
        check("sixteen equal reports and wrap");

        // Fitted lines, rising and falling, over the history wrap
        for (int i = 0; i < 40; i++) begin
            send(frame_end(2, 1000 + i, 1, longint'(200 + 37 * ((i * 7) % 23)) * 300, 300));
            send(report(2, 1000 + i, 24 + (i % 5), bits_for(longint'(100 + 5 * ((i * 7) % 23)), 24 + (i % 5), 300)));
            send(frame_end(3, 2000 + i, 3, longint'(200 + 37 * ((i * 5) % 19)) * 300, 300));
            send(report(3, 2000 + i, 35, bits_for(longint'(4000 - 60 * ((i * 5) % 19)), 35, 300)));
        end
        for (int i = 0; i < 12; i++) begin
            send(frame_end(3, 3000 + i, 2, longint'(100 + 3000 * (i % 2)) * 20, 20));
            send(report(3, 3000 + i, 12, bits_for(longint'(60000 - 19000 * (i % 2)), 12, 20)));
        end
        check("fitted lines");

        // Late reports: stream not valid, 32 frames back, second report
        send(report(9, 5, 20, 64'd1000));
        frame = 3000;
        for (int i = 0; i < 40; i++) begin
            send(frame_end(4, frame + i, i % 4, 64'd5000 + 64'(i) * 97, 10));
        end
        send(report(4, frame + 7, 20, 64'd9000));
        send(report(4, frame + 8, 20, 64'd9000));
        send(report(4, frame + 39 - 31, 20, 64'd9000));
        send(report(4, frame + 39 - 31, 20, 64'd9000));
        send(report(4, frame + 39 - 32, 20, 64'd9000));
        send(report(4, frame + 40, 20, 64'd9000));
        check("late reports and retired frames");

        // A 33rd pending frame of a fresh stream retires the oldest
        for (int i = 0; i < 33; i++) begin
            send(frame_end(5, 70 + i, 1, 64'd777 * 16, 16));
        end
        check("33rd pending frame");

        // Window reads of written slots
        for (int i = 0; i < 32; i++) begin
            send(window_read(5, i));
            send(window_read(2, i));
            send(window_read(3, i));
        end
        check("window reads");

        // Aborted frames leave the window alone
        send(frame_end(6, 10, 0, 64'd1234, 5));
        begin
            entry_t e;
            e         = frame_end(6, 11, 2, 64'd999, 5);
            e.aborted = 1'b1;
            send(e);
            e         = frame_end(7, 11, 3, 64'd999, 5);
            e.aborted = 1'b1;
            send(e);
        end
        send(report(6, 11, 20, 64'd5000));
        send(window_read(6, 10));
        check("aborted frames");

        // Extremes: saturated mean cost and y, full frame, high QP, large
        // drain, full buffer
        send(frame_end(8, 65535, 0, 64'hFFFF_FFFF, 1));
        send(report(8, 65535, 63, 64'hFFFF_FFFF));
        send(frame_end(8, 0, 0, 64'd32400 * 60000, 32400));
        send(report(8, 0, 51, 64'd3_000_000_000));
        send(frame_end(8, 1, 0, 64'd32400 * 100, 32400));
        drain_register[8] = 13'd8191;
        send(frame_end(8, 2, 0, 64'd32400 * 100, 32400));
        send(report(8, 1, 0, 64'd100));
        drain_register[8] = 13'd3;
        send(frame_end(8, 3, 1, 64'd0, 7));
        send(report(8, 3, 2, 64'd0));
        check("extreme values");

        // Register changes reach the default line and the fit threshold
        default_slope     = 24'hFF_FF00;
        default_intercept = 18'd3000;
        default_qp        = 6'd40;
        denom_min         = 32'd0;
        send(frame_end(10, 1, 0, 64'd800, 8));
        send(frame_end(10, 2, 0, 64'd800, 8));
        send(report(10, 1, 30, 64'd7000));
        send(report(10, 2, 30, 64'd9000));
        denom_min = 32'hFFFF_FFFF;
        send(frame_end(10, 3, 0, 64'd1600, 8));
        send(report(10, 3, 30, 64'd9000));
        denom_min = 32'd1;
        for (int i = 0; i < 6; i++) begin
            send(frame_end(11, 40 + i, 0, 64'd100 + 64'(i % 2), 1));
            send(report(11, 40 + i, 12, bits_for((i % 2 == 1) ? 64'd65535 : 64'd0, 12, 1)));
            send(frame_end(11, 50 + i, 1, 64'd3000 + 64'(i % 2), 1));
            send(report(11, 50 + i, 12, bits_for((i % 2 == 1) ? 64'd0 : 64'd65000, 12, 1)));
        end
        for (int i = 0; i < 4; i++) begin
            send(frame_end(11, 60 + i, 2, 64'(i % 2) * 9, 9));
            send(report(11, 60 + i, 12, bits_for((i % 2 == 1) ? 64'd65535 : 64'd0, 12, 9)));
            send(frame_end(11, 70 + i, 3, 64'(i % 2) * 9, 9));
            send(report(11, 70 + i, 12, (i % 2 == 1) ? 64'd4 : 64'd300000));
        end
        denom_min         = 32'd256;
        default_slope     = 24'h00_0100;
        default_intercept = 18'd0;
        default_qp        = 6'd26;
        check("register changes");

        // Core reset during a walk and during a fitter update
        for (int i = 0; i < 12; i++) begin
            send(frame_end(12, 400 + i, i % 4, 64'd900 * 30, 30));
        end
        reset_during(frame_end(12, 412, 1, 64'd1000 * 30, 30), 40);
        send(report(12, 411, 20, 64'd5000));
        for (int i = 0; i < 6; i++) begin
            send(frame_end(12, 420 + i, i % 4, 64'd1100 * 30, 30));
        end
        reset_during(report(12, 425, 20, 64'd50000), 30);
        for (int i = 0; i < 6; i++) begin
            send(frame_end(12, 430 + i, i % 4, 64'd1200 * 30, 30));
            send(report(12, 430 + i, 21, 64'd60000));
        end
        send(window_read(12, 430 % 32));
        check("core reset during entries");

        stale_slots();

        // Valid flags cleared, streams and keys start again
        clear_valid();
        send(window_read(0, 4));
        send(frame_end(0, 7, 1, 64'd5000, 10));
        send(report(0, 7, 30, 64'd20000));
        send(window_read(0, 7));
        check("valid clear");
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    int next_frame [32];
    int done_frames [32][$];

    task automatic random_traffic(int count);
        int     s;
        int     choice;
        int     index;
        int     step;
        int     blocks;
        longint cost;
        entry_t e;
        for (int i = 0; i < count; i++) begin
            s      = $urandom_range(0, 5) == 0 ? 31 : $urandom_range(12, 15);
            choice = $urandom_range(0, 99);
            if (choice < 45) begin
                blocks = $urandom_range(0, 3) == 0 ? 32400 : $urandom_range(1, 2000);
                cost   = longint'(blocks) * longint'($urandom_range(0, 3) == 0 ? $urandom_range(0, 65535) : $urandom_range(800, 1200));
                e      = frame_end(s, next_frame[s], $urandom_range(0, 3), cost, blocks);
                e.aborted = ($urandom_range(0, 9) == 0);
                if (!e.aborted) begin
                    done_frames[s].push_back(next_frame[s]);
                end
                step = $urandom_range(0, 63);
                if (step == 0) begin
                    next_frame[s] += $urandom_range(32, 200);
                end else if (step == 1) begin
                    next_frame[s] -= $urandom_range(1, 40);
                end else if (step < 10) begin
                    next_frame[s] += $urandom_range(2, 5);
                end else begin
                    next_frame[s] += 1;
                end
                send(e);
            end else if (choice < 85) begin
                if (done_frames[s].size() != 0 && $urandom_range(0, 9) != 0) begin
                    index = $urandom_range(0, done_frames[s].size() - 1);
                    e     = report(s, done_frames[s][index], $urandom_range(10, 45), 0);
                    done_frames[s].delete(index);
                    if (stream_valid[s]) begin
                        e.value = bits_for(slot_x[s][e.frame % 32] / 4 + longint'($urandom_range(0, 200)), e.qp, slot_blocks[s][e.frame % 32]);
                    end
                end else begin
                    e = report(s, next_frame[s] - $urandom_range(0, 60), $urandom_range(0, 63), longint'($urandom()));
                end
                send(e);
            end else if (choice < 97) begin
                index = $urandom_range(0, 31);
                if (!stream_valid[s] || slot_written[s][index]) begin
                    send(window_read(s, index));
                end
            end else if (choice < 99) begin
                drain_register[s] = 13'($urandom_range(0, 3) == 0 ? $urandom_range(0, 8191) : $urandom_range(0, 600));
            end else begin
                denom_min = ($urandom_range(0, 1) == 0) ? 32'd256 : 32'($urandom_range(0, 100000));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        rst               = 1'b1;
        hold_open         = 1'b0;
        entry_pending     = 1'b0;
        valid_clear       = 1'b0;
        ev_valid          = 1'b0;
        ev_kind           = '0;
        ev_stream         = '0;
        ev_frame          = '0;
        ev_type           = '0;
        ev_qp             = '0;
        ev_value          = '0;
        ev_blocks         = '0;
        ev_aborted        = 1'b0;
        ev_slot           = '0;
        default_slope     = 24'h00_0100;
        default_intercept = 18'd0;
        default_qp        = 6'd26;
        denom_min         = 32'd256;
        random_ready      = 1'b0;
        cycle             = 0;
        update_start      = 0;
        update_cycles_max = 0;
        errors            = 0;
        records_checked   = 0;
        expected_retired  = 0;
        expected_late     = 0;
        seen_retired      = 0;
        seen_late         = 0;
        fitted_lines      = 0;
        fallback_lines    = 0;
        negative_slopes   = 0;
        slope_limits      = 0;
        intercept_limits  = 0;
        for (int s = 0; s < 32; s++) begin
            drain_register[s] = 13'd0;
            next_frame[s]     = 16 * s;
        end
        for (int k = 0; k < 8; k++) begin
            retired_cycles[k] = 0;
        end
        for (int k = 0; k < 3; k++) begin
            cycles_max[k]   = 0;
            cycles_sum[k]   = 0;
            cycles_count[k] = 0;
        end
        for (int k = 0; k <= 32; k++) begin
            frame_end_cycles_by_pending[k] = 0;
        end

        repeat (5) @(negedge clk);
        rst <= 1'b0;
        repeat (3) @(negedge clk);

        directed();

        random_ready = 1'b1;
        for (int s = 12; s < 16; s++) begin
            drain_register[s] = 13'($urandom_range(100, 400));
        end
        drain_register[31] = 13'd50;
        random_traffic(2500);
        check("random traffic, stalled records");

        $display("cycles with count_retired 1, 2, 3 and 4: %0d %0d %0d %0d",
                 retired_cycles[1], retired_cycles[2], retired_cycles[3], retired_cycles[4]);
        $display("lines fitted %0d (negative slope %0d, slope limited %0d, intercept limited %0d), fallback %0d",
                 fitted_lines, negative_slopes, slope_limits, intercept_limits, fallback_lines);
        $display("fitter update, most cycles: %0d", update_cycles_max);
        $display("entry cycles, most and mean: frame end %0d %0d, report %0d %0d, window read %0d %0d",
                 cycles_max[0], cycles_sum[0] / cycles_count[0], cycles_max[1], cycles_sum[1] / cycles_count[1],
                 cycles_max[2], cycles_sum[2] / cycles_count[2]);
        for (int k = 1; k <= 32; k++) begin
            if (frame_end_cycles_by_pending[k] != 0) begin
                $display("frame end with %2d pending slots: %0d cycles", k, frame_end_cycles_by_pending[k]);
            end
        end

        if (errors == 0 && records_checked > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
