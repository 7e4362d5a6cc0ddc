// ----------------------------------------------------------------------------
// lka_tb.sv
// Self-checking top-level testbench of lka_top
// ----------------------------------------------------------------------------

module lka_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import lka_model_pkg::*;
    import lka_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    localparam real FAB_PERIOD = 1.25;

    real         core_period = 1.0;
    logic        clk_core = 1'b0;
    logic        clk_fab = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_fab_n = 1'b0;

    logic [63:0] s_axis_tdata = '0;
    logic [1:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b1;

    logic        test_mode = 1'b0;
    logic        test_scan_en = 1'b0;
    logic [7:0]  test_scan_in = '0;
    wire  [7:0]  test_scan_out;

    lka_top dut (
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .clk_fab       (clk_fab),
        .rst_fab_n     (rst_fab_n),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .test_mode     (test_mode),
        .test_scan_en  (test_scan_en),
        .test_scan_in  (test_scan_in),
        .test_scan_out (test_scan_out)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    // The fabric clock starts off the core clock's edges
    initial begin
        #0.3;
        forever begin
            #(FAB_PERIOD / 2.0);
            clk_fab = ~clk_fab;
        end
    end

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    lka_model      model;
    lka_stimulus   stimulus;
    lka_scoreboard scoreboard;
    lka_random     random;
    lka_random     stall_rng;
    lka_faults     faults;
    string         test_name;
    int            seed;
    int            errors = 0;
    bit            armed = 0;
    bit            done = 0;

    // Reset bookkeeping
    realtime       core_assert_time = 0;
    realtime       core_cut = -1.0;
    realtime       fab_assert_time = 0;
    bit            in_core_reset = 0;
    bit            in_fab_reset = 0;

    // A reset reaches the far side's port logic through its synchronizer, a
    // handshake flop and the far side's synchronizer. Port rules in reset are
    // checked from this long after the reset edge.
    function automatic realtime grace();
        return 12 * FAB_PERIOD + 4 * core_period;
    endfunction

    function automatic void bench_error(input string message);
        errors++;
        if (errors <= 20) $display("%t ERROR %s", $realtime, message);
    endfunction

    // ------------------------------------------------------------------------
    // Input driver
    // ------------------------------------------------------------------------

    lka_packet   drive_packet;
    int          drive_beat = 0;
    bit          drive_busy = 0;
    logic        drive_valid = 1'b0;
    int          valid_percent = 100;
    bit          hold_input = 0;

    assign s_axis_tvalid = drive_valid & rst_fab_n;

    always @(posedge clk_fab) begin
        bit stuck;
        int beats;

        if (!rst_fab_n) begin
            drive_valid <= 1'b0;
            drive_busy = 0;
        end else begin
            stuck = drive_valid && !s_axis_tready;
            if (drive_valid && s_axis_tready) begin
                drive_beat = drive_beat + 1;
                beats = drive_packet.data.size();
                if (drive_beat >= beats) drive_busy = 0;
            end
            if (!stuck) begin
                if (!drive_busy && !hold_input && stimulus.send_q.size() > 0) begin
                    drive_packet = stimulus.send_q.pop_front();
                    drive_beat = 0;
                    drive_busy = 1;
                end
                if (drive_busy && stall_rng.chance(valid_percent)) begin
                    drive_valid <= 1'b1;
                    s_axis_tdata <= drive_packet.data[drive_beat];
                    s_axis_tuser <= drive_packet.user[drive_beat];
                    s_axis_tlast <= drive_packet.last[drive_beat];
                end else begin
                    drive_valid <= 1'b0;
                end
            end
        end
    end

    function automatic bit input_idle();
        return stimulus.send_q.size() == 0 && !drive_busy && !drive_valid;
    endfunction

    // ------------------------------------------------------------------------
    // Input monitor
    // ------------------------------------------------------------------------

    // Accepted packets go to the model in stream order. A packet begun before
    // a core reset ended is cut by it, and the engine drops it to its tlast.
    // A march takes at least 2,560 accesses, and the parser must hold every
    // packet behind an accepted BIST start until it ends. The march's result
    // is set by the memory faults of the run.
    lka_packet   in_packet;
    bit          in_open = 0;
    realtime     in_first = 0;
    int          packets_in = 0;
    int          blocks_in = 0;
    realtime     march_start = -1.0;

    always @(posedge clk_fab) begin
        if (!rst_fab_n) begin
            in_open = 0;
        end else if (s_axis_tvalid && s_axis_tready) begin
            if (!in_open) begin
                in_packet = new();
                in_open = 1;
                in_first = $realtime;
            end
            if (march_start >= 0 && $realtime - march_start < 2560 * core_period) begin
                bench_error($sformatf("packet accepted %0.1f ns after a BIST start",
                                      $realtime - march_start));
            end
            march_start = -1.0;
            in_packet.add(s_axis_tdata, s_axis_tuser, s_axis_tlast);
            if (s_axis_tlast) begin
                if (in_first > core_cut) begin
                    model.packet(in_packet);
                    packets_in++;
                    if (in_packet.user[0] == 2'd0 && in_packet.data.size() == 8) blocks_in++;
                    if (in_packet.user[0] == 2'd1 && in_packet.data.size() == 1 &&
                        in_packet.data[0][63:60] == 4'h4 && model.bist_status == 32'h3000) begin
                        march_start = $realtime;
                        model.bist_status = faults.march(in_packet.data[0][9:0]);
                    end
                end
                in_open = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output ready
    // ------------------------------------------------------------------------

    // A pulse raises m_axis_tready for one cycle over a hold. With a period
    // set, m_axis_tready is low for the first ready_low cycles of each period.
    int          ready_percent = 100;
    bit          ready_hold = 0;
    bit          ready_pulse = 0;
    int          ready_period = 0;
    int          ready_low = 0;
    int          ready_phase = 0;

    always @(posedge clk_fab) begin
        if (ready_pulse) begin
            m_axis_tready <= 1'b1;
            ready_pulse = 0;
        end else if (ready_hold) begin
            m_axis_tready <= 1'b0;
        end else if (ready_period > 0) begin
            m_axis_tready <= (ready_phase >= ready_low);
            ready_phase = (ready_phase + 1) % ready_period;
        end else begin
            m_axis_tready <= stall_rng.chance(ready_percent);
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor and stream rules
    // ------------------------------------------------------------------------

    logic [31:0] out_words [4];
    int          out_beats = 0;
    int          out_kind = 0;
    bit          out_offered = 0;
    realtime     out_offer_time = 0;
    bit          out_stalled = 0;
    logic [34:0] out_stalled_beat;
    int          valid_cycles = 0;

    // Whole records as they left, class above the four beats
    bit           capture_on = 0;
    logic [129:0] captured [$];

    function automatic int record_beats(input int kind);
        return (kind == REC_BLOCK) ? 1 : (kind == REC_FRAME) ? 4 : 2;
    endfunction

    always @(posedge clk_fab) begin
        if (!rst_fab_n) begin
            // a fabric reset ends the record on the wire
            out_beats = 0;
            out_offered = 0;
            out_stalled = 0;
        end else begin
            if (out_stalled && armed) begin
                if (m_axis_tvalid !== 1'b1) begin
                    bench_error("m_axis_tvalid withdrawn before transfer");
                end else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== out_stalled_beat) begin
                    bench_error("m_axis beat changed before transfer");
                end
            end
            if (m_axis_tvalid === 1'b1) valid_cycles++;
            if (m_axis_tvalid === 1'b1 && !out_offered) begin
                out_offered = 1;
                out_offer_time = $realtime;
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                if (out_beats == 0) out_kind = m_axis_tuser;
                if (m_axis_tuser !== out_kind[1:0]) begin
                    bench_error($sformatf("m_axis_tuser changed inside a record (%0d to %0d)",
                                          out_kind, m_axis_tuser));
                end
                if (out_beats < 4) out_words[out_beats] = m_axis_tdata;
                out_beats++;
                if (m_axis_tlast) begin
                    if (out_beats != record_beats(out_kind)) begin
                        bench_error($sformatf("record of class %0d with %0d beats", out_kind,
                                              out_beats));
                    end else begin
                        scoreboard.record(out_kind, out_words, out_beats, out_offer_time,
                                          $realtime);
                        if (capture_on) begin
                            captured.push_back({out_kind[1:0], out_words[0], out_words[1],
                                                out_words[2], out_words[3]});
                        end
                    end
                    out_beats = 0;
                    out_offered = 0;
                end else if (out_beats >= record_beats(out_kind)) begin
                    bench_error($sformatf("record of class %0d without tlast on beat %0d",
                                          out_kind, out_beats));
                    out_beats = 0;
                    out_offered = 0;
                end
            end
            out_stalled = (m_axis_tvalid === 1'b1) && !m_axis_tready;
            out_stalled_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
        end
    end

    // ------------------------------------------------------------------------
    // Reset and four-state rules at the ports
    // ------------------------------------------------------------------------

    always @(posedge clk_fab) begin
        if (armed) begin
            if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
                bench_error("unknown s_axis_tready or m_axis_tvalid");
            end
            if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast})) begin
                bench_error("unknown m_axis_tuser or m_axis_tlast on a valid beat");
            end
            if (test_scan_out !== 8'h00) begin
                bench_error("test_scan_out not low with test_scan_en low");
            end
            if (in_fab_reset && $realtime > fab_assert_time + grace()) begin
                if (s_axis_tready !== 1'b0) bench_error("s_axis_tready high in fabric reset");
                if (m_axis_tvalid !== 1'b0) bench_error("m_axis_tvalid high in fabric reset");
            end
            if (in_core_reset && $realtime > core_assert_time + grace()) begin
                if (s_axis_tready !== 1'b0) bench_error("s_axis_tready high in core reset");
                if (m_axis_tvalid === 1'b1 && out_offer_time > core_assert_time + grace()) begin
                    bench_error("record begun in core reset");
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int n);
        repeat (n) @(posedge clk_core);
    endtask

    task automatic fab_cycles(input int n);
        repeat (n) @(posedge clk_fab);
    endtask

    task automatic wait_sent();
        while (!input_idle()) @(posedge clk_fab);
    endtask

    // Waits until every packet is in and every owed record is out
    task automatic wait_quiet(input int settle = 200);
        wait_sent();
        while (scoreboard.owed() || out_beats != 0) @(posedge clk_fab);
        core_cycles(settle);
    endtask

    // Waits until the input has stopped for 100 cycles or has nothing left
    task automatic wait_input_blocked();
        int stopped;

        stopped = 0;
        while (!input_idle() && stopped < 100) begin
            @(posedge clk_fab);
            stopped = (drive_valid && !s_axis_tready) ? stopped + 1 : 0;
        end
    endtask

    // Counter reads only at rest, because counters that control or the
    // parser update may move while a read waits for its back-end turn
    task automatic read_counters();
        wait_quiet();
        for (int a = REG_DROPPED; a <= REG_ABORTED_FRAMES; a++) stimulus.put_read(a);
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Output buffering
    // ------------------------------------------------------------------------

    // Holds m_axis_tready low once every record owed so far has left
    task automatic hold_output();
        while (scoreboard.owed() || out_beats != 0) @(posedge clk_fab);
        ready_hold = 1;
    endtask

    // With at least 8 block records waiting, the first 8 beats after
    // m_axis_tready rises must leave on consecutive cycles
    task automatic release_output(input string where);
        int saved;

        if (scoreboard.size_of(REC_BLOCK) < 8) begin
            bench_error($sformatf("%s: %0d block records waiting at the release, 8 needed",
                                  where, scoreboard.size_of(REC_BLOCK)));
        end
        saved = ready_percent;
        ready_percent = 100;
        ready_hold = 0;
        @(posedge clk_fab);
        while (m_axis_tready !== 1'b1) @(posedge clk_fab);
        for (int beat = 0; beat < 8; beat++) begin
            if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1) begin
                bench_error($sformatf("%s: beat %0d after the release did not transfer",
                                      where, beat));
                break;
            end
            if (m_axis_tuser !== 2'(REC_BLOCK)) begin
                bench_error($sformatf("%s: beat %0d after the release is of class %0d",
                                      where, beat, m_axis_tuser));
                break;
            end
            @(posedge clk_fab);
        end
        $display("%t %s: output released after a hold", $realtime, where);
        ready_percent = saved;
    endtask

    // With m_axis_tready low the engine takes 29 blocks before the input
    // stops: 16 in the block FIFO, 4 in prediction, lanes and decision, and 9
    // block records at the output (8 in the record FIFO and one on the port).
    localparam int HELD_BLOCKS = 29;

    // A frame sent with the output held until the engine has stopped
    task automatic held_frame(input string where, input int stream, input int number,
                              input int width, input int height);
        lka_picture picture;
        int taken;
        int expected;

        wait_quiet();
        hold_output();
        picture = new(random);
        taken = blocks_in;
        stimulus.put_frame(stream, number, 1, 27, width, height, picture);
        wait_input_blocked();
        core_cycles(1000);

        // blocks taken with the output held
        taken = blocks_in - taken;
        expected = (width * height < HELD_BLOCKS) ? width * height : HELD_BLOCKS;
        if (taken != expected) begin
            bench_error($sformatf("%s: %0d blocks taken with the output held, expected %0d",
                                  where, taken, expected));
        end

        release_output(where);
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Record capture
    // ------------------------------------------------------------------------

    // A captured record with its unused beats and stream fields cleared
    function automatic logic [129:0] without_stream(input logic [129:0] record);
        logic [1:0]  kind;
        logic [31:0] words [4];

        kind = record[129:128];
        for (int i = 0; i < 4; i++) words[i] = record[96 - 32 * i +: 32];
        for (int i = record_beats(kind); i < 4; i++) words[i] = '0;
        if (kind == 2'(REC_FRAME)) words[0][28:24] = '0;
        if (kind == 2'(REC_READ)) words[0][12:8] = '0;
        return {kind, words[0], words[1], words[2], words[3]};
    endfunction

    // Captured records of one class, in order
    function automatic void class_of(input logic [129:0] records [$], input int kind,
                                     output logic [129:0] picked [$]);
        picked.delete();
        foreach (records[i]) begin
            if (records[i][129:128] == 2'(kind)) picked.push_back(without_stream(records[i]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic drop_unsent();
        stimulus.send_q.delete();
    endtask

    // The core reset cut: packets begun before the release are lost or
    // dropped to their tlast. Records begun within the grace time may finish,
    // and the rest of those owed must never appear.
    task automatic core_reset(input realtime hold, input lka_packet first = null);
        $display("%t core reset for %0.2f ns", $realtime, hold);
        rst_core_n = 1'b0;
        core_assert_time = $realtime;
        in_core_reset = 1;
        hold_input = 1;
        drop_unsent();
        scoreboard.forgive(core_assert_time + grace());
        if (first != null) stimulus.put(first);
        #(hold);
        scoreboard.forgive(core_assert_time + grace());
        model.core_reset();
        model.forget_counters();
        scoreboard.expect_parser_abort();
        core_cut = $realtime;
        rst_core_n = 1'b1;
        in_core_reset = 0;
        hold_input = 0;
    endtask

    // A fabric reset loses whatever was queued in the crossings, and the
    // open frame is closed as aborted over the blocks the core had read
    task automatic fabric_reset(input realtime hold, input lka_packet first = null);
        $display("%t fabric reset for %0.2f ns", $realtime, hold);
        rst_fab_n = 1'b0;
        fab_assert_time = $realtime;
        in_fab_reset = 1;
        drop_unsent();
        scoreboard.forgive(0);
        model.fabric_reset();
        if (first != null) stimulus.put(first);
        #(hold);
        rst_fab_n = 1'b1;
        in_fab_reset = 0;
    endtask

    // Waits out the records a reset may still release, then closes the window
    task automatic settle_reset();
        int last_count;
        int count;
        int same;

        wait_sent();
        same = 0;
        last_count = 0;
        while (same < 400) begin
            @(posedge clk_fab);
            count = scoreboard.received[0] + scoreboard.received[1] + scoreboard.received[2];
            if (count == last_count && out_beats == 0) begin
                same++;
            end else begin
                same = 0;
                last_count = count;
            end
        end
        scoreboard.close_window();
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    function automatic realtime one_watchdog(input string name);
        case (name)
            "bist":   return 3000000.0;
            "sizes":  return $test$plusargs("full_frame") ? 1500000.0 : 400000.0;
            "row":    return $test$plusargs("full_frame") ? 1500000.0 : 400000.0;
            "resets": return 400000.0;
            "errors": return 400000.0;
            "gaps":   return 60000.0;
            default:  return 200000.0;
        endcase
    endfunction

    task automatic run_one(input string name);
        case (name)
            "workload": test_workload();
            "quarter":  test_quarter();
            "idle":     test_idle();
            "bist":     test_bist();
            "faults":   test_faults();
            "resets":   test_resets();
            "errors":   test_errors();
            "stalls":   test_stalls();
            "sizes":    test_sizes();
            "row":      test_sizes();
            "resize":   test_resize();
            "contexts": test_contexts();
            "fitter":   test_fitter();
            "single":   test_single();
            "gaps":     test_gaps();
            default:    bench_error($sformatf("unknown test %s", name));
        endcase
    endtask

    // A comma-separated list of tests runs them in turn
    function automatic realtime test_watchdog(input string names);
        realtime total = 0.0;
        int start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                total += one_watchdog(names.substr(start, i - 1));
                start = i + 1;
            end
        end
        return total;
    endfunction

    task automatic run_test(input string names);
        int start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                run_one(names.substr(start, i - 1));
                start = i + 1;
            end
        end
    endtask

    // Saturated input and output, 32 streams in turn, and the throughput
    task automatic test_workload();
        lka_picture picture;
        int width;
        int height;
        int blocks;
        real cycles;

        width = 6;
        height = 4;
        for (int s = 0; s < 32; s++) begin
            picture = new(random);
            stimulus.put_start(s, 100 + s, s % 4, 20 + s % 24, width, height);
            if (s > 0) begin
                stimulus.put_report(s - 1, 99 + s, 22 + s % 20, width * height * (60 + 7 * s));
            end
            stimulus.put_blocks(picture, width, 0, width * height);
        end
        wait_quiet();

        blocks = scoreboard.blocks_timed;
        if (blocks != 32 * width * height) begin
            bench_error($sformatf("%0d block records timed, expected %0d", blocks,
                                  32 * width * height));
        end
        if (blocks < 2) return;
        cycles = (scoreboard.last_block_time - scoreboard.first_block_time) / core_period /
                 (blocks - 1);
        $display("FIGURE block_cycles %0.2f", cycles);
        $display("FIGURE load_start_ns %0.3f", scoreboard.first_block_time);
        $display("FIGURE load_end_ns %0.3f", scoreboard.last_block_time);
        if ($rtoi(cycles * 100.0 + 0.5) > 1600) begin
            bench_error($sformatf("block_cycles %0.2f above 16.0", cycles));
        end

        // output held over whole frames, after the measurement
        held_frame("workload hold 1", 0, 300, 6, 4);
        held_frame("workload hold 2", 17, 301, 10, 3);
    endtask

    // One frame of a single block
    task automatic test_single();
        lka_picture picture;

        picture = new(random);
        stimulus.put_frame(0, 0, 0, 30, 1, 1, picture);
    endtask

    // A block every 64 core cycles, a quarter of the full load
    task automatic test_quarter();
        lka_picture picture;

        for (int round = 0; round < 2; round++) begin
            for (int s = 0; s < 8; s++) begin
                picture = new(random);

                // the output held over one paced frame
                if (round == 1 && s == 3) hold_output();

                stimulus.put_start(s, round, round == 0 ? 0 : 1, 24 + s, 4, 3);
                if (round > 0) stimulus.put_report(s, 0, 24 + s, 12 * (80 + 11 * s));
                for (int i = 0; i < 12; i++) begin
                    stimulus.put_block(picture, i % 4, i / 4);
                    core_cycles(64);
                end
                if (round == 1 && s == 3) begin
                    core_cycles(300);
                    release_output("quarter hold");
                end
            end
        end
    endtask

    // Clocks running with nothing queued: no record may appear
    task automatic test_idle();
        core_cycles(4000);
        if (valid_cycles != 0) begin
            bench_error($sformatf("m_axis_tvalid high for %0d cycles", valid_cycles));
        end
        if (s_axis_tready !== 1'b1) bench_error("s_axis_tready low with the engine idle");
    endtask

    // Marches with the engine idle, right behind a report, and inside a frame
    task automatic test_bist();
        lka_picture picture;

        stimulus.put_bist(10'h3FF);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_read(REG_STATUS);
        wait_quiet();

        // a report's refit is still running when the start arrives
        picture = new(random);
        stimulus.put_write(REG_DRAIN + 2, 1);
        stimulus.put_frame(2, 0, 1, 28, 3, 2, picture);
        stimulus.put_report(2, 0, 28, 5000);
        stimulus.put_bist(10'h3FF);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_window(2, 0);
        stimulus.put_frame(2, 1, 1, 28, 3, 2, picture);
        stimulus.put_report(2, 1, 28, 5000);
        stimulus.put_frame(2, 2, 1, 28, 3, 2, picture);
        stimulus.put_window(2, 1);
        stimulus.put_read(REG_DRAIN + 2);
        wait_quiet();

        // rejected inside an open frame, which then completes as usual
        picture = new(random);
        stimulus.put_start(3, 0, 0, 33, 4, 2);
        stimulus.put_blocks(picture, 4, 0, 3);
        stimulus.put_bist(10'h3FF);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_blocks(picture, 4, 3, 5);
        wait_quiet();
        stimulus.put_read(REG_STATUS);
        stimulus.put_read(REG_BIST_STATUS);
        wait_quiet();
        stimulus.put_frame(2, 3, 1, 28, 3, 2, picture);

        // single macros
        stimulus.put_bist(10'h001);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_bist(10'h200);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_window(2, 3);
        wait_quiet();

        // The window memory was left out of both marches and still holds
        // the x of frames 1 to 3. The stream's next frame end must clear it.
        stimulus.put_frame(2, 4, 2, 28, 3, 2, picture);
        for (int k = 0; k < 6; k++) stimulus.put_window(2, k);
        stimulus.put_window(2, 31);
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Memory faults
    // ------------------------------------------------------------------------

    // Two full marches, the first failing on both faulty macros and the
    // second on the stuck one alone, then a march without the stuck macro and
    // one of it alone
    task automatic test_faults();
        foreach (faults.unknown[i]) bench_error($sformatf("no macro %s", faults.unknown[i]));
        if (faults.stuck == '0 || faults.upset == '0 || faults.stuck == faults.upset) begin
            bench_error("faults needs +memory_stuck and +memory_upset on two macros");
            return;
        end

        stimulus.put_bist(10'h3FF);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_bist(10'h3FF);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_bist(~faults.stuck);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_bist(faults.stuck);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_read(REG_STATUS);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    int reset_stream = 20;
    int reset_frame = 0;

    // State that a fabric reset keeps and a core reset clears
    task automatic reset_setup();
        lka_picture picture;

        stimulus.put_write(REG_DRAIN + reset_stream, 2);
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h0000_0180);
        stimulus.put_write(REG_DENOM_MIN, 100);
        for (int f = 0; f < 3; f++) begin
            picture = new(random);
            stimulus.put_frame(reset_stream, reset_frame, 1, 30, 4, 2, picture);
            if (f > 0) stimulus.put_report(reset_stream, reset_frame - 1, 30 + f, 3000 + 1500 * f);
            reset_frame++;
        end
        wait_quiet();
    endtask

    // Traffic after a reset: reads of what must have been kept or cleared,
    // then frames and a report on the stream that had a fitted line
    task automatic after_reset(input bit core);
        lka_picture picture;

        stimulus.put_read(REG_DEFAULT_SLOPE);
        stimulus.put_read(REG_DENOM_MIN);
        stimulus.put_read(REG_DRAIN + reset_stream);
        stimulus.put_window(reset_stream, (reset_frame - 1) % 32);
        if (core) begin
            stimulus.put_write(REG_DROPPED, 0);
            stimulus.put_write(REG_ABORTED_FRAMES, 0);
        end
        picture = new(random);
        stimulus.put_frame(reset_stream, reset_frame, 1, 30, 4, 2, picture);
        stimulus.put_report(reset_stream, reset_frame, 29, 4000);
        reset_frame++;
        stimulus.put_frame(reset_stream, reset_frame, 1, 30, 4, 2, picture);
        reset_frame++;

        // slots of frames before the reset, and one ahead of the newest
        for (int back = 3; back <= 5; back++) begin
            stimulus.put_window(reset_stream, (reset_frame - back) % 32);
        end
        stimulus.put_window(reset_stream, (reset_frame + 8) % 32);
        read_counters();
    endtask

    // A reset of one domain inside a frame, while its blocks stream in. The
    // blocks lost in the crossings are left to timing, so the bench checks
    // that the records which do come are the frame's own in order, that the
    // aborted record covers at least those blocks, and all that follows.
    task automatic reset_in_traffic(input bit core, input int phase);
        lka_picture picture;
        int count_before;

        picture = new(random);
        stimulus.put_start(21, 50 + phase + (core ? 10 : 0), phase % 4, 24 + phase, 10, 8);
        stimulus.put_blocks(picture, 10, 0, 60);
        count_before = scoreboard.received[REC_BLOCK];
        while (scoreboard.received[REC_BLOCK] == count_before) @(posedge clk_fab);
        fab_cycles(5 + 9 * phase);
        #(0.17 + 0.29 * phase);
        if (core) begin
            core_reset(30 * core_period + 0.23 * phase, lka_single(lka_cmd_read(REG_ID), 2'd1));
        end else begin
            fabric_reset(20 * FAB_PERIOD + 0.23 * phase, lka_single(lka_cmd_read(REG_ID), 2'd1));
        end
        settle_reset();
        after_reset(core);
    endtask

    // Long enough idle for every root gate to close
    task automatic reset_from_idle(input bit core);
        wait_quiet();
        core_cycles(1000);
        #(0.37);
        if (core) begin
            core_reset(25 * core_period, lka_single(lka_cmd_read(REG_ID), 2'd1));
        end else begin
            fabric_reset(25 * FAB_PERIOD, lka_single(lka_cmd_read(REG_ID), 2'd1));
        end
        settle_reset();
        after_reset(core);
    endtask

    // A core reset while a record waits on m_axis_tready: that record
    // finishes whole, and the records behind it are dropped
    task automatic reset_on_offered(input bit frame);
        int count_before [3];

        wait_quiet();
        ready_hold = 1;
        if (frame) begin
            stimulus.put_start(22, 7, 0, 26, 1, 1);
            stimulus.put_flat(90);
        end
        stimulus.put_read(REG_ID);
        while (m_axis_tvalid !== 1'b1) @(posedge clk_fab);
        fab_cycles(3);
        for (int k = 0; k < 3; k++) count_before[k] = scoreboard.received[k];
        core_reset(20 * core_period);
        fab_cycles(40);
        ready_hold = 0;
        settle_reset();
        if (frame) begin
            if (scoreboard.received[REC_BLOCK] != count_before[REC_BLOCK] + 1 ||
                scoreboard.received[REC_FRAME] != count_before[REC_FRAME] + 1 ||
                scoreboard.received[REC_READ] != count_before[REC_READ]) begin
                bench_error("expected the offered block record and one aborted frame record alone");
            end
        end else if (scoreboard.received[REC_READ] != count_before[REC_READ] + 1) begin
            bench_error("the offered read record did not finish");
        end
        after_reset(1);
    endtask

    // A core reset while a frame record is offered with m_axis_tready low,
    // after taken_beats of its beats have left. The record finishes whole,
    // the records behind it are dropped, and the frame that the parser
    // passed last gets an aborted record.
    task automatic reset_on_frame_record(input int taken_beats);
        lka_picture picture;
        logic [129:0] frames [$];
        int count_before [3];
        int taken;
        int number;

        wait_quiet();
        ready_hold = 1;
        number = 30 + taken_beats;
        picture = new(random);
        stimulus.put_frame(22, number, 1, 27, 1, 1, picture);
        stimulus.put_start(23, number, 2, 31, 2, 2);
        stimulus.put_blocks(picture, 2, 0, 2);
        wait_sent();

        // block records pass one at a time, the frame record up to its beat
        taken = 0;
        forever begin
            @(negedge clk_fab);
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) begin
                if (m_axis_tuser === 2'(REC_FRAME) && taken == taken_beats) break;
                if (m_axis_tuser === 2'(REC_FRAME)) taken++;
                ready_pulse = 1;
            end
        end
        fab_cycles(3);
        for (int k = 0; k < 3; k++) count_before[k] = scoreboard.received[k];
        captured.delete();
        capture_on = 1;
        core_reset(20 * core_period);
        fab_cycles(40);
        ready_hold = 0;
        settle_reset();
        capture_on = 0;

        foreach (captured[i]) begin
            if (captured[i][129:128] == 2'(REC_FRAME)) frames.push_back(captured[i]);
        end
        if (scoreboard.received[REC_BLOCK] != count_before[REC_BLOCK] ||
            scoreboard.received[REC_READ] != count_before[REC_READ] || frames.size() != 2) begin
            bench_error($sformatf("reset at frame beat %0d: %0d, %0d, %0d records, not 0, 2, 0",
                                  taken_beats,
                                  scoreboard.received[REC_BLOCK] - count_before[REC_BLOCK],
                                  frames.size(),
                                  scoreboard.received[REC_READ] - count_before[REC_READ]));
        end else if (frames[0][127:96] !== {1'b0, 2'd1, 5'd22, 8'h0, number[15:0]} ||
                     frames[1][127:96] !== {1'b1, 2'd2, 5'd23, 8'h0, number[15:0]}) begin
            bench_error($sformatf("reset at frame beat %0d: frame records %08h, %08h",
                                  taken_beats, frames[0][127:96], frames[1][127:96]));
        end
        after_reset(1);
    endtask

    task automatic test_resets();
        reset_setup();
        for (int phase = 0; phase < 4; phase++) reset_in_traffic(0, phase);
        for (int phase = 0; phase < 4; phase++) reset_in_traffic(1, phase);
        reset_from_idle(0);
        reset_from_idle(1);
        reset_on_offered(1);
        reset_on_offered(0);
        reset_on_frame_record(0);
        reset_on_frame_record(2);
    endtask

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    task automatic test_errors();
        lka_picture picture;

        read_counters();

        // reserved class, wrong lengths, class changes and unknown commands
        stimulus.put(lka_single(64'h0123_4567_89AB_CDEF, 2'd3));
        stimulus.put(stimulus.long_single(64'h5, 2'd3, 3));
        stimulus.put(stimulus.bad_block(5));
        stimulus.put(stimulus.bad_block(10));
        stimulus.put(stimulus.bad_block(8, 3, 2'd1));
        stimulus.put(stimulus.bad_block(8, 7, 2'd3));
        stimulus.put(stimulus.long_single(lka_cmd_read(REG_ID), 2'd1, 2));
        stimulus.put(stimulus.long_single(lka_report(1, 0, 20, 100), 2'd2, 3));
        stimulus.put(stimulus.long_single(lka_cmd_read(REG_ID), 2'd1, 2, 1));
        stimulus.put_command(64'h0000_0000_0000_0001);
        stimulus.put_command({4'h6, 60'h0});
        stimulus.put_command({4'hF, 60'hFFF_FFFF_FFFF_FFFF});
        read_counters();

        // invalid frame starts and orphan blocks with no frame open
        picture = new(random);
        stimulus.put_start(1, 0, 0, 20, 0, 4);
        stimulus.put_start(1, 0, 0, 20, 241, 4);
        stimulus.put_start(1, 0, 0, 20, 4, 0);
        stimulus.put_start(1, 0, 0, 20, 4, 136);
        stimulus.put_flat(10);
        stimulus.put_block(picture, 0, 0);
        stimulus.put_flat(200);
        read_counters();

        // a dropped block and an invalid frame start inside a frame move
        // nothing, and a block after the frame is an orphan
        stimulus.put_start(1, 5, 1, 32, 3, 2);
        stimulus.put_blocks(picture, 3, 0, 2);
        stimulus.put(stimulus.bad_block(7));
        stimulus.put_start(1, 6, 0, 20, 0, 1);
        stimulus.put_blocks(picture, 3, 2, 4);
        stimulus.put_flat(0);
        read_counters();

        // a frame start closes the open frame as aborted
        picture = new(random);
        stimulus.put_start(2, 9, 2, 40, 5, 5);
        stimulus.put_blocks(picture, 5, 0, 7);
        stimulus.put_start(2, 10, 3, 41, 2, 1);
        stimulus.put_blocks(picture, 2, 0, 2);
        stimulus.put_start(2, 11, 0, 41, 3, 3);
        stimulus.put_start(2, 12, 1, 19, 1, 1);
        stimulus.put_block(picture, 0, 0);
        read_counters();

        // A frame that loses its fourth block to a class change stays open
        // short of one block, until the next frame start closes it as
        // aborted. Blocks after the last frame are orphans.
        picture = new(random);
        stimulus.put_start(4, 20, 1, 30, 3, 2);
        stimulus.put_blocks(picture, 3, 0, 3);
        stimulus.put(stimulus.bad_block(8, 5, 2'd2));
        stimulus.put_blocks(picture, 3, 4, 2);
        wait_quiet();
        stimulus.put_read(REG_STATUS);
        stimulus.put_start(4, 21, 1, 30, 1, 1);
        stimulus.put_block(picture, 0, 0);
        stimulus.put_flat(50);
        stimulus.put_block(picture, 1, 1);
        read_counters();

        // 33 frames without a report retire the oldest. A report 32 frames
        // back is late although its slot is pending for a newer frame, and a
        // report 31 frames back is applied.
        picture = new(random);
        for (int f = 0; f < 33; f++) stimulus.put_frame(5, 100 + f, f % 4, 22, 1, 1, picture);
        stimulus.put_report(5, 100, 22, 3000);
        stimulus.put_report(5, 99, 22, 3000);
        stimulus.put_report(5, 101, 22, 3000);
        stimulus.put_report(5, 132, 22, 5000);
        stimulus.put_frame(5, 133, 1, 22, 1, 1, picture);
        for (int k = 3; k < 7; k++) stimulus.put_window(5, k);
        read_counters();

        // frame open flag
        stimulus.put_start(3, 0, 0, 20, 2, 1);
        stimulus.put_block(picture, 0, 0);
        wait_quiet();
        stimulus.put_read(REG_STATUS);
        wait_quiet();
        stimulus.put_block(picture, 1, 0);
        wait_quiet();
        stimulus.put_read(REG_STATUS);
        wait_quiet();

        // read-only and unlisted addresses, field widths
        stimulus.put_write(REG_ID, 0);
        stimulus.put_write(REG_STATUS, 32'hFFFF_FFFF);
        stimulus.put_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
        stimulus.put_write(8'h50, 5);
        stimulus.put_write(8'h14, 7);
        stimulus.put_write(8'h1F, 7);
        stimulus.put_read(REG_ID);
        stimulus.put_read(REG_STATUS);
        stimulus.put_read(REG_BIST_STATUS);
        stimulus.put_read(8'h08);
        stimulus.put_read(8'h0F);
        stimulus.put_read(8'h14);
        stimulus.put_read(8'h1F);
        stimulus.put_read(8'h40);
        stimulus.put_read(8'h50);
        stimulus.put_read(8'hFF);
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'hFFFF_FFFF);
        stimulus.put_write(REG_DEFAULT_INTERCEPT, 32'hFFFF_FFFF);
        stimulus.put_write(REG_DEFAULT_QP, 32'hFFFF_FFFF);
        stimulus.put_write(REG_DENOM_MIN, 32'hDEAD_BEEF);
        stimulus.put_write(REG_DRAIN + 31, 32'hFFFF_FFFF);
        stimulus.put_write(REG_DRAIN, 32'h1234_5678);
        for (int a = REG_DEFAULT_SLOPE; a <= REG_DENOM_MIN; a++) stimulus.put_read(a);
        stimulus.put_read(REG_DRAIN);
        stimulus.put_read(REG_DRAIN + 31);
        stimulus.put_read(REG_DRAIN + 30);
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h100);
        stimulus.put_write(REG_DEFAULT_INTERCEPT, 0);
        stimulus.put_write(REG_DEFAULT_QP, 26);
        stimulus.put_write(REG_DENOM_MIN, 256);
        stimulus.put_write(REG_DRAIN + 31, 0);
        stimulus.put_write(REG_DRAIN, 0);
        for (int a = REG_DEFAULT_SLOPE; a <= REG_DENOM_MIN; a++) stimulus.put_read(a);

        // DROPPED stops at 65,535
        for (int i = 0; i < 65540; i++) stimulus.put(lka_single(64'(i), 2'd3));
        read_counters();

        // reports of a stream that has no frame, then counters cleared
        stimulus.put_report(30, 0, 20, 1000);
        stimulus.put_report(31, 7, 51, 32'hFFFF_FFFF);
        read_counters();
        for (int a = REG_DROPPED; a <= REG_ABORTED_FRAMES; a++) stimulus.put_write(a, 32'hFFFF);
        read_counters();
    endtask

    // ------------------------------------------------------------------------
    // Random stalls on both streams
    // ------------------------------------------------------------------------

    // The same sequence on four streams, each under another output stall
    // pattern: none, random, held until the input stops, and low six cycles
    // in eight. Reports lie right behind a frame's last block and five blocks
    // before a frame end. Apart from the stream fields, every pattern must
    // give the records of the first. The pictures come from a fixed seed.
    task automatic same_records_under_stalls();
        lka_random fixed;
        lka_picture picture [5];
        logic [129:0] baseline [$];
        logic [129:0] expected [$];
        logic [129:0] got [$];
        int s;
        int differ;
        int saved;

        fixed = new(32'h0005_1A11);
        for (int f = 0; f < 5; f++) picture[f] = new(fixed);
        saved = ready_percent;
        for (int pattern = 0; pattern < 4; pattern++) begin
            s = 24 + pattern;
            wait_quiet();
            captured.delete();
            capture_on = 1;

            // output stall pattern
            case (pattern)
                0: ready_percent = 100;
                1: ready_percent = 30;
                2: ready_hold = 1;
                default: begin
                    ready_period = 8;
                    ready_low = 6;
                end
            endcase

            // reports behind a last block and five blocks before a frame end
            stimulus.put_write(REG_DRAIN + s, 1);
            stimulus.put_frame(s, 0, 1, 30, 2, 2, picture[0]);
            stimulus.put_frame(s, 1, 1, 30, 2, 2, picture[1]);
            stimulus.put_report(s, 1, 30, 5200);
            stimulus.put_start(s, 2, 1, 30, 4, 2);
            stimulus.put_blocks(picture[2], 4, 0, 3);
            stimulus.put_report(s, 0, 29, 7300);
            stimulus.put_blocks(picture[2], 4, 3, 5);
            stimulus.put_frame(s, 3, 1, 30, 2, 2, picture[3]);
            stimulus.put_report(s, 3, 31, 4100);
            stimulus.put_start(s, 4, 1, 30, 4, 2);
            stimulus.put_blocks(picture[4], 4, 0, 3);
            stimulus.put_report(s, 2, 30, 9900);
            stimulus.put_blocks(picture[4], 4, 3, 5);
            for (int k = 0; k < 6; k++) stimulus.put_window(s, k);

            if (pattern == 2) begin
                wait_input_blocked();
                core_cycles(500);
                ready_hold = 0;
            end
            wait_quiet();
            capture_on = 0;
            ready_percent = saved;
            ready_period = 0;

            // same records as without stalls
            if (pattern == 0) baseline = captured;
            for (int kind = 0; kind < 3; kind++) begin
                class_of(baseline, kind, expected);
                class_of(captured, kind, got);
                differ = (got.size() != expected.size());
                foreach (got[i]) begin
                    if (i < expected.size() && got[i] !== expected[i]) differ++;
                end
                if (differ != 0) begin
                    bench_error($sformatf("stall pattern %0d: class %0d, %0d of %0d records differ",
                                          pattern, kind, differ, got.size()));
                end
            end
        end
        if (baseline.size() != 28 + 5 + 6) begin
            bench_error($sformatf("%0d records without stalls, expected 39", baseline.size()));
        end
    endtask

    task automatic test_stalls();
        lka_picture picture;
        int number [6];
        int blocks;
        int s;
        int width;
        int height;

        valid_percent = 55;
        same_records_under_stalls();
        ready_percent = 45;
        for (int k = 0; k < 6; k++) number[k] = 0;
        stimulus.put_write(REG_DRAIN + 1, 3);
        stimulus.put_write(REG_DRAIN + 4, 1);
        blocks = 0;
        while (blocks < 260) begin
            s = random.range(0, 5);
            width = random.range(1, 9);
            height = random.range(1, 4);
            picture = new(random);
            stimulus.put_frame(s, number[s], random.range(0, 3), random.range(10, 45), width,
                               height, picture);
            blocks += width * height;
            if (number[s] > 0 && random.chance(70)) begin
                stimulus.put_report(s, number[s] - random.range(0, 1), random.range(10, 45),
                                    random.range(100, 20000));
            end
            if (random.chance(30)) stimulus.put_window(s, random.range(0, 31));
            if (random.chance(20)) begin
                stimulus.put_read(random.chance(50) ? REG_DRAIN + s : REG_LATE_REPORTS);
            end
            if (random.chance(10)) stimulus.put_write(REG_DRAIN + s, random.range(0, 4));
            number[s]++;

            // now and then the output stops for a while
            if (random.chance(15)) begin
                wait_sent();
                ready_hold = 1;
                fab_cycles(random.range(50, 400));
                ready_hold = 0;
            end
        end
        stimulus.put_read(REG_RETIRED);
        stimulus.put_read(REG_LATE_REPORTS);
    endtask

    // ------------------------------------------------------------------------
    // Frame sizes: 1x1, 60x34 and a 240-block row
    // ------------------------------------------------------------------------

    task automatic test_sizes();
        lka_picture picture;

        picture = new(random);
        stimulus.put_frame(7, 0, 0, 20, 1, 1, picture);
        stimulus.put_report(7, 0, 20, 900);
        picture = new(random);
        stimulus.put_frame(8, 0, 2, 40, 60, 34, picture);
        stimulus.put_report(8, 0, 38, 2040 * 150);
        picture = new(random);
        stimulus.put_frame(9, 0, 1, 30, 240, 2, picture);
        stimulus.put_report(9, 0, 31, 480 * 400);

        // the largest frame costs about twelve seconds, so it runs on request
        if ($test$plusargs("full_frame")) begin
            picture = new(random);
            stimulus.put_frame(10, 0, 2, 45, 240, 135, picture);
            stimulus.put_report(10, 0, 44, 32400 * 90);
            stimulus.put_frame(10, 1, 2, 45, 1, 1, picture);
        end

        // the fitted lines at other sizes and QPs
        picture = new(random);
        stimulus.put_frame(7, 1, 0, 20, 1, 1, picture);
        stimulus.put_frame(8, 1, 2, 44, 1, 1, picture);
        stimulus.put_frame(8, 2, 0, 22, 2, 2, picture);
        stimulus.put_frame(9, 1, 1, 30, 3, 1, picture);
        stimulus.put_report(7, 1, 21, 1100);
        stimulus.put_report(8, 1, 45, 260);
        stimulus.put_frame(7, 2, 0, 20, 1, 1, picture);
        stimulus.put_frame(8, 3, 2, 40, 2, 2, picture);
        for (int k = 0; k < 4; k++) stimulus.put_window(8, k);
        stimulus.put_window(9, 0);
        stimulus.put_window(9, 1);
    endtask

    // ------------------------------------------------------------------------
    // Frame size changes with reports outstanding
    // ------------------------------------------------------------------------

    // Words of the captured frame record of one frame
    function automatic bit captured_frame(input int stream, input int number,
                                          output logic [31:0] words [4]);
        foreach (captured[i]) begin
            if (captured[i][129:128] == 2'(REC_FRAME) && captured[i][127] == 1'b0 &&
                captured[i][124:120] == 5'(stream) && captured[i][111:96] == 16'(number)) begin
                for (int w = 0; w < 4; w++) words[w] = captured[i][96 - 32 * w +: 32];
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void check_frame_word(input int stream, input int number, input int index,
                                             input logic [31:0] expected);
        logic [31:0] words [4];

        if (!captured_frame(stream, number, words)) begin
            bench_error($sformatf("no frame record of frame %0d stream %0d", number, stream));
        end else if (words[index] !== expected) begin
            bench_error($sformatf("frame %0d stream %0d: word %0d is %0d (%08h), expected %0d",
                                  number, stream, index, words[index], words[index], expected));
        end
    endfunction

    // The 4x4 pictures of seeds 83870, 4148 and 42091 cost 18,390, 13,312
    // and 15,160 at QP 30 (x = 1,149, 832 and 947). Frames 0 and 1 are
    // reported at QP 4 (QSTEP 16) with bits = 16 x after the 1x1 frame 2 has
    // ended. With each frame's own 16 blocks y = x, key 32 fits slope 1.0
    // and intercept 0, and frame 3 is predicted at 947 x 16 x 4096 >> 12 =
    // 15,152 bits. Its fullness is 17 + 13 units from the reports and 14
    // from itself, because the flat 1x1 frame costs 7 and adds nothing.
    task automatic resize_fit();
        int seeds [3] = '{83870, 4148, 42091};
        lka_random fixed;
        lka_picture picture [3];

        foreach (seeds[i]) begin
            fixed = new(seeds[i]);
            picture[i] = new(fixed);
        end

        captured.delete();
        capture_on = 1;
        stimulus.put_frame(8, 0, 0, 30, 4, 4, picture[0]);
        stimulus.put_frame(8, 1, 0, 30, 4, 4, picture[1]);
        stimulus.put_start(8, 2, 1, 30, 1, 1);
        stimulus.put_flat(128);
        stimulus.put_report(8, 0, 4, 16 * 1149);
        stimulus.put_report(8, 1, 4, 16 * 832);
        stimulus.put_frame(8, 3, 0, 30, 4, 4, picture[2]);
        wait_quiet();
        capture_on = 0;

        check_frame_word(8, 0, 1, 18390);
        check_frame_word(8, 1, 1, 13312);
        check_frame_word(8, 3, 1, 15160);
        check_frame_word(8, 3, 2, 15152);
        check_frame_word(8, 3, 3, {3'b0, 13'd44, 3'b0, 13'd44});
    endtask

    // Stream 9 at DEFAULT_QP 4 (INVQ 4096) and a drain of 6. Frames of 32, 4
    // and 15 blocks are pending when a 1x1 frame ends, then reports of the
    // 2x2 and 5x3 frames refit two keys between frame ends of other sizes.
    // Frame records and window reads give every slot's fullness.
    task automatic resize_trajectory();
        int width [6] = '{8, 2, 5, 1, 3, 4};
        int height [6] = '{4, 2, 3, 1, 2, 4};
        int kind [6] = '{2, 2, 3, 2, 3, 2};
        lka_random fixed;
        lka_picture picture;

        fixed = new(32'h0051_2E5E);
        stimulus.put_write(REG_DEFAULT_QP, 4);
        stimulus.put_write(REG_DRAIN + 9, 6);
        for (int f = 0; f < 6; f++) begin
            picture = new(fixed, 3);
            stimulus.put_frame(9, f, kind[f], 30, width[f], height[f], picture);
            if (f == 3) stimulus.put_report(9, 1, 4, 9000);
            if (f == 4) stimulus.put_report(9, 2, 4, 40000);
            if (f >= 3) begin
                for (int k = 0; k <= f; k++) stimulus.put_window(9, k);
            end
        end
        stimulus.put_write(REG_DEFAULT_QP, 26);
    endtask

    task automatic test_resize();
        resize_fit();
        resize_trajectory();
    endtask

    // ------------------------------------------------------------------------
    // Frame contexts: frame starts right behind a frame's last block
    // ------------------------------------------------------------------------

    // Holds m_axis_tready low until the input stops, that is until the
    // block FIFO is full, then lets everything drain
    task automatic fill_and_drain();
        int stopped;
        int waited;

        stopped = 0;
        waited = 0;
        while (stopped < 100 && waited < 40000) begin
            @(posedge clk_fab);
            waited++;
            if (drive_valid && !s_axis_tready) stopped++;
            else stopped = 0;
        end
        if (stopped < 100) bench_error("the input never stopped with the output held");
        ready_hold = 0;
        wait_quiet();
    endtask

    task automatic test_contexts();
        lka_picture picture [4];

        for (int k = 0; k < 4; k++) picture[k] = new(random);

        ready_hold = 1;
        stimulus.put_frame(4, 0, 0, 18, 3, 2, picture[0]);
        stimulus.put_frame(5, 0, 3, 44, 6, 4, picture[1]);
        stimulus.put_frame(6, 0, 1, 30, 1, 1, picture[2]);
        stimulus.put_frame(4, 1, 1, 25, 2, 1, picture[3]);
        stimulus.put_report(4, 0, 18, 3000);
        stimulus.put_frame(6, 1, 1, 30, 1, 1, picture[2]);
        stimulus.put_frame(7, 0, 2, 36, 3, 3, picture[0]);
        stimulus.put_report(6, 0, 30, 700);
        stimulus.put_frame(4, 2, 1, 25, 3, 2, picture[0]);
        fill_and_drain();

        // single-block frames back to back, both contexts busy
        ready_hold = 1;
        for (int f = 0; f < 24; f++) begin
            stimulus.put_frame(8 + f % 3, f / 3, f % 4, 12 + 3 * f % 40, 1, 1, picture[f % 4]);
            if (f >= 3 && f % 2 == 1) begin
                stimulus.put_report(8 + (f - 3) % 3, (f - 3) / 3, 51 - f, 300 + 40 * f);
            end
        end
        fill_and_drain();
    endtask

    // ------------------------------------------------------------------------
    // Fitter and predictor
    // ------------------------------------------------------------------------

    task automatic test_fitter();
        lka_picture picture;
        lka_picture same;
        int s;
        int unused [4] = '{0, 1, 17, 31};

        // a key's first report, two equal reports, then sixteen and more
        s = 10;
        same = new(random, 5);
        stimulus.put_write(REG_DRAIN + s, 1);
        for (int f = 0; f < 19; f++) begin
            stimulus.put_frame(s, f, 1, 28, 2, 2, same);
            if (f > 0) stimulus.put_report(s, f - 1, 28, 2000 + 150 * f);
            stimulus.put_window(s, f % 32);
        end

        // spread costs on the same key, the least-squares line
        for (int f = 19; f < 27; f++) begin
            picture = new(random);
            stimulus.put_frame(s, f, 1, 28, 2, 2, picture);
            stimulus.put_report(s, f, 27 + f % 3, 1000 + 397 * (f % 5));
            stimulus.put_window(s, f);
        end

        // a denominator limit above every D falls back to Sy / Sx
        stimulus.put_write(REG_DENOM_MIN, 32'hFFFF_FFFF);
        for (int f = 27; f < 30; f++) begin
            picture = new(random);
            stimulus.put_frame(s, f, 1, 28, 2, 2, picture);
            stimulus.put_report(s, f, 28, 1500 + 211 * f);
        end
        stimulus.put_write(REG_DENOM_MIN, 256);

        // falling bits with rising cost, a negative slope
        for (int f = 0; f < 5; f++) begin
            picture = new(random, 3 - (f > 2));
            stimulus.put_frame(16, f, 0, 24, 2, 1, picture);
            stimulus.put_report(16, f, 24, 9000 - 1700 * f);
        end
        stimulus.put_frame(16, 5, 0, 24, 2, 1, same);

        // zero cost: Sx = 0 takes DEFAULT_SLOPE
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h0000_0345);
        stimulus.put_start(13, 0, 3, 0, 1, 1);
        stimulus.put_flat(128);
        stimulus.put_report(13, 0, 0, 5000);
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h0000_0100);
        stimulus.put_frame(13, 1, 3, 3, 1, 1, same);

        // the default line, negative slope and intercept
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h00FF_FF80);
        stimulus.put_write(REG_DEFAULT_INTERCEPT, 32'h0000_4E20);
        stimulus.put_write(REG_DEFAULT_QP, 35);
        stimulus.put_frame(14, 0, 0, 30, 2, 2, same);
        stimulus.put_write(REG_DEFAULT_INTERCEPT, 32'h0003_FFF0);
        stimulus.put_frame(15, 0, 0, 30, 2, 2, same);

        // fullness saturates high, then drains to zero
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h0000_0100);
        stimulus.put_write(REG_DEFAULT_INTERCEPT, 32'h0001_FFFF);
        stimulus.put_write(REG_DEFAULT_QP, 0);
        for (int f = 0; f < 4; f++) stimulus.put_frame(17, f, 2, 20, 8, 4, same);
        stimulus.put_write(REG_DRAIN + 17, 32'h1FFF);
        stimulus.put_frame(17, 4, 2, 20, 1, 1, same);
        stimulus.put_write(REG_DEFAULT_INTERCEPT, 0);
        stimulus.put_write(REG_DEFAULT_QP, 26);

        // 33 frames without a report retire the oldest, and late reports
        for (int f = 0; f < 33; f++) stimulus.put_frame(11, f, f % 4, 20, 1, 1, same);
        stimulus.put_report(11, 0, 20, 100);
        stimulus.put_report(11, 1, 20, 100);
        stimulus.put_report(11, 40, 20, 100);
        stimulus.put_report(11, 32, 20, 100);
        stimulus.put_report(11, 32, 20, 100);
        stimulus.put_report(31, 0, 20, 100);
        stimulus.put_read(REG_RETIRED);
        stimulus.put_read(REG_LATE_REPORTS);
        for (int k = 0; k < 32; k += 5) stimulus.put_window(11, k);

        // frame numbers wrap
        for (int f = 65533; f < 65539; f++) begin
            stimulus.put_frame(12, f % 65536, 1, 26, 1, 1, same);
            if (f > 65534) stimulus.put_report(12, (f - 2) % 65536, 26, 800);
        end
        stimulus.put_report(12, 65533, 26, 800);
        stimulus.put_read(REG_LATE_REPORTS);
        stimulus.put_window(12, 2);
        stimulus.put_window(12, 31);

        // slots that no frame has used since the stream became valid
        stimulus.put_frame(21, 7, 2, 26, 1, 1, same);
        stimulus.put_window(21, 7);
        foreach (unused[i]) stimulus.put_window(21, unused[i]);

        // QP above 51 acts as 51 in the lambda, QSTEP and INVQ tables
        stimulus.put_write(REG_DEFAULT_QP, 55);
        stimulus.put_read(REG_DEFAULT_QP);
        for (int qp = 52; qp < 64; qp++) begin
            picture = new(random, qp % 6);
            stimulus.put_frame(20, qp - 52, 0, qp, 3, 2, picture);
        end
        stimulus.put_report(20, 11, 60, 1700);
        stimulus.put_frame(20, 12, 0, 63, 3, 2, picture);
        stimulus.put_window(20, 11);
        stimulus.put_window(20, 12);
        stimulus.put_write(REG_DEFAULT_QP, 26);

        history_wrap();
    endtask

    // Two keys of two streams get 29 reports each with distinct x and y,
    // between frame ends of the same key. After the first wrap the model
    // confirms that each frame size would change had any other pair been
    // dropped. The pictures come from a fixed seed, so this holds at every
    // +seed.
    task automatic history_wrap();
        lka_random fixed;
        lka_picture picture;
        int key [2];
        int s;
        int kind;
        int unique_x [int];
        int unique_y [int];

        fixed = new(32'h00C0_FFEE);
        key[0] = 4 * 18 + 2;
        key[1] = 4 * 19 + 1;
        model.wrap_watch[key[0]] = 1;
        model.wrap_watch[key[1]] = 1;

        // each report right after the next frame of its key
        for (int f = 0; f < 30; f++) begin
            for (int k = 0; k < 2; k++) begin
                s = 18 + k;
                kind = 2 - k;
                picture = new(fixed, 3);
                stimulus.put_frame(s, f, kind, 30, 2, 2, picture);
                if (f > 0) begin
                    stimulus.put_report(s, f - 1, 8 + (f + k) % 5,
                                        1500 + 523 * ((7 * f + 3 * k) % 29));
                end
            end
        end
        wait_quiet();

        // distinct pairs
        for (int k = 0; k < 2; k++) begin
            unique_x.delete();
            unique_y.delete();
            foreach (model.wrap_x[key[k]][i]) unique_x[model.wrap_x[key[k]][i]] = 1;
            foreach (model.wrap_y[key[k]][i]) unique_y[model.wrap_y[key[k]][i]] = 1;
            if (model.wrap_x[key[k]].size() < 24 || unique_x.num() != model.wrap_x[key[k]].size() ||
                unique_y.num() != model.wrap_y[key[k]].size()) begin
                bench_error($sformatf("key %0d: %0d reports with %0d distinct x and %0d distinct y",
                                      key[k], model.wrap_x[key[k]].size(), unique_x.num(),
                                      unique_y.num()));
            end
        end

        // frame sizes that tell the dropped pair
        $display("history wrap: %0d frame records checked after a dropped pair",
                 model.wrap_frames);
        if (model.wrap_frames < 24) begin
            bench_error($sformatf("only %0d frames after a wrap", model.wrap_frames));
        end
        foreach (model.wrap_blind[i]) bench_error(model.wrap_blind[i]);
    endtask

    // ------------------------------------------------------------------------
    // Frame numbers that are aborted, skipped or moved back
    // ------------------------------------------------------------------------

    // Both domains reset together at rest, held for the documented 16
    // cycles of the slower clock, with the output ready throughout
    task automatic rest_reset();
        realtime hold;

        wait_quiet();
        hold = 16.0 * ((core_period > FAB_PERIOD) ? core_period : FAB_PERIOD);
        $display("%t reset of both domains for %0.2f ns", $realtime, hold);
        valid_percent = 100;
        ready_percent = 100;
        ready_period = 0;
        ready_hold = 0;
        rst_core_n = 1'b0;
        rst_fab_n = 1'b0;
        core_assert_time = $realtime;
        fab_assert_time = $realtime;
        in_core_reset = 1;
        in_fab_reset = 1;
        #(hold);
        model.fabric_reset();
        model.core_reset();
        core_cut = $realtime;
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        in_core_reset = 0;
        in_fab_reset = 0;
        fab_cycles(4);
    endtask

    // Data of the first captured read record whose first beat is word0
    function automatic bit captured_read(input logic [31:0] word0, output logic [31:0] data);
        foreach (captured[i]) begin
            if (captured[i][129:128] == 2'(REC_READ) && captured[i][127:96] == word0) begin
                data = captured[i][95:64];
                return 1;
            end
        end
        data = '0;
        return 0;
    endfunction

    // The bits of mask in the data of the read record with first beat word0
    function automatic void check_read(input string what, input logic [31:0] word0,
                                       input logic [31:0] expected,
                                       input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;

        if (!captured_read(word0, data)) begin
            bench_error($sformatf("%s: no read record %08h", what, word0));
        end else if ((data & mask) !== (expected & mask)) begin
            bench_error($sformatf("%s: read %0d (%08h), expected %0d (%08h) in bits %08h",
                                  what, data, data, expected, expected, mask));
        end
    endfunction

    function automatic logic [31:0] register_word(input int address);
        return {4'h2, 20'h0, address[7:0]};
    endfunction

    function automatic logic [31:0] window_word(input int stream, input int slot);
        return {4'h5, 15'h0, stream[4:0], slot[7:0]};
    endfunction

    // Stream 6 with a drain that holds every fullness at 0. Frames 0 to 39
    // are 1x1 and never reported, so frame ends 32 to 39 retire frames 0 to
    // 7. Frame 8 is of type 1 (x = 604) and the others of type 0 (x = 332).
    // Frame 40 is aborted, and frame 41 passes over it: frame 8, still
    // pending in slot 8, is then 33 frames back, no longer pending and
    // retired, and frame 41 retires frame 9 from slot 9. The report for
    // frame 40 finds slot 8 not pending and is dropped, so key (6, 1) stays
    // on the default line and frame 42 is predicted at 604 x INVQ[26] >> 12
    // = 47 bits. Paired with slot 8, the report would have given 4,999.
    task automatic gaps_aborted();
        captured.delete();
        capture_on = 1;
        stimulus.put_write(REG_DRAIN + 6, 8000);
        for (int f = 0; f < 40; f++) begin
            stimulus.put_start(6, f, (f == 8) ? 1 : 0, 30, 1, 1);
            stimulus.put_flat((f == 8) ? 200 : 90);
        end
        stimulus.put_start(6, 40, 0, 30, 2, 1);
        stimulus.put_flat(90);
        stimulus.put_start(6, 41, 0, 30, 1, 1);
        stimulus.put_flat(90);
        stimulus.put_report(6, 40, 4, 5000);
        stimulus.put_read(REG_LATE_REPORTS);
        stimulus.put_read(REG_RETIRED);
        stimulus.put_start(6, 42, 1, 30, 1, 1);
        stimulus.put_flat(200);
        wait_quiet();
        capture_on = 0;

        check_frame_word(6, 8, 1, 604);
        check_frame_word(6, 41, 1, 332);
        check_read("aborted number: LATE_REPORTS", register_word(REG_LATE_REPORTS), 1);
        check_read("aborted number: RETIRED", register_word(REG_RETIRED), 10);
        check_frame_word(6, 42, 1, 604);
        check_frame_word(6, 42, 2, 47);
    endtask

    // Stream 7 at DEFAULT_QP 0 and DEFAULT_SLOPE 8.0. Every frame but frame
    // 8 is reported with 0 bits, so key (7, 0) predicts 0 bits, while frame
    // 8 of type 1 stays pending on the default line, 604 x 8 x 6,554 >> 12 =
    // 7,731 bits or 7 units, which frame 39 still shows. Frame 40 never
    // starts, and frame 41 leaves frame 8 33 frames back: it is retired and
    // left out of the trajectory, so frame 41 has fullness and peak 0, not
    // 7.
    task automatic gaps_skipped();
        captured.delete();
        capture_on = 1;
        stimulus.put_write(REG_DEFAULT_QP, 0);
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h0000_0800);
        for (int f = 0; f < 40; f++) begin
            stimulus.put_start(7, f, (f == 8) ? 1 : 0, 30, 1, 1);
            stimulus.put_flat((f == 8) ? 200 : 90);
            if (f != 8) stimulus.put_report(7, f, 4, 0);
        end
        stimulus.put_start(7, 41, 0, 30, 1, 1);
        stimulus.put_flat(90);
        stimulus.put_window(7, 8);
        stimulus.put_read(REG_RETIRED);
        wait_quiet();
        capture_on = 0;

        check_frame_word(7, 39, 3, {3'b0, 13'd7, 3'b0, 13'd7});
        check_frame_word(7, 41, 3, 0);
        check_read("skipped number: slot 8 pending", window_word(7, 8), 0, 32'h8000_0000);
        check_read("skipped number: RETIRED", register_word(REG_RETIRED), 1);
    endtask

    // Stream 5 at DEFAULT_QP 0 and DEFAULT_SLOPE 8.0, frames 0 to 40, of
    // which frames 5, 12, 20, 25 and 33 are of type 2 with x = 604 (7 units
    // each on the default line) and never reported. The others are of type
    // 0 and reported with 0 bits. Frame 37 retires frame 5. Then frame 20
    // again: frames 21 to 40 lie ahead of it, so frames 25 and 33 are
    // retired and frame 20 is overwritten. Of the type 2 frames only frame
    // 12 still counts, fullness 7, where frames 25 and 33 would add 14.
    // Reports for frames 33 and 44 (slot 12) are ahead and dropped, and the
    // one for frame 12 fits key (5, 2) at slope 868, so frame 21 of type 2
    // gives 2,047 bits and 1 unit over a base of 2.
    task automatic gaps_moved_back();
        int slots [5] = '{1, 12, 20, 21, 25};

        stimulus.put_write(REG_DEFAULT_QP, 0);
        stimulus.put_write(REG_DEFAULT_SLOPE, 32'h0000_0800);
        for (int f = 0; f <= 40; f++) begin
            if (f == 5 || f == 12 || f == 20 || f == 25 || f == 33) begin
                stimulus.put_start(5, f, 2, 30, 1, 1);
                stimulus.put_flat(200);
            end else begin
                stimulus.put_start(5, f, 0, 30, 1, 1);
                stimulus.put_flat(90);
                stimulus.put_report(5, f, 4, 0);
            end
        end
        wait_quiet();

        captured.delete();
        capture_on = 1;
        stimulus.put_start(5, 20, 0, 30, 1, 1);
        stimulus.put_flat(90);
        stimulus.put_report(5, 33, 4, 5000);
        stimulus.put_report(5, 44, 4, 5000);
        stimulus.put_report(5, 12, 4, 2048);
        stimulus.put_start(5, 21, 2, 30, 1, 1);
        stimulus.put_flat(200);
        foreach (slots[i]) stimulus.put_window(5, slots[i]);
        stimulus.put_read(REG_RETIRED);
        stimulus.put_read(REG_LATE_REPORTS);
        wait_quiet();
        capture_on = 0;

        check_frame_word(5, 20, 3, {3'b0, 13'd7, 3'b0, 13'd7});
        check_frame_word(5, 21, 2, 2047);
        check_frame_word(5, 21, 3, {3'b0, 13'd3, 3'b0, 13'd3});
        check_read("moved back: slot 1 pending", window_word(5, 1), 0, 32'h8000_0000);
        check_read("moved back: slot 25 pending", window_word(5, 25), 0, 32'h8000_0000);
        check_read("moved back: RETIRED", register_word(REG_RETIRED), 4);
        check_read("moved back: LATE_REPORTS", register_word(REG_LATE_REPORTS), 2);
    endtask

    // Each case on its own reset, every record also checked against the model
    task automatic test_gaps();
        rest_reset();
        gaps_aborted();
        rest_reset();
        gaps_skipped();
        rest_reset();
        gaps_moved_back();
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    realtime watchdog_ns = 200000.0;

    initial begin
        $timeformat(-9, 3, " ns", 14);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random = new(seed * 32'h0001_0DCB + 7);
        stall_rng = new(seed * 32'h0019_660D + 13);
        model = new();
        faults = new();
        scoreboard = new(model);
        stimulus = new();
        watchdog_ns = test_watchdog(test_name);

        fork
            begin
                #(watchdog_ns);
                bench_error($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
                finish_run();
            end
        join_none

        // power-on reset, both domains, or with +power_up both released
        // together after 12 fabric cycles
        rst_core_n = 1'b0;
        rst_fab_n = 1'b0;
        if ($test$plusargs("power_up")) begin
            // From a random power-up state no flop holds a defined value
            // until the synchronized resets have reached it, so the design's
            // assertions start after 4 fabric cycles of reset. In four-state
            // runs the unknown reset keeps them off for the same time. Case
            // checks stay on throughout.
            $assertoff;
            fab_cycles(4);
            $asserton;
            fab_cycles(8);
            rst_fab_n = 1'b1;
            rst_core_n = 1'b1;
        end else begin
            core_cycles(24);
            rst_fab_n = 1'b1;
            core_cycles(3);
            rst_core_n = 1'b1;
        end
        fab_cycles(4);
        armed = 1;

        run_test(test_name);
        wait_quiet();
        finish_run();
    end

    task automatic finish_run();
        if (done) return;
        done = 1;
        scoreboard.finish();
        errors += scoreboard.errors;
        $display("records: %0d block, %0d frame, %0d read; packets in: %0d",
                 scoreboard.received[0], scoreboard.received[1], scoreboard.received[2],
                 packets_in);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors in test %s", errors, test_name);
        end
        $finish;
    endtask

endmodule
