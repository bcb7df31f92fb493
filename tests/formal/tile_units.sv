module tile_units #(
  parameter bit MUTATED = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bcast_valid,
  input  logic [31:0] bcast_data,
  input  logic        bcast_stall,
  input  logic        bcast_abort,
  input  logic        bcast_cmd_valid,
  input  logic [3:0]  bcast_cmd_code,
  input  logic [31:0] bcast_cmd_data,
  input  logic        bcast_sel,
  input  logic        vin_valid,
  input  logic [63:0] vin_data,
  input  logic [1:0]  scan_in,
  input  logic [31:0] value_x,
  input  logic [31:0] value_t,
  input  logic [31:0] value_t_marked,
  input  logic [31:0] value_p,
  output logic        vout_valid,
  output logic [63:0] vout_data,
  output logic        stat_ready,
  output logic [31:0] stat_zeta,
  output logic        stat_frozen,
  output logic        stat_busy,
  output logic [1:0]  scan_out,
  output logic [31:0] x_operand_a,
  output logic [31:0] x_operand_b,
  output logic [31:0] x_operand_c,
  output logic [31:0] t_operand_a,
  output logic [31:0] t_operand_b,
  output logic [31:0] t_operand_c,
  output logic [31:0] p_operand_a,
  output logic [31:0] p_operand_b,
  output logic [31:0] p_operand_c,
  output logic [2:0]  unit_enable
);

  logic [31:0] result_t;
  logic        recursion_active;
  logic        element_busy;
  logic        start;
  logic        running;
  logic [41:1] phase;
  logic [8:1]  stage_valid;
  logic [6:0]  group_enable;
  logic [2:0]  unit_enable_q;

  tile_cut u_tile (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .bcast_valid          (bcast_valid),
    .bcast_data           (bcast_data),
    .bcast_stall          (bcast_stall),
    .bcast_abort          (bcast_abort),
    .bcast_cmd_valid      (bcast_cmd_valid),
    .bcast_cmd_code       (bcast_cmd_code),
    .bcast_cmd_data       (bcast_cmd_data),
    .bcast_sel            (bcast_sel),
    .vin_valid            (vin_valid),
    .vin_data             (vin_data),
    .vout_valid           (vout_valid),
    .vout_data            (vout_data),
    .stat_ready           (stat_ready),
    .stat_zeta            (stat_zeta),
    .stat_frozen          (stat_frozen),
    .stat_busy            (stat_busy),
    .scan_en              (1'b0),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .result_x             (value_x),
    .result_t             (result_t),
    .result_p             (value_p),
    .x_operand_a          (x_operand_a),
    .x_operand_b          (x_operand_b),
    .x_operand_c          (x_operand_c),
    .t_operand_a          (t_operand_a),
    .t_operand_b          (t_operand_b),
    .t_operand_c          (t_operand_c),
    .p_operand_a          (p_operand_a),
    .p_operand_b          (p_operand_b),
    .p_operand_c          (p_operand_c),
    .unit_enable          (unit_enable),
    .recursion_active     (recursion_active),
    .element_busy         (element_busy),
    .start                (start),
    .\u_recursion.running (running),
    .\u_recursion.phase   (phase),
    .\u_update.stage_valid (stage_valid),
    .group_enable         (group_enable),
    .\u_hold.unit_enable_q (unit_enable_q)
  );

  // the t unit's result is free, and a marked operation may give another value in the mutant
  logic       addend;
  logic [4:2] taint;

  shift_out_taint u_taint (
    .core_clk  (core_clk),
    .enable    (unit_enable[1]),
    .operand_c (t_operand_c),
    .held      (),
    .addend    (addend),
    .taint     (taint)
  );

  assign result_t = (MUTATED && taint[4]) ? value_t_marked : value_t;

  // the top holds every command and step scalar back until the tiles are idle
  always_comb begin
    assume (!(recursion_active && element_busy));
    assume (!(start && running));
  end

  // a marked operation is never the t of an element, and one recursion runs at a time
  always_comb begin
    assert (running == (phase != '0));
    assert ((phase & (phase - 1'b1)) == '0);
    assert (unit_enable_q[1] == group_enable[6]);
    assert (!(stage_valid[1] && addend));
    assert (!(stage_valid[2] && taint[2]));
    assert (!(stage_valid[3] && taint[3]));
    assert (!(stage_valid[4] && taint[4]));
  end

endmodule
