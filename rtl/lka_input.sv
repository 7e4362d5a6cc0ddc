// ----------------------------------------------------------------------------
// lka_input.sv
// Input unit: parser, block FIFO and command FIFO
// ----------------------------------------------------------------------------

module lka_input (
    // fabric side
    input  logic        clk_fab,
    input  logic        rst_fab,
    input  logic        fab_link_up,
    input  logic        fab_clear,
    input  logic [63:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic        fab_frame_valid,
    output logic [4:0]  fab_frame_stream,
    output logic [15:0] fab_frame_number,
    output logic [1:0]  fab_frame_type,

    // core side
    input  logic        clk_core,
    input  logic        clk,
    input  logic        rst_core,
    input  logic        core_link_up,
    input  logic        core_clear,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [1:0]  cmd_kind,
    output logic [63:0] cmd_data,
    output logic [7:0]  cmd_stamp,
    output logic        blk_avail,
    input  logic        fifo_pop,
    input  logic        fifo_discard,
    output logic        row_valid,
    output logic [63:0] row_data,
    input  logic        parser_release,

    // BIST, write agent on the fabric clock
    input  logic        bist_wsel,
    input  logic        bist_wen,
    input  logic [7:0]  bist_waddr,
    input  logic        bist_wdata,

    // BIST, read and compare on the core clock
    input  logic        bist_sel,
    input  logic        bist_ren,
    input  logic [7:0]  bist_raddr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic        bist_fail,

    input  logic        test_mode
);

    logic        block_wen;
    logic [6:0]  block_waddr;
    logic [63:0] block_wdata;
    logic [4:0]  block_gray;
    logic [4:0]  seen_block_gray;
    logic [4:0]  release_gray;
    logic [4:0]  seen_release_gray;
    logic        reader_busy;
    logic        seen_reader_busy;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        cmd_push;
    logic [73:0] cmd_word;
    logic [2:0]  cmd_used;
    logic        cmd_available;
    logic [73:0] cmd_head;
    logic        release_toggle;
    logic        seen_release_toggle;
    logic        last_release_toggle;
    logic        hold_release;

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------

    lka_parser u_parser (
        .clk           (clk_fab),
        .rst           (rst_fab),
        .link_up       (fab_link_up),
        .clear         (fab_clear),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .block_wen     (block_wen),
        .block_waddr   (block_waddr),
        .block_wdata   (block_wdata),
        .block_gray    (block_gray),
        .release_gray  (seen_release_gray),
        .reader_busy   (seen_reader_busy),
        .cmd_push      (cmd_push),
        .cmd_word      (cmd_word),
        .cmd_used      (cmd_used),
        .hold_release  (hold_release),
        .frame_valid   (fab_frame_valid),
        .frame_stream  (fab_frame_stream),
        .frame_number  (fab_frame_number),
        .frame_type    (fab_frame_type)
    );

    lka_sync #(
        .WIDTH (6)
    ) u_release_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   ({reader_busy, release_gray}),
        .q   ({seen_reader_busy, seen_release_gray})
    );

    // Parser release
    // Control's pulse crosses as a toggle.
    lka_sync #(
        .WIDTH (1)
    ) u_hold_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   (release_toggle),
        .q   (seen_release_toggle)
    );

    always_ff @(posedge clk_fab) begin
        if (rst_fab) begin
            last_release_toggle <= 1'b0;
        end else begin
            last_release_toggle <= seen_release_toggle;
        end
    end

    assign hold_release = seen_release_toggle ^ last_release_toggle;

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            release_toggle <= 1'b0;
        end else if (parser_release) begin
            release_toggle <= ~release_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    lka_sram_rf128x64 u_block_fifo (
        .wclk       (clk_fab),
        .wen        (block_wen),
        .waddr      (block_waddr),
        .wdata      (block_wdata),
        .rclk       (clk),
        .rrst       (rst_core),
        .ren        (read_enable),
        .raddr      (read_address),
        .rdata      (row_data),
        .bist_wsel  (bist_wsel),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata),
        .bist_sel   (bist_sel),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

    // The command words run on the free fabric clock, and synthesis infers no
    // gate for them, so they have one of their own, open for a push
    logic cmd_word_clk;

    lka_icg u_icg_cmd_word (
        .clk         (clk_fab),
        .enable      (cmd_push),
        .test_enable (test_mode),
        .gclk        (cmd_word_clk)
    );

    // Each command is a record of one word
    lka_async_fifo #(
        .WIDTH      (74),
        .ADDR_WIDTH (2)
    ) u_cmd_fifo (
        .wclk       (clk_fab),
        .wrst       (rst_fab),
        .wclear     (fab_clear),
        .word_clk   (cmd_word_clk),
        .word_write (cmd_push),
        .test_enable (test_mode),
        .push       (cmd_push),
        .commit     (1'b1),
        .wdata      (cmd_word),
        .wused      (cmd_used),
        .rclk       (clk_core),
        .rrst       (rst_core),
        .rclear     (core_clear),
        .pop        (cmd_valid & cmd_ready),
        .pop_end    (1'b1),
        .rvalid     (cmd_available),
        .rdata      (cmd_head)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    assign cmd_valid = core_link_up & cmd_available;
    assign cmd_kind  = cmd_head[73:72];
    assign cmd_stamp = cmd_head[71:64];
    assign cmd_data  = cmd_head[63:0];

    lka_sync #(
        .WIDTH (5)
    ) u_block_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   (block_gray),
        .q   (seen_block_gray)
    );

    // The read position is kept on the free clock with the pointers, so a
    // clear reaches it whatever the state of the unit's clock gate. Only the
    // register file's read port runs on the gated clock.
    lka_block_reader u_reader (
        .clk          (clk_core),
        .rst          (rst_core),
        .link_up      (core_link_up),
        .clear        (core_clear),
        .block_gray   (seen_block_gray),
        .blk_avail    (blk_avail),
        .fifo_pop     (fifo_pop),
        .fifo_discard (fifo_discard),
        .read_enable  (read_enable),
        .read_address (read_address),
        .row_valid    (row_valid),
        .release_gray (release_gray),
        .busy         (reader_busy)
    );

endmodule
