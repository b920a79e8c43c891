module lfe_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic [63:0]  pix_tdata,
  input  logic         pix_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pix_tready,

  output logic [63:0]  feat_tdata,
  output logic         feat_tvalid,
  output logic         feat_tlast,
  output logic         feat_tuser,
  input  logic         feat_tready,

  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  input  logic [1:0]   wgt_tdest,
  output logic         wgt_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  // revision C0 gates the clock of every staging SRAM and of the register groups that load
  // rarely, and the stages read the same define
`ifdef LFE_C0
  localparam bit GATED = 1'b1;
`else
  localparam bit GATED = 1'b0;
`endif

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  // copies beside the stream ports, which only force their ready and valid outputs low
  logic pixel_port_rst_n;
  logic weight_port_rst_n;
  logic feature_port_rst_n;

  reset_sync u_pixel_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (pixel_port_rst_n)
  );

  reset_sync u_weight_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (weight_port_rst_n)
  );

  reset_sync u_feature_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (feature_port_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // register port
  logic             start_req;
  logic             start_ack_sync;
  logic [15:0]      status_sync;
  logic [30:0]      strip_reg;
  logic [3:0][12:0] layer_reg;
  logic [3:0][28:0] quant_reg;

  reg_port u_reg_port (
    .clk       (clk_reg),
    .rst_n     (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .start_req (start_req),
    .start_ack (start_ack_sync),
    .status    (status_sync),
    .strip     (strip_reg),
    .layer     (layer_reg),
    .quant     (quant_reg)
  );

  // crossing into the core domain
  logic             start_pulse;
  logic             config_take;
  logic             start_done;
  logic [15:0]      status_core;
  logic [30:0]      strip;
  logic [3:0][12:0] layer;
  logic [3:0][28:0] quant;

  cfg_cdc #(
    .GATED (GATED)
  ) u_cfg_cdc (
    .clk_reg        (clk_reg),
    .start_req      (start_req),
    .start_ack_sync (start_ack_sync),
    .status_sync    (status_sync),
    .strip_reg      (strip_reg),
    .layer_reg      (layer_reg),
    .quant_reg      (quant_reg),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .start_pulse    (start_pulse),
    .config_take    (config_take),
    .start_done     (start_done),
    .status_core    (status_core),
    .strip          (strip),
    .layer          (layer),
    .quant          (quant)
  );

  // window controller
  logic [3:0]       done_link;
  logic [3:0]       error_link;
  logic [3:0]       ready_link;
  logic             pixel_idle;
  logic             output_idle;
  logic             lock_hold;
  logic [3:0]       weights_valid;
  logic [3:0]       weight_lock;
  logic             strip_start;
  logic [3:0][6:0]  stage_width;
  logic [3:0][7:0]  stage_rows;
  logic [3:0][9:0]  stage_capacity;
  logic [2:0][9:0]  stage_credit;
  logic [9:0]       pixel_credit_init;
  logic [14:0]      pixel_words;
  logic [7:0]       row_words;
  logic             busy;
  logic             done;
  logic             cfg_error;
  logic [3:0]       stage_error;
  logic             core_ready;

  window_ctrl u_window_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .start_pulse    (start_pulse),
    .config_take    (config_take),
    .start_done     (start_done),
    .strip          (strip),
    .layer          (layer),
    .sts_done       (done_link),
    .sts_error      (error_link),
    .sts_ready      (ready_link),
    .pixel_idle     (pixel_idle),
    .output_idle    (output_idle),
    .lock_hold      (lock_hold),
    .weight_lock    (weight_lock),
    .strip_start    (strip_start),
    .stage_width    (stage_width),
    .stage_rows     (stage_rows),
    .stage_capacity (stage_capacity),
    .stage_credit   (stage_credit),
    .pixel_credit   (pixel_credit_init),
    .pixel_words    (pixel_words),
    .row_words      (row_words),
    .busy           (busy),
    .done           (done),
    .cfg_error      (cfg_error),
    .stage_error    (stage_error),
    .core_ready     (core_ready)
  );

  assign status_core = {core_ready, weight_lock, weights_valid, stage_error, cfg_error, done, busy};

  // weight loader
  logic [3:0]   weight_we;
  logic [7:0]   weight_addr;
  logic [127:0] weight_wdata;

  weight_loader #(
    .GATED (GATED)
  ) u_weight_loader (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (weight_port_rst_n),
    .scan_en       (scan_en),
    .port_open     (core_ready),
    .wgt_tdata     (wgt_tdata),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tlast     (wgt_tlast),
    .wgt_tdest     (wgt_tdest),
    .wgt_tready    (wgt_tready),
    .lock_hold     (lock_hold),
    .weights_valid (weights_valid),
    .weight_lock   (weight_lock),
    .wt_we         (weight_we),
    .wt_addr       (weight_addr),
    .wt_wdata      (weight_wdata)
  );

  // input staging
  logic [63:0] pixel_data;
  logic        pixel_valid;
  logic [9:0]  pixel_credit;
  logic        pixel_start;
  logic [9:0]  pixel_credit_link;
  logic [14:0] pixel_words_link;

  pixel_in #(
    .GATED (GATED)
  ) u_pixel_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (pixel_port_rst_n),
    .scan_en       (scan_en),
    .port_open     (core_ready),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .strip_start   (pixel_start),
    .credit_init   (pixel_credit_link),
    .strip_words   (pixel_words_link),
    .credit_return (pixel_credit),
    .dn_data       (pixel_data),
    .dn_valid      (pixel_valid),
    .strip_idle    (pixel_idle)
  );

  // output staging
  logic [63:0] output_data;
  logic        output_valid;
  logic        output_credit;
  logic        output_start;
  logic [7:0]  row_words_link;

  feature_out #(
    .GATED (GATED)
  ) u_feature_out (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .port_rst_n  (feature_port_rst_n),
    .scan_en     (scan_en),
    .up_data     (output_data),
    .up_valid    (output_valid),
    .up_credit   (output_credit),
    .strip_start (output_start),
    .row_words   (row_words_link),
    .feat_tdata  (feat_tdata),
    .feat_tvalid (feat_tvalid),
    .feat_tlast  (feat_tlast),
    .feat_tuser  (feat_tuser),
    .feat_tready (feat_tready),
    .idle        (output_idle)
  );

  // links between the elbow and the stages
  logic [3:0]        stage_rst_n;
  logic [3:0][63:0]  dn_data;
  logic [3:0]        dn_valid;
  logic [3:0][9:0]   dn_credit;
  logic [3:0][63:0]  up_data;
  logic [3:0]        up_valid;
  logic [3:0][9:0]   up_credit;
  logic [3:0]        wt_we;
  logic [3:0][7:0]   wt_addr;
  logic [3:0][127:0] wt_wdata;
  logic [3:0]        ctl_start;
  logic [3:0][12:0]  cfg_layer;
  logic [3:0][28:0]  cfg_quant;
  logic [3:0][6:0]   cfg_width;
  logic [3:0][7:0]   cfg_rows;
  logic [3:0][9:0]   cfg_capacity;
  logic [3:0][9:0]   cfg_credit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        sts_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        sts_done;
  logic [3:0]        sts_error;
  logic [3:0]        sts_ready;

  stage_links #(
    .GATED (GATED)
  ) u_stage_links (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .stage_rst_n       (stage_rst_n),
    .pixel_data        (pixel_data),
    .pixel_valid       (pixel_valid),
    .pixel_credit      (pixel_credit),
    .dn_data           (dn_data),
    .dn_valid          (dn_valid),
    .dn_credit         (dn_credit),
    .up_data           (up_data),
    .up_valid          (up_valid),
    .up_credit         (up_credit),
    .output_data       (output_data),
    .output_valid      (output_valid),
    .output_credit     (output_credit),
    .weight_we         (weight_we),
    .weight_addr       (weight_addr),
    .weight_wdata      (weight_wdata),
    .wt_we             (wt_we),
    .wt_addr           (wt_addr),
    .wt_wdata          (wt_wdata),
    .strip_start       (strip_start),
    .layer             (layer),
    .quant             (quant),
    .width             (stage_width),
    .rows              (stage_rows),
    .capacity          (stage_capacity),
    .credit            (stage_credit),
    .pixel_credit_init (pixel_credit_init),
    .pixel_words       (pixel_words),
    .row_words         (row_words),
    .ctl_start         (ctl_start),
    .cfg_layer         (cfg_layer),
    .cfg_quant         (cfg_quant),
    .cfg_width         (cfg_width),
    .cfg_rows          (cfg_rows),
    .cfg_capacity      (cfg_capacity),
    .cfg_credit        (cfg_credit),
    .pixel_start       (pixel_start),
    .pixel_credit_link (pixel_credit_link),
    .pixel_words_link  (pixel_words_link),
    .output_start      (output_start),
    .row_words_link    (row_words_link),
    .sts_done          (sts_done),
    .sts_error         (sts_error),
    .sts_ready         (sts_ready),
    .done_link         (done_link),
    .error_link        (error_link),
    .ready_link        (ready_link)
  );

  // stages
  // Chains 0 to 3 pass through the four stages in order. The stages' busy flags drive
  // no logic at the top; they serve the start assertion below.
  logic [3:0][3:0] stage_scan_out;

  lfe_stage u_stage0 (
    .clk_core     (clk_core),
    .rst_core_n   (stage_rst_n[0]),
    .up_data      (up_data[0]),
    .up_valid     (up_valid[0]),
    .up_credit    (up_credit[0]),
    .dn_data      (dn_data[0]),
    .dn_valid     (dn_valid[0]),
    .dn_credit    (dn_credit[0]),
    .wt_we        (wt_we[0]),
    .wt_addr      (wt_addr[0]),
    .wt_wdata     (wt_wdata[0]),
    .cfg_kernel   (cfg_layer[0][1:0]),
    .cfg_stride   (cfg_layer[0][2]),
    .cfg_cin      (cfg_layer[0][7:3]),
    .cfg_cout     (cfg_layer[0][12:8]),
    .cfg_width    (cfg_width[0]),
    .cfg_rows     (cfg_rows[0]),
    .cfg_capacity (cfg_capacity[0]),
    .cfg_credit   (cfg_credit[0]),
    .cfg_scale    (cfg_quant[0][15:0]),
    .cfg_shift    (cfg_quant[0][20:16]),
    .cfg_zero     (cfg_quant[0][28:21]),
    .ctl_start    (ctl_start[0]),
    .sts_busy     (sts_busy[0]),
    .sts_done     (sts_done[0]),
    .sts_error    (sts_error[0]),
    .sts_ready    (sts_ready[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (stage_scan_out[0])
  );

  lfe_stage u_stage1 (
    .clk_core     (clk_core),
    .rst_core_n   (stage_rst_n[1]),
    .up_data      (up_data[1]),
    .up_valid     (up_valid[1]),
    .up_credit    (up_credit[1]),
    .dn_data      (dn_data[1]),
    .dn_valid     (dn_valid[1]),
    .dn_credit    (dn_credit[1]),
    .wt_we        (wt_we[1]),
    .wt_addr      (wt_addr[1]),
    .wt_wdata     (wt_wdata[1]),
    .cfg_kernel   (cfg_layer[1][1:0]),
    .cfg_stride   (cfg_layer[1][2]),
    .cfg_cin      (cfg_layer[1][7:3]),
    .cfg_cout     (cfg_layer[1][12:8]),
    .cfg_width    (cfg_width[1]),
    .cfg_rows     (cfg_rows[1]),
    .cfg_capacity (cfg_capacity[1]),
    .cfg_credit   (cfg_credit[1]),
    .cfg_scale    (cfg_quant[1][15:0]),
    .cfg_shift    (cfg_quant[1][20:16]),
    .cfg_zero     (cfg_quant[1][28:21]),
    .ctl_start    (ctl_start[1]),
    .sts_busy     (sts_busy[1]),
    .sts_done     (sts_done[1]),
    .sts_error    (sts_error[1]),
    .sts_ready    (sts_ready[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (stage_scan_out[0]),
    .scan_out     (stage_scan_out[1])
  );

  lfe_stage u_stage2 (
    .clk_core     (clk_core),
    .rst_core_n   (stage_rst_n[2]),
    .up_data      (up_data[2]),
    .up_valid     (up_valid[2]),
    .up_credit    (up_credit[2]),
    .dn_data      (dn_data[2]),
    .dn_valid     (dn_valid[2]),
    .dn_credit    (dn_credit[2]),
    .wt_we        (wt_we[2]),
    .wt_addr      (wt_addr[2]),
    .wt_wdata     (wt_wdata[2]),
    .cfg_kernel   (cfg_layer[2][1:0]),
    .cfg_stride   (cfg_layer[2][2]),
    .cfg_cin      (cfg_layer[2][7:3]),
    .cfg_cout     (cfg_layer[2][12:8]),
    .cfg_width    (cfg_width[2]),
    .cfg_rows     (cfg_rows[2]),
    .cfg_capacity (cfg_capacity[2]),
    .cfg_credit   (cfg_credit[2]),
    .cfg_scale    (cfg_quant[2][15:0]),
    .cfg_shift    (cfg_quant[2][20:16]),
    .cfg_zero     (cfg_quant[2][28:21]),
    .ctl_start    (ctl_start[2]),
    .sts_busy     (sts_busy[2]),
    .sts_done     (sts_done[2]),
    .sts_error    (sts_error[2]),
    .sts_ready    (sts_ready[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (stage_scan_out[1]),
    .scan_out     (stage_scan_out[2])
  );

  lfe_stage u_stage3 (
    .clk_core     (clk_core),
    .rst_core_n   (stage_rst_n[3]),
    .up_data      (up_data[3]),
    .up_valid     (up_valid[3]),
    .up_credit    (up_credit[3]),
    .dn_data      (dn_data[3]),
    .dn_valid     (dn_valid[3]),
    .dn_credit    (dn_credit[3]),
    .wt_we        (wt_we[3]),
    .wt_addr      (wt_addr[3]),
    .wt_wdata     (wt_wdata[3]),
    .cfg_kernel   (cfg_layer[3][1:0]),
    .cfg_stride   (cfg_layer[3][2]),
    .cfg_cin      (cfg_layer[3][7:3]),
    .cfg_cout     (cfg_layer[3][12:8]),
    .cfg_width    (cfg_width[3]),
    .cfg_rows     (cfg_rows[3]),
    .cfg_capacity (cfg_capacity[3]),
    .cfg_credit   (cfg_credit[3]),
    .cfg_scale    (cfg_quant[3][15:0]),
    .cfg_shift    (cfg_quant[3][20:16]),
    .cfg_zero     (cfg_quant[3][28:21]),
    .ctl_start    (ctl_start[3]),
    .sts_busy     (sts_busy[3]),
    .sts_done     (sts_done[3]),
    .sts_error    (sts_error[3]),
    .sts_ready    (sts_ready[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (stage_scan_out[2]),
    .scan_out     (stage_scan_out[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out = {2'b00, stage_scan_out[3]};

  // A strip starts only when every stage reports done (review R16), so a start never
  // reaches a stage that is still busy, and it lasts one cycle.
  for (genvar s = 0; s < 4; s++) begin : g_start_check
    start_meets_idle_stage: assert property (@(posedge clk_core) disable iff (!core_rst_n)
      ctl_start[s] |-> !sts_busy[s] && !$past(ctl_start[s]));
  end

endmodule
