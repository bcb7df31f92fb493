module mscg_status
  import mscg_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     round_start,
  input  logic [NUM_SHIFTS-1:0]    tile_ready,
  input  logic [32*NUM_SHIFTS-1:0] tile_zeta,
  input  logic [NUM_SHIFTS-1:0]    tile_frozen,
  input  logic                     length_error,
  input  logic                     bad_packet,
  input  logic                     aborted,
  input  logic [NUM_SHIFTS-1:0]    tlast_error,
  output logic [31:0]              status_data,
  output logic                     status_valid,
  input  logic                     status_ready,
  output logic                     status_empty
);

  logic [31:0]           zeta_store [NUM_SHIFTS];
  logic [NUM_SHIFTS-1:0] frozen_store;
  logic [NUM_SHIFTS-1:0] reported;
  logic                  round_active;
  logic                  second_word;
  logic [NUM_SHIFTS-1:0] current;
  logic [SHIFT_BITS-1:0] current_index;

  logic [NUM_SHIFTS-1:0] tlast_flag;
  logic                  length_flag;
  logic                  abort_flag;
  logic                  bad_flag;
  logic                  length_round;
  logic                  abort_round;
  logic                  bad_round;

  // zeta collection
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (tile_ready[s]) begin
        zeta_store[s] <= tile_zeta[32*s +: 32];
        frozen_store[s] <= tile_frozen[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reported <= '0;
    end else if (round_active) begin
      reported <= reported | tile_ready;
    end else begin
      reported <= '0;
    end
  end

  // head of the round
  logic                  output_free;
  logic                  head_reported;
  logic                  head_frozen;
  logic                  head_tlast;
  logic [31:0]           head_zeta;
  logic                  load;
  logic                  load_first;
  logic                  load_second;
  logic                  first_shift;
  logic                  last_shift;

  assign head_reported = |(current & reported);
  assign head_frozen = |(current & frozen_store);
  assign head_tlast = |(current & tlast_flag);
  assign load = round_active & output_free & head_reported;
  assign load_first = load & ~second_word;
  assign load_second = load & second_word;
  assign first_shift = current[0];
  assign last_shift = current[NUM_SHIFTS-1];

  always_comb begin
    head_zeta = '0;
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      head_zeta = head_zeta | (zeta_store[s] & {32{current[s]}});
    end
  end

  // status word 0
  logic [7:0]  flags;
  logic [31:0] header_word;

  always_comb begin
    flags = '0;
    flags[FLAG_FROZEN] = head_frozen;
    flags[FLAG_TLAST_ERROR] = head_tlast;
    flags[FLAG_LENGTH_ERROR] = first_shift ? length_flag : length_round;
    flags[FLAG_ABORTED] = first_shift ? abort_flag : abort_round;
    flags[FLAG_BAD_PACKET] = first_shift ? bad_flag : bad_round;
  end

  assign header_word = {PKT_STATUS, current_index, 16'b0, flags};

  // round sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      round_active <= 1'b0;
      second_word <= 1'b0;
      current <= NUM_SHIFTS'(1);
      current_index <= '0;
    end else begin
      if (round_start) begin
        round_active <= 1'b1;
      end else if (load_second & last_shift) begin
        round_active <= 1'b0;
      end
      if (load) begin
        second_word <= ~second_word;
      end
      if (load_second) begin
        current <= {current[NUM_SHIFTS-2:0], current[NUM_SHIFTS-1]};
        current_index <= last_shift ? '0 : current_index + 1'b1;
      end
    end
  end

  // sticky flags
  // The global flags are copied for the whole round when shift 0 is loaded, so every packet of a
  // round carries the same global flags and later events go to the next round.
  logic snapshot;

  assign snapshot = load_first & first_shift;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tlast_flag <= '0;
      length_flag <= 1'b0;
      abort_flag <= 1'b0;
      bad_flag <= 1'b0;
      length_round <= 1'b0;
      abort_round <= 1'b0;
      bad_round <= 1'b0;
    end else begin
      tlast_flag <= tlast_error | (tlast_flag & ~(current & {NUM_SHIFTS{load_first}}));
      length_flag <= length_error | (length_flag & ~snapshot);
      abort_flag <= aborted | (abort_flag & ~snapshot);
      bad_flag <= bad_packet | (bad_flag & ~snapshot);
      if (snapshot) begin
        length_round <= length_flag;
        abort_round <= abort_flag;
        bad_round <= bad_flag;
      end
    end
  end

  // status port
  // status_ready reaches only the registers of the port module, which is left out of inferred
  // clock gating. An inferred gate's enable cannot be met after the input delay.
  logic [31:0] load_data;
  logic        valid_next;

  assign load_data = second_word ? head_zeta : header_word;

  mscg_status_port u_port (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .load         (load),
    .load_data    (load_data),
    .output_free  (output_free),
    .valid_next   (valid_next),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_empty <= 1'b1;
    end else begin
      status_empty <= ~(round_start | round_active & ~(load_second & last_shift)) & ~valid_next;
    end
  end

endmodule
