// ----------------------------------------------------------------------------
// lka_reset_sync.sv
// Reset synchronizer, active-high output
// ----------------------------------------------------------------------------

module lka_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic stage1;
    logic stage2;

    // Assertion and release both pass two flops, so every flop of the domain
    // sees a clean synchronous reset.
    always_ff @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
    end

    assign rst = stage2;

endmodule
