module mscg_ingress
  import mscg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [31:0]           ingress_data,
  input  logic                  ingress_valid,
  output logic                  ingress_ready,
  input  logic                  tiles_idle,
  input  logic                  status_empty,
  input  logic                  abort,
  output logic                  elem_valid,
  output logic [31:0]           elem_data,
  input  logic                  elem_take,
  output logic                  cmd_valid,
  output logic [3:0]            cmd_code,
  output logic [31:0]           cmd_data,
  output logic [NUM_SHIFTS-1:0] cmd_sel,
  output logic                  round_start,
  output logic [CHUNK_BITS-1:0] chunk_length,
  output logic                  chunk_update,
  output logic                  length_error,
  output logic                  bad_packet
);

  localparam int SKID_DEPTH = 4;
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  // port side
  logic                  handshake;
  logic                  header_handshake;
  logic                  payload_handshake;
  logic                  port_length_zero;
  logic                  port_length_one;
  logic                  port_type_residual;
  logic                  port_pending;
  logic                  port_last;
  logic                  port_residual;

  assign handshake = ingress_valid & ingress_ready;
  assign header_handshake = handshake & ~port_pending;
  assign payload_handshake = handshake & port_pending;
  assign port_length_zero = ingress_data[15:0] == 16'd0;
  assign port_length_one = ingress_data[15:0] == 16'd1;
  assign port_type_residual = ingress_data[31:28] == PKT_RESIDUAL;

  // packet counter
  // ingress_valid reaches the counter's enable, so the counter is kept in a module that is left
  // out of inferred clock gating. An inferred gate's enable cannot be met after the input delay.
  mscg_ingress_port u_port (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .header_handshake  (header_handshake),
    .payload_handshake (payload_handshake),
    .length            (ingress_data[15:0]),
    .length_zero       (port_length_zero),
    .length_one        (port_length_one),
    .type_residual     (port_type_residual),
    .abort             (abort),
    .port_pending      (port_pending),
    .port_last         (port_last),
    .port_residual     (port_residual)
  );

  // port register
  logic        word_valid;
  logic        word_header;
  logic        word_push;
  logic [31:0] word_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
      word_push <= 1'b0;
    end else begin
      word_valid <= handshake;
      word_header <= header_handshake;
      word_push <= payload_handshake & port_residual & ~abort;
    end
  end

  always_ff @(posedge core_clk) begin
    word_data <= ingress_data;
  end

  logic header_accept;
  logic payload_accept;

  assign header_accept = word_valid & word_header;
  assign payload_accept = word_valid & ~word_header;

  // header fields
  logic [3:0]            header_type;
  logic [SHIFT_BITS-1:0] header_shift;
  logic [CHUNK_BITS-1:0] header_length;

  assign header_type = word_data[31:28];
  assign header_shift = word_data[27:24];
  assign header_length = word_data[15:0];

  // header decode
  logic type_shift;
  logic type_chunk;
  logic type_init;
  logic type_scalars;
  logic type_residual;
  logic type_freeze;
  logic length_upper_zero;
  logic length_zero;
  logic length_one;
  logic length_two;
  logic length_six;
  logic shift_valid;

  assign type_shift = header_type == PKT_SHIFT;
  assign type_chunk = header_type == PKT_CHUNK;
  assign type_init = header_type == PKT_INIT;
  assign type_scalars = header_type == PKT_SCALARS;
  assign type_residual = header_type == PKT_RESIDUAL;
  assign type_freeze = header_type == PKT_FREEZE;
  assign length_upper_zero = header_length[CHUNK_BITS-1:3] == '0;
  assign length_zero = length_upper_zero & (header_length[2:0] == 3'd0);
  assign length_one = length_upper_zero & (header_length[2:0] == 3'd1);
  assign length_two = length_upper_zero & (header_length[2:0] == 3'd2);
  assign length_six = length_upper_zero & (header_length[2:0] == 3'd6);
  assign shift_valid = {1'b0, header_shift} < (SHIFT_BITS + 1)'(NUM_SHIFTS);

  logic good_shift;
  logic good_chunk;
  logic good_init;
  logic good_scalars;
  logic good_freeze;
  logic header_good;
  logic header_command;

  assign good_shift = type_shift & shift_valid & length_one;
  assign good_chunk = type_chunk & length_one;
  assign good_init = type_init & shift_valid & (length_zero | length_six);
  assign good_scalars = type_scalars & length_two;
  assign good_freeze = type_freeze & shift_valid & length_zero;
  assign header_good = good_shift | good_chunk | good_init | good_scalars | type_residual | good_freeze;
  assign header_command = good_init | good_freeze;

  logic [NUM_SHIFTS-1:0] header_sel;

  always_comb begin
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      header_sel[s] = header_shift == SHIFT_BITS'(s);
    end
  end

  // packet state
  logic                  payload_command;
  logic                  payload_chunk;
  logic [3:0]            next_code;
  logic [NUM_SHIFTS-1:0] packet_sel;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      payload_command <= 1'b0;
      payload_chunk <= 1'b0;
    end else if (header_accept) begin
      payload_command <= good_shift | good_init | good_scalars;
      payload_chunk <= good_chunk;
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_accept) begin
      packet_sel <= good_scalars ? '1 : header_sel;
      if (good_shift) begin
        next_code <= CMD_SIGMA;
      end else if (good_init) begin
        next_code <= CMD_ZETA;
      end else begin
        next_code <= CMD_ALPHA_K;
      end
    end else if (payload_accept) begin
      next_code <= next_code + 1'b1;
    end
  end

  // command words
  logic payload_word_command;

  assign payload_word_command = payload_accept & payload_command;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      round_start <= 1'b0;
    end else begin
      cmd_valid <= header_accept & header_command | payload_word_command;
      round_start <= payload_word_command & (next_code == CMD_BETA_K);
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_accept) begin
      cmd_code <= type_freeze ? CMD_FREEZE : CMD_INIT;
      cmd_sel <= header_sel;
    end else if (payload_word_command) begin
      cmd_code <= next_code;
      cmd_sel <= packet_sel;
      cmd_data <= word_data;
    end
  end

  // chunk length and error pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chunk_length <= CHUNK_BITS'(1);
      chunk_update <= 1'b0;
      length_error <= 1'b0;
      bad_packet <= 1'b0;
    end else begin
      if (payload_accept & payload_chunk) begin
        chunk_length <= {word_data[CHUNK_BITS-1:1], word_data[0] | (word_data[CHUNK_BITS-1:1] == '0)};
      end
      chunk_update <= payload_accept & payload_chunk;
      length_error <= header_accept & type_residual & (header_length != chunk_length);
      bad_packet <= header_accept & ~header_good;
    end
  end

  // skid buffer
  logic [31:0] skid_data [SKID_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  skid_count;
  logic [2:0]  skid_count_next;
  logic        skid_filled;
  logic        skid_push;

  assign skid_push = word_push;
  assign skid_count_next = skid_count + {2'b0, skid_push} - {2'b0, elem_take};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      skid_count <= 3'd0;
      skid_filled <= 1'b0;
    end else if (abort) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      skid_count <= 3'd0;
      skid_filled <= 1'b0;
    end else begin
      if (skid_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (elem_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      skid_count <= skid_count_next;
      skid_filled <= skid_count_next != 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_push) begin
      skid_data[write_pointer] <= word_data;
    end
  end

  assign elem_valid = skid_filled & ~abort;
  assign elem_data = skid_data[read_pointer];

  // settle guard
  // The spine and the status unit report a new command or element a few cycles late, so a
  // header waits until SETTLE_CYCLES + 1 quiet cycles have passed and the idle inputs are current.
  logic [1:0] settle;
  logic       activity;

  assign activity = handshake | word_valid | cmd_valid | skid_filled | elem_take | abort;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= SETTLE_CYCLES;
    end else if (activity) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 2'd0) begin
      settle <= settle - 1'b1;
    end
  end

  // ready for the next word
  // A word accepted now reaches the skid buffer two edges later, so the room check counts the
  // buffer, the port register and the word at the port. It ignores elem_take to keep the spine's
  // path out of the ready flop, and one element per cycle is still sustained with one entry in use.
  logic residual_live;
  logic room_after_handshake;
  logic room_without_handshake;
  logic block_idle;
  logic ready_next;

  assign residual_live = port_residual & ~abort;
  assign room_after_handshake = (skid_count <= 3'd1) | (skid_count == 3'd2) & ~word_push;
  assign room_without_handshake = (skid_count <= 3'd2) | (skid_count == 3'd3) & ~word_push;
  assign block_idle = (settle == 2'd0) & ~activity & tiles_idle & status_empty;

  always_comb begin
    if (header_handshake) begin
      ready_next = ~port_length_zero;
    end else if (payload_handshake) begin
      ready_next = ~port_last & (~residual_live | room_after_handshake);
    end else if (port_pending) begin
      ready_next = ~residual_live | room_without_handshake;
    end else begin
      ready_next = block_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= ready_next;
    end
  end

endmodule
