// ----------------------------------------------------------------------------
// lka_top.sv
// Lookahead intra-cost and frame-size engine
// ----------------------------------------------------------------------------

module lka_top #(
    parameter int LANES = 4
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_fab,
    input  logic        rst_fab_n,

    // input stream
    input  logic [63:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // output stream
    output logic [31:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    // test
    input  logic        test_mode,
    input  logic        test_scan_en,
    input  logic [7:0]  test_scan_in,
    output logic [7:0]  test_scan_out
);

    // ------------------------------------------------------------------------
    // Resets and reset handshake
    // ------------------------------------------------------------------------

    logic rst_core;
    logic rst_fab;
    logic fab_link_up;
    logic fab_clear;
    logic core_link_up;
    logic core_clear;
    logic fab_core_reset_done;
    logic core_fab_reset_done;
    logic fab_record_idle;

    lka_reset_sync u_core_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .rst   (rst_core)
    );

    lka_reset_sync u_fab_reset_sync (
        .clk   (clk_fab),
        .rst_n (rst_fab_n),
        .rst   (rst_fab)
    );

    lka_reset_link u_reset_link (
        .clk_fab             (clk_fab),
        .rst_fab             (rst_fab),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .fab_record_idle     (fab_record_idle),
        .fab_link_up         (fab_link_up),
        .fab_clear           (fab_clear),
        .core_link_up        (core_link_up),
        .core_clear          (core_clear),
        .fab_core_reset_done (fab_core_reset_done),
        .core_fab_reset_done (core_fab_reset_done)
    );

    // ------------------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------------------

    logic en_input;
    logic en_intra;
    logic en_lanes;
    logic en_decide;
    logic en_backend;
    logic en_output;
    logic en_bist;
    logic clk_input;
    logic clk_intra;
    logic clk_decide;
    logic clk_fitter;
    logic clk_predictor;
    logic clk_output;
    logic clk_bist;

    lka_icg u_icg_input (
        .clk         (clk_core),
        .enable      (en_input),
        .test_enable (test_mode),
        .gclk        (clk_input)
    );

    lka_icg u_icg_intra (
        .clk         (clk_core),
        .enable      (en_intra),
        .test_enable (test_mode),
        .gclk        (clk_intra)
    );

    lka_icg u_icg_decide (
        .clk         (clk_core),
        .enable      (en_decide),
        .test_enable (test_mode),
        .gclk        (clk_decide)
    );

    lka_icg u_icg_fitter (
        .clk         (clk_core),
        .enable      (en_backend),
        .test_enable (test_mode),
        .gclk        (clk_fitter)
    );

    lka_icg u_icg_predictor (
        .clk         (clk_core),
        .enable      (en_backend),
        .test_enable (test_mode),
        .gclk        (clk_predictor)
    );

    lka_icg u_icg_output (
        .clk         (clk_core),
        .enable      (en_output),
        .test_enable (test_mode),
        .gclk        (clk_output)
    );

    lka_icg u_icg_bist (
        .clk         (clk_core),
        .enable      (en_bist),
        .test_enable (test_mode),
        .gclk        (clk_bist)
    );

    // ------------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------------

    // input to control and prediction
    logic        cmd_valid;
    logic        cmd_ready;
    logic [1:0]  cmd_kind;
    logic [63:0] cmd_data;
    logic [7:0]  cmd_stamp;
    logic        blk_avail;
    logic        fifo_pop;
    logic        fifo_discard;
    logic        row_valid;
    logic [63:0] row_data;
    logic        parser_release;
    logic        fab_frame_valid;
    logic [4:0]  fab_frame_stream;
    logic [15:0] fab_frame_number;
    logic [1:0]  fab_frame_type;

    // control to prediction
    logic        blk_valid;
    logic        blk_ready;
    logic        blk_ctx;
    logic [7:0]  blk_x;
    logic [7:0]  blk_y;
    logic [7:0]  blk_width;
    logic        blk_last;
    logic [5:0]  blk_qp;
    logic        pipe_idle;

    // prediction to lanes
    logic         lane_load;
    logic [511:0] lane_pixels;
    logic [127:0] lane_above;
    logic [63:0]  lane_left;
    logic [7:0]   lane_corner;
    logic [39:0]  lane_dc;
    logic         lane_top_avail;
    logic         lane_left_avail;
    logic         job_valid;
    logic [4:0]   job_cycle;
    logic         lane_work_due;
    logic [LANES-1:0] lane_busy;
    logic         decide_busy;
    logic         decide_events_due;
    logic         intra_busy;

    // lanes and prediction to decision
    logic [LANES-1:0]       satd_valid;
    logic [LANES-1:0][12:0] satd;
    logic        desc_valid;
    logic        desc_ctx;
    logic [5:0]  desc_qp;
    logic        desc_left_avail;
    logic        above_valid;
    logic [6:0]  above_modes;
    logic        mode_valid;
    logic [5:0]  mode_bottom;

    // decision to control and output
    logic        brec_valid;
    logic        brec_ready;
    logic [31:0] brec_data;
    logic        blk_done;
    logic        blk_done_ctx;
    logic [31:0] frame_cost0;
    logic [31:0] frame_cost1;
    logic [1:0]  ctx_clear;

    // control to back end
    logic         ev_valid;
    logic         ev_ready;
    logic [1:0]   ev_kind;
    logic [4:0]   ev_stream;
    logic [15:0]  ev_frame;
    logic [1:0]   ev_type;
    logic [5:0]   ev_qp;
    logic [31:0]  ev_value;
    logic [14:0]  ev_blocks;
    logic         ev_aborted;
    logic [4:0]   ev_slot;
    logic         be_idle;
    logic [2:0]   count_retired;
    logic         count_late;
    logic [23:0]  default_slope;
    logic [17:0]  default_intercept;
    logic [5:0]   default_qp;
    logic [31:0]  denom_min;
    logic [415:0] drain;
    logic         valid_clear;

    // predictor to fitter
    logic        fit_start;
    logic        fit_update;
    logic        fit_mean;
    logic [4:0]  fit_stream;
    logic [1:0]  fit_type;
    logic [15:0] fit_x;
    logic [31:0] fit_value;
    logic [5:0]  fit_qp;
    logic [14:0] fit_blocks;
    logic        fit_done;
    logic [15:0] fit_mean_x;
    logic        eval_valid;
    logic [1:0]  eval_type;
    logic [15:0] eval_x;
    logic [14:0] eval_blocks;
    logic        size_valid;
    logic [31:0] size;

    // records to output
    logic        prec_valid;
    logic        prec_ready;
    logic [31:0] prec_data;
    logic [1:0]  prec_class;
    logic        prec_last;
    logic        crec_valid;
    logic        crec_ready;
    logic [31:0] crec_data;
    logic [1:0]  crec_class;
    logic        crec_last;
    logic        rec_pending;

    // memory BIST
    logic        bist_start;
    logic [9:0]  bist_mask;
    logic        bist_busy;
    logic        bist_done;
    logic [9:0]  bist_result;
    logic [9:0]  bist_sel;
    logic        bist_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic        bist_data;
    logic        bist_clear;
    logic [9:0]  bist_fail;
    logic        bist_wsel;
    logic        bist_wen;
    logic [7:0]  bist_waddr;
    logic        bist_wdata;
    logic        bist_read;

    // ------------------------------------------------------------------------
    // Input
    // ------------------------------------------------------------------------

    // The register file's collar reads and compares only on march reads
    assign bist_read = bist_ce & ~bist_we;

    lka_input u_input (
        .clk_fab          (clk_fab),
        .rst_fab          (rst_fab),
        .fab_link_up      (fab_link_up),
        .fab_clear        (fab_clear),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .fab_frame_valid  (fab_frame_valid),
        .fab_frame_stream (fab_frame_stream),
        .fab_frame_number (fab_frame_number),
        .fab_frame_type   (fab_frame_type),
        .clk_core         (clk_core),
        .clk              (clk_input),
        .rst_core         (rst_core),
        .core_link_up     (core_link_up),
        .core_clear       (core_clear),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_kind         (cmd_kind),
        .cmd_data         (cmd_data),
        .cmd_stamp        (cmd_stamp),
        .blk_avail        (blk_avail),
        .fifo_pop         (fifo_pop),
        .fifo_discard     (fifo_discard),
        .row_valid        (row_valid),
        .row_data         (row_data),
        .parser_release   (parser_release),
        .bist_wsel        (bist_wsel),
        .bist_wen         (bist_wen),
        .bist_waddr       (bist_waddr),
        .bist_wdata       (bist_wdata),
        .bist_sel         (bist_sel[0]),
        .bist_ren         (bist_read),
        .bist_raddr       (bist_addr),
        .bist_data        (bist_data),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[0]),
        .test_mode        (test_mode)
    );

    // ------------------------------------------------------------------------
    // Prediction, cost lanes and decision
    // ------------------------------------------------------------------------

    lka_intra #(
        .LANES (LANES)
    ) u_intra (
        .clk                  (clk_intra),
        .clk_free             (clk_core),
        .rst                  (rst_core),
        .blk_valid            (blk_valid),
        .blk_ready            (blk_ready),
        .blk_ctx              (blk_ctx),
        .blk_x                (blk_x),
        .blk_y                (blk_y),
        .blk_width            (blk_width),
        .blk_last             (blk_last),
        .blk_qp               (blk_qp),
        .row_valid            (row_valid),
        .row_data             (row_data),
        .lane_load            (lane_load),
        .lane_pixels          (lane_pixels),
        .lane_above           (lane_above),
        .lane_left            (lane_left),
        .lane_corner          (lane_corner),
        .lane_dc              (lane_dc),
        .lane_top_avail       (lane_top_avail),
        .lane_left_avail      (lane_left_avail),
        .job_valid            (job_valid),
        .job_cycle            (job_cycle),
        .lane_work_due        (lane_work_due),
        .desc_valid           (desc_valid),
        .desc_ctx             (desc_ctx),
        .desc_qp              (desc_qp),
        .desc_left_avail      (desc_left_avail),
        .above_valid          (above_valid),
        .above_modes          (above_modes),
        .mode_valid           (mode_valid),
        .mode_bottom          (mode_bottom),
        .blk_done             (blk_done),
        .pipe_idle            (pipe_idle),
        .busy                 (intra_busy),
        .bist_sel_above_row   (bist_sel[1]),
        .bist_sel_above_mode  (bist_sel[2]),
        .bist_ce              (bist_ce),
        .bist_we              (bist_we),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_fail_above_row  (bist_fail[1]),
        .bist_fail_above_mode (bist_fail[2])
    );

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        logic clk_lane;

        lka_icg u_icg (
            .clk         (clk_core),
            .enable      (en_lanes),
            .test_enable (test_mode),
            .gclk        (clk_lane)
        );

        lka_lane #(
            .LANES (LANES),
            .LANE  (i)
        ) u_lane (
            .clk             (clk_lane),
            .rst             (rst_core),
            .load            (lane_load),
            .load_pixels     (lane_pixels),
            .load_above      (lane_above),
            .load_left       (lane_left),
            .load_corner     (lane_corner),
            .load_dc         (lane_dc),
            .load_top_avail  (lane_top_avail),
            .load_left_avail (lane_left_avail),
            .job_valid       (job_valid),
            .job_cycle       (job_cycle),
            .satd_valid      (satd_valid[i]),
            .satd            (satd[i]),
            .busy            (lane_busy[i]),
            .test_mode       (test_mode)
        );
    end

    lka_decide #(
        .LANES (LANES)
    ) u_decide (
        .clk             (clk_decide),
        .rst             (rst_core),
        .satd_valid      (satd_valid),
        .satd            (satd),
        .desc_valid      (desc_valid),
        .desc_ctx        (desc_ctx),
        .desc_qp         (desc_qp),
        .desc_left_avail (desc_left_avail),
        .above_valid     (above_valid),
        .above_modes     (above_modes),
        .mode_valid      (mode_valid),
        .mode_bottom     (mode_bottom),
        .brec_valid      (brec_valid),
        .brec_ready      (brec_ready),
        .brec_data       (brec_data),
        .blk_done        (blk_done),
        .blk_done_ctx    (blk_done_ctx),
        .frame_cost0     (frame_cost0),
        .frame_cost1     (frame_cost1),
        .ctx_clear       (ctx_clear),
        .busy            (decide_busy),
        .events_due      (decide_events_due)
    );

    // ------------------------------------------------------------------------
    // Curve fitter and predictor
    // ------------------------------------------------------------------------

    lka_predictor u_predictor (
        .clk                  (clk_predictor),
        .rst                  (rst_core),
        .valid_clear          (valid_clear),
        .ev_valid             (ev_valid),
        .ev_ready             (ev_ready),
        .ev_kind              (ev_kind),
        .ev_stream            (ev_stream),
        .ev_frame             (ev_frame),
        .ev_type              (ev_type),
        .ev_qp                (ev_qp),
        .ev_value             (ev_value),
        .ev_blocks            (ev_blocks),
        .ev_aborted           (ev_aborted),
        .ev_slot              (ev_slot),
        .be_idle              (be_idle),
        .drain                (drain),
        .count_retired        (count_retired),
        .count_late           (count_late),
        .prec_valid           (prec_valid),
        .prec_ready           (prec_ready),
        .prec_data            (prec_data),
        .prec_class           (prec_class),
        .prec_last            (prec_last),
        .fit_start            (fit_start),
        .fit_update           (fit_update),
        .fit_mean             (fit_mean),
        .fit_stream           (fit_stream),
        .fit_type             (fit_type),
        .fit_x                (fit_x),
        .fit_value            (fit_value),
        .fit_qp               (fit_qp),
        .fit_blocks           (fit_blocks),
        .fit_done             (fit_done),
        .fit_mean_x           (fit_mean_x),
        .eval_valid           (eval_valid),
        .eval_type            (eval_type),
        .eval_x               (eval_x),
        .eval_blocks          (eval_blocks),
        .size_valid           (size_valid),
        .size                 (size),
        .bist_sel_window      (bist_sel[8]),
        .bist_sel_trajectory  (bist_sel[9]),
        .bist_ce              (bist_ce),
        .bist_we              (bist_we),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_fail_window     (bist_fail[8]),
        .bist_fail_trajectory (bist_fail[9])
    );

    lka_fitter u_fitter (
        .clk                (clk_fitter),
        .rst                (rst_core),
        .valid_clear        (valid_clear),
        .default_slope      (default_slope),
        .default_intercept  (default_intercept),
        .default_qp         (default_qp),
        .denom_min          (denom_min),
        .fit_start          (fit_start),
        .fit_update         (fit_update),
        .fit_mean           (fit_mean),
        .fit_stream         (fit_stream),
        .fit_type           (fit_type),
        .fit_x              (fit_x),
        .fit_value          (fit_value),
        .fit_qp             (fit_qp),
        .fit_blocks         (fit_blocks),
        .fit_done           (fit_done),
        .fit_mean_x         (fit_mean_x),
        .eval_valid         (eval_valid),
        .eval_type          (eval_type),
        .eval_x             (eval_x),
        .eval_blocks        (eval_blocks),
        .size_valid         (size_valid),
        .size               (size),
        .bist_sel_history0  (bist_sel[3]),
        .bist_sel_history1  (bist_sel[4]),
        .bist_sel_history2  (bist_sel[5]),
        .bist_sel_history3  (bist_sel[6]),
        .bist_sel_sums      (bist_sel[7]),
        .bist_ce            (bist_ce),
        .bist_we            (bist_we),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_clear         (bist_clear),
        .bist_fail_history0 (bist_fail[3]),
        .bist_fail_history1 (bist_fail[4]),
        .bist_fail_history2 (bist_fail[5]),
        .bist_fail_history3 (bist_fail[6]),
        .bist_fail_sums     (bist_fail[7])
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    lka_output u_output (
        .clk_core            (clk_core),
        .clk                 (clk_output),
        .rst_core            (rst_core),
        .core_link_up        (core_link_up),
        .core_clear          (core_clear),
        .brec_valid          (brec_valid),
        .brec_ready          (brec_ready),
        .brec_data           (brec_data),
        .prec_valid          (prec_valid),
        .prec_ready          (prec_ready),
        .prec_data           (prec_data),
        .prec_class          (prec_class),
        .prec_last           (prec_last),
        .crec_valid          (crec_valid),
        .crec_ready          (crec_ready),
        .crec_data           (crec_data),
        .crec_class          (crec_class),
        .crec_last           (crec_last),
        .rec_pending         (rec_pending),
        .clk_fab             (clk_fab),
        .rst_fab             (rst_fab),
        .fab_link_up         (fab_link_up),
        .fab_clear           (fab_clear),
        .fab_core_reset_done (fab_core_reset_done),
        .fab_frame_valid     (fab_frame_valid),
        .fab_frame_stream    (fab_frame_stream),
        .fab_frame_number    (fab_frame_number),
        .fab_frame_type      (fab_frame_type),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tuser        (m_axis_tuser),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .fab_record_idle     (fab_record_idle),
        .test_mode           (test_mode)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    lka_control #(
        .LANES (LANES)
    ) u_control (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .core_link_up        (core_link_up),
        .core_clear          (core_clear),
        .core_fab_reset_done (core_fab_reset_done),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_kind            (cmd_kind),
        .cmd_data            (cmd_data),
        .cmd_stamp           (cmd_stamp),
        .blk_avail           (blk_avail),
        .fifo_pop            (fifo_pop),
        .fifo_discard        (fifo_discard),
        .parser_release      (parser_release),
        .blk_valid           (blk_valid),
        .blk_ready           (blk_ready),
        .blk_ctx             (blk_ctx),
        .blk_x               (blk_x),
        .blk_y               (blk_y),
        .blk_width           (blk_width),
        .blk_last            (blk_last),
        .blk_qp              (blk_qp),
        .blk_done            (blk_done),
        .blk_done_ctx        (blk_done_ctx),
        .frame_cost0         (frame_cost0),
        .frame_cost1         (frame_cost1),
        .ctx_clear           (ctx_clear),
        .pipe_idle           (pipe_idle),
        .lane_work_due       (lane_work_due),
        .lanes_busy          (|lane_busy),
        .decide_busy         (decide_busy),
        .intra_busy          (intra_busy),
        .decide_events_due   (decide_events_due),
        .mode_valid          (mode_valid),
        .ev_valid            (ev_valid),
        .ev_ready            (ev_ready),
        .ev_kind             (ev_kind),
        .ev_stream           (ev_stream),
        .ev_frame            (ev_frame),
        .ev_type             (ev_type),
        .ev_qp               (ev_qp),
        .ev_value            (ev_value),
        .ev_blocks           (ev_blocks),
        .ev_aborted          (ev_aborted),
        .ev_slot             (ev_slot),
        .be_idle             (be_idle),
        .count_retired       (count_retired),
        .count_late          (count_late),
        .default_slope       (default_slope),
        .default_intercept   (default_intercept),
        .default_qp          (default_qp),
        .denom_min           (denom_min),
        .drain               (drain),
        .valid_clear         (valid_clear),
        .crec_valid          (crec_valid),
        .crec_ready          (crec_ready),
        .crec_data           (crec_data),
        .crec_class          (crec_class),
        .crec_last           (crec_last),
        .rec_pending         (rec_pending),
        .bist_start          (bist_start),
        .bist_mask           (bist_mask),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_fail           (bist_result),
        .en_input            (en_input),
        .en_intra            (en_intra),
        .en_lanes            (en_lanes),
        .en_decide           (en_decide),
        .en_backend          (en_backend),
        .en_output           (en_output),
        .en_bist             (en_bist)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    lka_bist u_bist (
        .clk          (clk_bist),
        .rst_core     (rst_core),
        .clk_fab      (clk_fab),
        .rst_fab      (rst_fab),
        .start        (bist_start),
        .mask         (bist_mask),
        .busy         (bist_busy),
        .done         (bist_done),
        .fail         (bist_result),
        .bist_sel     (bist_sel),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail_in (bist_fail),
        .bist_wsel    (bist_wsel),
        .bist_wen     (bist_wen),
        .bist_waddr   (bist_waddr),
        .bist_wdata   (bist_wdata)
    );

    // ------------------------------------------------------------------------
    // Clock gate checks
    // ------------------------------------------------------------------------

    // A lane holding work, or about to take a load or a job, has its clock
    property lanes_clocked_when_busy;
        @(posedge clk_core) disable iff (rst_core !== 1'b0)
            (|lane_busy | lane_load | job_valid) |-> en_lanes;
    endproperty

    // So does decision holding a block or record, receiving a descriptor or
    // a result, or clearing a frame cost
    property decide_clocked_when_busy;
        @(posedge clk_core) disable iff (rst_core !== 1'b0)
            (decide_busy | desc_valid | (|satd_valid) | (|ctx_clear) | blk_done) |-> en_decide;
    endproperty

    // And prediction with work of its own, taking a block or a row, or
    // receiving final modes or a block's end
    property intra_clocked_when_busy;
        @(posedge clk_core) disable iff (rst_core !== 1'b0)
            (intra_busy | (blk_valid & blk_ready) | row_valid | mode_valid | blk_done) |-> en_intra;
    endproperty

    assert property (lanes_clocked_when_busy);
    assert property (decide_clocked_when_busy);
    assert property (intra_clocked_when_busy);

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------

    // Each output is the AND of the scan enable and its chain's tail, so it
    // is constant outside shift. The tails are tied low here and reconnected
    // to the last flop of each chain when the chains are stitched.
    logic [7:0] scan_tail;

    assign scan_tail = '0;

    for (genvar k = 0; k < 8; k++) begin : gen_scan_out
        AND2x2_ASAP7_75t_R u_gate (
            .A (test_scan_en),
            .B (scan_tail[k]),
            .Y (test_scan_out[k])
        );
    end

endmodule
