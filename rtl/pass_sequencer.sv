// ============================================================
// pass_sequencer.sv  Pass count, geometry and frame status
// ============================================================

module pass_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic [9:0]  strip_width,
  input  logic [11:0] row_count,
  input  logic [3:0]  lane_done,
  input  logic [5:0]  exchange_empty,
  input  logic [3:0]  lane_framing_error,
  output logic        pass_start,
  output logic        first_pass,
  output logic        last_pass,
  output logic [9:0]  col_last,
  output logic [9:0]  col_next_to_last,
  output logic [11:0] row_last,
  output logic [7:0]  group_last,
  output logic [7:0]  guide_word_last,
  output logic        frame_busy,
  output logic        exchange_error,
  output logic        framing_error
);

  // ------------------------------------------------------------
  // Geometry
  // ------------------------------------------------------------

  // Half the width is a multiple of 3, so multiplying by 171, the inverse
  // of 3 modulo 512, divides it exactly. This gives W / 6 without a divider.
  logic [8:0] group_count;

  assign group_count = 9'(strip_width[9:1] * 9'd171);

  always_ff @(posedge clk) begin
    if (rst) begin
      col_last         <= '0;
      col_next_to_last <= '0;
      row_last         <= '0;
      group_last       <= '0;
      guide_word_last  <= '0;
    end else if (frame_start) begin
      col_last         <= strip_width - 10'd1;
      col_next_to_last <= strip_width - 10'd2;
      row_last         <= row_count - 12'd1;
      group_last       <= 8'(group_count - 9'd1);
      guide_word_last  <= strip_width[9:2] - 8'd1;
    end
  end

  // ------------------------------------------------------------
  // Passes
  // ------------------------------------------------------------

  logic [2:0] pass_number;
  logic       running;
  logic       pass_end;

  // Lane done flags still show the finished pass in the pass_start cycle
  assign pass_end = running & ~pass_start & (&lane_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_number    <= 3'd0;
      running        <= 1'b0;
      pass_start     <= 1'b0;
      first_pass     <= 1'b0;
      last_pass      <= 1'b0;
      frame_busy     <= 1'b0;
      exchange_error <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      pass_start     <= 1'b0;
      exchange_error <= 1'b0;
      framing_error  <= |lane_framing_error;

      if (frame_start) begin
        pass_number <= 3'd1;
        running     <= 1'b1;
        pass_start  <= 1'b1;
        first_pass  <= 1'b1;
        last_pass   <= 1'b0;
        frame_busy  <= 1'b1;
      end else if (pass_end) begin
        exchange_error <= ~&exchange_empty;
        if (last_pass) begin
          running    <= 1'b0;
          frame_busy <= 1'b0;
        end else begin
          pass_number <= pass_number + 3'd1;
          pass_start  <= 1'b1;
          first_pass  <= 1'b0;
          last_pass   <= (pass_number == 3'd5);
        end
      end
    end
  end

  // Exchange FIFOs empty at every pass end
  always_ff @(posedge clk) begin
    if (!rst && pass_end)
      assert (&exchange_empty);
  end

endmodule
