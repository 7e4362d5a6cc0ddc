// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

module lka_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS = 8;
    localparam real PERIOD = 10.0;

    logic              clk_core = 1'b0;
    logic              clk_fab = 1'b0;
    logic [CHAINS-1:0] test_scan_in = '0;
    wire  [CHAINS-1:0] test_scan_out;
    wire               s_axis_tready;
    wire  [31:0]       m_axis_tdata;
    wire  [1:0]        m_axis_tuser;
    wire               m_axis_tlast;
    wire               m_axis_tvalid;

    lka_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .clk_fab       (clk_fab),
        .rst_fab_n     (1'b1),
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
        .test_mode     (1'b1),
        .test_scan_en  (1'b1),
        .test_scan_in  (test_scan_in),
        .test_scan_out (test_scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Both clocks run at the shift period and in phase. Each cycle samples
    // the scan outputs, drives the scan inputs at the falling edge and moves
    // the chains at the rising edge. Between two long runs, each clock is
    // stopped in turn for a short one, so that a chain with a flop of the
    // other clock loses its pattern.
    int          cycles = 2600;
    int          pause = 64;
    logic [31:0] lfsr [CHAINS];
    string       shifted_in [CHAINS];
    string       shifted_out [CHAINS];
    string       core_ticks;
    string       fab_ticks;

    task automatic shift(input int count, input bit core_tick, input bit fab_tick);
        repeat (count) begin
            #(PERIOD / 2.0 - 0.5);
            foreach (lfsr[k]) begin
                shifted_out[k] = {shifted_out[k], test_scan_out[k] === 1'b1 ? "1" : test_scan_out[k] === 1'b0 ? "0" : "x"};
            end
            #0.5;
            clk_core = 1'b0;
            clk_fab  = 1'b0;
            foreach (lfsr[k]) begin
                lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
                test_scan_in[k] = lfsr[k][0];
                shifted_in[k] = {shifted_in[k], lfsr[k][0] ? "1" : "0"};
            end
            core_ticks = {core_ticks, core_tick ? "1" : "0"};
            fab_ticks  = {fab_ticks, fab_tick ? "1" : "0"};
            #(PERIOD / 2.0);
            clk_core = core_tick;
            clk_fab  = fab_tick;
        end
    endtask

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("pause=%d", pause));
        foreach (lfsr[k]) lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));

        shift(cycles, 1, 1);
        shift(pause, 0, 1);
        shift(pause, 1, 0);
        shift(cycles, 1, 1);

        // Output bit t was sampled before the rising edge of cycle t, which
        // takes input bit t
        $display("TICKS clk_core %s", core_ticks);
        $display("TICKS clk_fab %s", fab_ticks);
        foreach (shifted_in[k]) begin
            $display("CHAIN %0d IN %s", k, shifted_in[k]);
            $display("CHAIN %0d OUT %s", k, shifted_out[k]);
        end
        $finish;
    end

endmodule
