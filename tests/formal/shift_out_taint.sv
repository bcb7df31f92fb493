module shift_out_taint (
  input  logic       core_clk,
  input  logic       enable,
  input  logic [31:0] operand_c,
  output logic       held,
  output logic       addend,
  output logic [4:2] taint
);

  // an operation that stood in rank 1 over a held edge with a nonzero addend may take the
  // shift_out flag of the held cycle, and is marked until it leaves the result rank
  initial begin
    held = 1'b0;
    addend = 1'b0;
    taint = '0;
  end

  always_ff @(posedge core_clk) begin
    held <= !enable;
    if (enable) begin
      addend <= (operand_c[30:23] != 8'd0);
      taint <= {taint[3:2], held & addend};
    end
  end

endmodule
