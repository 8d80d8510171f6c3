# ==========================================================================
# rtl.patch  Second revision: clipped pixels leave unreached
# ==========================================================================

--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -6,7 +6,7 @@
   input  logic         HCLK,
   input  logic         HRESETn,
   input  logic         start_hclk,
-  input  logic [181:0] config_hclk,
+  input  logic [182:0] config_hclk,
   output logic         busy_hclk,
   output logic         core_ready_hclk,
   output logic         done_hclk,
@@ -15,7 +15,7 @@
   output logic         framing_error_hclk,
   input  logic         core_clk,
   input  logic         core_rst,
-  output logic [181:0] config_core,
+  output logic [182:0] config_core,
   output logic         frame_start_core,
   input  logic         frame_busy_core,
   input  logic         exchange_error_core,
@@ -154,7 +154,7 @@
   // Holding registers have no reset, so an HRESETn that cuts the request short
   // still leaves the core a whole copy. They load only in the idle state,
   // after the core has taken the previous copy.
-  logic [181:0] holding;
+  logic [182:0] holding;
 
   always_ff @(posedge HCLK) begin
     if (HRESETn && start_hclk && owned_state == OWNED_IDLE)
--- a/rtl/depth_completion.sv
+++ b/rtl/depth_completion.sv
@@ -95,7 +95,7 @@
   );
 
   logic         start_hclk;
-  logic [181:0] config_hclk;
+  logic [182:0] config_hclk;
   logic         busy_hclk;
   logic         core_ready_hclk;
   logic         done_hclk;
@@ -127,7 +127,7 @@
     .framing_error_hclk  (framing_error_hclk)
   );
 
-  logic [181:0] config_core;
+  logic [182:0] config_core;
   logic         frame_start_core;
   logic         frame_busy_core;
   logic         exchange_error_core;
@@ -161,6 +161,7 @@
   logic [9:0]   strip_width;
   logic [11:0]  row_count;
   logic [127:0] confidence_points;
+  logic         clip_enable;
 
   assign luma_weight       = config_core[3:0];
   assign chroma_weight     = config_core[7:4];
@@ -170,6 +171,7 @@
   assign strip_width       = config_core[41:32];
   assign row_count         = config_core[53:42];
   assign confidence_points = config_core[181:54];
+  assign clip_enable       = config_core[182];
 
   // ------------------------------------------------------------
   // Pass sequencer
@@ -321,6 +323,7 @@
     .step_diagonal     (step_diagonal),
     .step_knight       (step_knight),
     .confidence_points (confidence_points),
+    .clip_enable       (clip_enable),
     .pass_start        (pass_start),
     .first_pass        (first_pass),
     .last_pass         (last_pass),
@@ -367,6 +370,7 @@
     .step_diagonal     (step_diagonal),
     .step_knight       (step_knight),
     .confidence_points (confidence_points),
+    .clip_enable       (clip_enable),
     .pass_start        (pass_start),
     .first_pass        (first_pass),
     .last_pass         (last_pass),
@@ -413,6 +417,7 @@
     .step_diagonal     (step_diagonal),
     .step_knight       (step_knight),
     .confidence_points (confidence_points),
+    .clip_enable       (clip_enable),
     .pass_start        (pass_start),
     .first_pass        (first_pass),
     .last_pass         (last_pass),
@@ -459,6 +464,7 @@
     .step_diagonal     (step_diagonal),
     .step_knight       (step_knight),
     .confidence_points (confidence_points),
+    .clip_enable       (clip_enable),
     .pass_start        (pass_start),
     .first_pass        (first_pass),
     .last_pass         (last_pass),
--- a/rtl/depth_lane.sv
+++ b/rtl/depth_lane.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]   step_diagonal,
   input  logic [7:0]   step_knight,
   input  logic [127:0] confidence_points,
+  input  logic         clip_enable,
 
   // Pass control
   input  logic         pass_start,
@@ -139,7 +140,7 @@
   logic [5:0] blend_position;
 
   logic        source_valid;
-  logic [72:0] source_word;
+  logic [73:0] source_word;
   logic        sink_ready;
 
   assign pipeline_busy = input_valid | window_valid | delta_valid | weight_valid | cost_valid |
@@ -326,16 +327,16 @@
     beat_last <= s_tlast;
   end
 
-  // Only Y, Cb, Cr, the prior state and the seed flag are kept
+  // Only Y, Cb, Cr, the prior state, the seed flag and the clip flag are kept
   stream_skid #(
-    .WIDTH (73)
+    .WIDTH (74)
   ) u_input_skid (
     .clk       (clk),
     .rst       (rst),
     .accept    (port_state_next != PORT_CLOSED),
     .in_valid  (s_tvalid & port_keep),
     .in_ready  (s_tready),
-    .in_data   (s_tdata[72:0]),
+    .in_data   (s_tdata[73:0]),
     .out_valid (source_valid),
     .out_ready (advance & ~front_done),
     .out_data  (source_word)
@@ -349,7 +350,7 @@
   logic [11:0] take_row;
   logic        take_pixel;
   logic [5:0]  take_position;
-  logic [72:0] input_word;
+  logic [73:0] input_word;
 
   assign take_pixel = advance & ~front_done;
 
@@ -431,6 +432,7 @@
   logic [71:0]      left_near;
   logic [3:0][71:0] left_slot;
   logic [3:0][71:0] right_slot;
+  logic             window_clip;
 
   assign left_slot  = left_entries;
   assign right_slot = right_entries;
@@ -480,6 +482,7 @@
   // wanted here and its distance is taken as 0.
   always_ff @(posedge window_clk) begin
     window_position   <= input_position;
+    window_clip       <= input_word[73] & clip_enable;
     window_upper      <= upper_next;
     window_prior      <= prior_next;
     window_guide      <= input_word[29:0];
@@ -504,6 +507,7 @@
   logic [27:0] delta_left_tag;
   logic [41:0] delta_prior;
   logic [29:0] delta_guide;
+  logic        delta_clip;
 
   always_ff @(posedge delta_clk) begin
     if (rst)
@@ -533,6 +537,7 @@
 
   always_ff @(posedge delta_clk) begin
     delta_position  <= window_position;
+    delta_clip      <= window_clip;
     delta_prior     <= window_prior;
     delta_guide     <= window_guide;
     delta_left_luma <= abs_diff(window_guide[9:0], window_left_guide[9:0]);
@@ -595,6 +600,7 @@
   logic [27:0] weight_left_tag;
   logic [41:0] weight_prior;
   logic [29:0] weight_guide;
+  logic        weight_clip;
 
   always_ff @(posedge weight_clk) begin
     if (rst)
@@ -612,6 +618,7 @@
 
   always_ff @(posedge weight_clk) begin
     weight_position  <= delta_position;
+    weight_clip      <= delta_clip;
     weight_prior     <= delta_prior;
     weight_guide     <= delta_guide;
     weight_left_pair <= weigh(delta_left_luma, delta_left_blue, delta_left_red, delta_left_base);
@@ -632,6 +639,7 @@
   logic [41:0] cost_left;
   logic [41:0] cost_prior;
   logic [29:0] cost_guide;
+  logic        cost_clip;
 
   always_ff @(posedge cost_clk) begin
     if (rst)
@@ -648,6 +656,7 @@
 
   always_ff @(posedge cost_clk) begin
     cost_position <= weight_position;
+    cost_clip     <= weight_clip;
     cost_prior    <= weight_prior;
     cost_guide    <= weight_guide;
     cost_left     <= {weight_left_tag, candidate_cost(weight_left_pair)};
@@ -661,6 +670,7 @@
   logic [41:0] pick_high;
   logic [41:0] pick_left;
   logic [29:0] pick_guide;
+  logic        pick_clip;
   logic [41:0] low_next;
   logic [41:0] high_next;
 
@@ -682,6 +692,7 @@
 
   always_ff @(posedge pick_clk) begin
     pick_position <= cost_position;
+    pick_clip     <= cost_clip;
     pick_low      <= low_next;
     pick_high     <= high_next;
     pick_left     <= cost_left;
@@ -711,11 +722,13 @@
 
   // A bubble leaves as a far candidate with a far edge. The recursion then
   // keeps a known value across bubbles, which four-state simulation needs
-  // at the first compare of the next pass.
+  // at the first compare of the next pass. A clipped pixel leaves the same
+  // way, so that the recursion gives it 16383, label 0 and depth 0 without
+  // a gate in its loop.
   always_ff @(posedge best_clk) begin
     best_position <= pick_position;
     best_guide    <= pick_guide;
-    if (!pick_valid) begin
+    if (!pick_valid || pick_clip) begin
       best_state <= MISSING_STATE;
       best_edge  <= FAR_DISTANCE;
     end else begin
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -17,7 +17,7 @@
   output logic         HRESP,
   output logic         irq,
   output logic         start_hclk,
-  output logic [181:0] config_hclk,
+  output logic [182:0] config_hclk,
   input  logic         busy_hclk,
   input  logic         core_ready_hclk,
   input  logic         done_hclk,
@@ -140,6 +140,7 @@
   logic [31:0] steps;
   logic [31:0] geometry;
   logic [31:0] confidence [4];
+  logic        clip_enable;
 
   always_ff @(posedge HCLK) begin
     if (!HRESETn) begin
@@ -166,11 +167,16 @@
 
   logic [9:0]  strip_width;
   logic [11:0] row_count;
+  logic        clip_copy;
 
   assign strip_width = geometry[9:0];
   assign row_count   = geometry[27:16];
 
-  assign config_hclk = {confidence[3], confidence[2], confidence[1], confidence[0],
+  // CONTROL holds START, so the copy takes the enable written with it
+  assign clip_copy = control_lane ? HWDATA[3] : clip_enable;
+
+  assign config_hclk = {clip_copy,
+                        confidence[3], confidence[2], confidence[1], confidence[0],
                         row_count, strip_width,
                         steps[23:0],
                         weights[11:8], weights[3:0]};
@@ -214,6 +220,7 @@
     if (!HRESETn) begin
       done_irq_enable  <= 1'b0;
       error_irq_enable <= 1'b0;
+      clip_enable      <= 1'b0;
       done             <= 1'b0;
       start_ignored    <= 1'b0;
       aborted          <= 1'b0;
@@ -224,6 +231,7 @@
       if (control_lane) begin
         done_irq_enable  <= HWDATA[1];
         error_irq_enable <= HWDATA[2];
+        clip_enable      <= HWDATA[3];
       end
       done           <= (done           & ~(status_low_lane  & HWDATA[1]))  | done_hclk;
       start_ignored  <= (start_ignored  & ~(status_high_lane & HWDATA[8]))  | start_ignored_set;
@@ -247,7 +255,7 @@
   logic [31:0] status_value;
   logic [31:0] read_value;
 
-  assign control_value = {29'd0, error_irq_enable, done_irq_enable, 1'b0};
+  assign control_value = {28'd0, clip_enable, error_irq_enable, done_irq_enable, 1'b0};
   assign status_value  = {19'd0, geometry_error, framing_error, exchange_error, aborted, start_ignored,
                           5'd0, core_ready_hclk, done, busy_hclk};
 
