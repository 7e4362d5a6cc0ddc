// ----------------------------------------------------------------------------
// lka_bist.sv
// March C- engine with register file write agent
// ----------------------------------------------------------------------------

module lka_bist (
    input  logic       clk,
    input  logic       rst_core,
    input  logic       clk_fab,
    input  logic       rst_fab,

    // control
    input  logic       start,
    input  logic [9:0] mask,
    output logic       busy,
    output logic       done,
    output logic [9:0] fail,

    // collar bus, core clock
    output logic [9:0] bist_sel,
    output logic       bist_ce,
    output logic       bist_we,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    output logic       bist_clear,
    input  logic [9:0] bist_fail_in,

    // register file write port, fabric clock
    output logic       bist_wsel,
    output logic       bist_wen,
    output logic [7:0] bist_waddr,
    output logic       bist_wdata
);

    // ------------------------------------------------------------------------
    // Constants and types
    // ------------------------------------------------------------------------

    // March elements {w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0}
    localparam logic [2:0] ELEMENT_FIRST = 3'd0;
    localparam logic [2:0] ELEMENT_LAST  = 3'd5;

    // Cycles from the last read until its compare has reached every collar
    localparam logic [2:0] FLUSH_CYCLES = 3'd6;

    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_CLEAR,
        ENGINE_MARCH,
        ENGINE_FLUSH
    } engine_state_t;

    typedef enum logic [1:0] {
        WRITE_FREE,
        WRITE_RAISE,
        WRITE_WAIT
    } write_state_t;

    typedef enum logic [1:0] {
        AGENT_IDLE,
        AGENT_CAPTURE,
        AGENT_WRITE,
        AGENT_ACK
    } agent_state_t;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    engine_state_t engine_state;
    logic [9:0]    mask_q;
    logic          bist_select;
    logic [2:0]    element;
    logic [7:0]    address;
    logic          second_op;
    logic [2:0]    flush_count;

    logic          descending;
    logic          single_op;
    logic          op_write;
    logic          op_data;
    logic          last_op;
    logic          last_address;
    logic          rf_write;
    logic          op_issue;
    logic          op_complete;

    write_state_t  write_state;
    logic          request;
    logic          request_select;
    logic [7:0]    request_addr;
    logic          request_data;
    logic          acknowledge_core;

    agent_state_t  agent_state;
    logic          request_fab;
    logic          select_fab;
    logic [7:0]    addr_fab;
    logic          data_fab;
    logic          acknowledge;

    // ------------------------------------------------------------------------
    // Current operation
    // ------------------------------------------------------------------------

    // Elements 1 to 4 read the value that the element before them wrote and
    // write its complement. Element 0 only writes, element 5 only reads.
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign single_op  = (element == ELEMENT_FIRST) | (element == ELEMENT_LAST);
    assign op_write   = (element == ELEMENT_FIRST) | ((element != ELEMENT_LAST) & second_op);
    assign op_data    = ((element == 3'd2) | (element == 3'd4)) ^ second_op;
    assign last_op    = single_op | second_op;

    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

    // The register file holds 128 words, so the upper half needs no handshake
    assign rf_write = op_write & mask_q[0] & ~address[7];

    // A register file write is issued once, when the previous request has
    // been taken down on both sides, and completes on its acknowledge.
    assign op_issue    = (engine_state == ENGINE_MARCH) & (write_state == WRITE_FREE) &
                         ~(rf_write & acknowledge_core);
    assign op_complete = (engine_state == ENGINE_MARCH) &
                         (rf_write ? ((write_state == WRITE_WAIT) & acknowledge_core) : 1'b1);

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_core) begin
            engine_state <= ENGINE_IDLE;
            bist_select  <= 1'b0;
            busy         <= 1'b0;
            done         <= 1'b0;
            fail         <= 10'd0;
            bist_clear   <= 1'b0;
            mask_q       <= 10'd0;
            element      <= ELEMENT_FIRST;
            address      <= 8'd0;
            second_op    <= 1'b0;
            flush_count  <= 3'd0;
        end else begin
            done       <= 1'b0;
            bist_clear <= 1'b0;

            case (engine_state)
                ENGINE_IDLE: begin
                    if (start) begin
                        engine_state <= ENGINE_CLEAR;
                        bist_select  <= 1'b1;
                        busy         <= 1'b1;
                        bist_clear   <= 1'b1;
                        mask_q       <= mask;
                        element      <= ELEMENT_FIRST;
                        address      <= 8'd0;
                        second_op    <= 1'b0;
                    end
                end

                ENGINE_CLEAR: begin
                    engine_state <= ENGINE_MARCH;
                end

                ENGINE_MARCH: begin
                    if (op_complete) begin
                        if (!last_op) begin
                            second_op <= 1'b1;
                        end else if (!last_address) begin
                            second_op <= 1'b0;
                            address   <= descending ? (address - 8'd1) : (address + 8'd1);
                        end else if (element != ELEMENT_LAST) begin
                            second_op <= 1'b0;
                            element   <= element + 3'd1;
                            address   <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
                        end else begin
                            engine_state <= ENGINE_FLUSH;
                            flush_count  <= FLUSH_CYCLES;
                        end
                    end
                end

                default: begin
                    if (flush_count != 3'd0) begin
                        flush_count <= flush_count - 3'd1;
                    end else begin
                        engine_state <= ENGINE_IDLE;
                        bist_select  <= 1'b0;
                        busy         <= 1'b0;
                        done         <= 1'b1;
                        fail         <= bist_fail_in & mask_q;
                    end
                end
            endcase
        end
    end

    // Collar bus
    always_ff @(posedge clk) begin
        if (rst_core) begin
            bist_ce   <= 1'b0;
            bist_we   <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
        end else begin
            bist_ce <= op_issue;

            if (op_issue) begin
                bist_we   <= op_write;
                bist_addr <= address;
                bist_data <= op_data;
            end
        end
    end

    assign bist_sel = {10{bist_select}} & mask_q;

    // ------------------------------------------------------------------------
    // Register file write request, core side
    // ------------------------------------------------------------------------

    // Four-phase handshake. Address and data are set one cycle before the
    // request rises and held until the acknowledge, so they are stable
    // whenever the agent samples them.
    always_ff @(posedge clk) begin
        if (rst_core) begin
            write_state    <= WRITE_FREE;
            request        <= 1'b0;
            request_select <= 1'b0;
            request_addr   <= 8'd0;
            request_data   <= 1'b0;
        end else begin
            request_select <= bist_select & mask_q[0];

            case (write_state)
                WRITE_FREE: begin
                    if (op_issue && rf_write) begin
                        write_state  <= WRITE_RAISE;
                        request_addr <= address;
                        request_data <= op_data;
                    end
                end
                WRITE_RAISE: begin
                    write_state <= WRITE_WAIT;
                    request     <= 1'b1;
                end
                default: begin
                    if (acknowledge_core) begin
                        write_state <= WRITE_FREE;
                        request     <= 1'b0;
                    end
                end
            endcase
        end
    end

    lka_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (clk),
        .rst (rst_core),
        .d   (acknowledge),
        .q   (acknowledge_core)
    );

    // ------------------------------------------------------------------------
    // Register file write agent, fabric side
    // ------------------------------------------------------------------------

    lka_sync #(
        .WIDTH (11)
    ) u_request_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   ({request, request_select, request_addr, request_data}),
        .q   ({request_fab, select_fab, addr_fab, data_fab})
    );

    // The agent takes address and data one cycle after it sees the request,
    // writes, and holds the acknowledge until the request falls.
    always_ff @(posedge clk_fab) begin
        if (rst_fab) begin
            agent_state <= AGENT_IDLE;
            acknowledge <= 1'b0;
            bist_wen    <= 1'b0;
            bist_waddr  <= 8'd0;
            bist_wdata  <= 1'b0;
        end else begin
            case (agent_state)
                AGENT_IDLE: begin
                    if (request_fab) begin
                        agent_state <= AGENT_CAPTURE;
                    end
                end
                AGENT_CAPTURE: begin
                    agent_state <= AGENT_WRITE;
                    bist_wen    <= 1'b1;
                    bist_waddr  <= addr_fab;
                    bist_wdata  <= data_fab;
                end
                AGENT_WRITE: begin
                    agent_state <= AGENT_ACK;
                    bist_wen    <= 1'b0;
                    acknowledge <= 1'b1;
                end
                default: begin
                    if (!request_fab) begin
                        agent_state <= AGENT_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign bist_wsel = select_fab;

endmodule
