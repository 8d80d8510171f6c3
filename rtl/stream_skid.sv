// ============================================================
// stream_skid.sv  Two-entry stream buffer with registered ready
// ============================================================

module stream_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_ready_reg;
  logic             out_valid_reg;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic             out_load;

  // The ready and valid ports are their registers gated by the reset. The
  // reset rises at once when the core reset pin falls (reset_sync), so both
  // ports are 0 from that moment, and stay 0 until reset_sync releases the
  // reset in step with clk; the registers clear synchronously meanwhile and
  // have the whole reset to settle. The registers are plain scan flops.
  assign in_ready  = in_ready_reg & ~rst;
  assign out_valid = out_valid_reg & ~rst;

  assign take     = in_valid & in_ready;
  assign give     = out_valid & out_ready;
  assign out_load = ~out_valid | give;

  // The spare entry fills only when the output register is held
  assign spare_valid_next = spare_valid ? ~give : (take & out_valid & ~give);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_reg <= 1'b0;
      spare_valid   <= 1'b0;
      in_ready_reg  <= 1'b0;
    end else begin
      if (out_load)
        out_valid_reg <= spare_valid | take;
      spare_valid  <= spare_valid_next;
      in_ready_reg <= accept & ~spare_valid_next;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (out_load)
      out_data <= spare_valid ? spare_data : in_data;
    if (take)
      spare_data <= in_data;
  end

endmodule
