// ----------------------------------------------------------------------------
// lka_sram_rf128x64.sv
// Dual-clock 128x64 register file with BIST collar
// ----------------------------------------------------------------------------

module lka_sram_rf128x64 (
    // write port, fabric clock
    input  logic        wclk,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,

    // read port, core clock, data two cycles after the access
    input  logic        rclk,
    input  logic        rrst,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,

    // BIST write agent, fabric clock
    input  logic        bist_wsel,
    input  logic        bist_wen,
    input  logic [7:0]  bist_waddr,
    input  logic        bist_wdata,

    // BIST read and compare, core clock
    input  logic        bist_sel,
    input  logic        bist_ren,
    input  logic [7:0]  bist_raddr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        mem_wen;
    logic [6:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic        mem_ren;
    logic [6:0]  mem_raddr;
    logic [63:0] mem_rdata;
    logic        bist_read;
    logic        read_issued;
    logic        check_issued;
    logic        check_data;
    logic        check_now;
    logic        check_bit;

    // Write side mux
    assign mem_wen   = bist_wsel ? (bist_wen & ~bist_waddr[7]) : wen;
    assign mem_waddr = bist_wsel ? bist_waddr[6:0] : waddr;
    assign mem_wdata = bist_wsel ? {64{bist_wdata}} : wdata;

    // Read side mux
    assign bist_read = bist_sel & bist_ren & ~bist_raddr[7];
    assign mem_ren   = bist_sel ? bist_read : ren;
    assign mem_raddr = bist_sel ? bist_raddr[6:0] : raddr;

    always_ff @(posedge rclk) begin
        if (rrst) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= mem_ren;
        end
    end

    always_ff @(posedge rclk) begin
        if (read_issued) begin
            rdata <= mem_rdata;
        end
    end

    // March compare, two cycles behind the read
    always_ff @(posedge rclk) begin
        if (rrst) begin
            check_issued <= 1'b0;
            check_data   <= 1'b0;
            check_now    <= 1'b0;
            check_bit    <= 1'b0;
        end else begin
            check_issued <= bist_read;
            check_data   <= bist_data;
            check_now    <= check_issued;
            check_bit    <= check_data;
        end
    end

    always_ff @(posedge rclk) begin
        if (rrst || bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_now && (rdata != {64{check_bit}})) begin
            bist_fail <= 1'b1;
        end
    end

    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (mem_wen),
        .waddr_in  (mem_waddr),
        .wdata_in  (mem_wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (mem_ren),
        .raddr_in  (mem_raddr),
        .rdata_out (mem_rdata)
    );

endmodule
