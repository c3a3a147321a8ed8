module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 256;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic feat_tready;
  logic skip_tready;
  logic wgt_tready;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tdest;

  // both clocks in phase, as the tester drives them in shift
  always #(PERIOD / 2) clk = ~clk;
  wire cfg_clk = clk;

  // resets released, so that no root clock gate is held open by them
  fpn_merge dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .feat_tdata(128'h0),
    .feat_tvalid(1'b0),
    .feat_tready(feat_tready),
    .feat_tlast(1'b0),
    .skip_tdata(64'h0),
    .skip_tvalid(1'b0),
    .skip_tready(skip_tready),
    .skip_tlast(1'b0),
    .wgt_tdata(64'h0),
    .wgt_tvalid(1'b0),
    .wgt_tready(wgt_tready),
    .wgt_tlast(1'b0),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(1'b0),
    .out_tlast(out_tlast),
    .out_tdest(out_tdest),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit described [CHAINS];
  int faults = 0;

  function automatic void fault(input string text);
    $display("FAULT: %s", text);
    faults++;
  endfunction

  // chain description: a header line a chain, then one line a cell
  task automatic read_description(input string path);
    int fd;
    int chain;
    int header_length;
    int flops;
    int line_number;
    string line;
    string in_port;
    string out_port;
    string name;
    string master;
    string domain;
    string kind;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fault($sformatf("cannot open %s", path));
      return;
    end
    chain = -1;
    line_number = 0;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() <= 1) continue;
      if (line.substr(0, 4) == "chain") begin
        if (chain >= 0) begin
          if (flops != length[chain]) begin
            fault($sformatf("chain %0d: header gives %0d flops, %0d are listed", chain, length[chain], flops));
          end
        end
        if ($sscanf(line, "chain %d %s %s %d", chain, in_port, out_port, header_length) != 4
            || chain < 0 || chain >= CHAINS) begin
          fault($sformatf("%s:%0d: unreadable header: %s", path, line_number, line));
          chain = -1;
          continue;
        end
        if (described[chain]) begin
          fault($sformatf("chain %0d is described twice", chain));
        end
        if (in_port != $sformatf("scan_in[%0d]", chain) || out_port != $sformatf("scan_out[%0d]", chain)) begin
          fault($sformatf("chain %0d runs from %s to %s", chain, in_port, out_port));
        end
        if (header_length < 1 || header_length > MAX_LENGTH) begin
          fault($sformatf("chain %0d: length %0d outside 1 to %0d", chain, header_length, MAX_LENGTH));
          header_length = 1;
        end
        described[chain] = 1'b1;
        length[chain] = header_length;
        invert[chain] = 1'b0;
        flops = 0;
      end else begin
        if (chain < 0 || $sscanf(line, " %s %s %s %s", name, master, domain, kind) != 4) begin
          fault($sformatf("%s:%0d: unreadable line: %s", path, line_number, line));
          continue;
        end
        case (kind)
          "inverting": begin
            flops++;
            invert[chain] = !invert[chain];
          end
          "lockup": ;
          default: fault($sformatf("%s:%0d: %s is neither inverting nor lockup", path, line_number, name));
        endcase
      end
    end
    if (chain >= 0 && flops != length[chain]) begin
      fault($sformatf("chain %0d: header gives %0d flops, %0d are listed", chain, length[chain], flops));
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS; c++) begin
      if (!described[c]) fault($sformatf("chain %0d is not described", c));
    end
  endtask

  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  // the delay and polarity at which scan_out repeats scan_in, or 0 where none fits
  function automatic void measure(input int c, input int cycles, output int delay, output bit inverted);
    delay = 0;
    inverted = 1'b0;
    for (int d = 1; d <= cycles - MARGIN; d++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int k = d - 1; k < cycles && fits; k++) begin
          if (seen[c][k] !== (pattern[c][k - d + 1] ^ polarity[0])) fits = 1'b0;
        end
        if (fits) begin
          delay = d;
          inverted = polarity[0];
          return;
        end
      end
    end
  endfunction

  initial begin
    string path;
    int seed;
    int cycles;
    int longest;
    int delay;
    bit inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/fpn_merge/layout/scan_chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_description(path);
    longest = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (described[c] && length[c] > longest) longest = length[c];
    end
    cycles = longest + MARGIN;

    // random bits into every chain at once, scan_out sampled after each edge
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      seen[c] = new[cycles];
      for (int k = 0; k < cycles; k++) pattern[c][k] = $urandom_range(1);
    end
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) seen[c][k] = scan_out[c];
    end

    for (int c = 0; c < CHAINS; c++) begin
      string expected;
      measure(c, cycles, delay, inverted);
      expected = $sformatf("%0d cycles, %s", length[c], invert[c] ? "inverted" : "true");
      if (delay == 0) begin
        fault($sformatf("chain %0d: expected %s, scan_out never repeats scan_in", c, expected));
      end else if (!described[c] || delay != length[c] || inverted != invert[c]) begin
        fault($sformatf("chain %0d: expected %s, seen %0d cycles, %s", c, expected, delay, inverted ? "inverted" : "true"));
      end else begin
        $display("chain %0d: %s: ok", c, expected);
      end
    end
    if (faults == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles shifted", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
