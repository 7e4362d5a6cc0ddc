// ----------------------------------------------------------------------------
// activity_dump.sv
// Switching activity of the design under the testbench
// ----------------------------------------------------------------------------

// Bound into the top-level testbench. The activity file starts once reset has
// completed (s_axis_tready high), or once a given number of block records
// has left the design. The simulator's SAIF writer cannot pause, so a window
// that ends early is the difference of two such files.
module lka_activity_dump;

    string file;
    int    after_blocks = 0;
    int    blocks = 0;

    // Block records are single beats of class 0
    always @(posedge lka_tb.clk_fab) begin
        if (lka_tb.m_axis_tvalid === 1'b1 && lka_tb.m_axis_tready === 1'b1 && lka_tb.m_axis_tuser === 2'd0) begin
            blocks++;
        end
    end

    initial begin
        if ($value$plusargs("activity=%s", file)) begin
            void'($value$plusargs("activity_after_blocks=%d", after_blocks));
            wait (lka_tb.rst_core_n === 1'b1 && lka_tb.rst_fab_n === 1'b1);
            wait (lka_tb.s_axis_tready === 1'b1);
            wait (blocks >= after_blocks);
            @(posedge lka_tb.clk_core);
            $dumpfile(file);
            $dumpvars(0, lka_tb.dut);
            $display("ACTIVITY START %0.3f ns", $realtime);
        end
    end

endmodule

bind lka_tb lka_activity_dump u_activity_dump ();
