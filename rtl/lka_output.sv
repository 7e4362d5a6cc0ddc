// ----------------------------------------------------------------------------
// lka_output.sv
// Output unit: record arbiter, record FIFO and m_axis
// ----------------------------------------------------------------------------

module lka_output (
    // core side
    input  logic        clk_core,
    input  logic        clk,
    input  logic        rst_core,
    input  logic        core_link_up,
    input  logic        core_clear,
    input  logic        brec_valid,
    output logic        brec_ready,
    input  logic [31:0] brec_data,
    input  logic        prec_valid,
    output logic        prec_ready,
    input  logic [31:0] prec_data,
    input  logic [1:0]  prec_class,
    input  logic        prec_last,
    input  logic        crec_valid,
    output logic        crec_ready,
    input  logic [31:0] crec_data,
    input  logic [1:0]  crec_class,
    input  logic        crec_last,
    output logic        rec_pending,

    // fabric side
    input  logic        clk_fab,
    input  logic        rst_fab,
    input  logic        fab_link_up,
    input  logic        fab_clear,
    input  logic        fab_core_reset_done,
    input  logic        fab_frame_valid,
    input  logic [4:0]  fab_frame_stream,
    input  logic [15:0] fab_frame_number,
    input  logic [1:0]  fab_frame_type,
    output logic [31:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        fab_record_idle,

    // test
    input  logic        test_mode
);

    localparam int          SOURCE_BLOCK   = 0;
    localparam int          SOURCE_BACKEND = 1;
    localparam int          SOURCE_CONTROL = 2;
    localparam logic [1:0]  CLASS_FRAME    = 2'd1;
    localparam logic [3:0]  FIFO_DEPTH     = 4'd8;

    logic [2:0]  grant;
    logic        record_dropped;
    logic [1:0]  last_source;
    logic [2:0]  offered;
    logic [2:0]  eligible;
    logic [2:0]  winner;
    logic        room;
    logic        drop;
    logic        beat_taken;
    logic        beat_last;
    logic        push;
    logic        store;
    logic [34:0] push_word;
    logic [3:0]  fifo_used;

    logic        fifo_valid;
    logic [34:0] fifo_word;
    logic        fifo_ready;
    logic        load;
    logic        pop;
    logic        in_record;
    logic        first_beat;
    logic [1:0]  abort_left;
    logic        abort_start;
    logic        sent_valid;
    logic [22:0] sent_frame;
    logic [22:0] open_frame;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // Arbitration
    // Round robin over the three sources. The back end is passed over while
    // a block record is offered, so a frame record never overtakes the last
    // block record of its frame.
    assign offered  = {crec_valid, prec_valid, brec_valid};
    assign eligible = {crec_valid, prec_valid & ~brec_valid, brec_valid};

    always_comb begin
        winner = 3'b000;
        case (last_source)
            2'd0: begin
                if (eligible[1]) winner = 3'b010;
                else if (eligible[2]) winner = 3'b100;
                else if (eligible[0]) winner = 3'b001;
            end
            2'd1: begin
                if (eligible[2]) winner = 3'b100;
                else if (eligible[0]) winner = 3'b001;
                else if (eligible[1]) winner = 3'b010;
            end
            default: begin
                if (eligible[0]) winner = 3'b001;
                else if (eligible[1]) winner = 3'b010;
                else if (eligible[2]) winner = 3'b100;
            end
        endcase
    end

    // Beat transfer
    // A grant is a register, so a source is only ever made ready by a clock
    // edge that the gate let through, and rec_pending keeps the gate open
    // from the first offer to the record's last beat. Once the link goes
    // down the rest of a granted record is taken and dropped, even if the
    // link is up again before its last beat.
    assign drop = ~core_link_up | record_dropped;

    assign brec_ready = grant[SOURCE_BLOCK] & (room | drop);
    assign prec_ready = grant[SOURCE_BACKEND] & (room | drop);
    assign crec_ready = grant[SOURCE_CONTROL] & (room | drop);

    assign beat_taken = (brec_ready & brec_valid) | (prec_ready & prec_valid) | (crec_ready & crec_valid);
    assign push       = beat_taken & ~drop;

    // The granted source's data is stored in every cycle with room, so only
    // the pointer waits for its valid.
    assign store = (grant != 3'b000) & room & ~drop;

    always_comb begin
        case (1'b1)
            grant[SOURCE_BACKEND]: push_word = {prec_class, prec_last, prec_data};
            grant[SOURCE_CONTROL]: push_word = {crec_class, crec_last, crec_data};
            default:               push_word = {2'd0, 1'b1, brec_data};
        endcase
    end

    assign beat_last = push_word[32];

    always_ff @(posedge clk) begin
        if (rst_core) begin
            grant       <= 3'b000;
            last_source <= 2'd2;
        end else if (grant == 3'b000) begin
            if (core_link_up) begin
                grant <= winner;
            end
        end else if (beat_taken && beat_last) begin
            grant <= 3'b000;
            last_source <= grant[SOURCE_CONTROL] ? 2'd2 : {1'b0, grant[SOURCE_BACKEND]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_core) begin
            record_dropped <= 1'b0;
        end else if (beat_taken && beat_last) begin
            record_dropped <= 1'b0;
        end else if (grant != 3'b000 && !core_link_up) begin
            record_dropped <= 1'b1;
        end
    end

    assign rec_pending = (|offered) | (|grant);

    // FIFO room, registered to keep the ready paths short. The count already
    // holds every push before this edge, and the one at this edge is added.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            room <= 1'b0;
        end else begin
            room <= ({1'b0, fifo_used} + {4'd0, push}) < {1'b0, FIFO_DEPTH};
        end
    end

    // ------------------------------------------------------------------------
    // Record FIFO
    // ------------------------------------------------------------------------

    // The words have a gate of their own: a record's few writes, not every
    // cycle that the unit's gate is open, clock them.
    lka_async_fifo #(
        .WIDTH      (35),
        .ADDR_WIDTH (3),
        .WORD_GATE  (1'b1)
    ) u_record_fifo (
        .wclk       (clk_core),
        .wrst       (rst_core),
        .wclear     (core_clear),
        .word_clk   (clk),
        .word_write (store),
        .test_enable (test_mode),
        .push       (push),
        .commit     (beat_last),
        .wdata      (push_word),
        .wused      (fifo_used),
        .rclk       (clk_fab),
        .rrst       (rst_fab),
        .rclear     (fab_clear),
        .pop        (pop),
        .pop_end    (fifo_word[32]),
        .rvalid     (fifo_valid),
        .rdata      (fifo_word)
    );

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------

    // Aborted frame record
    // After a core reset alone the last frame start that the parser passed
    // gets an aborted frame record, unless its frame record has been sent.
    // The handshake has just completed, so the output register is empty and
    // the parser cannot yet pass another frame start.
    assign open_frame  = {fab_frame_type, fab_frame_stream, fab_frame_number};
    assign abort_start = fab_core_reset_done & fab_frame_valid & ~(sent_valid & (sent_frame == open_frame));

    // Beat loading
    // A new record starts only with the link up. One already begun is
    // finished, which the reset handshake waits for through fab_record_idle.
    assign load       = ~m_axis_tvalid | m_axis_tready;
    assign fifo_ready = fifo_valid & (in_record | fab_link_up) & ~abort_start & (abort_left == 2'd0);
    assign pop        = load & fifo_ready;

    always_ff @(posedge clk_fab) begin
        if (rst_fab) begin
            m_axis_tvalid <= 1'b0;
            in_record     <= 1'b0;
            abort_left    <= 2'd0;
        end else if (load) begin
            if (abort_start) begin
                m_axis_tvalid <= 1'b1;
                abort_left    <= 2'd3;
            end else if (abort_left != 2'd0) begin
                m_axis_tvalid <= 1'b1;
                abort_left    <= abort_left - 2'd1;
            end else if (fifo_ready) begin
                m_axis_tvalid <= 1'b1;
                in_record     <= ~fifo_word[32];
            end else begin
                m_axis_tvalid <= 1'b0;
            end
        end
    end

    // Data bits are valid only under m_axis_tvalid and keep no reset
    always_ff @(posedge clk_fab) begin
        if (load) begin
            if (abort_start) begin
                m_axis_tdata <= {1'b1, fab_frame_type, fab_frame_stream, 8'd0, fab_frame_number};
            end else if (abort_left != 2'd0) begin
                m_axis_tdata <= 32'd0;
            end else if (fifo_ready) begin
                m_axis_tdata <= fifo_word[31:0];
            end
        end
    end

    // Record class and last beat, known from reset on
    always_ff @(posedge clk_fab) begin
        if (rst_fab) begin
            m_axis_tuser <= '0;
            m_axis_tlast <= 1'b0;
            first_beat   <= 1'b0;
        end else if (load) begin
            if (abort_start) begin
                m_axis_tuser <= CLASS_FRAME;
                m_axis_tlast <= 1'b0;
                first_beat   <= 1'b1;
            end else if (abort_left != 2'd0) begin
                m_axis_tuser <= CLASS_FRAME;
                m_axis_tlast <= (abort_left == 2'd1);
                first_beat   <= 1'b0;
            end else if (fifo_ready) begin
                m_axis_tuser <= fifo_word[34:33];
                m_axis_tlast <= fifo_word[32];
                first_beat   <= ~in_record;
            end
        end
    end

    assign fab_record_idle = ~m_axis_tvalid & ~in_record & (abort_left == 2'd0);

    // Frame records sent
    always_ff @(posedge clk_fab) begin
        if (rst_fab) begin
            sent_valid <= 1'b0;
        end else if (m_axis_tvalid && m_axis_tready && first_beat && (m_axis_tuser == CLASS_FRAME)) begin
            sent_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (m_axis_tvalid && m_axis_tready && first_beat && (m_axis_tuser == CLASS_FRAME)) begin
            sent_frame <= {m_axis_tdata[30:29], m_axis_tdata[28:24], m_axis_tdata[15:0]};
        end
    end

    // Protocol checks
    property abort_into_empty_register;
        @(posedge clk_fab) disable iff (rst_fab !== 1'b0) abort_start |-> (!m_axis_tvalid && !in_record);
    endproperty

    assert property (abort_into_empty_register);

endmodule
