// ----------------------------------------------------------------------------
// lka_sram_256x128.sv
// Single-port 256x128 SRAM with BIST collar
// ----------------------------------------------------------------------------

module lka_sram_256x128 (
    input  logic        clk,
    input  logic        rst,

    // functional port, read data two cycles after the access
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata,

    // BIST port
    input  logic        bist_sel,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic         mem_ce;
    logic         mem_we;
    logic [7:0]  mem_addr;
    logic [127:0] mem_wdata;
    logic [127:0] mem_rdata;

    lka_sram_collar #(
        .WIDTH      (128),
        .ADDR_WIDTH (8),
        .DEPTH      (256)
    ) u_collar (
        .clk        (clk),
        .rst        (rst),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .wdata      (wdata),
        .rdata      (rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail),
        .mem_ce     (mem_ce),
        .mem_we     (mem_we),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .mem_rdata  (mem_rdata)
    );

    fakeram_256x128 u_macro (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  (mem_wdata),
        .rd_out (mem_rdata)
    );

endmodule
