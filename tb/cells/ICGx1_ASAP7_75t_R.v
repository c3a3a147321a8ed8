module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
