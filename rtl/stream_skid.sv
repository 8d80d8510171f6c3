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

  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic             out_load;

  assign take     = in_valid & in_ready;
  assign give     = out_valid & out_ready;
  assign out_load = ~out_valid | give;

  // The spare entry fills only when the output register is held
  assign spare_valid_next = spare_valid ? ~give : (take & out_valid & ~give);

  // The ready and valid registers drive the stream ports, so they clear as
  // soon as the reset rises, which reset_sync does at once, and stay clear
  // until reset_sync releases it in step with clk. A reset that rises inside
  // their setup window then cannot leave a port metastable or live.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= spare_valid | take;
      in_ready <= accept & ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      spare_valid <= 1'b0;
    else
      spare_valid <= spare_valid_next;
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (out_load)
      out_data <= spare_valid ? spare_data : in_data;
    if (take)
      spare_data <= in_data;
  end

endmodule
