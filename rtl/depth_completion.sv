// ============================================================
// depth_completion.sv  Geodesic depth completion engine, top level
// ============================================================

module depth_completion #(
  parameter int UPPER_CANDIDATES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         HCLK,
  input  logic         HRESETn,

  // Lane 0 streams
  input  logic [79:0]  s_axis0_tdata,
  input  logic         s_axis0_tvalid,
  output logic         s_axis0_tready,
  input  logic         s_axis0_tlast,
  input  logic         s_axis0_tuser,
  output logic [47:0]  m_axis0_tdata,
  output logic         m_axis0_tvalid,
  input  logic         m_axis0_tready,
  output logic         m_axis0_tlast,
  output logic         m_axis0_tuser,

  // Lane 1 streams
  input  logic [79:0]  s_axis1_tdata,
  input  logic         s_axis1_tvalid,
  output logic         s_axis1_tready,
  input  logic         s_axis1_tlast,
  input  logic         s_axis1_tuser,
  output logic [47:0]  m_axis1_tdata,
  output logic         m_axis1_tvalid,
  input  logic         m_axis1_tready,
  output logic         m_axis1_tlast,
  output logic         m_axis1_tuser,

  // Lane 2 streams
  input  logic [79:0]  s_axis2_tdata,
  input  logic         s_axis2_tvalid,
  output logic         s_axis2_tready,
  input  logic         s_axis2_tlast,
  input  logic         s_axis2_tuser,
  output logic [47:0]  m_axis2_tdata,
  output logic         m_axis2_tvalid,
  input  logic         m_axis2_tready,
  output logic         m_axis2_tlast,
  output logic         m_axis2_tuser,

  // Lane 3 streams
  input  logic [79:0]  s_axis3_tdata,
  input  logic         s_axis3_tvalid,
  output logic         s_axis3_tready,
  input  logic         s_axis3_tlast,
  input  logic         s_axis3_tuser,
  output logic [47:0]  m_axis3_tdata,
  output logic         m_axis3_tvalid,
  input  logic         m_axis3_tready,
  output logic         m_axis3_tlast,
  output logic         m_axis3_tuser,

  // AHB-Lite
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

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ------------------------------------------------------------
  // Reset and configuration
  // ------------------------------------------------------------

  logic core_rst;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync    (core_rst)
  );

  logic         start_hclk;
  logic [181:0] config_hclk;
  logic         busy_hclk;
  logic         core_ready_hclk;
  logic         done_hclk;
  logic         aborted_hclk;
  logic         exchange_error_hclk;
  logic         framing_error_hclk;

  register_file u_register_file (
    .HCLK                (HCLK),
    .HRESETn             (HRESETn),
    .HSEL                (HSEL),
    .HADDR               (HADDR),
    .HTRANS              (HTRANS),
    .HWRITE              (HWRITE),
    .HSIZE               (HSIZE),
    .HWDATA              (HWDATA),
    .HREADY              (HREADY),
    .HRDATA              (HRDATA),
    .HREADYOUT           (HREADYOUT),
    .HRESP               (HRESP),
    .irq                 (irq),
    .start_hclk          (start_hclk),
    .config_hclk         (config_hclk),
    .busy_hclk           (busy_hclk),
    .core_ready_hclk     (core_ready_hclk),
    .done_hclk           (done_hclk),
    .aborted_hclk        (aborted_hclk),
    .exchange_error_hclk (exchange_error_hclk),
    .framing_error_hclk  (framing_error_hclk)
  );

  logic [181:0] config_core;
  logic         frame_start_core;
  logic         frame_busy_core;
  logic         exchange_error_core;
  logic         framing_error_core;

  config_crossing u_config_crossing (
    .HCLK                (HCLK),
    .HRESETn             (HRESETn),
    .start_hclk          (start_hclk),
    .config_hclk         (config_hclk),
    .busy_hclk           (busy_hclk),
    .core_ready_hclk     (core_ready_hclk),
    .done_hclk           (done_hclk),
    .aborted_hclk        (aborted_hclk),
    .exchange_error_hclk (exchange_error_hclk),
    .framing_error_hclk  (framing_error_hclk),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .config_core         (config_core),
    .frame_start_core    (frame_start_core),
    .frame_busy_core     (frame_busy_core),
    .exchange_error_core (exchange_error_core),
    .framing_error_core  (framing_error_core)
  );

  logic [3:0]   luma_weight;
  logic [3:0]   chroma_weight;
  logic [7:0]   step_axial;
  logic [7:0]   step_diagonal;
  logic [7:0]   step_knight;
  logic [9:0]   strip_width;
  logic [11:0]  row_count;
  logic [127:0] confidence_points;

  assign luma_weight       = config_core[3:0];
  assign chroma_weight     = config_core[7:4];
  assign step_axial        = config_core[15:8];
  assign step_diagonal     = config_core[23:16];
  assign step_knight       = config_core[31:24];
  assign strip_width       = config_core[41:32];
  assign row_count         = config_core[53:42];
  assign confidence_points = config_core[181:54];

  // ------------------------------------------------------------
  // Pass sequencer
  // ------------------------------------------------------------

  logic        pass_start;
  logic        first_pass;
  logic        last_pass;
  logic [9:0]  col_last;
  logic [9:0]  col_next_to_last;
  logic [11:0] row_last;
  logic [7:0]  group_last;
  logic [7:0]  guide_word_last;
  logic [3:0]  lane_done;
  logic [3:0]  lane_framing_error;
  logic [5:0]  exchange_empty;

  pass_sequencer u_pass_sequencer (
    .clk                (core_clk),
    .rst                (core_rst),
    .frame_start        (frame_start_core),
    .strip_width        (strip_width),
    .row_count          (row_count),
    .lane_done          (lane_done),
    .exchange_empty     (exchange_empty),
    .lane_framing_error (lane_framing_error),
    .pass_start         (pass_start),
    .first_pass         (first_pass),
    .last_pass          (last_pass),
    .col_last           (col_last),
    .col_next_to_last   (col_next_to_last),
    .row_last           (row_last),
    .group_last         (group_last),
    .guide_word_last    (guide_word_last),
    .frame_busy         (frame_busy_core),
    .exchange_error     (exchange_error_core),
    .framing_error      (framing_error_core)
  );

  // ------------------------------------------------------------
  // Boundary exchange
  // ------------------------------------------------------------

  // Lane n fills the left FIFO of lane n + 1 (east) and the right FIFO of
  // lane n - 1 (west). The outer edges have no FIFO.
  logic [3:0]        east_valid;
  logic [3:0][71:0]  east_data;
  logic [3:0]        west_valid;
  logic [3:0][71:0]  west_data;
  logic [3:0][2:0]   left_count;
  logic [3:0][287:0] left_entries;
  logic [3:0]        left_pop;
  logic [3:0][2:0]   right_count;
  logic [3:0][287:0] right_entries;
  logic [3:0]        right_pop;

  assign left_count[0]    = 3'd0;
  assign left_entries[0]  = '0;
  assign right_count[3]   = 3'd0;
  assign right_entries[3] = '0;

  boundary_fifo u_east_fifo1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (east_valid[0]),
    .push_data (east_data[0]),
    .pop_pair  (left_pop[1]),
    .count     (left_count[1]),
    .entries   (left_entries[1]),
    .empty     (exchange_empty[0])
  );

  boundary_fifo u_east_fifo2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (east_valid[1]),
    .push_data (east_data[1]),
    .pop_pair  (left_pop[2]),
    .count     (left_count[2]),
    .entries   (left_entries[2]),
    .empty     (exchange_empty[1])
  );

  boundary_fifo u_east_fifo3 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (east_valid[2]),
    .push_data (east_data[2]),
    .pop_pair  (left_pop[3]),
    .count     (left_count[3]),
    .entries   (left_entries[3]),
    .empty     (exchange_empty[2])
  );

  boundary_fifo u_west_fifo0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (west_valid[1]),
    .push_data (west_data[1]),
    .pop_pair  (right_pop[0]),
    .count     (right_count[0]),
    .entries   (right_entries[0]),
    .empty     (exchange_empty[3])
  );

  boundary_fifo u_west_fifo1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (west_valid[2]),
    .push_data (west_data[2]),
    .pop_pair  (right_pop[1]),
    .count     (right_count[1]),
    .entries   (right_entries[1]),
    .empty     (exchange_empty[4])
  );

  boundary_fifo u_west_fifo2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (west_valid[3]),
    .push_data (west_data[3]),
    .pop_pair  (right_pop[2]),
    .count     (right_count[2]),
    .entries   (right_entries[2]),
    .empty     (exchange_empty[5])
  );

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  depth_lane #(
    .UPPER_CANDIDATES (UPPER_CANDIDATES),
    .HAS_LEFT         (1'b0),
    .HAS_RIGHT        (1'b1)
  ) u_lane0 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .luma_weight       (luma_weight),
    .chroma_weight     (chroma_weight),
    .step_axial        (step_axial),
    .step_diagonal     (step_diagonal),
    .step_knight       (step_knight),
    .confidence_points (confidence_points),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .last_pass         (last_pass),
    .col_last          (col_last),
    .col_next_to_last  (col_next_to_last),
    .row_last          (row_last),
    .group_last        (group_last),
    .guide_word_last   (guide_word_last),
    .pass_done         (lane_done[0]),
    .framing_error     (lane_framing_error[0]),
    .s_tdata           (s_axis0_tdata),
    .s_tvalid          (s_axis0_tvalid),
    .s_tready          (s_axis0_tready),
    .s_tlast           (s_axis0_tlast),
    .s_tuser           (s_axis0_tuser),
    .m_tdata           (m_axis0_tdata),
    .m_tvalid          (m_axis0_tvalid),
    .m_tready          (m_axis0_tready),
    .m_tlast           (m_axis0_tlast),
    .m_tuser           (m_axis0_tuser),
    .left_count        (left_count[0]),
    .left_entries      (left_entries[0]),
    .left_pop          (left_pop[0]),
    .right_count       (right_count[0]),
    .right_entries     (right_entries[0]),
    .right_pop         (right_pop[0]),
    .east_valid        (east_valid[0]),
    .east_data         (east_data[0]),
    .west_valid        (west_valid[0]),
    .west_data         (west_data[0])
  );

  depth_lane #(
    .UPPER_CANDIDATES (UPPER_CANDIDATES),
    .HAS_LEFT         (1'b1),
    .HAS_RIGHT        (1'b1)
  ) u_lane1 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .luma_weight       (luma_weight),
    .chroma_weight     (chroma_weight),
    .step_axial        (step_axial),
    .step_diagonal     (step_diagonal),
    .step_knight       (step_knight),
    .confidence_points (confidence_points),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .last_pass         (last_pass),
    .col_last          (col_last),
    .col_next_to_last  (col_next_to_last),
    .row_last          (row_last),
    .group_last        (group_last),
    .guide_word_last   (guide_word_last),
    .pass_done         (lane_done[1]),
    .framing_error     (lane_framing_error[1]),
    .s_tdata           (s_axis1_tdata),
    .s_tvalid          (s_axis1_tvalid),
    .s_tready          (s_axis1_tready),
    .s_tlast           (s_axis1_tlast),
    .s_tuser           (s_axis1_tuser),
    .m_tdata           (m_axis1_tdata),
    .m_tvalid          (m_axis1_tvalid),
    .m_tready          (m_axis1_tready),
    .m_tlast           (m_axis1_tlast),
    .m_tuser           (m_axis1_tuser),
    .left_count        (left_count[1]),
    .left_entries      (left_entries[1]),
    .left_pop          (left_pop[1]),
    .right_count       (right_count[1]),
    .right_entries     (right_entries[1]),
    .right_pop         (right_pop[1]),
    .east_valid        (east_valid[1]),
    .east_data         (east_data[1]),
    .west_valid        (west_valid[1]),
    .west_data         (west_data[1])
  );

  depth_lane #(
    .UPPER_CANDIDATES (UPPER_CANDIDATES),
    .HAS_LEFT         (1'b1),
    .HAS_RIGHT        (1'b1)
  ) u_lane2 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .luma_weight       (luma_weight),
    .chroma_weight     (chroma_weight),
    .step_axial        (step_axial),
    .step_diagonal     (step_diagonal),
    .step_knight       (step_knight),
    .confidence_points (confidence_points),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .last_pass         (last_pass),
    .col_last          (col_last),
    .col_next_to_last  (col_next_to_last),
    .row_last          (row_last),
    .group_last        (group_last),
    .guide_word_last   (guide_word_last),
    .pass_done         (lane_done[2]),
    .framing_error     (lane_framing_error[2]),
    .s_tdata           (s_axis2_tdata),
    .s_tvalid          (s_axis2_tvalid),
    .s_tready          (s_axis2_tready),
    .s_tlast           (s_axis2_tlast),
    .s_tuser           (s_axis2_tuser),
    .m_tdata           (m_axis2_tdata),
    .m_tvalid          (m_axis2_tvalid),
    .m_tready          (m_axis2_tready),
    .m_tlast           (m_axis2_tlast),
    .m_tuser           (m_axis2_tuser),
    .left_count        (left_count[2]),
    .left_entries      (left_entries[2]),
    .left_pop          (left_pop[2]),
    .right_count       (right_count[2]),
    .right_entries     (right_entries[2]),
    .right_pop         (right_pop[2]),
    .east_valid        (east_valid[2]),
    .east_data         (east_data[2]),
    .west_valid        (west_valid[2]),
    .west_data         (west_data[2])
  );

  depth_lane #(
    .UPPER_CANDIDATES (UPPER_CANDIDATES),
    .HAS_LEFT         (1'b1),
    .HAS_RIGHT        (1'b0)
  ) u_lane3 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .luma_weight       (luma_weight),
    .chroma_weight     (chroma_weight),
    .step_axial        (step_axial),
    .step_diagonal     (step_diagonal),
    .step_knight       (step_knight),
    .confidence_points (confidence_points),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .last_pass         (last_pass),
    .col_last          (col_last),
    .col_next_to_last  (col_next_to_last),
    .row_last          (row_last),
    .group_last        (group_last),
    .guide_word_last   (guide_word_last),
    .pass_done         (lane_done[3]),
    .framing_error     (lane_framing_error[3]),
    .s_tdata           (s_axis3_tdata),
    .s_tvalid          (s_axis3_tvalid),
    .s_tready          (s_axis3_tready),
    .s_tlast           (s_axis3_tlast),
    .s_tuser           (s_axis3_tuser),
    .m_tdata           (m_axis3_tdata),
    .m_tvalid          (m_axis3_tvalid),
    .m_tready          (m_axis3_tready),
    .m_tlast           (m_axis3_tlast),
    .m_tuser           (m_axis3_tuser),
    .left_count        (left_count[3]),
    .left_entries      (left_entries[3]),
    .left_pop          (left_pop[3]),
    .right_count       (right_count[3]),
    .right_entries     (right_entries[3]),
    .right_pop         (right_pop[3]),
    .east_valid        (east_valid[3]),
    .east_data         (east_data[3]),
    .west_valid        (west_valid[3]),
    .west_data         (west_data[3])
  );

endmodule
