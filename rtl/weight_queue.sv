module weight_queue #(
  parameter int WIDTH = 64,
  parameter int WORDS = 1,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       write,
  input  logic [2:0]                 word_index,
  input  logic [63:0]                word,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       space
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int PADDED = WORDS * 64;

  logic [PADDED-1:0]       entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    push;

  // words fill the tail entry in place
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (write && 32'(word_index) == w) begin
        entries[write_pointer][64*w +: 64] <= word;
      end
    end
  end

  assign push = write && 32'(word_index) == WORDS - 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= 32'(write_pointer) == DEPTH - 1 ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= 32'(read_pointer) == DEPTH - 1 ? '0 : read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  always_comb begin
    head = entries[0][WIDTH-1:0];
    for (int e = 1; e < DEPTH; e++) begin
      if (32'(read_pointer) == e) begin
        head = entries[e][WIDTH-1:0];
      end
    end
  end
  assign space = 32'(count) != DEPTH;

  overflow: assert property (@(posedge clk) disable iff (rst) !(write && 32'(count) == DEPTH));
  underflow: assert property (@(posedge clk) disable iff (rst) !(pop && count == 0));

endmodule
