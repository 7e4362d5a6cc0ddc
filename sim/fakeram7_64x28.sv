// ----------------------------------------------------------------------------
// fakeram7_64x28.sv
// Simulation model of the fakeram7_64x28 macro
// ----------------------------------------------------------------------------

// The kit's own model ORs each write into the old word, so every simulation
// uses this one: a write replaces the word, read data follows one cycle after
// the access, and rd_out is unknown after a cycle without a read.
module fakeram7_64x28 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [5:0]  addr_in,
    input  logic [27:0] wd_in,
    output logic [27:0] rd_out
);

    logic [27:0] mem [64];

    logic [27:0] stored;
    logic [27:0] read;

    lka_memory_fault #(
        .WIDTH        (28),
        .ADDRESS_BITS (6)
    ) u_fault (
        .wclk   (clk),
        .write  (ce_in && we_in),
        .waddr  (addr_in),
        .wdata  (wd_in),
        .stored (stored),
        .raddr  (addr_in),
        .word   (mem[addr_in]),
        .read   (read)
    );

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= stored;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= read;
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
