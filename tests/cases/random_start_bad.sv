// ----------------------------------------------------------------------------
// random_start_bad.sv
// Case check on a register that no reset sets
// ----------------------------------------------------------------------------

// Bound into lka_top. The one-hot register loads only with an input beat and
// is never reset, and the unique case reads it whatever the valid says, as
// in a stage whose data waits for its first job.
module random_start_bad (
    input logic       clk,
    input logic       valid,
    input logic [2:0] kind
);

    logic [7:0] kind_hot;
    logic [2:0] index;

    always_ff @(posedge clk) begin
        if (valid) begin
            kind_hot <= 8'b1 << kind;
        end
    end

    always_comb begin
        unique case (1'b1)
            kind_hot[1]: index = 3'd1;
            kind_hot[2]: index = 3'd2;
            kind_hot[3]: index = 3'd3;
            kind_hot[4]: index = 3'd4;
            kind_hot[5]: index = 3'd5;
            kind_hot[6]: index = 3'd6;
            kind_hot[7]: index = 3'd7;
            default:     index = 3'd0;
        endcase
    end

endmodule

bind lka_top random_start_bad u_random_start_bad (
    .clk   (clk_fab),
    .valid (s_axis_tvalid),
    .kind  (s_axis_tdata[2:0])
);
