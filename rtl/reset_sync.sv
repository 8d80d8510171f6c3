// ============================================================
// reset_sync.sv  Asynchronous assert, synchronous release reset
// ============================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_sync
);

  logic first_stage;
  logic second_stage;

  // The two stages take the pin asynchronously. rst_sync rises at once and
  // falls on the second clk edge after the pin rises.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan drives the reset straight from the pin in test mode
  assign rst_sync = test_mode ? ~rst_n_async : second_stage;

endmodule
