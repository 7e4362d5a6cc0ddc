// ----------------------------------------------------------------------------
// sram_watch.sv
// Enable pins of every SRAM macro model
// ----------------------------------------------------------------------------

package lka_sram_watch_pkg;

    // Each watched pin by its hierarchical name, with its level now
    logic enables [string];

endpackage

module lka_sram_watch (
    input logic enable
);

    string name = $sformatf("%m");

    // A pin that never leaves its starting value is listed too
    initial lka_sram_watch_pkg::enables[name] = enable;

    always @(enable) begin
        lka_sram_watch_pkg::enables[name] = enable;
    end

endmodule

bind fakeram_256x64     lka_sram_watch u_watch_ce (.enable(ce_in));
bind fakeram_256x128    lka_sram_watch u_watch_ce (.enable(ce_in));
bind fakeram7_64x28     lka_sram_watch u_watch_ce (.enable(ce_in));
bind fakeregfile_128x64 lka_sram_watch u_watch_wen (.enable(wen_in));
bind fakeregfile_128x64 lka_sram_watch u_watch_ren (.enable(ren_in));
