module cfg_regs
  import fpn_pkg::*;
(
  // register port
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_in_cfg,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // engine side
  input  logic        clk,
  input  logic        core_rst,
  input  logic        cfg_rst_in_core,
  input  logic        running,
  input  logic [2:0]  errors,
  output logic        start,
  output logic [6:0]  lateral_steps,
  output logic [3:0]  words_per_pixel,
  output logic [11:0] height,
  output logic [11:0] width,
  output logic [7:0]  strips,
  output logic        coarse_enable,
  output logic [4:0]  coarse_shift
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] CHANNELS = 8'h08;
  localparam logic [7:0] HEIGHT = 8'h0C;
  localparam logic [7:0] WIDTH = 8'h10;
  localparam logic [7:0] STRIPS = 8'h14;
  localparam logic [7:0] COARSE = 8'h18;
  localparam logic [7:0] INFO = 8'h1C;

  // handshake ends clear on a reset of either domain
  logic handshake_rst_cfg;
  logic handshake_rst_core;

  assign handshake_rst_cfg = cfg_rst || core_rst_in_cfg;
  assign handshake_rst_core = core_rst || cfg_rst_in_core;

  // parameter registers
  logic [7:0]  channels_reg;
  logic [11:0] height_reg;
  logic [11:0] width_reg;
  logic [7:0]  strips_reg;
  logic        coarse_enable_reg;
  logic [4:0]  coarse_shift_reg;

  // launch copy, stable from START until the engine has taken it
  logic [7:0]  launch_channels;
  logic [11:0] launch_height;
  logic [11:0] launch_width;
  logic [7:0]  launch_strips;
  logic        launch_coarse_enable;
  logic [4:0]  launch_coarse_shift;

  // status crossing
  logic       request;
  logic       busy_sync;
  logic       busy_last;
  logic       done;
  logic [2:0] errors_sync;
  logic       busy;
  logic       take;
  logic       launch;
  logic       done_set;

  // engine status is cleared by the engine reset alone, so that BUSY stays 1 through a cfg_rst_n of a running level
  sync_2ff u_busy_sync (
    .clk     (cfg_clk),
    .rst     (core_rst_in_cfg),
    .data_in (running),
    .data_out(busy_sync)
  );

  for (genvar e = 0; e < 3; e++) begin : g_error_sync
    sync_2ff u_error_sync (
      .clk     (cfg_clk),
      .rst     (core_rst_in_cfg),
      .data_in (errors[e]),
      .data_out(errors_sync[e])
    );
  end

  // BUSY falls in the cycle in which DONE is set
  assign busy = request || busy_last;
  assign take = cfg_req && !cfg_ack;
  assign launch = take && cfg_we && cfg_addr == CTRL && cfg_wdata[0] && !busy;
  assign done_set = busy_last && !busy_sync;

  always_ff @(posedge cfg_clk) begin
    if (core_rst_in_cfg) begin
      busy_last <= 1'b0;
    end else begin
      busy_last <= busy_sync;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (handshake_rst_cfg) begin
      request <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (busy_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (launch) begin
      launch_channels <= channels_reg;
      launch_height <= height_reg;
      launch_width <= width_reg;
      launch_strips <= strips_reg;
      launch_coarse_enable <= coarse_enable_reg;
      launch_coarse_shift <= coarse_shift_reg;
    end
  end

  // register file
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      channels_reg <= 8'd128;
      height_reg <= 12'd1;
      width_reg <= 12'd1;
      strips_reg <= 8'd1;
      coarse_enable_reg <= 1'b0;
      coarse_shift_reg <= '0;
      done <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= take;
      cfg_rdata <= '0;
      if (done_set) begin
        done <= 1'b1;
      end else if (take && cfg_we && cfg_addr == STATUS && cfg_wdata[1]) begin
        done <= 1'b0;
      end
      if (take && cfg_we) begin
        case (cfg_addr)
          CHANNELS: channels_reg <= cfg_wdata[7:0];
          HEIGHT: height_reg <= cfg_wdata[11:0];
          WIDTH: width_reg <= cfg_wdata[11:0];
          STRIPS: strips_reg <= cfg_wdata[7:0];
          COARSE: begin
            coarse_enable_reg <= cfg_wdata[0];
            coarse_shift_reg <= cfg_wdata[12:8];
          end
          default: ;
        endcase
      end
      if (take && !cfg_we) begin
        case (cfg_addr)
          STATUS: cfg_rdata <= {27'd0, errors_sync, done, busy};
          CHANNELS: cfg_rdata <= {24'd0, channels_reg};
          HEIGHT: cfg_rdata <= {20'd0, height_reg};
          WIDTH: cfg_rdata <= {20'd0, width_reg};
          STRIPS: cfg_rdata <= {24'd0, strips_reg};
          COARSE: cfg_rdata <= {19'd0, coarse_shift_reg, 7'd0, coarse_enable_reg};
          INFO: cfg_rdata <= 32'(LANES);
          default: cfg_rdata <= '0;
        endcase
      end
    end
  end

  // engine end of the start handshake
  logic request_sync;
  logic request_seen;

  sync_2ff u_request_sync (
    .clk     (clk),
    .rst     (handshake_rst_core),
    .data_in (request),
    .data_out(request_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_rst_core) begin
      request_seen <= 1'b0;
      start <= 1'b0;
    end else begin
      request_seen <= request_sync;
      start <= request_sync && !request_seen && !running;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lateral_steps <= 7'd64;
      words_per_pixel <= 4'd8;
      height <= 12'd1;
      width <= 12'd1;
      strips <= 8'd1;
      coarse_enable <= 1'b0;
      coarse_shift <= '0;
    end else if (request_sync && !request_seen && !running) begin
      lateral_steps <= launch_channels[7:1];
      words_per_pixel <= 4'((9'(launch_channels) + 9'd15) >> 4);
      height <= launch_height;
      width <= launch_width;
      strips <= launch_strips;
      coarse_enable <= launch_coarse_enable;
      coarse_shift <= launch_coarse_shift;
    end
  end

endmodule
