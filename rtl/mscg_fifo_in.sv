module mscg_fifo_in
  import mscg_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    bcast_stall,
  input  logic                    bcast_abort,
  input  logic                    clear_request,
  input  logic                    read_request,
  output logic [FIFO_ADDR_BITS:0] write_count,
  output logic                    core_clear,
  output logic                    pair_valid,
  output logic [63:0]             pair_data,
  output logic                    tlast_error,
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,
  input  logic                    core_reset_fab_n,
  input  logic [CHUNK_BITS-1:0]   chunk_length,
  input  logic                    chunk_one,
  input  logic [63:0]             fab_in_tdata,
  input  logic                    fab_in_tvalid,
  input  logic                    fab_in_tlast,
  output logic                    fab_in_tready
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;
  localparam logic [POINTER_BITS-1:0] ROOM_LIMIT = POINTER_BITS'(FIFO_DEPTH - 4);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossings
  logic                    request;
  logic                    error_ack;
  logic                    fabric_request;
  logic                    fabric_core_clear;
  logic                    fabric_error_ack;
  logic                    fabric_ack;
  logic                    error_flag;
  logic                    core_ack;
  logic                    core_error;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] release_gray;
  logic [POINTER_BITS-1:0] release_gray_fab;

  mscg_sync #(.WIDTH(3)) u_sync_control_fab (
    .clk (fab_clk),
    .d   ({request, core_clear, error_ack}),
    .q   ({fabric_request, fabric_core_clear, fabric_error_ack})
  );

  mscg_sync #(.WIDTH(2)) u_sync_control_core (
    .clk (core_clk),
    .d   ({fabric_ack, error_flag}),
    .q   ({core_ack, core_error})
  );

  mscg_sync #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  mscg_sync #(.WIDTH(POINTER_BITS)) u_sync_release_pointer (
    .clk (fab_clk),
    .d   (release_gray),
    .q   (release_gray_fab)
  );

  // core side hold ranks
  logic stall_q;
  logic abort_q;
  logic load_q;
  logic clear_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall_q <= 1'b0;
      abort_q <= 1'b0;
      load_q <= 1'b1;
      clear_q <= 1'b0;
    end else begin
      stall_q <= bcast_stall;
      abort_q <= bcast_abort;
      load_q <= ~stall_q;
      clear_q <= abort_q;
    end
  end

  // every element register holds three cycles after the stall leaves the spine
  hold_latency: assert property (@(posedge core_clk) disable iff (!core_rst_n) load_q == !$past(bcast_stall, 2));

  // core side clear handshake
  // the request is raised only after the acknowledge of the previous handshake has fallen,
  // so a stale acknowledge can never release the core side early.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_clear <= 1'b1;
      request <= 1'b0;
    end else if (!core_clear) begin
      core_clear <= clear_request;
    end else if (!request) begin
      request <= ~core_ack;
    end else if (core_ack && !clear_request) begin
      core_clear <= 1'b0;
      request <= 1'b0;
    end
  end

  // read pipeline
  logic                      request_valid;
  logic [FIFO_ADDR_BITS-1:0] request_address;
  logic                      macro_valid;
  logic [FIFO_ADDR_BITS-1:0] macro_address;
  logic [FIFO_ADDR_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0]   release_count;
  logic                      read_enable;
  logic [FIFO_ADDR_BITS-1:0] read_address;
  logic [63:0]               read_data;
  logic                      data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clear) begin
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      pair_valid <= 1'b0;
      read_pointer <= '0;
      release_count <= '0;
    end else if (clear_q) begin
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else if (load_q) begin
      request_valid <= read_request;
      macro_valid <= request_valid;
      pair_valid <= macro_valid;
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (macro_valid) begin
        release_count <= release_count + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_q) begin
      request_address <= read_pointer;
      macro_address <= request_address;
    end
  end

  // a held edge reads the word on the macro output again, so the output still holds it when
  // the hold ends. its slot was not released, so the fabric side cannot have rewritten it.
  assign read_enable = load_q ? request_valid : macro_valid;
  assign read_address = load_q ? request_address : macro_address;

  mscg_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pair_data <= read_data;
  end

  // pointers seen by the other side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clear) begin
      release_gray <= '0;
      write_count <= '0;
    end else begin
      release_gray <= release_count ^ (release_count >> 1);
      write_count <= gray_to_binary(write_gray_core);
    end
  end

  // tlast error pulse
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_ack <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      error_ack <= core_error;
      tlast_error <= core_error & ~error_ack & ~core_clear;
    end
  end

  // fabric side clear handshake
  // the port closes when the core reset or the core side's clear flag has crossed its
  // synchronizer, and it opens again only after a full handshake. a settle state covers the
  // request falling a cycle before the core side's clear flag, since the two cross through
  // separate synchronizer flops.
  typedef enum logic [1:0] {
    FABRIC_PARKED,
    FABRIC_RUN,
    FABRIC_CLEAR,
    FABRIC_SETTLE
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;
  logic          core_hold;
  logic          fabric_run;
  logic          fabric_start;

  assign core_hold = ~core_reset_fab_n | fabric_core_clear;

  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      FABRIC_PARKED: begin
        if (fabric_request) begin
          fabric_state_next = FABRIC_CLEAR;
        end
      end
      FABRIC_RUN: begin
        if (fabric_request || core_hold) begin
          fabric_state_next = FABRIC_PARKED;
        end
      end
      FABRIC_CLEAR: begin
        if (!fabric_request && core_hold) begin
          fabric_state_next = FABRIC_SETTLE;
        end else if (!fabric_request) begin
          fabric_state_next = FABRIC_RUN;
        end
      end
      default: begin
        if (fabric_request) begin
          fabric_state_next = FABRIC_CLEAR;
        end else if (!core_hold) begin
          fabric_state_next = FABRIC_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fabric_state <= FABRIC_PARKED;
      fabric_ack <= 1'b0;
    end else begin
      fabric_state <= fabric_state_next;
      fabric_ack <= fabric_state_next == FABRIC_CLEAR;
    end
  end

  assign fabric_run = fabric_state == FABRIC_RUN;
  assign fabric_start = ~fabric_run & (fabric_state_next == FABRIC_RUN);

  // port registers
  logic                    in_valid_q;
  logic                    in_last_q;
  logic [63:0]             in_data_q;
  logic                    ready_q;
  logic                    accepted;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] release_count_fab;
  logic [POINTER_BITS-1:0] occupancy;

  always_ff @(posedge fab_clk) begin
    in_data_q <= fab_in_tdata;
    in_last_q <= fab_in_tlast;
  end

  // the ready flag allows for the word written now, the word captured now and the word that
  // the new ready admits, none of which the write pointer counts yet.
  assign occupancy = write_pointer - release_count_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      in_valid_q <= 1'b0;
      fab_in_tready <= 1'b0;
      ready_q <= 1'b0;
      release_count_fab <= '0;
    end else begin
      in_valid_q <= fab_in_tvalid;
      fab_in_tready <= (fabric_state_next == FABRIC_RUN) & (occupancy <= ROOM_LIMIT);
      ready_q <= fab_in_tready;
      release_count_fab <= gray_to_binary(release_gray_fab);
    end
  end

  assign accepted = in_valid_q & ready_q;

  // discard after a core reset alone
  // a packet is open after a word without the last flag is accepted, and also when a word is on
  // offer and not accepted as the port leaves RUN or while the core reset reaches the port, in
  // whatever state, since the fabric cannot withdraw it.
  logic run_exit;
  logic packet_open;
  logic discard;
  logic write_enable;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      run_exit <= 1'b0;
    end else begin
      run_exit <= fabric_run & (fabric_state_next != FABRIC_RUN);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (accepted) begin
        packet_open <= ~in_last_q;
      end else if ((run_exit || !core_reset_fab_n) && in_valid_q) begin
        packet_open <= 1'b1;
      end
      if (fabric_start) begin
        discard <= packet_open;
      end else if (accepted && in_last_q) begin
        discard <= 1'b0;
      end
    end
  end

  assign write_enable = accepted & fabric_run & ~discard;

  // write pointer
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fabric_run) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  mscg_regfile u_regfile (
    .write_clk     (fab_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[FIFO_ADDR_BITS-1:0]),
    .write_data    (in_data_q),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // tlast check against the chunk length taken at the chunk's first word
  logic                  chunk_start;
  logic [CHUNK_BITS-1:0] remaining;
  logic                  remaining_one;
  logic                  last_expected;
  logic [CHUNK_BITS-1:0] current_remaining;
  logic                  mismatch;

  assign last_expected = chunk_start ? chunk_one : remaining_one;
  assign current_remaining = chunk_start ? chunk_length : remaining;
  assign mismatch = write_enable & (in_last_q != last_expected);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fabric_run) begin
      chunk_start <= 1'b1;
    end else if (write_enable) begin
      chunk_start <= in_last_q | last_expected;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (write_enable) begin
      remaining <= current_remaining - 1'b1;
      remaining_one <= current_remaining == CHUNK_BITS'(2);
    end
  end

  // error flag handshake
  logic error_pending;
  logic error_raise;

  assign error_raise = ~error_flag & ~fabric_error_ack & (error_pending | mismatch);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fabric_run) begin
      error_pending <= 1'b0;
      error_flag <= 1'b0;
    end else begin
      error_pending <= (error_pending | mismatch) & ~error_raise;
      error_flag <= error_raise | (error_flag & ~fabric_error_ack);
    end
  end

endmodule
