// behavioural model of the kit's SLVT clock gate, the twin of ICGx1_ASAP7_75t_L, for the project's own simulations;
// the sign-off tool builds its own from Liberty
module ICGx1_ASAP7_75t_SL (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
