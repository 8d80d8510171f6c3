// ============================================================
// line_buffer.v  Invariants: lane 2 never uses a parted state word
// ============================================================

// The base and lane invariants are taken from exchange.v, with
// ASSUME_BASE and ASSUME_LANES, where runs of mutant 99 prove them.
`include "exchange.v"

module lemma_line_buffer (
  input [0:0]   miter__reset_released,
  input [255:0] miter__overlay_parted,
  input [0:0]   gold__u_pass_sequencer__running,
  input [0:0]   gold__u_pass_sequencer__pass_start,
  input [9:0]   gold__u_pass_sequencer__col_last,
  input [11:0]  gold__u_pass_sequencer__row_last,
  input [7:0]   gold__u_pass_sequencer__group_last,
  input [181:0] gold__u_config_crossing__config_core,
  input [181:0] gold__u_config_crossing__holding,
  input [1:0]   gold__u_config_crossing__owned_state,
  input [0:0]   gold__u_config_crossing__request_hclk,
  input [0:0]   gold__u_config_crossing__u_sync_request__first_stage,
  input [0:0]   gold__u_config_crossing__u_sync_request__second_stage,
  input [0:0]   gold__u_config_crossing__frame_start_core,
  input [9:0]   gold__u_lane2__take_col,
  input [11:0]  gold__u_lane2__take_row,
  input [0:0]   gold__u_lane2__front_done,
  input [0:0]   gold__u_lane2__input_valid,
  input [0:0]   gold__u_lane2__window_valid,
  input [0:0]   gold__u_lane2__delta_valid,
  input [0:0]   gold__u_lane2__weight_valid,
  input [0:0]   gold__u_lane2__cost_valid,
  input [0:0]   gold__u_lane2__pick_valid,
  input [0:0]   gold__u_lane2__best_valid,
  input [0:0]   gold__u_lane2__result_valid,
  input [0:0]   gold__u_lane2__level_valid,
  input [0:0]   gold__u_lane2__blend_valid,
  input [2:0]   gold__u_lane2__u_line_buffer__group_phase,
  input [7:0]   gold__u_lane2__u_line_buffer__state_read_address,
  input [7:0]   gold__u_lane2__u_line_buffer__state_write_address,
  input [0:0]   gold__u_lane2__u_line_buffer__even_pending,
  input [125:0] gold__u_lane2__u_line_buffer__even_word,
  input [125:0] gate__u_lane2__u_line_buffer__even_word,
  input [127:0] gold__u_lane2__u_line_buffer__even_data,
  input [127:0] gate__u_lane2__u_line_buffer__even_data,
  input [359:0] gold__u_lane2__window_upper,
  input [359:0] gate__u_lane2__window_upper,
  input [29:0]  gold__u_lane2__delta_luma,
  input [29:0]  gate__u_lane2__delta_luma,
  input [29:0]  gold__u_lane2__delta_blue,
  input [29:0]  gate__u_lane2__delta_blue,
  input [29:0]  gold__u_lane2__delta_red,
  input [29:0]  gate__u_lane2__delta_red,
  input [44:0]  gold__u_lane2__delta_base,
  input [44:0]  gate__u_lane2__delta_base,
  input [83:0]  gold__u_lane2__delta_tag,
  input [83:0]  gate__u_lane2__delta_tag,
  input [101:0] gold__u_lane2__weight_pair,
  input [101:0] gate__u_lane2__weight_pair,
  input [83:0]  gold__u_lane2__weight_tag,
  input [83:0]  gate__u_lane2__weight_tag,
  input [125:0] gold__u_lane2__cost_upper,
  input [125:0] gate__u_lane2__cost_upper,
  input [41:0]  gold__u_lane2__pick_low,
  input [41:0]  gate__u_lane2__pick_low,
  input [41:0]  gold__u_lane2__pick_high,
  input [41:0]  gate__u_lane2__pick_high
);

  wire released = miter__reset_released;
  wire running  = gold__u_pass_sequencer__running;
  wire active   = released && running && !gold__u_pass_sequencer__pass_start;

  // ------------------------------------------------------------
  // Geometry
  // ------------------------------------------------------------

  function legal(input [181:0] words);
    legal = words[41:32] >= 10'd48 && words[41:32] <= 10'd960 && words[41:32] % 10'd12 == 10'd0 &&
            words[53:42] != 12'd0;
  endfunction

  wire [15:0] width     = {6'd0, gold__u_pass_sequencer__col_last} + 16'd1;
  wire [15:0] rows      = {4'd0, gold__u_pass_sequencer__row_last} + 16'd1;
  wire [15:0] last_col  = {6'd0, gold__u_pass_sequencer__col_last};
  wire [15:0] last_word = {8'd0, gold__u_pass_sequencer__group_last};

  always @* if (released) begin
    assert (legal(gold__u_config_crossing__holding) ||
            (gold__u_config_crossing__owned_state == 2'd0 && !gold__u_config_crossing__request_hclk &&
             !gold__u_config_crossing__u_sync_request__first_stage &&
             !gold__u_config_crossing__u_sync_request__second_stage));
    assert (!gold__u_config_crossing__frame_start_core || legal(gold__u_config_crossing__config_core));
    assert (!running || (width % 16'd12 == 16'd0 && last_word == width / 16'd6 - 16'd1));
  end

  // ------------------------------------------------------------
  // Tick position
  // ------------------------------------------------------------

  // Pixel (row, col) of the next tick: the one in the input register, or
  // the next to be taken when the register is empty
  wire [15:0] take_col = {6'd0, gold__u_lane2__take_col};
  wire [15:0] take_row = {4'd0, gold__u_lane2__take_row};
  wire        loaded   = gold__u_lane2__input_valid;
  wire [15:0] row      = (loaded && take_col == 16'd0) ? take_row - 16'd1 : take_row;
  wire [15:0] col      = !loaded ? take_col : (take_col == 16'd0 ? last_col : take_col - 16'd1);

  wire [9:0] valid = {gold__u_lane2__blend_valid, gold__u_lane2__level_valid, gold__u_lane2__result_valid,
                      gold__u_lane2__best_valid, gold__u_lane2__pick_valid, gold__u_lane2__cost_valid,
                      gold__u_lane2__weight_valid, gold__u_lane2__delta_valid, gold__u_lane2__window_valid,
                      gold__u_lane2__input_valid};

  // Every advance before the last pixel takes one, so the valid stages
  // are the first T of the pipeline, T pixels taken. After the last pixel
  // the pipeline drains from the front.
  genvar j;
  for (j = 0; j < 10; j = j + 1) begin : g_valid
    always @* if (active && !gold__u_lane2__front_done)
      assert (valid[j] == (take_row != 16'd0 || take_col > j));
    if (j < 9) begin : g_drain
      always @* if (active && gold__u_lane2__front_done && valid[j])
        assert (valid[j + 1]);
    end
  end

  // ------------------------------------------------------------
  // Slot schedule
  // ------------------------------------------------------------

  wire [15:0] group     = col / 16'd6;
  wire [15:0] groups_up = (col + 16'd5) / 16'd6;

  always @* if (active) begin
    assert ({13'd0, gold__u_lane2__u_line_buffer__group_phase} == col % 16'd6);
    assert ({8'd0, gold__u_lane2__u_line_buffer__state_read_address} ==
            (group == last_word ? 16'd0 : group + 16'd1));
    assert ({8'd0, gold__u_lane2__u_line_buffer__state_write_address} ==
            (groups_up <= 16'd1 ? last_word - 16'd1 + groups_up : groups_up - 16'd2));
    assert (!gold__u_lane2__u_line_buffer__even_pending || (col % 16'd6 == 16'd1 && row < rows));
  end

  // ------------------------------------------------------------
  // Parted words
  // ------------------------------------------------------------

  // The mutant writes word G on the bubble at column 3 of row 0, and every
  // word of the last row. Row 0 rewrites word a < G at column 6a + 9 and
  // row 1 rewrites word G at column 3, both in step with the unmutated copy.
  genvar a;
  for (a = 0; a < 256; a = a + 1) begin : g_parted
    wire unused = a > last_word || row >= rows || rows == 16'd1;
    wire first  = row == 16'd0;
    wire kept   = a == last_word ? (first || (row == 16'd1 && col <= 16'd3)) :
                  ((first && col <= 16'd6 * a + 16'd9) || (row == rows - 16'd1 && col >= 16'd6 * a + 16'd10));
    always @* if (active && miter__overlay_parted[a])
      assert (unused || kept);
  end

  // ------------------------------------------------------------
  // Even word and read data
  // ------------------------------------------------------------

  // The copies may hold different even words only where the window does
  // not use them: in row 0 up to the read of word 0 at column 6G, and in
  // the last row after it
  function free(input [15:0] at_col, input pending);
    free = rows == 16'd1 || row >= rows ||
           (row == 16'd0 && (at_col <= 16'd6 * last_word || (at_col == 16'd6 * last_word + 16'd1 && pending))) ||
           (row == rows - 16'd1 && (at_col >= 16'd6 * last_word + 16'd2 ||
                                    (at_col == 16'd6 * last_word + 16'd1 && !pending)));
  endfunction

  wire pending = gold__u_lane2__u_line_buffer__even_pending;

  always @* if (active) begin
    assert (gold__u_lane2__u_line_buffer__even_word == gate__u_lane2__u_line_buffer__even_word ||
            free(col, pending));
    assert (!pending || gold__u_lane2__u_line_buffer__even_data == gate__u_lane2__u_line_buffer__even_data ||
            (free(col, 1'b0) && free(col + 16'd1, 1'b0)));
  end

  // ------------------------------------------------------------
  // Stage data
  // ------------------------------------------------------------

  // Bubbles may carry different upper candidates up to the pick stage,
  // whose bubbles leave the best stage as a far candidate
  always @* begin
    assert (!gold__u_lane2__window_valid || gold__u_lane2__window_upper[359:72] == gate__u_lane2__window_upper[359:72]);
    assert (!gold__u_lane2__delta_valid || (gold__u_lane2__delta_luma == gate__u_lane2__delta_luma &&
                                            gold__u_lane2__delta_blue == gate__u_lane2__delta_blue &&
                                            gold__u_lane2__delta_red == gate__u_lane2__delta_red &&
                                            gold__u_lane2__delta_base == gate__u_lane2__delta_base &&
                                            gold__u_lane2__delta_tag == gate__u_lane2__delta_tag));
    assert (!gold__u_lane2__weight_valid || (gold__u_lane2__weight_pair == gate__u_lane2__weight_pair &&
                                             gold__u_lane2__weight_tag == gate__u_lane2__weight_tag));
    assert (!gold__u_lane2__cost_valid || gold__u_lane2__cost_upper == gate__u_lane2__cost_upper);
    assert (!gold__u_lane2__pick_valid || (gold__u_lane2__pick_low == gate__u_lane2__pick_low &&
                                           gold__u_lane2__pick_high == gate__u_lane2__pick_high));
  end

endmodule
