// ----------------------------------------------------------------------------
// idle_bad_top.sv
// Stand-in top that reads an SRAM while idle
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

    logic [7:0]  refresh_count;
    logic        refresh;
    logic [63:0] read_data;

    always_ff @(posedge clk_fab) begin
        s_axis_tready <= rst_fab_n;
    end

    // A refresh read every 64 core cycles, with or without work
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            refresh_count <= 8'd0;
            refresh       <= 1'b0;
        end else begin
            refresh_count <= refresh_count + 8'd1;
            refresh       <= (refresh_count[5:0] == 6'd63);
        end
    end

    fakeram_256x64 u_macro (
        .clk     (clk_core),
        .ce_in   (refresh),
        .we_in   (1'b0),
        .addr_in (refresh_count),
        .wd_in   (64'd0),
        .rd_out  (read_data)
    );

    assign m_axis_tdata  = read_data[31:0];
    assign m_axis_tuser  = 2'd0;
    assign m_axis_tlast  = 1'b0;
    assign m_axis_tvalid = 1'b0;
    assign test_scan_out = 8'd0;

endmodule
