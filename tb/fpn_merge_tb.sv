module fpn_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LEVELS = 4;
  localparam int MAX_FEAT = 65536;
  localparam int MAX_SKIP = 32768;
  localparam int MAX_WGT = 262144;
  localparam int MAX_OUT = 32768;
  localparam int LAT_WEIGHTS = 64 * 128;
  localparam int SMOOTH_WEIGHTS = 64 * 64 * 9;
  localparam int PAR_LINES = 128;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CHANNELS = 8'h08;
  localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
  localparam logic [7:0] ADDR_WIDTH = 8'h10;
  localparam logic [7:0] ADDR_STRIPS = 8'h14;
  localparam logic [7:0] ADDR_COARSE = 8'h18;
  localparam logic [7:0] ADDR_INFO = 8'h1C;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_DONE = 32'h02;
  localparam logic [31:0] STATUS_ERRORS = 32'h1C;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam real CFG_PHASE_NS = 1.313;

  // the first request that the register port can take after cfg_rst_n
  // rises is sampled at this edge: two synchronizer stages, then one cycle
  localparam int CFG_FIRST_TAKEN_EDGE = 3;

  // polling and time limits
  localparam int POLL_CFG_CYCLES = 512;
  localparam int BUSY_FALL_CFG_CYCLES = 400;
  localparam int PROGRESS_LIMIT = 100000;
  localparam int RUN_LIMIT = 4000000;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] feat_tdata;
  logic feat_tvalid;
  logic feat_tready;
  logic feat_tlast;
  logic [63:0] skip_tdata;
  logic skip_tvalid;
  logic skip_tready;
  logic skip_tlast;
  logic [63:0] wgt_tdata;
  logic wgt_tvalid;
  logic wgt_tready;
  logic wgt_tlast;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic out_tlast;
  logic out_tdest;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = 12'h000;
  logic [11:0] scan_out;

  fpn_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .feat_tdata(feat_tdata),
    .feat_tvalid(feat_tvalid),
    .feat_tready(feat_tready),
    .feat_tlast(feat_tlast),
    .skip_tdata(skip_tdata),
    .skip_tvalid(skip_tvalid),
    .skip_tready(skip_tready),
    .skip_tlast(skip_tlast),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tready(wgt_tready),
    .wgt_tlast(wgt_tlast),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .out_tdest(out_tdest),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  bit failed = 1'b0;
  bit stop_requested = 1'b0;
  bit verdict_ready = 1'b0;
  string failure = "";
  int mismatches = 0;
  int max_mismatches = 1;

  function automatic void fail(input string reason);
    if (!failed) begin
      failure = reason;
    end
    failed = 1'b1;
    stop_requested = 1'b1;
    $display("FAIL at %0.3f ns: %s", $realtime, reason);
  endfunction

  function automatic void mismatch(input string reason);
    mismatches++;
    if (!failed) begin
      failure = reason;
    end
    failed = 1'b1;
    $display("FAIL at %0.3f ns: %s", $realtime, reason);
    if (mismatches >= max_mismatches) begin
      stop_requested = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    if (stop_requested) begin
      $finish;
    end
  end

  final begin
    if (!failed && !verdict_ready) begin
      failed = 1'b1;
      failure = "simulation ended before the test sequence completed";
    end
    if (failed) begin
      $display("reason: %s", failure);
      $error("%s", failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // clocks
  real period_ns = 0.889;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk_high = $rtoi(period_ns * 500.0) * 1ps;
    clk_low = period_ns * 1ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] next_random(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // case data
  string test_name = "";
  string case_dir = "";
  int levels = 0;
  logic [31:0] level_reg [MAX_LEVELS][5];
  int level_feat [MAX_LEVELS];
  int level_skip [MAX_LEVELS];
  int level_wgt [MAX_LEVELS];
  int level_merged [MAX_LEVELS];
  int level_smooth [MAX_LEVELS];
  int cum_feat [MAX_LEVELS];
  int cum_skip [MAX_LEVELS];
  int cum_wgt [MAX_LEVELS];
  int cum_merged [MAX_LEVELS];
  int cum_smooth [MAX_LEVELS];

  logic [128:0] feat_mem [MAX_FEAT];
  logic [64:0] skip_mem [MAX_SKIP];
  logic [64:0] wgt_mem [MAX_WGT];
  logic [7:0] w_lat_mem [MAX_LEVELS * LAT_WEIGHTS];
  logic [7:0] w_sm_mem [MAX_LEVELS * SMOOTH_WEIGHTS];
  logic [71:0] par_mem [MAX_LEVELS * PAR_LINES];
  logic [64:0] exp_merged [MAX_OUT];
  logic [64:0] exp_smooth [MAX_OUT];

  int feat_total = 0;
  int skip_total = 0;
  int wgt_total = 0;
  int merged_total = 0;
  int smooth_total = 0;

  int lanes = 4;
  int required_lanes = 0;
  int groups = 16;
  int smooth_row_words = 240;

  logic [128:0] hex_lines [$];

  function automatic string strip_line(input string line);
    int first;
    int last;
    first = 0;
    last = line.len() - 1;
    while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t")) begin
      first++;
    end
    while (last >= first && (line.getc(last) == "\n" || line.getc(last) == "\r" ||
                             line.getc(last) == " " || line.getc(last) == "\t")) begin
      last--;
    end
    if (last < first) begin
      return "";
    end
    return line.substr(first, last);
  endfunction

  function automatic bit is_hex(input string text);
    byte c;
    for (int n = 0; n < text.len(); n++) begin
      c = text.getc(n);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_hex(input string name, input int digits);
    int fd;
    int line_number;
    string path;
    string line;
    logic [128:0] value;
    path = {case_dir, "/", name};
    hex_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = strip_line(line);
      if (line.len() == 0) begin
        continue;
      end
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if (line.len() != digits || !is_hex(line)) begin
        fail($sformatf("%s line %0d: expected %0d hex digits, read \"%s\"", path, line_number, digits, line));
        break;
      end
      value = '0;
      void'($sscanf(line, "%h", value));
      hex_lines.push_back(value);
    end
    $fclose(fd);
  endtask

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int level_channels(input int lv);
    return int'(level_reg[lv][0][7:0]);
  endfunction

  function automatic int level_height(input int lv);
    return int'(level_reg[lv][1][11:0]);
  endfunction

  function automatic int level_strips(input int lv);
    return int'(level_reg[lv][3][7:0]);
  endfunction

  function automatic bit level_coarse(input int lv);
    return level_reg[lv][4][0];
  endfunction

  function automatic int level_slots(input int lv);
    return level_strips(lv) * level_height(lv) + 2;
  endfunction

  task automatic load_case();
    int rows;
    int expected;

    read_hex("levels.hex", 8);
    if (stop_requested) return;
    if (hex_lines.size() < 1) begin
      fail("levels.hex is empty");
      return;
    end
    levels = int'(hex_lines[0][31:0]);
    if (levels < 1 || levels > MAX_LEVELS || hex_lines.size() != 1 + 5 * levels) begin
      fail($sformatf("levels.hex: %0d levels in %0d lines", levels, hex_lines.size()));
      return;
    end
    for (int lv = 0; lv < levels; lv++) begin
      for (int r = 0; r < 5; r++) begin
        level_reg[lv][r] = hex_lines[1 + 5 * lv + r][31:0];
      end
    end

    read_hex("counts.hex", 8);
    if (stop_requested) return;
    if (hex_lines.size() != 5 * levels) begin
      fail($sformatf("counts.hex: %0d lines for %0d levels", hex_lines.size(), levels));
      return;
    end
    for (int lv = 0; lv < levels; lv++) begin
      level_feat[lv] = int'(hex_lines[5 * lv][31:0]);
      level_skip[lv] = int'(hex_lines[5 * lv + 1][31:0]);
      level_wgt[lv] = int'(hex_lines[5 * lv + 2][31:0]);
      level_merged[lv] = int'(hex_lines[5 * lv + 3][31:0]);
      level_smooth[lv] = int'(hex_lines[5 * lv + 4][31:0]);
      cum_feat[lv] = (lv == 0 ? 0 : cum_feat[lv - 1]) + level_feat[lv];
      cum_skip[lv] = (lv == 0 ? 0 : cum_skip[lv - 1]) + level_skip[lv];
      cum_wgt[lv] = (lv == 0 ? 0 : cum_wgt[lv - 1]) + level_wgt[lv];
      cum_merged[lv] = (lv == 0 ? 0 : cum_merged[lv - 1]) + level_merged[lv];
      cum_smooth[lv] = (lv == 0 ? 0 : cum_smooth[lv - 1]) + level_smooth[lv];
    end
    feat_total = cum_feat[levels - 1];
    skip_total = cum_skip[levels - 1];
    merged_total = cum_merged[levels - 1];
    smooth_total = cum_smooth[levels - 1];

    // word counts that the interface defines
    for (int lv = 0; lv < levels; lv++) begin
      rows = level_strips(lv) * level_height(lv);
      expected = rows * 32 * ceil_div(level_channels(lv), 16);
      if (level_feat[lv] != expected) begin
        fail($sformatf("counts.hex level %0d: %0d feature words, the interface gives %0d", lv, level_feat[lv], expected));
      end
      expected = level_coarse(lv) ? level_strips(lv) * ceil_div(level_height(lv), 2) * 128 : 0;
      if (level_skip[lv] != expected) begin
        fail($sformatf("counts.hex level %0d: %0d skip words, the interface gives %0d", lv, level_skip[lv], expected));
      end
      if (level_merged[lv] != rows * 256) begin
        fail($sformatf("counts.hex level %0d: %0d merged words, the interface gives %0d", lv, level_merged[lv], rows * 256));
      end
    end
    if (stop_requested) return;
    if (feat_total > MAX_FEAT || skip_total > MAX_SKIP || merged_total > MAX_OUT || smooth_total > MAX_OUT) begin
      fail("case is larger than the bench's memories");
      return;
    end

    read_hex("feat.hex", 33);
    if (stop_requested) return;
    if (hex_lines.size() != feat_total) begin
      fail($sformatf("feat.hex: %0d words, counts.hex gives %0d", hex_lines.size(), feat_total));
      return;
    end
    foreach (hex_lines[n]) feat_mem[n] = hex_lines[n][128:0];

    read_hex("skip.hex", 17);
    if (stop_requested) return;
    if (!(hex_lines.size() == skip_total || (skip_total == 0 && hex_lines.size() <= 1))) begin
      fail($sformatf("skip.hex: %0d words, counts.hex gives %0d", hex_lines.size(), skip_total));
      return;
    end
    for (int n = 0; n < skip_total; n++) skip_mem[n] = hex_lines[n][64:0];

    read_hex("w_lat.hex", 2);
    if (stop_requested) return;
    if (hex_lines.size() != levels * LAT_WEIGHTS) begin
      fail($sformatf("w_lat.hex: %0d weights for %0d levels", hex_lines.size(), levels));
      return;
    end
    foreach (hex_lines[n]) w_lat_mem[n] = hex_lines[n][7:0];

    read_hex("w_sm.hex", 2);
    if (stop_requested) return;
    if (hex_lines.size() != levels * SMOOTH_WEIGHTS) begin
      fail($sformatf("w_sm.hex: %0d weights for %0d levels", hex_lines.size(), levels));
      return;
    end
    foreach (hex_lines[n]) w_sm_mem[n] = hex_lines[n][7:0];

    read_hex("par.hex", 18);
    if (stop_requested) return;
    if (hex_lines.size() != levels * PAR_LINES) begin
      fail($sformatf("par.hex: %0d lines for %0d levels", hex_lines.size(), levels));
      return;
    end
    foreach (hex_lines[n]) par_mem[n] = hex_lines[n][71:0];

    read_hex("exp_merged.hex", 17);
    if (stop_requested) return;
    if (hex_lines.size() != merged_total) begin
      fail($sformatf("exp_merged.hex: %0d words, counts.hex gives %0d", hex_lines.size(), merged_total));
      return;
    end
    foreach (hex_lines[n]) exp_merged[n] = hex_lines[n][64:0];

    read_hex("exp_smooth.hex", 17);
    if (stop_requested) return;
    if (hex_lines.size() != smooth_total) begin
      fail($sformatf("exp_smooth.hex: %0d words, counts.hex gives %0d", hex_lines.size(), smooth_total));
      return;
    end
    foreach (hex_lines[n]) exp_smooth[n] = hex_lines[n][64:0];
    hex_lines.delete();
  endtask

  // weight stream builder
  function automatic void push_weight(input logic [63:0] word);
    if (wgt_total >= MAX_WGT) begin
      fail("weight stream is larger than the bench's memory");
      return;
    end
    wgt_mem[wgt_total] = {1'b0, word};
    wgt_total++;
  endfunction

  function automatic logic [71:0] par_line(input int lv, input bit smoothing, input int o);
    return par_mem[lv * PAR_LINES + (smoothing ? 64 : 0) + o];
  endfunction

  function automatic void push_header(input int lv, input bit smoothing, input int g);
    logic [63:0] word;
    logic [71:0] line;
    for (int b = 0; b < lanes / 2; b++) begin
      word = '0;
      for (int h = 0; h < 2; h++) begin
        line = par_line(lv, smoothing, lanes * g + 2 * b + h);
        word[32 * h +: 32] = line[71:40];
      end
      push_weight(word);
    end
    word = '0;
    for (int l = 0; l < lanes; l++) begin
      line = par_line(lv, smoothing, lanes * g + l);
      word[16 * l +: 16] = line[39:24];
    end
    push_weight(word);
    if (!smoothing) begin
      word = '0;
      for (int l = 0; l < lanes; l++) begin
        line = par_line(lv, smoothing, lanes * g + l);
        word[16 * l +: 16] = line[23:8];
      end
      push_weight(word);
    end
    word = '0;
    for (int l = 0; l < lanes; l++) begin
      line = par_line(lv, smoothing, lanes * g + l);
      word[8 * l +: 8] = line[7:0];
    end
    push_weight(word);
  endfunction

  function automatic void push_lateral_step(input int lv, input int g, input int k);
    logic [63:0] word;
    int o;
    word = '0;
    for (int l = 0; l < lanes; l++) begin
      o = lanes * g + l;
      for (int i = 0; i < 2; i++) begin
        word[8 * (2 * l + i) +: 8] = w_lat_mem[lv * LAT_WEIGHTS + o * 128 + 2 * k + i];
      end
    end
    push_weight(word);
  endfunction

  function automatic void push_smooth_step(input int lv, input int g, input int c);
    logic [63:0] word;
    int o;
    int t;
    int words;
    words = ceil_div(9 * lanes, 8);
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int l = 0; l < lanes; l++) begin
        o = lanes * g + l;
        for (int tap = 0; tap < 9; tap++) begin
          t = 9 * l + tap;
          if (t / 8 == w) begin
            word[8 * (t % 8) +: 8] = w_sm_mem[lv * SMOOTH_WEIGHTS + (o * 64 + c) * 9 + tap];
          end
        end
      end
      push_weight(word);
    end
  endfunction

  task automatic build_weights(input int slot_limit);
    int first;
    int slot_first;
    int slots;
    int built_slots;
    int steps;
    int g;
    int k;
    bit lateral;
    bit smoothing;
    wgt_total = 0;
    for (int lv = 0; lv < levels; lv++) begin
      first = wgt_total;
      slots = level_slots(lv);
      steps = 64 * groups + 8;
      built_slots = slot_limit > 0 && slots > slot_limit ? slot_limit : slots;
      for (int i = 0; i < built_slots; i++) begin
        slot_first = wgt_total;
        lateral = i < slots - 2;
        smoothing = i >= 2;
        for (int j = 0; j < steps; j++) begin
          if (lateral && j < 64 * groups) begin
            g = j / 64;
            k = j % 64;
            if (k == 0) push_header(lv, 1'b0, g);
            if (k < level_channels(lv) / 2) push_lateral_step(lv, g, k);
          end
          if (smoothing && j >= 2 && j < 64 * groups + 2) begin
            g = (j - 2) / 64;
            k = (j - 2) % 64;
            if (k == 0) push_header(lv, 1'b1, g);
            push_smooth_step(lv, g, k);
          end
        end
        if (wgt_total > slot_first) begin
          wgt_mem[wgt_total - 1][64] = 1'b1;
        end
      end
      if (slot_limit == 0 && wgt_total - first != level_wgt[lv]) begin
        fail($sformatf("level %0d: the bench builds %0d weight words, counts.hex gives %0d", lv, wgt_total - first, level_wgt[lv]));
      end
    end
  endtask

  task automatic cross_check_weights();
    read_hex("wgt.hex", 17);
    if (stop_requested) return;
    if (hex_lines.size() != wgt_total) begin
      fail($sformatf("wgt.hex has %0d words, the bench builds %0d", hex_lines.size(), wgt_total));
      return;
    end
    foreach (hex_lines[n]) begin
      if (hex_lines[n][64:0] !== wgt_mem[n]) begin
        fail($sformatf("weight stream word %0d: wgt.hex %017h, bench %017h", n, hex_lines[n][64:0], wgt_mem[n]));
        return;
      end
    end
    $display("weight stream: %0d words equal to wgt.hex", wgt_total);
    hex_lines.delete();
  endtask

  // stream drivers
  int stream_pass = 0;
  bit streams_on = 1'b0;
  int gap_pct = 0;
  int feat_long_per_mille = 0;
  int skip_long_per_mille = 0;
  int wgt_long_per_10k = 0;

  int feat_end = 0;
  int skip_end = 0;
  int wgt_end = 0;

  int feat_index = 0;
  int feat_gap = 0;
  int feat_pass = 0;
  logic [31:0] feat_rng = 32'h1234_5678;
  int skip_index = 0;
  int skip_gap = 0;
  int skip_pass = 0;
  logic [31:0] skip_rng = 32'h8765_4321;
  int wgt_index = 0;
  int wgt_gap = 0;
  int wgt_pass = 0;
  logic [31:0] wgt_rng = 32'h0bad_cafe;

  function automatic int draw_gap(input logic [31:0] r, input int long_chance, input int long_scale);
    if (long_chance > 0 && int'(r[31:16]) % long_scale < long_chance) begin
      return 500 + int'(r[11:0]) % 3500;
    end
    if (int'(r[7:0]) % 100 < gap_pct) begin
      return 1 + int'(r[9:8]);
    end
    return 0;
  endfunction

  assign feat_tvalid = streams_on && feat_pass == stream_pass && feat_gap == 0 && feat_index < feat_end;
  assign feat_tdata = feat_mem[feat_index % MAX_FEAT][127:0];
  assign feat_tlast = feat_mem[feat_index % MAX_FEAT][128];
  assign skip_tvalid = streams_on && skip_pass == stream_pass && skip_gap == 0 && skip_index < skip_end;
  assign skip_tdata = skip_mem[skip_index % MAX_SKIP][63:0];
  assign skip_tlast = skip_mem[skip_index % MAX_SKIP][64];
  assign wgt_tvalid = streams_on && wgt_pass == stream_pass && wgt_gap == 0 && wgt_index < wgt_end;
  assign wgt_tdata = wgt_mem[wgt_index % MAX_WGT][63:0];
  assign wgt_tlast = wgt_mem[wgt_index % MAX_WGT][64];

  always @(posedge clk) begin
    feat_rng <= next_random(feat_rng);
    if (feat_pass != stream_pass) begin
      feat_pass <= stream_pass;
      feat_index <= 0;
      feat_gap <= 0;
    end else if (feat_tvalid && feat_tready) begin
      feat_index <= feat_index + 1;
      feat_gap <= draw_gap(feat_rng, feat_long_per_mille, 1000);
    end else if (feat_gap > 0) begin
      feat_gap <= feat_gap - 1;
    end
  end

  always @(posedge clk) begin
    skip_rng <= next_random(skip_rng);
    if (skip_pass != stream_pass) begin
      skip_pass <= stream_pass;
      skip_index <= 0;
      skip_gap <= 0;
    end else if (skip_tvalid && skip_tready) begin
      skip_index <= skip_index + 1;
      skip_gap <= draw_gap(skip_rng, skip_long_per_mille, 1000);
    end else if (skip_gap > 0) begin
      skip_gap <= skip_gap - 1;
    end
  end

  always @(posedge clk) begin
    wgt_rng <= next_random(wgt_rng);
    if (wgt_pass != stream_pass) begin
      wgt_pass <= stream_pass;
      wgt_index <= 0;
      wgt_gap <= 0;
    end else if (wgt_tvalid && wgt_tready) begin
      wgt_index <= wgt_index + 1;
      wgt_gap <= draw_gap(wgt_rng, wgt_long_per_10k, 10000);
    end else if (wgt_gap > 0) begin
      wgt_gap <= wgt_gap - 1;
    end
  end

  // output counts
  int out_pass = 0;
  int out_pass_seen = 0;
  bit monitor_on = 1'b0;
  bit output_allowed = 1'b0;
  int merged_count = 0;
  int smooth_count = 0;
  bit out_waiting = 1'b0;
  logic [65:0] out_waiting_word = '0;
  int first_smooth_cycle = 0;
  int last_smooth_cycle = 0;
  int last_row_smooth_cycle = 0;
  realtime first_smooth_time = 0;
  realtime last_merged_time = 0;
  realtime last_output_time = 0;
  int rst_low_edges = 0;
  int idle_cycles = 0;
  bit watch_progress = 1'b0;
  int merged_row_words = 256;
  bit merged_open_end = 1'b0;

  // output receiver
  int ready_mode = 0;
  int ready_pct = 100;
  int hold_left = 0;
  int hold_position = -1;
  int hold_count = 0;
  logic [31:0] ready_rng = 32'h5eed_0001;

  function automatic bit hold_trigger();
    if (!out_tvalid || merged_count + smooth_count == hold_position) begin
      return 1'b0;
    end
    if (out_tdest && out_tlast) begin
      return 1'b1;
    end
    return !out_tdest && merged_count % 256 == 240;
  endfunction

  always @(posedge clk) begin
    ready_rng <= next_random(ready_rng);
    if (ready_mode == 0) begin
      out_tready <= 1'b1;
      hold_left <= 0;
    end else if (ready_mode == 2) begin
      out_tready <= 1'b0;
      hold_left <= 0;
    end else if (hold_left > 0) begin
      out_tready <= 1'b0;
      hold_left <= hold_left - 1;
    end else if (hold_trigger()) begin
      out_tready <= 1'b0;
      hold_left <= 400 + int'(ready_rng[15:0]) % 1600;
      hold_position <= merged_count + smooth_count;
      hold_count <= hold_count + 1;
    end else begin
      out_tready <= int'(ready_rng[7:0]) % 100 < ready_pct;
    end
  end


  // output monitor
  function automatic string out_place(input bit smoothed, input int n);
    int lv;
    int first;
    int row_words;
    lv = 0;
    while (lv < levels - 1 && n >= (smoothed ? cum_smooth[lv] : cum_merged[lv])) begin
      lv++;
    end
    first = lv == 0 ? 0 : (smoothed ? cum_smooth[lv - 1] : cum_merged[lv - 1]);
    row_words = smoothed ? smooth_row_words : merged_row_words;
    return $sformatf("level %0d row %0d word %0d", lv, (n - first) / row_words, (n - first) % row_words);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
    end else begin
      rst_low_edges <= 0;
    end

    if (monitor_on && !rst_n && rst_low_edges >= 1) begin
      if (feat_tready !== 1'b0 || skip_tready !== 1'b0 || wgt_tready !== 1'b0 || out_tvalid !== 1'b0) begin
        fail($sformatf("rst_n asserted: tready feat %b skip %b wgt %b, out_tvalid %b", feat_tready, skip_tready, wgt_tready, out_tvalid));
      end
    end

    if (monitor_on && rst_n) begin
      if ($isunknown({feat_tready, skip_tready, wgt_tready, out_tvalid})) begin
        fail($sformatf("unknown control output: tready feat %b skip %b wgt %b, out_tvalid %b", feat_tready, skip_tready, wgt_tready, out_tvalid));
      end
      if (out_tvalid === 1'b1 && $isunknown({out_tlast, out_tdest, out_tdata})) begin
        mismatch($sformatf("out_tdata, out_tlast or out_tdest unknown with out_tvalid: %b_%b_%016h", out_tlast, out_tdest, out_tdata));
      end
      if (out_tvalid === 1'b1 && !output_allowed) begin
        fail("out_tvalid while no level runs");
      end
    end

    if (out_pass_seen != out_pass) begin
      out_pass_seen <= out_pass;
      merged_count <= 0;
      smooth_count <= 0;
      out_waiting <= 1'b0;
    end else if (!rst_n) begin
      out_waiting <= 1'b0;
    end else if (monitor_on) begin
      if (out_waiting && (out_tvalid !== 1'b1 || {out_tlast, out_tdest, out_tdata} !== out_waiting_word)) begin
        fail($sformatf("output word changed while out_tready was 0: %b_%b_%016h became valid %b %b_%b_%016h",
                       out_waiting_word[65], out_waiting_word[64], out_waiting_word[63:0],
                       out_tvalid, out_tlast, out_tdest, out_tdata));
      end
      out_waiting <= out_tvalid && !out_tready;
      out_waiting_word <= {out_tlast, out_tdest, out_tdata};
      if (out_tvalid && out_tready) begin
        last_output_time <= $realtime;
        if (!out_tdest) begin
          if (merged_count < merged_total) begin
            if ({out_tlast, out_tdata} !== exp_merged[merged_count]) begin
              mismatch($sformatf("merged word %0d (%s), cycle %0d: expected %017h, got %01h%016h",
                                 merged_count, out_place(1'b0, merged_count), cycle,
                                 exp_merged[merged_count], out_tlast, out_tdata));
            end
          end else if (!merged_open_end) begin
            fail($sformatf("merged word %0d beyond the %0d expected", merged_count, merged_total));
          end
          merged_count <= merged_count + 1;
          last_merged_time <= $realtime;
        end else begin
          if (smooth_count >= smooth_total) begin
            fail($sformatf("smoothed word %0d beyond the %0d expected", smooth_count, smooth_total));
          end else if ({out_tlast, out_tdata} !== exp_smooth[smooth_count]) begin
            mismatch($sformatf("smoothed word %0d (%s), cycle %0d: expected %017h, got %01h%016h",
                               smooth_count, out_place(1'b1, smooth_count), cycle,
                               exp_smooth[smooth_count], out_tlast, out_tdata));
          end
          if (smooth_count == 0) begin
            first_smooth_cycle <= cycle;
            first_smooth_time <= $realtime;
          end
          if (smooth_count % smooth_row_words == 0) begin
            last_row_smooth_cycle <= cycle;
          end
          last_smooth_cycle <= cycle;
          smooth_count <= smooth_count + 1;
        end
      end
    end

    if (!watch_progress || (feat_tvalid && feat_tready) || (skip_tvalid && skip_tready) ||
        (wgt_tvalid && wgt_tready) || (out_tvalid && out_tready)) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles == PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer on any stream for %0d cycles (feat %0d/%0d, skip %0d/%0d, wgt %0d/%0d, merged %0d/%0d, smoothed %0d/%0d)",
                       PROGRESS_LIMIT, feat_index, feat_end, skip_index, skip_end, wgt_index, wgt_end,
                       merged_count, merged_total, smooth_count, smooth_total));
      end
    end

    if (cycle == RUN_LIMIT) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached", RUN_LIMIT));
    end
  end

  // register port monitor
  bit cfg_monitor_on = 1'b0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  logic cfg_last_req = 1'b0;
  logic cfg_last_we = 1'b0;
  logic cfg_last_ack = 1'b0;
  logic cfg_last_taken = 1'b0;

  // test_mode bypasses the reset synchronizers
  function automatic int cfg_first_taken_edge();
    return test_mode ? 1 : CFG_FIRST_TAKEN_EDGE;
  endfunction

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      cfg_low_edges <= 0;
      if (cfg_high_edges < 1000) begin
        cfg_high_edges <= cfg_high_edges + 1;
      end
    end
    if (cfg_monitor_on) begin
      if (!cfg_rst_n) begin
        if (cfg_low_edges >= 1 && cfg_ack !== 1'b0) begin
          fail("cfg_ack is 1 while cfg_rst_n is asserted");
        end
      end else if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_high_edges >= cfg_first_taken_edge()) begin
        if (cfg_ack !== cfg_last_taken) begin
          fail($sformatf("cfg_ack is %b in the cycle after an edge with cfg_req %b and cfg_ack %b", cfg_ack, cfg_last_req, cfg_last_ack));
        end
        if (cfg_ack && cfg_last_we && cfg_rdata !== 32'h0) begin
          fail($sformatf("cfg_rdata is %08h with the acknowledge of a write", cfg_rdata));
        end
        if (cfg_ack && $isunknown(cfg_rdata)) begin
          fail("cfg_rdata unknown with cfg_ack");
        end
      end else if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack is 1 in edge %0d after the release of cfg_rst_n", cfg_high_edges + 1));
      end
    end
    cfg_last_req <= cfg_req;
    cfg_last_ack <= cfg_ack;
    cfg_last_taken <= cfg_rst_n && cfg_high_edges + 1 >= cfg_first_taken_edge() && cfg_req && !cfg_ack;
    if (cfg_req && !cfg_ack) begin
      cfg_last_we <= cfg_we;
    end
  end

  // register master
  // It drives at the falling edge of cfg_clk, so that no process that samples at
  // the rising edge can see a change made at that same edge.
  task automatic cfg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 50) begin
        fail($sformatf("no cfg_ack for the %s of address %02h", we ? "write" : "read", addr));
        break;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: address %02h reads %08h, expected %08h", what, addr, rdata, expected));
    end
  endtask

  // reads with cfg_req kept at 1 through every acknowledge
  task automatic cfg_read_burst(input logic [7:0] addr [], input logic [31:0] expected [], input string what);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = addr[0];
    for (int n = 0; n < addr.size(); n++) begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > 50) begin
          fail($sformatf("%s: no cfg_ack for address %02h", what, addr[n]));
          return;
        end
      end while (cfg_ack !== 1'b1);
      if (cfg_rdata !== expected[n]) begin
        fail($sformatf("%s: address %02h reads %08h, expected %08h", what, addr[n], cfg_rdata, expected[n]));
      end
      @(negedge cfg_clk);
      if (n + 1 < addr.size()) begin
        cfg_addr = addr[n + 1];
      end else begin
        cfg_req = 1'b0;
      end
    end
  endtask

  function automatic logic [31:0] param_mask(input int r);
    case (r)
      0: return 32'h0000_00FF;
      1: return 32'h0000_0FFF;
      2: return 32'h0000_0FFF;
      3: return 32'h0000_00FF;
      default: return 32'h0000_1F01;
    endcase
  endfunction

  function automatic logic [31:0] param_reset(input int r);
    case (r)
      0: return 32'd128;
      1: return 32'd1;
      2: return 32'd1;
      3: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [7:0] param_addr(input int r);
    return ADDR_CHANNELS + 8'(4 * r);
  endfunction

  task automatic check_reset_values(input logic [31:0] status, input string what);
    logic [7:0] addr [] = '{ADDR_CHANNELS, ADDR_HEIGHT, ADDR_WIDTH, ADDR_STRIPS, ADDR_COARSE, ADDR_INFO, ADDR_CTRL, ADDR_STATUS};
    logic [31:0] expected [] = '{32'd128, 32'd1, 32'd1, 32'd1, 32'd0, 32'(lanes), 32'd0, status};
    cfg_read_burst(addr, expected, what);
  endtask

  task automatic check_register_file();
    logic [7:0] addr [] = '{8'h20, 8'hFC, 8'h05, 8'h1E, 8'h40};
    logic [31:0] zeros [] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    check_reset_values(32'h0, "register reset value");
    cfg_read_burst(addr, zeros, "unlisted address");
    for (int r = 0; r < 5; r++) begin
      cfg_write(param_addr(r), 32'hFFFF_FFFF);
      cfg_expect(param_addr(r), param_mask(r), "parameter field width");
      cfg_write(param_addr(r), 32'h0);
      cfg_expect(param_addr(r), 32'h0, "parameter cleared");
    end
    cfg_write(8'h20, 32'hFFFF_FFFF);
    cfg_write(ADDR_INFO, 32'h0);
    cfg_write(ADDR_CTRL, 32'h0);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFC);
    cfg_expect(8'h20, 32'h0, "write to an unlisted address");
    cfg_expect(ADDR_INFO, 32'(lanes), "write to INFO");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after writes that start nothing");
    for (int r = 0; r < 5; r++) begin
      cfg_write(param_addr(r), param_reset(r));
    end
  endtask

  task automatic program_level(input int lv);
    for (int r = 0; r < 5; r++) begin
      cfg_write(param_addr(r), level_reg[lv][r]);
    end
    for (int r = 0; r < 5; r++) begin
      cfg_expect(param_addr(r), level_reg[lv][r] & param_mask(r), $sformatf("level %0d parameter readback", lv));
    end
  endtask

  task automatic expect_params(input int lv, input string what);
    for (int r = 0; r < 5; r++) begin
      cfg_expect(param_addr(r), level_reg[lv][r] & param_mask(r), what);
    end
  endtask

  task automatic start_level(input int lv);
    logic [31:0] status;
    @(negedge clk);
    output_allowed = 1'b1;
    watch_progress = 1'b1;
    cfg_write(ADDR_CTRL, 32'h1);
    cfg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("level %0d: STATUS %08h right after START, BUSY expected", lv, status));
    end
    if (status[1] !== 1'b0) begin
      fail($sformatf("level %0d: STATUS %08h right after START, DONE expected clear", lv, status));
    end
  endtask

  task automatic wait_level_end(input int lv, input logic [31:0] end_errors, input bit check_errors_running);
    logic [31:0] status;
    bit complete;
    int waited;
    int polled;
    waited = 0;
    forever begin
      polled = 0;
      while (polled < POLL_CFG_CYCLES && !(merged_count >= cum_merged[lv] && smooth_count >= cum_smooth[lv])) begin
        @(posedge cfg_clk);
        polled++;
      end
      if (merged_count >= cum_merged[lv] && smooth_count >= cum_smooth[lv]) begin
        repeat (2) @(posedge cfg_clk);
      end
      cfg_read(ADDR_STATUS, status);
      if (stop_requested) return;
      complete = merged_count >= cum_merged[lv] && smooth_count >= cum_smooth[lv];
      if (status[0] === 1'b0) begin
        if (!complete) begin
          fail($sformatf("level %0d: BUSY fell after %0d of %0d merged and %0d of %0d smoothed words",
                         lv, merged_count, cum_merged[lv], smooth_count, cum_smooth[lv]));
        end
        if (status[1] !== 1'b1) begin
          fail($sformatf("level %0d: STATUS %08h when BUSY fell, DONE expected", lv, status));
        end
        if ((status & STATUS_ERRORS) !== end_errors) begin
          fail($sformatf("level %0d: STATUS %08h at the end, error bits %08h expected", lv, status, end_errors));
        end
        break;
      end
      if (status[0] !== 1'b1) begin
        fail($sformatf("level %0d: STATUS %08h while running", lv, status));
      end
      if (check_errors_running && (status & STATUS_ERRORS) !== 32'h0) begin
        fail($sformatf("level %0d: STATUS %08h shows an error on well-framed streams", lv, status));
      end
      if (complete) begin
        waited += 4;
        if (waited > BUSY_FALL_CFG_CYCLES) begin
          fail($sformatf("level %0d: BUSY still 1 %0d cfg_clk cycles after the last output word", lv, BUSY_FALL_CFG_CYCLES));
        end
      end
    end
    if (merged_count != cum_merged[lv] || smooth_count != cum_smooth[lv]) begin
      fail($sformatf("level %0d: %0d merged and %0d smoothed words at the end, expected %0d and %0d",
                     lv, merged_count, smooth_count, cum_merged[lv], cum_smooth[lv]));
    end
    if (feat_index < cum_feat[lv] || skip_index < cum_skip[lv] || wgt_index < cum_wgt[lv]) begin
      fail($sformatf("level %0d ended having taken %0d feature, %0d skip and %0d weight words of %0d, %0d and %0d",
                     lv, feat_index, skip_index, wgt_index, cum_feat[lv], cum_skip[lv], cum_wgt[lv]));
    end
    if (lv == levels - 1 && (feat_index != feat_total || skip_index != skip_total || wgt_index != wgt_total)) begin
      fail($sformatf("run ended having taken %0d feature, %0d skip and %0d weight words of %0d, %0d and %0d",
                     feat_index, skip_index, wgt_index, feat_total, skip_total, wgt_total));
    end
    @(negedge clk);
    output_allowed = 1'b0;
    watch_progress = 1'b0;
  endtask

  task automatic clear_done(input logic [31:0] errors);
    logic [31:0] status;
    cfg_write(ADDR_STATUS, STATUS_DONE);
    cfg_read(ADDR_STATUS, status);
    if (status !== errors) begin
      fail($sformatf("STATUS %08h after clearing DONE, expected %08h", status, errors));
    end
  endtask

  // a new pass restarts every input stream at its first word and the output count at 0
  task automatic new_pass();
    @(negedge clk);
    stream_pass = stream_pass + 1;
    out_pass = out_pass + 1;
    streams_on = 1'b1;
    @(negedge clk);
  endtask

  task automatic run_levels(input logic [31:0] end_errors);
    for (int lv = 0; lv < levels; lv++) begin
      program_level(lv);
      start_level(lv);
      wait_level_end(lv, end_errors, end_errors == 0);
      if (stop_requested) return;
      clear_done(end_errors);
      $display("level %0d done at %0.1f ns: %0d merged and %0d smoothed words checked", lv, $realtime,
               level_merged[lv], level_smooth[lv]);
    end
  endtask

  task automatic wait_merged(input int words);
    while (merged_count < words && !stop_requested) @(posedge clk);
  endtask

  task automatic wait_smoothed(input int words);
    while (smooth_count < words && !stop_requested) @(posedge clk);
  endtask

  // resets
  task automatic power_on();
    logic [31:0] info;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    monitor_on = 1'b1;
    cfg_monitor_on = 1'b1;

    release_cfg_reset(ADDR_INFO, info, "power-on");
    if (info != 32'd2 && info != 32'd4) begin
      fail($sformatf("INFO reads %08h, LANES of 2 or 4 expected", info));
      return;
    end
    lanes = int'(info);
    if (required_lanes != 0 && lanes != required_lanes) begin
      fail($sformatf("INFO reads %0d lanes, the run requires %0d", lanes, required_lanes));
      return;
    end
    groups = 64 / lanes;
    smooth_row_words = groups * ceil_div(30, 8 / lanes);
    for (int lv = 0; lv < levels; lv++) begin
      if (level_smooth[lv] != level_strips(lv) * level_height(lv) * smooth_row_words) begin
        fail($sformatf("counts.hex level %0d: %0d smoothed words, the interface gives %0d at %0d lanes",
                       lv, level_smooth[lv], level_strips(lv) * level_height(lv) * smooth_row_words, lanes));
        return;
      end
    end
    build_weights(0);
    if (stop_requested) return;
    feat_end = feat_total;
    skip_end = skip_total;
    wgt_end = wgt_total;

    // stream words waiting at the release of rst_n
    new_pass();
    @(negedge clk);
    #(0.1);
    rst_n = 1'b1;
    check_register_file();
  endtask

  // release cfg_rst_n with a read request already waiting
  task automatic release_cfg_reset(input logic [7:0] addr, output logic [31:0] rdata, input string what);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = addr;
    #(0.4);
    cfg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 20);
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    if (waited != cfg_first_taken_edge() + 1) begin
      fail($sformatf("%s: request waiting at the release of cfg_rst_n acknowledged at edge %0d, expected %0d",
                     what, waited, cfg_first_taken_edge() + 1));
    end
  endtask

  // configuration reset with a read of CHANNELS waiting at its release
  task automatic pulse_cfg_rst_n(input string what);
    logic [31:0] rdata;
    @(negedge cfg_clk);
    #(0.9);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    release_cfg_reset(ADDR_CHANNELS, rdata, what);
    if (rdata !== 32'd128) begin
      fail($sformatf("%s: CHANNELS reads %08h right after cfg_rst_n, reset value 00000080 expected", what, rdata));
    end
  endtask

  logic [31:0] other_params [5];

  task automatic write_other_params(input int variant);
    if (variant == 0) begin
      other_params = '{32'd64, 32'd7, 32'd99, 32'd3, 32'h0000_0A01};
    end else begin
      other_params = '{32'd16, 32'd300, 32'd4000, 32'd200, 32'h0000_1F00};
    end
    for (int r = 0; r < 5; r++) begin
      cfg_write(param_addr(r), other_params[r]);
    end
    for (int r = 0; r < 5; r++) begin
      cfg_expect(param_addr(r), other_params[r], "parameter write while running");
    end
  endtask

  // no output word may appear meanwhile, because output_allowed is 0
  task automatic expect_quiet(input int cfg_cycles, input string what);
    logic [31:0] status;
    repeat (cfg_cycles) @(posedge cfg_clk);
    cfg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h, BUSY expected 0", what, status));
    end
  endtask

  // a level taller than the case, for a level abandoned by rst_n: its feature and coarse rows
  // after the first repeat the case's first ones. Its height sets bit 9, which no case sets.
  localparam logic [31:0] TALL_HEIGHT = 32'h201;
  localparam int TALL_EXTRA_ROWS = 6;

  task automatic extend_streams();
    int row_words;
    row_words = 32 * ceil_div(level_channels(0), 16);
    for (int n = 0; n < TALL_EXTRA_ROWS * row_words; n++) begin
      feat_mem[feat_total + n] = feat_mem[n % row_words];
    end
    feat_end = feat_total + TALL_EXTRA_ROWS * row_words;
    if (skip_total > 0) begin
      for (int n = 0; n < TALL_EXTRA_ROWS * 128; n++) begin
        skip_mem[skip_total + n] = skip_mem[n % 128];
      end
      skip_end = skip_total + TALL_EXTRA_ROWS * 128;
    end
  endtask

  // the tall level's first two merged rows and first smoothed row, from the case; the case's
  // smoothed row goes to case_smooth until the level is abandoned
  logic [64:0] case_smooth [$];

  task automatic load_tall_words();
    read_hex("exp_merged_tall.hex", 17);
    if (stop_requested) return;
    if (hex_lines.size() != 2 * merged_row_words) begin
      fail($sformatf("exp_merged_tall.hex: %0d words, two merged rows expected", hex_lines.size()));
      return;
    end
    foreach (hex_lines[n]) exp_merged[n] = hex_lines[n][64:0];
    merged_total = hex_lines.size();
    read_hex("exp_smooth_tall.hex", 17);
    if (stop_requested) return;
    if (hex_lines.size() != smooth_row_words) begin
      fail($sformatf("exp_smooth_tall.hex: %0d words, one smoothed row expected", hex_lines.size()));
      return;
    end
    case_smooth.delete();
    foreach (hex_lines[n]) begin
      case_smooth.push_back(exp_smooth[n]);
      exp_smooth[n] = hex_lines[n][64:0];
    end
    hex_lines.delete();
  endtask

  task automatic restore_case_words();
    foreach (case_smooth[n]) exp_smooth[n] = case_smooth[n];
    merged_total = cum_merged[levels - 1];
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] case_height;
    int waited;

    // pass 1: a tall level, abandoned by rst_n alone in mid-traffic. The streams have waited
    // since power-on, so they are extended in place and not restarted.
    case_height = level_reg[0][1];
    level_reg[0][1] = TALL_HEIGHT;
    build_weights(3);
    wgt_end = wgt_total;
    extend_streams();
    load_tall_words();
    if (stop_requested) return;
    merged_open_end = 1'b1;
    program_level(0);
    start_level(0);
    wait_smoothed(30);
    @(negedge clk);
    ready_mode = 2;
    while (out_tvalid !== 1'b1 && !stop_requested) @(posedge clk);
    repeat (40) @(posedge clk);
    if (feat_index == 0 || skip_index == 0 || wgt_index == 0 ||
        feat_index == feat_end || skip_index == skip_end || wgt_index == wgt_end) begin
      fail($sformatf("rst_n test: streams not in mid-traffic (feature word %0d of %0d, skip word %0d of %0d, weight word %0d of %0d)",
                     feat_index, feat_end, skip_index, skip_end, wgt_index, wgt_end));
    end
    @(negedge clk);
    #(0.2);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    output_allowed = 1'b0;
    watch_progress = 1'b0;
    ready_mode = 0;
    if (merged_count < 2 * merged_row_words) begin
      fail($sformatf("rst_n test: %0d merged words before the reset, the first two rows expected", merged_count));
    end
    level_reg[0][1] = case_height;
    restore_case_words();
    build_weights(0);
    feat_end = feat_total;
    skip_end = skip_total;
    wgt_end = wgt_total;
    merged_open_end = 1'b0;
    new_pass();
    cfg_write(ADDR_CTRL, 32'h1);
    repeat (10) @(posedge clk);

    // register request and stream words waiting at the release of rst_n
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_STATUS;
    #(1.1);
    rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 20);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    if (waited != 2) begin
      fail($sformatf("request presented at the release of rst_n acknowledged at edge %0d, expected 2", waited));
    end

    // this read is taken at the sixth edge after the release
    repeat (3) @(posedge cfg_clk);
    cfg_read(ADDR_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %08h 6 cfg_clk cycles after the release of rst_n, 00000000 expected", status));
    end
    cfg_expect(ADDR_HEIGHT, TALL_HEIGHT, "HEIGHT after rst_n");
    for (int r = 0; r < 5; r++) begin
      if (r != 1) begin
        cfg_expect(param_addr(r), level_reg[0][r] & param_mask(r), "parameters after rst_n");
      end
    end
    expect_quiet(100, "after a START written while rst_n was asserted");
    $display("pass 1 done at %0.1f ns: rst_n in mid-traffic", $realtime);

    // pass 2: cfg_rst_n within 4 clk cycles of a START, then parameter writes, START and
    // cfg_rst_n while that level runs. Its streams have waited since the release of rst_n.
    program_level(0);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = ADDR_CTRL;
    cfg_wdata = 32'h1;
    @(posedge cfg_clk);
    #(1.0);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    #(0.5);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n = 1'b1;
    repeat (CFG_FIRST_TAKEN_EDGE + 1) @(posedge cfg_clk);
    cfg_read(ADDR_STATUS, status);
    if (status[0] === 1'b1) begin
      $display("START written just before cfg_rst_n was taken");
      @(negedge clk);
      output_allowed = 1'b1;
      watch_progress = 1'b1;
    end else begin
      $display("START written just before cfg_rst_n was cancelled");
      if (status !== 32'h0) begin
        fail($sformatf("STATUS %08h after a cancelled START", status));
      end
      expect_quiet(100, "after a cancelled START");
      program_level(0);
      start_level(0);
    end
    wait_merged(48);
    write_other_params(0);
    cfg_write(ADDR_CTRL, 32'h1);
    wait_smoothed(30);
    pulse_cfg_rst_n("cfg_rst_n in mid-traffic");
    check_reset_values(STATUS_BUSY, "registers after cfg_rst_n in mid-traffic");
    write_other_params(1);
    cfg_write(ADDR_CTRL, 32'h1);
    wait_level_end(0, 32'h0, 1'b1);
    if (stop_requested) return;
    expect_quiet(100, "after a START written while BUSY");
    for (int r = 0; r < 5; r++) begin
      cfg_expect(param_addr(r), other_params[r], "parameters written while running");
    end
    clear_done(32'h0);
    $display("pass 2 done at %0.1f ns: START and cfg_rst_n together, then parameter writes, START and cfg_rst_n while running", $realtime);

    // pass 3: test mode, in which both reset synchronizers are bypassed
    @(negedge clk);
    #(0.2);
    rst_n = 1'b0;
    @(negedge cfg_clk);
    #(0.9);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    test_mode = 1'b1;
    new_pass();
    #(0.1);
    rst_n = 1'b1;
    release_cfg_reset(ADDR_CHANNELS, status, "test mode");
    if (status !== 32'd128) begin
      fail($sformatf("test mode: CHANNELS reads %08h after cfg_rst_n, reset value 00000080 expected", status));
    end
    program_level(0);
    start_level(0);
    wait_level_end(0, 32'h0, 1'b1);
    if (stop_requested) return;
    clear_done(32'h0);
    $display("pass 3 done at %0.1f ns: a full level in test mode", $realtime);
  endtask

  // one TLAST moved one word early on each input stream
  task automatic misframe(input bit on);
    int feat_last;
    int wgt_last;
    feat_last = 32 * ceil_div(level_channels(0), 16) - 1;
    wgt_last = 0;
    while (wgt_last < wgt_total - 1 && wgt_mem[wgt_last][64] !== 1'b1) wgt_last++;
    if (!on) begin
      wgt_last++;
    end
    feat_mem[feat_last][128] = !on;
    feat_mem[feat_last - 1][128] = on;
    if (skip_total > 0) begin
      skip_mem[127][64] = !on;
      skip_mem[126][64] = on;
    end
    wgt_mem[wgt_last][64] = !on;
    wgt_mem[wgt_last - 1][64] = on;
  endtask

  task automatic run_framing();
    logic [31:0] errors;
    errors = skip_total > 0 ? STATUS_ERRORS : 32'h14;
    @(negedge clk);
    streams_on = 1'b0;
    @(negedge clk);
    misframe(1'b1);
    new_pass();
    run_levels(errors);
    if (stop_requested) return;
    $display("misframed level done at %0.1f ns: STATUS error bits %08h", $realtime, errors);
    @(negedge clk);
    streams_on = 1'b0;
    @(negedge clk);
    misframe(1'b0);
    new_pass();
    run_levels(32'h0);
  endtask

  task automatic run_workload();
    int idle_start_cycle;
    realtime idle_start;
    realtime idle_end;
    int pixels;
    int pixel_cycles;
    run_levels(32'h0);
    if (stop_requested) return;

    // idle window: clocks running, no valid input, no register access. It spans two periods of
    // the pattern that both clocks repeat (4,000 clk cycles), so its average is that of any longer one.
    repeat (200) @(posedge clk);
    idle_start = $realtime;
    idle_start_cycle = cycle;
    repeat (8000) @(posedge clk);
    idle_end = $realtime;
    if (feat_tvalid || skip_tvalid || wgt_tvalid) begin
      fail("stream input valid in the idle window");
    end

    // the row period, from the first word of the first smoothed row to the first word of the last
    pixels = smooth_count / smooth_row_words * 30;
    pixel_cycles = ceil_div(last_row_smooth_cycle - first_smooth_cycle, pixels - 30);
    $display("FIGURE pixel_cycles %0d", pixel_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE load_start_ns %0d", $rtoi(first_smooth_time));
    $display("FIGURE load_end_ns %0d", $rtoi(last_merged_time));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    $display("workload: %0d smoothed pixels in %0d cycles, idle window %0d cycles",
             pixels, last_smooth_cycle - first_smooth_cycle, cycle - idle_start_cycle);
  endtask

  task automatic run_backpressure();
    @(negedge clk);
    gap_pct = 30;
    feat_long_per_mille = 10;
    skip_long_per_mille = 10;
    wgt_long_per_10k = 2;
    ready_pct = 70;
    ready_mode = 1;
    run_levels(32'h0);
    if (stop_requested) return;
    if (hold_count < 2 * level_height(0)) begin
      fail($sformatf("only %0d out_tready holds at row boundaries", hold_count));
    end
    $display("backpressure: %0d out_tready holds at row and slot boundaries", hold_count);
  endtask

  // done_race: both clocks repeat their pattern every common multiple of their periods, so a
  // level started at such a time runs in the same cycles every time. The first two levels find
  // the edge that sets DONE, and the next three write DONE at that edge and one and two edges later.
  localparam longint RACE_REPEAT_LIMIT_PS = 100_000_000;
  localparam int RACE_POLL_LIMIT = 200000;

  longint race_repeat_ps = 0;
  longint race_anchor_ps = 0;
  int race_start_edge = 0;
  longint race_start_ps = 0;

  function automatic longint time_ps(input realtime t);
    return longint'($rtoi(t * 1000.0 + 0.5));
  endfunction

  // index of the rising cfg_clk edge at time t, or of the next one
  function automatic int cfg_edge_index(input realtime t);
    return $rtoi($ceil((t - CFG_PHASE_NS - CFG_PERIOD_NS / 2.0) / CFG_PERIOD_NS - 0.0001));
  endfunction

  function automatic longint common_multiple(input longint a, input longint b);
    longint x;
    longint y;
    longint r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  function automatic void race_unreachable(input string reason);
    fail($sformatf("done_race: the write cannot be placed in the cycle that sets DONE: %s", reason));
  endfunction

  // starts the level at the next time at which both clocks are as at the first start
  task automatic race_start();
    longint clk_ps;
    longint now_ps;
    longint start_ps;
    if (race_repeat_ps == 0) begin
      clk_ps = time_ps(clk_high + clk_low);
      if (clk_ps * 1000 != longint'($rtoi(period_ns * 1.0e6 + 0.5))) begin
        race_unreachable($sformatf("clk period %0.4f ns is not a whole number of ps", period_ns));
        return;
      end
      race_repeat_ps = common_multiple(clk_ps, time_ps(CFG_PERIOD_NS));
      if (race_repeat_ps > RACE_REPEAT_LIMIT_PS) begin
        race_unreachable($sformatf("clk and cfg_clk repeat only every %0d ps", race_repeat_ps));
        return;
      end
      @(posedge cfg_clk);
      #(1.0);
      race_anchor_ps = time_ps($realtime);
      $display("done_race: both clocks repeat every %0d ps", race_repeat_ps);
    end
    now_ps = time_ps($realtime) + 100 * time_ps(CFG_PERIOD_NS);
    start_ps = race_anchor_ps + (now_ps - race_anchor_ps + race_repeat_ps - 1) / race_repeat_ps * race_repeat_ps;
    #((start_ps - time_ps($realtime)) * 1ps);
    race_start_ps = time_ps($realtime);
    race_start_edge = cfg_edge_index($realtime);
    output_allowed = 1'b1;
    watch_progress = 1'b1;
    cfg_write(ADDR_CTRL, 32'h1);
  endtask

  // reads STATUS at every other edge of one parity until BUSY falls
  task automatic race_poll(input int parity, output int last_busy, output int first_idle);
    int taken;
    int polls;
    last_busy = -1;
    first_idle = -1;
    @(negedge cfg_clk);
    if ((cfg_edge_index($realtime) - race_start_edge) % 2 != parity) begin
      @(negedge cfg_clk);
    end
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_STATUS;
    for (polls = 0; polls < RACE_POLL_LIMIT && !stop_requested; polls++) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b1) continue;
      taken = cfg_edge_index($realtime) - 1 - race_start_edge;
      if ((cfg_rdata & ~STATUS_BUSY) !== 32'h0 && cfg_rdata[0] === 1'b1) begin
        fail($sformatf("done_race: STATUS %08h while BUSY", cfg_rdata));
      end
      if (cfg_rdata[0] === 1'b1) begin
        last_busy = taken;
      end else begin
        first_idle = taken;
        if (cfg_rdata !== STATUS_DONE) begin
          fail($sformatf("done_race: STATUS %08h when BUSY fell, DONE alone expected", cfg_rdata));
        end
        break;
      end
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    if (first_idle < 0 || last_busy < 0) begin
      race_unreachable($sformatf("BUSY never seen to fall in %0d cfg_clk cycles", polls));
    end
  endtask

  // one request every other edge from the given one: a write of DONE where writes[n] is 1,
  // else a read of STATUS
  task automatic race_requests(input int first_edge, input bit writes [4], input int count, output logic [31:0] data [4]);
    do begin
      @(negedge cfg_clk);
    end while (cfg_edge_index($realtime) < race_start_edge + first_edge && !stop_requested);
    if (cfg_edge_index($realtime) != race_start_edge + first_edge) begin
      race_unreachable($sformatf("edge %0d had passed when its request was due", first_edge));
      return;
    end
    cfg_req = 1'b1;
    for (int n = 0; n < count; n++) begin
      cfg_we = writes[n];
      cfg_addr = ADDR_STATUS;
      cfg_wdata = writes[n] ? STATUS_DONE : 32'h0;
      @(posedge cfg_clk);
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b1) begin
        race_unreachable($sformatf("no acknowledge at edge %0d", first_edge + 1 + 2 * n));
        return;
      end
      data[n] = cfg_rdata;
      @(negedge cfg_clk);
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_wdata = 32'h0;
  endtask

  task automatic race_level_end(input string what);
    if (merged_count != cum_merged[0] || smooth_count != cum_smooth[0]) begin
      fail($sformatf("done_race %s: %0d merged and %0d smoothed words at the end, expected %0d and %0d",
                     what, merged_count, smooth_count, cum_merged[0], cum_smooth[0]));
    end
    if (feat_index != feat_total || skip_index != skip_total || wgt_index != wgt_total) begin
      fail($sformatf("done_race %s: level ended having taken %0d feature, %0d skip and %0d weight words of %0d, %0d and %0d",
                     what, feat_index, skip_index, wgt_index, feat_total, skip_total, wgt_total));
    end
    @(negedge clk);
    output_allowed = 1'b0;
    watch_progress = 1'b0;
  endtask

  task automatic run_done_race();
    int last_busy;
    int first_idle;
    int set_edge;
    longint first_word;
    longint this_word;
    logic [31:0] data [4];
    logic [31:0] status;
    string place;

    program_level(0);

    // level 1: reads at even edges leave DONE at the last edge that reads BUSY or the next one
    race_start();
    if (stop_requested) return;
    race_poll(0, last_busy, first_idle);
    if (stop_requested) return;
    race_level_end("polled level");
    first_word = time_ps(last_output_time) - race_start_ps;
    clear_done(32'h0);
    if (stop_requested) return;
    if (first_idle != last_busy + 2) begin
      race_unreachable($sformatf("reads disagree: BUSY last seen at edge %0d, gone at %0d", last_busy, first_idle));
      return;
    end

    // level 2: a read, a write of DONE, a read at the odd candidate edge and one two edges later
    new_pass();
    race_start();
    if (stop_requested) return;
    race_requests(last_busy - 3, '{1'b0, 1'b1, 1'b0, 1'b0}, 4, data);
    if (stop_requested) return;
    repeat (4) @(posedge cfg_clk);
    cfg_read(ADDR_STATUS, status);
    while (merged_count < cum_merged[0] || smooth_count < cum_smooth[0]) @(posedge clk);
    race_level_end("level 2");
    this_word = time_ps(last_output_time) - race_start_ps;
    if (this_word != first_word) begin
      race_unreachable($sformatf("the last output word came %0d ps and %0d ps after START in two equal levels",
                                 first_word, this_word));
      return;
    end
    if (data[0] !== STATUS_BUSY) begin
      race_unreachable($sformatf("STATUS %08h at edge %0d, BUSY alone expected", data[0], last_busy - 3));
      return;
    end
    set_edge = data[2][0] === 1'b1 ? last_busy + 1 : last_busy;
    place = set_edge == last_busy ? "one edge before the edge that sets DONE" : "two edges before the edge that sets DONE";
    if (set_edge == last_busy + 1 && data[2] !== STATUS_BUSY) begin
      fail($sformatf("done_race: STATUS %08h while BUSY", data[2]));
    end
    if ((set_edge == last_busy && data[2] !== STATUS_DONE) || data[3] !== STATUS_DONE) begin
      fail($sformatf("done_race: write %s: STATUS %08h and %08h after that edge, DONE alone expected",
                     place, data[2], data[3]));
    end
    if (status !== STATUS_DONE) begin
      fail($sformatf("done_race: write %s: STATUS %08h at the end of the level, DONE expected", place, status));
    end
    $display("done_race: DONE is set at cfg_clk edge %0d after START, last output word %0d ps after START",
             set_edge, first_word);
    $display("done_race: write %s: STATUS %08h, then %08h", place, data[3], status);
    clear_done(32'h0);
    if (stop_requested) return;

    // levels 3 to 5: the write at the edge that sets DONE, and one and two edges later
    for (int offset = 0; offset <= 2 && !stop_requested; offset++) begin
      race_write_after_set(set_edge, offset, first_word);
    end
  endtask

  // a level with a write of DONE at the given edge after the one that sets it, and reads two
  // edges before and after the write
  task automatic race_write_after_set(input int set_edge, input int offset, input longint first_word);
    longint this_word;
    logic [31:0] data [4];
    logic [31:0] status;
    logic [31:0] expected;
    string place;

    case (offset)
      0: place = "at the edge that sets DONE";
      1: place = "one edge after the edge that sets DONE";
      default: place = "two edges after the edge that sets DONE";
    endcase
    expected = offset == 0 ? STATUS_DONE : 32'h0;
    new_pass();
    race_start();
    if (stop_requested) return;
    race_requests(set_edge + offset - 2, '{1'b0, 1'b1, 1'b0, 1'b0}, 3, data);
    if (stop_requested) return;
    repeat (4) @(posedge cfg_clk);
    cfg_read(ADDR_STATUS, status);
    while (merged_count < cum_merged[0] || smooth_count < cum_smooth[0]) @(posedge clk);
    race_level_end(place);
    this_word = time_ps(last_output_time) - race_start_ps;

    // the write met the edge that the first two levels found
    if (this_word != first_word) begin
      race_unreachable($sformatf("write %s: the last output word came %0d ps after START, %0d ps in the first level",
                                 place, this_word, first_word));
      return;
    end
    if (data[0] !== STATUS_BUSY) begin
      race_unreachable($sformatf("write %s: STATUS %08h two edges before it, BUSY alone expected", place, data[0]));
      return;
    end
    if (data[2][0] !== 1'b0) begin
      race_unreachable($sformatf("write %s: STATUS %08h two edges after it", place, data[2]));
      return;
    end

    // the outcome that the interface states: DONE stays set only where the write meets its setting
    if (data[2] !== expected) begin
      fail($sformatf("done_race: write %s: STATUS %08h two edges later, %08h expected", place, data[2], expected));
    end
    if (status !== expected) begin
      fail($sformatf("done_race: write %s: STATUS %08h at the end of the level, %08h expected", place, status, expected));
    end
    $display("done_race: write %s: STATUS %08h, then %08h", place, data[2], status);
    if (offset == 0) clear_done(32'h0);
  endtask

  // test sequence
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_dir = {case_dir, "/", test_name};
    if ($value$plusargs("seed=%d", seed)) begin
      feat_rng = 32'h1234_5678 ^ 32'(seed);
      skip_rng = 32'h8765_4321 ^ 32'(seed);
      wgt_rng = 32'h0bad_cafe ^ 32'(seed);
      ready_rng = 32'h5eed_0001 ^ 32'(seed);
    end
    if (!$value$plusargs("max_mismatches=%d", max_mismatches)) begin
      max_mismatches = 1;
    end
    if (!$value$plusargs("lanes=%d", required_lanes)) begin
      required_lanes = 0;
    end
    if ($value$plusargs("ready_pct=%d", ready_pct)) begin
      ready_mode = 1;
    end
    $display("test %s, clk period %0.3f ns, cases from %s", test_name, period_ns, case_dir);

    case (test_name)
      "workload", "bank_rotation", "skip_ahead", "two_channels", "resets", "backpressure",
      "channels", "formats", "pyramid", "odd_height", "framing", "done_race": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!stop_requested) load_case();
    if (!stop_requested) power_on();
    if (!stop_requested && test_name == "two_channels") cross_check_weights();
    if (!stop_requested) begin
      case (test_name)
        "workload": run_workload();
        "resets": run_resets();
        "framing": run_framing();
        "backpressure": run_backpressure();
        "done_race": run_done_race();
        default: run_levels(32'h0);
      endcase
    end
    if (!stop_requested) begin
      $display("%s: %0d merged and %0d smoothed words checked, %0d cycles", test_name, merged_total, smooth_total, cycle);
      verdict_ready = 1'b1;
    end
    $finish;
  end

endmodule
