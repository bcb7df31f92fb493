module miter_shift_out (
  input logic core_clk,
  input logic enable,
  input logic [31:0] operand_a,
  input logic [31:0] operand_b,
  input logic [31:0] operand_c
);

  logic [31:0] result_gold;
  logic [31:0] result_gate;

  // ranks of both copies
  logic [23:0] gold_r1_multiplicand;
  logic [12:0] gold_r1_digit_one;
  logic [11:0] gold_r1_digit_two;
  logic [11:0] gold_r1_digit_negative;
  logic [23:0] gold_r1_addend_significand;
  logic [6:0] gold_r1_shift;
  logic [0:0] gold_r1_shift_none;
  logic [0:0] gold_r1_shift_out;
  logic [0:0] gold_r1_subtract;
  logic [0:0] gold_r1_sign;
  logic [10:0] gold_r1_exponent;
  logic [0:0] gold_r1_nan;
  logic [0:0] gold_r1_infinite;
  logic [0:0] gold_r1_special_sign;
  logic [75:0] gold_r2_sum;
  logic [75:0] gold_r2_carry;
  logic [0:0] gold_r2_sticky;
  logic [0:0] gold_r2_subtract;
  logic [0:0] gold_r2_sign;
  logic [10:0] gold_r2_exponent;
  logic [0:0] gold_r2_nan;
  logic [0:0] gold_r2_infinite;
  logic [0:0] gold_r2_special_sign;
  logic [75:0] gold_r3_magnitude;
  logic [4:0] gold_r3_fine_shift;
  logic [0:0] gold_r3_sticky;
  logic [0:0] gold_r3_sign;
  logic [0:0] gold_r3_zero_sign;
  logic [10:0] gold_r3_exponent;
  logic [0:0] gold_r3_nan;
  logic [0:0] gold_r3_infinite;
  logic [0:0] gold_r3_special_sign;

  logic [23:0] gate_r1_multiplicand;
  logic [12:0] gate_r1_digit_one;
  logic [11:0] gate_r1_digit_two;
  logic [11:0] gate_r1_digit_negative;
  logic [23:0] gate_r1_addend_significand;
  logic [6:0] gate_r1_shift;
  logic [0:0] gate_r1_shift_none;
  logic [0:0] gate_r1_shift_out;
  logic [0:0] gate_r1_subtract;
  logic [0:0] gate_r1_sign;
  logic [10:0] gate_r1_exponent;
  logic [0:0] gate_r1_nan;
  logic [0:0] gate_r1_infinite;
  logic [0:0] gate_r1_special_sign;
  logic [75:0] gate_r2_sum;
  logic [75:0] gate_r2_carry;
  logic [0:0] gate_r2_sticky;
  logic [0:0] gate_r2_subtract;
  logic [0:0] gate_r2_sign;
  logic [10:0] gate_r2_exponent;
  logic [0:0] gate_r2_nan;
  logic [0:0] gate_r2_infinite;
  logic [0:0] gate_r2_special_sign;
  logic [75:0] gate_r3_magnitude;
  logic [4:0] gate_r3_fine_shift;
  logic [0:0] gate_r3_sticky;
  logic [0:0] gate_r3_sign;
  logic [0:0] gate_r3_zero_sign;
  logic [10:0] gate_r3_exponent;
  logic [0:0] gate_r3_nan;
  logic [0:0] gate_r3_infinite;
  logic [0:0] gate_r3_special_sign;

  gold u_gold (
    .core_clk(core_clk),
    .enable(enable),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .r1_multiplicand(gold_r1_multiplicand),
    .r1_digit_one(gold_r1_digit_one),
    .r1_digit_two(gold_r1_digit_two),
    .r1_digit_negative(gold_r1_digit_negative),
    .r1_addend_significand(gold_r1_addend_significand),
    .r1_shift(gold_r1_shift),
    .r1_shift_none(gold_r1_shift_none),
    .r1_shift_out(gold_r1_shift_out),
    .r1_subtract(gold_r1_subtract),
    .r1_sign(gold_r1_sign),
    .r1_exponent(gold_r1_exponent),
    .r1_nan(gold_r1_nan),
    .r1_infinite(gold_r1_infinite),
    .r1_special_sign(gold_r1_special_sign),
    .r2_sum(gold_r2_sum),
    .r2_carry(gold_r2_carry),
    .r2_sticky(gold_r2_sticky),
    .r2_subtract(gold_r2_subtract),
    .r2_sign(gold_r2_sign),
    .r2_exponent(gold_r2_exponent),
    .r2_nan(gold_r2_nan),
    .r2_infinite(gold_r2_infinite),
    .r2_special_sign(gold_r2_special_sign),
    .r3_magnitude(gold_r3_magnitude),
    .r3_fine_shift(gold_r3_fine_shift),
    .r3_sticky(gold_r3_sticky),
    .r3_sign(gold_r3_sign),
    .r3_zero_sign(gold_r3_zero_sign),
    .r3_exponent(gold_r3_exponent),
    .r3_nan(gold_r3_nan),
    .r3_infinite(gold_r3_infinite),
    .r3_special_sign(gold_r3_special_sign),
    .result(result_gold)
  );

  gate u_gate (
    .core_clk(core_clk),
    .enable(enable),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .r1_multiplicand(gate_r1_multiplicand),
    .r1_digit_one(gate_r1_digit_one),
    .r1_digit_two(gate_r1_digit_two),
    .r1_digit_negative(gate_r1_digit_negative),
    .r1_addend_significand(gate_r1_addend_significand),
    .r1_shift(gate_r1_shift),
    .r1_shift_none(gate_r1_shift_none),
    .r1_shift_out(gate_r1_shift_out),
    .r1_subtract(gate_r1_subtract),
    .r1_sign(gate_r1_sign),
    .r1_exponent(gate_r1_exponent),
    .r1_nan(gate_r1_nan),
    .r1_infinite(gate_r1_infinite),
    .r1_special_sign(gate_r1_special_sign),
    .r2_sum(gate_r2_sum),
    .r2_carry(gate_r2_carry),
    .r2_sticky(gate_r2_sticky),
    .r2_subtract(gate_r2_subtract),
    .r2_sign(gate_r2_sign),
    .r2_exponent(gate_r2_exponent),
    .r2_nan(gate_r2_nan),
    .r2_infinite(gate_r2_infinite),
    .r2_special_sign(gate_r2_special_sign),
    .r3_magnitude(gate_r3_magnitude),
    .r3_fine_shift(gate_r3_fine_shift),
    .r3_sticky(gate_r3_sticky),
    .r3_sign(gate_r3_sign),
    .r3_zero_sign(gate_r3_zero_sign),
    .r3_exponent(gate_r3_exponent),
    .r3_nan(gate_r3_nan),
    .r3_infinite(gate_r3_infinite),
    .r3_special_sign(gate_r3_special_sign),
    .result(result_gate)
  );

  // the mutated flag reaches a result only through a marked operation
  logic       held;
  logic       addend;
  logic [4:2] taint;

  shift_out_taint u_taint (
    .core_clk  (core_clk),
    .enable    (enable),
    .operand_c (operand_c),
    .held      (held),
    .addend    (addend),
    .taint     (taint)
  );

  always_comb begin
    assert (taint[4] || result_gold == result_gate);
    assert (gold_r1_multiplicand == gate_r1_multiplicand &&
      gold_r1_digit_one == gate_r1_digit_one &&
      gold_r1_digit_two == gate_r1_digit_two &&
      gold_r1_digit_negative == gate_r1_digit_negative &&
      gold_r1_addend_significand == gate_r1_addend_significand &&
      gold_r1_shift == gate_r1_shift &&
      gold_r1_shift_none == gate_r1_shift_none &&
      gold_r1_subtract == gate_r1_subtract &&
      gold_r1_sign == gate_r1_sign &&
      gold_r1_exponent == gate_r1_exponent &&
      gold_r1_nan == gate_r1_nan &&
      gold_r1_infinite == gate_r1_infinite &&
      gold_r1_special_sign == gate_r1_special_sign);
    assert (held || gold_r1_shift_out == gate_r1_shift_out);
    assert (addend == (gold_r1_addend_significand != 24'd0));
    assert (taint[2] || (gold_r2_sum == gate_r2_sum &&
      gold_r2_carry == gate_r2_carry &&
      gold_r2_sticky == gate_r2_sticky &&
      gold_r2_subtract == gate_r2_subtract &&
      gold_r2_sign == gate_r2_sign &&
      gold_r2_exponent == gate_r2_exponent &&
      gold_r2_nan == gate_r2_nan &&
      gold_r2_infinite == gate_r2_infinite &&
      gold_r2_special_sign == gate_r2_special_sign));
    assert (taint[3] || (gold_r3_magnitude == gate_r3_magnitude &&
      gold_r3_fine_shift == gate_r3_fine_shift &&
      gold_r3_sticky == gate_r3_sticky &&
      gold_r3_sign == gate_r3_sign &&
      gold_r3_zero_sign == gate_r3_zero_sign &&
      gold_r3_exponent == gate_r3_exponent &&
      gold_r3_nan == gate_r3_nan &&
      gold_r3_infinite == gate_r3_infinite &&
      gold_r3_special_sign == gate_r3_special_sign));
  end

endmodule
