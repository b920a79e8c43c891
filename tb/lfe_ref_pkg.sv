package lfe_ref_pkg;

  localparam int MAX_WIDTH = 64;
  localparam int CHANNELS = 16;
  localparam int BUFFET_WORDS = 768;
  localparam int OUTPUT_STAGING_WORDS = 512;
  localparam int WEIGHT_WORDS = 256;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_STRIP = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h4C464541;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CFG_ERROR = 2;
  localparam int STATUS_CORE_READY = 16;

  // raw register fields, so that illegal values can be expressed
  typedef struct packed {
    logic [1:0] kernel;
    logic stride;
    logic [4:0] cin;
    logic [4:0] cout;
    logic [15:0] scale;
    logic [4:0] shift;
    logic signed [7:0] zero;
  } layer_t;

  typedef struct packed {
    logic [6:0] width;
    logic [7:0] rows;
    logic [15:0] count;
    layer_t [3:0] layer;
  } config_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic user;
  } beat_t;

  function automatic logic [7:0] layer_addr(int stage);
    return 8'(4 + 2 * stage);
  endfunction

  function automatic logic [7:0] quant_addr(int stage);
    return 8'(5 + 2 * stage);
  endfunction

  function automatic logic [31:0] strip_word(config_t cfg);
    return {cfg.count, cfg.rows, 1'b0, cfg.width};
  endfunction

  function automatic logic [31:0] layer_word(layer_t layer);
    return {11'd0, layer.cout, 3'd0, layer.cin, 3'd0, layer.stride, 2'd0, layer.kernel};
  endfunction

  function automatic logic [31:0] quant_word(layer_t layer);
    return {layer.zero, 3'd0, layer.shift, layer.scale};
  endfunction

  // geometry

  function automatic int kernel_size(logic [1:0] code);
    case (code)
      2'd0: return 1;
      2'd1: return 3;
      2'd2: return 5;
      default: return 0;
    endcase
  endfunction

  function automatic int stride_of(layer_t layer);
    return layer.stride ? 2 : 1;
  endfunction

  function automatic int words_per_pixel(int channels);
    return (channels + 7) / 8;
  endfunction

  function automatic int out_size(int size, int kernel, int stride);
    if (size < kernel || kernel == 0)
      return 0;
    return (size - kernel) / stride + 1;
  endfunction

  // functions used at many call sites are kept out of line, as inlining them made the bench's C++ too large to compile
  function automatic int stage_width(config_t cfg, int stage);
    /*verilator no_inline_task*/
    int width = int'(cfg.width);
    for (int i = 0; i < stage; i++)
      width = out_size(width, kernel_size(cfg.layer[i].kernel), stride_of(cfg.layer[i]));
    return width;
  endfunction

  function automatic int stage_rows(config_t cfg, int stage);
    /*verilator no_inline_task*/
    int rows = int'(cfg.rows);
    for (int i = 0; i < stage; i++)
      rows = out_size(rows, kernel_size(cfg.layer[i].kernel), stride_of(cfg.layer[i]));
    return rows;
  endfunction

  function automatic int span_words(config_t cfg, int stage);
    /*verilator no_inline_task*/
    int k = kernel_size(cfg.layer[stage].kernel);
    int width = stage_width(cfg, stage);
    int row_words = width * words_per_pixel(int'(cfg.layer[stage].cin));
    int span = (k - 1) * row_words + k * words_per_pixel(int'(cfg.layer[stage].cin));
    if (cfg.layer[stage].stride)
      span += row_words;
    return span;
  endfunction

  function automatic int capacity_words(config_t cfg, int stage);
    /*verilator no_inline_task*/
    int row_words = stage_width(cfg, stage) * words_per_pixel(int'(cfg.layer[stage].cin));
    int span = span_words(cfg, stage);
    int rounded;
    if (row_words == 0)
      return 0;
    rounded = ((span + row_words - 1) / row_words) * row_words;
    return rounded < BUFFET_WORDS ? rounded : BUFFET_WORDS;
  endfunction

  // legality: empty string for a legal configuration, else the first rule broken

  function automatic string config_fault(config_t cfg);
    /*verilator no_inline_task*/
    int width = int'(cfg.width);
    int rows = int'(cfg.rows);
    if (cfg.width == 0 || width > MAX_WIDTH)
      return $sformatf("WIDTH %0d", width);
    if (cfg.rows == 0)
      return "ROWS 0";
    if (cfg.count == 0)
      return "COUNT 0";
    for (int i = 0; i < 4; i++) begin
      int k = kernel_size(cfg.layer[i].kernel);
      int cin = int'(cfg.layer[i].cin);
      int cout = int'(cfg.layer[i].cout);
      if (k == 0)
        return $sformatf("stage %0d kernel code 3", i);
      if (cin < 1 || cin > CHANNELS)
        return $sformatf("stage %0d CIN %0d", i, cin);
      if (cout < 1 || cout > CHANNELS)
        return $sformatf("stage %0d COUT %0d", i, cout);
      if (k * k * cin > WEIGHT_WORDS)
        return $sformatf("stage %0d k*k*CIN %0d", i, k * k * cin);
      if (i > 0 && cin != int'(cfg.layer[i - 1].cout))
        return $sformatf("stage %0d CIN %0d after COUT %0d", i, cin, cfg.layer[i - 1].cout);
      if (width < k || rows < k)
        return $sformatf("stage %0d input %0dx%0d under kernel %0d", i, width, rows, k);
      if (span_words(cfg, i) > BUFFET_WORDS)
        return $sformatf("stage %0d span %0d words", i, span_words(cfg, i));
      width = out_size(width, k, stride_of(cfg.layer[i]));
      rows = out_size(rows, k, stride_of(cfg.layer[i]));
    end
    return "";
  endfunction

  // slowest stage in cycles per strip, at 16 lanes, for run-time budgets
  function automatic longint strip_cycles(config_t cfg);
    /*verilator no_inline_task*/
    longint worst = 0;
    for (int i = 0; i < 4; i++) begin
      int k = kernel_size(cfg.layer[i].kernel);
      longint pixels = longint'(stage_width(cfg, i + 1)) * stage_rows(cfg, i + 1);
      longint cycles = pixels * k * k * int'(cfg.layer[i].cin);
      if (cycles < 2 * pixels * words_per_pixel(int'(cfg.layer[i].cout)))
        cycles = 2 * pixels * words_per_pixel(int'(cfg.layer[i].cout));
      if (cycles > worst)
        worst = cycles;
    end
    return worst + longint'(cfg.width) * cfg.rows * 2;
  endfunction

  // arithmetic

  function automatic logic signed [7:0] requantize(int acc, layer_t layer);
    longint product = longint'(acc) * longint'({1'b0, layer.scale});
    longint magnitude = product < 0 ? -product : product;
    longint rounded;
    longint result;
    if (layer.shift == 0) begin
      rounded = product;
    end else begin
      rounded = (magnitude + (64'sd1 <<< (int'(layer.shift) - 1))) >>> int'(layer.shift);
      if (product < 0)
        rounded = -rounded;
    end
    result = rounded + longint'(layer.zero);
    if (result > 127)
      return 8'sd127;
    if (result < -128)
      return -8'sd128;
    return 8'(result);
  endfunction

  // maps hold CHANNELS bytes per pixel, raster order; bytes above CIN are never read
  function automatic void run_layer(input byte in_map[], input int width, input int rows,
                                    input layer_t layer, input logic [127:0] weights[], input int weight_base,
                                    output byte out_map[], output int out_width, output int out_rows);
    /*verilator no_inline_task*/
    int k = kernel_size(layer.kernel);
    int s = stride_of(layer);
    int cin = int'(layer.cin);
    int cout = int'(layer.cout);
    int acc[CHANNELS];
    int base;
    int activation;
    logic [127:0] word;
    out_width = out_size(width, k, s);
    out_rows = out_size(rows, k, s);
    out_map = new[out_width * out_rows * CHANNELS];
    foreach (out_map[i])
      out_map[i] = 0;
    for (int oy = 0; oy < out_rows; oy++) begin
      for (int ox = 0; ox < out_width; ox++) begin
        foreach (acc[co])
          acc[co] = 0;
        for (int ky = 0; ky < k; ky++) begin
          for (int kx = 0; kx < k; kx++) begin
            base = ((oy * s + ky) * width + ox * s + kx) * CHANNELS;
            for (int ci = 0; ci < cin; ci++) begin
              word = weights[weight_base + ((ky * k + kx) * cin + ci) % WEIGHT_WORDS];
              activation = int'(in_map[base + ci]);
              for (int co = 0; co < cout; co++)
                acc[co] += activation * int'($signed(word[8 * co +: 8]));
            end
          end
        end
        for (int co = 0; co < cout; co++)
          out_map[(oy * out_width + ox) * CHANNELS + co] = byte'(requantize(acc[co], layer));
      end
    end
  endfunction

  // one strip through the chain, as the words of the feature stream; stage i's weights start at word 256 i
  function automatic void strip_beats(input config_t cfg, input byte pixels[], input logic [127:0] weights[],
                                      inout beat_t beats[$]);
    /*verilator no_inline_task*/
    byte current[];
    byte next[];
    int width = int'(cfg.width);
    int rows = int'(cfg.rows);
    int next_width;
    int next_rows;
    int words;
    current = pixels;
    for (int i = 0; i < 4; i++) begin
      run_layer(current, width, rows, cfg.layer[i], weights, i * WEIGHT_WORDS, next, next_width, next_rows);
      current = next;
      width = next_width;
      rows = next_rows;
    end
    words = words_per_pixel(int'(cfg.layer[3].cout));
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int w = 0; w < words; w++) begin
          beat_t beat;
          for (int c = 0; c < 8; c++)
            beat.data[8 * c +: 8] = current[(y * width + x) * CHANNELS + 8 * w + c];
          beat.last = (x == width - 1) && (w == words - 1);
          beat.user = (x == 0) && (y == 0) && (w == 0);
          beats.push_back(beat);
        end
      end
    end
  endfunction

  // the pixel stream words of one strip; bytes above CIN go out as they are
  function automatic void strip_words(input config_t cfg, input byte pixels[], inout logic [63:0] words[$]);
    /*verilator no_inline_task*/
    int per_pixel = words_per_pixel(int'(cfg.layer[0].cin));
    for (int p = 0; p < int'(cfg.width) * int'(cfg.rows); p++) begin
      for (int w = 0; w < per_pixel; w++) begin
        logic [63:0] word;
        for (int c = 0; c < 8; c++)
          word[8 * c +: 8] = pixels[p * CHANNELS + 8 * w + c];
        words.push_back(word);
      end
    end
  endfunction

endpackage
