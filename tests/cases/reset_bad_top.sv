// ----------------------------------------------------------------------------
// reset_bad_top.sv
// Stand-in top whose output valid misses its reset
// ----------------------------------------------------------------------------

module lka_top (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_fab,
    input  logic        rst_fab_n,
    input  logic [63:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    input  logic        test_mode,
    input  logic        test_scan_en,
    input  logic [7:0]  test_scan_in,
    output logic [7:0]  test_scan_out
);

    logic record_pending;

    always_ff @(posedge clk_fab) begin
        if (!rst_fab_n) begin
            s_axis_tready <= 1'b0;
            m_axis_tuser  <= 2'd0;
            m_axis_tlast  <= 1'b0;
        end else begin
            s_axis_tready <= 1'b1;
        end
    end

    // The valid flag takes its next value from a register that no reset
    // reaches
    always_ff @(posedge clk_fab) begin
        m_axis_tvalid <= record_pending & m_axis_tready;
    end

    assign m_axis_tdata  = 32'd0;
    assign test_scan_out = {8{test_scan_en}} & test_scan_in;

endmodule
