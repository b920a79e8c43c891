`timescale 1ns/1ps

module lfe_tb;
  import lfe_ref_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic [1:0] dest;
  } weight_beat_t;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic [63:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tready;

  logic [63:0] feat_tdata;
  logic feat_tvalid;
  logic feat_tlast;
  logic feat_tuser;
  logic feat_tready = 1'b0;

  logic [127:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  logic [1:0] wgt_tdest = 2'd0;
  logic wgt_tready;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [5:0] scan_out;

  lfe_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .feat_tdata(feat_tdata),
    .feat_tvalid(feat_tvalid),
    .feat_tlast(feat_tlast),
    .feat_tuser(feat_tuser),
    .feat_tready(feat_tready),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tdest(wgt_tdest),
    .wgt_tready(wgt_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  longint max_cycles = 0;

  // random numbers, one generator for the sequence and one for the streams
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed_value);
      state = seed_value;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  random_source test_source = new(64'h243F6A8885A308D3);
  random_source stream_source = new(64'h13198A2E03707344);

  function automatic int unsigned test_random();
    return test_source.next();
  endfunction

  function automatic int test_range(int low, int high);
    return test_source.range(low, high);
  endfunction

  function automatic int stream_percent();
    return stream_source.range(0, 99);
  endfunction

  function automatic int stream_range(int low, int high);
    return stream_source.range(low, high);
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_reg keeps 10 ns, with a phase against clk_core that changes with the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(0.313 + 0.1731 * (phase_seed % 29));
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  // failure

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", reason, test_name, core_cycle, $time);
      $fatal(1, "lfe_tb stopped on a failed check");
    end
  endtask

  // stream state

  longint core_cycle = 0;
  bit port_checks = 1'b0;
  bit flush_streams = 1'b0;

  beat_t pixel_queue[$];
  weight_beat_t weight_queue[$];
  beat_t expect_queue[$];

  int pix_idle_percent = 0;
  int pix_burst_max = 0;
  int pix_gap_max = 0;
  int pix_spell_left = 0;
  bit pix_spell_gap = 1'b0;
  int wgt_idle_percent = 0;
  int feat_mode = 0;
  int feat_busy_percent = 0;
  int spell_low_min = 200;
  int spell_low_max = 3000;
  int spell_high_min = 100;
  int spell_high_max = 2000;
  int spell_left = 0;
  bit spell_low = 1'b0;

  longint pixels_accepted = 0;
  longint weights_accepted = 0;
  longint features_accepted = 0;
  longint features_expected = 0;
  longint weights_at_last_feature = 0;
  realtime last_weight_time[4] = '{0.0, 0.0, 0.0, 0.0};
  longint row_end_cycles[$];

  bit feat_held = 1'b0;
  beat_t feat_held_beat = '0;

  bit core_release_watch = 1'b0;
  int core_release_edges = 0;
  bit pix_ready_seen = 1'b0;
  bit wgt_ready_seen = 1'b0;

  // outputs are sampled mid-cycle, so that the edge processes never race the design's flops
  logic pix_tready_s = 1'b0;
  logic wgt_tready_s = 1'b0;
  logic feat_tvalid_s = 1'b0;
  logic feat_tlast_s = 1'b0;
  logic feat_tuser_s = 1'b0;
  logic [63:0] feat_tdata_s = '0;
  logic rst_core_s = 1'b0;

  always @(negedge clk_core) begin
    pix_tready_s = pix_tready;
    wgt_tready_s = wgt_tready;
    feat_tvalid_s = feat_tvalid;
    feat_tlast_s = feat_tlast;
    feat_tuser_s = feat_tuser;
    feat_tdata_s = feat_tdata;
    rst_core_s = rst_core_n;
  end

  // streams and core port checks
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (max_cycles > 0 && core_cycle > max_cycles)
      fail($sformatf("watchdog after %0d core cycles", max_cycles));

    // ports closed in core reset
    if (port_checks && !rst_core_s) begin
      if (pix_tready_s !== 1'b0 || wgt_tready_s !== 1'b0 || feat_tvalid_s !== 1'b0)
        fail($sformatf("port open in core reset: pix_tready %b wgt_tready %b feat_tvalid %b",
                       pix_tready_s, wgt_tready_s, feat_tvalid_s));
    end
    if (port_checks && rst_core_s) begin
      if ($isunknown({pix_tready_s, wgt_tready_s, feat_tvalid_s}))
        fail($sformatf("unknown stream control: pix_tready %b wgt_tready %b feat_tvalid %b",
                       pix_tready_s, wgt_tready_s, feat_tvalid_s));
      if (feat_tvalid_s === 1'b1 && $isunknown({feat_tdata_s, feat_tlast_s, feat_tuser_s}))
        fail("unknown feature beat");
    end

    // ports open again after core reset
    if (core_release_watch && rst_core_s) begin
      core_release_edges++;
      if (pix_tready_s === 1'b1)
        pix_ready_seen = 1'b1;
      if (wgt_tready_s === 1'b1)
        wgt_ready_seen = 1'b1;
      if (pix_ready_seen && wgt_ready_seen)
        core_release_watch = 1'b0;
      else if (core_release_edges > 18)
        fail($sformatf("ports still closed 16 cycles after core reset release: pix_tready %b wgt_tready %b",
                       pix_tready_s, wgt_tready_s));
    end

    // transfers of the last cycle
    if (pix_tvalid === 1'b1 && pix_tready_s === 1'b1) begin
      pixels_accepted++;
      if (pixel_queue.size() > 0)
        void'(pixel_queue.pop_front());
    end
    if (wgt_tvalid === 1'b1 && wgt_tready_s === 1'b1) begin
      weights_accepted++;
      last_weight_time[wgt_tdest] = $realtime;
      if (weight_queue.size() > 0)
        void'(weight_queue.pop_front());
    end
    if (feat_tvalid_s === 1'b1 && feat_tready === 1'b1) begin
      beat_t expected;
      features_accepted++;
      if (feat_tlast_s === 1'b1)
        row_end_cycles.push_back(core_cycle);
      if (expect_queue.size() == 0) begin
        fail($sformatf("feature word %0d not expected: data %h last %b user %b",
                       features_accepted, feat_tdata_s, feat_tlast_s, feat_tuser_s));
      end else begin
        expected = expect_queue.pop_front();
        if (expect_queue.size() == 0)
          weights_at_last_feature = weights_accepted;
        if (feat_tdata_s !== expected.data || feat_tlast_s !== expected.last || feat_tuser_s !== expected.user)
          fail($sformatf("feature word %0d: data %h last %b user %b, expected %h last %b user %b",
                         features_accepted, feat_tdata_s, feat_tlast_s, feat_tuser_s,
                         expected.data, expected.last, expected.user));
      end
    end

    // a feature beat stays until taken
    if (port_checks && feat_held && rst_core_s) begin
      if (feat_tvalid_s !== 1'b1 || feat_tdata_s !== feat_held_beat.data || feat_tlast_s !== feat_held_beat.last
          || feat_tuser_s !== feat_held_beat.user)
        fail("feature beat withdrawn or changed before its transfer");
    end
    feat_held = rst_core_s && feat_tvalid_s === 1'b1 && feat_tready !== 1'b1;
    feat_held_beat = '{data: feat_tdata_s, last: feat_tlast_s, user: feat_tuser_s};

    if (flush_streams) begin
      pixel_queue.delete();
      weight_queue.delete();
      pix_tvalid <= 1'b0;
      wgt_tvalid <= 1'b0;
      flush_streams = 1'b0;
    end else begin
      // pixel source, at random gaps or in bursts at full rate
      if (pix_burst_max > 0) begin
        if (pix_spell_left == 0) begin
          pix_spell_gap = !pix_spell_gap;
          pix_spell_left = pix_spell_gap ? stream_range(1, pix_gap_max) : stream_range(1, pix_burst_max);
        end
        pix_spell_left--;
      end
      if (!(pix_tvalid === 1'b1 && pix_tready_s !== 1'b1)) begin
        if (pixel_queue.size() > 0 && !(pix_burst_max > 0 && pix_spell_gap)
            && stream_percent() >= pix_idle_percent) begin
          pix_tvalid <= 1'b1;
          pix_tdata <= pixel_queue[0].data;
          pix_tlast <= pixel_queue[0].last;
          pix_tuser <= pixel_queue[0].user;
        end else begin
          pix_tvalid <= 1'b0;
        end
      end

      // weight source
      if (!(wgt_tvalid === 1'b1 && wgt_tready_s !== 1'b1)) begin
        if (weight_queue.size() > 0 && stream_percent() >= wgt_idle_percent) begin
          wgt_tvalid <= 1'b1;
          wgt_tdata <= weight_queue[0].data;
          wgt_tlast <= weight_queue[0].last;
          wgt_tdest <= weight_queue[0].dest;
        end else begin
          wgt_tvalid <= 1'b0;
        end
      end
    end

    // feature sink
    case (feat_mode)
      0: feat_tready <= 1'b1;
      1: feat_tready <= stream_percent() >= feat_busy_percent;
      default: begin
        if (spell_left == 0) begin
          spell_low = !spell_low;
          spell_left = spell_low ? stream_range(spell_low_min, spell_low_max)
                                 : stream_range(spell_high_min, spell_high_max);
        end
        spell_left--;
        feat_tready <= !spell_low && stream_percent() >= feat_busy_percent;
      end
    endcase
  end

  // register port checks
  bit reg_checks = 1'b0;
  bit reg_ack_last = 1'b0;

  logic reg_ack_s = 1'b0;
  logic [31:0] reg_rdata_s = '0;

  always @(negedge clk_reg) begin
    reg_ack_s = reg_ack;
    reg_rdata_s = reg_rdata;
    if (reg_checks) begin
      if (!rst_reg_n && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b in register reset", reg_ack));
      if (rst_reg_n && $isunknown(reg_ack))
        fail("unknown reg_ack");
      if (reg_ack === 1'b1 && reg_ack_last)
        fail("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail("reg_ack with no request");
      if (reg_ack === 1'b1 && reg_we === 1'b0 && $isunknown(reg_rdata))
        fail("unknown reg_rdata");
    end
    reg_ack_last = reg_ack === 1'b1;
  end

  // register port

  int last_reg_cycles = 0;
  realtime last_ack_time = 0.0;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed, input int limit,
                            input bit back_to_back);
    int cycles = 0;
    completed = 1'b0;
    rdata = '0;
    if (!back_to_back)
      @(posedge clk_reg);
    if (!rst_reg_n)
      return;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    forever begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
      cycles++;
      if (reg_ack_s === 1'b1) begin
        rdata = reg_rdata_s;
        completed = 1'b1;
        reg_req <= 1'b0;
        last_reg_cycles = cycles;
        last_ack_time = $realtime;
        return;
      end
      if (cycles >= limit)
        fail($sformatf("register %s of 0x%02h not acknowledged in %0d cycles", write ? "write" : "read",
                       addr, limit));
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, addr, data, unused, completed, 3, 1'b0);
    if (!completed)
      fail($sformatf("write of 0x%02h cut", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, addr, 32'd0, data, completed, 3, 1'b0);
    if (!completed)
      fail($sformatf("read of 0x%02h cut", addr));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic write_config(input config_t cfg);
    reg_write(ADDR_STRIP, strip_word(cfg));
    for (int i = 0; i < 4; i++) begin
      reg_write(layer_addr(i), layer_word(cfg.layer[i]));
      reg_write(quant_addr(i), quant_word(cfg.layer[i]));
    end
  endtask

  task automatic check_config_registers(input config_t cfg, input string what);
    expect_register(ADDR_STRIP, strip_word(cfg), what);
    for (int i = 0; i < 4; i++) begin
      expect_register(layer_addr(i), layer_word(cfg.layer[i]), what);
      expect_register(quant_addr(i), quant_word(cfg.layer[i]), what);
    end
  endtask

  // status

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if ((status & mask) == value)
        return;
      repeat (4) @(posedge clk_reg);
    end
    fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, status, value, mask));
  endtask

  task automatic wait_core_ready();
    wait_status(32'h1 << STATUS_CORE_READY, 32'h1 << STATUS_CORE_READY, 50, "CORE_READY after core reset");
  endtask

  // weights

  // weights that each stage holds, stage i from word 256 i
  logic [127:0] stage_weights[] = new[4 * WEIGHT_WORDS];

  function automatic void make_weights(input layer_t layer, input int magnitude, output logic [127:0] words[]);
    words = new[WEIGHT_WORDS];
    for (int n = 0; n < WEIGHT_WORDS; n++) begin
      for (int l = 0; l < CHANNELS; l++) begin
        if (l < int'(layer.cout) && magnitude < 128)
          words[n][8 * l +: 8] = 8'(test_range(-magnitude, magnitude));
        else
          words[n][8 * l +: 8] = 8'(test_random());
      end
    end
  endfunction

  function automatic int packet_beats(input layer_t layer);
    int k = kernel_size(layer.kernel);
    return k * k * int'(layer.cin);
  endfunction

  task automatic send_packet(input int stage, input logic [127:0] words[], input int beats);
    for (int n = 0; n < beats; n++)
      weight_queue.push_back('{data: words[n % WEIGHT_WORDS], last: n == beats - 1, dest: 2'(stage)});
  endtask

  task automatic place_words(inout logic [127:0] weights[], input int stage, input logic [127:0] words[]);
    for (int n = 0; n < WEIGHT_WORDS; n++)
      weights[stage * WEIGHT_WORDS + n] = words[n];
  endtask

  task automatic load_weights(input config_t cfg, input int magnitude);
    logic [127:0] words[];
    for (int i = 0; i < 4; i++) begin
      make_weights(cfg.layer[i], magnitude, words);
      place_words(stage_weights, i, words);
      send_packet(i, words, packet_beats(cfg.layer[i]));
    end
  endtask

  task automatic wait_weights_sent(input int limit);
    for (int i = 0; i < limit && weight_queue.size() > 0; i++)
      @(posedge clk_core);
    if (weight_queue.size() > 0)
      fail($sformatf("%0d weight beats not taken in %0d cycles", weight_queue.size(), limit));
  endtask

  // layers and strips

  function automatic layer_t make_layer(input int kernel, input bit stride, input int cin, input int cout,
                                        inout real input_spread);
    layer_t layer;
    real spread;
    int shift = 0;
    layer.kernel = kernel == 1 ? 2'd0 : kernel == 3 ? 2'd1 : 2'd2;
    layer.stride = stride;
    layer.cin = 5'(cin);
    layer.cout = 5'(cout);
    layer.scale = 16'(test_range(8192, 65535));
    // shift chosen for an output spread of about 24 codes
    spread = $sqrt(real'(kernel * kernel * cin)) * input_spread * 74.0 * real'(layer.scale);
    while (spread > 24.0 && shift < 31) begin
      spread = spread / 2.0;
      shift++;
    end
    layer.shift = 5'(shift);
    layer.zero = 8'(test_range(-8, 8));
    input_spread = 24.0;
    return layer;
  endfunction

  function automatic config_t make_chain(input int width, input int rows, input int count,
                                         input int kernels[4], input int strides[4], input int channels[5]);
    config_t cfg;
    real spread = 74.0;
    cfg.width = 7'(width);
    cfg.rows = 8'(rows);
    cfg.count = 16'(count);
    for (int i = 0; i < 4; i++)
      cfg.layer[i] = make_layer(kernels[i], strides[i] == 2, channels[i], channels[i + 1], spread);
    return cfg;
  endfunction

  function automatic void make_pixels(input config_t cfg, output byte pixels[]);
    pixels = new[int'(cfg.width) * int'(cfg.rows) * CHANNELS];
    foreach (pixels[i])
      pixels[i] = byte'(test_random());
  endfunction

  // queue the pixels and the expected features of every strip of a run
  task automatic queue_strips(input config_t cfg, input logic [127:0] weights[], input int strips);
    for (int s = 0; s < strips; s++) begin
      byte pixels[];
      logic [63:0] words[$];
      beat_t beats[$];
      int per_row;
      make_pixels(cfg, pixels);
      strip_words(cfg, pixels, words);
      strip_beats(cfg, pixels, weights, beats);
      per_row = int'(cfg.width) * words_per_pixel(int'(cfg.layer[0].cin));
      foreach (words[n])
        pixel_queue.push_back('{data: words[n], last: (n % per_row) == per_row - 1, user: n == 0});
      foreach (beats[n])
        expect_queue.push_back(beats[n]);
      features_expected += beats.size();
    end
  endtask

  task automatic start_run(input int limit);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, ADDR_CONTROL, 32'd1, unused, completed, limit, 1'b0);
    if (!completed)
      fail("START write cut");
  endtask

  task automatic wait_features(input longint limit, input string what);
    longint begin_cycle = core_cycle;
    while (expect_queue.size() > 0) begin
      repeat (16) @(posedge clk_core);
      if (core_cycle - begin_cycle > limit)
        fail($sformatf("%s: %0d of %0d feature words missing after %0d cycles", what, expect_queue.size(),
                       features_expected, limit));
    end
  endtask

  task automatic wait_run_end(input string what);
    logic [31:0] status;
    wait_status(32'h0000_00F7, 32'h0000_0002, 400, what);
  endtask

  // a complete run: configuration, weights, pixels, start, every word checked
  task automatic legal_run(input config_t cfg, input int strips, input bit new_weights, input string what);
    string fault;
    longint budget;
    longint words_before = features_expected;
    cfg.count = 16'(strips);
    fault = config_fault(cfg);
    if (fault != "")
      fail($sformatf("%s: bench configuration is illegal (%s)", what, fault));
    write_config(cfg);
    if (new_weights) begin
      // a packet still queued at START may go to this run or the next
      load_weights(cfg, 128);
      wait_weights_sent(4000);
    end
    queue_strips(cfg, stage_weights, strips);
    start_run(4000);
    budget = 4 * strips * strip_cycles(cfg) + 20000;
    wait_features(budget, what);
    wait_run_end(what);
    $display("run %s: %0d strips of %0dx%0d, %0d feature words", what, strips, cfg.width, cfg.rows,
             features_expected - words_before);
  endtask

  // resets

  task automatic pulse_reset(input bit core, input bit register, input real length_ns);
    if (core) begin
      rst_core_n = 1'b0;
      flush_streams = 1'b1;
      expect_queue.delete();
      core_release_watch = 1'b0;
    end
    if (register)
      rst_reg_n = 1'b0;
    #0.002;
    if (core && port_checks && (pix_tready !== 1'b0 || wgt_tready !== 1'b0 || feat_tvalid !== 1'b0))
      fail($sformatf("stream port not closed at core reset assertion: pix_tready %b wgt_tready %b feat_tvalid %b",
                     pix_tready, wgt_tready, feat_tvalid));
    if (register && reg_checks && reg_ack !== 1'b0)
      fail("reg_ack not low at register reset assertion");
    #(length_ns - 0.002);
    if (core) begin
      rst_core_n = 1'b1;
      core_release_edges = 0;
      pix_ready_seen = 1'b0;
      wgt_ready_seen = 1'b0;
      core_release_watch = 1'b1;
    end
    if (register)
      rst_reg_n = 1'b1;
  endtask

  localparam real MIN_RESET_NS = 40.0;

  // chains used by several tests

  function automatic config_t small_chain(input int count);
    return make_chain(10, 9, count, '{3, 1, 3, 1}, '{1, 1, 1, 1}, '{4, 4, 8, 4, 4});
  endfunction

  function automatic config_t tiny_chain();
    return make_chain(6, 5, 1, '{3, 1, 1, 3}, '{1, 1, 1, 1}, '{2, 3, 3, 5, 2});
  endfunction

  // workload

  task automatic test_workload();
    config_t cfg;
    int rows;
    longint period;
    int figure;
    if (!$value$plusargs("rows=%d", rows))
      rows = 12;
    cfg = make_chain(64, rows, 2, '{3, 3, 3, 3}, '{1, 1, 1, 1}, '{16, 16, 16, 16, 16});
    feat_mode = 0;
    row_end_cycles.delete();
    legal_run(cfg, 2, 1'b1, "workload");
    // the figure comes from the first strip alone, as the second starts with an empty chain
    while (row_end_cycles.size() > stage_rows(cfg, 4))
      void'(row_end_cycles.pop_back());
    if (row_end_cycles.size() < 4)
      fail($sformatf("workload gave %0d output rows in a strip, 4 needed", row_end_cycles.size()));
    for (int r = 1; r < row_end_cycles.size(); r++)
      $display("workload row %0d ends at cycle %0d, %0d after the row before", r, row_end_cycles[r],
               row_end_cycles[r] - row_end_cycles[r - 1]);
    period = (row_end_cycles[row_end_cycles.size() - 1] - row_end_cycles[0]) / (row_end_cycles.size() - 1);
    figure = int'((period + stage_width(cfg, 1) / 2) / stage_width(cfg, 1));
    $display("workload row period %0d cycles over stage 0 output width %0d", period, stage_width(cfg, 1));
    $display("FIGURE cycles_per_pixel %0d", figure);
  endtask

  // mixed kernels and strides

  task automatic test_mixed();
    config_t cfg;
    pix_idle_percent = 10;
    feat_mode = 1;
    feat_busy_percent = 10;
    cfg = make_chain(24, 15, 2, '{1, 5, 3, 1}, '{1, 2, 1, 2}, '{3, 10, 6, 12, 5});
    legal_run(cfg, 2, 1'b1, "1x1, 5x5 stride 2, 3x3, 1x1 stride 2");
    cfg = make_chain(17, 11, 3, '{3, 1, 3, 1}, '{1, 2, 1, 1}, '{4, 8, 8, 4, 16});
    // stage 2 gives outputs near 0, so that stage 3 meets many exact halves
    cfg.layer[2].shift = cfg.layer[2].shift + 5'd5;
    cfg.layer[2].zero = 8'sd0;
    cfg.layer[3].scale = 16'd1;
    cfg.layer[3].shift = 5'd1;
    cfg.layer[3].zero = -8'sd3;
    legal_run(cfg, 3, 1'b1, "3x3 then 1x1 stride 2");
    cfg = make_chain(22, 11, 2, '{1, 5, 1, 3}, '{1, 2, 1, 1}, '{2, 10, 3, 7, 9});
    cfg.layer[3].scale = 16'd1;
    cfg.layer[3].shift = 5'd0;
    legal_run(cfg, 2, 1'b1, "1x1 then 5x5 stride 2");
  endtask

  // feature back-pressure

  task automatic test_backpressure();
    config_t cfg;
    pix_idle_percent = 30;
    feat_mode = 2;
    feat_busy_percent = 20;
    cfg = make_chain(16, 8, 3, '{3, 1, 3, 1}, '{1, 1, 1, 1}, '{8, 8, 16, 8, 8});
    legal_run(cfg, 3, 1'b1, "long feature stalls");
    feat_mode = 1;
    feat_busy_percent = 60;
    cfg = make_chain(12, 7, 2, '{1, 3, 1, 3}, '{1, 1, 1, 1}, '{16, 16, 9, 12, 16});
    legal_run(cfg, 2, 1'b1, "random feature stalls");
  endtask

  // weight loading against runs

  task automatic test_weights();
    config_t cfg;
    logic [127:0] next_weights[];
    logic [127:0] words[];
    longint accepted_at_ack;
    logic [31:0] status;
    int beats;
    bit start_taken;
    feat_mode = 1;
    feat_busy_percent = 20;

    // weights for the next run offered right after the start's reg_ack
    cfg = small_chain(2);
    write_config(cfg);
    load_weights(cfg, 128);
    wait_weights_sent(4000);
    queue_strips(cfg, stage_weights, 2);
    start_run(4000);
    accepted_at_ack = weights_accepted;
    next_weights = new[4 * WEIGHT_WORDS];
    for (int i = 0; i < 4; i++) begin
      make_weights(cfg.layer[i], 128, words);
      place_words(next_weights, i, words);
      send_packet(i, words, packet_beats(cfg.layer[i]));
    end
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[15:12] !== 4'hF)
      fail($sformatf("STATUS %h during a run, BUSY and four locks expected", status));
    wait_features(4 * 2 * strip_cycles(cfg) + 20000, "run with weights held off");
    if (weights_at_last_feature - accepted_at_ack > 2)
      fail($sformatf("%0d weight beats taken while every stage was locked, at most 2 allowed",
                     weights_at_last_feature - accepted_at_ack));
    wait_run_end("run with weights held off");
    wait_weights_sent(2000);
    wait_status(32'h0000_FF00, 32'h0000_0F00, 50, "weights valid and unlocked after the run");
    stage_weights = next_weights;
    legal_run(cfg, 1, 1'b0, "run on the weights held off");

    // a start in the middle of a weight packet
    cfg = make_chain(9, 7, 1, '{1, 5, 1, 1}, '{1, 1, 1, 1}, '{3, 6, 4, 4, 2});
    write_config(cfg);
    load_weights(cfg, 128);
    wait_weights_sent(2000);
    make_weights(cfg.layer[1], 128, words);
    place_words(stage_weights, 1, words);
    beats = packet_beats(cfg.layer[1]);
    wgt_idle_percent = 85;
    accepted_at_ack = weights_accepted;
    send_packet(1, words, beats);
    while (weights_accepted - accepted_at_ack < beats / 3)
      @(posedge clk_core);
    queue_strips(cfg, stage_weights, 1);
    start_run(4000);
    if (weight_queue.size() != 0 || last_weight_time[1] > last_ack_time)
      fail("START acknowledged before its stage's weight packet was complete");
    wgt_idle_percent = 0;
    wait_features(4 * strip_cycles(cfg) + 20000, "start in a weight packet");
    wait_run_end("start in a weight packet");

    // a start with no valid weights waits for the packet
    pulse_reset(1'b1, 1'b0, 100.0);
    wait_core_ready();
    cfg = tiny_chain();
    write_config(cfg);
    start_taken = 1'b0;
    fork
      begin
        start_run(4000);
        start_taken = 1'b1;
      end
      begin
        repeat (60) @(posedge clk_reg);
        if (start_taken)
          fail("START acknowledged with no valid weights");
        load_weights(cfg, 128);
      end
    join
    queue_strips(cfg, stage_weights, 1);
    wait_features(4 * strip_cycles(cfg) + 20000, "start before its weights");
    wait_run_end("start before its weights");

    // packets for a busy stage, at random gaps
    cfg = small_chain(1);
    write_config(cfg);
    wgt_idle_percent = 50;
    load_weights(cfg, 16);
    wait_weights_sent(4000);
    queue_strips(cfg, stage_weights, 1);
    start_run(4000);
    accepted_at_ack = weights_accepted;
    next_weights = new[4 * WEIGHT_WORDS];
    for (int i = 3; i >= 0; i--) begin
      make_weights(cfg.layer[i], 16, words);
      place_words(next_weights, i, words);
      send_packet(i, words, packet_beats(cfg.layer[i]));
    end
    wait_features(4 * strip_cycles(cfg) + 20000, "packets for busy stages");
    if (weights_at_last_feature - accepted_at_ack > 2)
      fail($sformatf("%0d weight beats taken for busy stages, at most 2 allowed",
                     weights_at_last_feature - accepted_at_ack));
    wait_run_end("packets for busy stages");
    wait_weights_sent(4000);
    stage_weights = next_weights;
    wgt_idle_percent = 0;
    legal_run(cfg, 1, 1'b0, "run on the packets for busy stages");
  endtask

  // illegal configurations

  task automatic refused_start(input config_t cfg, input string rule);
    logic [31:0] status;
    string fault = config_fault(cfg);
    if (fault == "")
      fail($sformatf("bench case '%s' is legal", rule));
    write_config(cfg);
    start_run(400);
    repeat (6) @(posedge clk_reg);
    read_status(status);
    if (status[STATUS_CFG_ERROR] !== 1'b1 || status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b1)
      fail($sformatf("%s (%s): STATUS %h, CFG_ERROR and the earlier DONE expected", rule, fault, status));
    $display("refused: %s (%s)", rule, fault);
  endtask

  task automatic test_illegal();
    config_t legal;
    config_t cfg;
    legal = small_chain(1);
    legal_run(legal, 1, 1'b1, "legal run before the refused starts");

    cfg = legal;
    cfg.layer[2].kernel = 2'd3;
    refused_start(cfg, "kernel code 3");
    cfg = legal;
    cfg.layer[0].cin = 5'd0;
    refused_start(cfg, "CIN 0");
    cfg = legal;
    cfg.layer[3].cin = 5'd17;
    cfg.layer[2].cout = 5'd17;
    refused_start(cfg, "CIN and COUT 17");
    cfg = legal;
    cfg.layer[3].cout = 5'd0;
    refused_start(cfg, "COUT 0");
    cfg = legal;
    cfg.layer[0].cout = 5'd31;
    cfg.layer[1].cin = 5'd31;
    refused_start(cfg, "COUT 31");
    cfg = make_chain(20, 12, 1, '{1, 5, 1, 1}, '{1, 1, 1, 1}, '{4, 11, 4, 4, 4});
    refused_start(cfg, "5x5 with CIN 11");
    cfg = make_chain(20, 12, 1, '{1, 3, 3, 1}, '{1, 1, 1, 1}, '{4, 16, 16, 4, 4});
    cfg.layer[2].cin = 5'd15;
    refused_start(cfg, "CIN of stage 2 differs from COUT of stage 1");
    cfg = legal;
    cfg.width = 7'd0;
    refused_start(cfg, "WIDTH 0");
    cfg = legal;
    cfg.width = 7'd65;
    refused_start(cfg, "WIDTH 65");
    cfg = legal;
    cfg.width = 7'd127;
    refused_start(cfg, "WIDTH 127");
    cfg = legal;
    cfg.rows = 8'd0;
    refused_start(cfg, "ROWS 0");
    cfg = legal;
    cfg.count = 16'd0;
    refused_start(cfg, "COUNT 0");
    cfg = make_chain(6, 20, 1, '{3, 3, 1, 3}, '{1, 1, 1, 1}, '{4, 4, 4, 4, 4});
    refused_start(cfg, "stage 3 input 2 pixels wide under a 3x3 kernel");
    cfg = make_chain(30, 6, 1, '{1, 5, 1, 3}, '{1, 2, 1, 1}, '{4, 4, 4, 4, 4});
    refused_start(cfg, "stage 3 input 1 row under a 3x3 kernel");
    cfg = make_chain(4, 12, 1, '{5, 1, 1, 1}, '{1, 1, 1, 1}, '{4, 4, 4, 4, 4});
    refused_start(cfg, "stage 0 input 4 pixels wide under a 5x5 kernel");

    legal_run(legal, 1, 1'b0, "legal run after the refused starts");
    expect_register(ADDR_STATUS, 32'h0001_0F02, "STATUS after the legal run");
  endtask

  // core reset in mid-traffic

  task automatic test_reset_core();
    config_t cfg;
    logic [31:0] status;
    longint half;
    logic [127:0] spare[];
    feat_mode = 1;
    feat_busy_percent = 30;
    pix_idle_percent = 20;
    for (int trial = 0; trial < 2; trial++) begin
      cfg = small_chain(3);
      write_config(cfg);
      load_weights(cfg, 128);
      wait_weights_sent(4000);
      queue_strips(cfg, stage_weights, 3);
      start_run(4000);
      // packets for the next run wait on the locks
      for (int i = 0; i < 4; i++) begin
        make_weights(cfg.layer[i], 128, spare);
        send_packet(i, spare, packet_beats(cfg.layer[i]));
      end
      half = features_accepted + expect_queue.size() / (trial + 2);
      while (features_accepted < half)
        @(posedge clk_core);
      repeat (test_range(0, 40)) @(posedge clk_core);
      #(real'(test_range(0, 900)) / 1000.0);
      fork
        pulse_reset(1'b1, 1'b0, real'(test_range(150, 300)));
        begin
          #60.0;
          read_status(status);
          if (status[16:0] !== 17'd0)
            fail($sformatf("STATUS %h in core reset, all 0 expected", status));
          // next traffic waits at the closed ports
          load_weights(cfg, 128);
          queue_strips(cfg, stage_weights, 1);
        end
      join
      wait_core_ready();
      check_config_registers(cfg, "register file after core reset");
      cfg.count = 16'd1;
      reg_write(ADDR_STRIP, strip_word(cfg));
      wait_weights_sent(4000);
      start_run(4000);
      wait_features(4 * strip_cycles(cfg) + 20000, "run after core reset");
      wait_run_end("run after core reset");
      $display("core reset trial %0d passed", trial);
    end
  endtask

  // register reset in mid-traffic

  task automatic test_reset_reg();
    config_t cfg;
    logic [31:0] data;
    bit completed;
    longint third;
    feat_mode = 1;
    feat_busy_percent = 20;
    for (int trial = 0; trial < 2; trial++) begin
      cfg = small_chain(3);
      write_config(cfg);
      load_weights(cfg, 128);
      wait_weights_sent(4000);
      queue_strips(cfg, stage_weights, 3);
      start_run(4000);
      third = features_accepted + expect_queue.size() / 3;
      fork
        begin
          // status polled across the reset
          while (features_accepted < third) begin
            reg_access(1'b0, ADDR_STATUS, 32'd0, data, completed, 3, 1'b0);
            reg_access(1'b1, ADDR_STRIP, strip_word(cfg), data, completed, 3, 1'b1);
          end
        end
        begin
          while (features_accepted < third)
            @(posedge clk_core);
          repeat (test_range(0, 10)) @(posedge clk_core);
          #(real'(test_range(0, 900)) / 1000.0);
          pulse_reset(1'b0, 1'b1, real'(test_range(50, 200)));
          // a read in the first cycle after release
          reg_access(1'b0, ADDR_STRIP, 32'd0, data, completed, 3, 1'b0);
          if (!completed || data !== 32'd0)
            fail($sformatf("first read after register reset: STRIP %h, 0 expected", data));
        end
      join
      expect_register(ADDR_ID, ID_VALUE, "ID after register reset");
      for (int i = 0; i < 4; i++) begin
        expect_register(layer_addr(i), 32'd0, "LAYER after register reset");
        expect_register(quant_addr(i), 32'd0, "QUANT after register reset");
      end
      wait_features(4 * 3 * strip_cycles(cfg) + 20000, "run across register reset");
      wait_run_end("run across register reset");
      legal_run(tiny_chain(), 1, 1'b1, "run after register reset");
      $display("register reset trial %0d passed", trial);
    end
  endtask

  // minimum resets from a state left by random traffic, and across the start handshake

  task automatic random_traffic(input config_t cfg);
    logic [127:0] spare[];
    feat_mode = 1;
    feat_busy_percent = test_range(0, 80);
    pix_idle_percent = test_range(0, 50);
    write_config(cfg);
    load_weights(cfg, 128);
    wait_weights_sent(4000);
    queue_strips(cfg, stage_weights, int'(cfg.count));
    start_run(4000);
    for (int i = 0; i < 4; i++) begin
      make_weights(cfg.layer[i], 128, spare);
      send_packet(i, spare, test_range(1, packet_beats(cfg.layer[i])));
    end
    repeat (test_range(50, 1500)) @(posedge clk_core);
    #(real'(test_range(0, 999)) / 1000.0);
  endtask

  task automatic recover(input bit core, input bit register, input config_t cfg, input string what);
    if (core) begin
      wait_core_ready();
      expect_register(ADDR_STATUS, 32'h0001_0000, {what, ": STATUS after core reset"});
    end else begin
      // the run goes on with its copied configuration
      wait_features(4 * int'(cfg.count) * strip_cycles(cfg) + 20000, {what, ": run across the reset"});
      wait_run_end({what, ": run across the reset"});
    end
    if (register) begin
      expect_register(ADDR_STRIP, 32'd0, {what, ": STRIP after register reset"});
      expect_register(layer_addr(3), 32'd0, {what, ": LAYER3 after register reset"});
    end else begin
      check_config_registers(cfg, {what, ": register file after core reset"});
    end
    if (!core)
      wait_weights_sent(4000);
  endtask

  task automatic test_reset_min();
    config_t cfg;
    int handshake;
    logic [31:0] status;
    string kind_name[3] = '{"core", "register", "both"};

    // from random traffic
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit register = kind != 0;
      cfg = small_chain(2);
      random_traffic(cfg);
      pulse_reset(core, register, MIN_RESET_NS);
      recover(core, register, cfg, {"minimum ", kind_name[kind], " reset"});
      legal_run(tiny_chain(), 1, 1'b1, {"run after minimum ", kind_name[kind], " reset"});
    end

    // length of an undisturbed start handshake
    cfg = tiny_chain();
    write_config(cfg);
    load_weights(cfg, 128);
    wait_weights_sent(1000);
    start_run(400);
    handshake = last_reg_cycles;
    queue_strips(cfg, stage_weights, 1);
    wait_features(4 * strip_cycles(cfg) + 20000, "handshake reference run");
    wait_run_end("handshake reference run");
    $display("start handshake takes %0d clk_reg cycles", handshake);

    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit register = kind != 0;
      for (int offset = 0; offset <= handshake + 1; offset++) begin
        bit completed = 1'b0;
        logic [31:0] unused;
        string what = $sformatf("minimum %s reset %0d cycles into START", kind_name[kind], offset);
        write_config(cfg);
        load_weights(cfg, 128);
        wait_weights_sent(1000);
        wait_status(32'h0000_0F00, 32'h0000_0F00, 20, {what, ": weights before START"});
        fork
          reg_access(1'b1, ADDR_CONTROL, 32'd1, unused, completed, 200, 1'b0);
          begin
            repeat (offset + 1) @(posedge clk_reg);
            #(real'(test_range(0, 9990)) / 1000.0);
            pulse_reset(core, register, MIN_RESET_NS);
          end
        join
        if (!register && !completed)
          fail({what, ": START not acknowledged"});
        repeat (20) @(posedge clk_reg);
        if (core) begin
          wait_core_ready();
          read_status(status);
          if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0 || status[15:8] !== 8'h00)
            fail($sformatf("%s: STATUS %h, no run and no weights expected", what, status));
        end else begin
          read_status(status);
          if (status[STATUS_BUSY] === 1'b1) begin
            // the core took the start before the reset cut it
            queue_strips(cfg, stage_weights, 1);
            wait_features(4 * strip_cycles(cfg) + 20000, {what, ": run of the cut start"});
            wait_run_end({what, ": run of the cut start"});
          end
          if (status[STATUS_BUSY] === 1'b1)
            $display("%s: the start ran", what);
          else
            $display("%s: the start was dropped", what);
        end
      end
    end
    legal_run(small_chain(1), 1, 1'b1, "run after the handshake resets");
  endtask

  // requests that meet on one address

  task automatic test_regs();
    config_t cfg;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    bit completed;
    logic [7:0] address;

    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL read");
    for (int i = 0; i < 8; i++) begin
      address = 8'(test_range(12, 255));
      reg_write(address, test_random());
      expect_register(address, 32'd0, "unused address");
    end

    // unused bits read as 0
    reg_write(ADDR_STRIP, 32'hFFFF_FFFF);
    expect_register(ADDR_STRIP, 32'hFFFF_FF7F, "STRIP with every bit written");
    for (int i = 0; i < 4; i++) begin
      reg_write(layer_addr(i), 32'hFFFF_FFFF);
      reg_write(quant_addr(i), 32'hFFFF_FFFF);
      expect_register(layer_addr(i), 32'h001F_1F13, "LAYER with every bit written");
      expect_register(quant_addr(i), 32'hFF1F_FFFF, "QUANT with every bit written");
    end

    // a write followed at once by a read of the same register, and back-to-back requests
    for (int i = 0; i < 40; i++) begin
      address = 8'(test_range(3, 11));
      value = test_random();
      reg_access(1'b1, address, value, data, completed, 3, 1'b0);
      reg_access(1'b0, address, 32'd0, data, completed, 3, 1'b1);
      if (address == ADDR_STRIP)
        value &= 32'hFFFF_FF7F;
      else if (address[0] == 1'b0)
        value &= 32'h001F_1F13;
      else
        value &= 32'hFF1F_FFFF;
      if (data !== value)
        fail($sformatf("read right after write of 0x%02h: %h, expected %h", address, data, value));
      reg_access(1'b0, ADDR_ID, 32'd0, data, completed, 3, 1'b1);
      if (data !== ID_VALUE)
        fail($sformatf("back-to-back ID read %h", data));
    end

    // a start write while a run is in progress
    cfg = small_chain(2);
    legal_run(tiny_chain(), 1, 1'b1, "run before the repeated start");
    write_config(cfg);
    load_weights(cfg, 128);
    wait_weights_sent(4000);
    queue_strips(cfg, stage_weights, 2);
    start_run(4000);
    repeat (10) @(posedge clk_reg);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0)
      fail($sformatf("STATUS %h in a run", status));
    start_run(400);
    wait_features(4 * 2 * strip_cycles(cfg) + 20000, "run with a repeated start");
    wait_run_end("run with a repeated start");
    repeat (200) @(posedge clk_reg);
    expect_register(ADDR_STATUS, 32'h0001_0F02, "STATUS after the repeated start");

    // status read in a core reset
    fork
      pulse_reset(1'b1, 1'b0, 120.0);
      begin
        #50.0;
        reg_access(1'b0, ADDR_STATUS, 32'd0, data, completed, 3, 1'b0);
        if (data !== 32'd0)
          fail($sformatf("STATUS %h in core reset", data));
        reg_access(1'b1, ADDR_CONTROL, 32'd1, data, completed, 200, 1'b0);
        if (!completed)
          fail("START in core reset not acknowledged");
      end
    join
    wait_core_ready();
    expect_register(ADDR_STATUS, 32'h0001_0000, "STATUS after START in core reset");
    repeat (50) @(posedge clk_reg);
    expect_register(ADDR_STATUS, 32'h0001_0000, "STATUS well after START in core reset");
    check_config_registers(cfg, "register file after core reset");
    legal_run(tiny_chain(), 1, 1'b1, "run after the register tests");
  endtask

  // buffet protocol cases

  task automatic test_protocol();
    config_t cfg;
    feat_mode = 0;
    pix_idle_percent = 0;
    cfg = make_chain(64, 4, 2, '{1, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 16, 16, 16, 8});
    legal_run(cfg, 2, 1'b1, "1x1 layers fed at full rate");
    cfg = make_chain(64, 3, 1, '{3, 1, 1, 1}, '{1, 1, 1, 1}, '{16, 4, 4, 4, 4});
    legal_run(cfg, 1, 1'b1, "3x3 with 16 channels at width 64");
    cfg = make_chain(64, 5, 1, '{3, 1, 3, 1}, '{1, 1, 1, 1}, '{1, 16, 8, 8, 8});
    legal_run(cfg, 1, 1'b1, "greyscale 3x3 at width 64");
    feat_mode = 1;
    feat_busy_percent = 10;
    cfg = make_chain(12, 6, 3, '{1, 5, 1, 1}, '{1, 1, 1, 1}, '{4, 10, 4, 4, 4});
    legal_run(cfg, 3, 1'b1, "1x1 before 5x5 over three strips");
    cfg = make_chain(64, 5, 1, '{1, 5, 1, 1}, '{1, 1, 1, 1}, '{2, 10, 4, 4, 4});
    if (capacity_words(cfg, 1) != 640)
      fail($sformatf("bench case has capacity %0d, 640 intended", capacity_words(cfg, 1)));
    legal_run(cfg, 1, 1'b1, "5x5 with 10 channels at capacity 640");
    // row changes of a 1x1 stride-2 layer shrink whole rows
    cfg = make_chain(64, 6, 2, '{1, 1, 1, 1}, '{2, 1, 1, 1}, '{16, 16, 4, 4, 4});
    legal_run(cfg, 2, 1'b1, "1x1 stride 2 with 16 channels at width 64");

    // stage 0 counts past 16 output rows
    feat_mode = 0;
    cfg = make_chain(4, 24, 2, '{1, 1, 1, 1}, '{1, 1, 1, 1}, '{2, 2, 2, 2, 2});
    legal_run(cfg, 2, 1'b1, "24 rows of 4 pixels");

    // bursts at full rate keep the window at the fill front. At width 64 image rows start on
    // buffet bank boundaries, so the newest word can be read while the write buffer holds one
    // word on each side of a boundary.
    pix_burst_max = 30;
    pix_gap_max = 10;
    cfg = make_chain(64, 16, 3, '{3, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 2, 2, 2, 2});
    legal_run(cfg, 3, 1'b1, "greyscale 3x3 at width 64 fed in bursts");
    pix_burst_max = 12;
    pix_gap_max = 40;
    cfg = make_chain(64, 9, 2, '{3, 1, 1, 1}, '{2, 1, 1, 1}, '{9, 2, 2, 2, 2});
    legal_run(cfg, 2, 1'b1, "3x3 stride 2 with 9 channels at width 64 fed in bursts");
    pix_burst_max = 0;
  endtask

  // sequence

  initial begin
    longint default_cycles;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_source.state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    stream_source.state ^= 64'(seed) * 64'hBF58476D1CE4E5B9;
    void'(test_random());
    void'(stream_percent());
    case (test_name)
      "workload": default_cycles = 250000;
      "reset_min": default_cycles = 200000;
      "protocol": default_cycles = 300000;
      default: default_cycles = 150000;
    endcase
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = default_cycles;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // first reset; outputs are judged only once it has acted
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #20.0;
    port_checks = 1'b1;
    reg_checks = 1'b1;
    #40.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_release_edges = 0;
    core_release_watch = 1'b1;
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "backpressure": test_backpressure();
      "weights": test_weights();
      "illegal": test_illegal();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "regs": test_regs();
      "protocol": test_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may come out
    repeat (500) @(posedge clk_core);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d feature words still expected", expect_queue.size()));
    $display("test %s: %0d feature words checked, %0d pixel words and %0d weight beats sent, %0d core cycles",
             test_name, features_accepted, pixels_accepted, weights_accepted, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
