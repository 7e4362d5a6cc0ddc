// ----------------------------------------------------------------------------
// idle_tb.sv
// SRAM enables while the engine idles
// ----------------------------------------------------------------------------

module lka_idle_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD  = 1.0;
    localparam real FAB_PERIOD   = 1.25;
    localparam int  RESET_CYCLES = 8;
    localparam int  IDLE_CYCLES  = 6000;
    localparam int  READY_LIMIT  = 200;

    logic        clk_core = 1'b0;
    logic        clk_fab = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_fab_n = 1'b0;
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
        .s_axis_tdata  (64'd0),
        .s_axis_tuser  (2'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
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
    // Enabled cycles
    // ------------------------------------------------------------------------

    int enabled_cycles = 0;
    int idle_cycles = 0;
    int by_pin [string];
    bit counting = 0;

    // A pin sampled at a core clock edge holds the value of the cycle that
    // the edge ends. The write enable of the register file, on the fabric
    // clock, is high for at least one such edge.
    always @(posedge clk_core) begin
        bit any;

        if (counting) begin
            idle_cycles++;
            any = 0;
            foreach (lka_sram_watch_pkg::enables[pin]) begin
                if (lka_sram_watch_pkg::enables[pin] !== 1'b0) begin
                    any = 1;
                    by_pin[pin]++;
                end
            end
            if (any) enabled_cycles++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int waited;

        repeat (RESET_CYCLES) @(posedge clk_core);
        repeat (RESET_CYCLES) @(posedge clk_fab);
        rst_core_n = 1'b1;
        rst_fab_n  = 1'b1;

        // Reset has completed once the handshake lets the input stream in
        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
            @(posedge clk_core);
            waited++;
        end
        if (s_axis_tready !== 1'b1) begin
            $display("FAIL: s_axis_tready did not rise within %0d core cycles of reset", READY_LIMIT);
            $finish;
        end

        counting = 1;
        repeat (IDLE_CYCLES) @(posedge clk_core);
        counting = 0;

        foreach (by_pin[pin]) begin
            $display("enabled cycles of %s: %0d", pin, by_pin[pin]);
        end
        $display("watched pins: %0d", lka_sram_watch_pkg::enables.num());
        $display("FIGURE idle_core_cycles %0d", idle_cycles);
        $display("FIGURE sram_enabled_cycles %0d", enabled_cycles);
        if (lka_sram_watch_pkg::enables.num() == 0) begin
            $display("FAIL: no SRAM enable pin was watched");
        end else if (enabled_cycles != 0) begin
            $display("FAIL: an SRAM was enabled in %0d of %0d idle core cycles", enabled_cycles, idle_cycles);
        end else begin
            $display("PASS: no SRAM enabled in %0d idle core cycles", idle_cycles);
        end
        $finish;
    end

endmodule
