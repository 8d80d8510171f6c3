// ============================================================
// fakeram_formal.v  SRAM model for the global-clock miter
// ============================================================

// Same behaviour as tb/fakeram_256x128.sv, with the random read data of
// idle and write cycles taken from a free input
module fakeram_formal (
  input              gclk,
  input              tick,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  input      [127:0] garbage,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  always @(posedge gclk) begin
    if (tick && ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (tick)
      rd_out <= (ce_in && !we_in) ? memory[addr_in] : garbage;
  end

endmodule

// Cleared at the start, for searches
module fakeram_formal_cleared (
  input              gclk,
  input              tick,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  input      [127:0] garbage,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  integer index;
  initial
    for (index = 0; index < 256; index = index + 1)
      memory[index] = 128'd0;

  always @(posedge gclk) begin
    if (tick && ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (tick)
      rd_out <= (ce_in && !we_in) ? memory[addr_in] : garbage;
  end

endmodule

// Gold and gate copies of one SRAM whose writes differ. The gate copy is
// held as the gold contents plus the words where it parts from them, so
// both copies start from the same contents, whatever they are.
module fakeram_overlay (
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
  output     [127:0] gate_rd
);

  reg [127:0] memory [0:255];
  reg [127:0] apart [0:255];
  reg [255:0] parted;
  reg [127:0] gate_read;

  // Read registers start equal too
  assign gate_rd = initial_step ? gold_rd : gate_read;

  wire [255:0] parted_now = initial_step ? 256'd0 : parted;
  wire         gold_write = tick && gold_ce && gold_we;
  wire         gate_write = tick && gate_ce && gate_we;
  wire         same_write = gold_write && gate_write && gold_addr == gate_addr && gold_wd == gate_wd;
  wire         gold_alone = gold_write && !(gate_write && gold_addr == gate_addr);

  wire [127:0] gate_at_gold = parted_now[gold_addr] ? apart[gold_addr] : memory[gold_addr];
  wire [127:0] gate_at_gate = parted_now[gate_addr] ? apart[gate_addr] : memory[gate_addr];

  reg [255:0] parted_next;

  always @* begin
    parted_next = parted_now;
    if (gold_alone)
      parted_next[gold_addr] = 1'b1;
    if (gate_write)
      parted_next[gate_addr] = !same_write;
  end

  always @(posedge gclk) begin
    parted <= parted_next;
    if (gold_alone)
      apart[gold_addr] <= gate_at_gold;
    if (gate_write)
      apart[gate_addr] <= gate_wd;
    if (gold_write)
      memory[gold_addr] <= gold_wd;
    if (tick) begin
      gold_rd <= (gold_ce && !gold_we) ? memory[gold_addr] : garbage;
      gate_read <= (gate_ce && !gate_we) ? gate_at_gate : garbage;
    end else if (initial_step) begin
      gate_read <= gold_rd;
    end
  end

endmodule
