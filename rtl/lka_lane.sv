// ----------------------------------------------------------------------------
// lka_lane.sv
// One SATD cost lane
// ----------------------------------------------------------------------------

module lka_lane #(
    parameter int LANES = 4,
    parameter int LANE  = 0
) (
    input  logic         clk,
    input  logic         rst,

    // block copy from prediction
    input  logic         load,
    input  logic [511:0] load_pixels,
    input  logic [127:0] load_above,
    input  logic [63:0]  load_left,
    input  logic [7:0]   load_corner,
    input  logic [39:0]  load_dc,
    input  logic         load_top_avail,
    input  logic         load_left_avail,

    // job issue
    input  logic         job_valid,
    input  logic [4:0]   job_cycle,

    // result
    output logic         satd_valid,
    output logic [12:0]  satd,

    // work in the pipeline
    output logic         busy,

    // test: opens the stage gates
    input  logic         test_mode
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [2:0] MODE_PLANAR = 3'd0;
    localparam logic [2:0] MODE_DC     = 3'd1;
    localparam logic [2:0] MODE_HOR    = 3'd2;
    localparam logic [2:0] MODE_VER    = 3'd3;
    localparam logic [2:0] MODE_DL     = 3'd4;
    localparam logic [2:0] MODE_DR     = 3'd5;
    localparam logic [2:0] MODE_DU     = 3'd6;
    localparam logic [2:0] MODE_VR     = 3'd7;

    // Geometry of a job: the four 4x4 regions of the 8x8 prediction, or a
    // quarter prediction
    localparam logic [2:0] GEO_R0      = 3'd0;
    localparam logic [2:0] GEO_R1      = 3'd1;
    localparam logic [2:0] GEO_R2      = 3'd2;
    localparam logic [2:0] GEO_R3      = 3'd3;
    localparam logic [2:0] GEO_QUARTER = 3'd4;

    // ------------------------------------------------------------------------
    // Block copy
    // ------------------------------------------------------------------------

    // The pixels load one cycle after the neighbors, when prediction shows
    // them again, because the last job of the previous block still reads its
    // pixels in stage 2 then. Row 3 and column 3, which quarters 1 to 3 take
    // as neighbors, load with the neighbors.
    logic [63:0][7:0] pixels;
    logic [7:0][7:0]  inner_row;
    logic [7:0][7:0]  inner_column;
    logic [15:0][7:0] above;
    logic [7:0][7:0]  left;
    logic [7:0]       corner;
    logic [4:0][7:0]  dc;
    logic             top_avail;
    logic             left_avail;
    logic             load_late;

    always_ff @(posedge clk) begin
        if (rst) begin
            load_late <= 1'b0;
        end else begin
            load_late <= load;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            above      <= load_above;
            left       <= load_left;
            corner     <= load_corner;
            dc         <= load_dc;
            top_avail  <= load_top_avail;
            left_avail <= load_left_avail;

            for (int k = 0; k < 8; k++) begin
                inner_row[k]    <= load_pixels[8*(24+k)+:8];
                inner_column[k] <= load_pixels[8*(8*k+3)+:8];
            end
        end

        if (load_late) begin
            pixels <= load_pixels;
        end
    end

    // Pixels of row 3 or column 3
    function automatic logic [7:0] pixel(input int row, input int column);
        return (row == 3) ? inner_row[column] : inner_column[row];
    endfunction

    // ------------------------------------------------------------------------
    // Job decode
    // ------------------------------------------------------------------------

    // Job j of a block is mode j[5:3], and j[2] selects the 8x8 prediction
    // (region j[1:0]) or quarter prediction j[1:0].
    logic [6:0] job;
    logic       job_live;
    logic [2:0] job_mode;
    logic       job_quarter;
    logic [1:0] job_region;
    logic [2:0] geometry;

    assign job         = 7'(job_cycle) * 7'(LANES) + 7'(LANE);
    assign job_live    = job_valid & (job < 7'd64);
    assign job_mode    = job[5:3];
    assign job_quarter = job[2];
    assign job_region  = job[1:0];
    assign geometry    = job_quarter ? GEO_QUARTER : {1'b0, job_region};

    // ------------------------------------------------------------------------
    // Neighbors of the job's prediction
    // ------------------------------------------------------------------------

    // Quarter 0 uses the 8x8 set directly. The other quarters take their
    // neighbors inside the block where they can, with the substitutions
    // that depend only on the block's availability.
    logic [15:0][7:0] nb_above;
    logic [7:0][7:0]  nb_left;
    logic [7:0]       nb_corner;
    logic [7:0]       nb_dc;

    always_comb begin
        nb_above  = above;
        nb_left   = left;
        nb_corner = corner;
        nb_dc     = dc[0];

        if (job_quarter) begin
            nb_dc = dc[3'(job_region)+3'd1];

            case (job_region)
                2'd1: begin
                    for (int i = 0; i < 8; i++) begin
                        nb_above[i] = top_avail ? above[i+4] : pixel(0, 3);
                    end
                    for (int j = 0; j < 4; j++) begin
                        nb_left[j] = pixel(j, 3);
                    end
                    nb_corner = top_avail ? above[3] : pixel(0, 3);
                end
                2'd2: begin
                    for (int i = 0; i < 8; i++) begin
                        nb_above[i] = pixel(3, i);
                    end
                    for (int j = 0; j < 4; j++) begin
                        nb_left[j] = left_avail ? left[j+4] : pixel(3, 0);
                    end
                    nb_corner = left_avail ? left[3] : pixel(3, 0);
                end
                2'd3: begin
                    for (int i = 0; i < 8; i++) begin
                        nb_above[i] = pixel(3, (i < 4) ? i + 4 : 7);
                    end
                    for (int j = 0; j < 4; j++) begin
                        nb_left[j] = pixel(j + 4, 3);
                    end
                    nb_corner = pixel(3, 3);
                end
                default: begin
                end
            endcase
        end
    end

    // Edge arrays from the bottom of the left column round the corner
    logic [16:0][7:0] edge8;
    logic [8:0][7:0]  edge4;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            edge8[k] = nb_left[7-k];
        end
        edge8[8] = nb_corner;
        for (int k = 9; k < 17; k++) begin
            edge8[k] = nb_above[k-9];
        end

        for (int k = 0; k < 4; k++) begin
            edge4[k] = nb_left[3-k];
        end
        edge4[4] = nb_corner;
        for (int k = 5; k < 9; k++) begin
            edge4[k] = nb_above[k-5];
        end
    end

    // ------------------------------------------------------------------------
    // Reference line
    // ------------------------------------------------------------------------

    // Modes 4 to 7 filter taps along this line, and DC, horizontal and
    // vertical read it directly. Entries that a mode leaves unused keep the
    // default, which saves mux inputs.
    logic [8:0][7:0] line;

    always_comb begin
        for (int t = 0; t < 9; t++) begin
            line[t] = nb_above[t];
        end

        case (job_mode)
            MODE_DC: begin
                for (int t = 0; t < 4; t++) begin
                    line[t] = nb_dc;
                end
            end

            MODE_HOR: begin
                for (int t = 0; t < 4; t++) begin
                    line[t] = (geometry == GEO_R2 || geometry == GEO_R3) ? nb_left[t+4] : nb_left[t];
                end
            end

            MODE_VER: begin
                for (int t = 0; t < 4; t++) begin
                    line[t] = (geometry == GEO_R1 || geometry == GEO_R3) ? nb_above[t+4] : nb_above[t];
                end
            end

            MODE_DL: begin
                case (geometry)
                    GEO_R1, GEO_R2: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = nb_above[t+4];
                        end
                    end
                    GEO_R3: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = nb_above[(t < 8) ? t + 8 : 15];
                        end
                    end
                    GEO_QUARTER: begin
                        line[8] = nb_above[7];
                    end
                    default: begin
                    end
                endcase
            end

            MODE_DU: begin
                case (geometry)
                    GEO_R0: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = nb_left[(t < 8) ? t : 7];
                        end
                    end
                    GEO_R1, GEO_R2: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = nb_left[(t < 4) ? t + 4 : 7];
                        end
                    end
                    GEO_R3: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = nb_left[7];
                        end
                    end
                    default: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = nb_left[(t < 4) ? t : 3];
                        end
                    end
                endcase
            end

            MODE_DR: begin
                case (geometry)
                    GEO_R0, GEO_R3: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = edge8[t+4];
                        end
                    end
                    GEO_R1: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = edge8[t+8];
                        end
                    end
                    GEO_R2: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = edge8[t];
                        end
                    end
                    default: begin
                        for (int t = 0; t < 9; t++) begin
                            line[t] = edge4[t];
                        end
                    end
                endcase
            end

            MODE_VR: begin
                case (geometry)
                    GEO_R0: begin
                        for (int t = 0; t < 6; t++) begin
                            line[t] = edge8[t+7];
                        end
                    end
                    GEO_R1: begin
                        for (int t = 0; t < 6; t++) begin
                            line[t] = edge8[t+11];
                        end
                    end
                    GEO_R2: begin
                        for (int t = 0; t < 6; t++) begin
                            line[t] = edge8[t+5];
                        end
                    end
                    GEO_R3: begin
                        for (int t = 0; t < 6; t++) begin
                            line[t] = edge8[t+9];
                        end
                    end
                    default: begin
                        for (int t = 0; t < 6; t++) begin
                            line[t] = edge4[t+3];
                        end
                    end
                endcase
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Planar terms
    // ------------------------------------------------------------------------

    // Along row j of the region the horizontal half of the planar sum starts
    // at H[j] (N included) and steps by g[j] per column; down column i the
    // vertical half starts at V[i] and steps by h[i] per row.
    logic [7:0]       far_above;
    logic [7:0]       last_left;
    logic [3:0][7:0]  row_left;
    logic [3:0][7:0]  column_above;
    logic [3:0][11:0] row_start;
    logic [3:0][10:0] column_start;
    logic [3:0][8:0]  row_step;
    logic [3:0][8:0]  column_step;

    assign far_above = job_quarter ? nb_above[4] : nb_above[8];
    assign last_left = job_quarter ? nb_left[3] : nb_left[7];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            row_left[k]     = (geometry == GEO_R2 || geometry == GEO_R3) ? nb_left[k+4] : nb_left[k];
            column_above[k] = (geometry == GEO_R1 || geometry == GEO_R3) ? nb_above[k+4] : nb_above[k];
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            case (geometry)
                GEO_R0, GEO_R2: begin
                    row_start[k] = 12'd7 * 12'(row_left[k]) + 12'(far_above) + 12'd8;
                end
                GEO_R1, GEO_R3: begin
                    row_start[k] = 12'd3 * 12'(row_left[k]) + 12'd5 * 12'(far_above) + 12'd8;
                end
                default: begin
                    row_start[k] = 12'd3 * 12'(row_left[k]) + 12'(far_above) + 12'd4;
                end
            endcase

            case (geometry)
                GEO_R0, GEO_R1: begin
                    column_start[k] = 11'd7 * 11'(column_above[k]) + 11'(last_left);
                end
                GEO_R2, GEO_R3: begin
                    column_start[k] = 11'd3 * 11'(column_above[k]) + 11'd5 * 11'(last_left);
                end
                default: begin
                    column_start[k] = 11'd3 * 11'(column_above[k]) + 11'(last_left);
                end
            endcase

            row_step[k]    = {1'b0, far_above} - {1'b0, row_left[k]};
            column_step[k] = {1'b0, last_left} - {1'b0, column_above[k]};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: job operands
    // ------------------------------------------------------------------------

    logic             s1_valid;
    logic [7:0]       s1_mode;
    logic             s1_size8;
    logic [1:0]       s1_region;
    logic [8:0][7:0]  s1_line;
    logic [3:0][11:0] s1_row_start;
    logic [3:0][10:0] s1_column_start;
    logic [3:0][8:0]  s1_row_step;
    logic [3:0][8:0]  s1_column_step;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= job_live;
        end
    end

    // Each stage's data registers have a clock gate of their own, opened
    // only by a job entering the stage. At part load they are then clocked
    // for the jobs alone and not for the whole time that the lanes' gate is
    // open, which includes the pipeline's fill and drain. One gate a stage
    // keeps the clock network small when every stage works, at full load. A
    // stage's data is read only under its valid.
    logic s1_take;
    logic s2_take;
    logic s3_take;
    logic s4_take;
    logic s5_take;
    logic clk_s1;
    logic clk_s2;
    logic clk_s3;
    logic clk_s4;
    logic clk_s5;

    lka_icg u_icg_s1 (
        .clk         (clk),
        .enable      (s1_take),
        .test_enable (test_mode),
        .gclk        (clk_s1)
    );

    lka_icg u_icg_s2 (
        .clk         (clk),
        .enable      (s2_take),
        .test_enable (test_mode),
        .gclk        (clk_s2)
    );

    lka_icg u_icg_s3 (
        .clk         (clk),
        .enable      (s3_take),
        .test_enable (test_mode),
        .gclk        (clk_s3)
    );

    lka_icg u_icg_s4 (
        .clk         (clk),
        .enable      (s4_take),
        .test_enable (test_mode),
        .gclk        (clk_s4)
    );

    lka_icg u_icg_s5 (
        .clk         (clk),
        .enable      (s5_take),
        .test_enable (test_mode),
        .gclk        (clk_s5)
    );

    assign s1_take = job_live;

    always_ff @(posedge clk_s1) begin
        s1_mode         <= 8'b1 << job_mode;
        s1_size8        <= ~job_quarter;
        s1_region       <= job_region;
        s1_line         <= line;
        s1_row_start    <= row_start;
        s1_column_start <= column_start;
        s1_row_step     <= row_step;
        s1_column_step  <= column_step;
    end

    // ------------------------------------------------------------------------
    // Stage 2: prediction and residual
    // ------------------------------------------------------------------------

    logic [6:0][7:0]  filter3;
    logic [4:0][7:0]  filter2;
    logic [15:0][7:0] planar;
    logic [15:0][7:0] predicted;
    logic [1:0]       region;
    logic [15:0][7:0] original;
    logic [15:0][8:0] residual;

    // At four lanes a lane always takes the same region (job mod 4), so
    // the constant keeps synthesis from holding the other three regions'
    // pixels behind a register it may not look through.
    assign region = (LANES == 4) ? 2'(LANE) : s1_region;

    always_comb begin
        for (int u = 0; u < 7; u++) begin
            filter3[u] = 8'((10'(s1_line[u]) + {1'b0, s1_line[u+1], 1'b0} + 10'(s1_line[u+2]) + 10'd2) >> 2);
        end

        for (int u = 0; u < 5; u++) begin
            filter2[u] = 8'((9'(s1_line[u]) + 9'(s1_line[u+1]) + 9'd1) >> 1);
        end
    end

    // One carry-save sum a pixel: H[j] + V[i] + i g[j] + j h[i]
    always_comb begin
        logic signed [12:0] sum;

        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                sum = $signed({1'b0, s1_row_start[j]}) + $signed({2'b00, s1_column_start[i]}) +
                      13'($signed(s1_row_step[j])) * 13'(i) +
                      13'($signed(s1_column_step[i])) * 13'(j);

                planar[4*j+i] = s1_size8 ? 8'(sum >>> 4) : 8'(sum >>> 3);
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                case (1'b1)
                    s1_mode[MODE_PLANAR]:                 predicted[4*j+i] = planar[4*j+i];
                    s1_mode[MODE_DC] | s1_mode[MODE_VER]: predicted[4*j+i] = s1_line[i];
                    s1_mode[MODE_HOR]:                    predicted[4*j+i] = s1_line[j];
                    s1_mode[MODE_DL] | s1_mode[MODE_DU]:  predicted[4*j+i] = filter3[i+j];
                    s1_mode[MODE_DR]:                     predicted[4*j+i] = filter3[3+i-j];
                    default:                              predicted[4*j+i] = filter2[i-(j>>1)+1];
                endcase

                original[4*j+i] = pixels[8*(4*int'(region[1])+j)+4*int'(region[0])+i];
                residual[4*j+i] = $signed({1'b0, original[4*j+i]}) - $signed({1'b0, predicted[4*j+i]});
            end
        end
    end

    logic             s2_valid;
    logic [15:0][8:0] s2_residual;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    assign s2_take = s1_valid;

    always_ff @(posedge clk_s2) begin
        s2_residual <= residual;
    end

    // ------------------------------------------------------------------------
    // Stage 3: horizontal transform
    // ------------------------------------------------------------------------

    logic [15:0][10:0] horizontal;

    always_comb begin
        logic signed [9:0] sum01;
        logic signed [9:0] diff01;
        logic signed [9:0] sum23;
        logic signed [9:0] diff23;

        for (int j = 0; j < 4; j++) begin
            sum01  = 10'($signed(s2_residual[4*j])) + 10'($signed(s2_residual[4*j+1]));
            diff01 = 10'($signed(s2_residual[4*j])) - 10'($signed(s2_residual[4*j+1]));
            sum23  = 10'($signed(s2_residual[4*j+2])) + 10'($signed(s2_residual[4*j+3]));
            diff23 = 10'($signed(s2_residual[4*j+2])) - 10'($signed(s2_residual[4*j+3]));

            horizontal[4*j]   = 11'(sum01) + 11'(sum23);
            horizontal[4*j+1] = 11'(sum01) - 11'(sum23);
            horizontal[4*j+2] = 11'(diff01) - 11'(diff23);
            horizontal[4*j+3] = 11'(diff01) + 11'(diff23);
        end
    end

    logic              s3_valid;
    logic [15:0][10:0] s3_horizontal;

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    assign s3_take = s2_valid;

    always_ff @(posedge clk_s3) begin
        s3_horizontal <= horizontal;
    end

    // ------------------------------------------------------------------------
    // Stage 4: vertical transform, first level, and pair maxima
    // ------------------------------------------------------------------------

    // The second level would form x + y and x - y from each pair of first
    // level values, and |x + y| + |x - y| = 2 max(|x|, |y|). The sum of |H|
    // is therefore twice the sum of the eight pair maxima, and the SATD,
    // (sum + 1) >> 1, is that sum of maxima itself.
    function automatic logic [10:0] magnitude(input logic [11:0] value);
        return value[11] ? 11'(-value) : value[10:0];
    endfunction

    logic [7:0][10:0] pair_max;

    always_comb begin
        logic [11:0] sum01;
        logic [11:0] diff01;
        logic [11:0] sum23;
        logic [11:0] diff23;

        for (int i = 0; i < 4; i++) begin
            sum01  = 12'($signed(s3_horizontal[i])) + 12'($signed(s3_horizontal[4+i]));
            diff01 = 12'($signed(s3_horizontal[i])) - 12'($signed(s3_horizontal[4+i]));
            sum23  = 12'($signed(s3_horizontal[8+i])) + 12'($signed(s3_horizontal[12+i]));
            diff23 = 12'($signed(s3_horizontal[8+i])) - 12'($signed(s3_horizontal[12+i]));

            pair_max[2*i]   = (magnitude(sum01) > magnitude(sum23)) ? magnitude(sum01) : magnitude(sum23);
            pair_max[2*i+1] = (magnitude(diff01) > magnitude(diff23)) ? magnitude(diff01) : magnitude(diff23);
        end
    end

    logic             s4_valid;
    logic [7:0][10:0] s4_pair_max;

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    assign s4_take = s3_valid;

    always_ff @(posedge clk_s4) begin
        s4_pair_max <= pair_max;
    end

    // ------------------------------------------------------------------------
    // Stage 5: sum of the eight maxima
    // ------------------------------------------------------------------------

    // The sum of |H| is at most 16,320, four times the Frobenius norm of H,
    // which is four times that of D. An SATD therefore fits in 13 bits.
    logic [12:0] total;

    always_comb begin
        total = 13'd0;
        for (int k = 0; k < 8; k++) begin
            total = total + 13'(s4_pair_max[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            satd_valid <= 1'b0;
        end else begin
            satd_valid <= s4_valid;
        end
    end

    assign s5_take = s4_valid;

    always_ff @(posedge clk_s5) begin
        satd <= total;
    end

    // Pipeline occupancy
    assign busy = load_late | s1_valid | s2_valid | s3_valid | s4_valid | satd_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Every stage takes the job that the stage before it holds, and stage 1
    // every job issued to this lane
    property stages_take_jobs;
        @(posedge clk) disable iff (rst !== 1'b0)
            ((job_live -> s1_take) && (s1_valid -> s2_take) && (s2_valid -> s3_take) &&
             (s3_valid -> s4_take) && (s4_valid -> s5_take));
    endproperty

    assert property (stages_take_jobs);

    // The mode register has no reset and is loaded only with a job, so its
    // one-hot form is checked only while stage 1 holds one
    property mode_one_hot;
        @(posedge clk) disable iff (rst !== 1'b0)
            s1_valid |-> $onehot(s1_mode);
    endproperty

    assert property (mode_one_hot);

endmodule
