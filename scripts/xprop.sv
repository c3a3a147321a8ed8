module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.889ns;
  localparam realtime CFG_PERIOD = 4.0ns;
  localparam realtime CFG_PHASE = 1.313ns;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int WORDS = 6;
  localparam int WORD_TIMEOUT = 400;
  localparam int TAIL_CYCLES = 400;

  // the first edge after the release of a reset at which the outputs are judged
  localparam int SETTLE_EDGES = 1;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] feat_tdata = '0;
  logic feat_tvalid = 1'b0;
  logic feat_tready;
  logic feat_tlast = 1'b0;
  logic [63:0] skip_tdata = '0;
  logic skip_tvalid = 1'b0;
  logic skip_tready;
  logic skip_tlast = 1'b0;
  logic [63:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tready;
  logic wgt_tlast = 1'b0;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tdest;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [11:0] scan_out;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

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
    .out_tready(1'b1),
    .out_tlast(out_tlast),
    .out_tdest(out_tdest),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out)
  );

  // control outputs must be known at every edge, and data outputs while their qualifier
  // (out_tvalid, cfg_ack) is 1, because a datapath without reset may hold X otherwise
  int clk_edges = 0;
  int cfg_edges = 0;
  int faults = 0;
  bit judge_clk = 1'b0;
  bit judge_cfg = 1'b0;
  string phase = "reset";

  int unknown_edges [string];

  // the first unknown value of each port is shown, later ones are counted
  function automatic void report_unknown(input string port, input string value, input string clock);
    faults++;
    if (!unknown_edges.exists(port)) begin
      unknown_edges[port] = 0;
      $display("FAULT: %s is %s at a %s edge, %0.3f ns, during %s", port, value, clock, $realtime, phase);
    end
    unknown_edges[port]++;
  endfunction

  task automatic judge_stream_outputs(input string edge_name);
    if ($isunknown(feat_tready)) report_unknown("feat_tready", $sformatf("%b", feat_tready), edge_name);
    if ($isunknown(skip_tready)) report_unknown("skip_tready", $sformatf("%b", skip_tready), edge_name);
    if ($isunknown(wgt_tready)) report_unknown("wgt_tready", $sformatf("%b", wgt_tready), edge_name);
    if ($isunknown(out_tvalid)) report_unknown("out_tvalid", $sformatf("%b", out_tvalid), edge_name);
    if ($isunknown(out_tlast)) report_unknown("out_tlast", $sformatf("%b", out_tlast), edge_name);
    if ($isunknown(out_tdest)) report_unknown("out_tdest", $sformatf("%b", out_tdest), edge_name);
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), edge_name);
    if (out_tvalid === 1'b1 && $isunknown(out_tdata)) report_unknown("out_tdata", $sformatf("%b", out_tdata), edge_name);
  endtask

  // values just ahead of each edge, as a receiver samples them
  always @(posedge clk) begin
    if (judge_clk) begin
      judge_stream_outputs("clk rising");
      clk_edges++;
    end
  end

  always @(negedge clk) begin
    if (judge_clk) judge_stream_outputs("clk falling");
  end

  always @(posedge cfg_clk) begin
    if (judge_cfg) begin
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", $sformatf("%b", cfg_ack), "cfg_clk rising");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) report_unknown("cfg_rdata", $sformatf("%b", cfg_rdata), "cfg_clk rising");
      cfg_edges++;
    end
  end

  always @(negedge cfg_clk) begin
    if (judge_cfg && $isunknown(cfg_ack)) report_unknown("cfg_ack", $sformatf("%b", cfg_ack), "cfg_clk falling");
  end

  // register port
  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    if (waited >= 16) begin
      $display("FAULT: write to %02h not acknowledged", addr);
      faults++;
    end
  endtask

  // a few words on one stream, each held until it is taken
  task automatic send_words(input int stream, output int taken);
    int waited;
    taken = 0;
    for (int n = 0; n < WORDS; n++) begin
      @(negedge clk);
      case (stream)
        0: begin feat_tdata = {4{$urandom()}}; feat_tvalid = 1'b1; end
        1: begin skip_tdata = {2{$urandom()}}; skip_tvalid = 1'b1; end
        default: begin wgt_tdata = {2{$urandom()}}; wgt_tvalid = 1'b1; end
      endcase
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (waited < WORD_TIMEOUT &&
                 (stream == 0 ? feat_tready : stream == 1 ? skip_tready : wgt_tready) !== 1'b1);
      if (waited < WORD_TIMEOUT) taken++;
      @(negedge clk);
      feat_tvalid = 1'b0;
      skip_tvalid = 1'b0;
      wgt_tvalid = 1'b0;
      if (waited >= WORD_TIMEOUT) break;
    end
  endtask

  initial begin
    int feat_taken;
    int skip_taken;
    int wgt_taken;

    // both resets, then the judged edges begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    phase = "release";
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        judge_clk = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge cfg_clk);
        judge_cfg = 1'b1;
      end
    join

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // one level of 2 channels with the coarse input, then a few words on each stream
    phase = "start";
    cfg_write(8'h08, 32'd2);
    cfg_write(8'h0C, 32'd2);
    cfg_write(8'h10, 32'd30);
    cfg_write(8'h14, 32'd1);
    cfg_write(8'h18, 32'h0000_0101);
    cfg_write(8'h00, 32'd1);
    phase = "words";
    fork
      send_words(0, feat_taken);
      send_words(1, skip_taken);
      send_words(2, wgt_taken);
    join
    phase = "after the words";
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("xprop: %0d rising clk and %0d rising cfg_clk edges judged; words taken: feature %0d, skip %0d, weight %0d of %0d each",
             clk_edges, cfg_edges, feat_taken, skip_taken, wgt_taken, WORDS);
    if (feat_taken == 0 || skip_taken == 0 || wgt_taken == 0) begin
      $display("FAULT: a stream took no word, so the start was not seen");
      faults++;
    end
    foreach (unknown_edges[port]) begin
      $display("FAULT: %s unknown at %0d judged edges", port, unknown_edges[port]);
    end
    if (faults == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
