// ----------------------------------------------------------------------------
// lka_reset_side.sv
// One domain's side of the reset handshake
// ----------------------------------------------------------------------------

module lka_reset_side (
    input  logic clk,
    input  logic rst,
    input  logic idle,
    input  logic far_request,
    input  logic far_acknowledge,
    output logic request,
    output logic acknowledge,
    output logic link_up,
    output logic clear,
    output logic far_reset_done
);

    logic [1:0] clear_age;
    logic       own_reset;
    logic       served;
    logic       request_next;
    logic       acknowledge_next;
    logic       link_up_next;
    logic       clear_next;
    logic       link_rising;

    // Own request
    // The request is dropped only after the pointers have been held at zero
    // for two cycles, so the far side's synchronized copies of them have
    // settled before it sees the request fall.
    assign request_next = request & ~(far_acknowledge & clear_age[1]);

    // Far request
    // Acknowledge only once the link is already down, so nothing new can
    // begin in the cycle the pointers start to clear.
    assign acknowledge_next = far_request & (acknowledge | (~link_up & idle));

    // Link state
    assign link_up_next = ~request & ~far_acknowledge & ~far_request & ~acknowledge;
    assign clear_next   = ~link_up_next & (clear | (request & far_acknowledge) | acknowledge_next);
    assign link_rising  = link_up_next & ~link_up;

    always_ff @(posedge clk) begin
        if (rst) begin
            request        <= 1'b1;
            acknowledge    <= 1'b0;
            link_up        <= 1'b0;
            clear          <= 1'b0;
            clear_age      <= 2'b00;
            own_reset      <= 1'b1;
            served         <= 1'b0;
            far_reset_done <= 1'b0;
        end else begin
            request        <= request_next;
            acknowledge    <= acknowledge_next;
            link_up        <= link_up_next;
            clear          <= clear_next;
            clear_age      <= {clear_age[0], clear};
            far_reset_done <= link_rising & served & ~own_reset;

            if (link_rising) begin
                own_reset <= 1'b0;
                served    <= 1'b0;
            end else if (acknowledge) begin
                served <= 1'b1;
            end
        end
    end

endmodule
