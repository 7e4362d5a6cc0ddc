// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the fakeregfile_128x64 macro
// ----------------------------------------------------------------------------

// The kit's model has other ports than the macro's LEF and Liberty, so every
// simulation uses this one: a masked write on wclk, read data one cycle after
// the access on rclk, and rdata_out unknown after a cycle without a read.
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] mem [128];
    logic [63:0] written;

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

    assign written   = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    assign upset_now = upset && !upset_spent && upset_primed && (waddr_in == FAULT_ADDRESS) &&
                       written[FAULT_BIT];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= upset_now ? (written & ~FAULT_MASK) : written;
            if (upset && waddr_in == FAULT_ADDRESS) begin
                upset_primed <= upset_primed | ~written[FAULT_BIT];
                upset_spent  <= upset_spent | upset_now;
            end
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= (stuck && raddr_in == FAULT_ADDRESS) ? (mem[raddr_in] | FAULT_MASK)
                                                              : mem[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
