// ----------------------------------------------------------------------------
// lka_control.sv
// Frame sequencing, back-end queue, registers, clock enables
// ----------------------------------------------------------------------------

module lka_control #(
    parameter int LANES = 4
) (
    input  logic         clk_core,
    input  logic         rst_core,
    input  logic         core_link_up,
    input  logic         core_clear,
    input  logic         core_fab_reset_done,

    // commands and blocks from the input unit
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [1:0]   cmd_kind,
    // Bits 57:56 belong to no field of any command.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]   cmd_stamp,
    input  logic         blk_avail,
    output logic         fifo_pop,
    output logic         fifo_discard,
    output logic         parser_release,

    // blocks to prediction
    output logic         blk_valid,
    input  logic         blk_ready,
    output logic         blk_ctx,
    output logic [7:0]   blk_x,
    output logic [7:0]   blk_y,
    output logic [7:0]   blk_width,
    output logic         blk_last,
    output logic [5:0]   blk_qp,

    // decision
    input  logic         blk_done,
    input  logic         blk_done_ctx,
    input  logic [31:0]  frame_cost0,
    input  logic [31:0]  frame_cost1,
    output logic [1:0]   ctx_clear,
    input  logic         pipe_idle,
    input  logic         lane_work_due,
    input  logic         lanes_busy,
    input  logic         decide_busy,
    input  logic         intra_busy,
    input  logic         decide_events_due,
    input  logic         mode_valid,

    // back-end entries
    output logic         ev_valid,
    input  logic         ev_ready,
    output logic [1:0]   ev_kind,
    output logic [4:0]   ev_stream,
    output logic [15:0]  ev_frame,
    output logic [1:0]   ev_type,
    output logic [5:0]   ev_qp,
    output logic [31:0]  ev_value,
    output logic [14:0]  ev_blocks,
    output logic         ev_aborted,
    output logic [4:0]   ev_slot,
    input  logic         be_idle,
    input  logic [2:0]   count_retired,
    input  logic         count_late,

    // register values
    output logic [23:0]  default_slope,
    output logic [17:0]  default_intercept,
    output logic [5:0]   default_qp,
    output logic [31:0]  denom_min,
    output logic [415:0] drain,
    output logic         valid_clear,

    // register read records
    output logic         crec_valid,
    input  logic         crec_ready,
    output logic [31:0]  crec_data,
    output logic [1:0]   crec_class,
    output logic         crec_last,
    input  logic         rec_pending,

    // memory BIST
    output logic         bist_start,
    output logic [9:0]   bist_mask,
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic [9:0]   bist_fail,

    // root clock gate enables
    output logic         en_input,
    output logic         en_intra,
    output logic         en_lanes,
    output logic         en_decide,
    output logic         en_backend,
    output logic         en_output,
    output logic         en_bist
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    // Eight entries hold a frame end that waits for the pipeline, with the
    // reports and reads of the next frame behind it, while a refit runs.
    localparam int         QUEUE_DEPTH = 8;
    localparam logic [3:0] QUEUE_FULL  = 4'd8;

    // After a pop the block FIFO is left alone until the input unit has read
    // the block's eight rows, and after a discard until blk_avail has
    // followed the read pointer.
    localparam logic [3:0] POP_SPACING     = 4'd9;
    localparam logic [3:0] DISCARD_SPACING = 4'd2;

    localparam logic [7:0] WIDTH_MAX  = 8'd240;
    localparam logic [7:0] HEIGHT_MAX = 8'd135;

    // ID: the block's code and release in the upper three bytes, and the
    // revision in the low byte, which comes from revision cells (below)
    localparam logic [23:0] ID_CODE     = 24'h4C4B_41;
    localparam logic [7:0]  REVISION    = 8'h01;
    localparam logic [3:0]  LANES_FIELD = 4'(LANES);

    // command kinds
    localparam logic [1:0] KIND_CONFIG = 2'd1;
    localparam logic [1:0] KIND_REPORT = 2'd2;

    // configuration commands
    localparam logic [3:0] CMD_WRITE       = 4'h1;
    localparam logic [3:0] CMD_READ        = 4'h2;
    localparam logic [3:0] CMD_FRAME_START = 4'h3;
    localparam logic [3:0] CMD_BIST_START  = 4'h4;
    localparam logic [3:0] CMD_WINDOW_READ = 4'h5;

    // queue entries
    localparam logic [2:0] ENTRY_FRAME_END   = 3'd0;
    localparam logic [2:0] ENTRY_REPORT      = 3'd1;
    localparam logic [2:0] ENTRY_WINDOW_READ = 3'd2;
    localparam logic [2:0] ENTRY_READ        = 3'd3;
    localparam logic [2:0] ENTRY_WRITE       = 3'd4;
    localparam logic [2:0] ENTRY_DROPPED     = 3'd5;
    localparam logic [2:0] ENTRY_ORPHAN      = 3'd6;
    localparam logic [2:0] ENTRY_BIST_REJECT = 3'd7;

    // back-end kinds
    localparam logic [1:0] EV_FRAME_END   = 2'd0;
    localparam logic [1:0] EV_REPORT      = 2'd1;
    localparam logic [1:0] EV_WINDOW_READ = 2'd2;

    // register addresses
    localparam logic [7:0] ADDR_ID                = 8'h00;
    localparam logic [7:0] ADDR_STATUS            = 8'h01;
    localparam logic [7:0] ADDR_BIST_STATUS       = 8'h02;
    localparam logic [7:0] ADDR_COUNTERS          = 8'h03;
    localparam logic [7:0] ADDR_DEFAULT_SLOPE     = 8'h10;
    localparam logic [7:0] ADDR_DEFAULT_INTERCEPT = 8'h11;
    localparam logic [7:0] ADDR_DEFAULT_QP        = 8'h12;
    localparam logic [7:0] ADDR_DENOM_MIN         = 8'h13;
    localparam logic [2:0] ADDR_DRAIN_PAGE        = 3'b001;

    localparam logic [14:0] BIST_REJECTED = 15'h4000;

    // counters, in address order from 0x03
    localparam int COUNT_DROPPED = 0;
    localparam int COUNT_ORPHAN  = 1;
    localparam int COUNT_RETIRED = 2;
    localparam int COUNT_LATE    = 3;
    localparam int COUNT_ABORTED = 4;
    localparam int COUNTERS      = 5;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    // Command fields without kind and stamp, laid out as cmd_data minus 57:56
    typedef struct packed {
        logic [5:0]  top;
        logic [7:0]  sel;
        logic [15:0] mid;
        logic [31:0] low;
    } payload_t;

    typedef struct packed {
        logic [2:0] kind;
        payload_t   payload;
    } entry_t;

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_DRAIN,
        BIST_OPEN,
        BIST_START,
        BIST_RUN
    } bist_state_t;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_PICK,
        READ_HEAD,
        READ_DATA
    } read_state_t;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic        link_ok;

    logic        hold_valid;
    logic [1:0]  hold_kind;
    logic [7:0]  hold_stamp;
    payload_t    hold;
    logic        hold_due;
    logic [3:0]  hold_code;
    logic        hold_is_config;
    logic        hold_is_report;
    logic [7:0]  start_width;
    logic [7:0]  start_height;
    logic [14:0] start_blocks;
    logic        start_in_range;
    logic        start_opens;
    logic        start_due;
    logic        is_bist_start;

    logic [7:0]  blocks_read;
    logic        front_free;
    logic        apply;
    logic        apply_open;
    logic        apply_bist;
    logic        bist_reject;
    logic        bist_accept;
    logic        command_pushes;
    entry_t      command_entry;

    logic [3:0]  spacing;
    logic        ahead_clear;
    logic        read_free;
    logic        offer;
    logic        discard;
    logic        blk_valid_q;
    logic        transfer;

    logic        abort_pending;
    logic        abort_now;

    logic        frame_open;
    logic        open_ctx;
    logic        next_ctx;
    logic [7:0]  pos_x;
    logic [7:0]  pos_y;
    logic [7:0]  last_x;
    logic [7:0]  last_y;
    logic [7:0]  open_width;
    logic [5:0]  open_qp;
    logic [1:0]  ctx_busy;
    logic [4:0]  ctx_stream [2];
    logic [15:0] ctx_frame  [2];
    logic [1:0]  ctx_type   [2];
    logic [14:0] ctx_blocks [2];
    logic [5:0]  flight     [2];
    logic [1:0]  flight_up;
    logic [1:0]  flight_down;
    logic [1:0]  flight_was_zero;
    logic [1:0]  drained;
    logic        flight_any;

    entry_t      queue_mem [QUEUE_DEPTH];
    logic [2:0]  queue_head;
    logic [2:0]  queue_tail;
    logic [3:0]  queue_count;
    logic        queue_full;
    logic        push;
    entry_t      push_entry;
    entry_t      head;
    logic        head_valid;
    logic        head_ctx;
    logic        head_aborted;
    logic        exec_ready;
    logic        exec;
    logic        exec_frame_end;
    logic        exec_to_backend;
    logic        write_now;
    logic [1:0]  settle;
    logic        backend_quiet;

    read_state_t read_state;
    logic        read_busy;
    logic [7:0]  read_addr;
    logic        read_frame_open;
    logic [31:0] read_value;

    logic [12:0] drain_q [32];
    logic [15:0] counter [COUNTERS];
    logic [2:0]  counter_step [COUNTERS];
    logic [14:0] bist_status;

    bist_state_t bist_state;
    logic        bist_active;
    logic        all_idle;
    logic        march_end;

    // ------------------------------------------------------------------------
    // Command hold
    // ------------------------------------------------------------------------

    // Nothing crosses from the input unit while the reset handshake runs
    assign link_ok = core_link_up & ~core_clear;

    assign cmd_ready = (~hold_valid | apply) & link_ok & en_input;

    always_ff @(posedge clk_core) begin
        if (rst_core || core_clear) begin
            hold_valid <= 1'b0;
        end else if (cmd_ready) begin
            hold_valid <= cmd_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        if (cmd_ready && cmd_valid) begin
            hold_kind  <= cmd_kind;
            hold_stamp <= cmd_stamp;
            hold       <= {cmd_data[63:58], cmd_data[55:0]};
        end
    end

    // Decode
    assign hold_due       = hold_valid & (hold_stamp == blocks_read);
    assign hold_code      = hold.top[5:2];
    assign hold_is_config = (hold_kind == KIND_CONFIG);
    assign hold_is_report = (hold_kind == KIND_REPORT);
    assign is_bist_start  = hold_is_config & (hold_code == CMD_BIST_START);

    assign start_width    = hold.low[23:16];
    assign start_height   = hold.low[15:8];
    assign start_blocks   = 15'(start_width) * 15'(start_height);
    assign start_in_range = (start_width != 8'd0) & (start_width <= WIDTH_MAX) &
                            (start_height != 8'd0) & (start_height <= HEIGHT_MAX);
    assign start_opens    = hold_is_config & (hold_code == CMD_FRAME_START) & start_in_range;
    assign start_due      = hold_due & start_opens;

    // ------------------------------------------------------------------------
    // Command application
    // ------------------------------------------------------------------------

    // A command waits while a block is offered, so that a block transfer and
    // a command never push into the queue in the same cycle.
    assign front_free = link_ok & en_input & (bist_state == BIST_IDLE) &
                        ~abort_pending & ~core_fab_reset_done & ~blk_valid_q & ~queue_full;

    // A new frame always takes the context that the latest frame did not use
    assign next_ctx = ~open_ctx;

    assign apply       = hold_due & front_free & ~(start_opens & ctx_busy[next_ctx]);
    assign apply_open  = apply & start_opens;
    assign apply_bist  = apply & is_bist_start;
    assign bist_reject = apply_bist & frame_open;
    assign bist_accept = apply_bist & ~frame_open;

    assign command_pushes = apply & ~(apply_open & ~frame_open) & ~bist_accept;

    // Queue entry of the held command
    always_comb begin
        command_entry.payload = hold;
        command_entry.kind    = ENTRY_DROPPED;

        if (hold_is_report) begin
            command_entry.kind = ENTRY_REPORT;
        end else if (hold_is_config) begin
            case (hold_code)
                CMD_WRITE: begin
                    command_entry.kind = ENTRY_WRITE;
                end
                CMD_READ: begin
                    command_entry.kind        = ENTRY_READ;
                    command_entry.payload.low = {31'd0, frame_open};
                end
                CMD_FRAME_START: begin
                    if (start_in_range) begin
                        command_entry.kind        = ENTRY_FRAME_END;
                        command_entry.payload.sel = {6'd0, 1'b1, open_ctx};
                    end
                end
                CMD_BIST_START: begin
                    command_entry.kind = ENTRY_BIST_REJECT;
                end
                CMD_WINDOW_READ: begin
                    command_entry.kind = ENTRY_WINDOW_READ;
                end
                default: begin
                    command_entry.kind = ENTRY_DROPPED;
                end
            endcase
        end
    end

    // Blocks read from the block FIFO, the base of the stamps
    always_ff @(posedge clk_core) begin
        if (rst_core || core_clear) begin
            blocks_read <= 8'd0;
        end else if (transfer || discard) begin
            blocks_read <= blocks_read + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Block reads
    // ------------------------------------------------------------------------

    // The next block may be read only when no command is due before it. An
    // empty hold with cmd_valid high is not yet known, so it counts as due.
    assign ahead_clear = hold_valid ? (hold_stamp != blocks_read) : ~cmd_valid;

    assign read_free = link_ok & en_input & (bist_state == BIST_IDLE) & ~abort_pending &
                       ~core_fab_reset_done & ~queue_full & ahead_clear & blk_avail &
                       (spacing == 4'd0) & ~blk_valid_q;

    assign offer   = read_free & frame_open & en_intra;
    assign discard = read_free & ~frame_open;

    assign blk_valid = blk_valid_q & link_ok;
    assign transfer  = blk_valid & blk_ready;

    always_ff @(posedge clk_core) begin
        if (rst_core || !link_ok || transfer) begin
            blk_valid_q <= 1'b0;
        end else if (offer) begin
            blk_valid_q <= 1'b1;
        end
    end

    // The pop leaves in the cycle of the transfer, while the link is known to
    // be up. Registered, it could meet a clear that has just begun, and the
    // block already handed to prediction would never be read.
    assign fifo_pop     = transfer;
    assign fifo_discard = discard;

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            spacing <= 4'd0;
        end else if (transfer) begin
            spacing <= POP_SPACING;
        end else if (discard) begin
            spacing <= DISCARD_SPACING;
        end else if (spacing != 4'd0) begin
            spacing <= spacing - 4'd1;
        end
    end

    // Block fields
    assign blk_ctx   = open_ctx;
    assign blk_x     = pos_x;
    assign blk_y     = pos_y;
    assign blk_width = open_width;
    assign blk_qp    = open_qp;
    assign blk_last  = (pos_x == last_x) & (pos_y == last_y);

    // ------------------------------------------------------------------------
    // Open frame
    // ------------------------------------------------------------------------

    // A fabric reset closes the open frame as aborted once the handshake is
    // done, ahead of any packet of the new stream.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            abort_pending <= 1'b0;
        end else if (core_fab_reset_done) begin
            abort_pending <= 1'b1;
        end else if (abort_now) begin
            abort_pending <= 1'b0;
        end
    end

    assign abort_now = abort_pending & ~blk_valid_q & ~queue_full;

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            frame_open <= 1'b0;
            open_ctx   <= 1'b1;
        end else if (apply_open) begin
            frame_open <= 1'b1;
            open_ctx   <= next_ctx;
        end else if ((transfer && blk_last) || abort_now) begin
            frame_open <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (apply_open) begin
            pos_x      <= 8'd0;
            pos_y      <= 8'd0;
            last_x     <= start_width - 8'd1;
            last_y     <= start_height - 8'd1;
            open_width <= start_width;
            open_qp    <= hold.low[29:24];
        end else if (transfer) begin
            if (pos_x == last_x) begin
                pos_x <= 8'd0;
                pos_y <= pos_y + 8'd1;
            end else begin
                pos_x <= pos_x + 8'd1;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            ctx_clear <= 2'b00;
        end else begin
            ctx_clear <= {apply_open & next_ctx, apply_open & ~next_ctx};
        end
    end

    // ------------------------------------------------------------------------
    // Frame contexts
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (apply_open) begin
            ctx_stream[next_ctx] <= hold.sel[4:0];
            ctx_frame[next_ctx]  <= hold.mid;
            ctx_type[next_ctx]   <= hold.low[31:30];
            ctx_blocks[next_ctx] <= start_blocks;
        end
    end

    // A context is busy from its frame start until its frame end is executed
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            ctx_busy <= 2'b00;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (apply_open && (next_ctx == 1'(c))) begin
                    ctx_busy[c] <= 1'b1;
                end else if (exec_frame_end && (head_ctx == 1'(c))) begin
                    ctx_busy[c] <= 1'b0;
                end
            end
        end
    end

    // Blocks between transfer and decision. A frame end waits for a second
    // cycle at zero and without ctx_clear, so that frame_cost has taken the
    // last block and the clear.
    assign flight_up   = {transfer & open_ctx, transfer & ~open_ctx};
    assign flight_down = {blk_done & blk_done_ctx, blk_done & ~blk_done_ctx};

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            flight[0]       <= 6'd0;
            flight[1]       <= 6'd0;
            flight_was_zero <= 2'b11;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (flight_up[c] && !flight_down[c]) begin
                    flight[c] <= flight[c] + 6'd1;
                end else if (flight_down[c] && !flight_up[c]) begin
                    flight[c] <= flight[c] - 6'd1;
                end

                flight_was_zero[c] <= (flight[c] == 6'd0) & ~ctx_clear[c];
            end
        end
    end

    assign drained[0] = (flight[0] == 6'd0) & flight_was_zero[0];
    assign drained[1] = (flight[1] == 6'd0) & flight_was_zero[1];
    assign flight_any = (flight[0] != 6'd0) | (flight[1] != 6'd0);

    // ------------------------------------------------------------------------
    // Back-end queue
    // ------------------------------------------------------------------------

    // Every source pushes at most one entry, and the sources exclude each other
    always_comb begin
        push       = 1'b0;
        push_entry = command_entry;

        if (abort_now) begin
            push       = frame_open;
            push_entry = '{kind: ENTRY_FRAME_END, payload: '{top: 6'd0, sel: {6'd0, 1'b1, open_ctx}, mid: 16'd0, low: 32'd0}};
        end else if (command_pushes) begin
            push       = 1'b1;
            push_entry = command_entry;
        end else if (transfer && blk_last) begin
            push       = 1'b1;
            push_entry = '{kind: ENTRY_FRAME_END, payload: '{top: 6'd0, sel: {6'd0, 1'b0, open_ctx}, mid: 16'd0, low: 32'd0}};
        end else if (discard) begin
            push       = 1'b1;
            push_entry = '{kind: ENTRY_ORPHAN, payload: '{top: 6'd0, sel: 8'd0, mid: 16'd0, low: 32'd0}};
        end
    end

    always_ff @(posedge clk_core) begin
        if (push) begin
            queue_mem[queue_tail] <= push_entry;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 3'd1;
            end

            if (exec) begin
                queue_head <= queue_head + 3'd1;
            end

            if (push && !exec) begin
                queue_count <= queue_count + 4'd1;
            end else if (exec && !push) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    assign queue_full = (queue_count == QUEUE_FULL);
    assign head_valid = (queue_count != 4'd0);
    assign head       = queue_mem[queue_head];

    // ------------------------------------------------------------------------
    // Entry execution
    // ------------------------------------------------------------------------

    // be_idle is trusted from the third cycle after a back-end handshake
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            settle <= 2'd0;
        end else if (ev_valid && ev_ready) begin
            settle <= 2'd2;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    assign backend_quiet = ~ev_valid & be_idle & (settle == 2'd0);
    assign read_busy     = (read_state != READ_IDLE);
    assign head_ctx      = head.payload.sel[0];
    assign head_aborted  = head.payload.sel[1];

    // Each entry completes with its record before the next one begins.
    // Counter entries only wait for the entries ahead of them.
    always_comb begin
        case (head.kind)
            ENTRY_FRAME_END: begin
                exec_ready = ~ev_valid & ~read_busy & drained[head_ctx];
            end
            ENTRY_REPORT, ENTRY_WINDOW_READ: begin
                exec_ready = ~ev_valid & ~read_busy;
            end
            ENTRY_READ, ENTRY_WRITE: begin
                exec_ready = backend_quiet & ~read_busy;
            end
            default: begin
                exec_ready = 1'b1;
            end
        endcase
    end

    assign exec            = head_valid & exec_ready;
    assign exec_frame_end  = exec & (head.kind == ENTRY_FRAME_END);
    assign exec_to_backend = exec & ((head.kind == ENTRY_FRAME_END) |
                                     (head.kind == ENTRY_REPORT) |
                                     (head.kind == ENTRY_WINDOW_READ));
    assign write_now       = exec & (head.kind == ENTRY_WRITE);

    // Back-end entry
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            ev_valid <= 1'b0;
        end else if (exec_to_backend) begin
            ev_valid <= 1'b1;
        end else if (ev_ready) begin
            ev_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (exec_to_backend) begin
            ev_kind    <= EV_FRAME_END;
            ev_stream  <= head.payload.sel[4:0];
            ev_frame   <= head.payload.mid;
            ev_type    <= 2'd0;
            ev_qp      <= 6'd0;
            ev_value   <= head.payload.low;
            ev_blocks  <= 15'd0;
            ev_aborted <= 1'b0;
            ev_slot    <= 5'd0;

            case (head.kind)
                ENTRY_REPORT: begin
                    ev_kind <= EV_REPORT;
                    ev_qp   <= head.payload.top;
                end
                ENTRY_WINDOW_READ: begin
                    ev_kind <= EV_WINDOW_READ;
                    ev_slot <= head.payload.mid[4:0];
                end
                default: begin
                    ev_stream  <= ctx_stream[head_ctx];
                    ev_frame   <= ctx_frame[head_ctx];
                    ev_type    <= ctx_type[head_ctx];
                    ev_value   <= head_ctx ? frame_cost1 : frame_cost0;
                    ev_blocks  <= ctx_blocks[head_ctx];
                    ev_aborted <= head_aborted;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            default_slope     <= 24'h000100;
            default_intercept <= 18'd0;
            default_qp        <= 6'd26;
            denom_min         <= 32'd256;
        end else if (write_now) begin
            case (head.payload.sel)
                ADDR_DEFAULT_SLOPE: begin
                    default_slope <= head.payload.low[23:0];
                end
                ADDR_DEFAULT_INTERCEPT: begin
                    default_intercept <= head.payload.low[17:0];
                end
                ADDR_DEFAULT_QP: begin
                    default_qp <= head.payload.low[5:0];
                end
                ADDR_DENOM_MIN: begin
                    denom_min <= head.payload.low;
                end
                default: begin
                end
            endcase
        end
    end

    for (genvar s = 0; s < 32; s++) begin : gen_drain
        always_ff @(posedge clk_core) begin
            if (rst_core) begin
                drain_q[s] <= 13'd0;
            end else if (write_now && (head.payload.sel == {ADDR_DRAIN_PAGE, 5'(s)})) begin
                drain_q[s] <= head.payload.low[12:0];
            end
        end

        assign drain[13*s +: 13] = drain_q[s];
    end

    // Counters stop at 65,535, and any write clears them. RETIRED can take
    // up to four frames in one cycle, when a frame end passes stale slots.
    assign counter_step[COUNT_DROPPED] = {2'b0, exec & (head.kind == ENTRY_DROPPED)};
    assign counter_step[COUNT_ORPHAN]  = {2'b0, exec & (head.kind == ENTRY_ORPHAN)};
    assign counter_step[COUNT_RETIRED] = count_retired;
    assign counter_step[COUNT_LATE]    = {2'b0, count_late};
    assign counter_step[COUNT_ABORTED] = {2'b0, exec_frame_end & head_aborted};

    for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
        logic [16:0] counter_sum;

        assign counter_sum = {1'b0, counter[i]} + 17'(counter_step[i]);

        always_ff @(posedge clk_core) begin
            if (rst_core) begin
                counter[i] <= 16'd0;
            end else if (write_now && (head.payload.sel == ADDR_COUNTERS + 8'(i))) begin
                counter[i] <= 16'd0;
            end else if (counter_step[i] != '0) begin
                counter[i] <= counter_sum[16] ? 16'hFFFF : counter_sum[15:0];
            end
        end
    end

    // BIST_STATUS: 14 rejected, 13 done, 12 passed, 9:0 failing macros
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            bist_status <= 15'd0;
        end else if (exec && (head.kind == ENTRY_BIST_REJECT)) begin
            bist_status <= BIST_REJECTED;
        end else if (bist_state == BIST_OPEN) begin
            bist_status <= 15'd0;
        end else if (march_end) begin
            bist_status <= {2'b01, ~|bist_fail, 2'b00, bist_fail};
        end
    end

    // ------------------------------------------------------------------------
    // Revision cells
    // ------------------------------------------------------------------------

    // Each bit of the revision is the output of a tie cell, and a tie cell of
    // the other value stands beside it with its output open. Both are kept
    // through synthesis and layout, so that a change of the metal layers
    // alone, which moves the bit's net from one cell to the other, sets any
    // revision without new base layers. tie[0] is the low cell's output and
    // tie[1] the high cell's; the bit reads the one that REVISION names.
    logic [7:0] revision;

    for (genvar b = 0; b < 8; b++) begin : gen_revision
        // the cell that the bit does not read has no load
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0] tie;
        /* verilator lint_on UNUSEDSIGNAL */

        TIELOx1_ASAP7_75t_R u_tie0 (.L(tie[0]));
        TIEHIx1_ASAP7_75t_R u_tie1 (.H(tie[1]));

        assign revision[b] = tie[REVISION[b]];
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            read_state <= READ_IDLE;
            crec_valid <= 1'b0;
            crec_last  <= 1'b0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (exec && (head.kind == ENTRY_READ)) begin
                        read_state <= READ_PICK;
                    end
                end
                READ_PICK: begin
                    read_state <= READ_HEAD;
                    crec_valid <= 1'b1;
                end
                READ_HEAD: begin
                    if (crec_ready) begin
                        read_state <= READ_DATA;
                        crec_last  <= 1'b1;
                    end
                end
                default: begin
                    if (crec_ready) begin
                        read_state <= READ_IDLE;
                        crec_valid <= 1'b0;
                        crec_last  <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (exec && (head.kind == ENTRY_READ)) begin
            read_addr       <= head.payload.sel;
            read_frame_open <= head.payload.low[0];
        end
    end

    // The value is taken in the pick cycle
    always_ff @(posedge clk_core) begin
        if (read_state == READ_PICK) begin
            case (read_addr)
                ADDR_ID: begin
                    read_value <= {ID_CODE, revision};
                end
                ADDR_STATUS: begin
                    read_value <= {20'd0, LANES_FIELD, 6'd0, bist_active, read_frame_open};
                end
                ADDR_BIST_STATUS: begin
                    read_value <= {17'd0, bist_status};
                end
                ADDR_COUNTERS + 8'd0: begin
                    read_value <= {16'd0, counter[0]};
                end
                ADDR_COUNTERS + 8'd1: begin
                    read_value <= {16'd0, counter[1]};
                end
                ADDR_COUNTERS + 8'd2: begin
                    read_value <= {16'd0, counter[2]};
                end
                ADDR_COUNTERS + 8'd3: begin
                    read_value <= {16'd0, counter[3]};
                end
                ADDR_COUNTERS + 8'd4: begin
                    read_value <= {16'd0, counter[4]};
                end
                ADDR_DEFAULT_SLOPE: begin
                    read_value <= {8'd0, default_slope};
                end
                ADDR_DEFAULT_INTERCEPT: begin
                    read_value <= {14'd0, default_intercept};
                end
                ADDR_DEFAULT_QP: begin
                    read_value <= {26'd0, default_qp};
                end
                ADDR_DENOM_MIN: begin
                    read_value <= denom_min;
                end
                default: begin
                    if (read_addr[7:5] == ADDR_DRAIN_PAGE) begin
                        read_value <= {19'd0, drain_q[read_addr[4:0]]};
                    end else begin
                        read_value <= 32'd0;
                    end
                end
            endcase
        end
    end

    assign crec_data  = crec_last ? read_value : {4'h2, 20'd0, read_addr};
    assign crec_class = 2'd2;

    // ------------------------------------------------------------------------
    // BIST sequence
    // ------------------------------------------------------------------------

    // The parser holds every packet behind an accepted start, so the queue
    // and the pipeline only drain.
    assign all_idle = (queue_count == 4'd0) & backend_quiet & ~read_busy & pipe_idle &
                      ~flight_any & ~blk_valid_q & (spacing == 4'd0) & ~fifo_pop & ~fifo_discard;

    assign march_end   = (bist_state == BIST_RUN) & bist_done;
    assign bist_active = (bist_state == BIST_OPEN) | (bist_state == BIST_START) | (bist_state == BIST_RUN);

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            bist_state <= BIST_IDLE;
        end else begin
            case (bist_state)
                BIST_IDLE: begin
                    if (bist_accept) begin
                        bist_state <= BIST_DRAIN;
                    end
                end
                BIST_DRAIN: begin
                    if (all_idle) begin
                        bist_state <= BIST_OPEN;
                    end
                end
                BIST_OPEN: begin
                    bist_state <= BIST_START;
                end
                BIST_START: begin
                    bist_state <= BIST_RUN;
                end
                default: begin
                    if (bist_done) begin
                        bist_state <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            bist_mask <= 10'd0;
        end else if (bist_accept) begin
            bist_mask <= hold.low[9:0];
        end
    end

    // Gates open during BIST_OPEN, so the start reaches a clocked engine
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            bist_start     <= 1'b0;
            valid_clear    <= 1'b0;
            parser_release <= 1'b0;
        end else begin
            bist_start     <= (bist_state == BIST_OPEN);
            valid_clear    <= march_end;
            parser_release <= bist_reject | march_end;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate enables
    // ------------------------------------------------------------------------

    // Each enable is set one cycle ahead of the work it covers. Reset sets
    // them all, so every gated flop sees the reset. All gates stay open
    // through a march, including the cycle of valid_clear. Prediction's gate
    // opens for an offered block and stays open while the unit has work of
    // its own, and in the cycle before decision gives final modes or ends a
    // block, so an entry waiting for its modes needs no clock. The lanes' gate
    // opens on neighbors being built, which comes at least one cycle before
    // a load, and closes once the last result has left the lanes. Decision
    // opens with them, for the descriptor that follows a load and the
    // results, and stays open while it holds a block or a record, and for a
    // frame start, whose context clear follows apply_open by a cycle.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            en_input   <= 1'b1;
            en_intra   <= 1'b1;
            en_lanes   <= 1'b1;
            en_decide  <= 1'b1;
            en_backend <= 1'b1;
            en_output  <= 1'b1;
            en_bist    <= 1'b1;
        end else begin
            en_input   <= bist_active | blk_avail | cmd_valid | hold_valid | blk_valid_q |
                          (spacing != 4'd0) | fifo_pop | fifo_discard | ~pipe_idle;
            en_intra   <= bist_active | (frame_open & blk_avail) | start_due | offer | blk_valid_q |
                          intra_busy | decide_events_due | mode_valid | blk_done;
            en_lanes   <= bist_active | lane_work_due | lanes_busy;
            en_decide  <= bist_active | lane_work_due | lanes_busy | decide_busy | apply_open;
            en_backend <= bist_active | head_valid | ev_valid | ~be_idle | (settle != 2'd0);
            en_output  <= rec_pending | flight_any | ~pipe_idle | ev_valid | ~be_idle |
                          (settle != 2'd0) | read_busy;
            en_bist    <= bist_active | bist_busy | bist_done;
        end
    end

endmodule
