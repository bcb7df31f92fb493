module nan_first (
  input logic [31:0] divisor,
  input logic [31:0] operand_a,
  input logic [31:0] operand_b,
  input logic [31:0] operand_c
);

  logic [31:0] seed_gold;
  logic [31:0] seed_gate;
  logic [31:0] result;

  seed_gold u_seed_gold (
    .divisor(divisor),
    .seed(seed_gold)
  );

  seed_gate u_seed_gate (
    .divisor(divisor),
    .seed(seed_gate)
  );

  unit u_unit (
    .core_clk(1'b0),
    .enable(1'b1),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .result(result)
  );

  // the seeds differ only for a nan divisor, and a nan first operand gives the canonical nan
  always_comb begin
    if (!(divisor[30:23] == 8'hFF && divisor[22:0] != 23'd0)) begin
      assert (seed_gold == seed_gate);
    end
    if (operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0) begin
      assert (result == 32'h7FC0_0000);
    end
  end

endmodule
