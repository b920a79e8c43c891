module lfe_stage #(
  parameter int LANES = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [63:0]  up_data,
  input  logic         up_valid,
  output logic [9:0]   up_credit,

  output logic [63:0]  dn_data,
  output logic         dn_valid,
  input  logic [9:0]   dn_credit,

  input  logic         wt_we,
  input  logic [7:0]   wt_addr,
  input  logic [127:0] wt_wdata,

  input  logic [1:0]   cfg_kernel,
  input  logic         cfg_stride,
  input  logic [4:0]   cfg_cin,
  input  logic [4:0]   cfg_cout,
  input  logic [6:0]   cfg_width,
  input  logic [7:0]   cfg_rows,
  input  logic [9:0]   cfg_capacity,
  input  logic [9:0]   cfg_credit,
  input  logic [15:0]  cfg_scale,
  input  logic [4:0]   cfg_shift,
  input  logic [7:0]   cfg_zero,
  input  logic         ctl_start,

  output logic         sts_busy,
  output logic         sts_done,
  output logic         sts_error,
  output logic         sts_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // an out-of-range LANES instantiates a module that does not exist, so that elaboration stops
  if (LANES < 12 || LANES > 16) begin : g_lanes_out_of_range
    lanes_must_be_12_to_16 u_check ();
  end

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // revision C0 gates the clock of every SRAM and of the register groups that load rarely
`ifdef LFE_C0
  localparam bit GATED = 1'b1;
`else
  localparam bit GATED = 1'b0;
`endif

  // configuration and status
  logic        rst_n;
  logic        start;
  logic        go;
  logic        busy;
  logic        halt;
  logic [9:0]  capacity;
  logic [9:0]  credit;
  logic [15:0] scale;
  logic [4:0]  shift;
  logic [7:0]  zero;
  logic [3:0]  cout_last;
  logic [2:0]  kernel_last;
  logic        stride2;
  logic        words2;
  logic [2:0]  channel_last;
  logic [6:0]  width_out_last;
  logic [7:0]  height_out_last;
  logic [7:0]  row_words;
  logic [6:0]  row_jump;
  logic [2:0]  pixel_shrink;
  logic [3:0]  rest_shrink;
  logic [2:0]  end_rows;
  logic        buffet_error;
  logic        sequence_done;
  logic        strip_sent;
  logic [9:0]  credit_count;
  logic [9:0]  occupancy;

  stage_cfg #(
    .GATED (GATED)
  ) u_cfg (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .cfg_kernel      (cfg_kernel),
    .cfg_stride      (cfg_stride),
    .cfg_cin         (cfg_cin),
    .cfg_cout        (cfg_cout),
    .cfg_width       (cfg_width),
    .cfg_rows        (cfg_rows),
    .cfg_capacity    (cfg_capacity),
    .cfg_credit      (cfg_credit),
    .cfg_scale       (cfg_scale),
    .cfg_shift       (cfg_shift),
    .cfg_zero        (cfg_zero),
    .ctl_start       (ctl_start),
    .buffet_error    (buffet_error),
    .sequence_done   (sequence_done),
    .strip_sent      (strip_sent),
    .credit_count    (credit_count),
    .occupancy       (occupancy),
    .rst_n           (rst_n),
    .start           (start),
    .go              (go),
    .busy            (busy),
    .halt            (halt),
    .capacity        (capacity),
    .credit          (credit),
    .scale           (scale),
    .shift           (shift),
    .zero            (zero),
    .cout_last       (cout_last),
    .kernel_last     (kernel_last),
    .stride2         (stride2),
    .words2          (words2),
    .channel_last    (channel_last),
    .width_out_last  (width_out_last),
    .height_out_last (height_out_last),
    .row_words       (row_words),
    .row_jump        (row_jump),
    .pixel_shrink    (pixel_shrink),
    .rest_shrink     (rest_shrink),
    .end_rows        (end_rows),
    .sts_busy        (sts_busy),
    .sts_done        (sts_done),
    .sts_error       (sts_error),
    .sts_ready       (sts_ready)
  );

  // links
  logic [63:0] fill_data;
  logic        fill_valid;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_pop;

  stage_link #(
    .GATED (GATED)
  ) u_link (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .credit_load  (credit),
    .up_data      (up_data),
    .up_valid     (up_valid),
    .fill_data    (fill_data),
    .fill_valid   (fill_valid),
    .dn_credit    (dn_credit),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_pop     (word_pop),
    .dn_data      (dn_data),
    .dn_valid     (dn_valid),
    .credit_count (credit_count)
  );

  // line buffet
  logic        read_request;
  logic [9:0]  read_offset;
  logic        read_grant;
  logic [63:0] read_data;
  logic        shrink_request;
  logic [9:0]  shrink_count;
  logic        shrink_grant;
  logic [5:0]  bank_read;
  logic [6:0]  read_row;
  logic [5:0]  bank_write;
  logic [5:0]  bank_enable;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] bank_data;

  buffet_ctrl #(
    .GATED (GATED)
  ) u_buffet_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .halt           (halt),
    .capacity       (capacity),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .read_request   (read_request),
    .read_offset    (read_offset),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .shrink_request (shrink_request),
    .shrink_count   (shrink_count),
    .shrink_grant   (shrink_grant),
    .up_credit      (up_credit),
    .occupancy      (occupancy),
    .error          (buffet_error),
    .bank_read      (bank_read),
    .read_row       (read_row),
    .bank_write     (bank_write),
    .bank_enable    (bank_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .bank_data      (bank_data)
  );

  line_buffet #(
    .GATED (GATED)
  ) u_line_buffet (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_enable (bank_enable),
    .read_row    (read_row),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_data   (bank_data)
  );

  // window sequence
  logic       term_valid;
  logic       term_first;
  logic       term_last;
  logic [7:0] term_act;
  logic [7:0] weight_addr;
  logic       pixel_strip_end;
  logic       release_result;

  window_seq #(
    .GATED (GATED)
  ) u_window_seq (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .go              (go),
    .run             (busy),
    .kernel_last     (kernel_last),
    .words2          (words2),
    .channel_last    (channel_last),
    .width_out_last  (width_out_last),
    .height_out_last (height_out_last),
    .row_words       (row_words),
    .row_jump        (row_jump),
    .pixel_shrink    (pixel_shrink),
    .rest_shrink     (rest_shrink),
    .end_rows        (end_rows),
    .stride2         (stride2),
    .read_request    (read_request),
    .read_offset     (read_offset),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .shrink_request  (shrink_request),
    .shrink_count    (shrink_count),
    .shrink_grant    (shrink_grant),
    .term_valid      (term_valid),
    .term_first      (term_first),
    .term_last       (term_last),
    .term_act        (term_act),
    .weight_addr     (weight_addr),
    .pixel_strip_end (pixel_strip_end),
    .result_release  (release_result),
    .done            (sequence_done)
  );

  // weights
  logic [127:0] weights;

  weight_store #(
    .GATED (GATED)
  ) u_weight_store (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wt_we       (wt_we),
    .wt_addr     (wt_addr),
    .wt_wdata    (wt_wdata),
    .read_enable (term_valid),
    .read_addr   (weight_addr),
    .read_data   (weights)
  );

  // lanes
  logic                  mac_clk;
  logic [32*LANES-1:0]   acc;
  logic                  acc_done;

  clock_gate u_mac_gate (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (mac_clk)
  );

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk        (clk_core),
    .gclk       (mac_clk),
    .rst_n      (rst_n),
    .term_valid (term_valid),
    .term_first (term_first),
    .term_last  (term_last),
    .term_act   (term_act),
    .weights    (weights),
    .acc        (acc),
    .acc_done   (acc_done)
  );

  // requantizer and packer
  // When gated, the requantizer's pipeline is clocked only while a channel is in flight,
  // and its result set only when the lanes hand over a pixel.
  logic       requant_clk;
  logic       result_clk;
  logic       requant_working;
  logic       slot_free;
  logic       word_start;
  logic       channel_valid;
  logic [7:0] channel_value;
  logic [2:0] channel_byte;
  logic       channel_word_first;
  logic       channel_word_last;
  logic       channel_strip_last;

  clock_gate u_requant_gate (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .enable  (GATED ? requant_working : busy),
    .scan_en (scan_en),
    .gclk    (requant_clk)
  );

  if (GATED) begin : g_gated
    clock_gate u_result_gate (
      .clk     (clk_core),
      .rst_n   (rst_n),
      .enable  (acc_done),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );
  end
  else begin : g_free
    assign result_clk = requant_clk;
  end

  requant #(
    .LANES (LANES)
  ) u_requant (
    .clk            (clk_core),
    .gclk           (requant_clk),
    .result_clk     (result_clk),
    .rst_n          (rst_n),
    .cout_last      (cout_last),
    .scale          (scale),
    .shift          (shift),
    .zero           (zero),
    .load           (acc_done),
    .acc            (acc),
    .strip_end      (pixel_strip_end),
    .release_result (release_result),
    .slot_free      (slot_free),
    .word_start     (word_start),
    .out_valid      (channel_valid),
    .out_value      (channel_value),
    .out_byte       (channel_byte),
    .out_word_first (channel_word_first),
    .out_word_last  (channel_word_last),
    .out_strip_last (channel_strip_last),
    .working        (requant_working)
  );

  out_pack #(
    .GATED (GATED)
  ) u_out_pack (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    // after an error the gated lanes stop mid-pixel, so nothing that the lanes or the requantizer still hold leaves
    .in_valid      (channel_valid & ~halt),
    .in_value      (channel_value),
    .in_byte       (channel_byte),
    .in_word_first (channel_word_first),
    .in_word_last  (channel_word_last),
    .in_strip_last (channel_strip_last),
    .word_start    (word_start),
    .slot_free     (slot_free),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pop      (word_pop),
    .strip_sent    (strip_sent)
  );

endmodule
