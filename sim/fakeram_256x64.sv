// ----------------------------------------------------------------------------
// fakeram_256x64.sv
// Simulation model of the fakeram_256x64 macro
// ----------------------------------------------------------------------------

// The kit's own model ORs each write into the old word, so every simulation
// uses this one: a write replaces the word, read data follows one cycle after
// the access, and rd_out is unknown after a cycle without a read.
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] mem [256];

    // Faults
    // +memory_stuck=NAME reads bit FAULT_BIT of word FAULT_ADDRESS as 1, and
    // +memory_upset=NAME loses the first write of a 1 into that bit after a
    // write of 0, in every macro whose instance path contains NAME.
    localparam int          FAULT_ADDRESS = 'h25;
    localparam int          FAULT_BIT     = 5;
    localparam logic [63:0] FAULT_MASK    = 64'(1) << FAULT_BIT;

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

    assign upset_now = upset && !upset_spent && upset_primed && (addr_in == FAULT_ADDRESS) &&
                       wd_in[FAULT_BIT];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= upset_now ? (wd_in & ~FAULT_MASK) : wd_in;
            if (upset && addr_in == FAULT_ADDRESS) begin
                upset_primed <= upset_primed | ~wd_in[FAULT_BIT];
                upset_spent  <= upset_spent | upset_now;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= (stuck && addr_in == FAULT_ADDRESS) ? (mem[addr_in] | FAULT_MASK)
                                                          : mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
