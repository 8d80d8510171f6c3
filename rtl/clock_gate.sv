// ============================================================
// clock_gate.sv  Integrated clock gate, open during reset
// ============================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that every gated register sees its reset edge.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
