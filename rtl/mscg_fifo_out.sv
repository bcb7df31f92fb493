module mscg_fifo_out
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
  input  logic                  fab_out_tready
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_LIMIT = POINTER_BITS'(FIFO_DEPTH - STALL_FREE_ENTRIES);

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
  logic                    fabric_request;
  logic                    fabric_core_clear;
  logic                    fabric_ack;
  logic                    core_ack;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_fab;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_core;

  mscg_sync #(.WIDTH(2)) u_sync_control_fab (
    .clk (fab_clk),
    .d   ({request, core_clear}),
    .q   ({fabric_request, fabric_core_clear})
  );

  mscg_sync #(.WIDTH(1)) u_sync_ack (
    .clk (core_clk),
    .d   (fabric_ack),
    .q   (core_ack)
  );

  mscg_sync #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk (fab_clk),
    .d   (write_gray),
    .q   (write_gray_fab)
  );

  mscg_sync #(.WIDTH(POINTER_BITS)) u_sync_read_pointer (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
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

  // write pipeline
  // a held edge masks the write and keeps the pointer, so the word is written once on release.
  logic                    write_valid;
  logic [63:0]             write_data;
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] occupancy;
  logic                    data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clear || clear_q) begin
      write_valid <= 1'b0;
    end else if (load_q) begin
      write_valid <= pair_valid;
    end
  end

  mscg_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= pair_data;
  end

  assign write_enable = write_valid & load_q & ~clear_q & ~core_clear;

  // the pointers restart from the clear flag alone, one core_clk cycle after a core reset sets
  // it, so the core reset and the clear flag reach the fabric side through their synchronizers
  // before the reset pointer does, and the fabric side has left RUN when it sees the pointer fall.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      write_gray <= write_pointer ^ (write_pointer >> 1);
      read_count <= gray_to_binary(read_gray_core);
    end
  end

  // stall request, fewer than STALL_FREE_ENTRIES free
  assign occupancy = write_pointer - read_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clear) begin
      almost_full <= 1'b0;
    end else begin
      almost_full <= occupancy > FULL_LIMIT;
    end
  end

  // fabric side states
  // a core reset or clear first drains the port, then the fabric side parks cleared until the
  // handshake. a settle state covers the request falling a cycle before the core side's clear
  // flag, since the two cross through separate synchronizer flops.
  typedef enum logic [2:0] {
    FABRIC_PARKED,
    FABRIC_RUN,
    FABRIC_DRAIN,
    FABRIC_CLEAR,
    FABRIC_SETTLE
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;
  logic          core_hold;
  logic          handshake;
  logic          port_free;
  logic          packet_open;
  logic          open_now;
  logic          running;

  assign core_hold = ~core_reset_fab_n | fabric_core_clear;
  assign handshake = fab_out_tvalid & fab_out_tready;
  assign port_free = ~fab_out_tvalid | handshake;
  assign open_now = handshake ? ~fab_out_tlast : packet_open;
  assign running = fabric_state == FABRIC_RUN;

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
          fabric_state_next = FABRIC_DRAIN;
        end
      end
      FABRIC_DRAIN: begin
        if (port_free && !open_now) begin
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

  // read issue
  // the macro output is a storage stage, because it holds its word while no read is issued.
  // a read is issued only when the word on the macro output is sure to move on, which it always
  // does while the skid register is empty, so the port ready never reaches the macro pins.
  logic                    macro_valid;
  logic                    macro_last;
  logic [63:0]             read_data;
  logic                    skid_valid;
  logic [63:0]             skid_data;
  logic                    skid_last;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_count;
  logic                    read_issue;

  assign read_issue = running & (write_count != read_pointer) & ~(macro_valid & skid_valid);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !running) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= gray_to_binary(write_gray_fab);
    end
  end

  mscg_regfile u_regfile (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[FIFO_ADDR_BITS-1:0]),
    .write_data    (write_data),
    .read_clk      (fab_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[FIFO_ADDR_BITS-1:0]),
    .read_data     (read_data)
  );

  // tlast on the last word of each chunk, counted at the read
  logic                  chunk_start;
  logic [CHUNK_BITS-1:0] remaining;
  logic                  remaining_one;
  logic                  last_tag;
  logic [CHUNK_BITS-1:0] current_remaining;

  assign last_tag = chunk_start ? chunk_one : remaining_one;
  assign current_remaining = chunk_start ? chunk_length : remaining;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !running) begin
      chunk_start <= 1'b1;
    end else if (read_issue) begin
      chunk_start <= last_tag;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (read_issue) begin
      remaining <= current_remaining - 1'b1;
      remaining_one <= current_remaining == CHUNK_BITS'(2);
    end
  end

  // The port register reloads the last flag while the port is free, so the flag is reset and
  // fab_out_tlast is never unknown.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      macro_last <= 1'b0;
    end else if (read_issue) begin
      macro_last <= last_tag;
    end
  end

  // macro output and skid register
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !running) begin
      macro_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      macro_valid <= read_issue | (macro_valid & skid_valid & ~port_free);
      if (skid_valid) begin
        skid_valid <= ~port_free | macro_valid;
      end else begin
        skid_valid <= ~port_free & macro_valid;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!skid_valid || port_free) begin
      skid_data <= read_data;
      skid_last <= macro_last;
    end
  end

  // port register
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_out_tvalid <= 1'b0;
    end else if (port_free) begin
      case (fabric_state)
        FABRIC_RUN: fab_out_tvalid <= skid_valid | macro_valid;
        FABRIC_DRAIN: fab_out_tvalid <= open_now;
        default: fab_out_tvalid <= 1'b0;
      endcase
    end
  end

  // after a core reset the word on offer is completed, then a void word with tlast closes an
  // open packet before the fabric side clears.
  always_ff @(posedge fab_clk) begin
    if (port_free) begin
      if (fabric_state == FABRIC_DRAIN) begin
        fab_out_tdata <= '0;
        fab_out_tlast <= 1'b1;
      end else if (skid_valid) begin
        fab_out_tdata <= skid_data;
        fab_out_tlast <= skid_last;
      end else begin
        fab_out_tdata <= read_data;
        fab_out_tlast <= macro_last;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || fabric_state == FABRIC_PARKED) begin
      packet_open <= 1'b0;
    end else if (handshake) begin
      packet_open <= ~fab_out_tlast;
    end
  end

endmodule
