// ============================================================
// depth_lane.sv  One lane: window, costs, recursion, confidence
// ============================================================

module depth_lane #(
  parameter int UPPER_CANDIDATES = 3,
  parameter bit HAS_LEFT         = 1'b1,
  parameter bit HAS_RIGHT        = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Frame configuration
  input  logic [3:0]   luma_weight,
  input  logic [3:0]   chroma_weight,
  input  logic [7:0]   step_axial,
  input  logic [7:0]   step_diagonal,
  input  logic [7:0]   step_knight,
  input  logic [127:0] confidence_points,

  // Pass control
  input  logic         pass_start,
  input  logic         first_pass,
  input  logic         last_pass,
  input  logic [9:0]   col_last,
  input  logic [9:0]   col_next_to_last,
  input  logic [11:0]  row_last,
  input  logic [7:0]   group_last,
  input  logic [7:0]   guide_word_last,
  output logic         pass_done,
  output logic         framing_error,

  // Input stream
  input  logic [79:0]  s_tdata,
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic         s_tlast,
  input  logic         s_tuser,

  // Output stream
  output logic [47:0]  m_tdata,
  output logic         m_tvalid,
  input  logic         m_tready,
  output logic         m_tlast,
  output logic         m_tuser,

  // Exchange FIFOs filled by the neighbours
  input  logic [2:0]   left_count,
  input  logic [287:0] left_entries,
  output logic         left_pop,
  input  logic [2:0]   right_count,
  input  logic [287:0] right_entries,
  output logic         right_pop,

  // Exchange pushes to the neighbours
  output logic         east_valid,
  output logic [71:0]  east_data,
  output logic         west_valid,
  output logic [71:0]  west_data
);

  // ------------------------------------------------------------
  // Word layout
  // ------------------------------------------------------------

  // state: [13:0] distance, [25:14] label, [41:26] depth
  // pixel: [41:0] state, [71:42] guide (Y, Cb, Cr from bit 42 up)
  localparam int REACH = (UPPER_CANDIDATES - 1) / 2;

  localparam logic [13:0] FAR_DISTANCE  = 14'h3FFF;
  localparam logic [41:0] MISSING_STATE = {28'd0, FAR_DISTANCE};
  localparam logic [71:0] MISSING_PIXEL = {30'd0, MISSING_STATE};

  // Position flags
  localparam int COL_FIRST        = 0;
  localparam int COL_SECOND       = 1;
  localparam int COL_NEXT_TO_LAST = 2;
  localparam int COL_LAST         = 3;
  localparam int ROW_FIRST        = 4;
  localparam int ROW_LAST         = 5;

  function automatic logic [9:0] abs_diff(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? (a - b) : (b - a);
  endfunction

  // Ties go to the earlier argument
  function automatic logic [41:0] first_lowest(input logic [41:0] first, input logic [41:0] second);
    return (second[13:0] < first[13:0]) ? second : first;
  endfunction

  function automatic logic [41:0] first_of_three(input logic [41:0] first,
                                                 input logic [41:0] second,
                                                 input logic [41:0] third);
    logic second_below_first;
    logic third_below_first;
    logic third_below_second;
    second_below_first = (second[13:0] < first[13:0]);
    third_below_first  = (third[13:0] < first[13:0]);
    third_below_second = (third[13:0] < second[13:0]);
    if (third_below_first && third_below_second)
      return third;
    else if (second_below_first)
      return second;
    else
      return first;
  endfunction

  // ------------------------------------------------------------
  // Lane advance
  // ------------------------------------------------------------

  logic advance;
  logic front_done;
  logic pipeline_busy;
  logic left_wait;
  logic right_wait;

  logic input_valid;
  logic window_valid;
  logic delta_valid;
  logic weight_valid;
  logic cost_valid;
  logic pick_valid;
  logic best_valid;
  logic result_valid;
  logic level_valid;
  logic blend_valid;

  logic [5:0] input_position;
  logic [5:0] window_position;
  logic [5:0] delta_position;
  logic [5:0] weight_position;
  logic [5:0] cost_position;
  logic [5:0] pick_position;
  logic [5:0] best_position;
  logic [5:0] result_position;
  logic [5:0] level_position;
  logic [5:0] blend_position;

  logic        source_valid;
  logic [72:0] source_word;
  logic        sink_ready;

  assign pipeline_busy = input_valid | window_valid | delta_valid | weight_valid | cost_valid |
                         pick_valid | best_valid | result_valid | level_valid | blend_valid;

  // Column 0 of row r needs the left pair of row r, and of row r - 1 too
  // from the second row on. Column W - 2 needs the right pair of row r - 1.
  assign left_wait  = HAS_LEFT & input_valid & input_position[COL_FIRST] &
                      (left_count < (input_position[ROW_FIRST] ? 3'd2 : 3'd4));
  assign right_wait = HAS_RIGHT & input_valid & input_position[COL_NEXT_TO_LAST] &
                      ~input_position[ROW_FIRST] & (right_count < 3'd2);

  // The lane moves as one, and drains alone after the last pixel of a pass
  assign advance = sink_ready & ~left_wait & ~right_wait &
                   (front_done ? pipeline_busy : source_valid);

  assign left_pop  = HAS_LEFT & advance & input_valid &
                     ((input_position[COL_FIRST] & ~input_position[ROW_FIRST]) |
                      (input_position[COL_SECOND] & input_position[ROW_LAST]));
  assign right_pop = HAS_RIGHT & advance & input_valid &
                     input_position[COL_LAST] & ~input_position[ROW_FIRST];

  // ------------------------------------------------------------
  // Stage clocks
  // ------------------------------------------------------------

  logic input_clk;
  logic window_clk;
  logic delta_clk;
  logic weight_clk;
  logic cost_clk;
  logic pick_clk;
  logic best_clk;
  logic result_clk;
  logic level_clk;
  logic blend_clk;

  clock_gate u_gate_input (
    .clk       (clk),
    .enable    (advance & (~front_done | input_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  clock_gate u_gate_window (
    .clk       (clk),
    .enable    (advance & (input_valid | window_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_gate_delta (
    .clk       (clk),
    .enable    (advance & (window_valid | delta_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  clock_gate u_gate_weight (
    .clk       (clk),
    .enable    (advance & (delta_valid | weight_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  clock_gate u_gate_cost (
    .clk       (clk),
    .enable    (advance & (weight_valid | cost_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (cost_clk)
  );

  clock_gate u_gate_pick (
    .clk       (clk),
    .enable    (advance & (cost_valid | pick_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  clock_gate u_gate_best (
    .clk       (clk),
    .enable    (advance & (pick_valid | best_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (advance & (best_valid | result_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  clock_gate u_gate_level (
    .clk       (clk),
    .enable    (advance & (result_valid | level_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  clock_gate u_gate_blend (
    .clk       (clk),
    .enable    (advance & (level_valid | blend_valid)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (blend_clk)
  );

  // ------------------------------------------------------------
  // Input port and framing
  // ------------------------------------------------------------

  localparam logic [1:0] PORT_CLOSED = 2'd0;
  localparam logic [1:0] PORT_SEARCH = 2'd1;
  localparam logic [1:0] PORT_TAKE   = 2'd2;

  logic [1:0]  port_state;
  logic [1:0]  port_state_next;
  logic [9:0]  port_col;
  logic [11:0] port_row;
  logic        port_col_last;
  logic        port_row_last;
  logic        port_next_end;
  logic        port_keep;
  logic        port_store;
  logic        beat_taken;
  logic        beat_user;
  logic        beat_last;
  logic        reset_seen;
  logic        held_beat;

  // The count follows the stored beats one cycle late, so that no input
  // pin reaches the counters. The port still closes on the last beat,
  // because the end test allows for a beat in flight.
  assign port_col_last = (port_col == col_last);
  assign port_row_last = (port_row == row_last);
  assign port_next_end = port_row_last & (beat_taken ? (port_col == col_next_to_last) : port_col_last);

  // A beat offered at the first clk edge of a core reset and offered from
  // then on without a handshake is one that the DMA held across the reset.
  // It belongs to no frame, so it is taken and dropped whatever its tuser.
  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (rst)
      held_beat <= s_tvalid & (held_beat | ~reset_seen);
    else
      held_beat <= held_beat & s_tvalid & ~s_tready;
  end

  // Beats ahead of tuser are taken and dropped
  assign port_keep  = ~held_beat & ((port_state == PORT_TAKE) | s_tuser);
  assign port_store = s_tvalid & s_tready & port_keep;

  always_comb begin
    port_state_next = port_state;
    if (pass_start)
      port_state_next = PORT_SEARCH;
    else if (port_store)
      port_state_next = port_next_end ? PORT_CLOSED : PORT_TAKE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_state    <= PORT_CLOSED;
      port_col      <= '0;
      port_row      <= '0;
      beat_taken    <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      port_state    <= port_state_next;
      beat_taken    <= port_store;
      framing_error <= beat_taken &
                       ((beat_user & ((port_col != 10'd0) | (port_row != 12'd0))) |
                        (beat_last != port_col_last));
      if (pass_start) begin
        port_col <= '0;
        port_row <= '0;
      end else if (beat_taken) begin
        port_col <= port_col_last ? 10'd0 : port_col + 10'd1;
        if (port_col_last)
          port_row <= port_row + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_user <= s_tuser;
    beat_last <= s_tlast;
  end

  // Only Y, Cb, Cr, the prior state and the seed flag are kept
  stream_skid #(
    .WIDTH (73)
  ) u_input_skid (
    .clk       (clk),
    .rst       (rst),
    .accept    (port_state_next != PORT_CLOSED),
    .in_valid  (s_tvalid & port_keep),
    .in_ready  (s_tready),
    .in_data   (s_tdata[72:0]),
    .out_valid (source_valid),
    .out_ready (advance & ~front_done),
    .out_data  (source_word)
  );

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  logic [9:0]  take_col;
  logic [11:0] take_row;
  logic        take_pixel;
  logic [5:0]  take_position;
  logic [72:0] input_word;

  assign take_pixel = advance & ~front_done;

  assign take_position[COL_FIRST]        = (take_col == 10'd0);
  assign take_position[COL_SECOND]       = (take_col == 10'd1);
  assign take_position[COL_NEXT_TO_LAST] = (take_col == col_next_to_last);
  assign take_position[COL_LAST]         = (take_col == col_last);
  assign take_position[ROW_FIRST]        = (take_row == 12'd0);
  assign take_position[ROW_LAST]         = (take_row == row_last);

  // Position of the next pixel
  always_ff @(posedge clk) begin
    if (rst) begin
      take_col   <= '0;
      take_row   <= '0;
      front_done <= 1'b0;
    end else if (pass_start) begin
      take_col   <= '0;
      take_row   <= '0;
      front_done <= 1'b0;
    end else if (take_pixel) begin
      take_col   <= take_position[COL_LAST] ? 10'd0 : take_col + 10'd1;
      front_done <= take_position[COL_LAST] & take_position[ROW_LAST];
      if (take_position[COL_LAST])
        take_row <= take_row + 12'd1;
    end
  end

  always_ff @(posedge input_clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= take_pixel;
  end

  always_ff @(posedge input_clk) begin
    input_position <= take_position;
    input_word     <= source_word;
  end

  // ------------------------------------------------------------
  // Line buffer
  // ------------------------------------------------------------

  logic [71:0]  buffer_next_column;
  logic [215:0] buffer_first_columns;
  logic [41:0]  result_state;
  logic [41:0]  level_state;
  logic [41:0]  blend_state;
  logic [29:0]  window_guide;
  logic [29:0]  window_left_guide;
  logic [29:0]  guide_behind;

  // Write words, oldest pixel in the low bits
  line_buffer u_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .pass_start         (pass_start),
    .tick               (advance & input_valid),
    .group_last         (group_last),
    .guide_word_last    (guide_word_last),
    .state_write_enable (result_valid & ~result_position[ROW_LAST]),
    .state_word         ({result_state, level_state, blend_state}),
    .guide_write_enable (input_valid & ~input_position[ROW_LAST]),
    .guide_word         ({input_word[29:0], window_guide, window_left_guide, guide_behind}),
    .next_column        (buffer_next_column),
    .first_columns      (buffer_first_columns)
  );

  // ------------------------------------------------------------
  // Window stage
  // ------------------------------------------------------------

  logic [4:0][71:0] window_upper;
  logic [4:0][71:0] upper_next;
  logic [41:0]      window_prior;
  logic [41:0]      window_left_state;
  logic [41:0]      prior_next;
  logic [71:0]      left_near;
  logic [3:0][71:0] left_slot;
  logic [3:0][71:0] right_slot;

  assign left_slot  = left_entries;
  assign right_slot = right_entries;

  // Pixel (r, W - 1) of the left lane. From the second row on, the pair of
  // row r - 1 still sits ahead of it.
  assign left_near = HAS_LEFT ? (input_position[ROW_FIRST] ? left_slot[1] : left_slot[3]) : MISSING_PIXEL;

  always_comb begin
    if (input_position[ROW_FIRST]) begin
      upper_next = {5{MISSING_PIXEL}};
    end else if (input_position[COL_FIRST]) begin
      upper_next[0] = HAS_LEFT ? left_slot[0] : MISSING_PIXEL;
      upper_next[1] = HAS_LEFT ? left_slot[1] : MISSING_PIXEL;
      upper_next[2] = buffer_first_columns[71:0];
      upper_next[3] = buffer_first_columns[143:72];
      upper_next[4] = buffer_first_columns[215:144];
    end else begin
      upper_next[3:0] = window_upper[4:1];
      if (input_position[COL_NEXT_TO_LAST])
        upper_next[4] = HAS_RIGHT ? right_slot[0] : MISSING_PIXEL;
      else if (input_position[COL_LAST])
        upper_next[4] = HAS_RIGHT ? right_slot[1] : MISSING_PIXEL;
      else
        upper_next[4] = buffer_next_column;
    end
  end

  // Seed rule of the first pass
  always_comb begin
    if (!first_pass)
      prior_next = input_word[71:30];
    else if (input_word[72])
      prior_next = {input_word[71:44], 14'd0};
    else
      prior_next = MISSING_STATE;
  end

  always_ff @(posedge window_clk) begin
    if (rst)
      window_valid <= 1'b0;
    else
      window_valid <= input_valid;
  end

  // Off column 0 the left candidate is the recursion, so only its edge is
  // wanted here and its distance is taken as 0.
  always_ff @(posedge window_clk) begin
    window_position   <= input_position;
    window_upper      <= upper_next;
    window_prior      <= prior_next;
    window_guide      <= input_word[29:0];
    window_left_guide <= input_position[COL_FIRST] ? left_near[71:42] : window_guide;
    window_left_state <= input_position[COL_FIRST] ? left_near[41:0] : 42'd0;
    guide_behind      <= window_left_guide;
  end

  // ------------------------------------------------------------
  // Colour difference stage
  // ------------------------------------------------------------

  logic [UPPER_CANDIDATES-1:0][9:0]  delta_luma;
  logic [UPPER_CANDIDATES-1:0][9:0]  delta_blue;
  logic [UPPER_CANDIDATES-1:0][9:0]  delta_red;
  logic [UPPER_CANDIDATES-1:0][14:0] delta_base;
  logic [UPPER_CANDIDATES-1:0][27:0] delta_tag;
  logic [9:0]  delta_left_luma;
  logic [9:0]  delta_left_blue;
  logic [9:0]  delta_left_red;
  logic [14:0] delta_left_base;
  logic [27:0] delta_left_tag;
  logic [41:0] delta_prior;
  logic [29:0] delta_guide;

  always_ff @(posedge delta_clk) begin
    if (rst)
      delta_valid <= 1'b0;
    else
      delta_valid <= window_valid;
  end

  // Base: neighbour distance plus spatial step
  for (genvar k = 0; k < UPPER_CANDIDATES; k++) begin : g_upper_delta
    localparam int OFFSET = (k > REACH) ? (k - REACH) : (REACH - k);

    logic [71:0] neighbour;
    logic [7:0]  step;

    assign neighbour = window_upper[k + 2 - REACH];
    assign step      = (OFFSET == 0) ? step_axial : (OFFSET == 1) ? step_diagonal : step_knight;

    always_ff @(posedge delta_clk) begin
      delta_luma[k] <= abs_diff(window_guide[9:0], neighbour[51:42]);
      delta_blue[k] <= abs_diff(window_guide[19:10], neighbour[61:52]);
      delta_red[k]  <= abs_diff(window_guide[29:20], neighbour[71:62]);
      delta_base[k] <= {1'b0, neighbour[13:0]} + {7'd0, step};
      delta_tag[k]  <= neighbour[41:14];
    end
  end

  always_ff @(posedge delta_clk) begin
    delta_position  <= window_position;
    delta_prior     <= window_prior;
    delta_guide     <= window_guide;
    delta_left_luma <= abs_diff(window_guide[9:0], window_left_guide[9:0]);
    delta_left_blue <= abs_diff(window_guide[19:10], window_left_guide[19:10]);
    delta_left_red  <= abs_diff(window_guide[29:20], window_left_guide[29:20]);
    delta_left_base <= {1'b0, window_left_state[13:0]} + {7'd0, step_axial};
    delta_left_tag  <= window_left_state[41:14];
  end

  // ------------------------------------------------------------
  // Weight stage
  // ------------------------------------------------------------

  // One 3:2 compressor row, carries out of bit 16 dropped. Every sum below
  // stays under 2^17, so the modulo arithmetic is exact.
  function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [16:0] sum;
    logic [16:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[15:0], 1'b0, sum};
  endfunction

  // The twelve partial products of the weighted differences and the base
  // (times 4, ahead of the shift) are reduced to a sum and a carry vector,
  // so the cost stage needs a single adder.
  function automatic logic [33:0] weigh(input logic [9:0]  luma,
                                        input logic [9:0]  blue,
                                        input logic [9:0]  red,
                                        input logic [14:0] base);
    logic [12:0][16:0] term;
    logic [7:0][16:0]  first;
    logic [5:0][16:0]  second;
    logic [3:0][16:0]  third;
    logic [1:0][16:0]  fourth;

    for (int i = 0; i < 4; i++) begin
      term[i]     = 17'(luma & {10{luma_weight[i]}}) << i;
      term[4 + i] = 17'(blue & {10{chroma_weight[i]}}) << i;
      term[8 + i] = 17'(red & {10{chroma_weight[i]}}) << i;
    end
    term[12] = {base, 2'b00};

    {first[1], first[0]}   = compress(term[0], term[1], term[2]);
    {first[3], first[2]}   = compress(term[3], term[4], term[5]);
    {first[5], first[4]}   = compress(term[6], term[7], term[8]);
    {first[7], first[6]}   = compress(term[9], term[10], term[11]);
    {second[1], second[0]} = compress(first[0], first[1], first[2]);
    {second[3], second[2]} = compress(first[3], first[4], first[5]);
    {second[5], second[4]} = compress(first[6], first[7], term[12]);
    {third[1], third[0]}   = compress(second[0], second[1], second[2]);
    {third[3], third[2]}   = compress(second[3], second[4], second[5]);
    {fourth[1], fourth[0]} = compress(third[0], third[1], third[2]);
    return compress(fourth[0], fourth[1], third[3]);
  endfunction

  logic [UPPER_CANDIDATES-1:0][33:0] weight_pair;
  logic [UPPER_CANDIDATES-1:0][27:0] weight_tag;
  logic [33:0] weight_left_pair;
  logic [27:0] weight_left_tag;
  logic [41:0] weight_prior;
  logic [29:0] weight_guide;

  always_ff @(posedge weight_clk) begin
    if (rst)
      weight_valid <= 1'b0;
    else
      weight_valid <= delta_valid;
  end

  for (genvar k = 0; k < UPPER_CANDIDATES; k++) begin : g_upper_weight
    always_ff @(posedge weight_clk) begin
      weight_pair[k] <= weigh(delta_luma[k], delta_blue[k], delta_red[k], delta_base[k]);
      weight_tag[k]  <= delta_tag[k];
    end
  end

  always_ff @(posedge weight_clk) begin
    weight_position  <= delta_position;
    weight_prior     <= delta_prior;
    weight_guide     <= delta_guide;
    weight_left_pair <= weigh(delta_left_luma, delta_left_blue, delta_left_red, delta_left_base);
    weight_left_tag  <= delta_left_tag;
  end

  // ------------------------------------------------------------
  // Cost stage
  // ------------------------------------------------------------

  function automatic logic [13:0] candidate_cost(input logic [33:0] pair);
    logic [16:0] sum;
    sum = pair[16:0] + pair[33:17];
    return sum[16] ? FAR_DISTANCE : sum[15:2];
  endfunction

  logic [UPPER_CANDIDATES-1:0][41:0] cost_upper;
  logic [41:0] cost_left;
  logic [41:0] cost_prior;
  logic [29:0] cost_guide;

  always_ff @(posedge cost_clk) begin
    if (rst)
      cost_valid <= 1'b0;
    else
      cost_valid <= weight_valid;
  end

  for (genvar k = 0; k < UPPER_CANDIDATES; k++) begin : g_upper_cost
    always_ff @(posedge cost_clk) begin
      cost_upper[k] <= {weight_tag[k], candidate_cost(weight_pair[k])};
    end
  end

  always_ff @(posedge cost_clk) begin
    cost_position <= weight_position;
    cost_prior    <= weight_prior;
    cost_guide    <= weight_guide;
    cost_left     <= {weight_left_tag, candidate_cost(weight_left_pair)};
  end

  // ------------------------------------------------------------
  // Best upper stages
  // ------------------------------------------------------------

  logic [41:0] pick_low;
  logic [41:0] pick_high;
  logic [41:0] pick_left;
  logic [29:0] pick_guide;
  logic [41:0] low_next;
  logic [41:0] high_next;

  // Candidate order: own prior, then the upper row left to right
  if (UPPER_CANDIDATES == 5) begin : g_pick_five
    assign low_next  = first_of_three(cost_prior, cost_upper[0], cost_upper[1]);
    assign high_next = first_of_three(cost_upper[2], cost_upper[3], cost_upper[4]);
  end else begin : g_pick_three
    assign low_next  = first_lowest(cost_prior, cost_upper[0]);
    assign high_next = first_lowest(cost_upper[1], cost_upper[2]);
  end

  always_ff @(posedge pick_clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= cost_valid;
  end

  always_ff @(posedge pick_clk) begin
    pick_position <= cost_position;
    pick_low      <= low_next;
    pick_high     <= high_next;
    pick_left     <= cost_left;
    pick_guide    <= cost_guide;
  end

  logic [41:0] best_state;
  logic [13:0] best_edge;
  logic [29:0] best_guide;
  logic        high_wins;
  logic        left_wins;

  // On column 0 the left candidate is known ahead and is folded in here
  // (it wins only when strictly lower). The recursion then sees an edge of
  // 16383, which can never win.
  assign high_wins = (pick_high[13:0] < pick_low[13:0]);
  assign left_wins = pick_position[COL_FIRST] &
                     (pick_left[13:0] < pick_low[13:0]) &
                     (pick_left[13:0] < pick_high[13:0]);

  always_ff @(posedge best_clk) begin
    if (rst)
      best_valid <= 1'b0;
    else
      best_valid <= pick_valid;
  end

  // A bubble leaves as a far candidate with a far edge. The recursion then
  // keeps a known value across bubbles, which four-state simulation needs
  // at the first compare of the next pass.
  always_ff @(posedge best_clk) begin
    best_position <= pick_position;
    best_guide    <= pick_guide;
    if (!pick_valid) begin
      best_state <= MISSING_STATE;
      best_edge  <= FAR_DISTANCE;
    end else begin
      best_state <= left_wins ? pick_left : (high_wins ? pick_high : pick_low);
      best_edge  <= pick_position[COL_FIRST] ? FAR_DISTANCE : pick_left[13:0];
    end
  end

  // ------------------------------------------------------------
  // Recursion
  // ------------------------------------------------------------

  logic [13:0] result_distance;
  logic [27:0] result_tag;
  logic [29:0] result_guide;
  logic [14:0] chain_sum;
  logic [15:0] chain_margin;
  logic        chain_wins;

  assign result_state = {result_tag, result_distance};

  // The compare is the sign of sum minus best, so one carry chain decides
  // it. The sum wins only below the best distance, which is at most 16383,
  // so a winning sum never needs saturating.
  assign chain_sum    = {1'b0, result_distance} + {1'b0, best_edge};
  assign chain_margin = {2'b00, result_distance} + {2'b00, best_edge} - {2'b00, best_state[13:0]};
  assign chain_wins   = chain_margin[15];

  // The distance is reset so that a four-state simulation never feeds an
  // unknown value into the first compare of a pass.
  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_valid    <= 1'b0;
      result_distance <= '0;
    end else begin
      result_valid    <= best_valid;
      result_distance <= chain_wins ? chain_sum[13:0] : best_state[13:0];
    end
  end

  always_ff @(posedge result_clk) begin
    result_position <= best_position;
    result_guide    <= best_guide;
    result_tag      <= chain_wins ? result_tag : best_state[41:14];
  end

  // ------------------------------------------------------------
  // Confidence stages
  // ------------------------------------------------------------

  // Table segment and slope
  logic [15:0][7:0] points;
  logic [3:0]       segment;
  logic [7:0]       segment_low;
  logic [7:0]       segment_high;

  logic [7:0]        level_point;
  logic signed [8:0] level_slope;
  logic [9:0]        level_fraction;

  assign points       = confidence_points;
  assign segment      = result_state[13:10];
  assign segment_low  = points[segment];
  assign segment_high = (segment == 4'd15) ? points[15] : points[segment + 4'd1];

  always_ff @(posedge level_clk) begin
    if (rst)
      level_valid <= 1'b0;
    else
      level_valid <= result_valid;
  end

  always_ff @(posedge level_clk) begin
    level_position <= result_position;
    level_state    <= result_state;
    level_point    <= segment_low;
    level_slope    <= $signed({1'b0, segment_high}) - $signed({1'b0, segment_low});
    level_fraction <= result_state[9:0];
  end

  // Slope times fraction, five bits at a time
  logic [7:0]         blend_point;
  logic signed [14:0] blend_low;
  logic signed [14:0] blend_high;

  always_ff @(posedge blend_clk) begin
    if (rst)
      blend_valid <= 1'b0;
    else
      blend_valid <= level_valid;
  end

  always_ff @(posedge blend_clk) begin
    blend_position <= level_position;
    blend_state    <= level_state;
    blend_point    <= level_point;
    blend_low      <= 15'(level_slope * $signed({1'b0, level_fraction[4:0]}));
    blend_high     <= 15'(level_slope * $signed({1'b0, level_fraction[9:5]}));
  end

  // ------------------------------------------------------------
  // Output word
  // ------------------------------------------------------------

  logic signed [19:0] confidence_sum;
  logic [7:0]         confidence;
  logic [41:0]        sink_word;
  logic [43:0]        sink_data;

  // The sum is never negative and stays below 2^18
  assign confidence_sum = $signed({2'b00, blend_point, 10'd0}) + 20'(blend_low) + (20'(blend_high) <<< 5);
  assign confidence     = confidence_sum[17:10];

  assign sink_word = last_pass ? {6'd0, confidence, blend_state[25:14], blend_state[41:26]} : blend_state;

  stream_skid #(
    .WIDTH (44)
  ) u_output_skid (
    .clk       (clk),
    .rst       (rst),
    .accept    (1'b1),
    .in_valid  (advance & blend_valid),
    .in_ready  (sink_ready),
    .in_data   ({blend_position[ROW_FIRST] & blend_position[COL_FIRST], blend_position[COL_LAST], sink_word}),
    .out_valid (m_tvalid),
    .out_ready (m_tready),
    .out_data  (sink_data)
  );

  // Port fields
  assign m_tuser = sink_data[43];
  assign m_tlast = sink_data[42];
  assign m_tdata = {6'd0, sink_data[41:0]};

  // ------------------------------------------------------------
  // Pass end
  // ------------------------------------------------------------

  logic last_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sent <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (pass_start)
        last_sent <= 1'b0;
      else if (advance & blend_valid & blend_position[ROW_LAST] & blend_position[COL_LAST])
        last_sent <= 1'b1;
      pass_done <= last_sent & ~pass_start & ~m_tvalid;
    end
  end

  // ------------------------------------------------------------
  // Exchange pushes
  // ------------------------------------------------------------

  // A pixel is sent in the cycle after it reaches the recursion register,
  // whether or not the lane moves on, so a stall never holds a neighbour.
  // East and west sends never overlap, so they share one data register.
  logic        east_pending;
  logic        west_pending;
  logic        exchange_clk;
  logic [71:0] exchange_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      east_pending <= 1'b0;
      east_valid   <= 1'b0;
      west_pending <= 1'b0;
      west_valid   <= 1'b0;
    end else begin
      east_pending <= HAS_RIGHT & advance & best_valid &
                      (best_position[COL_NEXT_TO_LAST] | best_position[COL_LAST]);
      east_valid   <= east_pending;
      west_pending <= HAS_LEFT & advance & best_valid & ~best_position[ROW_LAST] &
                      (best_position[COL_FIRST] | best_position[COL_SECOND]);
      west_valid   <= west_pending;
    end
  end

  clock_gate u_gate_exchange (
    .clk       (clk),
    .enable    (east_pending | west_pending),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (exchange_clk)
  );

  always_ff @(posedge exchange_clk) begin
    exchange_data <= {result_guide, result_state};
  end

  assign east_data = exchange_data;
  assign west_data = exchange_data;

endmodule
