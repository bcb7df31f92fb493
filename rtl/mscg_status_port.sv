module mscg_status_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        load,
  input  logic [31:0] load_data,
  output logic        output_free,
  output logic        valid_next,
  output logic [31:0] status_data,
  output logic        status_valid,
  input  logic        status_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        output_open;

  assign output_open = ~status_valid | status_ready;
  assign output_free = ~skid_valid;
  assign valid_next = skid_valid | load | status_valid & ~status_ready;

  // skid register
  // A word is loaded only while the skid register is empty. It stays in the skid register
  // when the port holds the output register, and moves up at the next handshake.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~status_ready;
    end else begin
      skid_valid <= load & ~output_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      skid_data <= load_data;
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_open & (skid_valid | load)) begin
      status_data <= skid_valid ? skid_data : load_data;
    end
  end

endmodule
