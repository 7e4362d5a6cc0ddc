// ----------------------------------------------------------------------------
// macro_access.sv
// Access counts of every SRAM macro port
// ----------------------------------------------------------------------------

package lka_macro_access_pkg;

    bit counting = 1'b0;

endpackage

// One port: enabled rising edges of its own clock while the window is open
module lka_macro_access #(
    parameter string KIND = ""
) (
    input logic clock,
    input logic enable
);

    string   name = $sformatf("%m");
    longint  accesses = 0;

    always @(posedge clock) begin
        if (lka_macro_access_pkg::counting && enable === 1'b1) begin
            accesses++;
        end
    end

    final $display("ACCESSES %s %s %0d", KIND, name, accesses);

endmodule

// Window: from the end of reset to the given number of block records, the
// same window as the power activity of the loaded runs
module lka_macro_window;

    int     last_block = 0;
    int     blocks = 0;
    int     blocks_at_close = 0;
    longint cycles = 0;
    bit     closed = 1'b0;

    // Block records are single beats of class 0
    always @(posedge lka_tb.clk_fab) begin
        if (lka_tb.m_axis_tvalid === 1'b1 && lka_tb.m_axis_tready === 1'b1 && lka_tb.m_axis_tuser === 2'd0) begin
            blocks++;
        end
    end

    always @(posedge lka_tb.clk_core) begin
        if (lka_macro_access_pkg::counting) begin
            cycles++;
        end
    end

    initial begin
        if (!$value$plusargs("last_block=%d", last_block)) begin
            $fatal(1, "macro_access: no +last_block given");
        end
        wait (lka_tb.rst_core_n === 1'b1 && lka_tb.rst_fab_n === 1'b1);
        wait (lka_tb.s_axis_tready === 1'b1);
        @(posedge lka_tb.clk_core);
        lka_macro_access_pkg::counting = 1'b1;
        wait (blocks >= last_block);
        @(posedge lka_tb.clk_core);
        lka_macro_access_pkg::counting = 1'b0;
        blocks_at_close = blocks;
        closed = 1'b1;
    end

    final begin
        if (closed) begin
            $display("WINDOW %0d core cycles, %0d block records", cycles, blocks_at_close);
        end else begin
            $display("WINDOW open at the end of the run, %0d block records", blocks);
        end
    end

endmodule

bind lka_tb lka_macro_window u_macro_window ();

bind fakeram_256x64     lka_macro_access #(.KIND("fakeram_256x64"))     u_access_ce  (.clock(clk),  .enable(ce_in));
bind fakeram_256x128    lka_macro_access #(.KIND("fakeram_256x128"))    u_access_ce  (.clock(clk),  .enable(ce_in));
bind fakeram7_64x28     lka_macro_access #(.KIND("fakeram7_64x28"))     u_access_ce  (.clock(clk),  .enable(ce_in));
bind fakeregfile_128x64 lka_macro_access #(.KIND("fakeregfile_128x64")) u_access_wen (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 lka_macro_access #(.KIND("fakeregfile_128x64")) u_access_ren (.clock(rclk), .enable(ren_in));
