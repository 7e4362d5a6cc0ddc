// ----------------------------------------------------------------------------
// registers_tb.sv
// Register reads at the ports of lka_top: listed and unlisted addresses
// ----------------------------------------------------------------------------

// Interface section 4: a read of an unlisted address returns zero. Every
// unlisted read here follows the read of a listed register whose value is
// not zero, and the first read after reset is of an unlisted address, so a
// read that returns the value left by the read before, or no value at all,
// differs from the expected record. Expected values are the reset values of
// the interface's register table and the values written here; the bench
// uses no model. The read records are checked at m_axis, beat by beat, in
// four states.

module registers_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD  = 1.0;
    localparam real FAB_PERIOD   = 1.25;
    localparam int  RESET_CYCLES = 20;
    localparam int  TIMEOUT_NS   = 20000;

    // Listed registers and their values at this point of the sequence
    localparam logic [7:0]  ADDR_ID                = 8'h00;
    localparam logic [7:0]  ADDR_DEFAULT_SLOPE     = 8'h10;
    localparam logic [7:0]  ADDR_DEFAULT_INTERCEPT = 8'h11;
    localparam logic [7:0]  ADDR_DEFAULT_QP        = 8'h12;
    localparam logic [7:0]  ADDR_DENOM_MIN         = 8'h13;
    localparam logic [7:0]  ADDR_DRAIN_5           = 8'h25;
    localparam logic [31:0] VALUE_ID               = 32'h4C4B_4101;
    localparam logic [31:0] VALUE_SLOPE            = 32'h0000_0100;
    localparam logic [31:0] VALUE_QP               = 32'd26;
    localparam logic [31:0] VALUE_DENOM_MIN        = 32'd256;
    localparam logic [31:0] VALUE_INTERCEPT        = 32'h0002_A5A5;
    localparam logic [31:0] VALUE_DENOM_WRITTEN    = 32'hFFFF_FFFF;
    localparam logic [31:0] VALUE_DRAIN            = 32'h0000_1FFF;

    // Unlisted addresses: gaps below, between and above the listed ones,
    // and in the pages above the drain page
    localparam int          UNLISTED_COUNT = 10;
    localparam logic [7:0]  UNLISTED [UNLISTED_COUNT] =
        '{8'h08, 8'h0F, 8'h14, 8'h1F, 8'h40, 8'h5A, 8'h80, 8'hA5, 8'hC0, 8'hFF};

    logic        clk_core = 1'b0;
    logic        clk_fab = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_fab_n = 1'b0;
    logic [63:0] s_axis_tdata = '0;
    logic [1:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire  [7:0]  test_scan_out;

    lka_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fab       (clk_fab),
        .rst_fab_n     (rst_fab_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .test_mode     (1'b0),
        .test_scan_en  (1'b0),
        .test_scan_in  (8'd0),
        .test_scan_out (test_scan_out)
    );

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // The fabric clock starts off the core clock's edges
    initial begin
        #0.3;
        forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
    end

    // ------------------------------------------------------------------------
    // Expected read records and the checker at m_axis
    // ------------------------------------------------------------------------

    typedef struct {
        logic [7:0]  addr;
        logic [31:0] value;
    } read_t;

    read_t       expected[$];
    int          errors = 0;
    int          records = 0;
    int          unlisted_checked = 0;
    logic [31:0] beats[$];
    logic [1:0]  record_class;

    function automatic void error(input string message);
        errors++;
        if (errors <= 20) $display("%t ERROR %s", $realtime, message);
    endfunction

    // Interface section 4: 0x00 to 0x07, 0x10 to 0x13 and 0x20 to 0x3F
    function automatic bit unlisted(input logic [7:0] addr);
        return !(addr <= 8'h07 || (addr >= 8'h10 && addr <= 8'h13) || (addr >= 8'h20 && addr <= 8'h3F));
    endfunction

    always @(posedge clk_fab) begin
        if (rst_fab_n && m_axis_tvalid === 1'b1) begin
            if (beats.size() == 0) record_class = m_axis_tuser;
            if (m_axis_tuser !== record_class) error($sformatf("record class changes to %0d", m_axis_tuser));
            beats.push_back(m_axis_tdata);
            if (m_axis_tlast === 1'b1) begin
                records++;
                check_record();
                beats.delete();
            end else if (m_axis_tlast !== 1'b0) begin
                error("m_axis_tlast unknown");
            end
        end else if (rst_fab_n && m_axis_tvalid !== 1'b0) begin
            error("m_axis_tvalid unknown");
        end
    end

    task automatic check_record();
        read_t want;

        if (record_class !== 2'd2 || beats.size() != 2) begin
            error($sformatf("record of class %0d with %0d beats, where only read records are due",
                            record_class, beats.size()));
            return;
        end
        if (expected.size() == 0) begin
            error($sformatf("read record [ %h %h ] not asked for", beats[0], beats[1]));
            return;
        end
        want = expected.pop_front();
        if (beats[0] !== {4'h2, 20'd0, want.addr} || beats[1] !== want.value) begin
            error($sformatf("MISMATCH read of 0x%02h: got [ %h %h ], expected [ %h %h ]", want.addr,
                            beats[0], beats[1], {4'h2, 20'd0, want.addr}, want.value));
        end else if (unlisted(want.addr)) begin
            unlisted_checked++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Input: one configuration packet of one beat at a time
    // ------------------------------------------------------------------------

    task automatic send(input logic [63:0] command);
        @(posedge clk_fab);
        s_axis_tdata  <= command;
        s_axis_tuser  <= 2'd1;
        s_axis_tlast  <= 1'b1;
        s_axis_tvalid <= 1'b1;
        do @(posedge clk_fab); while (s_axis_tready !== 1'b1);
        s_axis_tvalid <= 1'b0;
        s_axis_tlast  <= 1'b0;
        s_axis_tdata  <= '0;
    endtask

    task automatic write(input logic [7:0] addr, input logic [31:0] value);
        send({4'h1, 4'd0, addr, 16'd0, value});
    endtask

    task automatic read(input logic [7:0] addr, input logic [31:0] value);
        expected.push_back('{addr, value});
        send({4'h2, 4'd0, addr, 48'd0});
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Listed registers read before the unlisted ones, in turn
    logic [7:0]  listed_addr  [6];
    logic [31:0] listed_value [6];

    initial begin
        realtime start;

        // Interface section 7: each reset held low for at least 16 cycles
        // of the slower clock
        repeat (RESET_CYCLES) @(posedge clk_fab);
        rst_core_n = 1'b1;
        rst_fab_n  = 1'b1;
        start = $realtime;
        while (s_axis_tready !== 1'b1) begin
            @(posedge clk_fab);
            if ($realtime - start > 1000.0) begin
                error("s_axis_tready never rose after reset");
                break;
            end
        end

        // The first read after reset is of an unlisted address
        read(8'h09, 32'd0);

        // Registers at their reset values, then written ones
        write(ADDR_DEFAULT_INTERCEPT, VALUE_INTERCEPT);
        write(ADDR_DRAIN_5, VALUE_DRAIN);
        listed_addr  = '{ADDR_ID, ADDR_DEFAULT_SLOPE, ADDR_DEFAULT_QP, ADDR_DENOM_MIN,
                         ADDR_DEFAULT_INTERCEPT, ADDR_DRAIN_5};
        listed_value = '{VALUE_ID, VALUE_SLOPE, VALUE_QP, VALUE_DENOM_MIN, VALUE_INTERCEPT, VALUE_DRAIN};
        for (int i = 0; i < UNLISTED_COUNT; i++) begin
            read(listed_addr[i % 6], listed_value[i % 6]);
            read(UNLISTED[i], 32'd0);
        end

        // Every bit of the read before set: DENOM_MIN at all ones
        write(ADDR_DENOM_MIN, VALUE_DENOM_WRITTEN);
        for (int i = 0; i < UNLISTED_COUNT; i++) begin
            read(ADDR_DENOM_MIN, VALUE_DENOM_WRITTEN);
            read(UNLISTED[i], 32'd0);
        end

        // Two unlisted reads in a row, and a listed read after them
        read(8'h0E, 32'd0);
        read(8'h0D, 32'd0);
        read(ADDR_ID, VALUE_ID);

        start = $realtime;
        while (expected.size() != 0 && $realtime - start < TIMEOUT_NS) @(posedge clk_fab);
        repeat (50) @(posedge clk_fab);

        if (expected.size() != 0) error($sformatf("%0d read records never arrived", expected.size()));
        if (beats.size() != 0) error($sformatf("a record of %0d beats never ended", beats.size()));
        $display("records: %0d read, %0d of unlisted addresses matched", records, unlisted_checked);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
