// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv
// Simulation model of the kit's integrated clock gate
// ----------------------------------------------------------------------------

// The kit's Verilog model drives its clock through specify-block delayed
// nets, which the simulators used here leave undriven.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
