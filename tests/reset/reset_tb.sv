// ----------------------------------------------------------------------------
// reset_tb.sv
// Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

module lka_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD  = 1.0;
    localparam real FAB_PERIOD   = 1.25;
    localparam int  RESET_CYCLES = 8;
    localparam int  RUN_CYCLES   = 200;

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
    // Unknown control outputs
    // ------------------------------------------------------------------------

    string names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "test_scan_out"};
    int    unknown [5];
    int    samples = 0;
    bit    checking = 0;

    // Outputs are sampled halfway through each fabric cycle, away from both
    // clocks' edges
    always @(negedge clk_fab) begin
        if (checking) begin
            samples++;
            if ($isunknown(s_axis_tready)) unknown[0]++;
            if ($isunknown(m_axis_tvalid)) unknown[1]++;
            if ($isunknown(m_axis_tlast))  unknown[2]++;
            if ($isunknown(m_axis_tuser))  unknown[3]++;
            if ($isunknown(test_scan_out)) unknown[4]++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int total;

        repeat (RESET_CYCLES) @(posedge clk_core);
        repeat (RESET_CYCLES) @(posedge clk_fab);
        rst_core_n = 1'b1;
        rst_fab_n  = 1'b1;
        checking   = 1;
        repeat (RUN_CYCLES) @(posedge clk_core);
        checking   = 0;

        total = 0;
        foreach (names[i]) begin
            $display("unknown samples of %s: %0d", names[i], unknown[i]);
            total += unknown[i];
        end
        $display("FIGURE reset_samples %0d", samples);
        $display("FIGURE reset_unknown_samples %0d", total);
        if (total == 0 && samples > 0) begin
            $display("PASS: no control output unknown in %0d samples after reset", samples);
        end else begin
            $display("FAIL: %0d unknown samples of control outputs after reset", total);
        end
        $finish;
    end

endmodule
