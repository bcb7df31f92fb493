module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // ports only, so that mscg_clock_gate elaborates before the tile scripts remove it

endmodule
