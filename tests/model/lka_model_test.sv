// ----------------------------------------------------------------------------
// lka_model_test.sv
// Hand-worked cases for the reference model
// ----------------------------------------------------------------------------

module lka_model_test;

    import lka_model_pkg::*;

    int passed = 0;
    int failed = 0;
    lka_model model;

    task automatic check(input string name, input longint got, input longint expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            $error("%s: got %0d (0x%0h), expected %0d (0x%0h)", name, got, got, expected, expected);
        end
    endtask

    // Pops one expected record of the model and checks its words
    task automatic check_record(input string name, input int kind,
                                input logic [31:0] w0, input logic [31:0] w1 = 0,
                                input logic [31:0] w2 = 0, input logic [31:0] w3 = 0);
        lka_expect record;
        logic [31:0] want [4];

        record = null;
        if (kind == REC_BLOCK && model.block_q.size() > 0) record = model.block_q.pop_front();
        if (kind == REC_FRAME && model.frame_q.size() > 0) record = model.frame_q.pop_front();
        if (kind == REC_READ && model.read_q.size() > 0) record = model.read_q.pop_front();
        if (record == null) begin
            failed++;
            $error("%s: no record", name);
            return;
        end
        want = '{w0, w1, w2, w3};
        for (int i = 0; i < record.beats; i++) begin
            check($sformatf("%s beat %0d", name, i), record.word[i] & record.mask[i], want[i]);
        end
    endtask

    // A frame closed at a given cost, without its pixel blocks
    task automatic costed_frame(input int stream, input int number, input int kind, input int qp,
                                input int width, input int height, input longint cost);
        model.packet(lka_single(lka_cmd_frame(stream, number, kind, qp, width, height), 2'd1));
        model.frame_cost = cost;
        model.frame_open = 0;
        model.frame_end();
    endtask

    // Pending bits of the 32 slots of a stream, slot k in bit k
    function automatic logic [31:0] pending_of(input int stream);
        logic [31:0] bits;

        for (int k = 0; k < 32; k++) bits[k] = model.slot_pending[stream][k];
        return bits;
    endfunction

    function automatic lka_packet flat_block(input int value);
        int pixels [8][8];

        for (int y = 0; y < 8; y++) begin
            for (int x = 0; x < 8; x++) pixels[y][x] = value;
        end
        return lka_pixels(pixels);
    endfunction

    initial begin
        int diff [4][4];
        lka_edge_t edges;
        lka_line_t line;
        lka_packet packet;

        // --------------------------------------------------------------------
        // 4x4 Hadamard SATD
        // --------------------------------------------------------------------

        // single impulse of 10: every coefficient is 10
        diff = '{'{10, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
        check("satd impulse", lka_satd4(diff), 80);

        // ramp 1 to 16: |H| sums to 136 + 16 + 8 + 64 + 32 = 256
        diff = '{'{1, 2, 3, 4}, '{5, 6, 7, 8}, '{9, 10, 11, 12}, '{13, 14, 15, 16}};
        check("satd ramp", lka_satd4(diff), 128);

        // vertical stripes: one coefficient of 16
        diff = '{'{1, -1, 1, -1}, '{1, -1, 1, -1}, '{1, -1, 1, -1}, '{1, -1, 1, -1}};
        check("satd stripes", lka_satd4(diff), 8);

        // --------------------------------------------------------------------
        // 4x4 modes on a fixed neighbor set
        // --------------------------------------------------------------------

        edges.above = '{10, 20, 30, 40, 50, 60, 70, 80, 0, 0, 0, 0, 0, 0, 0, 0};
        edges.left = '{15, 25, 35, 45, 0, 0, 0, 0};
        edges.corner = 5;
        check("planar (0,0)", lka_predict(edges, 4, 0, 0, 0), 21);
        check("planar (3,3)", lka_predict(edges, 4, 0, 3, 3), 48);
        check("dc", lka_predict(edges, 4, 1, 2, 1), 28);
        check("horizontal (0,2)", lka_predict(edges, 4, 2, 0, 2), 35);
        check("vertical (2,0)", lka_predict(edges, 4, 3, 2, 0), 30);
        check("down-left (0,0)", lka_predict(edges, 4, 4, 0, 0), 20);
        check("down-left (3,3)", lka_predict(edges, 4, 4, 3, 3), 78);
        check("down-right (0,0)", lka_predict(edges, 4, 5, 0, 0), 9);
        check("diagonal up (3,3)", lka_predict(edges, 4, 6, 3, 3), 45);
        check("vertical right (0,0)", lka_predict(edges, 4, 7, 0, 0), 8);
        check("vertical right (0,3)", lka_predict(edges, 4, 7, 0, 3), 10);

        // --------------------------------------------------------------------
        // Refit and line evaluation
        // --------------------------------------------------------------------

        // (100, 200) and (200, 300) lie on y = x + 100
        line = lka_refit(2, 300, 500, 50000, 80000, 256, 256, 26);
        check("refit slope", line.slope, 256);
        check("refit intercept", line.intercept, 100);

        // first report: 256 x 200 / 100
        line = lka_refit(1, 100, 200, 10000, 20000, 256, 256, 26);
        check("one pair slope", line.slope, 512);
        check("one pair intercept", line.intercept, 0);

        // two equal costs: D = 0, slope floor(256 x 420 / 200)
        line = lka_refit(2, 200, 420, 20000, 42000, 256, 256, 26);
        check("equal costs slope", line.slope, 537);

        // zero costs take DEFAULT_SLOPE
        line = lka_refit(1, 0, 50, 0, 0, 256, 300, 26);
        check("zero cost slope", line.slope, 300);

        // D = 10000 below DENOM_MIN falls back to floor(256 x 500 / 300)
        line = lka_refit(2, 300, 500, 50000, 80000, 10001, 256, 26);
        check("small denominator slope", line.slope, 426);

        // (100, 300), (200, 100), (300, 150): slope -192, intercept 333.3
        line = lka_refit(3, 600, 550, 140000, 95000, 256, 256, 26);
        check("negative slope", line.slope, -192);
        check("negative slope intercept", line.intercept, 333);

        // -192 x 150 / 256 = -112.5 floors to -113
        check("yhat floor", lka_yhat(line, 150), 220);
        check("size", lka_size(line, 150, 10), 174);

        // (100, 50), (200, 251): intercept -150.67 truncates to -150
        line = lka_refit(2, 300, 301, 50000, 55200, 256, 256, 26);
        check("truncated slope", line.slope, 514);
        check("truncated intercept", line.intercept, -150);
        check("yhat clamps at zero", lka_yhat(line, 10), 0);

        // (0, 0) and (1, 65535) with DENOM_MIN 1: slope clamps to 2^23 - 1
        line = lka_refit(2, 1, 65535, 1, 65535, 1, 256, 26);
        check("clamped slope", line.slope, 8388607);
        check("clamped slope intercept", line.intercept, 16383);

        // step-scaled bits per block
        check("norm bits", lka_norm_bits(8000, 26, 10), 10100);
        check("norm bits saturates", lka_norm_bits(100000, 26, 10), 65535);

        // --------------------------------------------------------------------
        // Flat blocks through the engine model
        // --------------------------------------------------------------------

        model = new();

        // a 2x1 frame of flat 100 at QP 26 (lambda 5)
        model.packet(lka_single(lka_cmd_frame(3, 0, 1, 26, 2, 1), 2'd1));
        model.packet(flat_block(100));
        model.packet(flat_block(100));

        // block 0 sees 128 in quarter 0 only, and splits at 229 + 3 x 5 = 244
        check_record("flat block 0", REC_BLOCK, 32'h00F4_9249);

        // block 1 predicts exactly from its left neighbor: cost 5, no split
        check_record("flat block 1", REC_BLOCK, 32'h0005_1249);

        // default line at x = 124: size 124 x 2 x 324 >> 12 = 19
        check_record("flat frame 0", REC_FRAME, 32'h2300_0000, 249, 19, 0);

        // --------------------------------------------------------------------
        // Trajectory, report and drain on stream 3
        // --------------------------------------------------------------------

        // slope 256.0: yhat 31744, size 5022, 4 units a frame
        model.packet(lka_single(lka_cmd_write(REG_DEFAULT_SLOPE, 32'h0001_0000), 2'd1));
        model.packet(lka_single(lka_cmd_frame(3, 1, 1, 26, 2, 1), 2'd1));
        model.packet(flat_block(100));
        model.packet(flat_block(100));
        void'(model.block_q.pop_front());
        void'(model.block_q.pop_front());
        check_record("frame 1", REC_FRAME, 32'h2300_0001, 249, 5022, 32'h0008_0008);

        // report on frame 0: y = 4096 x 202 / 32 = 25856, slope 53380, B = 4
        model.packet(lka_single(lka_report(3, 0, 26, 4096), 2'd2));
        model.packet(lka_single(lka_cmd_window(3, 1), 2'd1));
        model.packet(lka_single(lka_cmd_window(3, 0), 2'd1));
        check_record("slot 1", REC_READ, 32'h5000_0301, 32'hA007_007C);
        check_record("slot 0", REC_READ, 32'h5000_0300, 32'h2004_007C);

        // frame 2: fitted size 4090 gives 3 units over B = 4
        model.packet(lka_single(lka_cmd_frame(3, 2, 1, 26, 2, 1), 2'd1));
        model.packet(flat_block(100));
        model.packet(flat_block(100));
        void'(model.block_q.pop_front());
        void'(model.block_q.pop_front());
        check_record("frame 2", REC_FRAME, 32'h2300_0002, 249, 4090, 32'h000A_000A);

        // a drain of 2 a frame
        model.packet(lka_single(lka_cmd_write(REG_DRAIN + 3, 32'hFFFF_E002), 2'd1));
        model.packet(lka_single(lka_cmd_frame(3, 3, 1, 26, 2, 1), 2'd1));
        model.packet(flat_block(100));
        model.packet(flat_block(100));
        void'(model.block_q.pop_front());
        void'(model.block_q.pop_front());
        check_record("frame 3", REC_FRAME, 32'h2300_0003, 249, 4090, 32'h0007_0007);

        // a report ahead of the newest frame and a second report are late
        model.packet(lka_single(lka_report(3, 40, 26, 4096), 2'd2));
        model.packet(lka_single(lka_report(3, 0, 26, 4096), 2'd2));
        model.packet(lka_single(lka_cmd_read(REG_LATE_REPORTS), 2'd1));
        check_record("late reports", REC_READ, 32'h2000_0006, 2);

        // --------------------------------------------------------------------
        // Registers, counters and errors
        // --------------------------------------------------------------------

        model.packet(lka_single(lka_cmd_read(REG_ID), 2'd1));
        check_record("ID", REC_READ, 32'h2000_0000, 32'h4C4B_4101);
        model.packet(lka_single(lka_cmd_read(REG_DRAIN + 3), 2'd1));
        check_record("DRAIN[3]", REC_READ, 32'h2000_0023, 32'h0000_0002);
        model.packet(lka_single(lka_cmd_read(8'h08), 2'd1));
        check_record("unlisted", REC_READ, 32'h2000_0008, 0);

        // orphan, zero width, unknown command, class 3, short block, class change
        model.packet(flat_block(7));
        model.packet(lka_single(lka_cmd_frame(4, 0, 0, 30, 0, 5), 2'd1));
        model.packet(lka_single(64'hF000_0000_0000_0000, 2'd1));
        model.packet(lka_single(64'h0, 2'd3));
        packet = flat_block(9);
        packet.data = packet.data[0:4];
        packet.user = packet.user[0:4];
        packet.last = '{0, 0, 0, 0, 1};
        model.packet(packet);
        packet = flat_block(9);
        packet.user[3] = 2'd2;
        model.packet(packet);
        model.packet(lka_single(lka_cmd_read(REG_DROPPED), 2'd1));
        model.packet(lka_single(lka_cmd_read(REG_ORPHAN_BLOCKS), 2'd1));
        model.packet(lka_single(lka_cmd_read(REG_STATUS), 2'd1));
        check_record("DROPPED", REC_READ, 32'h2000_0003, 5);
        check_record("ORPHAN_BLOCKS", REC_READ, 32'h2000_0004, 1);
        check_record("STATUS idle", REC_READ, 32'h2000_0001, 32'h0000_0400);
        check("no stray block record", model.block_q.size(), 0);

        // --------------------------------------------------------------------
        // BIST
        // --------------------------------------------------------------------

        // rejected inside an open frame, which then goes on
        model.packet(lka_single(lka_cmd_frame(5, 0, 0, 20, 1, 1), 2'd1));
        model.packet(lka_single(lka_cmd_bist(10'h3FF), 2'd1));
        model.packet(lka_single(lka_cmd_read(REG_BIST_STATUS), 2'd1));
        check_record("BIST rejected", REC_READ, 32'h2000_0002, 32'h0000_4000);
        model.packet(flat_block(128));

        // a march clears the predictor, so stream 3 reads zero
        model.packet(lka_single(lka_cmd_bist(10'h3FF), 2'd1));
        model.packet(lka_single(lka_cmd_read(REG_BIST_STATUS), 2'd1));
        model.packet(lka_single(lka_cmd_window(3, 1), 2'd1));
        check_record("BIST passed", REC_READ, 32'h2000_0002, 32'h0000_3000);
        check_record("slot after BIST", REC_READ, 32'h5000_0301, 0);

        // The first frame end after the march clears every slot of stream 3,
        // so slot 1 no longer shows x = 124. Slot 5 gets 4 units less a
        // drain of 2.
        model.block_q.delete();
        model.frame_q.delete();
        model.packet(lka_single(lka_cmd_frame(3, 5, 1, 26, 2, 1), 2'd1));
        model.packet(flat_block(100));
        model.packet(flat_block(100));
        model.packet(lka_single(lka_cmd_window(3, 1), 2'd1));
        model.packet(lka_single(lka_cmd_window(3, 5), 2'd1));
        model.packet(lka_single(lka_cmd_window(3, 31), 2'd1));
        check_record("frame 5 after BIST", REC_FRAME, 32'h2300_0005, 249, 5022, 32'h0002_0002);
        check_record("stale slot 1", REC_READ, 32'h5000_0301, 0);
        check_record("slot 5", REC_READ, 32'h5000_0305, 32'hA002_007C);
        check_record("unused slot 31", REC_READ, 32'h5000_031F, 0);

        // --------------------------------------------------------------------
        // QP above 51
        // --------------------------------------------------------------------

        model = new();
        model.packet(lka_single(lka_cmd_write(REG_DEFAULT_QP, 55), 2'd1));

        // Flat 100 at lambda 83: 8x8 costs 896 + 83, quarter 0 costs
        // 224 + 83 and the others 83, so the split cost is 556
        model.packet(lka_single(lka_cmd_frame(6, 0, 0, 63, 1, 1), 2'd1));
        model.packet(flat_block(100));
        check_record("QP 63 block", REC_BLOCK, 32'h022C_9249);

        // default line at INVQ 18: 556 x 18 >> 12 = 2
        check_record("QP 63 frame", REC_FRAME, 32'h0600_0000, 556, 2, 0);

        // y = 200 x 3620 / 16 = 45250 and slope 20834, then yhat 45248
        // and size 45248 x 18 >> 12 = 198
        model.packet(lka_single(lka_report(6, 0, 60, 200), 2'd2));
        model.packet(lka_single(lka_cmd_frame(6, 1, 0, 52, 1, 1), 2'd1));
        model.packet(flat_block(100));
        check_record("QP 52 block", REC_BLOCK, 32'h022C_9249);
        check_record("frame after a QP 60 report", REC_FRAME, 32'h0600_0001, 556, 198, 0);
        check("norm bits at QP 63", lka_norm_bits(900, 63, 4), 50906);

        // --------------------------------------------------------------------
        // History wrap
        // --------------------------------------------------------------------

        // An outlier (100, 5000) and then 16 pairs on y = 0.7 x - 20. The
        // 17th report drops the outlier, which leaves slope 179 and
        // intercept trunc(-81328 / 4096) = -19.
        model.fit_update(9, 100, 5000, 20);
        for (int i = 1; i <= 16; i++) model.fit_update(9, 100 + 10 * i, 50 + 7 * i, 20);
        check("wrap n", model.key_n[9], 16);
        check("wrap head", model.key_head[9], 1);
        check("wrap slope", model.key_line[9].slope, 179);
        check("wrap intercept", model.key_line[9].intercept, -19);

        // --------------------------------------------------------------------
        // Frame size changes with reports outstanding
        // --------------------------------------------------------------------

        // Stream 8 reports two 4x4 frames after a 1x1 frame has ended. Each
        // pair takes the block count of its own frame, so at QP 4 (QSTEP 16)
        // y = bits / 16 = x, and key 32 fits slope 1.0 and intercept 0.
        // Taking the newest frame's single block instead gives y = 16 x and
        // a size of 242,432 for frame 3.
        model = new();
        costed_frame(8, 0, 0, 30, 4, 4, 18390);
        check_record("resize frame 0", REC_FRAME, 32'h0800_0000, 18390, 1454, 32'h0001_0001);
        costed_frame(8, 1, 0, 30, 4, 4, 13312);
        check_record("resize frame 1", REC_FRAME, 32'h0800_0001, 13312, 1053, 32'h0002_0002);
        costed_frame(8, 2, 1, 30, 1, 1, 500);
        check_record("resize frame 2", REC_FRAME, 32'h2800_0002, 500, 39, 32'h0002_0002);
        model.packet(lka_single(lka_report(8, 0, 4, 18384), 2'd2));
        model.packet(lka_single(lka_report(8, 1, 4, 13312), 2'd2));
        check("resize slope", model.key_line[32].slope, 256);
        check("resize intercept", model.key_line[32].intercept, 0);

        // x = 947: 947 x 16 x 4096 >> 12 = 15,152, 14 units over B = 17 + 13
        costed_frame(8, 3, 0, 30, 4, 4, 15160);
        check_record("resize frame 3", REC_FRAME, 32'h0800_0003, 15160, 15152, 32'h002C_002C);

        // Stream 9 at DEFAULT_QP 4 (INVQ 4096) and a drain of 5: each pending
        // frame counts x times its own blocks. Frames 0 to 3 of 32, 4, 15 and
        // 1 blocks give 31, 11, 29 and 3 units.
        model.packet(lka_single(lka_cmd_write(REG_DEFAULT_QP, 4), 2'd1));
        model.packet(lka_single(lka_cmd_write(REG_DRAIN + 9, 5), 2'd1));
        costed_frame(9, 0, 2, 30, 8, 4, 32000);
        costed_frame(9, 1, 2, 30, 2, 2, 12000);
        costed_frame(9, 2, 2, 30, 5, 3, 30000);
        costed_frame(9, 3, 2, 30, 1, 1, 4000);
        check_record("pending 8x4", REC_FRAME, 32'h4900_0000, 32000, 32000, 32'h001A_001A);
        check_record("pending 2x2", REC_FRAME, 32'h4900_0001, 12000, 12000, 32'h0020_0020);
        check_record("pending 5x3", REC_FRAME, 32'h4900_0002, 30000, 30000, 32'h0038_0038);
        check_record("newest 1x1", REC_FRAME, 32'h4900_0003, 4000, 4000, 32'h0038_0036);

        // The 2x2 frame's report: y = 8000 x 16 / 64 = 2000, slope
        // 256 x 2000 / 3000 = 170, B = 7 - 5. Sizes become 664 x 32, 1328 x
        // 15 and 2656 x 1, or 20, 19 and 2 units, and slot 1 keeps 32.
        model.packet(lka_single(lka_report(9, 1, 4, 8000), 2'd2));
        check("resize y", model.pair_y[38][0], 2000);
        for (int k = 0; k < 4; k++) model.packet(lka_single(lka_cmd_window(9, k), 2'd1));
        check_record("slot 0 after report", REC_READ, 32'h5000_0900,
                     {1'b1, 2'd2, 13'd17, 16'd1000});
        check_record("slot 1 after report", REC_READ, 32'h5000_0901,
                     {1'b0, 2'd2, 13'd32, 16'd3000});
        check_record("slot 2 after report", REC_READ, 32'h5000_0902,
                     {1'b1, 2'd2, 13'd31, 16'd2000});
        check_record("slot 3 after report", REC_READ, 32'h5000_0903,
                     {1'b1, 2'd2, 13'd28, 16'd4000});

        // a 3x2 frame at x = 1500: 996 x 6 = 5,976, 5 units, peak at slot 2
        costed_frame(9, 4, 2, 30, 3, 2, 9000);
        check_record("frame after report", REC_FRAME, 32'h4900_0004, 9000, 5976, 32'h001F_001C);

        // --------------------------------------------------------------------
        // Frame numbers that skip, abort and move back
        // --------------------------------------------------------------------

        // Stream 2 at DEFAULT_QP 4 (INVQ 4096): a 1x1 frame of cost 2,048
        // adds 2 units while pending. Frames 0 to 39 retire frames 0 to 7 and
        // leave slot k holding frame 32 + k for k < 8, else frame k.
        model = new();
        model.packet(lka_single(lka_cmd_write(REG_DEFAULT_QP, 4), 2'd1));
        for (int f = 0; f < 40; f++) costed_frame(2, f, 0, 30, 1, 1, 2048);
        check("full window retired", model.counter[REG_RETIRED], 8);
        check("full window pending", pending_of(2), 32'hFFFF_FFFF);
        model.frame_q.delete();

        // Forward skip: frame 44 passes over 40 to 43, whose slots 8 to 11
        // hold frames 8 to 11, now 33 to 36 frames back. Frame 12 is
        // overwritten. 28 pending frames give 56 units, not 64.
        costed_frame(2, 44, 0, 30, 1, 1, 2048);
        check("skip retired", model.counter[REG_RETIRED], 13);
        check("skip pending", pending_of(2), 32'hFFFF_F0FF);
        check_record("skip frame 44", REC_FRAME, 32'h0200_002C, 2048, 2048, 32'h0038_0038);
        check("skip keeps x", model.slot_x[2][8], 2048);

        // A report for a passed-over number finds its slot no longer pending
        model.packet(lka_single(lka_report(2, 41, 4, 4096), 2'd2));
        check("skip report late", model.counter[REG_LATE_REPORTS], 1);
        check("skip report fits nothing", model.key_valid[8], 0);

        // Forward skip of exactly 32 on stream 3, frames 0 to 9 with 3 and
        // 5 reported: frame 41 overwrites frame 9 in slot 9, and the other
        // seven pending frames are 32 to 41 frames back.
        model = new();
        for (int f = 0; f < 10; f++) begin
            costed_frame(3, f, 1, 30, 1, 1, 500 + f);
            if (f == 3 || f == 5) model.packet(lka_single(lka_report(3, f, 30, 900), 2'd2));
        end
        check("before skip 32 pending", pending_of(3), 32'h0000_03D7);
        costed_frame(3, 41, 2, 30, 1, 1, 700);
        check("skip 32 retired", model.counter[REG_RETIRED], 8);
        check("skip 32 pending", pending_of(3), 32'h0000_0200);
        check("skip 32 keeps type", model.slot_type[3][0], 1);
        check("skip 32 keeps x", model.slot_x[3][7], 507);

        // Forward skip of 49, from 41 to 90: slot 9 is 49 frames back
        costed_frame(3, 90, 2, 30, 1, 1, 700);
        check("skip 49 retired", model.counter[REG_RETIRED], 9);
        check("skip 49 pending", pending_of(3), 32'h0400_0000);

        // Move back on stream 4: frames 0 to 40 retire frames 0 to 8. Frame
        // 20 after 40 leaves frames 21 to 40 (slots 21 to 31 and 0 to 8)
        // ahead of the newest, overwrites frame 20 and keeps 9 to 19.
        model = new();
        for (int f = 0; f <= 40; f++) costed_frame(4, f, 0, 30, 1, 1, 300);
        check("before move back retired", model.counter[REG_RETIRED], 9);
        costed_frame(4, 20, 0, 30, 1, 1, 300);
        check("move back retired", model.counter[REG_RETIRED], 30);
        check("move back pending", pending_of(4), 32'h001F_FE00);

        // Frames 30 and 44 now lie ahead of the newest, and slot 12 of
        // frame 44 holds frame 12, still pending. Frame 9 is 11 back.
        model.packet(lka_single(lka_report(4, 30, 30, 900), 2'd2));
        model.packet(lka_single(lka_report(4, 44, 30, 900), 2'd2));
        check("reports ahead after move back", model.counter[REG_LATE_REPORTS], 2);
        model.packet(lka_single(lka_report(4, 9, 30, 900), 2'd2));
        check("report behind after move back", model.counter[REG_LATE_REPORTS], 2);
        check("report behind clears slot 9", pending_of(4), 32'h001F_FC00);

        // Back by 56 across the wrap, from 20 to 65,500 (slot 28): the 11
        // pending frames 10 to 20 are all 32 or more frames back
        costed_frame(4, 65500, 0, 30, 1, 1, 300);
        check("move back 56 retired", model.counter[REG_RETIRED], 41);
        check("move back 56 pending", pending_of(4), 32'h1000_0000);

        // Aborted number on stream 5, as at the ports: frames 0 to 39 with
        // frame 8 of type 1 and x 604, then frame 40 aborted and frame 41
        // complete. Frame 8 is 33 frames back, so the report for frame 40
        // is late, and frame 42 of type 1 takes the default line,
        // 604 x 324 >> 12 = 47 bits.
        model = new();
        model.packet(lka_single(lka_cmd_write(REG_DRAIN + 5, 8000), 2'd1));
        for (int f = 0; f < 40; f++) costed_frame(5, f, f == 8, 30, 1, 1, (f == 8) ? 604 : 332);
        model.packet(lka_single(lka_cmd_frame(5, 40, 0, 30, 2, 1), 2'd1));
        model.packet(flat_block(90));
        costed_frame(5, 41, 0, 30, 1, 1, 332);
        check("abort aborted", model.counter[REG_ABORTED_FRAMES], 1);
        check("abort retired", model.counter[REG_RETIRED], 10);
        check("abort pending", pending_of(5), 32'hFFFF_FEFF);
        model.packet(lka_single(lka_report(5, 40, 4, 5000), 2'd2));
        check("abort report late", model.counter[REG_LATE_REPORTS], 1);
        model.packet(lka_single(lka_cmd_window(5, 8), 2'd1));
        check_record("abort slot 8", REC_READ, 32'h5000_0508, {1'b0, 2'd1, 13'd0, 16'd604});
        model.frame_q.delete();
        model.block_q.delete();
        costed_frame(5, 42, 1, 30, 1, 1, 604);
        check_record("abort frame 42", REC_FRAME, 32'h2500_002A, 604, 47, 0);

        // The first frame end after a core reset clears the slots left
        // pending, and retires none of them. Frame 1000 takes slot 8.
        model.core_reset();
        costed_frame(5, 1000, 0, 30, 1, 1, 332);
        check("first frame end retired", model.counter[REG_RETIRED], 0);
        check("first frame end pending", pending_of(5), 32'h0000_0100);

        if (failed == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
        end else begin
            $display("%0d passed, %0d failed", passed, failed);
            $error("model tests failed");
        end
        $finish;
    end

endmodule
