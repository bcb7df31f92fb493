module recursion_12 (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        command_valid,
  input logic        start,
  input logic        frozen,
  input logic        element_busy,
  input logic [31:0] sigma,
  input logic [31:0] zeta,
  input logic [31:0] zeta_prev,
  input logic [31:0] alpha_prev,
  input logic [31:0] beta_prev,
  input logic [31:0] alpha_k,
  input logic [31:0] beta_k,
  input logic [2:0]  held_enable,
  input logic [31:0] element_x_a,
  input logic [31:0] element_x_b,
  input logic [31:0] element_x_c,
  input logic [31:0] element_t_a,
  input logic [31:0] element_t_b,
  input logic [31:0] element_t_c,
  input logic [31:0] element_p_b,
  input logic [31:0] element_p_c,
  input logic [31:0] value_x,
  input logic [31:0] value_t,
  input logic [31:0] value_p
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // both copies see the same results
  logic [31:0] result_x;
  logic [31:0] result_t;
  logic [31:0] result_p;

  logic [31:0] gold_x_a;
  logic [31:0] gold_x_b;
  logic [31:0] gold_x_c;
  logic [31:0] gold_t_a;
  logic [31:0] gold_t_b;
  logic [31:0] gold_t_c;
  logic [31:0] gold_p_b;
  logic [31:0] gold_p_c;
  logic        gold_active;
  logic        gold_commit_update;
  logic        gold_commit_beta;
  logic        gold_freeze;
  logic        gold_ready;
  logic [31:0] gold_zeta;
  logic        gold_frozen;
  logic        gold_busy;
  logic        gold_running;
  logic [41:1] gold_phase;

  logic [31:0] gate_x_a;
  logic [31:0] gate_x_b;
  logic [31:0] gate_x_c;
  logic [31:0] gate_t_a;
  logic [31:0] gate_t_b;
  logic [31:0] gate_t_c;
  logic [31:0] gate_p_b;
  logic [31:0] gate_p_c;
  logic        gate_active;
  logic        gate_commit_update;
  logic        gate_commit_beta;
  logic        gate_freeze;
  logic        gate_ready;
  logic [31:0] gate_zeta;
  logic        gate_frozen;
  logic        gate_busy;
  logic        gate_running;
  logic [41:1] gate_phase;

  recursion_gold u_gold (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .command_valid    (command_valid),
    .start            (start),
    .frozen           (frozen),
    .element_busy     (element_busy),
    .sigma            (sigma),
    .zeta             (zeta),
    .zeta_prev        (zeta_prev),
    .alpha_prev       (alpha_prev),
    .beta_prev        (beta_prev),
    .alpha_k          (alpha_k),
    .beta_k           (beta_k),
    .result_x         (result_x),
    .result_t         (result_t),
    .result_p         (result_p),
    .x_operand_a      (gold_x_a),
    .x_operand_b      (gold_x_b),
    .x_operand_c      (gold_x_c),
    .t_operand_a      (gold_t_a),
    .t_operand_b      (gold_t_b),
    .t_operand_c      (gold_t_c),
    .p_operand_b      (gold_p_b),
    .p_operand_c      (gold_p_c),
    .recursion_active (gold_active),
    .commit_update    (gold_commit_update),
    .commit_beta      (gold_commit_beta),
    .freeze           (gold_freeze),
    .stat_ready       (gold_ready),
    .stat_zeta        (gold_zeta),
    .stat_frozen      (gold_frozen),
    .stat_busy        (gold_busy),
    .running          (gold_running),
    .phase            (gold_phase)
  );

  recursion_gate u_gate (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .command_valid    (command_valid),
    .start            (start),
    .frozen           (frozen),
    .element_busy     (element_busy),
    .sigma            (sigma),
    .zeta             (zeta),
    .zeta_prev        (zeta_prev),
    .alpha_prev       (alpha_prev),
    .beta_prev        (beta_prev),
    .alpha_k          (alpha_k),
    .beta_k           (beta_k),
    .result_x         (result_x),
    .result_t         (result_t),
    .result_p         (result_p),
    .x_operand_a      (gate_x_a),
    .x_operand_b      (gate_x_b),
    .x_operand_c      (gate_x_c),
    .t_operand_a      (gate_t_a),
    .t_operand_b      (gate_t_b),
    .t_operand_c      (gate_t_c),
    .p_operand_b      (gate_p_b),
    .p_operand_c      (gate_p_c),
    .recursion_active (gate_active),
    .commit_update    (gate_commit_update),
    .commit_beta      (gate_commit_beta),
    .freeze           (gate_freeze),
    .stat_ready       (gate_ready),
    .stat_zeta        (gate_zeta),
    .stat_frozen      (gate_frozen),
    .stat_busy        (gate_busy),
    .running          (gate_running),
    .phase            (gate_phase)
  );

  // the t unit's operands, with the element terms ored in as mscg_update does
  logic [31:0] gold_unit_t_a;
  logic [31:0] gold_unit_t_b;
  logic [31:0] gold_unit_t_c;
  logic [31:0] gate_unit_t_a;
  logic [31:0] gate_unit_t_b;
  logic [31:0] gate_unit_t_c;
  logic        nan_a;
  logic        unit_t_enable;

  assign gold_unit_t_a = element_t_a | gold_t_a;
  assign gold_unit_t_b = element_t_b | gold_t_b;
  assign gold_unit_t_c = element_t_c | gold_t_c;
  assign gate_unit_t_a = element_t_a | gate_t_a;
  assign gate_unit_t_b = element_t_b | gate_t_b;
  assign gate_unit_t_c = element_t_c | gate_t_c;
  assign nan_a = (gold_unit_t_a[30:23] == 8'hFF) && (gold_unit_t_a[22:0] != 23'd0);
  assign unit_t_enable = held_enable[1] | gold_active;

  // t unit as four ranks on one enable, where a nan first operand gives the canonical nan
  logic [4:1] nan_rank = '0;

  always_ff @(posedge core_clk) begin
    if (unit_t_enable) begin
      nan_rank <= {nan_rank[3:1], nan_a};
    end
  end

  // x and p get equal operands, so any result serves both copies
  assign result_x = value_x;
  assign result_t = nan_rank[4] ? CANONICAL_NAN : value_t;
  assign result_p = value_p;

  // the top sends no step scalars while a recursion runs, and only as a command
  always_comb begin
    assume (!start || (command_valid && !gold_running));
  end

  // one recursion at a time, for the induction
  always_comb begin
    assert (gold_running == (gold_phase != '0));
    assert ((gold_phase & (gold_phase - 1'b1)) == '0);
    assert (gold_phase == gate_phase);
  end

  // every output but the seed's two operands is equal, and those only differ beside a nan
  always_comb begin
    assert (gold_x_a == gate_x_a && gold_x_b == gate_x_b && gold_x_c == gate_x_c);
    assert (gold_t_a == gate_t_a);
    assert (gold_p_b == gate_p_b && gold_p_c == gate_p_c);
    assert (gold_active == gate_active && gold_running == gate_running);
    assert (gold_commit_update == gate_commit_update && gold_commit_beta == gate_commit_beta);
    assert (gold_freeze == gate_freeze);
    assert (gold_ready == gate_ready && gold_zeta == gate_zeta);
    assert (gold_frozen == gate_frozen && gold_busy == gate_busy);
    if (!nan_a) begin
      assert (gold_unit_t_b == gate_unit_t_b && gold_unit_t_c == gate_unit_t_c);
    end
  end

endmodule
