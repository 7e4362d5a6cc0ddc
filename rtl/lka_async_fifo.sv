// ----------------------------------------------------------------------------
// lka_async_fifo.sv
// Flop-based asynchronous FIFO with record commit
// ----------------------------------------------------------------------------

module lka_async_fifo #(
    parameter int WIDTH      = 35,
    parameter int ADDR_WIDTH = 3,
    // 1: the words have a clock gate of their own, opened by a write
    parameter bit WORD_GATE  = 1'b0
) (
    // write side, pointers on the free clock
    input  logic                  wclk,
    input  logic                  wrst,
    input  logic                  wclear,
    input  logic                  word_clk,
    input  logic                  word_write,
    input  logic                  test_enable,
    input  logic                  push,
    input  logic                  commit,
    input  logic [WIDTH-1:0]      wdata,
    output logic [ADDR_WIDTH:0]   wused,

    // read side
    input  logic                  rclk,
    input  logic                  rrst,
    input  logic                  rclear,
    input  logic                  pop,
    input  logic                  pop_end,
    output logic                  rvalid,
    output logic [WIDTH-1:0]      rdata
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    logic [WIDTH-1:0]    mem_q [DEPTH];
    logic [ADDR_WIDTH:0] write_count;
    logic [ADDR_WIDTH:0] commit_count;
    logic [ADDR_WIDTH:0] commit_gray;
    logic [ADDR_WIDTH:0] read_count;
    logic [ADDR_WIDTH:0] read_gray;
    logic [ADDR_WIDTH:0] taken_count;
    logic [ADDR_WIDTH:0] seen_commit_gray;
    logic [ADDR_WIDTH:0] seen_read_gray;

    function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [ADDR_WIDTH:0] to_binary(input logic [ADDR_WIDTH:0] gray);
        logic [ADDR_WIDTH:0] value;
        value[ADDR_WIDTH] = gray[ADDR_WIDTH];
        for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // Words
    // The word at the write position is hidden from the reader until a push
    // and a commit pass it, so it may be written ahead of the push.
    logic words_clk;

    if (WORD_GATE) begin : gen_word_gate
        logic words_open;

        assign words_open = word_write;

        lka_icg u_icg (
            .clk         (word_clk),
            .enable      (words_open),
            .test_enable (test_enable),
            .gclk        (words_clk)
        );

        // Every write passes an edge to the words
        property write_clocked;
            @(posedge wclk) disable iff (wrst !== 1'b0) word_write |-> words_open;
        endproperty

        assert property (write_clocked);
    end else begin : gen_word_clock
        assign words_clk = word_clk;
    end

    always_ff @(posedge words_clk) begin
        if (word_write) begin
            mem_q[write_count[ADDR_WIDTH-1:0]] <= wdata;
        end
    end

    // Write pointers
    // The reader is shown whole records only. Its pointer counts records, so
    // it moves one step at a time however long a record is.
    always_ff @(posedge wclk) begin
        if (wclear) begin
            write_count  <= '0;
            commit_count <= '0;
            commit_gray  <= '0;
        end else begin
            if (push) begin
                write_count <= write_count + 1'b1;
            end

            if (push && commit) begin
                commit_count <= commit_count + 1'b1;
                commit_gray  <= to_gray(commit_count + 1'b1);
            end
        end
    end

    lka_sync #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_read_sync (
        .clk (wclk),
        .rst (wrst),
        .d   (read_gray),
        .q   (seen_read_gray)
    );

    assign wused = write_count - to_binary(seen_read_gray);

    // Read pointers
    always_ff @(posedge rclk) begin
        if (rclear) begin
            read_count  <= '0;
            read_gray   <= '0;
            taken_count <= '0;
        end else begin
            if (pop) begin
                read_count <= read_count + 1'b1;
                read_gray  <= to_gray(read_count + 1'b1);
            end

            if (pop && pop_end) begin
                taken_count <= taken_count + 1'b1;
            end
        end
    end

    lka_sync #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_commit_sync (
        .clk (rclk),
        .rst (rrst),
        .d   (commit_gray),
        .q   (seen_commit_gray)
    );

    assign rvalid = (to_gray(taken_count) != seen_commit_gray);
    assign rdata  = mem_q[read_count[ADDR_WIDTH-1:0]];

    // Protocol checks
    property no_push_when_full;
        @(posedge wclk) disable iff (wrst || wclear) (push || word_write) |-> (int'(wused) < DEPTH);
    endproperty

    property push_writes_word;
        @(posedge wclk) disable iff (wrst || wclear) push |-> word_write;
    endproperty

    property no_pop_when_empty;
        @(posedge rclk) disable iff (rrst || rclear) pop |-> rvalid;
    endproperty

    assert property (no_push_when_full);
    assert property (push_writes_word);
    assert property (no_pop_when_empty);

endmodule
