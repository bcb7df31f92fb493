module top_rules
  import mscg_pkg::*;
(
  input logic                     core_clk,
  input logic                     core_rst_n,
  input logic [31:0]              ingress_data,
  input logic                     ingress_valid,
  input logic                     status_ready,
  input logic                     scan_en,
  input logic                     scan_mode,
  input logic [SCAN_CHAINS-1:0]   scan_in,
  input logic                     fab_clk,
  input logic                     fab_rst_n,
  input logic [64*NUM_SHIFTS-1:0] fab_in_tdata,
  input logic [NUM_SHIFTS-1:0]    fab_in_tvalid,
  input logic [NUM_SHIFTS-1:0]    fab_in_tlast,
  input logic [NUM_SHIFTS-1:0]    fab_out_tready
);

  yapok_mscg u_top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ingress_data   (ingress_data),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (),
    .status_data    (),
    .status_valid   (),
    .status_ready   (status_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_in_tdata   (fab_in_tdata),
    .fab_in_tvalid  (fab_in_tvalid),
    .fab_in_tlast   (fab_in_tlast),
    .fab_in_tready  (),
    .fab_out_tdata  (),
    .fab_out_tvalid (),
    .fab_out_tlast  (),
    .fab_out_tready (fab_out_tready)
  );

  // power-up reset, then every check from its first edge on
  logic checking = 1'b0;
  logic power_up_reset;

  always_ff @(posedge core_clk) begin
    checking <= 1'b1;
  end

  assign power_up_reset = checking | !core_rst_n;

  // the tile proofs' assumptions, on the same nets of every tile
  logic [NUM_SHIFTS-1:0] element_rule;
  logic [NUM_SHIFTS-1:0] start_rule;
  logic [NUM_SHIFTS-1:0] recursion_rule;
  logic                  element_rules;
  logic                  start_rules;
  logic                  recursion_rules;

  // invariants for the induction
  logic [NUM_SHIFTS-1:0] running;
  logic [NUM_SHIFTS-1:0] element_busy;
  logic [NUM_SHIFTS-1:0] command_valid;
  logic [NUM_SHIFTS-1:0] sequencer_held;
  logic [NUM_SHIFTS-1:0] ranks_agree;
  logic [NUM_SHIFTS-1:0] pairs_follow;
  logic                  sequencer_invariant;
  logic                  rank_invariant;
  logic                  pair_invariant;

`define TILE_RULES(n, tile, fifo, channel) \
  assign element_rule[n] = !(tile.recursion_active && tile.element_busy); \
  assign start_rule[n] = !(tile.start && tile.u_recursion.running); \
  assign recursion_rule[n] = !tile.u_recursion.start || (tile.u_recursion.command_valid && !tile.u_recursion.running); \
  assign running[n] = tile.u_recursion.running; \
  assign element_busy[n] = tile.element_busy; \
  assign command_valid[n] = tile.command_valid; \
  assign sequencer_held[n] = (tile.u_recursion.running == (tile.u_recursion.phase != '0)) && \
    ((tile.u_recursion.phase & (tile.u_recursion.phase - 1'b1)) == '0) && \
    (!tile.u_recursion.running || u_top.u_spine.pending[n]); \
  assign ranks_agree[n] = (tile.u_hold.stall_seen == u_top.u_spine.stall_q) && \
    (tile.u_hold.abort_seen == u_top.u_spine.abort_q) && \
    (tile.u_hold.abort_clear == u_top.u_spine.clear_q) && \
    (tile.u_hold.group_enable == {7{u_top.u_spine.load_q}}) && \
    (tile.u_hold.unit_enable_q == {3{u_top.u_spine.load_q}}) && \
    (fifo.stall_q == u_top.u_spine.stall_q) && \
    (fifo.abort_q == u_top.u_spine.abort_q) && \
    (fifo.load_q == u_top.u_spine.load_q) && \
    (fifo.clear_q == u_top.u_spine.clear_q) && \
    (channel.stall_q == u_top.u_spine.stall_q) && \
    (channel.abort_q == u_top.u_spine.abort_q) && \
    (channel.load_q == u_top.u_spine.load_q) && \
    (channel.clear_q == u_top.u_spine.clear_q); \
  assign pairs_follow[n] = (!fifo.request_valid || u_top.u_spine.stage_valid[1]) && \
    (!fifo.macro_valid || u_top.u_spine.stage_valid[2]) && \
    (!fifo.pair_valid || u_top.u_spine.stage_valid[3]) && \
    (!channel.out_valid || u_top.u_spine.stage_valid[4]) && \
    (!tile.u_update.pair_valid || tile.u_update.residual_valid);

  `TILE_RULES(0, u_top.u_tile_0, u_top.u_fifo_in_0, u_top.u_pair_channel_0)
  `TILE_RULES(1, u_top.u_tile_1, u_top.u_fifo_in_1, u_top.u_pair_channel_1)
  `TILE_RULES(2, u_top.u_tile_2, u_top.u_fifo_in_2, u_top.u_pair_channel_2)
  `TILE_RULES(3, u_top.u_tile_3, u_top.u_fifo_in_3, u_top.u_pair_channel_3)
  `TILE_RULES(4, u_top.u_tile_4, u_top.u_fifo_in_4, u_top.u_pair_channel_4)
  `TILE_RULES(5, u_top.u_tile_5, u_top.u_fifo_in_5, u_top.u_pair_channel_5)
  `TILE_RULES(6, u_top.u_tile_6, u_top.u_fifo_in_6, u_top.u_pair_channel_6)
  `TILE_RULES(7, u_top.u_tile_7, u_top.u_fifo_in_7, u_top.u_pair_channel_7)
  `TILE_RULES(8, u_top.u_tile_8, u_top.u_fifo_in_8, u_top.u_pair_channel_8)
  `TILE_RULES(9, u_top.u_tile_9, u_top.u_fifo_in_9, u_top.u_pair_channel_9)
  `TILE_RULES(10, u_top.g_shift_10.u_tile_10, u_top.g_shift_10.u_fifo_in_10, u_top.g_shift_10.u_pair_channel_10)
  `TILE_RULES(11, u_top.g_shift_11.u_tile_11, u_top.g_shift_11.u_fifo_in_11, u_top.g_shift_11.u_pair_channel_11)

`undef TILE_RULES

  assign element_rules = &element_rule;
  assign start_rules = &start_rule;
  assign recursion_rules = &recursion_rule;
  assign sequencer_invariant = &sequencer_held;
  assign rank_invariant = &ranks_agree;
  assign pair_invariant = &pairs_follow;

  // a command packet and a recursion each find the block empty
  logic no_elements;
  logic command_packet;
  logic idle_invariant;

  assign no_elements = (u_top.u_ingress.skid_count == '0) &&
    !u_top.u_ingress.skid_filled &&
    !u_top.u_ingress.word_push &&
    (u_top.u_spine.stage_valid == '0) &&
    (element_busy == '0);

  assign command_packet = (u_top.u_ingress.port_pending && u_top.u_ingress.payload_command &&
    !(u_top.u_ingress.word_valid && u_top.u_ingress.word_header)) ||
    (u_top.u_ingress.word_valid && (u_top.u_ingress.word_header || u_top.u_ingress.payload_command)) ||
    u_top.u_ingress.cmd_valid ||
    u_top.u_spine.bcast_cmd_valid ||
    (command_valid != '0);

  assign idle_invariant = ((running == '0) || (no_elements && !command_packet &&
    !u_top.u_ingress.ingress_ready && !u_top.u_ingress.port_pending)) &&
    (!command_packet || (no_elements && (running == '0)));

  // step scalars end their packet
  logic                payload_open;
  logic [CHUNK_BITS:0] words_owed;
  logic                packet_invariant;

  assign payload_open = u_top.u_ingress.payload_command &&
    !(u_top.u_ingress.word_valid && u_top.u_ingress.word_header);

  assign words_owed = (CHUNK_BITS + 1)'(u_top.u_ingress.next_code) +
    (CHUNK_BITS + 1)'(u_top.u_ingress.word_valid && !u_top.u_ingress.word_header) +
    (u_top.u_ingress.port_pending ? (CHUNK_BITS + 1)'(u_top.u_ingress.u_port.port_remaining) : '0);

  assign packet_invariant = (!u_top.u_ingress.port_pending ||
    ((u_top.u_ingress.u_port.port_remaining != '0) &&
    (u_top.u_ingress.port_last == (u_top.u_ingress.u_port.port_remaining == CHUNK_BITS'(1))))) &&
    (!payload_open || (!u_top.u_ingress.port_residual && (words_owed <= (CHUNK_BITS + 1)'(CMD_BETA_K + 1'b1))));

endmodule
