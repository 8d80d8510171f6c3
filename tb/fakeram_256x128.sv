// ============================================================
// fakeram_256x128.sv  Single-port SRAM model with garbage reads
// ============================================================
`timescale 1ns/1ps

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // rd_out is only meaningful in the cycle after a read. Every other cycle
  // gets fresh random bits so that a late capture of read data fails.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
  end

endmodule
