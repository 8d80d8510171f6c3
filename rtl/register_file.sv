// ============================================================
// register_file.sv  AHB-Lite control and status registers
// ============================================================

module register_file (
  input  logic         HCLK,
  input  logic         HRESETn,
  input  logic         HSEL,
  input  logic [11:0]  HADDR,
  input  logic [1:0]   HTRANS,
  input  logic         HWRITE,
  input  logic [2:0]   HSIZE,
  input  logic [31:0]  HWDATA,
  input  logic         HREADY,
  output logic [31:0]  HRDATA,
  output logic         HREADYOUT,
  output logic         HRESP,
  output logic         irq,
  output logic         start_hclk,
  output logic [181:0] config_hclk,
  input  logic         busy_hclk,
  input  logic         core_ready_hclk,
  input  logic         done_hclk,
  input  logic         aborted_hclk,
  input  logic         exchange_error_hclk,
  input  logic         framing_error_hclk
);

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------

  localparam logic [9:0]  CONTROL_WORD     = 10'h000;
  localparam logic [9:0]  STATUS_WORD      = 10'h001;
  localparam logic [9:0]  WEIGHTS_WORD     = 10'h002;
  localparam logic [9:0]  STEPS_WORD       = 10'h003;
  localparam logic [9:0]  GEOMETRY_WORD    = 10'h004;
  localparam logic [9:0]  CONFIDENCE0_WORD = 10'h008;
  localparam logic [9:0]  CONFIDENCE1_WORD = 10'h009;
  localparam logic [9:0]  CONFIDENCE2_WORD = 10'h00A;
  localparam logic [9:0]  CONFIDENCE3_WORD = 10'h00B;
  localparam logic [9:0]  ID_WORD          = 10'h00F;

  localparam logic [31:0] WEIGHTS_RESET     = 32'h0000_0102;
  localparam logic [31:0] STEPS_RESET       = 32'h0024_1710;
  localparam logic [31:0] GEOMETRY_RESET    = 32'h0870_03C0;
  localparam logic [31:0] CONFIDENCE0_RESET = 32'hCCDD_EEFF;
  localparam logic [31:0] CONFIDENCE1_RESET = 32'h8899_AABB;
  localparam logic [31:0] CONFIDENCE2_RESET = 32'h4455_6677;
  localparam logic [31:0] CONFIDENCE3_RESET = 32'h0011_2233;
  localparam logic [31:0] ID_VALUE          = 32'h4443_0100;

  localparam logic [31:0] WEIGHTS_FIELDS    = 32'h0000_0F0F;
  localparam logic [31:0] STEPS_FIELDS      = 32'h00FF_FFFF;
  localparam logic [31:0] GEOMETRY_FIELDS   = 32'h0FFF_03FF;

  // ------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------

  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic [3:0] data_lanes;
  logic [3:0] address_lanes;

  always_comb begin
    case (HSIZE)
      3'd0:    address_lanes = 4'b0001 << HADDR[1:0];
      3'd1:    address_lanes = HADDR[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word  <= '0;
      data_lanes <= '0;
    end else begin
      data_valid <= HSEL & HREADY & HTRANS[1];
      data_write <= HWRITE;
      data_word  <= HADDR[11:2];
      data_lanes <= address_lanes;
    end
  end

  assign HREADYOUT = 1'b1;
  assign HRESP     = 1'b0;

  // ------------------------------------------------------------
  // Data phase decode
  // ------------------------------------------------------------

  logic        write_active;
  logic        read_active;
  logic [31:0] lane_mask;

  // HRESETn stays out of the read path, which has no time for a pin-to-pin
  // path, so a data phase in the first reset cycle still returns its word.
  assign write_active = HRESETn & data_valid & data_write;
  assign read_active  = data_valid & ~data_write;
  assign lane_mask    = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] current);
    return (current & ~lane_mask) | (HWDATA & lane_mask);
  endfunction

  logic write_control;
  logic write_status;
  logic write_weights;
  logic write_steps;
  logic write_geometry;
  logic write_confidence [4];

  assign write_control       = write_active & (data_word == CONTROL_WORD);
  assign write_status        = write_active & (data_word == STATUS_WORD);
  assign write_weights       = write_active & (data_word == WEIGHTS_WORD);
  assign write_steps         = write_active & (data_word == STEPS_WORD);
  assign write_geometry      = write_active & (data_word == GEOMETRY_WORD);
  assign write_confidence[0] = write_active & (data_word == CONFIDENCE0_WORD);
  assign write_confidence[1] = write_active & (data_word == CONFIDENCE1_WORD);
  assign write_confidence[2] = write_active & (data_word == CONFIDENCE2_WORD);
  assign write_confidence[3] = write_active & (data_word == CONFIDENCE3_WORD);

  logic control_lane;
  logic status_low_lane;
  logic status_high_lane;

  assign control_lane     = write_control & data_lanes[0];
  assign status_low_lane  = write_status & data_lanes[0];
  assign status_high_lane = write_status & data_lanes[1];

  // ------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------

  logic [31:0] weights;
  logic [31:0] steps;
  logic [31:0] geometry;
  logic [31:0] confidence [4];

  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      weights       <= WEIGHTS_RESET;
      steps         <= STEPS_RESET;
      geometry      <= GEOMETRY_RESET;
      confidence[0] <= CONFIDENCE0_RESET;
      confidence[1] <= CONFIDENCE1_RESET;
      confidence[2] <= CONFIDENCE2_RESET;
      confidence[3] <= CONFIDENCE3_RESET;
    end else begin
      if (write_weights)
        weights <= merge(weights) & WEIGHTS_FIELDS;
      if (write_steps)
        steps <= merge(steps) & STEPS_FIELDS;
      if (write_geometry)
        geometry <= merge(geometry) & GEOMETRY_FIELDS;
      for (int index = 0; index < 4; index++) begin
        if (write_confidence[index])
          confidence[index] <= merge(confidence[index]);
      end
    end
  end

  logic [9:0]  strip_width;
  logic [11:0] row_count;

  assign strip_width = geometry[9:0];
  assign row_count   = geometry[27:16];

  assign config_hclk = {confidence[3], confidence[2], confidence[1], confidence[0],
                        row_count, strip_width,
                        steps[23:0],
                        weights[11:8], weights[3:0]};

  // ------------------------------------------------------------
  // Frame start
  // ------------------------------------------------------------

  logic geometry_legal;
  logic start_request;
  logic start_ignored_set;
  logic geometry_error_set;

  assign geometry_legal = (strip_width >= 10'd48) &
                          (strip_width <= 10'd960) &
                          (strip_width % 10'd12 == 10'd0) &
                          (row_count != 12'd0);

  // START acts in its own data phase, so the crossing copies the registers
  // before a write in the next cycle can reach them.
  assign start_request      = control_lane & HWDATA[0];
  assign start_hclk         = start_request & ~busy_hclk & core_ready_hclk & geometry_legal;
  assign start_ignored_set  = start_request & (busy_hclk | ~core_ready_hclk);
  assign geometry_error_set = start_request & ~busy_hclk & core_ready_hclk & ~geometry_legal;

  // ------------------------------------------------------------
  // Control and status
  // ------------------------------------------------------------

  logic done_irq_enable;
  logic error_irq_enable;
  logic done;
  logic start_ignored;
  logic aborted;
  logic exchange_error;
  logic framing_error;
  logic geometry_error;

  // Hardware sets win over a write of 1 in the same cycle
  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      done_irq_enable  <= 1'b0;
      error_irq_enable <= 1'b0;
      done             <= 1'b0;
      start_ignored    <= 1'b0;
      aborted          <= 1'b0;
      exchange_error   <= 1'b0;
      framing_error    <= 1'b0;
      geometry_error   <= 1'b0;
    end else begin
      if (control_lane) begin
        done_irq_enable  <= HWDATA[1];
        error_irq_enable <= HWDATA[2];
      end
      done           <= (done           & ~(status_low_lane  & HWDATA[1]))  | done_hclk;
      start_ignored  <= (start_ignored  & ~(status_high_lane & HWDATA[8]))  | start_ignored_set;
      aborted        <= (aborted        & ~(status_high_lane & HWDATA[9]))  | aborted_hclk;
      exchange_error <= (exchange_error & ~(status_high_lane & HWDATA[10])) | exchange_error_hclk;
      framing_error  <= (framing_error  & ~(status_high_lane & HWDATA[11])) | framing_error_hclk;
      geometry_error <= (geometry_error & ~(status_high_lane & HWDATA[12])) | geometry_error_set;
    end
  end

  logic any_error;

  assign any_error = start_ignored | aborted | exchange_error | framing_error | geometry_error;
  assign irq       = (done & done_irq_enable) | (any_error & error_irq_enable);

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign control_value = {29'd0, error_irq_enable, done_irq_enable, 1'b0};
  assign status_value  = {19'd0, geometry_error, framing_error, exchange_error, aborted, start_ignored,
                          5'd0, core_ready_hclk, done, busy_hclk};

  always_comb begin
    case (data_word)
      CONTROL_WORD:     read_value = control_value;
      STATUS_WORD:      read_value = status_value;
      WEIGHTS_WORD:     read_value = weights;
      STEPS_WORD:       read_value = steps;
      GEOMETRY_WORD:    read_value = geometry;
      CONFIDENCE0_WORD: read_value = confidence[0];
      CONFIDENCE1_WORD: read_value = confidence[1];
      CONFIDENCE2_WORD: read_value = confidence[2];
      CONFIDENCE3_WORD: read_value = confidence[3];
      ID_WORD:          read_value = ID_VALUE;
      default:          read_value = 32'd0;
    endcase
  end

  assign HRDATA = read_active ? read_value : 32'd0;

endmodule
