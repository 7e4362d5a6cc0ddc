// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the fakeregfile_128x64 macro
// ----------------------------------------------------------------------------

// The kit's model has other ports than the macro's LEF and Liberty, so every
// simulation uses this one: a masked write on wclk, read data one cycle after
// the access on rclk, and rdata_out unknown after a cycle without a read.
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] mem [128];
    logic [63:0] written;

    logic [63:0] stored;
    logic [63:0] read;

    assign written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    lka_memory_fault #(
        .WIDTH        (64),
        .ADDRESS_BITS (7)
    ) u_fault (
        .wclk   (wclk),
        .write  (wen_in),
        .waddr  (waddr_in),
        .wdata  (written),
        .stored (stored),
        .raddr  (raddr_in),
        .word   (mem[raddr_in]),
        .read   (read)
    );

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= stored;
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= read;
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
