module mscg_ingress_port
  import mscg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  header_handshake,
  input  logic                  payload_handshake,
  input  logic [CHUNK_BITS-1:0] length,
  input  logic                  length_zero,
  input  logic                  length_one,
  input  logic                  type_residual,
  input  logic                  abort,
  output logic                  port_pending,
  output logic                  port_last,
  output logic                  port_residual
);

  logic [CHUNK_BITS-1:0] port_remaining;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_pending <= 1'b0;
      port_last <= 1'b0;
      port_residual <= 1'b0;
    end else if (header_handshake) begin
      port_pending <= ~length_zero;
      port_last <= length_one;
      port_residual <= type_residual & ~abort;
    end else begin
      if (payload_handshake) begin
        port_pending <= ~port_last;
        port_last <= port_remaining == CHUNK_BITS'(2);
      end
      if (abort) begin
        port_residual <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_handshake) begin
      port_remaining <= length;
    end else if (payload_handshake) begin
      port_remaining <= port_remaining - 1'b1;
    end
  end

endmodule
