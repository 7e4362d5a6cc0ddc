// ----------------------------------------------------------------------------
// control_tb.sv
// Unit testbench of lka_control with neighbour stand-ins
// ----------------------------------------------------------------------------

module control_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int LANES = 4;

    // Fail pattern of the BIST stand-in, applied to the mask
    localparam logic [9:0] BIST_FAIL_PATTERN = 10'h0A1;

    localparam int CMD_FIFO_DEPTH   = 8;
    localparam int BLOCK_FIFO_DEPTH = 16;
    localparam int PIPE_LATENCY     = 40;

    // ------------------------------------------------------------------------
    // Clock, reset and link
    // ------------------------------------------------------------------------

    logic clk_core            = 1'b0;
    logic rst_core            = 1'b1;
    logic core_link_up        = 1'b0;
    logic core_clear          = 1'b0;
    logic core_fab_reset_done = 1'b0;
    int   cycle               = 0;
    int   errors              = 0;

    always #0.5 clk_core = ~clk_core;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // Small generator, so that both simulators draw the same numbers
    int unsigned random_state = 32'h1234_5678;

    function automatic int draw(input int low, input int high);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return low + int'(random_state % unsigned'(high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    logic         cmd_valid;
    logic         cmd_ready;
    logic [1:0]   cmd_kind;
    logic [63:0]  cmd_data;
    logic [7:0]   cmd_stamp;
    logic         blk_avail;
    logic         fifo_pop;
    logic         fifo_discard;
    logic         parser_release;
    logic         blk_valid;
    logic         blk_ready;
    logic         blk_ctx;
    logic [7:0]   blk_x;
    logic [7:0]   blk_y;
    logic [7:0]   blk_width;
    logic         blk_last;
    logic [5:0]   blk_qp;
    logic         blk_done;
    logic         blk_done_ctx;
    logic [31:0]  frame_cost [2];
    logic [1:0]   ctx_clear;
    logic         pipe_idle;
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
    logic [2:0]   count_retired;
    logic         count_late;
    logic [23:0]  default_slope;
    logic [17:0]  default_intercept;
    logic [5:0]   default_qp;
    logic [31:0]  denom_min;
    logic [415:0] drain;
    logic         valid_clear;
    logic         crec_valid;
    logic         crec_ready;
    logic [31:0]  crec_data;
    logic [1:0]   crec_class;
    logic         crec_last;
    logic         bist_start;
    logic [9:0]   bist_mask;
    logic         bist_busy;
    logic         bist_done;
    logic [9:0]   bist_fail;
    logic         en_input;
    logic         en_intra;
    logic         en_lanes;
    logic         en_decide;
    logic         compute_busy;
    logic         en_backend;
    logic         en_output;
    logic         en_bist;

    lka_control #(
        .LANES (LANES)
    ) u_control (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .core_link_up        (core_link_up),
        .core_clear          (core_clear),
        .core_fab_reset_done (core_fab_reset_done),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_kind            (cmd_kind),
        .cmd_data            (cmd_data),
        .cmd_stamp           (cmd_stamp),
        .blk_avail           (blk_avail),
        .fifo_pop            (fifo_pop),
        .fifo_discard        (fifo_discard),
        .parser_release      (parser_release),
        .blk_valid           (blk_valid),
        .blk_ready           (blk_ready),
        .blk_ctx             (blk_ctx),
        .blk_x               (blk_x),
        .blk_y               (blk_y),
        .blk_width           (blk_width),
        .blk_last            (blk_last),
        .blk_qp              (blk_qp),
        .blk_done            (blk_done),
        .blk_done_ctx        (blk_done_ctx),
        .frame_cost0         (frame_cost[0]),
        .frame_cost1         (frame_cost[1]),
        .ctx_clear           (ctx_clear),
        .pipe_idle           (pipe_idle),
        .lane_work_due       (1'b0),
        .lanes_busy          (1'b0),
        .decide_busy         (compute_busy),
        .intra_busy          (compute_busy),
        .decide_events_due   (1'b0),
        .mode_valid          (1'b0),
        .ev_valid            (ev_valid),
        .ev_ready            (ev_ready),
        .ev_kind             (ev_kind),
        .ev_stream           (ev_stream),
        .ev_frame            (ev_frame),
        .ev_type             (ev_type),
        .ev_qp               (ev_qp),
        .ev_value            (ev_value),
        .ev_blocks           (ev_blocks),
        .ev_aborted          (ev_aborted),
        .ev_slot             (ev_slot),
        .be_idle             (be_idle),
        .count_retired       (count_retired),
        .count_late          (count_late),
        .default_slope       (default_slope),
        .default_intercept   (default_intercept),
        .default_qp          (default_qp),
        .denom_min           (denom_min),
        .drain               (drain),
        .valid_clear         (valid_clear),
        .crec_valid          (crec_valid),
        .crec_ready          (crec_ready),
        .crec_data           (crec_data),
        .crec_class          (crec_class),
        .crec_last           (crec_last),
        .rec_pending         (1'b0),
        .bist_start          (bist_start),
        .bist_mask           (bist_mask),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .en_input            (en_input),
        .en_intra            (en_intra),
        .en_lanes            (en_lanes),
        .en_decide           (en_decide),
        .en_backend          (en_backend),
        .en_output           (en_output),
        .en_bist             (en_bist)
    );

    // Every stand-in runs on its unit's gated clock, so an enable that is
    // late loses a handshake and the checks below see it. The compute
    // stand-in takes the place of prediction and decision, and runs while
    // either enable is open; the lanes are not modelled.
    logic clk_input;
    logic clk_compute;
    logic clk_backend;
    logic clk_output;
    logic clk_bist;

    lka_icg u_gate_input (.clk(clk_core), .enable(en_input), .test_enable(1'b0), .gclk(clk_input));
    lka_icg u_gate_compute (.clk(clk_core), .enable(en_intra | en_decide), .test_enable(1'b0), .gclk(clk_compute));
    lka_icg u_gate_backend (.clk(clk_core), .enable(en_backend), .test_enable(1'b0), .gclk(clk_backend));
    lka_icg u_gate_output (.clk(clk_core), .enable(en_output), .test_enable(1'b0), .gclk(clk_output));
    lka_icg u_gate_bist (.clk(clk_core), .enable(en_bist), .test_enable(1'b0), .gclk(clk_bist));

    // ------------------------------------------------------------------------
    // Packets and expectations
    // ------------------------------------------------------------------------

    typedef enum int {
        PACKET_BLOCK,
        PACKET_COMMAND,
        PACKET_STALL,
        PACKET_FAB_RESET
    } packet_kind_t;

    typedef struct {
        packet_kind_t kind;
        logic [1:0]   cmd_kind;
        logic [63:0]  data;
    } packet_t;

    typedef struct {
        logic       pop;
        logic       ctx;
        logic [7:0] x;
        logic [7:0] y;
        logic [7:0] width;
        logic       last;
        logic [5:0] qp;
        int         cost;
    } block_t;

    typedef enum int {
        ITEM_FRAME_END,
        ITEM_REPORT,
        ITEM_WINDOW_READ,
        ITEM_READ
    } item_kind_t;

    typedef struct {
        item_kind_t  kind;
        logic [4:0]  stream;
        logic [15:0] frame;
        logic [1:0]  frame_type;
        logic [5:0]  qp;
        logic [31:0] value;
        logic [14:0] blocks;
        logic        aborted;
        logic [4:0]  slot;
        logic [7:0]  addr;
        logic [23:0]  slope;
        logic [17:0]  intercept;
        logic [5:0]   default_qp;
        logic [31:0]  denom;
        logic [415:0] drain;
    } item_t;

    packet_t stream[$];
    block_t  expected_pops[$];
    block_t  expected_transfers[$];
    item_t   expected_items[$];
    logic [9:0] expected_masks[$];
    int      items_before_march[$];
    int      items_modelled = 0;
    int      items_checked  = 0;
    int      expected_valid_clears = 0;
    int      expected_releases     = 0;

    // ------------------------------------------------------------------------
    // Stream-order model
    // ------------------------------------------------------------------------

    localparam int M_DROPPED = 0;
    localparam int M_ORPHAN  = 1;
    localparam int M_RETIRED = 2;
    localparam int M_LATE    = 3;
    localparam int M_ABORTED = 4;

    logic         m_open;
    logic         m_ctx;
    logic [4:0]   m_stream;
    logic [15:0]  m_frame;
    logic [1:0]   m_type;
    logic [5:0]   m_qp;
    logic [7:0]   m_width;
    logic [7:0]   m_height;
    logic [7:0]   m_x;
    logic [7:0]   m_y;
    logic [31:0]  m_cost;
    int           m_block_index;
    logic [15:0]  m_counter [5];
    logic [23:0]  m_slope;
    logic [17:0]  m_intercept;
    logic [5:0]   m_default_qp;
    logic [31:0]  m_denom;
    logic [415:0] m_drain;
    logic [14:0]  m_bist_status;
    logic         m_dropping;

    function automatic int block_cost(input int index);
        return 500 + ((index * 7919) % 3001);
    endfunction

    function automatic void model_reset();
        m_open        = 1'b0;
        m_ctx         = 1'b1;
        m_block_index = 0;
        m_slope       = 24'h000100;
        m_intercept   = 18'd0;
        m_default_qp  = 6'd26;
        m_denom       = 32'd256;
        m_drain       = '0;
        m_bist_status = 15'd0;
        m_dropping    = 1'b0;

        for (int i = 0; i < 5; i++) begin
            m_counter[i] = 16'd0;
        end
    endfunction

    function automatic void count(input int which, input int amount);
        if (int'(m_counter[which]) + amount > 65535) begin
            m_counter[which] = 16'hFFFF;
        end else begin
            m_counter[which] = m_counter[which] + 16'(amount);
        end
    endfunction

    // The back-end stand-in retires (n + 1) / 2 frames at the frame end of an
    // odd frame number n. That is far more than the predictor's 32 at most,
    // so that RETIRED reaches its limit in a short run.
    function automatic int retired_at(input logic [15:0] frame);
        return frame[0] ? (int'(frame) + 1) / 2 : 0;
    endfunction

    function automatic item_t new_item(input item_kind_t kind);
        item_t item;
        item            = '{kind: ITEM_FRAME_END, default: '0};
        item.kind       = kind;
        item.slope      = m_slope;
        item.intercept  = m_intercept;
        item.default_qp = m_default_qp;
        item.denom      = m_denom;
        item.drain      = m_drain;
        return item;
    endfunction

    function automatic void model_frame_end(input logic aborted);
        item_t item;
        item            = new_item(ITEM_FRAME_END);
        item.stream     = m_stream;
        item.frame      = m_frame;
        item.frame_type = m_type;
        item.value      = m_cost;
        item.blocks     = 15'(m_width * m_height);
        item.aborted    = aborted;
        expected_items.push_back(item);
        items_modelled++;

        if (aborted) begin
            count(M_ABORTED, 1);
        end else begin
            count(M_RETIRED, retired_at(m_frame));
        end

        m_open = 1'b0;
    endfunction

    function automatic logic [31:0] model_read(input logic [7:0] addr);
        case (addr)
            8'h00: return 32'h4C4B4101;
            8'h01: return {20'd0, 4'(LANES), 7'd0, m_open};
            8'h02: return {17'd0, m_bist_status};
            8'h03: return {16'd0, m_counter[M_DROPPED]};
            8'h04: return {16'd0, m_counter[M_ORPHAN]};
            8'h05: return {16'd0, m_counter[M_RETIRED]};
            8'h06: return {16'd0, m_counter[M_LATE]};
            8'h07: return {16'd0, m_counter[M_ABORTED]};
            8'h10: return {8'd0, m_slope};
            8'h11: return {14'd0, m_intercept};
            8'h12: return {26'd0, m_default_qp};
            8'h13: return m_denom;
            default: begin
                if (addr[7:5] == 3'b001) begin
                    return {19'd0, m_drain[13*addr[4:0] +: 13]};
                end

                return 32'd0;
            end
        endcase
    endfunction

    function automatic void model_write(input logic [7:0] addr, input logic [31:0] data);
        if ((addr >= 8'h03) && (addr <= 8'h07)) begin
            m_counter[addr - 8'h03] = 16'd0;
        end else if (addr == 8'h10) begin
            m_slope = data[23:0];
        end else if (addr == 8'h11) begin
            m_intercept = data[17:0];
        end else if (addr == 8'h12) begin
            m_default_qp = data[5:0];
        end else if (addr == 8'h13) begin
            m_denom = data;
        end else if (addr[7:5] == 3'b001) begin
            m_drain[13*addr[4:0] +: 13] = data[12:0];
        end
    endfunction

    function automatic void model_packet(input packet_t packet);
        item_t  item;
        block_t block;
        logic [3:0] code;

        case (packet.kind)
            PACKET_STALL: begin
                m_dropping = 1'b1;
            end

            PACKET_FAB_RESET: begin
                m_dropping = 1'b0;

                if (m_open) begin
                    model_frame_end(1'b1);
                end
            end

            PACKET_BLOCK: begin
                block = '{default: '0};

                if (m_dropping) begin
                    m_block_index++;
                end else if (m_open) begin
                    block.pop   = 1'b1;
                    block.ctx   = m_ctx;
                    block.x     = m_x;
                    block.y     = m_y;
                    block.width = m_width;
                    block.last  = (m_x == m_width - 8'd1) && (m_y == m_height - 8'd1);
                    block.qp    = m_qp;
                    block.cost  = block_cost(m_block_index);
                    m_block_index++;
                    m_cost = m_cost + 32'(block.cost);
                    expected_pops.push_back(block);
                    expected_transfers.push_back(block);

                    if (block.last) begin
                        model_frame_end(1'b0);
                    end else if (m_x == m_width - 8'd1) begin
                        m_x = 8'd0;
                        m_y = m_y + 8'd1;
                    end else begin
                        m_x = m_x + 8'd1;
                    end
                end else begin
                    m_block_index++;
                    expected_pops.push_back(block);
                    count(M_ORPHAN, 1);
                end
            end

            default: begin
                code = packet.data[63:60];

                if (m_dropping) begin
                end else if (packet.cmd_kind == 2'd2) begin
                    item        = new_item(ITEM_REPORT);
                    item.qp     = packet.data[63:58];
                    item.stream = packet.data[52:48];
                    item.frame  = packet.data[47:32];
                    item.value  = packet.data[31:0];
                    expected_items.push_back(item);
                    items_modelled++;

                    if (packet.data[0]) begin
                        count(M_LATE, 1);
                    end
                end else if (packet.cmd_kind != 2'd1) begin
                    count(M_DROPPED, 1);
                end else if (code == 4'h1) begin
                    model_write(packet.data[55:48], packet.data[31:0]);
                end else if (code == 4'h2) begin
                    item       = new_item(ITEM_READ);
                    item.addr  = packet.data[55:48];
                    item.value = model_read(packet.data[55:48]);
                    expected_items.push_back(item);
                    items_modelled++;
                end else if (code == 4'h3) begin
                    if ((packet.data[23:16] == 8'd0) || (packet.data[23:16] > 8'd240) ||
                        (packet.data[15:8] == 8'd0) || (packet.data[15:8] > 8'd135)) begin
                        count(M_DROPPED, 1);
                    end else begin
                        if (m_open) begin
                            model_frame_end(1'b1);
                        end

                        m_open   = 1'b1;
                        m_ctx    = ~m_ctx;
                        m_stream = packet.data[52:48];
                        m_frame  = packet.data[47:32];
                        m_type   = packet.data[31:30];
                        m_qp     = packet.data[29:24];
                        m_width  = packet.data[23:16];
                        m_height = packet.data[15:8];
                        m_x      = 8'd0;
                        m_y      = 8'd0;
                        m_cost   = 32'd0;
                    end
                end else if (code == 4'h4) begin
                    expected_releases++;

                    if (m_open) begin
                        m_bist_status = 15'h4000;
                    end else begin
                        logic [9:0] fails;
                        fails         = packet.data[9:0] & BIST_FAIL_PATTERN;
                        m_bist_status = {2'b01, (fails == 10'd0), 2'b00, fails};
                        expected_masks.push_back(packet.data[9:0]);
                        items_before_march.push_back(items_modelled);
                        expected_valid_clears++;
                    end
                end else if (code == 4'h5) begin
                    item        = new_item(ITEM_WINDOW_READ);
                    item.stream = packet.data[52:48];
                    item.slot   = packet.data[36:32];
                    expected_items.push_back(item);
                    items_modelled++;
                end else begin
                    count(M_DROPPED, 1);
                end
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Packet builders
    // ------------------------------------------------------------------------

    function automatic void add_blocks(input int n);
        for (int i = 0; i < n; i++) begin
            stream.push_back('{PACKET_BLOCK, 2'd0, 64'd0});
        end
    endfunction

    function automatic void add_config(input logic [63:0] data);
        stream.push_back('{PACKET_COMMAND, 2'd1, data});
    endfunction

    function automatic void add_frame_start(input int s, input int frame, input int frame_type,
                                            input int qp, input int width, input int height);
        add_config({4'h3, 7'd0, 5'(s), 16'(frame), 2'(frame_type), 6'(qp), 8'(width), 8'(height), 8'd0});
    endfunction

    function automatic void add_write(input logic [7:0] addr, input logic [31:0] data);
        add_config({4'h1, 4'd0, addr, 16'd0, data});
    endfunction

    function automatic void add_read(input logic [7:0] addr);
        add_config({4'h2, 4'd0, addr, 48'd0});
    endfunction

    function automatic void add_window_read(input int s, input int slot);
        add_config({4'h5, 7'd0, 5'(s), 11'd0, 5'(slot), 32'd0});
    endfunction

    function automatic void add_bist(input logic [9:0] mask);
        add_config({4'h4, 50'd0, mask});
    endfunction

    function automatic void add_report(input int qp, input int s, input int frame, input int bits);
        stream.push_back('{PACKET_COMMAND, 2'd2, {6'(qp), 5'd0, 5'(s), 16'(frame), 32'(bits)}});
    endfunction

    function automatic void add_drop_notice();
        stream.push_back('{PACKET_COMMAND, 2'd3, 64'd0});
    endfunction

    // ------------------------------------------------------------------------
    // Input stand-in
    // ------------------------------------------------------------------------

    typedef struct {
        logic [1:0]  kind;
        logic [63:0] data;
        logic [7:0]  stamp;
        int          visible;
    } command_t;

    command_t cmd_fifo[$];
    int       blocks_written  = 0;
    int       blocks_consumed = 0;
    int       written_delay [16];
    int       visible_delay   = 3;
    int       releases_seen   = 0;
    int       block_pace      = 8;
    logic     parser_held     = 1'b0;
    logic     stall_compute   = 1'b0;

    // Blocks become visible visible_delay cycles after their last beat
    always @(posedge clk_core) begin
        written_delay[0] <= blocks_written;

        for (int i = 1; i < 16; i++) begin
            written_delay[i] <= written_delay[i-1];
        end

        blk_avail <= (written_delay[visible_delay-1] > blocks_consumed);
    end

    always @(negedge clk_core) begin
        cmd_valid <= (cmd_fifo.size() != 0) && (cmd_fifo[0].visible <= cycle);

        if (cmd_fifo.size() != 0) begin
            cmd_kind  <= cmd_fifo[0].kind;
            cmd_data  <= cmd_fifo[0].data;
            cmd_stamp <= cmd_fifo[0].stamp;
        end
    end

    always @(posedge clk_input) begin
        if (!rst_core) begin
            if (cmd_valid && cmd_ready) begin
                void'(cmd_fifo.pop_front());
            end

            if (fifo_pop || fifo_discard) begin
                if (blocks_consumed >= written_delay[visible_delay-1]) begin
                    $display("ERROR: cycle %0d: block FIFO read with no block queued", cycle);
                    errors++;
                end else if (expected_pops.size() == 0) begin
                    $display("ERROR: cycle %0d: unexpected block FIFO read", cycle);
                    errors++;
                end else begin
                    block_t want;
                    want = expected_pops.pop_front();

                    if (fifo_pop !== want.pop) begin
                        $display("ERROR: cycle %0d: block %0d %s, expected %s", cycle, blocks_consumed,
                                 fifo_pop ? "popped" : "discarded", want.pop ? "a pop" : "a discard");
                        errors++;
                    end
                end

                blocks_consumed <= blocks_consumed + 1;
            end

            if (parser_release) begin
                releases_seen <= releases_seen + 1;
                parser_held   <= 1'b0;
            end
        end
    end

    task automatic fabric_reset();
        // Link down, both sides clear their crossings, link up, then the
        // completion pulse
        @(posedge clk_core);
        core_link_up <= 1'b0;
        repeat (3) @(posedge clk_core);
        core_clear <= 1'b1;
        cmd_fifo.delete();
        blocks_written  = 0;
        blocks_consumed = 0;
        repeat (4) @(posedge clk_core);
        core_clear <= 1'b0;
        repeat (3) @(posedge clk_core);
        core_link_up        <= 1'b1;
        core_fab_reset_done <= 1'b1;
        @(posedge clk_core);
        core_fab_reset_done <= 1'b0;
    endtask

    // The parser side walks the stream at its own pace
    task automatic feed();
        while (stream.size() != 0) begin
            packet_t packet;
            packet = stream.pop_front();

            case (packet.kind)
                PACKET_BLOCK: begin
                    while ((blocks_written - blocks_consumed) >= BLOCK_FIFO_DEPTH) begin
                        @(posedge clk_core);
                    end

                    repeat (block_pace) @(posedge clk_core);
                    blocks_written++;
                end

                PACKET_STALL: begin
                    wait_quiet();
                    stall_compute = 1'b1;
                end

                PACKET_FAB_RESET: begin
                    repeat (30) @(posedge clk_core);
                    fabric_reset();
                    stall_compute = 1'b0;
                end

                default: begin
                    while (cmd_fifo.size() >= CMD_FIFO_DEPTH) begin
                        @(posedge clk_core);
                    end

                    @(posedge clk_core);
                    cmd_fifo.push_back('{packet.cmd_kind, packet.data, 8'(blocks_written), cycle + 2});

                    // The parser holds everything behind a BIST start
                    if ((packet.cmd_kind == 2'd1) && (packet.data[63:60] == 4'h4)) begin
                        parser_held = 1'b1;

                        while (parser_held) begin
                            @(posedge clk_core);
                        end
                    end
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Compute stand-in: prediction, lanes and decision
    // ------------------------------------------------------------------------

    typedef struct {
        int   done_at;
        logic ctx;
        int   cost;
    } flight_t;

    flight_t pipeline[$];
    logic [1:0] clear_late = 2'b00;
    int      ready_wait    = 0;
    int      cadence       = 16;
    int      idle_tail     = 0;
    int      transfer_last = 0;
    int      transfer_gaps[$];

    assign blk_ready = (ready_wait == 0) && !stall_compute;

    // Work held by the stand-in, which keeps its clock enabled
    always_comb begin
        compute_busy = (pipeline.size() != 0) || (ready_wait != 0) || (idle_tail != 0) ||
                       blk_done || !pipe_idle || (clear_late != 2'b00);
    end

    always @(posedge clk_compute) begin
        if (rst_core) begin
            pipeline.delete();
            ready_wait    <= 0;
            blk_done      <= 1'b0;
            blk_done_ctx  <= 1'b0;
            frame_cost[0] <= 32'd0;
            frame_cost[1] <= 32'd0;
            pipe_idle     <= 1'b1;
            idle_tail     <= 0;
        end else begin
            blk_done   <= 1'b0;
            clear_late <= ctx_clear;

            if (ready_wait != 0) begin
                ready_wait <= ready_wait - 1;
            end

            for (int c = 0; c < 2; c++) begin
                if (ctx_clear[c]) begin
                    foreach (pipeline[i]) begin
                        if (pipeline[i].ctx == 1'(c)) begin
                            $display("ERROR: cycle %0d: context %0d cleared with a block in flight", cycle, c);
                            errors++;
                        end
                    end

                end

                // The cost clears a cycle after ctx_clear, which the unit
                // must allow for
                if (clear_late[c]) begin
                    frame_cost[c] <= 32'd0;
                end
            end

            if (blk_valid && blk_ready) begin
                block_t want;

                if (expected_transfers.size() == 0) begin
                    $display("ERROR: cycle %0d: unexpected block", cycle);
                    errors++;
                    want = '{default: '0};
                end else begin
                    want = expected_transfers.pop_front();
                end

                if ((blk_ctx !== want.ctx) || (blk_x !== want.x) || (blk_y !== want.y) ||
                    (blk_width !== want.width) || (blk_last !== want.last) || (blk_qp !== want.qp)) begin
                    $display("ERROR: cycle %0d: block ctx %0d (%0d,%0d) width %0d last %0d qp %0d, expected ctx %0d (%0d,%0d) width %0d last %0d qp %0d",
                             cycle, blk_ctx, blk_x, blk_y, blk_width, blk_last, blk_qp,
                             want.ctx, want.x, want.y, want.width, want.last, want.qp);
                    errors++;
                end

                pipeline.push_back('{cycle + PIPE_LATENCY, blk_ctx, want.cost});
                ready_wait <= cadence - 1;
                transfer_gaps.push_back(cycle - transfer_last);
                transfer_last <= cycle;
            end

            if ((pipeline.size() != 0) && (pipeline[0].done_at <= cycle)) begin
                flight_t done;
                done = pipeline.pop_front();
                blk_done     <= 1'b1;
                blk_done_ctx <= done.ctx;
                frame_cost[done.ctx] <= frame_cost[done.ctx] + 32'(done.cost);

                if (ctx_clear[done.ctx] || clear_late[done.ctx]) begin
                    $display("ERROR: cycle %0d: context cleared beside a decision", cycle);
                    errors++;
                end
            end

            // The above-mode staging word is written back three cycles after
            // the last decision
            if ((pipeline.size() != 0) || (blk_valid && blk_ready)) begin
                idle_tail <= 3;
                pipe_idle <= 1'b0;
            end else if (idle_tail != 0) begin
                idle_tail <= idle_tail - 1;
                pipe_idle <= 1'b0;
            end else begin
                pipe_idle <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Back-end stand-in
    // ------------------------------------------------------------------------

    int   busy_left   = 0;
    int   busy_low    = 2;
    int   busy_high   = 30;
    logic backend_busy;
    logic busy_lag;
    int   retired_left = 0;
    int   retire_phase = 0;
    logic late_due;
    int   valid_clears_seen = 0;

    // Frames retired in each busy cycle, repeating from the handshake, so a
    // frame end of four retires them all in its first cycle
    localparam int RETIRE_PATTERN [8] = '{4, 4, 4, 0, 3, 1, 0, 2};

    // be_idle lags the handshake by a cycle, as a registered flag would
    assign ev_ready = !backend_busy && !busy_lag;
    assign be_idle  = !busy_lag;

    function automatic void check_item(input string source, input item_t got);
        item_t want;

        if (expected_items.size() == 0) begin
            $display("ERROR: cycle %0d: unexpected %s", cycle, source);
            errors++;
            return;
        end

        want = expected_items.pop_front();
        items_checked++;

        if ((got.kind !== want.kind) || (got.stream !== want.stream) || (got.frame !== want.frame) ||
            (got.frame_type !== want.frame_type) || (got.qp !== want.qp) || (got.value !== want.value) ||
            (got.blocks !== want.blocks) || (got.aborted !== want.aborted) || (got.slot !== want.slot) ||
            (got.addr !== want.addr)) begin
            $display("ERROR: cycle %0d: %s kind %0d stream %0d frame %0d type %0d qp %0d value %0d blocks %0d aborted %0d slot %0d addr %h",
                     cycle, source, got.kind, got.stream, got.frame, got.frame_type, got.qp, got.value,
                     got.blocks, got.aborted, got.slot, got.addr);
            $display("       expected kind %0d stream %0d frame %0d type %0d qp %0d value %0d blocks %0d aborted %0d slot %0d addr %h",
                     want.kind, want.stream, want.frame, want.frame_type, want.qp, want.value,
                     want.blocks, want.aborted, want.slot, want.addr);
            errors++;
        end

        if ((source == "back-end entry") &&
            ((default_slope !== want.slope) || (default_intercept !== want.intercept) ||
             (default_qp !== want.default_qp) || (denom_min !== want.denom) || (drain !== want.drain))) begin
            $display("ERROR: cycle %0d: register values at a back-end entry differ from stream order", cycle);
            errors++;
        end
    endfunction

    always @(posedge clk_backend) begin
        int step;

        if (rst_core) begin
            backend_busy  <= 1'b0;
            busy_lag      <= 1'b0;
            count_retired <= 3'd0;
            count_late    <= 1'b0;
            retired_left  <= 0;
            late_due      <= 1'b0;
        end else begin
            busy_lag      <= backend_busy;
            count_retired <= 3'd0;
            count_late    <= 1'b0;

            if (valid_clear) begin
                valid_clears_seen <= valid_clears_seen + 1;
            end

            if (ev_valid && ev_ready) begin
                item_t got;
                got            = '{kind: ITEM_FRAME_END, default: '0};
                got.kind       = item_kind_t'(ev_kind);
                got.stream     = ev_stream;
                got.frame      = (ev_kind == 2'd2) ? 16'd0 : ev_frame;
                got.frame_type = ev_type;
                got.qp         = ev_qp;
                got.value      = (ev_kind == 2'd2) ? 32'd0 : ev_value;
                got.blocks     = ev_blocks;
                got.aborted    = ev_aborted;
                got.slot       = ev_slot;
                check_item("back-end entry", got);

                backend_busy <= 1'b1;
                busy_left    <= draw(busy_low, busy_high);
                retired_left <= ((ev_kind == 2'd0) && !ev_aborted) ? retired_at(ev_frame) : 0;
                retire_phase <= 0;
                late_due     <= (ev_kind == 2'd1) && ev_value[0];
            end else if (backend_busy) begin
                step          = (RETIRE_PATTERN[retire_phase] < retired_left) ? RETIRE_PATTERN[retire_phase] : retired_left;
                count_retired <= 3'(step);
                retired_left  <= retired_left - step;
                retire_phase  <= (retire_phase + 1) % 8;

                // Busy until the last retired frame is given
                if ((busy_left <= 1) && (retired_left == step)) begin
                    backend_busy <= 1'b0;
                    count_late   <= late_due;
                    late_due     <= 1'b0;
                end else if (busy_left > 1) begin
                    busy_left <= busy_left - 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output stand-in
    // ------------------------------------------------------------------------

    logic [31:0] read_head;
    logic        read_started = 1'b0;

    always @(posedge clk_output) begin
        if (rst_core) begin
            crec_ready   <= 1'b0;
            read_started <= 1'b0;
        end else begin
            crec_ready <= (draw(0, 2) != 0);

            if (crec_valid && crec_ready) begin
                if (crec_class !== 2'd2) begin
                    $display("ERROR: cycle %0d: read record of class %0d", cycle, crec_class);
                    errors++;
                end

                if (!read_started) begin
                    read_head    <= crec_data;
                    read_started <= 1'b1;

                    if (crec_last || (crec_data[31:28] !== 4'h2) || (crec_data[27:8] !== 20'd0)) begin
                        $display("ERROR: cycle %0d: read record head %h last %0d", cycle, crec_data, crec_last);
                        errors++;
                    end
                end else begin
                    item_t got;
                    got          = '{kind: ITEM_READ, default: '0};
                    got.kind     = ITEM_READ;
                    got.addr     = read_head[7:0];
                    got.value    = crec_data;
                    read_started <= 1'b0;
                    check_item("read record", got);

                    if (!crec_last) begin
                        $display("ERROR: cycle %0d: read record without tlast on its second beat", cycle);
                        errors++;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // BIST stand-in
    // ------------------------------------------------------------------------

    int bist_left = 0;

    always @(posedge clk_bist) begin
        if (rst_core) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 10'd0;
        end else begin
            bist_done <= 1'b0;

            if (bist_start) begin
                if (expected_masks.size() == 0) begin
                    $display("ERROR: cycle %0d: unexpected BIST start", cycle);
                    errors++;
                end else if (bist_mask !== expected_masks.pop_front()) begin
                    $display("ERROR: cycle %0d: BIST mask %h", cycle, bist_mask);
                    errors++;
                end

                if (!pipe_idle || !be_idle || (pipeline.size() != 0) ||
                    (items_checked != items_before_march.pop_front())) begin
                    $display("ERROR: cycle %0d: BIST started with work in flight", cycle);
                    errors++;
                end

                bist_busy <= 1'b1;
                bist_left <= 200;
            end else if (bist_busy) begin
                if (bist_left == 1) begin
                    bist_busy <= 1'b0;
                    bist_done <= 1'b1;
                    bist_fail <= bist_mask & BIST_FAIL_PATTERN;
                end

                bist_left <= bist_left - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Retired counts driven
    // ------------------------------------------------------------------------

    int retired_cycles [8];
    int retired_run     = 0;
    int retired_run_max = 0;

    initial begin
        for (int i = 0; i < 8; i++) begin
            retired_cycles[i] = 0;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core) begin
            retired_cycles[count_retired] <= retired_cycles[count_retired] + 1;

            if (count_retired != 3'd0) begin
                retired_run <= retired_run + 1;

                if (retired_run + 1 > retired_run_max) begin
                    retired_run_max <= retired_run + 1;
                end
            end else begin
                retired_run <= 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Enable checks
    // ------------------------------------------------------------------------

    logic en_intra_before   = 1'b0;
    logic blk_valid_before  = 1'b0;
    int   compute_closed    = 0;
    int   input_closed      = 0;
    int   reset_cycles      = 0;

    always @(posedge clk_core) begin
        en_intra_before   <= en_intra;
        blk_valid_before  <= blk_valid;

        if (!en_intra) begin
            compute_closed <= compute_closed + 1;
        end

        if (!en_input) begin
            input_closed <= input_closed + 1;
        end

        if (rst_core) begin
            reset_cycles <= reset_cycles + 1;

            if ((reset_cycles > 0) && !(en_input && en_intra && en_lanes && en_decide && en_backend && en_output && en_bist)) begin
                $display("ERROR: cycle %0d: a gate enable is low in reset", cycle);
                errors++;
            end
        end else begin
            reset_cycles <= 0;

            if (blk_valid && !blk_valid_before && !en_intra_before) begin
                $display("ERROR: cycle %0d: block offered before the prediction gate was open", cycle);
                errors++;
            end

            if (blk_valid && !en_intra) begin
                $display("ERROR: cycle %0d: block offered with the prediction gate closed", cycle);
                errors++;
            end

            if ((ctx_clear != 2'b00) && !en_decide) begin
                $display("ERROR: cycle %0d: frame cost cleared with the decision gate closed", cycle);
                errors++;
            end

            if ((cmd_ready || fifo_pop || fifo_discard || parser_release) && !en_input) begin
                $display("ERROR: cycle %0d: input work with its gate closed", cycle);
                errors++;
            end

            if ((ev_valid || valid_clear || (count_retired != 3'd0) || count_late) && !en_backend) begin
                $display("ERROR: cycle %0d: back-end work with its gate closed", cycle);
                errors++;
            end

            if (crec_valid && !en_output) begin
                $display("ERROR: cycle %0d: read record with the output gate closed", cycle);
                errors++;
            end

            if ((bist_start || bist_busy || bist_done) && !(en_bist && en_input && en_intra && en_lanes && en_decide && en_backend)) begin
                $display("ERROR: cycle %0d: march with a gate closed", cycle);
                errors++;
            end

            if ((fifo_pop || fifo_discard || cmd_ready || blk_valid) && !(core_link_up && !core_clear)) begin
                if (cmd_ready || fifo_discard || blk_valid) begin
                    $display("ERROR: cycle %0d: crossing used during the reset handshake", cycle);
                    errors++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    task automatic wait_quiet();
        int quiet;
        int waited;
        quiet  = 0;
        waited = 0;

        while (quiet < 30) begin
            @(posedge clk_core);
            waited++;

            if (waited == 20000) begin
                $display("ERROR: cycle %0d: the unit does not come to rest", cycle);
                errors++;
                break;
            end

            if ((cmd_fifo.size() == 0) && (blocks_consumed == blocks_written) && (pipeline.size() == 0) &&
                !ev_valid && be_idle && !crec_valid && !bist_busy && pipe_idle) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    task automatic run(input string name);
        int start_cycle;
        start_cycle = cycle;

        foreach (stream[i]) begin
            model_packet(stream[i]);
        end

        fork
            feed();
        join_none

        while (((stream.size() != 0) || (expected_pops.size() != 0) || (expected_transfers.size() != 0) ||
                (expected_items.size() != 0) || (expected_masks.size() != 0) || (pipeline.size() != 0)) &&
               (cycle - start_cycle < 60000)) begin
            @(posedge clk_core);
        end

        wait_quiet();

        if ((expected_pops.size() != 0) || (expected_transfers.size() != 0) || (expected_items.size() != 0) ||
            (expected_masks.size() != 0)) begin
            $display("ERROR: %s: %0d reads, %0d blocks, %0d entries and %0d marches missing", name,
                     expected_pops.size(), expected_transfers.size(), expected_items.size(), expected_masks.size());
            errors++;
            expected_pops.delete();
            expected_transfers.delete();
            expected_items.delete();
            expected_masks.delete();
        end

        if (valid_clears_seen != expected_valid_clears) begin
            $display("ERROR: %s: %0d valid_clear pulses, expected %0d", name, valid_clears_seen, expected_valid_clears);
            errors++;
        end

        if (releases_seen != expected_releases) begin
            $display("ERROR: %s: %0d parser releases, expected %0d", name, releases_seen, expected_releases);
            errors++;
        end

        // With nothing queued every gate closes
        repeat (5) @(posedge clk_core);

        if (en_input || en_intra || en_lanes || en_decide || en_backend || en_output || en_bist) begin
            $display("ERROR: %s: gates open while idle (%b%b%b%b%b%b%b)", name,
                     en_input, en_intra, en_lanes, en_decide, en_backend, en_output, en_bist);
            errors++;
        end

        $display("%s: done in %0d cycles, %0d errors so far", name, cycle - start_cycle, errors);
    endtask

    initial begin
        int saturated_from;
        int wrong_gaps;

        model_reset();

        repeat (5) @(posedge clk_core);
        rst_core <= 1'b0;
        @(posedge clk_core);

        // Four-state check: handshakes, pulses, register values and enables
        // are known once reset is released
        if ($isunknown({cmd_ready, fifo_pop, fifo_discard, parser_release, blk_valid, blk_ctx, ctx_clear,
                        ev_valid, valid_clear, crec_valid, crec_last, crec_class, bist_start, bist_mask,
                        default_slope, default_intercept, default_qp, denom_min, drain,
                        en_input, en_intra, en_lanes, en_decide, en_backend, en_output, en_bist})) begin
            $display("ERROR: a control output is unknown after reset");
            errors++;
        end

        repeat (2) @(posedge clk_core);
        core_link_up <= 1'b1;
        repeat (3) @(posedge clk_core);

        // Registers, counters and read records
        add_read(8'h00);
        add_read(8'h01);
        add_read(8'h02);
        add_read(8'h10);
        add_read(8'h11);
        add_read(8'h12);
        add_read(8'h13);
        add_write(8'h10, 32'hFF12_3456);
        add_write(8'h11, 32'h0003_FFFF);
        add_write(8'h12, 32'h0000_0033);
        add_write(8'h13, 32'h8000_0001);
        add_write(8'h00, 32'h1234_5678);
        add_write(8'h20, 32'h0000_1FFF);
        add_write(8'h27, 32'h0000_0ABC);
        add_write(8'h3F, 32'hFFFF_E001);
        add_write(8'h40, 32'h0000_0555);
        add_read(8'h00);
        add_read(8'h10);
        add_read(8'h11);
        add_read(8'h12);
        add_read(8'h13);
        add_read(8'h20);
        add_read(8'h27);
        add_read(8'h3F);
        add_read(8'h21);
        // Each unlisted read follows a read of ID, whose value has no zero
        // byte, so a value left over from the read before shows.
        add_read(8'h00);
        add_read(8'h08);
        add_read(8'h00);
        add_read(8'h14);
        add_read(8'h00);
        add_read(8'h40);
        add_read(8'h00);
        add_read(8'hFF);
        add_report(30, 4, 100, 1001);
        add_window_read(4, 4);
        add_read(8'h06);
        add_write(8'h06, 32'd0);
        add_read(8'h06);
        add_drop_notice();
        add_config({4'h0, 60'd0});
        add_config({4'h7, 60'd0});
        add_config({4'hF, 60'd5});
        add_read(8'h03);
        run("registers");

        // RETIRED takes up to four frames a cycle. The frame ends of frames 7,
        // 31 and 71 retire 4, 16 and 36 frames, and the counts near the top
        // land on 65,535 exactly and then stay there.
        add_write(8'h05, 32'd0);
        add_frame_start(10, 7, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_frame_start(10, 31, 1, 20, 1, 1);
        add_blocks(1);
        add_frame_start(10, 71, 2, 20, 1, 1);
        add_blocks(1);
        add_frame_start(10, 72, 3, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_write(8'h05, 32'hFFFF_FFFF);
        add_read(8'h05);
        add_frame_start(10, 65535, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_frame_start(10, 65525, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_frame_start(10, 7, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_frame_start(10, 1, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        run("retired counter up to its limit");

        // A step of four from 65,532 overflows 16 bits, and a write clears
        // the stopped counter
        add_write(8'h05, 32'd0);
        add_frame_start(11, 65535, 0, 20, 1, 1);
        add_blocks(1);
        add_frame_start(11, 65527, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_frame_start(11, 7, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_frame_start(11, 5, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        add_write(8'h05, 32'd0);
        add_read(8'h05);
        add_frame_start(11, 5, 0, 20, 1, 1);
        add_blocks(1);
        add_read(8'h05);
        run("retired counter overflow and clear");

        // Orphans, frames, invalid and aborting frame starts, context waits
        busy_low  = 2;
        busy_high = 40;
        add_blocks(2);
        add_frame_start(3, 7, 1, 22, 3, 2);
        add_blocks(2);
        add_report(20, 9, 5, 2000);
        add_read(8'h01);
        add_frame_start(3, 8, 1, 22, 0, 2);
        add_frame_start(3, 8, 1, 22, 241, 2);
        add_frame_start(3, 8, 1, 22, 3, 0);
        add_frame_start(3, 8, 1, 22, 3, 136);
        add_blocks(4);
        add_read(8'h01);
        add_blocks(1);
        add_read(8'h04);
        add_frame_start(5, 65535, 2, 40, 240, 135);
        add_blocks(3);
        add_frame_start(6, 1, 3, 51, 2, 2);
        add_blocks(2);
        add_read(8'h07);
        add_frame_start(6, 2, 0, 0, 1, 1);
        add_read(8'h05);
        add_read(8'h07);
        add_blocks(3);
        add_read(8'h03);
        add_read(8'h04);
        run("frames");

        // A frame start aborted by the next one at once. Both contexts are
        // free and still hold the costs of earlier frames.
        add_frame_start(8, 3, 0, 5, 2, 2);
        add_frame_start(8, 4, 0, 5, 1, 1);
        add_blocks(1);
        run("empty aborted frame");

        // Tiny frames back to back against a slow back end: every frame start
        // waits for the frame end of two frames before it
        busy_low  = 60;
        busy_high = 100;

        for (int f = 0; f < 6; f++) begin
            add_frame_start(f, 10 + f, f % 4, 10 + f, 1, 1);
            add_blocks(1);
            add_report(12, f, 10 + f, 3000 + f);
        end

        add_write(8'h12, 32'd17);
        add_frame_start(9, 31, 1, 3, 2, 1);
        add_blocks(2);
        add_read(8'h12);
        run("context waits");

        // Saturated input: every gap between blocks is the lane cadence
        busy_low  = 2;
        busy_high = 30;

        for (int f = 0; f < 6; f++) begin
            add_frame_start(f, f, f % 4, 20 + f, 4, 2);
            add_blocks(3);
            add_report(25, f, f, 5000 + f);
            add_blocks(2);
            add_window_read(f, f);
            add_read(8'h05);
            add_blocks(3);
        end

        transfer_gaps.delete();
        run("saturated, cadence 16");

        saturated_from = 2;
        wrong_gaps     = 0;

        for (int i = saturated_from; i < transfer_gaps.size(); i++) begin
            if (transfer_gaps[i] != 16) begin
                wrong_gaps++;
            end
        end

        if (wrong_gaps != 0) begin
            $display("ERROR: %0d of %0d block gaps differ from 16 cycles", wrong_gaps, transfer_gaps.size() - saturated_from);
            errors++;
        end

        cadence = 13;

        for (int f = 0; f < 4; f++) begin
            add_frame_start(f + 8, f, 1, 30, 3, 3);
            add_blocks(4);
            add_report(25, f + 8, f, 7000 + f);
            add_blocks(5);
        end

        transfer_gaps.delete();
        run("saturated, cadence 13");
        wrong_gaps = 0;

        for (int i = saturated_from; i < transfer_gaps.size(); i++) begin
            if (transfer_gaps[i] != 13) begin
                wrong_gaps++;
            end
        end

        if (wrong_gaps != 0) begin
            $display("ERROR: %0d of %0d block gaps differ from 13 cycles", wrong_gaps, transfer_gaps.size() - saturated_from);
            errors++;
        end

        cadence = 16;

        // BIST: rejected while a frame is open, then accepted behind work in
        // flight, and run again without failures
        busy_low  = 40;
        busy_high = 60;
        add_frame_start(1, 1, 0, 20, 2, 1);
        add_blocks(1);
        add_bist(10'h3FF);
        add_read(8'h02);
        add_blocks(1);
        add_report(20, 1, 1, 100);
        add_bist(10'h3FF);
        add_read(8'h02);
        add_read(8'h01);
        add_bist(10'h102);
        add_read(8'h02);
        add_frame_start(1, 2, 0, 20, 1, 1);
        add_blocks(1);
        run("bist");

        // Quarter load: the gates close between blocks. Blocks reach the
        // core late here, so the report waits in the hold for its block and
        // the input gate is open when that block arrives.
        busy_low      = 2;
        busy_high     = 10;
        block_pace    = 64;
        visible_delay = 12;
        add_frame_start(2, 1, 1, 33, 4, 1);
        add_blocks(2);
        add_report(33, 2, 0, 64);
        add_blocks(2);
        compute_closed = 0;
        input_closed   = 0;
        run("quarter load");
        block_pace    = 8;
        visible_delay = 3;

        if ((compute_closed < 100) || (input_closed < 100)) begin
            $display("ERROR: gates hardly closed at quarter load (compute %0d, input %0d cycles)",
                     compute_closed, input_closed);
            errors++;
        end

        // Fabric reset in mid-frame with queued blocks and a queued report
        add_frame_start(7, 70, 2, 11, 5, 2);
        add_blocks(3);
        stream.push_back('{PACKET_STALL, 2'd0, 64'd0});
        add_blocks(2);
        add_report(20, 7, 69, 4000);
        stream.push_back('{PACKET_FAB_RESET, 2'd0, 64'd0});
        add_read(8'h07);
        add_frame_start(7, 71, 2, 11, 2, 1);
        add_blocks(2);
        add_read(8'h01);
        run("fabric reset");

        // Core reset: the link is down until the crossings are clear, and
        // everything returns to its reset value
        @(posedge clk_core);
        rst_core     <= 1'b1;
        core_link_up <= 1'b0;
        cmd_fifo.delete();
        blocks_written  = 0;
        blocks_consumed = 0;
        repeat (6) @(posedge clk_core);
        rst_core <= 1'b0;
        model_reset();
        repeat (3) @(posedge clk_core);
        core_link_up <= 1'b1;
        repeat (3) @(posedge clk_core);
        add_read(8'h02);
        add_read(8'h07);
        add_read(8'h10);
        add_read(8'h13);
        add_read(8'h3F);
        add_frame_start(0, 0, 0, 0, 1, 1);
        add_blocks(1);
        run("core reset");

        $display("cycles with count_retired 1, 2, 3 and 4: %0d %0d %0d %0d, longest run %0d",
                 retired_cycles[1], retired_cycles[2], retired_cycles[3], retired_cycles[4], retired_run_max);

        if ((retired_cycles[1] == 0) || (retired_cycles[2] == 0) || (retired_cycles[3] == 0) ||
            (retired_cycles[4] == 0) || (retired_run_max < 3)) begin
            $display("ERROR: count_retired was not driven with every value from 1 to 4 and in runs");
            errors++;
        end

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end

        $finish;
    end

endmodule
