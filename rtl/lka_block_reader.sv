// ----------------------------------------------------------------------------
// lka_block_reader.sv
// Block FIFO pop, row reads and release pointer
// ----------------------------------------------------------------------------

module lka_block_reader (
    input  logic       clk,
    input  logic       rst,
    input  logic       link_up,
    input  logic       clear,

    // committed blocks, synchronized Gray count
    input  logic [4:0] block_gray,

    // control
    output logic       blk_avail,
    input  logic       fifo_pop,
    input  logic       fifo_discard,

    // register file read port
    output logic       read_enable,
    output logic [6:0] read_address,
    output logic       row_valid,

    // back to the fabric
    output logic [4:0] release_gray,
    output logic       busy
);

    logic [4:0]  pop_count;
    logic [4:0]  read_count;
    logic [2:0]  read_row;
    logic [15:0] discard_slot;
    logic        reading_allowed;
    logic        clear_pending;
    logic [1:0]  row_delay;

    logic [4:0]  written;
    logic        take;
    logic        reading;
    logic        head_discard;
    logic        finish;
    logic        flush;
    logic        flush_done;

    function automatic logic [4:0] to_gray(input logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] to_binary(input logic [4:0] gray);
        logic [4:0] value;
        value[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // Pop and discard
    assign written   = to_binary(block_gray);
    assign blk_avail = link_up & ~clear_pending & (written != pop_count);
    assign take      = (fifo_pop | fifo_discard) & blk_avail;

    // Head of the popped blocks
    assign reading      = reading_allowed & (read_count != pop_count);
    assign head_discard = discard_slot[read_count[3:0]];
    assign finish       = reading & (head_discard | (read_row == 3'd7));

    // Clear
    // Blocks popped before a fabric reset are still read out, and the
    // pointers are cleared only once the last of them has been read. A core
    // reset stops reading at once.
    assign flush      = clear | clear_pending;
    assign flush_done = flush & ~reading;

    // Pointers
    // They are left alone by the core reset and cleared only by the
    // handshake, so the fabric never sees them jump while it reads them.
    always_ff @(posedge clk) begin
        if (flush_done) begin
            pop_count    <= 5'd0;
            read_count   <= 5'd0;
            read_row     <= 3'd0;
            release_gray <= 5'd0;
        end else begin
            if (take) begin
                pop_count <= pop_count + 5'd1;
            end

            if (reading) begin
                read_row <= finish ? 3'd0 : read_row + 3'd1;
            end

            if (finish) begin
                read_count <= read_count + 5'd1;
            end

            release_gray <= to_gray(read_count);
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            discard_slot[pop_count[3:0]] <= fifo_discard;
        end
    end

    // Reader state
    always_ff @(posedge clk) begin
        if (rst) begin
            reading_allowed <= 1'b0;
            clear_pending   <= 1'b0;
            busy            <= 1'b1;
        end else begin
            reading_allowed <= reading_allowed | flush_done;
            clear_pending   <= flush & reading;
            busy            <= flush;
        end
    end

    // Row reads
    // Read data leaves the register file wrapper two cycles after the read.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
            row_delay   <= 2'b00;
        end else begin
            read_enable <= reading & ~head_discard;
            row_delay   <= {row_delay[0], read_enable};
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            read_address <= {read_count[3:0], read_row};
        end
    end

    assign row_valid = row_delay[1];

    // Protocol checks
    property pop_only_when_available;
        @(posedge clk) disable iff (rst !== 1'b0) (fifo_pop || fifo_discard) |-> blk_avail;
    endproperty

    property pop_or_discard;
        @(posedge clk) disable iff (rst !== 1'b0) !(fifo_pop && fifo_discard);
    endproperty

    assert property (pop_only_when_available);
    assert property (pop_or_discard);

endmodule
