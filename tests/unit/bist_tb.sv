// ----------------------------------------------------------------------------
// bist_tb.sv
// Unit testbench of lka_bist with the SRAM wrappers
// ----------------------------------------------------------------------------

// Copy of a single-port macro model with one faulty bit. With
// FAILING_WRITE at 0 the bit is stuck at STUCK_VALUE, otherwise that write
// to the word leaves the bit unchanged.
module stuck_ram #(
    parameter int WIDTH         = 64,
    parameter int ADDR_WIDTH    = 8,
    parameter int STUCK_WORD    = 0,
    parameter int STUCK_BIT     = 0,
    parameter bit STUCK_VALUE   = 1'b0,
    parameter int FAILING_WRITE = 0
) (
    input  logic                  clk,
    input  logic                  ce_in,
    input  logic                  we_in,
    input  logic [ADDR_WIDTH-1:0] addr_in,
    input  logic [WIDTH-1:0]      wd_in,
    output logic [WIDTH-1:0]      rd_out
);

    logic [WIDTH-1:0] mem [2**ADDR_WIDTH];
    int               writes = 0;

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;

            if (int'(addr_in) == STUCK_WORD) begin
                writes <= writes + 1;

                if (FAILING_WRITE == 0) begin
                    mem[addr_in][STUCK_BIT] <= STUCK_VALUE;
                end else if (writes + 1 == FAILING_WRITE) begin
                    mem[addr_in][STUCK_BIT] <= mem[addr_in][STUCK_BIT];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule

// Single-port wrapper around the faulty model, with the project's collar
module stuck_sram #(
    parameter int WIDTH         = 64,
    parameter int ADDR_WIDTH    = 8,
    parameter int STUCK_WORD    = 0,
    parameter int STUCK_BIT     = 0,
    parameter bit STUCK_VALUE   = 1'b0,
    parameter int FAILING_WRITE = 0
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       bist_sel,
    input  logic       bist_ce,
    input  logic       bist_we,
    input  logic [7:0] bist_addr,
    input  logic       bist_data,
    input  logic       bist_clear,
    output logic       bist_fail
);

    logic                  mem_ce;
    logic                  mem_we;
    logic [ADDR_WIDTH-1:0] mem_addr;
    logic [WIDTH-1:0]      mem_wdata;
    logic [WIDTH-1:0]      mem_rdata;
    logic [WIDTH-1:0]      rdata;

    lka_sram_collar #(
        .WIDTH      (WIDTH),
        .ADDR_WIDTH (ADDR_WIDTH),
        .DEPTH      (2**ADDR_WIDTH)
    ) u_collar (
        .clk        (clk),
        .rst        (rst),
        .ce         (1'b0),
        .we         (1'b0),
        .addr       ('0),
        .wdata      ('0),
        .rdata      (rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail),
        .mem_ce     (mem_ce),
        .mem_we     (mem_we),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .mem_rdata  (mem_rdata)
    );

    stuck_ram #(
        .WIDTH       (WIDTH),
        .ADDR_WIDTH  (ADDR_WIDTH),
        .STUCK_WORD  (STUCK_WORD),
        .STUCK_BIT   (STUCK_BIT),
        .STUCK_VALUE   (STUCK_VALUE),
        .FAILING_WRITE (FAILING_WRITE)
    ) u_macro (
        .clk     (clk),
        .ce_in   (mem_ce),
        .we_in   (mem_we),
        .addr_in (mem_addr),
        .wd_in   (mem_wdata),
        .rd_out  (mem_rdata)
    );

endmodule

module bist_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    localparam int RF_STUCK_BIT  = 5;

    // Faulty macros: above modes (bit 2) and predictor window (bit 8)
    localparam logic [9:0] STUCK_MACROS = 10'h104;

    logic clk_core = 1'b0;
    logic clk_fab  = 1'b0;
    logic rst_core = 1'b1;
    logic rst_fab  = 1'b1;

    always #0.5 clk_core = ~clk_core;
    always #0.625 clk_fab = ~clk_fab;

    // ------------------------------------------------------------------------
    // Engine and macros
    // ------------------------------------------------------------------------

    logic       start;
    logic [9:0] mask;
    logic       busy;
    logic       done;
    logic [9:0] fail;
    logic [9:0] bist_sel;
    logic       bist_ce;
    logic       bist_we;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_clear;
    logic [9:0] bist_fail_in;
    logic       bist_wsel;
    logic       bist_wen;
    logic [7:0] bist_waddr;
    logic       bist_wdata;

    logic       use_stuck;
    logic       rf_stuck;
    logic [9:0] good_fail;
    logic [9:0] stuck_fail;
    logic [9:0] good_sel;
    logic [9:0] stuck_sel;

    logic [63:0]  rdata_rf;
    logic [63:0]  rdata_64 [6];
    logic [27:0]  rdata_mode;
    logic [127:0] rdata_sums;
    logic [127:0] rdata_window;

    lka_bist u_bist (
        .clk          (clk_core),
        .rst_core     (rst_core),
        .clk_fab      (clk_fab),
        .rst_fab      (rst_fab),
        .start        (start),
        .mask         (mask),
        .busy         (busy),
        .done         (done),
        .fail         (fail),
        .bist_sel     (bist_sel),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail_in (bist_fail_in),
        .bist_wsel    (bist_wsel),
        .bist_wen     (bist_wen),
        .bist_waddr   (bist_waddr),
        .bist_wdata   (bist_wdata)
    );

    // A faulty copy stands in for a macro while use_stuck is set
    assign good_sel     = bist_sel & ~({10{use_stuck}} & STUCK_MACROS);
    assign stuck_sel    = bist_sel & ({10{use_stuck}} & STUCK_MACROS);
    assign bist_fail_in = (good_fail & ~({10{use_stuck}} & STUCK_MACROS)) |
                          (stuck_fail & ({10{use_stuck}} & STUCK_MACROS));

    // Block FIFO register file, bit 0
    lka_sram_rf128x64 u_block_fifo (
        .wclk       (clk_fab),
        .wen        (1'b0),
        .waddr      (7'd0),
        .wdata      (64'd0),
        .rclk       (clk_core),
        .rrst       (rst_core),
        .ren        (1'b0),
        .raddr      (7'd0),
        .rdata      (rdata_rf),
        .bist_wsel  (bist_wsel),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata),
        .bist_sel   (good_sel[0]),
        .bist_ren   (bist_ce & ~bist_we),
        .bist_raddr (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (good_fail[0])
    );

    // Register file fault: one read data bit of the macro stuck at 1
    always @(rf_stuck) begin
        if (rf_stuck) begin
            force u_block_fifo.mem_rdata[RF_STUCK_BIT] = 1'b1;
        end else begin
            release u_block_fifo.mem_rdata[RF_STUCK_BIT];
        end
    end

    // 256x64 macros: above row (1), history 0 to 3 (3 to 6), trajectory (9)
    for (genvar m = 0; m < 6; m++) begin : gen_sram_64
        localparam int BIT = (m == 0) ? 1 : (m < 5) ? (m + 2) : 9;

        lka_sram_256x64 u_sram (
            .clk        (clk_core),
            .rst        (rst_core),
            .ce         (1'b0),
            .we         (1'b0),
            .addr       (8'd0),
            .wdata      (64'd0),
            .rdata      (rdata_64[m]),
            .bist_sel   (good_sel[BIT]),
            .bist_ce    (bist_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_data  (bist_data),
            .bist_clear (bist_clear),
            .bist_fail  (good_fail[BIT])
        );
    end

    // Above modes, bit 2
    lka_sram_64x28 u_above_mode (
        .clk        (clk_core),
        .rst        (rst_core),
        .ce         (1'b0),
        .we         (1'b0),
        .addr       (6'd0),
        .wdata      (28'd0),
        .rdata      (rdata_mode),
        .bist_sel   (good_sel[2]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (good_fail[2])
    );

    // Fitter sums, bit 7
    lka_sram_256x128 u_sums (
        .clk        (clk_core),
        .rst        (rst_core),
        .ce         (1'b0),
        .we         (1'b0),
        .addr       (8'd0),
        .wdata      (128'd0),
        .rdata      (rdata_sums),
        .bist_sel   (good_sel[7]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (good_fail[7])
    );

    // Predictor window, bit 8
    lka_sram_256x128 u_window (
        .clk        (clk_core),
        .rst        (rst_core),
        .ce         (1'b0),
        .we         (1'b0),
        .addr       (8'd0),
        .wdata      (128'd0),
        .rdata      (rdata_window),
        .bist_sel   (good_sel[8]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (good_fail[8])
    );

    // Faulty copies: in the 64x28 a bit of the last word stuck at 1. In the
    // 256x128 the fifth write to the last word, the w0 of the fourth element,
    // leaves its top bit at 1, which only the final read can see.
    stuck_sram #(
        .WIDTH       (28),
        .ADDR_WIDTH  (6),
        .STUCK_WORD  (63),
        .STUCK_BIT   (0),
        .STUCK_VALUE (1'b1)
    ) u_stuck_mode (
        .clk        (clk_core),
        .rst        (rst_core),
        .bist_sel   (stuck_sel[2]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (stuck_fail[2])
    );

    stuck_sram #(
        .WIDTH       (128),
        .ADDR_WIDTH  (8),
        .STUCK_WORD    (255),
        .STUCK_BIT     (127),
        .FAILING_WRITE (5)
    ) u_stuck_window (
        .clk        (clk_core),
        .rst        (rst_core),
        .bist_sel   (stuck_sel[8]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (stuck_fail[8])
    );

    assign stuck_fail[1:0] = 2'b00;
    assign stuck_fail[7:3] = 5'b00000;
    assign stuck_fail[9]   = 1'b0;

    // ------------------------------------------------------------------------
    // Expected March C- operations
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       write;
        logic       data;
        logic [7:0] addr;
    } op_t;

    op_t expected_ops[$];
    op_t expected_writes[$];
    int  errors = 0;
    int  ops_seen;
    int  writes_seen;
    logic checking;

    function automatic void build_march();
        expected_ops.delete();
        expected_writes.delete();

        for (int e = 0; e < 6; e++) begin
            for (int step = 0; step < 256; step++) begin
                int a;
                bit value;

                a     = ((e == 3) || (e == 4)) ? (255 - step) : step;
                value = (e == 2) || (e == 4);

                if (e == 0) begin
                    expected_ops.push_back('{1'b1, 1'b0, 8'(a)});
                end else if (e == 5) begin
                    expected_ops.push_back('{1'b0, 1'b0, 8'(a)});
                end else begin
                    expected_ops.push_back('{1'b0, value, 8'(a)});
                    expected_ops.push_back('{1'b1, ~value, 8'(a)});
                end
            end
        end

        foreach (expected_ops[i]) begin
            if (expected_ops[i].write && (expected_ops[i].addr < 8'd128)) begin
                expected_writes.push_back(expected_ops[i]);
            end
        end
    endfunction

    // Collar bus monitor
    always @(posedge clk_core) begin
        if (checking && bist_ce) begin
            if (expected_ops.size() == 0) begin
                $display("ERROR: extra operation we=%0d addr=%0d", bist_we, bist_addr);
                errors++;
            end else begin
                op_t want;
                want = expected_ops.pop_front();

                if ((bist_we !== want.write) || (bist_data !== want.data) || (bist_addr !== want.addr)) begin
                    $display("ERROR: operation %0d is we=%0d data=%0d addr=%0d, expected we=%0d data=%0d addr=%0d",
                             ops_seen, bist_we, bist_data, bist_addr, want.write, want.data, want.addr);
                    errors++;
                end
            end

            ops_seen++;
        end
    end

    // Register file write port monitor
    always @(posedge clk_fab) begin
        if (checking && bist_wen) begin
            if (!bist_wsel) begin
                $display("ERROR: register file write without bist_wsel");
                errors++;
            end

            if (mask[0] == 1'b0) begin
                $display("ERROR: register file written with mask bit 0 clear");
                errors++;
            end else if (expected_writes.size() == 0) begin
                $display("ERROR: extra register file write addr=%0d", bist_waddr);
                errors++;
            end else begin
                op_t want;
                want = expected_writes.pop_front();

                if ((bist_wdata !== want.data) || (bist_waddr !== want.addr)) begin
                    $display("ERROR: register file write %0d is data=%0d addr=%0d, expected data=%0d addr=%0d",
                             writes_seen, bist_wdata, bist_waddr, want.data, want.addr);
                    errors++;
                end
            end

            writes_seen++;
        end
    end

    // Selects follow the mask for the whole march
    always @(posedge clk_core) begin
        if (checking && busy && (bist_sel !== mask)) begin
            $display("ERROR: bist_sel %h during a march with mask %h", bist_sel, mask);
            errors++;
        end

        if (!busy && (bist_sel !== 10'd0)) begin
            $display("ERROR: bist_sel %h while idle", bist_sel);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    task automatic run_march(input string name, input logic [9:0] run_mask, input logic [9:0] want_fail);
        int cycles;

        build_march();
        mask        = run_mask;
        ops_seen    = 0;
        writes_seen = 0;
        checking    = 1'b1;

        @(posedge clk_core);
        start <= 1'b1;
        @(posedge clk_core);
        start <= 1'b0;

        cycles = 0;
        while (!done && (cycles < 40000)) begin
            @(posedge clk_core);
            cycles++;

            if (done && busy) begin
                $display("ERROR: busy still high with done");
                errors++;
            end
        end

        if (!done) begin
            $display("ERROR: %s: no done after %0d cycles", name, cycles);
            errors++;
        end

        if (fail !== want_fail) begin
            $display("ERROR: %s: fail %h, expected %h", name, fail, want_fail);
            errors++;
        end

        if (expected_ops.size() != 0) begin
            $display("ERROR: %s: %0d operations missing", name, expected_ops.size());
            errors++;
        end

        if (run_mask[0] && (expected_writes.size() != 0)) begin
            $display("ERROR: %s: %0d register file writes missing", name, expected_writes.size());
            errors++;
        end

        @(posedge clk_core);

        if (done !== 1'b0) begin
            $display("ERROR: %s: done is longer than one cycle", name);
            errors++;
        end

        $display("%s: mask %h fail %h in %0d cycles, %0d operations, %0d register file writes",
                 name, run_mask, fail, cycles, ops_seen, writes_seen);
        checking = 1'b0;

        repeat (10) @(posedge clk_core);
    endtask

    initial begin
        start     = 1'b0;
        mask      = 10'd0;
        use_stuck = 1'b0;
        rf_stuck  = 1'b0;
        checking  = 1'b0;

        repeat (4) @(posedge clk_fab);
        rst_fab <= 1'b0;
        repeat (4) @(posedge clk_core);
        rst_core <= 1'b0;
        repeat (4) @(posedge clk_core);

        run_march("clean, all macros", 10'h3FF, 10'h000);

        use_stuck = 1'b1;
        rf_stuck  = 1'b1;
        run_march("faults, all macros", 10'h3FF, 10'h105);
        run_march("faults, faulty macros masked", 10'h2FA, 10'h000);
        run_march("faults, register file alone", 10'h001, 10'h001);
        run_march("faults, 64x28 alone", 10'h004, 10'h004);

        // A clean march after a failing one shows that the sticky flags clear
        use_stuck = 1'b0;
        rf_stuck  = 1'b0;
        run_march("clean after faults", 10'h3FF, 10'h000);

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end

        $finish;
    end

endmodule
