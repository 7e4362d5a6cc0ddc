// ----------------------------------------------------------------------------
// lka_parser.sv
// Input stream parser on the fabric clock
// ----------------------------------------------------------------------------

module lka_parser (
    input  logic        clk,
    input  logic        rst,
    input  logic        link_up,
    input  logic        clear,

    // input stream
    input  logic [63:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // block FIFO write port and pointers
    output logic        block_wen,
    output logic [6:0]  block_waddr,
    output logic [63:0] block_wdata,
    output logic [4:0]  block_gray,
    input  logic [4:0]  release_gray,
    input  logic        reader_busy,

    // command FIFO write side
    output logic        cmd_push,
    output logic [73:0] cmd_word,
    input  logic [2:0]  cmd_used,

    // BIST hold
    input  logic        hold_release,

    // last frame start passed
    output logic        frame_valid,
    output logic [4:0]  frame_stream,
    output logic [15:0] frame_number,
    output logic [1:0]  frame_type
);

    localparam logic [1:0] CLASS_PIXEL  = 2'd0;
    localparam logic [1:0] CLASS_CONFIG = 2'd1;
    localparam logic [1:0] CLASS_REPORT = 2'd2;
    localparam logic [1:0] KIND_NOTICE  = 2'd3;
    localparam logic [3:0] CODE_FRAME   = 4'h3;
    localparam logic [3:0] CODE_BIST    = 4'h4;
    localparam int         CMD_DEPTH    = 4;

    logic        in_packet;
    logic [1:0]  packet_class;
    logic [2:0]  beat_index;
    logic        packet_bad;
    logic        discard;
    logic        hold;
    logic        wait_reader;
    logic [7:0]  block_count;
    logic [1:0]  cmd_kind;

    logic        accept;
    logic        first;
    logic [1:0]  beat_class;
    logic        class_changed;
    logic [2:0]  index;
    logic        dropping;
    logic        block_end;
    logic        command_end;
    logic        bist_start;
    logic        commit;
    logic        push_next;
    logic        in_packet_next;
    logic        hold_next;
    logic [4:0]  released;
    logic [4:0]  blocks_used;
    logic        block_full_next;
    logic [2:0]  cmd_demand;
    logic        cmd_full_next;
    logic        frame_start;

    function automatic logic [4:0] to_gray(input logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] to_binary(input logic [4:0] gray);
        logic [4:0] value;
        value[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // Beat classification
    assign accept        = s_axis_tvalid & s_axis_tready;
    assign first         = ~in_packet;
    assign beat_class    = first ? s_axis_tuser : packet_class;
    assign class_changed = ~first & (s_axis_tuser != packet_class);
    assign index         = first ? 3'd0 : beat_index;

    // A beat taken while the link is down belongs to the packet that a core
    // reset cut off, so it is dropped without a notice.
    assign dropping = discard | ~link_up;

    assign block_end   = ~first & (packet_class == CLASS_PIXEL) & (s_axis_tuser == CLASS_PIXEL)
                       & ~packet_bad & (beat_index == 3'd7) & s_axis_tlast;
    assign command_end = first & s_axis_tlast
                       & ((s_axis_tuser == CLASS_CONFIG) | (s_axis_tuser == CLASS_REPORT));
    assign bist_start  = accept & ~dropping & command_end & (s_axis_tuser == CLASS_CONFIG)
                       & (s_axis_tdata[63:60] == CODE_BIST);

    assign commit         = accept & ~dropping & block_end;
    assign push_next      = accept & ~dropping & s_axis_tlast & ~block_end;
    assign in_packet_next = accept ? ~s_axis_tlast : in_packet;
    assign hold_next      = bist_start | (hold & ~hold_release);

    // Stream ready
    // Ready is registered, so it must leave room for the beat taken in this
    // cycle as well as for the one it lets in next.
    assign released        = to_binary(release_gray);
    assign blocks_used     = block_count[4:0] - released;
    assign block_full_next = (blocks_used == 5'd16) | ((blocks_used == 5'd15) & commit);
    assign cmd_demand      = cmd_used + {2'b00, cmd_push} + {2'b00, accept & s_axis_tlast};
    assign cmd_full_next   = (cmd_demand > 3'(CMD_DEPTH - 1));

    always_ff @(posedge clk) begin
        if (rst) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= link_up & ~wait_reader & ~hold_next & ~block_full_next & ~cmd_full_next;
        end
    end

    // Packet state
    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet    <= 1'b0;
            packet_class <= CLASS_PIXEL;
            beat_index   <= 3'd0;
            packet_bad   <= 1'b0;
            discard      <= 1'b0;
        end else begin
            if (accept) begin
                in_packet    <= ~s_axis_tlast;
                packet_class <= beat_class;
                beat_index   <= index + 3'd1;
                packet_bad   <= (~first & packet_bad)
                              | class_changed
                              | (beat_class == 2'd3)
                              | ((beat_class != CLASS_PIXEL) & ~s_axis_tlast)
                              | ((beat_class == CLASS_PIXEL) & (index == 3'd7) & ~s_axis_tlast);
            end

            discard <= in_packet_next & dropping;
        end
    end

    // Block FIFO write
    // Each beat of a block that is still well formed is written to the slot
    // after the last committed block. Only a correct eighth beat with tlast
    // commits the slot, so a dropped block leaves nothing behind.
    always_ff @(posedge clk) begin
        if (rst) begin
            block_wen <= 1'b0;
        end else begin
            block_wen <= accept & ~dropping & (beat_class == CLASS_PIXEL) & ~class_changed
                       & (first | ~packet_bad);
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            block_waddr <= {block_count[3:0], index};
            block_wdata <= s_axis_tdata;
        end
    end

    // Committed blocks
    // The Gray copy trails the count by a cycle, so the core sees a block
    // only after its last row has reached the register file.
    always_ff @(posedge clk) begin
        if (clear) begin
            block_count <= 8'd0;
            block_gray  <= 5'd0;
        end else begin
            if (commit) begin
                block_count <= block_count + 8'd1;
            end

            block_gray <= to_gray(block_count[4:0]);
        end
    end

    // After its own reset the fabric side writes nothing until the core has
    // finished reading blocks it popped before the reset and has cleared its
    // release pointer.
    always_ff @(posedge clk) begin
        if (rst) begin
            wait_reader <= 1'b1;
        end else if (link_up && !reader_busy && (release_gray == 5'd0)) begin
            wait_reader <= 1'b0;
        end
    end

    // Commands and drop notices
    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_push <= 1'b0;
        end else begin
            cmd_push <= push_next;
        end
    end

    always_ff @(posedge clk) begin
        if (push_next) begin
            cmd_kind <= command_end ? s_axis_tuser : KIND_NOTICE;
        end
    end

    // The stamp is the count of blocks committed before the packet
    assign cmd_word = {cmd_kind, block_count, block_wdata};

    // BIST hold
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            hold <= 1'b0;
        end else begin
            hold <= hold_next;
        end
    end

    // Last frame start
    // Only a frame start that control will open is kept, one with a width of
    // 1 to 240 and a height of 1 to 135 blocks.
    assign frame_start = cmd_push & (cmd_kind == CLASS_CONFIG)
                       & (block_wdata[63:60] == CODE_FRAME)
                       & (block_wdata[23:16] != 8'd0) & (block_wdata[23:16] <= 8'd240)
                       & (block_wdata[15:8] != 8'd0) & (block_wdata[15:8] <= 8'd135);

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_valid <= 1'b0;
        end else if (frame_start) begin
            frame_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            frame_stream <= block_wdata[52:48];
            frame_number <= block_wdata[47:32];
            frame_type   <= block_wdata[31:30];
        end
    end

    // Protocol checks
    property block_slot_free;
        @(posedge clk) disable iff (rst !== 1'b0) accept |-> (blocks_used < 5'd16);
    endproperty

    assert property (block_slot_free);

endmodule
