// ----------------------------------------------------------------------------
// crossing_tb.sv
// Unit testbench of the clock-domain crossing units
// ----------------------------------------------------------------------------

// Delays are in ticks and the clock periods are given in picoseconds, so a
// tick reads as 1 ps whatever unit the simulator assumes.
module crossing_tb;

    // ------------------------------------------------------------------------
    // Clocks, resets and gates
    // ------------------------------------------------------------------------

    int unsigned core_half = 500;
    int unsigned fab_half  = 625;

    logic clk_core = 1'b0;
    logic clk_fab  = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n  = 1'b0;
    logic rst_core;
    logic rst_fab;

    // The half periods are never zero, which a compiler cannot see
    /* verilator lint_off ZERODLY */
    always #(core_half) clk_core = ~clk_core;

    initial begin
        #(137);
        forever #(fab_half) clk_fab = ~clk_fab;
    end
    /* verilator lint_on ZERODLY */

    lka_reset_sync u_core_reset (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .rst   (rst_core)
    );

    lka_reset_sync u_fab_reset (
        .clk   (clk_fab),
        .rst_n (rst_fab_n),
        .rst   (rst_fab)
    );

    logic fab_link_up;
    logic fab_clear;
    logic core_link_up;
    logic core_clear;
    logic fab_core_reset_done;
    logic core_fab_reset_done;
    logic fab_record_idle;

    lka_reset_link u_link (
        .clk_fab             (clk_fab),
        .rst_fab             (rst_fab),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .fab_record_idle     (fab_record_idle),
        .fab_link_up         (fab_link_up),
        .fab_clear           (fab_clear),
        .core_link_up        (core_link_up),
        .core_clear          (core_clear),
        .fab_core_reset_done (fab_core_reset_done),
        .core_fab_reset_done (core_fab_reset_done)
    );

    // Clock gate enables as control keeps them: open in reset, the input's
    // while a block is offered or rows are owed, the output's while a record
    // is pending.
    logic en_input;
    logic en_output;
    logic clk_input;
    logic clk_output;
    int   rows_owed_q;

    logic        blk_avail;
    logic        fifo_pop;
    logic        fifo_discard;
    logic        rec_pending;

    always @(posedge clk_core) begin
        if (rst_core) begin
            en_input  <= 1'b1;
            en_output <= 1'b1;
        end else begin
            en_input  <= blk_avail | (rows_owed_q != 0) | fifo_pop;
            en_output <= rec_pending;
        end
    end

    lka_icg u_input_gate (
        .clk         (clk_core),
        .enable      (en_input),
        .test_enable (1'b0),
        .gclk        (clk_input)
    );

    lka_icg u_output_gate (
        .clk         (clk_core),
        .enable      (en_output),
        .test_enable (1'b0),
        .gclk        (clk_output)
    );

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic [63:0] s_axis_tdata  = '0;
    logic [1:0]  s_axis_tuser  = '0;
    logic        s_axis_tlast  = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        fab_frame_valid;
    logic [4:0]  fab_frame_stream;
    logic [15:0] fab_frame_number;
    logic [1:0]  fab_frame_type;
    logic        cmd_valid;
    logic        cmd_ready = 1'b0;
    logic [1:0]  cmd_kind;
    logic [63:0] cmd_data;
    logic [7:0]  cmd_stamp;
    logic        row_valid;
    logic [63:0] row_data;
    logic        parser_release = 1'b0;
    logic        bist_fail;

    lka_input u_input (
        .clk_fab          (clk_fab),
        .rst_fab          (rst_fab),
        .fab_link_up      (fab_link_up),
        .fab_clear        (fab_clear),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .fab_frame_valid  (fab_frame_valid),
        .fab_frame_stream (fab_frame_stream),
        .fab_frame_number (fab_frame_number),
        .fab_frame_type   (fab_frame_type),
        .clk_core         (clk_core),
        .clk              (clk_input),
        .rst_core         (rst_core),
        .core_link_up     (core_link_up),
        .core_clear       (core_clear),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_kind         (cmd_kind),
        .cmd_data         (cmd_data),
        .cmd_stamp        (cmd_stamp),
        .blk_avail        (blk_avail),
        .fifo_pop         (fifo_pop),
        .fifo_discard     (fifo_discard),
        .row_valid        (row_valid),
        .row_data         (row_data),
        .parser_release   (parser_release),
        .bist_wsel        (1'b0),
        .bist_wen         (1'b0),
        .bist_waddr       (8'd0),
        .bist_wdata       (1'b0),
        .bist_sel         (1'b0),
        .bist_ren         (1'b0),
        .bist_raddr       (8'd0),
        .bist_data        (1'b0),
        .bist_clear       (1'b0),
        .bist_fail        (bist_fail)
    );

    logic        brec_valid = 1'b0;
    logic        brec_ready;
    logic [31:0] brec_data  = '0;
    logic        prec_valid = 1'b0;
    logic        prec_ready;
    logic [31:0] prec_data  = '0;
    logic [1:0]  prec_class = '0;
    logic        prec_last  = 1'b0;
    logic        crec_valid = 1'b0;
    logic        crec_ready;
    logic [31:0] crec_data  = '0;
    logic [1:0]  crec_class = '0;
    logic        crec_last  = 1'b0;
    logic [31:0] m_axis_tdata;
    logic [1:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;

    lka_output u_output (
        .clk_core            (clk_core),
        .clk                 (clk_output),
        .rst_core            (rst_core),
        .core_link_up        (core_link_up),
        .core_clear          (core_clear),
        .brec_valid          (brec_valid),
        .brec_ready          (brec_ready),
        .brec_data           (brec_data),
        .prec_valid          (prec_valid),
        .prec_ready          (prec_ready),
        .prec_data           (prec_data),
        .prec_class          (prec_class),
        .prec_last           (prec_last),
        .crec_valid          (crec_valid),
        .crec_ready          (crec_ready),
        .crec_data           (crec_data),
        .crec_class          (crec_class),
        .crec_last           (crec_last),
        .rec_pending         (rec_pending),
        .clk_fab             (clk_fab),
        .rst_fab             (rst_fab),
        .fab_link_up         (fab_link_up),
        .fab_clear           (fab_clear),
        .fab_core_reset_done (fab_core_reset_done),
        .fab_frame_valid     (fab_frame_valid),
        .fab_frame_stream    (fab_frame_stream),
        .fab_frame_number    (fab_frame_number),
        .fab_frame_type      (fab_frame_type),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tuser        (m_axis_tuser),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .fab_record_idle     (fab_record_idle),
        .test_mode           (1'b0)
    );

    // ------------------------------------------------------------------------
    // Common test state
    // ------------------------------------------------------------------------

    int errors = 0;

    // Traffic knobs, set by each phase
    int  packets_left     = 0;
    int  s_valid_percent  = 100;
    int  m_ready_percent  = 100;
    int  cmd_ready_percent = 100;
    int  pop_percent      = 100;
    int  discard_percent  = 0;
    int  record_percent   = 6;
    int  frame_permille   = 60;
    bit  make_records     = 1'b0;
    bit  clean_stream     = 1'b0;
    int  source_gap       = 0;
    int  stall_cycles     = 0;
    int  offered_cycles   = 0;

    // Reset windows
    // An item or record may be lost only if a reset was asserted while it was
    // on its way, or if it entered while a handshake was still open.
    int  reset_epoch      = 0;
    int  full_bursts      = 0;
    int  split_records    = 0;
    bit  core_reset_before = 1'b0;
    bit  fab_reset_before  = 1'b0;
    bit  window_open      = 1'b0;
    bit  window_seen_down = 1'b0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    function automatic logic [63:0] block_row(input int seq, input int row);
        return {16'hB10C, 8'h00, 8'(row), 32'(seq)};
    endfunction

    // ------------------------------------------------------------------------
    // Expected input items, in stream order
    // ------------------------------------------------------------------------

    // kind: 0 block, 1 configuration, 2 report, 3 drop notice
    int          item_kind   [$];
    logic [63:0] item_data   [$];
    bit          item_lost   [$];
    int          match_next  = 0;
    int          items_excused = 0;

    // Commands and blocks as control saw them, in the order it used them:
    // 0 block popped, 1 block discarded, 2 command applied
    int          used_kind   [$];
    logic [63:0] used_data   [$];
    int          used_cmd    [$];
    int          used_state  [$];   // 0 waiting for rows, 1 ready, 2 void
    int          used_next   = 0;

    function automatic bit item_fits(input int index, input int kind, input int cmd, input logic [63:0] data);
        if (kind == 1) begin
            return item_kind[index] == 0;
        end
        if (kind == 0) begin
            return (item_kind[index] == 0) && (item_data[index] == data);
        end
        return (item_kind[index] == cmd) && (item_data[index] == data);
    endfunction

    task automatic match_used;
        while (used_next < used_kind.size() && used_state[used_next] != 0) begin
            if (used_state[used_next] == 1) begin
                int index;
                bit found;
                index = match_next;
                found = 1'b0;
                while (index < item_kind.size() && !found) begin
                    if (item_fits(index, used_kind[used_next], used_cmd[used_next], used_data[used_next])) begin
                        found = 1'b1;
                    end else if (!item_lost[index]) begin
                        items_excused--;
                        fail($sformatf("input item %0d (kind %0d, data %h) missing, control got kind %0d/%0d data %h",
                                       index, item_kind[index], item_data[index],
                                       used_kind[used_next], used_cmd[used_next], used_data[used_next]));
                        item_lost[index] = 1'b1;
                        index++;
                    end else begin
                        items_excused++;
                        index++;
                    end
                end
                if (found) begin
                    match_next = index + 1;
                end else begin
                    fail($sformatf("control got kind %0d/%0d data %h that was never sent or is out of order",
                                   used_kind[used_next], used_cmd[used_next], used_data[used_next]));
                end
            end
            used_next++;
        end
    endtask

    task automatic mark_in_flight_lost;
        for (int i = match_next; i < item_kind.size(); i++) begin
            item_lost[i] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected output records
    // ------------------------------------------------------------------------

    // source: 0 block, 1 back end, 2 control
    int          record_source [$];
    logic [1:0]  record_class  [$];
    int          record_length [$];
    logic [31:0] record_beat   [int];
    int          record_after  [$];
    bit          record_lost   [$];
    bit          record_got    [$];
    bit          record_offered[$];
    int          source_queue0 [$];
    int          source_queue1 [$];
    int          source_queue2 [$];
    int          last_got      [3] = '{-1, -1, -1};

    function automatic int new_record(input int source, input logic [1:0] class_code, input int length, input int after);
        int id;
        id = record_source.size();
        record_source.push_back(source);
        record_class.push_back(class_code);
        record_length.push_back(length);
        record_after.push_back(after);
        record_lost.push_back(window_open);
        record_got.push_back(1'b0);
        record_offered.push_back(1'b0);
        return id;
    endfunction

    task automatic mark_records_lost;
        for (int i = 0; i < record_source.size(); i++) begin
            if (!record_got[i]) begin
                record_lost[i] = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Input stream driver (fabric clock)
    // ------------------------------------------------------------------------

    logic [63:0] beat_data [$];
    logic [1:0]  beat_user [$];
    bit          beat_last [$];
    int          packet_beat    = 0;
    bit          packet_active  = 1'b0;
    int          packet_kind    = 0;
    logic [63:0] packet_expect  = '0;
    int          packet_epoch   = 0;
    bit          packet_window  = 1'b0;
    bit          packet_frame   = 1'b0;
    bit          packet_bist    = 1'b0;
    int          packet_seq     = 0;
    int          frame_counter  = 0;
    bit          hold_expected  = 1'b0;
    bit          fab_link_up_before = 1'b0;

    // Reference of the last frame start passed and of frame records sent
    bit          last_frame_valid = 1'b0;
    logic [22:0] last_frame;
    logic [22:0] packet_frame_id;
    bit          frame_sent [logic [22:0]];

    task automatic build_packet;
        int choice;
        int length;
        logic [3:0] code;
        beat_data.delete();
        beat_user.delete();
        beat_last.delete();
        packet_seq++;
        packet_frame = 1'b0;
        packet_bist  = 1'b0;
        choice = clean_stream ? $urandom_range(0, 169) : $urandom_range(0, 199);

        if (choice < 160) begin
            // good pixel block
            for (int r = 0; r < 8; r++) begin
                beat_data.push_back(block_row(packet_seq, r));
                beat_user.push_back(2'd0);
                beat_last.push_back(r == 7);
            end
            packet_kind   = 0;
            packet_expect = block_row(packet_seq, 0);
        end else if (choice < 184) begin
            // good configuration or report
            logic [63:0] data;
            int          which;
            which = $urandom_range(0, 9);
            if (clean_stream && which == 7) begin
                which = 3;
            end
            packet_kind = 1;
            case (which)
                0, 1, 2: begin
                    logic [7:0] width;
                    logic [7:0] height;
                    frame_counter++;
                    width  = ($urandom_range(0, 9) == 0) ? 8'd241 : 8'($urandom_range(1, 240));
                    height = ($urandom_range(0, 9) == 0) ? 8'd0   : 8'($urandom_range(1, 135));
                    data = {4'h3, 7'h00, 5'(frame_counter % 32), 16'(frame_counter), 2'(frame_counter % 4),
                            6'd26, width, height, 8'(packet_seq)};
                    packet_frame    = (width <= 8'd240) && (height != 8'd0);
                    packet_frame_id = {2'(frame_counter % 4), 5'(frame_counter % 32), 16'(frame_counter)};
                end
                3: begin
                    data = {4'h1, 4'h0, 8'h20, 16'h0000, 32'(packet_seq)};
                end
                4: begin
                    data = {4'h2, 4'h0, 8'h03, 16'h0000, 32'(packet_seq)};
                end
                5: begin
                    data = {4'h5, 28'h0000000, 32'(packet_seq)};
                end
                6: begin
                    data = {4'h9, 28'h0000000, 32'(packet_seq)};
                end
                7: begin
                    data = {4'h4, 28'h0000000, 22'(packet_seq), 10'h3FF};
                    packet_bist = 1'b1;
                end
                default: begin
                    data = {6'd30, 5'd0, 5'(packet_seq % 32), 16'(packet_seq), 32'(packet_seq)};
                    packet_kind = 2;
                end
            endcase
            beat_data.push_back(data);
            beat_user.push_back(2'(packet_kind));
            beat_last.push_back(1'b1);
            packet_expect = data;
        end else begin
            // malformed: short or long block, long command, class change at
            // the end or inside an eight-beat block, class 3
            int style;
            int changed;
            style = $urandom_range(0, 5);
            changed = $urandom_range(1, 6);
            case (style)
                0: length = $urandom_range(1, 7);
                1: length = $urandom_range(9, 12);
                2: length = $urandom_range(2, 3);
                3: length = $urandom_range(2, 9);
                4: length = 8;
                default: length = $urandom_range(1, 3);
            endcase
            for (int b = 0; b < length; b++) begin
                logic [1:0] user;
                case (style)
                    0, 1: user = 2'd0;
                    2: user = 2'($urandom_range(1, 2));
                    3: user = (b == length - 1) ? 2'd1 : 2'd0;
                    4: user = (b == changed) ? 2'($urandom_range(1, 3)) : 2'd0;
                    default: user = 2'd3;
                endcase
                beat_data.push_back({16'hBAD0, 8'(style), 8'(b), 32'(packet_seq)});
                beat_user.push_back(user);
                beat_last.push_back(b == length - 1);
            end
            packet_kind   = 3;
            packet_expect = beat_data[length-1];
        end

        packet_beat   = 0;
        packet_active = 1'b1;
    endtask

    always @(posedge clk_fab) begin
        if (rst_fab) begin
            // The stream source shares the fabric reset and drops its packet.
            // It offers the next packet in the first cycle after the reset.
            packet_active = 1'b0;
            hold_expected = 1'b0;
            last_frame_valid = 1'b0;
            frame_sent.delete();
            if (s_axis_tready && fab_reset_before) begin
                fail("s_axis_tready high in fabric reset");
            end
            if (!u_fab_reset.stage1 && packets_left > 0) begin
                build_packet();
                packets_left--;
                s_axis_tvalid <= 1'b1;
                s_axis_tdata  <= beat_data[0];
                s_axis_tuser  <= beat_user[0];
                s_axis_tlast  <= beat_last[0];
            end else begin
                s_axis_tvalid <= 1'b0;
            end
        end else begin
            if (s_axis_tready && !fab_link_up_before) begin
                fail("s_axis_tready high before the handshake completed");
            end

            if (s_axis_tvalid) begin
                offered_cycles++;
                if (!s_axis_tready) begin
                    stall_cycles++;
                end
            end

            if (s_axis_tvalid && s_axis_tready) begin
                if (!packet_active) begin
                    fail("beat taken with no packet");
                end
                if (hold_expected) begin
                    fail("beat taken behind a BIST start");
                end
                if (packet_beat == 0) begin
                    packet_epoch  = reset_epoch;
                    packet_window = window_open;
                end
                if (beat_last[packet_beat]) begin
                    item_kind.push_back(packet_kind);
                    item_data.push_back(packet_expect);
                    item_lost.push_back(packet_window || window_open || (packet_epoch != reset_epoch));
                    if (packet_frame && fab_link_up) begin
                        last_frame_valid = 1'b1;
                        last_frame       = packet_frame_id;
                    end
                    // A BIST start inside a reset window may be discarded,
                    // and the hold then ends with the clear
                    if (packet_bist && fab_link_up && !item_lost[item_lost.size() - 1]) begin
                        hold_expected = 1'b1;
                    end
                    packet_active = 1'b0;
                end
                packet_beat++;
            end

            if (!packet_active && packets_left > 0) begin
                build_packet();
                packets_left--;
            end

            // A beat on offer stays until taken
            if (!s_axis_tvalid || s_axis_tready) begin
                if (packet_active && ($urandom_range(1, 100) <= s_valid_percent)) begin
                    s_axis_tvalid <= 1'b1;
                    s_axis_tdata  <= beat_data[packet_beat];
                    s_axis_tuser  <= beat_user[packet_beat];
                    s_axis_tlast  <= beat_last[packet_beat];
                end else begin
                    s_axis_tvalid <= 1'b0;
                end
            end else if (!packet_active) begin
                fail("s_axis_tvalid held with no packet");
            end
        end

        fab_link_up_before = fab_link_up & ~rst_fab;
        fab_reset_before   = rst_fab;
    end

    // ------------------------------------------------------------------------
    // Control model (core clock)
    // ------------------------------------------------------------------------

    int          pending_kind  [$];
    logic [63:0] pending_data  [$];
    logic [7:0]  pending_stamp [$];
    int          rows_wait     [$];
    int          rows_got      = 0;
    int          blocks_read   = 0;
    int          release_timer = 0;
    int          frames_owed   = 0;
    logic [22:0] owed_frame    [$];

    logic [7:0]  blocks_read_q  = '0;
    int          pending_count_q = 0;
    logic [7:0]  pending_stamp_q = '0;
    logic        pop_wish_q     = 1'b0;
    logic        discard_wish_q = 1'b0;
    logic        blocked;

    // Control takes no block while the next command in stream order is due
    assign blocked      = (pending_count_q != 0) ? (pending_stamp_q == blocks_read_q)
                                                 : (cmd_valid && (cmd_stamp == blocks_read_q));
    assign fifo_pop     = pop_wish_q & ~discard_wish_q & blk_avail & ~blocked & ~rst_core;
    assign fifo_discard = pop_wish_q & discard_wish_q & blk_avail & ~blocked & ~rst_core;

    always @(posedge clk_core) begin
        if (rst_core) begin
            pending_kind.delete();
            pending_data.delete();
            pending_stamp.delete();
            for (int i = 0; i < rows_wait.size(); i++) begin
                used_state[rows_wait[i]] = 2;
            end
            rows_wait.delete();
            owed_frame.delete();
            rows_got      = 0;
            blocks_read   = 0;
            release_timer = 0;
            hold_expected = 1'b0;
            parser_release <= 1'b0;
            cmd_ready      <= 1'b0;
            pop_wish_q     <= 1'b0;
            if (core_reset_before && (cmd_valid || blk_avail || row_valid)) begin
                fail("input unit offers work in core reset");
            end
        end else begin
            // Rows of popped blocks
            if (row_valid) begin
                if (rows_wait.size() == 0) begin
                    fail("row with no popped block");
                end else begin
                    int slot;
                    slot = rows_wait[0];
                    if (rows_got == 0) begin
                        used_data[slot] = row_data;
                        if (row_data[63:32] != 32'hB10C0000) begin
                            fail($sformatf("row 0 of a popped block reads %h", row_data));
                        end
                    end else if (row_data != block_row(int'(used_data[slot][31:0]), rows_got)) begin
                        fail($sformatf("row %0d reads %h", rows_got, row_data));
                    end
                    rows_got++;
                    if (rows_got == 8) begin
                        used_state[slot] = 1;
                        rows_wait.pop_front();
                        rows_got = 0;
                    end
                end
            end

            // Pops and discards
            if (fifo_pop) begin
                used_kind.push_back(0);
                used_data.push_back('0);
                used_cmd.push_back(0);
                used_state.push_back(0);
                rows_wait.push_back(used_kind.size() - 1);
                blocks_read++;
            end
            if (fifo_discard) begin
                used_kind.push_back(1);
                used_data.push_back('0);
                used_cmd.push_back(0);
                used_state.push_back(1);
                blocks_read++;
            end

            // Commands in and applied in stream order
            if (core_clear) begin
                pending_kind.delete();
                pending_data.delete();
                pending_stamp.delete();
                blocks_read = 0;
            end else begin
                if (cmd_valid && cmd_ready) begin
                    if (8'(cmd_stamp - 8'(blocks_read)) > 8'd16) begin
                        fail($sformatf("command stamp %0d behind %0d blocks read", cmd_stamp, blocks_read));
                    end
                    pending_kind.push_back(int'(cmd_kind));
                    pending_data.push_back(cmd_data);
                    pending_stamp.push_back(cmd_stamp);
                end
                if (pending_kind.size() != 0 && pending_stamp[0] == 8'(blocks_read) && !fifo_pop && !fifo_discard) begin
                    used_kind.push_back(2);
                    used_data.push_back(pending_data[0]);
                    used_cmd.push_back(pending_kind[0]);
                    used_state.push_back(1);
                    if (pending_kind[0] == 1 && pending_data[0][63:60] == 4'h4) begin
                        release_timer = $urandom_range(5, 300);
                    end
                    if (pending_kind[0] == 1 && pending_data[0][63:60] == 4'h3
                        && pending_data[0][23:16] != 8'd0 && pending_data[0][23:16] <= 8'd240
                        && pending_data[0][15:8] != 8'd0 && pending_data[0][15:8] <= 8'd135) begin
                        owed_frame.push_back({pending_data[0][31:30], pending_data[0][52:48], pending_data[0][47:32]});
                    end
                    pending_kind.pop_front();
                    pending_data.pop_front();
                    pending_stamp.pop_front();
                end
            end

            // BIST release after the march
            parser_release <= (release_timer == 1);
            if (release_timer == 1) begin
                hold_expected = 1'b0;
            end
            if (release_timer != 0) begin
                release_timer--;
            end

            cmd_ready      <= ($urandom_range(1, 100) <= cmd_ready_percent);
            pop_wish_q     <= ($urandom_range(1, 100) <= pop_percent);
            discard_wish_q <= ($urandom_range(1, 100) <= discard_percent);
        end

        blocks_read_q   <= 8'(blocks_read);
        pending_count_q <= pending_kind.size();
        pending_stamp_q <= (pending_kind.size() != 0) ? pending_stamp[0] : 8'd0;
        rows_owed_q     <= rows_wait.size();
        match_used();
    end

    always @(posedge clk_core) begin
        core_reset_before <= rst_core;
    end

    // ------------------------------------------------------------------------
    // Record sources (core clock)
    // ------------------------------------------------------------------------

    int  brec_id = -1;
    int  prec_id = -1;
    int  crec_id = -1;
    int  brec_beat = 0;
    int  prec_beat = 0;
    int  crec_beat = 0;
    int  last_brec_made = -1;

    function automatic logic [31:0] record_word(input int id, input int beat);
        return record_beat[id * 4 + beat];
    endfunction

    always @(posedge clk_core) begin
        if (rst_core) begin
            brec_valid <= 1'b0;
            prec_valid <= 1'b0;
            crec_valid <= 1'b0;
            brec_id = -1;
            prec_id = -1;
            crec_id = -1;
            source_queue0.delete();
            source_queue1.delete();
            source_queue2.delete();
            if (core_reset_before && (brec_ready || prec_ready || crec_ready)) begin
                fail("output unit ready in core reset");
            end
        end else begin
            // New records
            if (make_records) begin
                if (source_queue0.size() < 4 && $urandom_range(1, 100) <= record_percent) begin
                    int id;
                    id = new_record(0, 2'd0, 1, -1);
                    record_beat[id * 4] = {8'h00, 24'(id)};
                    source_queue0.push_back(id);
                    last_brec_made = id;
                end
                if (source_queue1.size() < 4 && owed_frame.size() != 0 && $urandom_range(1, 1000) <= frame_permille) begin
                    int id;
                    logic [22:0] frame;
                    frame = owed_frame.pop_front();
                    id = new_record(1, 2'd1, 4, last_brec_made);
                    record_beat[id * 4]     = {1'b0, frame[22:21], frame[20:16], 8'h00, frame[15:0]};
                    record_beat[id * 4 + 1] = {8'h11, 24'(id)};
                    record_beat[id * 4 + 2] = {8'h12, 24'(id)};
                    record_beat[id * 4 + 3] = {8'h13, 24'(id)};
                    source_queue1.push_back(id);
                end
                if (source_queue1.size() < 4 && $urandom_range(1, 400) <= record_percent) begin
                    int id;
                    id = new_record(1, 2'd2, 2, -1);
                    record_beat[id * 4]     = {8'h50, 24'(id)};
                    record_beat[id * 4 + 1] = {8'h51, 24'(id)};
                    source_queue1.push_back(id);
                end
                if (source_queue2.size() < 4 && $urandom_range(1, 300) <= record_percent) begin
                    int id;
                    id = new_record(2, 2'd2, 2, -1);
                    record_beat[id * 4]     = {8'h20, 24'(id)};
                    record_beat[id * 4 + 1] = {8'h21, 24'(id)};
                    source_queue2.push_back(id);
                end
            end

            // Block records
            if (brec_valid && brec_ready) begin
                if (window_open) begin
                    record_lost[brec_id] = 1'b1;
                end
                brec_id = -1;
            end
            if (!brec_valid || brec_ready) begin
                if (brec_id < 0 && source_queue0.size() != 0 && $urandom_range(0, 3) != 0) begin
                    brec_id = source_queue0.pop_front();
                    record_offered[brec_id] = 1'b1;
                end
                if (brec_id >= 0) begin
                    brec_valid <= 1'b1;
                    brec_data  <= record_word(brec_id, 0);
                end else begin
                    brec_valid <= 1'b0;
                end
            end

            // Back-end records, a frame record only after its block record
            if (prec_valid && prec_ready) begin
                if (prec_beat == 0 && window_open) begin
                    record_lost[prec_id] = 1'b1;
                end
                prec_beat++;
                if (prec_beat == record_length[prec_id]) begin
                    prec_id = -1;
                end
            end
            if (!prec_valid || prec_ready) begin
                if (prec_id < 0 && source_queue1.size() != 0) begin
                    int next;
                    next = source_queue1[0];
                    if (record_after[next] < 0 || record_offered[record_after[next]]) begin
                        prec_id = source_queue1.pop_front();
                        prec_beat = 0;
                        record_offered[prec_id] = 1'b1;
                    end
                end
                if (prec_id >= 0 && $urandom_range(0, 4 + source_gap) < 4) begin
                    prec_valid <= 1'b1;
                    prec_data  <= record_word(prec_id, prec_beat);
                    prec_class <= record_class[prec_id];
                    prec_last  <= (prec_beat == record_length[prec_id] - 1);
                end else begin
                    prec_valid <= 1'b0;
                end
            end

            // Register read records
            if (crec_valid && crec_ready) begin
                if (crec_beat == 0 && window_open) begin
                    record_lost[crec_id] = 1'b1;
                end
                crec_beat++;
                if (crec_beat == record_length[crec_id]) begin
                    crec_id = -1;
                end
            end
            if (!crec_valid || crec_ready) begin
                if (crec_id < 0 && source_queue2.size() != 0) begin
                    crec_id = source_queue2.pop_front();
                    crec_beat = 0;
                    record_offered[crec_id] = 1'b1;
                end
                if (crec_id >= 0 && $urandom_range(0, 3 + source_gap) < 3) begin
                    crec_valid <= 1'b1;
                    crec_data  <= record_word(crec_id, crec_beat);
                    crec_class <= record_class[crec_id];
                    crec_last  <= (crec_beat == record_length[crec_id] - 1);
                end else begin
                    crec_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output stream monitor (fabric clock)
    // ------------------------------------------------------------------------

    logic [31:0] got_beat [4];
    logic [1:0]  got_user      = '0;
    int          got_count     = 0;
    bit          abort_expected = 1'b0;
    logic [22:0] abort_frame;
    int          aborts_seen   = 0;
    logic        held_valid    = 1'b0;
    logic [34:0] held_word;
    bit          new_record_at_link_down = 1'b0;

    task automatic check_record(input logic [1:0] user, input int length);
        int id;
        int source;
        bit abort;
        abort = (user == 2'd1) && got_beat[0][31];

        if (abort) begin
            aborts_seen++;
            if (!abort_expected) begin
                fail($sformatf("aborted frame record %h not expected", got_beat[0]));
            end else if ({got_beat[0][30:29], got_beat[0][28:24], got_beat[0][15:0]} != abort_frame
                         || got_beat[0][23:16] != 8'd0 || length != 4
                         || got_beat[1] != 0 || got_beat[2] != 0 || got_beat[3] != 0) begin
                fail($sformatf("aborted frame record %h %h %h %h wrong", got_beat[0], got_beat[1], got_beat[2], got_beat[3]));
            end
            abort_expected = 1'b0;
            return;
        end

        if (abort_expected) begin
            fail("record sent ahead of the aborted frame record");
            abort_expected = 1'b0;
        end

        case (user)
            2'd0: id = int'(got_beat[0][23:0]);
            2'd1: id = int'(got_beat[1][23:0]);
            default: id = int'(got_beat[0][23:0]);
        endcase
        if (id >= record_source.size()) begin
            fail($sformatf("record %h of class %0d unknown", got_beat[0], user));
            return;
        end

        source = record_source[id];
        if (record_got[id]) begin
            fail($sformatf("record %0d sent twice", id));
        end
        if (record_class[id] != user || record_length[id] != length) begin
            fail($sformatf("record %0d has class %0d and %0d beats", id, user, length));
        end
        for (int b = 0; b < length && b < record_length[id]; b++) begin
            if (got_beat[b] != record_word(id, b)) begin
                fail($sformatf("record %0d beat %0d reads %h", id, b, got_beat[b]));
            end
        end
        for (int other = last_got[source] + 1; other < id; other++) begin
            if (record_source[other] == source && !record_got[other] && !record_lost[other]) begin
                fail($sformatf("record %0d of source %0d missing before %0d", other, source, id));
                record_lost[other] = 1'b1;
            end
        end
        if (id < last_got[source]) begin
            fail($sformatf("record %0d of source %0d out of order", id, source));
        end
        if (record_after[id] >= 0 && !record_got[record_after[id]] && !record_lost[record_after[id]]) begin
            fail($sformatf("frame record %0d ahead of block record %0d", id, record_after[id]));
        end
        record_got[id] = 1'b1;
        last_got[source] = id;
    endtask

    always @(posedge clk_fab) begin
        if (rst_fab) begin
            got_count  = 0;
            held_valid <= 1'b0;
            abort_expected = 1'b0;
        end else begin
            // A beat on offer stays unchanged until taken
            if (held_valid && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_word)) begin
                fail("m_axis beat withdrawn or changed");
            end
            held_valid <= m_axis_tvalid & ~m_axis_tready;
            held_word  <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};

            // A new record may only begin with the link up
            if (new_record_at_link_down && m_axis_tvalid && got_count == 0 && !held_valid
                && !(m_axis_tuser == 2'd1 && m_axis_tdata[31])) begin
                fail("record begun on m_axis before the handshake completed");
            end

            if (m_axis_tvalid && m_axis_tready) begin
                if (got_count == 0) begin
                    got_user = m_axis_tuser;
                end else if (m_axis_tuser != got_user) begin
                    fail("record class changes between beats");
                end
                if (got_count == 0 && m_axis_tuser == 2'd1) begin
                    frame_sent[{m_axis_tdata[30:29], m_axis_tdata[28:24], m_axis_tdata[15:0]}] = 1'b1;
                end
                if (got_count < 4) begin
                    got_beat[got_count] = m_axis_tdata;
                end
                got_count++;
                if (m_axis_tlast) begin
                    check_record(m_axis_tuser, got_count);
                    got_count = 0;
                end else if (got_count == 4) begin
                    fail("record longer than four beats");
                end
            end

            // Expected aborted frame record after a core reset alone
            if (fab_core_reset_done) begin
                if (last_frame_valid && !frame_sent.exists(last_frame)) begin
                    abort_expected = 1'b1;
                    abort_frame    = last_frame;
                end
            end

            m_axis_tready <= ($urandom_range(1, 100) <= m_ready_percent);
        end

        new_record_at_link_down = ~fab_link_up;
    end

    // ------------------------------------------------------------------------
    // Reset windows and gate checks
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (window_open) begin
            if (!fab_link_up || !core_link_up) begin
                window_seen_down = 1'b1;
            end else if (window_seen_down && rst_core_n && rst_fab_n) begin
                window_open = 1'b0;
            end
        end
    end

    /* verilator lint_off ZERODLY */
    // A pulse must span a rising edge of the slower clock to be seen
    task automatic reset_domain(input bit core, input int length);
        reset_epoch++;
        hold_expected    = 1'b0;
        window_open      = 1'b1;
        window_seen_down = 1'b0;
        mark_in_flight_lost();
        mark_records_lost();
        #($urandom_range(0, 1500));
        if (core) begin
            rst_core_n = 1'b0;
        end else begin
            rst_fab_n = 1'b0;
        end
        #(length);
        if (core) begin
            rst_core_n = 1'b1;
        end else begin
            rst_fab_n = 1'b1;
        end
    endtask
    /* verilator lint_on ZERODLY */

    task automatic wait_links;
        int guard;
        guard = 0;
        while (window_open && guard < 20000) begin
            @(posedge clk_core);
            guard++;
        end
        if (window_open) begin
            fail("reset handshake did not complete");
        end
    endtask

    // Let every queue empty, then require that nothing is left owing
    task automatic drain(input string phase);
        int guard;
        int quiet;
        int records_excused;
        make_records = 1'b0;
        m_ready_percent = 100;
        guard = 0;
        quiet = 0;
        while (quiet < 400 && guard < 200000) begin
            @(posedge clk_core);
            guard++;
            if (packets_left == 0 && !packet_active && !s_axis_tvalid && !blk_avail && rows_wait.size() == 0
                && pending_kind.size() == 0 && !cmd_valid && release_timer == 0
                && source_queue0.size() == 0 && source_queue1.size() == 0 && source_queue2.size() == 0
                && brec_id < 0 && prec_id < 0 && crec_id < 0 && !m_axis_tvalid && !window_open) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        if (quiet < 400) begin
            fail($sformatf("%s: traffic did not drain", phase));
        end
        match_used();
        for (int i = match_next; i < item_kind.size(); i++) begin
            if (item_lost[i]) begin
                items_excused++;
            end else begin
                fail($sformatf("%s: input item %0d (kind %0d, data %h) never reached control",
                               phase, i, item_kind[i], item_data[i]));
            end
        end
        match_next = item_kind.size();
        records_excused = 0;
        for (int i = 0; i < record_source.size(); i++) begin
            if (!record_got[i] && !record_lost[i]) begin
                fail($sformatf("%s: record %0d of source %0d never left", phase, i, record_source[i]));
                record_lost[i] = 1'b1;
            end else if (!record_got[i]) begin
                records_excused++;
            end
        end
        if (abort_expected) begin
            fail($sformatf("%s: aborted frame record missing", phase));
        end
        $display("%s: %0d input items (%0d lost to resets), %0d records (%0d lost to resets), %0d aborted frame records, %0d errors so far",
                 phase, item_kind.size(), items_excused, record_source.size(), records_excused, aborts_seen, errors);
    endtask

    // A negative pop share alternates between no pops, which fills the block
    // FIFO, and a burst of pops, which leaves many blocks popped but unread
    task automatic traffic_phase(input string phase, input int core_ps, input int fab_ps, input int packets,
                                 input int s_valid, input int m_ready, input int pops, input int discards);
        int cycle;
        core_half         = core_ps / 2;
        fab_half          = fab_ps / 2;
        s_valid_percent   = s_valid;
        m_ready_percent   = m_ready;
        cmd_ready_percent = 60;
        pop_percent       = (pops < 0) ? 0 : pops;
        discard_percent   = discards;
        make_records      = 1'b1;
        packets_left      = packets;
        cycle             = 0;
        while (packets_left > 0) begin
            @(posedge clk_fab);
            cycle++;
            if (pops < 0 && cycle % 200 == 0) begin
                pop_percent = 100 - pop_percent;
            end
        end
        pop_percent = 100;
        drain(phase);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Power-up with both resets
        #(7000);
        rst_core_n = 1'b1;
        #(2300);
        rst_fab_n = 1'b1;
        window_open = 1'b1;
        window_seen_down = 1'b1;
        wait_links();

        // Full rate: well-formed packets offered on every fabric cycle must
        // never be stalled
        clean_stream = 1'b1;
        packets_left = 1;
        while (packets_left > 0 || packet_active) begin
            @(posedge clk_fab);
        end
        stall_cycles   = 0;
        offered_cycles = 0;
        traffic_phase("full rate",      1000, 1250, 600, 100, 100, 100, 0);
        $display("full rate: %0d of %0d offered cycles stalled", stall_cycles, offered_cycles);
        if (stall_cycles != 0) begin
            fail("input stalled at full rate");
        end
        clean_stream = 1'b0;

        // Clock ratios, stalls, malformed packets, discards
        traffic_phase("nominal",        1000, 1250, 500, 100, 100, 100, 0);
        traffic_phase("stalls",         1000, 1250, 400,  60,  40,  50, 10);
        traffic_phase("fabric faster",  1000,  700, 300,  90,  70,  -1, 5);
        traffic_phase("fabric slower",  1000, 3100, 200,  80,  80, 100, 5);
        traffic_phase("core slower",    1300, 1000, 300,  90,  60,  60, 5);

        // Each reset alone in mid-traffic at several phases
        core_half         = 500;
        fab_half          = 625;
        s_valid_percent   = 90;
        m_ready_percent   = 70;
        cmd_ready_percent = 60;
        pop_percent       = 40;
        discard_percent   = 0;
        make_records      = 1'b1;
        frame_permille    = 2;
        for (int round = 0; round < 24; round++) begin
            int left;
            packets_left = $urandom_range(20, 60);
            left = $urandom_range(0, 15);
            while (packets_left > left) begin
                @(posedge clk_fab);
            end
            // Every fourth core reset meets a stalled m_axis
            if (round % 4 == 2) begin
                m_ready_percent = 0;
            end
            // Every other fabric reset meets a record taken in part whose
            // beats come so slowly that it ends after the handshake
            if (round % 4 == 3) begin
                int guard;
                source_gap = 400;
                guard = 0;
                while (!((prec_id >= 0 && prec_beat != 0) || (crec_id >= 0 && crec_beat != 0)) && guard < 20000) begin
                    @(posedge clk_core);
                    guard++;
                end
                if (guard < 20000) begin
                    split_records++;
                end
            end
            // Every fourth fabric reset meets a full block FIFO that control
            // has just popped in a burst, so rows are still owed
            if (round % 4 == 1) begin
                int guard;
                pop_percent = 0;
                packets_left = 40;
                guard = 0;
                while (u_input.u_parser.blocks_used != 5'd16 && guard < 3000) begin
                    @(posedge clk_core);
                    guard++;
                end
                if (guard < 3000) begin
                    full_bursts++;
                end
                pop_percent = 100;
                repeat ($urandom_range(6, 16)) @(posedge clk_core);
            end
            reset_domain(round % 2 == 0, $urandom_range(2600, 12000));
            m_ready_percent = 70;
            pop_percent = 40;
            wait_links();
            source_gap = 0;
        end

        // A second reset of a domain just as its handshake completes, and a
        // reset of one domain inside the other's handshake
        for (int round = 0; round < 16; round++) begin
            packets_left = $urandom_range(20, 40);
            repeat ($urandom_range(100, 400)) @(posedge clk_core);
            fork
                reset_domain(round % 2 == 0, $urandom_range(2600, 5000));
            join_none
            if (round % 4 < 2) begin
                if (round % 2 == 0) begin
                    @(posedge core_link_up);
                end else begin
                    @(posedge fab_link_up);
                end
                repeat ($urandom_range(0, 1)) @(posedge clk_core);
                reset_domain(round % 2 == 0, $urandom_range(2600, 5000));
            end else begin
                repeat ($urandom_range(2, 12)) @(posedge clk_core);
                reset_domain(round % 2 != 0, $urandom_range(2600, 5000));
            end
            wait fork;
            wait_links();
        end
        packets_left = 100;
        while (packets_left > 0) begin
            @(posedge clk_fab);
        end
        frame_permille = 60;
        drain("resets");
        $display("resets: %0d pop bursts from a full block FIFO, %0d records split by a fabric reset",
                 full_bursts, split_records);

        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(0, "UNIT FAIL");
        end
    end

    // Watchdog
    initial begin
        #(400000000);
        $fatal(0, "UNIT FAIL: time limit");
    end

endmodule
