module cfg_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fpn_pkg::*;

  localparam real CLK_PERIOD_NS = 0.889;
  localparam real CFG_PERIOD_NS = 4.0;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;

  localparam logic [31:0] STATUS_DONE = 32'h02;
  localparam logic [31:0] STATUS_LEVEL_END = 32'h22;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic running = 1'b0;
  logic merge_saturated = 1'b0;
  logic start;
  logic [6:0] lateral_steps;
  logic [3:0] words_per_pixel;
  logic [11:0] height;
  logic [11:0] width;
  logic [7:0] strips;
  logic coarse_enable;
  logic [4:0] coarse_shift;

  // the resets of the register side as the top releases them
  logic core_rst;
  logic cfg_rst;
  logic core_rst_in_cfg;
  logic cfg_rst_in_core;

  reset_sync u_rst_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (core_rst)
  );

  reset_sync u_rst_cfg (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out  (cfg_rst)
  );

  reset_sync u_rst_core_in_cfg (
    .clk      (cfg_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (core_rst_in_cfg)
  );

  reset_sync u_rst_cfg_in_core (
    .clk      (clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out  (cfg_rst_in_core)
  );

  cfg_regs u_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .core_rst_in_cfg (core_rst_in_cfg),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .clk             (clk),
    .core_rst        (core_rst),
    .cfg_rst_in_core (cfg_rst_in_core),
    .running         (running),
    .errors          (3'b000),
    .merge_saturated (merge_saturated),
    .smooth_saturated(1'b0),
    .start           (start),
    .lateral_steps   (lateral_steps),
    .words_per_pixel (words_per_pixel),
    .height          (height),
    .width           (width),
    .strips          (strips),
    .coarse_enable   (coarse_enable),
    .coarse_shift    (coarse_shift)
  );

  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    #(1.313);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = !cfg_clk;
  end

  // verdict
  bit failed = 1'b0;
  string failure = "";

  function automatic void fail(input string reason);
    if (!failed) failure = reason;
    failed = 1'b1;
    $display("FAIL at %0.3f ns: %s", $realtime, reason);
  endfunction

  // engine stand-in: a level takes the START and runs until the test ends it, and a level that
  // clamped leaves merge_saturated set, which no reset clears. With running_at set, running rises
  // at that time instead of at the edge after start.
  bit start_seen = 1'b0;
  realtime running_at = 0.0;

  always @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
    end else if (start) begin
      start_seen <= 1'b1;
      merge_saturated <= 1'b1;
      if (running_at == 0.0) running <= 1'b1;
    end
  end

  always @(posedge start_seen) begin
    if (running_at > $realtime) begin
      #(running_at - $realtime);
      running = 1'b1;
    end
  end

  task automatic end_level();
    @(negedge clk);
    running = 1'b0;
  endtask

  // register master, driving at the falling edge of cfg_clk
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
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
    end while (cfg_ack !== 1'b1 && waited < 20);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for address %02h", addr));
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  task automatic write_start();
    logic [31:0] rdata;
    access(1'b1, ADDR_CTRL, 32'h1, rdata);
  endtask

  task automatic read_status(output logic [31:0] status);
    access(1'b0, ADDR_STATUS, 32'h0, status);
  endtask

  task automatic clear_done();
    logic [31:0] rdata;
    access(1'b1, ADDR_STATUS, STATUS_DONE, rdata);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    running = 1'b0;
    merge_saturated = 1'b0;
    start_seen = 1'b0;
    running_at = 0.0;
    repeat (3) @(posedge cfg_clk);
    #(0.7);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
  endtask

  // a level that has run for a while, so that the busy synchronizer and busy_last are both 1
  task automatic running_level();
    logic [31:0] status;
    write_start();
    repeat (6) @(posedge cfg_clk);
    read_status(status);
    if (status !== 32'h1 || running !== 1'b1) begin
      fail($sformatf("STATUS %08h and running %b in mid-level, 00000001 and 1 expected", status, running));
    end
  endtask

  // rst_n falls 0.3 ns before a cfg_clk edge. With skew set, busy_last sees the synchronized reset
  // one edge later than the busy synchronizer, which a path difference that no constraint bounds allows.
  task automatic rst_n_in_mid_level(input bit skew, input string what);
    logic [31:0] status;
    @(negedge cfg_clk);
    #(CFG_PERIOD_NS / 2.0 - 0.3);
    rst_n = 1'b0;
    if (skew) force u_cfg.busy_last = 1'b1;
    @(posedge cfg_clk);
    #(0.2);
    if (skew) release u_cfg.busy_last;
    repeat (3) @(posedge cfg_clk);
    #(0.7);
    rst_n = 1'b1;
    start_seen = 1'b0;
    repeat (8) @(posedge cfg_clk);
    read_status(status);
    $display("%s: STATUS %08h", what, status);
    if (status !== 32'h0) begin
      fail($sformatf("%s: STATUS %08h after the release, 00000000 expected", what, status));
    end
  endtask

  // cfg_rst_n falls 2.95 ns after the edge that takes a START and rises 1.0 ns later, with a read
  // presented at the release. The engine takes the START, and its running rises 0.1 ns after the next
  // edge, as if the busy synchronizer's first stage resolved at the edge after that.
  task automatic late_busy();
    logic [31:0] status;
    realtime start_edge;
    int edges;
    running_at = 0.0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = ADDR_CTRL;
    cfg_wdata = 32'h1;
    @(posedge cfg_clk);
    start_edge = $realtime;
    running_at = start_edge + CFG_PERIOD_NS + 0.1;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    #(start_edge + 2.95 - $realtime);
    cfg_rst_n = 1'b0;
    #(1.0);
    cfg_rst_n = 1'b1;
    cfg_req = 1'b1;
    cfg_addr = ADDR_STATUS;
    @(posedge cfg_clk);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    status = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    $display("late busy: running rose %0.3f ns after the edge that took START, first read taken at edge %0d after the release: STATUS %08h",
             running_at - start_edge, edges, status);
    if (!start_seen || running !== 1'b1) begin
      fail("late busy: the engine stand-in did not take the START");
    end else if (status[0] !== 1'b1) begin
      fail($sformatf("late busy: STATUS %08h from the first read after cfg_rst_n, BUSY 1 expected", status));
    end
  endtask

  // the level's end, which sets DONE with the flag
  task automatic level_end(input string what);
    logic [31:0] status;
    end_level();
    repeat (8) @(posedge cfg_clk);
    read_status(status);
    $display("%s: STATUS %08h", what, status);
    if (status !== STATUS_LEVEL_END) begin
      fail($sformatf("%s: STATUS %08h, %08h expected", what, status, STATUS_LEVEL_END));
    end
    clear_done();
  endtask

  initial begin
    reset_both();
    running_level();
    rst_n_in_mid_level(1'b0, "rst_n in mid-level");
    running_level();
    rst_n_in_mid_level(1'b1, "rst_n in mid-level, reaching busy_last one edge late");
    running_level();
    level_end("level end");

    // a fresh start, so that the flag and DONE of the level above are gone
    reset_both();
    late_busy();
    level_end("level end after cfg_rst_n");

    if (failed) begin
      $display("reason: %s", failure);
      $error("%s", failure);
      $display("TEST FAIL");
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $display("reason: time limit reached");
    $error("time limit reached");
    $display("TEST FAIL");
    $finish;
  end

endmodule
