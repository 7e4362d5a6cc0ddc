// ----------------------------------------------------------------------------
// lka_sram_collar.sv
// BIST access mux, read register and compare
// ----------------------------------------------------------------------------

module lka_sram_collar #(
    parameter int WIDTH      = 64,
    parameter int ADDR_WIDTH = 8,
    parameter int DEPTH      = 256
) (
    input  logic                  clk,
    input  logic                  rst,

    // functional port
    input  logic                  ce,
    input  logic                  we,
    input  logic [ADDR_WIDTH-1:0] addr,
    input  logic [WIDTH-1:0]      wdata,
    output logic [WIDTH-1:0]      rdata,

    // BIST port, addresses of the 256-word march
    input  logic                  bist_sel,
    input  logic                  bist_ce,
    input  logic                  bist_we,
    input  logic [7:0]            bist_addr,
    input  logic                  bist_data,
    input  logic                  bist_clear,
    output logic                  bist_fail,

    // macro side
    output logic                  mem_ce,
    output logic                  mem_we,
    output logic [ADDR_WIDTH-1:0] mem_addr,
    output logic [WIDTH-1:0]      mem_wdata,
    input  logic [WIDTH-1:0]      mem_rdata
);

    logic bist_in_range;
    logic bist_access;
    logic read_issued;
    logic check_issued;
    logic check_data;
    logic check_now;
    logic check_bit;

    // Access mux
    assign bist_in_range = (int'(bist_addr) < DEPTH);
    assign bist_access   = bist_sel & bist_ce & bist_in_range;

    assign mem_ce    = bist_sel ? bist_access : ce;
    assign mem_we    = bist_sel ? bist_we : we;
    assign mem_addr  = bist_sel ? bist_addr[ADDR_WIDTH-1:0] : addr;
    assign mem_wdata = bist_sel ? {WIDTH{bist_data}} : wdata;

    // Read data register, loaded the cycle after a read
    always_ff @(posedge clk) begin
        if (rst) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= mem_ce & ~mem_we;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            rdata <= mem_rdata;
        end
    end

    // March compare, two cycles behind the read
    always_ff @(posedge clk) begin
        if (rst) begin
            check_issued <= 1'b0;
            check_data   <= 1'b0;
            check_now    <= 1'b0;
            check_bit    <= 1'b0;
        end else begin
            check_issued <= bist_access & ~bist_we;
            check_data   <= bist_data;
            check_now    <= check_issued;
            check_bit    <= check_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_now && (rdata != {WIDTH{check_bit}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
