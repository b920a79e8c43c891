`timescale 1ns/1ps

module lfe_stage_tb;
  import lfe_ref_pkg::*;

  typedef struct packed {
    layer_t layer;
    logic [6:0] width;
    logic [7:0] rows;
    logic [9:0] capacity;
    logic [9:0] credit;
  } strip_t;

  typedef struct packed {
    logic [7:0] addr;
    logic [127:0] data;
  } weight_write_t;

  typedef enum int {
    PHASE_RESET,
    PHASE_WAKE,
    PHASE_IDLE,
    PHASE_START,
    PHASE_RUN,
    PHASE_DONE,
    PHASE_ERROR
  } phase_t;

  // The reset reaches every output through the same registered pipeline in both directions, so
  // the 16 cycles that the top allows from release to sts_ready also bound the assertion.
  localparam int READY_CYCLES = 16;

  // status follows a start after its input register and the status register at the earliest
  localparam int START_FIRST = 2;
  localparam int START_LAST = 4;
  localparam int DONE_SLACK = 8;
  localparam int ERROR_FIRST = 2;
  localparam int ERROR_LAST = 4;
  localparam int ERROR_DRAIN = 64;
  localparam real RESET_MIN_NS = 40.0;
  // Throughput, cycles per pixel of a stage: a requantizer-bound pixel takes C_out + 6 cycles
  localparam int REQUANT_TURN = 6;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [63:0] up_data = '0;
  logic up_valid = 1'b0;
  logic [9:0] up_credit;
  logic [63:0] dn_data;
  logic dn_valid;
  logic [9:0] dn_credit = '0;
  logic wt_we = 1'b0;
  logic [7:0] wt_addr = '0;
  logic [127:0] wt_wdata = '0;
  logic [1:0] cfg_kernel = '0;
  logic cfg_stride = 1'b0;
  logic [4:0] cfg_cin = '0;
  logic [4:0] cfg_cout = '0;
  logic [6:0] cfg_width = '0;
  logic [7:0] cfg_rows = '0;
  logic [9:0] cfg_capacity = '0;
  logic [9:0] cfg_credit = '0;
  logic [15:0] cfg_scale = '0;
  logic [4:0] cfg_shift = '0;
  logic [7:0] cfg_zero = '0;
  logic ctl_start = 1'b0;
  logic sts_busy;
  logic sts_done;
  logic sts_error;
  logic sts_ready;
  logic [3:0] scan_out;

  lfe_stage dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .up_data(up_data),
    .up_valid(up_valid),
    .up_credit(up_credit),
    .dn_data(dn_data),
    .dn_valid(dn_valid),
    .dn_credit(dn_credit),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .cfg_kernel(cfg_kernel),
    .cfg_stride(cfg_stride),
    .cfg_cin(cfg_cin),
    .cfg_cout(cfg_cout),
    .cfg_width(cfg_width),
    .cfg_rows(cfg_rows),
    .cfg_capacity(cfg_capacity),
    .cfg_credit(cfg_credit),
    .cfg_scale(cfg_scale),
    .cfg_shift(cfg_shift),
    .cfg_zero(cfg_zero),
    .ctl_start(ctl_start),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_error(sts_error),
    .sts_ready(sts_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  longint max_cycles = 0;
  int reset_min_cycles = 40;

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

  random_source test_source = new(64'h452821E638D01377);
  random_source stream_source = new(64'hBE5466CF34E90C6C);

  function automatic int test_range(int low, int high);
    return test_source.range(low, high);
  endfunction

  function automatic int stream_range(int low, int high);
    return stream_source.range(low, high);
  endfunction

  function automatic int stream_percent();
    return stream_source.range(0, 99);
  endfunction

  // clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // failure

  longint cycle = 0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $time);
      $fatal(1, "lfe_stage_tb stopped on a failed check");
    end
  endtask

  // geometry of a strip

  function automatic int kernel_of(strip_t strip);
    return kernel_size(strip.layer.kernel);
  endfunction

  function automatic int step_of(strip_t strip);
    return strip.layer.stride ? 2 : 1;
  endfunction

  function automatic int in_words(strip_t strip);
    return words_per_pixel(int'(strip.layer.cin));
  endfunction

  function automatic int out_words(strip_t strip);
    return words_per_pixel(int'(strip.layer.cout));
  endfunction

  function automatic int out_width(strip_t strip);
    return out_size(int'(strip.width), kernel_of(strip), step_of(strip));
  endfunction

  function automatic int out_rows(strip_t strip);
    return out_size(int'(strip.rows), kernel_of(strip), step_of(strip));
  endfunction

  function automatic int span_of(strip_t strip);
    int k = kernel_of(strip);
    int row = int'(strip.width) * in_words(strip);
    int span = (k - 1) * row + k * in_words(strip);
    if (strip.layer.stride)
      span += row;
    return span;
  endfunction

  function automatic int capacity_of(strip_t strip);
    int row = int'(strip.width) * in_words(strip);
    int rounded = (span_of(strip) + row - 1) / row * row;
    return rounded < BUFFET_WORDS ? rounded : BUFFET_WORDS;
  endfunction

  function automatic int pixel_cycles(strip_t strip);
    int k = kernel_of(strip);
    int lanes = k * k * int'(strip.layer.cin);
    // the requantizer's channels plus the lanes' latency from a pixel's last term to its result set
    int requantizer = int'(strip.layer.cout) + REQUANT_TURN;
    return lanes > requantizer ? lanes : requantizer;
  endfunction

  function automatic longint strip_cycles(strip_t strip);
    return longint'(out_width(strip)) * out_rows(strip) * (pixel_cycles(strip) + 2)
           + longint'(strip.width) * strip.rows * in_words(strip) + 200;
  endfunction

  function automatic string strip_text(strip_t strip);
    return $sformatf("%0dx%0d stride %0d, %0d to %0d channels, %0dx%0d, capacity %0d, credit %0d",
                     kernel_of(strip), kernel_of(strip), step_of(strip), strip.layer.cin, strip.layer.cout,
                     strip.width, strip.rows, strip.capacity, strip.credit);
  endfunction

  // phase of the stage as the ports show it

  phase_t phase = PHASE_RESET;
  bit judging = 1'b0;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  longint start_cycle = 0;
  int ready_latency = -1;
  int busy_latency = -1;
  bit prev_done = 1'b0;
  int strips_started = 0;
  strip_t strip_now = '0;

  bit error_expected = 1'b0;
  int error_after_start = -1;
  int error_before = -1;
  longint error_first = -1;
  longint error_last = -1;
  longint error_cycle = -1;

  // producer on the up link
  logic [63:0] up_queue[$];
  int prod_capacity = 0;
  int prod_counter = 0;
  int prod_link = 0;
  int prod_input = 0;
  int prod_load = 0;
  bit prod_loaded = 1'b0;
  bit prod_decided = 1'b0;
  logic [63:0] prod_decided_word = '0;
  bit prod_out_valid = 1'b0;
  logic [63:0] prod_out_word = '0;
  bit prod_free_run = 1'b0;
  longint overfill_cycle = -1;
  int up_idle_percent = 0;
  int up_pause_word = -1;
  int up_pause_cycles = 0;
  int up_paused = 0;
  int up_total = 0;
  int up_burst_max = 0;
  int up_gap_max = 0;
  int up_spell_left = 0;
  bit up_spell_gap = 1'b0;
  longint up_sent = 0;
  longint up_sent_ring[8];
  longint credits_seen = 0;
  int shrink_queue[$];
  int shrinks_seen = 0;
  longint last_up_credit_cycle = 0;
  int largest_shrink = 0;

  // consumer on the down link
  logic [63:0] expect_words[$];
  longint expect_need[$];
  longint ready_at[$];
  int consumer_capacity = 0;
  longint dn_received = 0;
  longint dn_returned = 0;
  longint returned_ring[8];
  longint last_dn_cycle = 0;
  longint last_credit_cycle = 0;
  int credit_hold_left = 0;
  int credit_spell_permille = 0;
  int credit_hold_min = 200;
  int credit_hold_max = 3000;
  int credit_skip_percent = 0;
  int credit_batch_max = 0;
  int credit_batch = 0;
  bit credit_partial = 1'b0;
  int out_row_words = 1;
  longint row_end_cycles[$];
  longint words_checked = 0;
  longint credits_checked = 0;

  // requests of the sequence, applied at the next rising edge
  weight_write_t weight_queue[$];
  int wt_idle_percent = 0;
  bit start_request = 1'b0;
  strip_t start_value = '0;
  int reset_request = 0;
  bit cfg_noise = 1'b1;

  // strip prepared for the next start
  logic [63:0] next_up_words[$];
  logic [63:0] next_expect_words[$];
  longint next_expect_need[$];
  int next_shrinks[$];

  // what the weight store holds
  logic [127:0] weight_image[] = new[WEIGHT_WORDS];
  bit weights_known = 1'b0;
  longint last_weight_cycle = -100;

  // outputs are sampled mid-cycle
  logic [9:0] up_credit_s = '0;
  logic [63:0] dn_data_s = '0;
  logic dn_valid_s = 1'b0;
  logic sts_busy_s = 1'b0;
  logic sts_done_s = 1'b0;
  logic sts_error_s = 1'b0;
  logic sts_ready_s = 1'b0;

  always @(negedge clk_core) begin
    up_credit_s = up_credit;
    dn_data_s = dn_data;
    dn_valid_s = dn_valid;
    sts_busy_s = sts_busy;
    sts_done_s = sts_done;
    sts_error_s = sts_error;
    sts_ready_s = sts_ready;
  end

  function automatic string status_text();
    return $sformatf("busy %b done %b error %b ready %b", sts_busy_s, sts_done_s, sts_error_s, sts_ready_s);
  endfunction

  function automatic longint sent_by(longint at);
    if (at < start_cycle)
      return 0;
    return up_sent_ring[at % 8];
  endfunction

  function automatic longint returned_by(longint at);
    if (at < start_cycle)
      return 0;
    return returned_ring[at % 8];
  endfunction

  function automatic bit producer_quiet();
    return shrink_queue.size() == 0 && prod_link == 0 && prod_input == 0 && prod_load == 0
           && (!prod_loaded || prod_counter == prod_capacity);
  endfunction

  function automatic bit strip_complete();
    return expect_words.size() == 0 && shrink_queue.size() == 0 && dn_returned == dn_received;
  endfunction

  // all models return to their state after a reset
  task automatic flush_models();
    up_queue.delete();
    prod_counter = 0;
    prod_link = 0;
    prod_input = 0;
    prod_load = 0;
    prod_loaded = 1'b0;
    prod_decided = 1'b0;
    prod_out_valid = 1'b0;
    prod_free_run = 1'b0;
    overfill_cycle = -1;
    shrink_queue.delete();
    expect_words.delete();
    expect_need.delete();
    ready_at.delete();
    credit_hold_left = 0;
    error_expected = 1'b0;
    error_after_start = -1;
    error_before = -1;
    error_first = -1;
    error_last = -1;
    start_request = 1'b0;
    if (weight_queue.size() > 0 || cycle - last_weight_cycle < 8)
      weights_known = 1'b0;
    weight_queue.delete();
  endtask

  // checks of the cycle that ends at this edge

  task automatic observe();
    phase_t phase_seen;
    if (max_cycles > 0 && cycle > max_cycles)
      fail($sformatf("watchdog after %0d cycles", max_cycles));

    // reset
    if (rst_core_n !== 1'b1) begin
      if (phase != PHASE_RESET) begin
        phase = PHASE_RESET;
        reset_cycle = cycle;
      end
      if (cycle - reset_cycle >= READY_CYCLES) begin
        judging = 1'b1;
        if (up_credit_s !== '0 || dn_valid_s !== 1'b0 || {sts_busy_s, sts_done_s, sts_error_s, sts_ready_s} !== '0)
          fail($sformatf("%0d cycles into reset: up_credit %0d dn_valid %b %s", cycle - reset_cycle,
                         up_credit_s, dn_valid_s, status_text()));
      end
      return;
    end
    if (!judging)
      fail("reset released before it could act");

    if ($isunknown({up_credit_s, dn_valid_s, sts_busy_s, sts_done_s, sts_error_s, sts_ready_s}))
      fail($sformatf("unknown output: up_credit %b dn_valid %b %s", up_credit_s, dn_valid_s, status_text()));
    if (dn_valid_s === 1'b1 && $isunknown(dn_data_s))
      fail($sformatf("unknown dn_data %h", dn_data_s));
    if (up_credit_s[9:8] != 2'd0)
      fail($sformatf("up_credit %0d above one row", up_credit_s));

    if (phase == PHASE_RESET) begin
      phase = PHASE_WAKE;
      release_cycle = cycle;
    end
    phase_seen = phase;

    // up link credits
    if (up_credit_s != '0) begin
      if (!(phase_seen inside {PHASE_START, PHASE_RUN})) begin
        fail($sformatf("up_credit %0d with no strip running (%s)", up_credit_s, phase_seen.name()));
      end else if (shrink_queue.size() == 0) begin
        fail($sformatf("up_credit %0d after all %0d shrinks of the strip", up_credit_s, shrinks_seen));
      end else if (int'(up_credit_s) != shrink_queue[0]) begin
        fail($sformatf("up_credit %0d, expected shrink %0d of %0d words", up_credit_s, shrinks_seen,
                       shrink_queue[0]));
      end
      void'(shrink_queue.pop_front());
      shrinks_seen++;
      credits_seen += up_credit_s;
      credits_checked += up_credit_s;
      if (int'(up_credit_s) > largest_shrink)
        largest_shrink = int'(up_credit_s);
      if (credits_seen > sent_by(cycle - 3))
        fail($sformatf("%0d words released, but only %0d sent by cycle %0d", credits_seen, sent_by(cycle - 3),
                       cycle - 3));
      last_up_credit_cycle = cycle;
    end

    // down link words
    if (dn_valid_s === 1'b1) begin
      logic [63:0] expected;
      longint need;
      // a pixel finished before the error may still leave, in order
      if (phase_seen == PHASE_ERROR && cycle - error_cycle > ERROR_DRAIN)
        fail($sformatf("dn_valid %0d cycles after sts_error: %h", cycle - error_cycle, dn_data_s));
      if (!(phase_seen inside {PHASE_START, PHASE_RUN, PHASE_ERROR}))
        fail($sformatf("dn_valid with no strip running (%s): %h", phase_seen.name(), dn_data_s));
      if (expect_words.size() == 0)
        fail($sformatf("dn word %0d not expected: %h", dn_received, dn_data_s));
      expected = expect_words.pop_front();
      need = expect_need.pop_front();
      if (dn_data_s !== expected)
        fail($sformatf("dn word %0d (pixel %0d, word %0d): %h, expected %h", dn_received,
                       dn_received / out_words(strip_now), dn_received % out_words(strip_now), dn_data_s, expected));
      if (sent_by(cycle - 4) < need)
        fail($sformatf("dn word %0d out before its input word %0d was sent", dn_received, need - 1));
      dn_received++;
      words_checked++;
      if (dn_received > longint'(consumer_capacity) + returned_by(cycle - 3))
        fail($sformatf("dn word %0d without credit: capacity %0d, %0d returned by cycle %0d", dn_received - 1,
                       consumer_capacity, returned_by(cycle - 3), cycle - 3));
      ready_at.push_back(cycle + 3);
      last_dn_cycle = cycle;
      if (dn_received % out_row_words == 0)
        row_end_cycles.push_back(cycle);
    end

    // status
    if (phase_seen != PHASE_WAKE && sts_ready_s !== 1'b1)
      fail($sformatf("sts_ready fell outside reset (%s)", phase_seen.name()));
    if (sts_error_s === 1'b1 && !error_expected)
      fail($sformatf("sts_error with no error due (%s)", phase_seen.name()));
    case (phase_seen)
      PHASE_WAKE: begin
        if (up_credit_s != '0 || dn_valid_s || sts_busy_s || sts_done_s || sts_error_s)
          fail($sformatf("output phase_seen sts_ready: up_credit %0d dn_valid %b %s", up_credit_s, dn_valid_s,
                         status_text()));
        if (sts_ready_s) begin
          if (ready_latency >= 0 && cycle - release_cycle != longint'(ready_latency))
            fail($sformatf("sts_ready %0d cycles after release, %0d after an earlier reset",
                           cycle - release_cycle, ready_latency));
          ready_latency = int'(cycle - release_cycle);
          phase = PHASE_IDLE;
        end else if (cycle - release_cycle >= READY_CYCLES) begin
          fail($sformatf("sts_ready still 0 %0d cycles after release", cycle - release_cycle));
        end
      end
      PHASE_IDLE: begin
        if (sts_busy_s || sts_done_s || sts_error_s)
          fail($sformatf("status changed with no start: %s", status_text()));
      end
      PHASE_START: begin
        longint elapsed = cycle - start_cycle;
        if (sts_error_s) begin
          fail($sformatf("sts_error %0d cycles after the start", elapsed));
        end else if (sts_busy_s && !sts_done_s) begin
          if (elapsed < START_FIRST)
            fail($sformatf("sts_busy %0d cycles after the start", elapsed));
          if (busy_latency >= 0 && elapsed != longint'(busy_latency))
            fail($sformatf("sts_busy %0d cycles after the start, %0d after earlier starts", elapsed, busy_latency));
          busy_latency = int'(elapsed);
          phase = PHASE_RUN;
        end else if (sts_busy_s || sts_done_s !== prev_done) begin
          fail($sformatf("%s %0d cycles after the start", status_text(), elapsed));
        end else if (elapsed >= START_LAST) begin
          fail($sformatf("sts_busy still 0 %0d cycles after the start", elapsed));
        end
      end
      PHASE_RUN: begin
        if (sts_error_s) begin
          if (sts_busy_s || sts_done_s)
            fail($sformatf("sts_error with %s", status_text()));
          if (error_first >= 0 && (cycle < error_first || cycle > error_last))
            fail($sformatf("sts_error in cycle %0d, due in %0d to %0d", cycle, error_first, error_last));
          error_cycle = cycle;
          phase = PHASE_ERROR;
        end else if (sts_done_s || !sts_busy_s) begin
          if (!(sts_done_s && !sts_busy_s))
            fail($sformatf("%s during a strip", status_text()));
          if (error_expected)
            fail("sts_done where an error was due");
          if (expect_words.size() != 0)
            fail($sformatf("sts_done with %0d dn words still due", expect_words.size()));
          if (shrink_queue.size() != 0)
            fail($sformatf("sts_done with %0d shrinks still due", shrink_queue.size()));
          if (dn_returned != dn_received)
            fail($sformatf("sts_done with %0d dn credits outstanding", dn_received - dn_returned));
          if (cycle < last_credit_cycle + 3)
            fail($sformatf("sts_done %0d cycles after the last dn_credit", cycle - last_credit_cycle));
          phase = PHASE_DONE;
        end else if (strip_complete() && !error_expected) begin
          longint due = last_credit_cycle + 3;
          if (last_dn_cycle > due)
            due = last_dn_cycle;
          if (last_up_credit_cycle > due)
            due = last_up_credit_cycle;
          if (cycle > due + DONE_SLACK)
            fail($sformatf("sts_done still 0 %0d cycles after the strip completed", cycle - due));
        end
      end
      PHASE_DONE: begin
        if (!sts_done_s || sts_busy_s || sts_error_s)
          fail($sformatf("status changed after done with no start: %s", status_text()));
      end
      PHASE_ERROR: begin
        if (!sts_error_s || sts_busy_s || sts_done_s)
          fail($sformatf("status changed after an error: %s", status_text()));
      end
      default: ;
    endcase

    if (error_expected && error_last >= 0 && cycle > error_last && phase inside {PHASE_START, PHASE_RUN})
      fail($sformatf("no sts_error by cycle %0d", error_last));

    // a start on the port in this cycle
    if (ctl_start === 1'b1) begin
      prev_done = phase == PHASE_DONE;
      phase = PHASE_START;
      start_cycle = cycle;
    end

    // producer registers for the next cycle
    if (prod_load == 1) begin
      prod_counter = prod_capacity;
      prod_loaded = 1'b1;
      prod_load = 0;
    end else if (prod_loaded) begin
      prod_counter = prod_counter + prod_input - int'(prod_decided);
      if (!prod_free_run && (prod_counter < 0 || prod_counter > prod_capacity))
        fail($sformatf("up link credit counter at %0d of %0d", prod_counter, prod_capacity));
    end
    prod_input = prod_link;
    prod_link = int'(up_credit_s);
    if (ctl_start === 1'b1)
      prod_load = 1;
  endtask

  // consumer's release of words, at most one row per shrink
  function automatic int consumer_release(input int available);
    int amount;
    if (credit_hold_left > 0) begin
      credit_hold_left--;
      return 0;
    end
    if (credit_spell_permille > 0 && stream_range(0, 999) < credit_spell_permille) begin
      credit_hold_left = stream_range(credit_hold_min, credit_hold_max);
      return 0;
    end
    if (available == 0 || stream_percent() < credit_skip_percent)
      return 0;
    if (credit_batch > 0 && available < credit_batch && expect_words.size() > 0)
      return 0;
    amount = available > 128 ? 128 : available;
    if (credit_partial)
      amount = stream_range(1, amount);
    if (credit_batch_max > 0) begin
      credit_batch = stream_range(1, credit_batch_max < consumer_capacity ? credit_batch_max : consumer_capacity);
    end
    return amount;
  endfunction

  function automatic logic [127:0] random_wide();
    return {test_source.next(), test_source.next(), test_source.next(), test_source.next()};
  endfunction

  // inputs of the cycle that begins at this edge

  task automatic drive();
    bit starting = 1'b0;
    bit in_reset = 1'b0;

    // reset
    if (reset_request > 0) begin
      reset_request--;
      in_reset = 1'b1;
      rst_core_n <= 1'b0;
      flush_models();
    end else begin
      rst_core_n <= 1'b1;
    end

    // start with its configuration
    if (!in_reset && start_request && weight_queue.size() == 0 && phase inside {PHASE_IDLE, PHASE_DONE}
        && producer_quiet()) begin
      strip_t strip = start_value;
      starting = 1'b1;
      start_request = 1'b0;
      strip_now = strip;
      strips_started++;
      ctl_start <= 1'b1;
      cfg_kernel <= strip.layer.kernel;
      cfg_stride <= strip.layer.stride;
      cfg_cin <= strip.layer.cin;
      cfg_cout <= strip.layer.cout;
      cfg_width <= strip.width;
      cfg_rows <= strip.rows;
      cfg_capacity <= strip.capacity;
      cfg_credit <= strip.credit;
      cfg_scale <= strip.layer.scale;
      cfg_shift <= strip.layer.shift;
      cfg_zero <= strip.layer.zero;
      up_queue = next_up_words;
      up_total = up_queue.size();
      up_paused = 0;
      shrink_queue = next_shrinks;
      expect_words = next_expect_words;
      expect_need = next_expect_need;
      prod_capacity = int'(strip.capacity);
      prod_loaded = 1'b0;
      prod_counter = 0;
      up_sent = 0;
      credits_seen = 0;
      shrinks_seen = 0;
      largest_shrink = 0;
      overfill_cycle = -1;
      consumer_capacity = int'(strip.credit);
      dn_received = 0;
      dn_returned = 0;
      ready_at.delete();
      credit_hold_left = 0;
      credit_batch = 0;
      out_row_words = out_width(strip) * out_words(strip);
      row_end_cycles.delete();
      foreach (up_sent_ring[i])
        up_sent_ring[i] = 0;
      foreach (returned_ring[i])
        returned_ring[i] = 0;
      last_dn_cycle = cycle;
      last_credit_cycle = cycle;
      last_up_credit_cycle = cycle;
      if (error_expected && error_after_start >= 0) begin
        error_first = cycle + error_after_start;
        error_last = cycle + error_before;
      end
    end else begin
      ctl_start <= 1'b0;
      if (cfg_noise) begin
        logic [127:0] noise = random_wide();
        cfg_kernel <= noise[1:0];
        cfg_stride <= noise[2];
        cfg_cin <= noise[7:3];
        cfg_cout <= noise[12:8];
        cfg_width <= noise[19:13];
        cfg_rows <= noise[27:20];
        cfg_capacity <= noise[37:28];
        cfg_credit <= noise[47:38];
        cfg_scale <= noise[63:48];
        cfg_shift <= noise[68:64];
        cfg_zero <= noise[76:69];
      end
    end

    // weight writes, only while no strip holds the stage
    if (!in_reset && !starting && weight_queue.size() > 0 && phase inside {PHASE_IDLE, PHASE_DONE}
        && stream_percent() >= wt_idle_percent) begin
      weight_write_t write = weight_queue.pop_front();
      wt_we <= 1'b1;
      wt_addr <= write.addr;
      wt_wdata <= write.data;
      last_weight_cycle = cycle;
    end else begin
      logic [127:0] noise = random_wide();
      wt_we <= 1'b0;
      wt_addr <= noise[7:0];
      wt_wdata <= random_wide();
    end

    // up link: port register, producer output register, then this cycle's decision
    if (!in_reset && prod_out_valid) begin
      up_valid <= 1'b1;
      up_data <= prod_out_word;
      up_sent++;
      if (prod_free_run && up_sent == longint'(prod_capacity) + 1)
        overfill_cycle = cycle;
    end else begin
      up_valid <= 1'b0;
      up_data <= {test_source.next(), test_source.next()};
    end
    up_sent_ring[cycle % 8] = up_sent;
    if (overfill_cycle == cycle && error_expected) begin
      error_first = cycle + ERROR_FIRST;
      error_last = cycle + ERROR_LAST;
    end
    prod_out_valid = prod_decided && !in_reset;
    prod_out_word = prod_decided_word;
    if (up_burst_max > 0) begin
      if (up_spell_left == 0) begin
        up_spell_gap = !up_spell_gap;
        up_spell_left = up_spell_gap ? stream_range(1, up_gap_max) : stream_range(1, up_burst_max);
      end
      up_spell_left--;
    end
    prod_decided = !in_reset && prod_loaded && up_queue.size() > 0 && (prod_counter > 0 || prod_free_run)
                   && !(up_burst_max > 0 && up_spell_gap) && stream_percent() >= up_idle_percent;
    if (prod_decided && up_total - up_queue.size() == up_pause_word && up_paused < up_pause_cycles) begin
      prod_decided = 1'b0;
      up_paused++;
    end
    if (prod_decided)
      prod_decided_word = up_queue.pop_front();

    // down link credits from the consumer's shrink register through the top's link register
    if (!in_reset && !starting) begin
      int available = 0;
      int amount;
      while (available < ready_at.size() && ready_at[available] <= cycle - 2)
        available++;
      amount = consumer_release(available);
      for (int i = 0; i < amount; i++)
        void'(ready_at.pop_front());
      dn_credit <= 10'(amount);
      dn_returned += amount;
      if (amount > 0)
        last_credit_cycle = cycle;
    end else begin
      dn_credit <= '0;
    end
    returned_ring[cycle % 8] = dn_returned;
  endtask

  always @(posedge clk_core) begin
    observe();
    cycle++;
    drive();
  end

  // strips

  function automatic logic [63:0] pixel_word(input byte in_map[], input int pixel, input int word);
    logic [63:0] value;
    for (int c = 0; c < 8; c++)
      value[8 * c +: 8] = in_map[pixel * CHANNELS + 8 * word + c];
    return value;
  endfunction

  // pixel values: 0 any, 1 only the extremes, 2 small
  task automatic make_pixels(input strip_t strip, input int mode, output byte in_map[]);
    in_map = new[int'(strip.width) * int'(strip.rows) * CHANNELS];
    foreach (in_map[i]) begin
      case (mode)
        1: in_map[i] = test_range(0, 1) ? 8'sd127 : -8'sd128;
        2: in_map[i] = byte'(test_range(-3, 3));
        default: in_map[i] = byte'(test_range(-128, 127));
      endcase
    end
  endtask

  task automatic prepare_strip(input strip_t strip, input byte in_map[]);
    byte out_map[];
    int ow;
    int oh;
    int k = kernel_of(strip);
    int s = step_of(strip);
    int w = int'(strip.width);
    int h = int'(strip.rows);
    int p = in_words(strip);
    int q = out_words(strip);
    int row_rest;
    next_up_words.delete();
    next_expect_words.delete();
    next_expect_need.delete();
    next_shrinks.delete();
    for (int pixel = 0; pixel < w * h; pixel++)
      for (int word = 0; word < p; word++)
        next_up_words.push_back(pixel_word(in_map, pixel, word));
    run_layer(in_map, w, h, strip.layer, weight_image, 0, out_map, ow, oh);
    row_rest = (w - (ow - 1) * s) * p;
    for (int oy = 0; oy < oh; oy++) begin
      for (int ox = 0; ox < ow; ox++) begin
        longint need = longint'(((oy * s + k - 1) * w + ox * s + k - 1) * p + p);
        for (int word = 0; word < q; word++) begin
          next_expect_words.push_back(pixel_word(out_map, oy * ow + ox, word));
          next_expect_need.push_back(need);
        end
        if (ox < ow - 1) begin
          next_shrinks.push_back(s * p);
        end else if (oy < oh - 1) begin
          next_shrinks.push_back(row_rest);
          for (int r = 0; r < s - 1; r++)
            next_shrinks.push_back(w * p);
        end else begin
          next_shrinks.push_back(row_rest);
          for (int r = 0; r < h - oy * s - 1; r++)
            next_shrinks.push_back(w * p);
        end
      end
    end
  endtask

  task automatic start_strip(input strip_t strip, input byte in_map[]);
    prepare_strip(strip, in_map);
    start_value = strip;
    start_request = 1'b1;
    while (start_request)
      @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_end(input longint limit, input string what);
    longint deadline = cycle + limit;
    while (!(phase inside {PHASE_DONE, PHASE_ERROR})) begin
      if (cycle > deadline)
        fail($sformatf("%s: no end in %0d cycles (%s, %0d words and %0d shrinks due, %0d credits held)", what,
                       limit, phase.name(), expect_words.size(), shrink_queue.size(), dn_received - dn_returned));
      @(negedge clk_core);
    end
  endtask

  task automatic run_strip(input strip_t strip, input int pixel_mode, input string what);
    byte in_map[];
    make_pixels(strip, pixel_mode, in_map);
    start_strip(strip, in_map);
    wait_end(strip_cycles(strip) * 4 + 4000 + 30000 * (credit_spell_permille > 0), what);
    if (phase != PHASE_DONE)
      fail($sformatf("%s: strip ended in %s", what, phase.name()));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  // weights

  task automatic queue_weights(input layer_t layer, input int magnitude, input int rewrite_percent);
    int order[WEIGHT_WORDS];
    foreach (order[i])
      order[i] = i;
    for (int i = WEIGHT_WORDS - 1; i > 0; i--) begin
      int j = test_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      logic [127:0] word = random_wide();
      for (int l = 0; l < int'(layer.cout) && magnitude < 128; l++)
        word[8 * l +: 8] = 8'(test_range(-magnitude, magnitude));
      if (test_range(0, 99) < rewrite_percent)
        weight_queue.push_back('{addr: 8'(order[i]), data: random_wide()});
      weight_queue.push_back('{addr: 8'(order[i]), data: word});
      weight_image[order[i]] = word;
    end
    weights_known = 1'b1;
  endtask

  task automatic wait_weights();
    longint deadline = cycle + 4000;
    while (weight_queue.size() > 0) begin
      if (cycle > deadline)
        fail($sformatf("%0d weight writes not issued", weight_queue.size()));
      @(negedge clk_core);
    end
  endtask

  task automatic load_weights(input layer_t layer, input int magnitude);
    queue_weights(layer, magnitude, 5);
    wait_weights();
  endtask

  // layers

  // a shift that spreads the outputs of random data over the INT8 range
  function automatic layer_t fit_quant(input layer_t layer, input int magnitude, input int scale);
    int k = kernel_size(layer.kernel);
    real spread = $sqrt(real'(k * k * int'(layer.cin))) * 74.0 * (magnitude >= 128 ? 74.0 : real'(magnitude) * 0.6);
    real target = spread * real'(scale) / 48.0;
    int shift = 0;
    while (shift < 31 && real'(longint'(1) << shift) < target)
      shift++;
    layer.scale = 16'(scale);
    layer.shift = 5'(shift);
    layer.zero = 8'(test_range(-16, 16));
    return layer;
  endfunction

  function automatic strip_t make_strip(input int kernel, input int stride, input int cin, input int cout,
                                        input int width, input int rows);
    strip_t strip = '0;
    strip.layer.kernel = kernel == 1 ? 2'd0 : (kernel == 3 ? 2'd1 : 2'd2);
    strip.layer.stride = stride == 2;
    strip.layer.cin = 5'(cin);
    strip.layer.cout = 5'(cout);
    strip.width = 7'(width);
    strip.rows = 8'(rows);
    strip.capacity = 10'(capacity_of(strip));
    strip.credit = 10'(BUFFET_WORDS);
    strip.layer.scale = 16'd1;
    return strip;
  endfunction

  function automatic int random_credit(input strip_t strip);
    case (test_range(0, 7))
      0: return 1;
      1: return 2;
      2: return out_words(strip);
      3: return test_range(3, 20);
      4: return OUTPUT_STAGING_WORDS;
      5: return BUFFET_WORDS;
      default: return test_range(1, BUFFET_WORDS);
    endcase
  endfunction

  int strip_magnitude = 20;

  // a legal layer whose strip costs about the given number of cycles
  function automatic strip_t random_strip(input int kernel, input int stride, input int budget);
    int cin_max = WEIGHT_WORDS / (kernel * kernel);
    int cin = test_range(1, cin_max > CHANNELS ? CHANNELS : cin_max);
    int cout = test_range(1, CHANNELS);
    int width;
    int rows;
    int magnitude = test_range(0, 3) == 0 ? 128 : test_range(1, 20);
    strip_t strip = make_strip(kernel, stride, cin, cout, kernel, kernel);
    int per_pixel = pixel_cycles(strip) + 4;
    int pixels = budget / per_pixel;
    int ow;
    if (pixels < 1)
      pixels = 1;
    ow = test_range(1, (MAX_WIDTH - kernel) / stride + 1);
    if (ow > pixels)
      ow = test_range(1, pixels);
    width = (ow - 1) * stride + kernel + test_range(0, stride - 1);
    if (width > MAX_WIDTH)
      width = MAX_WIDTH;
    rows = ((pixels / ow) - 1) * stride + kernel;
    if (rows > 40)
      rows = test_range(kernel, 40);
    if (rows < kernel)
      rows = kernel;
    strip = make_strip(kernel, stride, cin, cout, width, rows);
    strip.credit = 10'(random_credit(strip));
    strip.layer = fit_quant(strip.layer, magnitude, test_range(1, 65535));
    strip_magnitude = magnitude;
    return strip;
  endfunction

  task automatic random_streams();
    up_idle_percent = test_range(0, 3) == 0 ? 0 : test_range(0, 60);
    up_burst_max = test_range(0, 3) == 0 ? test_range(1, 30) : 0;
    up_gap_max = test_range(1, 40);
    credit_skip_percent = test_range(0, 2) == 0 ? 0 : test_range(0, 70);
    credit_partial = test_range(0, 2) == 0;
    credit_batch_max = test_range(0, 2) == 0 ? test_range(1, 128) : 0;
    wt_idle_percent = test_range(0, 1) == 0 ? 0 : test_range(0, 50);
  endtask

  task automatic quiet_streams();
    up_idle_percent = 0;
    up_pause_word = -1;
    up_burst_max = 0;
    credit_skip_percent = 0;
    credit_partial = 1'b0;
    credit_batch_max = 0;
    credit_batch = 0;
    credit_spell_permille = 0;
    wt_idle_percent = 0;
  endtask

  // resets

  task automatic wait_ready();
    longint deadline = cycle + 200;
    do begin
      if (cycle > deadline)
        fail("sts_ready not seen after reset");
      @(negedge clk_core);
    end while (!(reset_request == 0 && rst_core_n === 1'b1 && sts_ready === 1'b1));
  endtask

  // returns in the first cycle that shows sts_ready, so that the caller acts in the next
  task automatic reset_stage(input int cycles);
    reset_request = cycles;
    @(negedge clk_core);
    wait_ready();
  endtask

  // tests

  task automatic test_workload();
    strip_t strip;
    int rows;
    longint period;
    int figure;
    if (!$value$plusargs("rows=%d", rows))
      rows = 7;
    quiet_streams();
    strip = make_strip(3, 1, 16, 16, 64, rows);
    strip.credit = 10'(capacity_of(make_strip(3, 1, 16, 16, 62, 5)));
    strip.layer = fit_quant(strip.layer, 8, 181);
    load_weights(strip.layer, 8);
    run_strip(strip, 0, "workload strip 1");
    if (row_end_cycles.size() < 2)
      fail("workload gave fewer than two output rows");
    period = (row_end_cycles[row_end_cycles.size() - 1] - row_end_cycles[0]) / (row_end_cycles.size() - 1);
    for (int r = 1; r < row_end_cycles.size(); r++)
      $display("workload row %0d ends in cycle %0d, %0d after the row before", r, row_end_cycles[r],
               row_end_cycles[r] - row_end_cycles[r - 1]);
    figure = int'((period + out_width(strip) / 2) / out_width(strip));
    $display("workload row period %0d cycles over an output width of %0d", period, out_width(strip));
    $display("FIGURE cycles_per_pixel %0d", figure);
    run_strip(strip, 0, "workload strip 2");
  endtask

  task automatic test_layers();
    int kernels[3] = '{1, 3, 5};
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 3; k++) begin
        for (int s = 1; s <= 2; s++) begin
          strip_t strip = random_strip(kernels[k], s, test_range(600, 3000));
          int strips = test_range(1, 3);
          random_streams();
          load_weights(strip.layer, strip_magnitude);
          for (int n = 0; n < strips; n++) begin
            if (n > 0 && test_range(0, 1) == 0) begin
              strip.credit = 10'(random_credit(strip));
              strip.layer.zero = 8'(test_range(-40, 40));
            end
            run_strip(strip, test_range(0, 4) == 0 ? 1 : 0, strip_text(strip));
          end
        end
      end
    end
  endtask

  task automatic requant_case(input int index, input int scale, input int shift, input int zero, input int pixel_mode,
                              input int magnitude);
    int kernel = index % 3 == 2 ? 5 : (index % 3 == 1 ? 3 : 1);
    int cin = kernel == 5 ? 10 : (kernel == 3 ? 16 : test_range(1, 16));
    strip_t strip = make_strip(kernel, 1, cin, test_range(1, 16), kernel + test_range(0, 2), kernel + 1);
    strip.layer.scale = 16'(scale);
    strip.layer.shift = 5'(shift);
    strip.layer.zero = 8'(zero);
    strip.credit = 10'(random_credit(strip));
    load_weights(strip.layer, magnitude);
    run_strip(strip, pixel_mode, $sformatf("requantizer scale %0d shift %0d zero %0d", scale, shift, zero));
  endtask

  task automatic test_requant();
    requant_case(0, 1, 0, 0, 0, 1);
    requant_case(1, 1, 1, 0, 0, 1);
    requant_case(2, 1, 2, -3, 0, 1);
    requant_case(3, 3, 3, 5, 0, 2);
    requant_case(4, 0, 0, 17, 0, 20);
    requant_case(5, 0, 31, -128, 0, 20);
    requant_case(6, 65535, 16, 0, 0, 128);
    requant_case(7, 65535, 31, 0, 1, 128);
    requant_case(8, 32768, 31, 1, 1, 128);
    requant_case(9, 1, 0, 127, 0, 5);
    requant_case(10, 1, 0, -128, 0, 5);
    requant_case(11, 255, 8, -1, 2, 1);
    requant_case(12, 4096, 13, 0, 0, 1);
    requant_case(13, 1, 4, 0, 0, 2);
    requant_case(14, 65535, 24, 127, 1, 128);
    requant_case(15, 65535, 24, -128, 1, 128);
    requant_case(16, 12345, 20, 3, 0, 128);
    requant_case(17, 2, 1, 0, 2, 1);

    // exact halves on a 1x1 layer of one channel, whose lanes weigh -8 to 7
    begin
      strip_t strip = make_strip(1, 1, 1, 16, 64, 2);
      for (int n = 0; n < WEIGHT_WORDS; n++)
        weight_image[n] = {16{8'sd1}};
      for (int l = 0; l < CHANNELS; l++)
        weight_image[0][8 * l +: 8] = 8'(l - 8);
      for (int n = 0; n < WEIGHT_WORDS; n++)
        weight_queue.push_back('{addr: 8'(n), data: weight_image[n]});
      wait_weights();
      for (int shift = 1; shift <= 4; shift++) begin
        strip.layer.scale = 16'd1;
        strip.layer.shift = 5'(shift);
        strip.layer.zero = 8'(test_range(-2, 2));
        run_strip(strip, 0, $sformatf("exact halves at shift %0d", shift));
      end
    end
  endtask

  task automatic test_backpressure();
    for (int n = 0; n < 12; n++) begin
      strip_t strip = random_strip(n % 2 == 0 ? 3 : 1, 1 + n % 2, 1500);
      quiet_streams();
      up_idle_percent = test_range(0, 30);
      credit_spell_permille = 2;
      credit_hold_min = 200;
      credit_hold_max = 3000;
      credit_batch_max = 128;
      credit_partial = test_range(0, 1);
      strip.credit = 10'(n < 2 ? n + 1 : random_credit(strip));
      load_weights(strip.layer, strip_magnitude);
      run_strip(strip, 0, $sformatf("back-pressure, %s", strip_text(strip)));
    end
    quiet_streams();
  endtask

  task automatic expect_error(input strip_t strip, input string what, input longint first, input longint last);
    byte in_map[];
    make_pixels(strip, 0, in_map);
    error_expected = 1'b1;
    error_after_start = first;
    error_before = last;
    start_strip(strip, in_map);
    wait_end(strip_cycles(strip) + 2000, what);
    if (phase != PHASE_ERROR)
      fail($sformatf("%s: no sts_error", what));
    idle(300);
    reset_stage(reset_min_cycles);
  endtask

  task automatic test_errors();
    strip_t strip;
    quiet_streams();

    // reads beyond a capacity one word below the span
    strip = make_strip(3, 1, 8, 16, 8, 5);
    load_weights(strip.layer, 20);
    strip.capacity = 10'(span_of(strip) - 1);
    expect_error(strip, "3x3 read beyond capacity", 0, 300);
    strip = make_strip(5, 1, 2, 3, 6, 6);
    load_weights(strip.layer, 20);
    strip.capacity = 10'(span_of(strip) - 1);
    expect_error(strip, "5x5 read beyond capacity", 0, 300);

    // a producer that ignores its credits
    strip = make_strip(3, 1, 8, 16, 8, 5);
    load_weights(strip.layer, 20);
    prod_free_run = 1'b1;
    expect_error(strip, "fill beyond capacity", -1, -1);
    prod_free_run = 1'b0;

    // a correct strip after the errors
    strip = make_strip(3, 1, 8, 16, 8, 5);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "strip after errors");

    // a row change of 8 words with 7 words of capacity
    strip = make_strip(1, 2, 3, 4, 8, 4);
    strip.layer = fit_quant(strip.layer, 20, 100);
    load_weights(strip.layer, 20);
    strip.capacity = 10'd7;
    expect_error(strip, "shrink beyond capacity", 0, 300);
  endtask

  // one reset in mid-traffic, then an access in the first cycle that shows sts_ready
  task automatic reset_in_traffic(input int scenario);
    strip_t strip = random_strip(test_range(0, 1) ? 3 : 1, test_range(1, 2), 800);
    byte in_map[];
    int length = test_range(0, 3) == 0 ? test_range(reset_min_cycles, 3 * reset_min_cycles) : reset_min_cycles;
    random_streams();
    case (scenario)
      0: begin
        // during weight writes
        queue_weights(strip.layer, 20, 5);
        idle(test_range(1, 200));
      end
      1: begin
        // within a few cycles of a start
        if (!weights_known)
          load_weights(strip.layer, 20);
        make_pixels(strip, 0, in_map);
        start_strip(strip, in_map);
        idle(test_range(0, 6));
      end
      2: begin
        // in mid-strip
        if (!weights_known)
          load_weights(strip.layer, 20);
        make_pixels(strip, 0, in_map);
        start_strip(strip, in_map);
        idle(test_range(10, int'(strip_cycles(strip) / 2)));
      end
      3: begin
        // after done
        if (!weights_known)
          load_weights(strip.layer, 20);
        run_strip(strip, 0, "strip before a reset");
        idle(test_range(0, 20));
      end
      default: begin
        // after an error
        strip_t broken = make_strip(3, 1, 4, 5, 6, 4);
        if (!weights_known)
          load_weights(broken.layer, 20);
        broken.capacity = 10'(span_of(broken) - 1);
        make_pixels(broken, 0, in_map);
        error_expected = 1'b1;
        start_strip(broken, in_map);
        wait_end(3000, "error before a reset");
        idle(test_range(0, 50));
      end
    endcase
    reset_stage(length);

    // first access after ready
    if (!weights_known || test_range(0, 1) == 0) begin
      quiet_streams();
      load_weights(strip.layer, 20);
      run_strip(strip, 0, $sformatf("weights in the first ready cycle, then %s", strip_text(strip)));
    end else begin
      quiet_streams();
      run_strip(strip, 0, $sformatf("start in the first ready cycle, %s", strip_text(strip)));
    end
  endtask

  task automatic test_reset();
    for (int n = 0; n < 25; n++)
      reset_in_traffic(n % 5);
  endtask

  task automatic test_protocol();
    strip_t strip;
    quiet_streams();

    // 1x1 of one channel at full rate from the start of the strip
    strip = make_strip(1, 1, 1, 16, 64, 4);
    strip.layer = fit_quant(strip.layer, 20, 100);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "1x1 of one channel at full rate");

    // row changes of a 1x1 stride-2 layer on 64 pixels: 4 words, then a whole row
    strip = make_strip(1, 2, 16, 16, 64, 4);
    strip.layer = fit_quant(strip.layer, 20, 300);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "1x1 stride 2 of 16 channels");
    if (largest_shrink != 128)
      fail($sformatf("1x1 stride 2: largest up_credit %0d, expected 128", largest_shrink));
    strip.capacity = 10'(span_of(strip));
    run_strip(strip, 0, "1x1 stride 2 with capacity equal to the span");

    // 5x5 of 10 channels at capacity 640
    strip = make_strip(5, 1, 10, 16, 64, 5);
    strip.layer = fit_quant(strip.layer, 20, 1000);
    if (strip.capacity != 10'd640)
      fail($sformatf("5x5 of 10 channels: capacity %0d", strip.capacity));
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "5x5 of 10 channels at width 64");

    // one-channel words serve one cycle each, so the window catches up with a full-rate fill
    for (int s = 1; s <= 2; s++) begin
      strip = make_strip(3, s, 1, 16, 64, 3 + s);
      strip.layer = fit_quant(strip.layer, 20, 100);
      load_weights(strip.layer, 20);
      run_strip(strip, 0, $sformatf("3x3 stride %0d of one channel at full rate", s));
    end

    // One idle cycle before word 40 lets the write buffer drain, so the window first meets a full
    // buffer when it waits for word 128, which then sits in the second entry across a bank boundary.
    strip = make_strip(3, 1, 1, 16, 64, 4);
    strip.layer = fit_quant(strip.layer, 20, 100);
    load_weights(strip.layer, 20);
    up_pause_word = 40;
    up_pause_cycles = 1;
    run_strip(strip, 0, "3x3 of one channel at full rate after one idle cycle");
    up_pause_word = -1;

    // bursts at full rate into layers whose words serve few cycles
    strip = make_strip(3, 1, 1, 16, 64, 16);
    strip.layer = fit_quant(strip.layer, 20, 100);
    load_weights(strip.layer, 20);
    up_burst_max = 30;
    up_gap_max = 10;
    run_strip(strip, 0, "3x3 of one channel in bursts");
    strip = make_strip(3, 2, 9, 7, 64, 9);
    strip.layer = fit_quant(strip.layer, 20, 100);
    load_weights(strip.layer, 20);
    up_burst_max = 12;
    up_gap_max = 40;
    run_strip(strip, 0, "3x3 stride 2 of 9 channels in bursts");
    quiet_streams();

    // long and tall strips
    strip = make_strip(1, 1, 2, 3, 4, 24);
    strip.layer = fit_quant(strip.layer, 20, 5000);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "24 rows of 4 pixels");
    strip = make_strip(1, 1, 1, 1, 64, 255);
    strip.layer = fit_quant(strip.layer, 20, 700);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "255 rows of 64 pixels");
    strip = make_strip(3, 2, 16, 9, 64, 5);
    strip.layer = fit_quant(strip.layer, 20, 800);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "3x3 stride 2 of 16 channels at width 64");
    strip = make_strip(5, 2, 9, 16, 64, 5);
    strip.layer = fit_quant(strip.layer, 20, 800);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, "5x5 stride 2 of 9 channels at width 64");
  endtask

  // row period with both links free, against the cycles per pixel of the specification
  task automatic rate_check(input int kernel, input int stride, input int cin, input int cout, input int width,
                            input int rows);
    strip_t strip = make_strip(kernel, stride, cin, cout, width, rows);
    longint period;
    longint expected;
    strip.layer = fit_quant(strip.layer, 20, 300);
    load_weights(strip.layer, 20);
    run_strip(strip, 0, strip_text(strip));
    if (row_end_cycles.size() < 3)
      fail($sformatf("%s: %0d output rows, 3 needed", strip_text(strip), row_end_cycles.size()));
    period = (row_end_cycles[row_end_cycles.size() - 1] - row_end_cycles[1]) / (row_end_cycles.size() - 2);
    expected = longint'(out_width(strip)) * pixel_cycles(strip);
    $display("%s: row period %0d cycles, %0d expected", strip_text(strip), period, expected);
    if (period != expected)
      fail($sformatf("%s: row period %0d cycles, expected %0d (%0d per pixel)", strip_text(strip), period, expected,
                     pixel_cycles(strip)));
  endtask

  task automatic test_rate();
    quiet_streams();
    rate_check(3, 1, 16, 16, 62, 6);
    rate_check(3, 1, 16, 16, 58, 6);
    rate_check(3, 1, 4, 16, 64, 6);
    rate_check(3, 2, 16, 9, 64, 9);
    rate_check(5, 1, 4, 4, 32, 8);
    rate_check(1, 1, 16, 1, 64, 5);
    rate_check(1, 1, 16, 16, 64, 5);
  endtask

  // sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_source.state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    stream_source.state ^= 64'(seed) * 64'hBF58476D1CE4E5B9;
    void'(test_source.next());
    void'(stream_source.next());
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    reset_min_cycles = int'($ceil(RESET_MIN_NS / period_ns));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // first reset, from whatever state the stage starts in
    reset_request = reset_min_cycles + 10;
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "layers": test_layers();
      "requant": test_requant();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "reset": test_reset();
      "protocol": test_protocol();
      "rate": test_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may come out
    idle(200);
    $display("test %s: %0d strips, %0d dn words and %0d credits checked, %0d cycles", test_name, strips_started,
             words_checked, credits_checked, cycle);
    $display("sts_ready %0d cycles after a release, sts_busy %0d cycles after a start", ready_latency, busy_latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
