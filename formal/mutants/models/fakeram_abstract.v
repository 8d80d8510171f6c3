// ============================================================
// fakeram_abstract.v  SRAM models without contents, for proofs
// ============================================================

// Read data free in every cycle. Any behaviour of fakeram_formal is one of
// this model, so a proof with it holds for the stored contents too.
module fakeram_free (
  input              gclk,
  input              tick,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  input      [127:0] garbage,
  output reg [127:0] rd_out
);

  always @(posedge gclk)
    if (tick)
      rd_out <= garbage;

endmodule

// Gold and gate copies of one SRAM whose writes differ, as fakeram_overlay
// but without the words. Gold read data is free. The gate copy reads the
// same data only when both read one word that is not parted, and free data
// otherwise. The parted flags are shown for the invariants.
module fakeram_overlay_abstract (
  input              gclk,
  input              tick,
  input              initial_step,
  input              gold_ce,
  input              gold_we,
  input      [7:0]   gold_addr,
  input      [127:0] gold_wd,
  input              gate_ce,
  input              gate_we,
  input      [7:0]   gate_addr,
  input      [127:0] gate_wd,
  input      [127:0] garbage,
  output reg [127:0] gold_rd,
  output     [127:0] gate_rd,
  output     [255:0] parted
);

  reg [255:0] parted_state;
  reg [127:0] gate_read;

  (* anyseq *) wire [127:0] apart_word;

  assign gate_rd = initial_step ? gold_rd : gate_read;
  assign parted  = initial_step ? 256'd0 : parted_state;

  wire gold_write = tick && gold_ce && gold_we;
  wire gate_write = tick && gate_ce && gate_we;
  wire same_write = gold_write && gate_write && gold_addr == gate_addr && gold_wd == gate_wd;
  wire gold_alone = gold_write && !(gate_write && gold_addr == gate_addr);
  wire gold_reads = gold_ce && !gold_we;
  wire gate_reads = gate_ce && !gate_we;
  wire same_read  = gold_reads == gate_reads && (!gate_reads || (gold_addr == gate_addr && !parted[gate_addr]));

  reg [255:0] parted_next;

  always @* begin
    parted_next = parted;
    if (gold_alone)
      parted_next[gold_addr] = 1'b1;
    if (gate_write)
      parted_next[gate_addr] = !same_write;
  end

  always @(posedge gclk) begin
    parted_state <= parted_next;
    if (tick) begin
      gold_rd   <= garbage;
      gate_read <= same_read ? garbage : apart_word;
    end else if (initial_step) begin
      gate_read <= gold_rd;
    end
  end

endmodule
