module fifo_out_probe
  import mscg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  bcast_stall,
  input  logic                  bcast_abort,
  input  logic                  clear_request,
  input  logic                  pair_valid,
  input  logic [63:0]           pair_data,
  output logic                  almost_full,
  output logic                  core_clear,
  input  logic                  fab_clk,
  input  logic                  fab_rst_n,
  input  logic                  core_reset_fab_n,
  input  logic [CHUNK_BITS-1:0] chunk_length,
  input  logic                  chunk_one,
  output logic [63:0]           fab_out_tdata,
  output logic                  fab_out_tvalid,
  output logic                  fab_out_tlast,
  input  logic                  fab_out_tready,
  output logic                  running_word
);

  mscg_fifo_out u_fifo (.*);

  // the word on the macro output counts only while the fabric side runs
  assign running_word = u_fifo.macro_valid & u_fifo.running;

endmodule
