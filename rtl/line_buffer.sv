// ============================================================
// line_buffer.sv  Previous-row state and guide of one lane
// ============================================================

module line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,
  input  logic         tick,
  input  logic [7:0]   group_last,
  input  logic [7:0]   guide_word_last,
  input  logic         state_write_enable,
  input  logic [125:0] state_word,
  input  logic         guide_write_enable,
  input  logic [119:0] guide_word,
  output logic [71:0]  next_column,
  output logic [215:0] first_columns
);

  // ------------------------------------------------------------
  // Slot schedule
  // ------------------------------------------------------------

  // A tick is a lane advance that moves column x out of the input register.
  // State word w (columns 3w to 3w + 2) sits in the even macro for even w
  // and in the odd macro for odd w, at address w / 2. Writes follow the
  // recursion, seven stages behind the input register, so they run five
  // words behind the reads:
  //   x mod 6 = 0  read even word x / 3 + 2, write odd word x / 3 - 3
  //   x mod 6 = 3  read odd word x / 3 + 2, write even word x / 3 - 3
  // Guide word g (columns 4g to 4g + 3) is read at x mod 4 = 0 for g = x / 4
  // + 1 and written at x mod 4 = 3 for g = x / 4. Word numbers wrap at the
  // row end, so the last reads of a row fetch the start of the next row.
  logic [2:0] group_phase;
  logic [2:0] guide_phase;
  logic [7:0] state_read_address;
  logic [7:0] state_write_address;
  logic [7:0] guide_read_address;
  logic [7:0] guide_write_address;
  logic       group_end;
  logic       guide_word_end;

  assign group_end      = (group_phase == 3'd5);
  assign guide_word_end = (guide_phase[1:0] == 2'd3);

  // The write address moves on after the odd write at x mod 6 = 0, so the
  // even write three ticks later finds the same address. It starts two
  // groups back, in the previous row.
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      group_phase         <= 3'd0;
      guide_phase         <= 3'd0;
      state_read_address  <= 8'd1;
      state_write_address <= group_last - 8'd1;
      guide_read_address  <= 8'd1;
      guide_write_address <= 8'd0;
    end else if (tick) begin
      group_phase <= group_end ? 3'd0 : group_phase + 3'd1;
      guide_phase <= guide_phase + 3'd1;
      if (group_end)
        state_read_address <= (state_read_address == group_last) ? 8'd0 : state_read_address + 8'd1;
      if (group_phase == 3'd0)
        state_write_address <= (state_write_address == group_last) ? 8'd0 : state_write_address + 8'd1;
      if (guide_word_end) begin
        guide_read_address  <= (guide_read_address == guide_word_last) ? 8'd0 : guide_read_address + 8'd1;
        guide_write_address <= (guide_write_address == guide_word_last) ? 8'd0 : guide_write_address + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------

  logic even_read;
  logic even_write;
  logic odd_read;
  logic odd_write;
  logic guide_read;
  logic guide_write;

  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [127:0] guide_data;

  // Access slots
  assign even_read   = tick & (group_phase == 3'd0);
  assign even_write  = tick & (group_phase == 3'd3) & state_write_enable;
  assign odd_read    = tick & (group_phase == 3'd3);
  assign odd_write   = tick & (group_phase == 3'd0) & state_write_enable;
  assign guide_read  = tick & (guide_phase[1:0] == 2'd0);
  assign guide_write = tick & (guide_phase[1:0] == 2'd3) & guide_write_enable;

  sram_256x128 u_state_even (
    .clk   (clk),
    .ce    (even_read | even_write),
    .we    (even_write),
    .addr  ((group_phase == 3'd3) ? state_write_address : state_read_address),
    .wdata ({2'b00, state_word}),
    .rdata (even_data)
  );

  sram_256x128 u_state_odd (
    .clk   (clk),
    .ce    (odd_read | odd_write),
    .we    (odd_write),
    .addr  ((group_phase == 3'd0) ? state_write_address : state_read_address),
    .wdata ({2'b00, state_word}),
    .rdata (odd_data)
  );

  sram_256x128 u_guide (
    .clk   (clk),
    .ce    (guide_read | guide_write),
    .we    (guide_write),
    .addr  ((guide_phase[1:0] == 2'd3) ? guide_write_address : guide_read_address),
    .wdata ({8'd0, guide_word}),
    .rdata (guide_data)
  );

  // ------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------

  // Read data is valid only in the cycle after the read, so it is captured
  // then on the free-running clock, whatever the lane does. Guide words
  // alternate between two banks because each is in use for four ticks.
  logic         even_pending;
  logic         odd_pending;
  logic         guide_pending;
  logic         guide_pending_bank;
  logic [125:0] even_word;
  logic [125:0] odd_word;
  logic [119:0] guide_bank0;
  logic [119:0] guide_bank1;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_pending  <= 1'b0;
      odd_pending   <= 1'b0;
      guide_pending <= 1'b0;
    end else begin
      even_pending  <= even_read;
      odd_pending   <= odd_read;
      guide_pending <= guide_read;
    end
  end

  // Capture registers
  always_ff @(posedge clk) begin
    guide_pending_bank <= guide_phase[2];
    if (even_pending)
      even_word <= even_data[125:0];
    if (odd_pending)
      odd_word <= odd_data[125:0];
    if (guide_pending && !guide_pending_bank)
      guide_bank0 <= guide_data[119:0];
    if (guide_pending && guide_pending_bank)
      guide_bank1 <= guide_data[119:0];
  end

  // ------------------------------------------------------------
  // Column selection
  // ------------------------------------------------------------

  // Column x + 2 for the shift into the window. The guide bank in use is
  // the one read two to five ticks ago.
  logic [2:0][41:0] even_state;
  logic [2:0][41:0] odd_state;
  logic [3:0][29:0] guide_use;
  logic [2:0]       guide_offset;
  logic [41:0]      column_state;
  logic [29:0]      column_guide;

  assign even_state   = even_word;
  assign odd_state    = odd_word;
  assign guide_offset = guide_phase + 3'd6;
  assign guide_use    = guide_offset[2] ? guide_bank1 : guide_bank0;
  assign column_guide = guide_use[guide_phase[1:0] + 2'd2];

  always_comb begin
    case (group_phase)
      3'd0:    column_state = even_state[2];
      3'd1:    column_state = odd_state[0];
      3'd2:    column_state = odd_state[1];
      3'd3:    column_state = odd_state[2];
      3'd4:    column_state = even_state[0];
      default: column_state = even_state[1];
    endcase
  end

  // Window feeds
  assign next_column   = {column_guide, column_state};
  assign first_columns = {guide_use[2], even_state[2], guide_use[1], even_state[1], guide_use[0], even_state[0]};

endmodule
