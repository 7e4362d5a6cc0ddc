// ----------------------------------------------------------------------------
// lka_icg.sv
// Clock gate wrapper: root gates of the units, stage gates of the lanes and
// word gates of the record FIFO
// ----------------------------------------------------------------------------

module lka_icg (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
