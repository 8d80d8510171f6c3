// ============================================================
// boundary_fifo.sv  Four-entry exchange FIFO between two lanes
// ============================================================

module boundary_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [71:0]  push_data,
  input  logic         pop_pair,
  output logic [2:0]   count,
  output logic [287:0] entries,
  output logic         empty
);

  // Entries shift towards slot 0 on a pop, so the head pair is always in
  // slots 0 and 1.
  logic [2:0]  write_index;
  logic [3:0]  load;
  logic [71:0] slot0;
  logic [71:0] slot1;
  logic [71:0] slot2;
  logic [71:0] slot3;

  assign write_index = pop_pair ? count - 3'd2 : count;
  assign load        = push ? (4'b0001 << write_index[1:0]) : 4'b0000;
  assign entries     = {slot3, slot2, slot1, slot0};
  assign empty       = (count == 3'd0);

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst)
      count <= 3'd0;
    else
      count <= count + {2'd0, push} - {1'b0, pop_pair, 1'b0};
  end

  // ------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------

  // Each slot has its own clock gate, because an enable flop costs a mux
  // per bit in this library.
  logic slot0_clk;
  logic slot1_clk;
  logic slot2_clk;
  logic slot3_clk;

  clock_gate u_gate_slot0 (
    .clk       (clk),
    .enable    (load[0] | pop_pair),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  clock_gate u_gate_slot1 (
    .clk       (clk),
    .enable    (load[1] | pop_pair),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  clock_gate u_gate_slot2 (
    .clk       (clk),
    .enable    (load[2]),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (slot2_clk)
  );

  clock_gate u_gate_slot3 (
    .clk       (clk),
    .enable    (load[3]),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (slot3_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= load[0] ? push_data : slot2;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= load[1] ? push_data : slot3;
  end

  always_ff @(posedge slot2_clk) begin
    slot2 <= push_data;
  end

  always_ff @(posedge slot3_clk) begin
    slot3 <= push_data;
  end

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop_pair && count == 3'd4));
      assert (!(pop_pair && count < 3'd2));
    end
  end

endmodule
