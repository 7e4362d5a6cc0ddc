// ----------------------------------------------------------------------------
// lka_reset_link.sv
// Four-phase reset handshake between fabric and core
// ----------------------------------------------------------------------------

module lka_reset_link (
    input  logic clk_fab,
    input  logic rst_fab,
    input  logic clk_core,
    input  logic rst_core,
    input  logic fab_record_idle,
    output logic fab_link_up,
    output logic fab_clear,
    output logic core_link_up,
    output logic core_clear,
    output logic fab_core_reset_done,
    output logic core_fab_reset_done
);

    logic fab_request;
    logic fab_acknowledge;
    logic core_request;
    logic core_acknowledge;
    logic fab_seen_request;
    logic fab_seen_acknowledge;
    logic core_seen_request;
    logic core_seen_acknowledge;

    // Fabric side
    // A record already begun on m_axis is finished before a core reset is
    // acknowledged.
    lka_reset_side u_fab_side (
        .clk             (clk_fab),
        .rst             (rst_fab),
        .idle            (fab_record_idle),
        .far_request     (fab_seen_request),
        .far_acknowledge (fab_seen_acknowledge),
        .request         (fab_request),
        .acknowledge     (fab_acknowledge),
        .link_up         (fab_link_up),
        .clear           (fab_clear),
        .far_reset_done  (fab_core_reset_done)
    );

    lka_sync #(
        .WIDTH (2)
    ) u_fab_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   ({core_request, core_acknowledge}),
        .q   ({fab_seen_request, fab_seen_acknowledge})
    );

    // Core side
    lka_reset_side u_core_side (
        .clk             (clk_core),
        .rst             (rst_core),
        .idle            (1'b1),
        .far_request     (core_seen_request),
        .far_acknowledge (core_seen_acknowledge),
        .request         (core_request),
        .acknowledge     (core_acknowledge),
        .link_up         (core_link_up),
        .clear           (core_clear),
        .far_reset_done  (core_fab_reset_done)
    );

    lka_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   ({fab_request, fab_acknowledge}),
        .q   ({core_seen_request, core_seen_acknowledge})
    );

endmodule
