// ----------------------------------------------------------------------------
// lka_memory_fault.sv
// Injected bit faults of the macro models
// ----------------------------------------------------------------------------

// +memory_stuck=NAME reads bit FAULT_BIT of word FAULT_ADDRESS as 1, and
// +memory_upset=NAME loses the first write of a 1 into that bit after a
// write of 0, in every macro whose instance path contains NAME. Without
// either plusarg the words pass unchanged.
module lka_memory_fault #(
    parameter int WIDTH        = 64,
    parameter int ADDRESS_BITS = 8
) (
    input  logic                    wclk,
    input  logic                    write,
    input  logic [ADDRESS_BITS-1:0] waddr,
    input  logic [WIDTH-1:0]        wdata,
    output logic [WIDTH-1:0]        stored,
    input  logic [ADDRESS_BITS-1:0] raddr,
    input  logic [WIDTH-1:0]        word,
    output logic [WIDTH-1:0]        read
);

    localparam int               FAULT_ADDRESS = 'h25;
    localparam int               FAULT_BIT     = 5;
    localparam logic [WIDTH-1:0] FAULT_MASK    = WIDTH'(1) << FAULT_BIT;

    bit   stuck;
    bit   upset;
    bit   upset_primed = 1'b0;
    bit   upset_spent  = 1'b0;
    logic upset_now;

    function automatic bit named(input string option);
        string name;
        string path;

        path = $sformatf("%m");
        if (!$value$plusargs(option, name) || name.len() == 0) return 1'b0;
        for (int i = 0; i + name.len() <= path.len(); i++) begin
            if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
        end
        return 1'b0;
    endfunction

    initial begin
        stuck = named("memory_stuck=%s");
        upset = named("memory_upset=%s");
    end

    // Writes
    assign upset_now = upset && !upset_spent && upset_primed && (waddr == FAULT_ADDRESS) &&
                       wdata[FAULT_BIT];
    assign stored    = upset_now ? (wdata & ~FAULT_MASK) : wdata;

    always_ff @(posedge wclk) begin
        if (write && upset && waddr == FAULT_ADDRESS) begin
            upset_primed <= upset_primed | ~wdata[FAULT_BIT];
            upset_spent  <= upset_spent | upset_now;
        end
    end

    // Reads
    assign read = (stuck && raddr == FAULT_ADDRESS) ? (word | FAULT_MASK) : word;

endmodule
