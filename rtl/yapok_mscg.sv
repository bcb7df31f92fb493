module yapok_mscg
  import mscg_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [31:0]              ingress_data,
  input  logic                     ingress_valid,
  output logic                     ingress_ready,
  output logic [31:0]              status_data,
  output logic                     status_valid,
  input  logic                     status_ready,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,
  input  logic [64*NUM_SHIFTS-1:0] fab_in_tdata,
  input  logic [NUM_SHIFTS-1:0]    fab_in_tvalid,
  input  logic [NUM_SHIFTS-1:0]    fab_in_tlast,
  output logic [NUM_SHIFTS-1:0]    fab_in_tready,
  output logic [64*NUM_SHIFTS-1:0] fab_out_tdata,
  output logic [NUM_SHIFTS-1:0]    fab_out_tvalid,
  output logic [NUM_SHIFTS-1:0]    fab_out_tlast,
  input  logic [NUM_SHIFTS-1:0]    fab_out_tready
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;
  localparam int TILE_CHAINS = NUM_SHIFTS * TILE_SCAN_CHAINS;

  // resets
  logic core_reset_n;
  logic fab_reset_n;
  logic core_reset_fab_n;
  logic fabric_reset;

  mscg_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  mscg_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_reset_n)
  );

  // the fabric sides see the core reset through a 2-flop synchronizer, as the core side sees the
  // fabric reset
  mscg_sync #(.WIDTH(1)) u_core_reset_fab_sync (
    .clk (fab_clk),
    .d   (core_reset_n),
    .q   (core_reset_fab_n)
  );

  mscg_sync #(.WIDTH(1)) u_sync_fabric_reset (
    .clk (core_clk),
    .d   (~fab_reset_n),
    .q   (fabric_reset)
  );

  // ingress
  logic                  tiles_idle;
  logic                  status_empty;
  logic                  ingress_abort;
  logic                  elem_valid;
  logic [31:0]           elem_data;
  logic                  elem_take;
  logic                  cmd_valid;
  logic [3:0]            cmd_code;
  logic [31:0]           cmd_data;
  logic [NUM_SHIFTS-1:0] cmd_sel;
  logic                  round_start;
  logic [CHUNK_BITS-1:0] chunk_length;
  logic                  chunk_update;
  logic                  length_error;
  logic                  bad_packet;

  mscg_ingress u_ingress (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .tiles_idle    (tiles_idle),
    .status_empty  (status_empty),
    .abort         (ingress_abort),
    .elem_valid    (elem_valid),
    .elem_data     (elem_data),
    .elem_take     (elem_take),
    .cmd_valid     (cmd_valid),
    .cmd_code      (cmd_code),
    .cmd_data      (cmd_data),
    .cmd_sel       (cmd_sel),
    .round_start   (round_start),
    .chunk_length  (chunk_length),
    .chunk_update  (chunk_update),
    .length_error  (length_error),
    .bad_packet    (bad_packet)
  );

  // spine
  logic [POINTER_BITS*NUM_SHIFTS-1:0] in_write_count;
  logic [NUM_SHIFTS-1:0]              in_clear;
  logic [NUM_SHIFTS-1:0]              out_clear;
  logic [NUM_SHIFTS-1:0]              out_almost_full;
  logic                               read_request;
  logic                               fifo_clear;
  logic                               aborted;
  logic [NUM_SHIFTS-1:0]              stat_busy;
  logic [NUM_SHIFTS-1:0]              stat_ready;
  logic [32*NUM_SHIFTS-1:0]           stat_zeta;
  logic [NUM_SHIFTS-1:0]              stat_frozen;
  logic                               bcast_valid;
  logic [31:0]                        bcast_data;
  logic                               bcast_stall;
  logic                               bcast_abort;
  logic                               bcast_cmd_valid;
  logic [3:0]                         bcast_cmd_code;
  logic [31:0]                        bcast_cmd_data;
  logic [NUM_SHIFTS-1:0]              bcast_sel;

  mscg_spine u_spine (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .elem_valid      (elem_valid),
    .elem_data       (elem_data),
    .elem_take       (elem_take),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cmd_data        (cmd_data),
    .cmd_sel         (cmd_sel),
    .tiles_idle      (tiles_idle),
    .ingress_abort   (ingress_abort),
    .fabric_reset    (fabric_reset),
    .aborted         (aborted),
    .in_write_count  (in_write_count),
    .in_clear        (in_clear),
    .out_clear       (out_clear),
    .out_almost_full (out_almost_full),
    .read_request    (read_request),
    .fifo_clear      (fifo_clear),
    .tile_busy       (stat_busy),
    .tile_ready      (stat_ready),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .bcast_stall     (bcast_stall),
    .bcast_abort     (bcast_abort),
    .bcast_cmd_valid (bcast_cmd_valid),
    .bcast_cmd_code  (bcast_cmd_code),
    .bcast_cmd_data  (bcast_cmd_data),
    .bcast_sel       (bcast_sel)
  );

  // status
  logic [NUM_SHIFTS-1:0]    tile_ready;
  logic [32*NUM_SHIFTS-1:0] tile_zeta;
  logic [NUM_SHIFTS-1:0]    tile_frozen;
  logic [NUM_SHIFTS-1:0]    tlast_error;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tile_ready <= '0;
    end else begin
      tile_ready <= stat_ready;
    end
  end

  // zeta and frozen are held after the ready pulse, so they need no stage
  assign tile_zeta = stat_zeta;
  assign tile_frozen = stat_frozen;

  mscg_status u_status (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .round_start  (round_start),
    .tile_ready   (tile_ready),
    .tile_zeta    (tile_zeta),
    .tile_frozen  (tile_frozen),
    .length_error (length_error),
    .bad_packet   (bad_packet),
    .aborted      (aborted),
    .tlast_error  (tlast_error),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .status_empty (status_empty)
  );

  // chunk length to the fabric side
  // the length is quasi-static. a toggle announces each change and the first value after a
  // core reset, and the fabric side loads the length once the toggle has crossed.
  logic                  chunk_toggle;
  logic                  chunk_started;
  logic                  chunk_toggle_fab;
  logic                  chunk_seen;
  logic                  chunk_loaded;
  logic [CHUNK_BITS-1:0] chunk_fab;
  logic                  chunk_one_fab;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      chunk_toggle <= 1'b0;
      chunk_started <= 1'b0;
    end else begin
      chunk_started <= 1'b1;
      if (chunk_update || !chunk_started) begin
        chunk_toggle <= ~chunk_toggle;
      end
    end
  end

  mscg_sync #(.WIDTH(1)) u_sync_chunk (
    .clk (fab_clk),
    .d   (chunk_toggle),
    .q   (chunk_toggle_fab)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      chunk_seen <= 1'b0;
      chunk_loaded <= 1'b0;
      chunk_fab <= CHUNK_BITS'(1);
      chunk_one_fab <= 1'b1;
    end else begin
      chunk_seen <= chunk_toggle_fab;
      chunk_loaded <= 1'b1;
      if (!chunk_loaded || chunk_toggle_fab != chunk_seen) begin
        chunk_fab <= chunk_length;
      end
      chunk_one_fab <= chunk_fab == CHUNK_BITS'(1);
    end
  end

  // shift slices
  logic [NUM_SHIFTS-1:0] pair_valid;
  logic [63:0]           pair_data [NUM_SHIFTS];
  logic [NUM_SHIFTS-1:0] vin_valid;
  logic [63:0]           vin_data [NUM_SHIFTS];
  logic [NUM_SHIFTS-1:0] vout_valid;
  logic [63:0]           vout_data [NUM_SHIFTS];
  logic [NUM_SHIFTS-1:0] update_valid;
  logic [63:0]           update_data [NUM_SHIFTS];

  // each slice has an inbound fifo, a pair channel register, the tile, a channel register on
  // the outbound path of the third tile row only, and an outbound fifo. tile n sits in column
  // n / 3 and row n % 3 under its fifo pair. the pair channel register is the pipeline stage
  // in the channel for the third row and a pad stage in the logic row for the first two, so
  // every tile sees its pair in the same cycle as the residual.
`define MSCG_SHIFT(n) \
  mscg_fifo_in u_fifo_in_``n ( \
    .core_clk         (core_clk), \
    .core_rst_n       (core_reset_n), \
    .scan_en          (scan_en), \
    .bcast_stall      (bcast_stall), \
    .bcast_abort      (bcast_abort), \
    .clear_request    (fifo_clear), \
    .read_request     (read_request), \
    .write_count      (in_write_count[POINTER_BITS*(n) +: POINTER_BITS]), \
    .core_clear       (in_clear[n]), \
    .pair_valid       (pair_valid[n]), \
    .pair_data        (pair_data[n]), \
    .tlast_error      (tlast_error[n]), \
    .fab_clk          (fab_clk), \
    .fab_rst_n        (fab_reset_n), \
    .core_reset_fab_n (core_reset_fab_n), \
    .chunk_length     (chunk_fab), \
    .chunk_one        (chunk_one_fab), \
    .fab_in_tdata     (fab_in_tdata[64*(n) +: 64]), \
    .fab_in_tvalid    (fab_in_tvalid[n]), \
    .fab_in_tlast     (fab_in_tlast[n]), \
    .fab_in_tready    (fab_in_tready[n]) \
  ); \
  mscg_channel #(.WIDTH(64)) u_pair_channel_``n ( \
    .core_clk    (core_clk), \
    .core_rst_n  (core_reset_n), \
    .scan_en     (scan_en), \
    .bcast_stall (bcast_stall), \
    .bcast_abort (bcast_abort), \
    .in_valid    (pair_valid[n]), \
    .in_data     (pair_data[n]), \
    .out_valid   (vin_valid[n]), \
    .out_data    (vin_data[n]) \
  ); \
  mscg_tile u_tile_``n ( \
    .core_clk        (core_clk), \
    .core_rst_n      (core_reset_n), \
    .bcast_valid     (bcast_valid), \
    .bcast_data      (bcast_data), \
    .bcast_stall     (bcast_stall), \
    .bcast_abort     (bcast_abort), \
    .bcast_cmd_valid (bcast_cmd_valid), \
    .bcast_cmd_code  (bcast_cmd_code), \
    .bcast_cmd_data  (bcast_cmd_data), \
    .bcast_sel       (bcast_sel[n]), \
    .vin_valid       (vin_valid[n]), \
    .vin_data        (vin_data[n]), \
    .vout_valid      (vout_valid[n]), \
    .vout_data       (vout_data[n]), \
    .stat_ready      (stat_ready[n]), \
    .stat_zeta       (stat_zeta[32*(n) +: 32]), \
    .stat_frozen     (stat_frozen[n]), \
    .stat_busy       (stat_busy[n]), \
    .scan_en         (scan_en), \
    .scan_in         (scan_in[TILE_SCAN_CHAINS*(n) +: TILE_SCAN_CHAINS]), \
    .scan_out        (scan_out[TILE_SCAN_CHAINS*(n) +: TILE_SCAN_CHAINS]) \
  ); \
  if ((n) % 3 == 2) begin : g_update_channel_``n \
    mscg_channel #(.WIDTH(64)) u_update_channel_``n ( \
      .core_clk    (core_clk), \
      .core_rst_n  (core_reset_n), \
      .scan_en     (scan_en), \
      .bcast_stall (bcast_stall), \
      .bcast_abort (bcast_abort), \
      .in_valid    (vout_valid[n]), \
      .in_data     (vout_data[n]), \
      .out_valid   (update_valid[n]), \
      .out_data    (update_data[n]) \
    ); \
  end else begin : g_update_direct_``n \
    assign update_valid[n] = vout_valid[n]; \
    assign update_data[n] = vout_data[n]; \
  end \
  mscg_fifo_out u_fifo_out_``n ( \
    .core_clk         (core_clk), \
    .core_rst_n       (core_reset_n), \
    .scan_en          (scan_en), \
    .bcast_stall      (bcast_stall), \
    .bcast_abort      (bcast_abort), \
    .clear_request    (fifo_clear), \
    .pair_valid       (update_valid[n]), \
    .pair_data        (update_data[n]), \
    .almost_full      (out_almost_full[n]), \
    .core_clear       (out_clear[n]), \
    .fab_clk          (fab_clk), \
    .fab_rst_n        (fab_reset_n), \
    .core_reset_fab_n (core_reset_fab_n), \
    .chunk_length     (chunk_fab), \
    .chunk_one        (chunk_one_fab), \
    .fab_out_tdata    (fab_out_tdata[64*(n) +: 64]), \
    .fab_out_tvalid   (fab_out_tvalid[n]), \
    .fab_out_tlast    (fab_out_tlast[n]), \
    .fab_out_tready   (fab_out_tready[n]) \
  );

  `MSCG_SHIFT(0)
  `MSCG_SHIFT(1)
  `MSCG_SHIFT(2)
  `MSCG_SHIFT(3)
  `MSCG_SHIFT(4)
  `MSCG_SHIFT(5)
  `MSCG_SHIFT(6)
  `MSCG_SHIFT(7)
  `MSCG_SHIFT(8)
  `MSCG_SHIFT(9)

  // sizes above ten shifts
  if (NUM_SHIFTS > 10) begin : g_shift_10
    `MSCG_SHIFT(10)
  end
  if (NUM_SHIFTS > 11) begin : g_shift_11
    `MSCG_SHIFT(11)
  end
  if (NUM_SHIFTS > 12) begin : g_shift_12
    `MSCG_SHIFT(12)
  end
  if (NUM_SHIFTS > 13) begin : g_shift_13
    `MSCG_SHIFT(13)
  end
  if (NUM_SHIFTS > 14) begin : g_shift_14
    `MSCG_SHIFT(14)
  end
  if (NUM_SHIFTS > 15) begin : g_shift_15
    `MSCG_SHIFT(15)
  end

`undef MSCG_SHIFT

  // the flow stitches the top's own chains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS-1:TILE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
