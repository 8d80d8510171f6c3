--- a/tb/depth_completion_tb.sv
+++ b/tb/depth_completion_tb.sv
@@ -17,6 +17,9 @@
   localparam int MAX_STALLS   = 256;
   localparam int MAX_FLIPS    = 16;
 
+  localparam int UPPER_CANDIDATES = 3;
+  localparam int MAX_DISTANCE     = 16383;
+
   localparam logic [11:0] CONTROL_ADDR  = 12'h000;
   localparam logic [11:0] STATUS_ADDR   = 12'h004;
   localparam logic [11:0] WEIGHTS_ADDR  = 12'h008;
@@ -33,6 +36,7 @@
   localparam logic [31:0] START            = 32'h0000_0001;
   localparam logic [31:0] DONE_IRQ_ENABLE  = 32'h0000_0002;
   localparam logic [31:0] ERROR_IRQ_ENABLE = 32'h0000_0004;
+  localparam logic [31:0] CLIP_ENABLE      = 32'h0000_0008;
 
   localparam logic [31:0] BUSY           = 32'h0000_0001;
   localparam logic [31:0] DONE           = 32'h0000_0002;
@@ -242,6 +246,7 @@
   logic [79:0] input_words  [LANES*PASSES*MAX_PIXELS];
   logic [47:0] output_words [LANES*PASSES*MAX_PIXELS];
   logic [31:0] case_config  [CONFIG_WORDS];
+  logic [31:0] case_control;
   logic [79:0] file_words   [$];
   string       loaded_case;
   int          strip_width;
@@ -300,10 +305,23 @@
 
   always begin : case_loader
     string folder;
+    int    handle;
 
     wait (load_request);
     folder = {"tests/cases/", load_name, "/"};
 
+    // CONTROL bits of the case's START, where the case has them
+    case_control = 32'h0;
+    handle = $fopen({folder, "control.hex"}, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      read_hex_file({folder, "control.hex"}, 8);
+      if (file_words.size() != 1)
+        fatal($sformatf("%scontrol.hex holds %0d words", folder, file_words.size()));
+      else
+        case_control = file_words[0][31:0];
+    end
+
     read_hex_file({folder, "config.hex"}, 8);
     if (file_words.size() != CONFIG_WORDS)
       fatal($sformatf("%sconfig.hex holds %0d words", folder, file_words.size()));
@@ -380,6 +398,155 @@
   endfunction
 
   // ==========================================================
+  // Expected words computed from the input words
+  // ==========================================================
+  // A case file holds the outputs of one clip setting. The other setting,
+  // and flags changed per pass, get their words from this raster of the
+  // whole frame, which is first held against the case's own outputs.
+  bit          model_request = 1'b0;
+  bit          model_clip;
+  bit          model_verify;
+  int          model_mismatches;
+  logic [13:0] model_distance [LANES*MAX_PIXELS];
+  logic [11:0] model_label    [LANES*MAX_PIXELS];
+  logic [15:0] model_depth    [LANES*MAX_PIXELS];
+
+  function automatic logic [79:0] frame_word(input int pass, input int row, input int column);
+    return input_words[word_slot(pass, column / strip_width, row * strip_width + column % strip_width)];
+  endfunction
+
+  function automatic int difference(input logic [9:0] first, input logic [9:0] second);
+    return (first > second) ? int'(first) - int'(second) : int'(second) - int'(first);
+  endfunction
+
+  function automatic int edge_cost(input logic [79:0] pixel, input logic [79:0] neighbour, input int offset);
+    int colour;
+    int step;
+
+    colour = (int'(case_config[0][3:0]) * difference(pixel[9:0], neighbour[9:0]) +
+              int'(case_config[0][11:8]) * (difference(pixel[19:10], neighbour[19:10]) +
+                                            difference(pixel[29:20], neighbour[29:20]))) >> 2;
+    case (offset)
+      0:       step = int'(case_config[1][7:0]);
+      1, -1:   step = int'(case_config[1][15:8]);
+      default: step = int'(case_config[1][23:16]);
+    endcase
+    return colour + step;
+  endfunction
+
+  function automatic int saturate(input int distance);
+    return (distance > MAX_DISTANCE) ? MAX_DISTANCE : distance;
+  endfunction
+
+  function automatic int point(input int index);
+    return int'(case_config[3 + index / 4][8 * (index % 4) +: 8]);
+  endfunction
+
+  function automatic logic [7:0] confidence_of(input int distance);
+    int index;
+    int fraction;
+
+    if (distance >= 15360)
+      return 8'(point(15));
+    index    = distance >> 10;
+    fraction = distance & 1023;
+    return 8'((1024 * point(index) + (point(index + 1) - point(index)) * fraction) >> 10);
+  endfunction
+
+  always begin : model_server
+    logic [79:0] word;
+    logic [47:0] expected;
+    int          columns;
+    int          place;
+    int          above;
+    int          cost;
+    int          distance;
+    int          label;
+    int          depth;
+    int          slot;
+
+    wait (model_request);
+    columns          = LANES * strip_width;
+    model_mismatches = 0;
+    for (int pass = 1; pass <= PASSES; pass++)
+      for (int row = 0; row < row_count; row++)
+        for (int column = 0; column < columns; column++) begin
+          word  = frame_word(pass, row, column);
+          place = row * columns + column;
+
+          if (model_clip && word[73]) begin
+            distance = MAX_DISTANCE;
+            label    = 0;
+            depth    = 0;
+          end else begin
+            // Own prior first
+            if (pass == 1 && !word[72]) begin
+              distance = MAX_DISTANCE;
+              label    = 0;
+              depth    = 0;
+            end else begin
+              distance = (pass == 1) ? 0 : int'(word[43:30]);
+              label    = int'(word[55:44]);
+              depth    = int'(word[71:56]);
+            end
+
+            // Upper candidates, left to right
+            for (int offset = -(UPPER_CANDIDATES / 2); offset <= UPPER_CANDIDATES / 2; offset++)
+              if (row > 0 && column + offset >= 0 && column + offset < columns) begin
+                above = place - columns + offset;
+                cost  = saturate(int'(model_distance[above]) +
+                                 edge_cost(word, frame_word(pass, row - 1, column + offset), offset));
+                if (cost < distance) begin
+                  distance = cost;
+                  label    = int'(model_label[above]);
+                  depth    = int'(model_depth[above]);
+                end
+              end
+
+            // Left candidate, only when strictly cheaper
+            if (column > 0) begin
+              cost = saturate(int'(model_distance[place - 1]) +
+                              edge_cost(word, frame_word(pass, row, column - 1), 0));
+              if (cost < distance) begin
+                distance = cost;
+                label    = int'(model_label[place - 1]);
+                depth    = int'(model_depth[place - 1]);
+              end
+            end
+          end
+
+          model_distance[place] = 14'(distance);
+          model_label[place]    = 12'(label);
+          model_depth[place]    = 16'(depth);
+
+          if (pass == PASSES)
+            expected = {12'd0, confidence_of(distance), 12'(label), 16'(depth)};
+          else
+            expected = {6'd0, 16'(depth), 12'(label), 14'(distance)};
+          slot = word_slot(pass, column / strip_width, row * strip_width + column % strip_width);
+          if (model_verify && output_words[slot] !== expected) begin
+            model_mismatches++;
+            if (model_mismatches <= 4)
+              error($sformatf("case %s pass %0d lane %0d pixel %0d: file %012h, computed %012h",
+                              loaded_case, pass, column / strip_width, row * strip_width + column % strip_width,
+                              output_words[slot], expected));
+          end
+          output_words[slot] = expected;
+        end
+
+    // The words may differ from the files now, so the next load reads them again
+    loaded_case   = "";
+    model_request = 0;
+  end
+
+  task automatic compute_outputs(input bit clip, input bit verify);
+    model_clip    = clip;
+    model_verify  = verify;
+    model_request = 1;
+    wait (!model_request);
+  endtask
+
+  // ==========================================================
   // Stream engine state
   // ==========================================================
   bit          frame_armed = 1'b0;
@@ -864,7 +1031,7 @@
 
   function automatic logic [31:0] writable_bits(input int index);
     case (index)
-      0:       return 32'h0000_0006;
+      0:       return 32'h0000_000E;
       2:       return 32'h0000_0F0F;
       3:       return 32'h00FF_FFFF;
       4:       return 32'h0FFF_03FF;
@@ -1382,6 +1549,8 @@
   // ==========================================================
   // Frames
   // ==========================================================
+  logic [31:0] frame_enables = 32'h0;
+
   task automatic configure_case(input string name);
     load_case(name);
     write_config();
@@ -1390,7 +1559,7 @@
   task automatic run_frame(input string name, input logic [31:0] sticky, input string what);
     configure_case(name);
     arm_frame();
-    start_frame(32'h0);
+    start_frame(frame_enables);
     wait_frame_outputs(what);
     close_frame(sticky, what);
   endtask
@@ -1398,11 +1567,27 @@
   // Same configuration, frame started again
   task automatic rerun_frame(input logic [31:0] sticky, input string what);
     arm_frame();
-    start_frame(32'h0);
+    start_frame(frame_enables);
     wait_frame_outputs(what);
     close_frame(sticky, what);
   endtask
 
+  // Case files loaded afresh, with the computed words held against them
+  task automatic configure_clip_case(input string name);
+    loaded_case = "";
+    load_case(name);
+    compute_outputs(case_control[3], 1'b1);
+    write_config();
+  endtask
+
+  task automatic clip_frame(input bit clip, input string what);
+    compute_outputs(clip, 1'b0);
+    arm_frame();
+    start_frame(clip ? CLIP_ENABLE : 32'h0);
+    wait_frame_outputs(what);
+    close_frame(0, what);
+  endtask
+
   // Random register contents with a legal geometry
   task automatic randomize_registers();
     logic [11:0] address [6] = '{WEIGHTS_ADDR, STEPS_ADDR, CONF0_ADDR, CONF0_ADDR + 4, CONF0_ADDR + 8, CONF0_ADDR + 12};
@@ -2299,7 +2484,7 @@
     if (kind != RESET_CORE && bus_low == -1)
       hresetn_drive = 0;
     start_expected = 1;
-    bus_write_cycle(CONTROL_ADDR, START);
+    bus_write_cycle(CONTROL_ADDR, START | frame_enables);
     if (kind != RESET_CORE && bus_low == 0)
       hresetn_drive = 0;
     bus_idle();
@@ -2449,6 +2634,387 @@
   endtask
 
   // ==========================================================
+  // Clipped pixels
+  // ==========================================================
+  // Every run of the second revision ends with the clip checks below that
+  // suit its traffic, because the bench may have no more than twelve runs.
+  task automatic clip_workload();
+    configure_clip_case("workload");
+    measure_throughput = 1;
+    worst_window       = -1;
+    clip_frame(1'b1, "workload with CLIP_ENABLE");
+    measure_throughput = 0;
+    if (worst_window < 990)
+      error($sformatf("workload with CLIP_ENABLE: a lane took only %0d pixels in 1000 cycles", worst_window));
+  endtask
+
+  task automatic clip_backpressure();
+    string names [4] = '{"clip_regions", "clip_seed", "clip_boundary", "clip_off"};
+    int    first;
+    bit    clip;
+
+    foreach (names[i]) begin
+      configure_clip_case(names[i]);
+      first = random_below(2);
+      for (int round = 0; round < 2; round++) begin
+        clear_stimulus();
+        prefetch = (random_below(2) == 1);
+        for (int lane = 0; lane < LANES; lane++) begin
+          set_flow(0, lane, random_range(0, 3), random_range(5, 60));
+          set_flow(1, lane, random_range(0, 3), random_range(5, 60));
+        end
+        clip = ((first + round) % 2 == 1);
+        clip_frame(clip, $sformatf("%s, CLIP_ENABLE %0b", names[i], clip));
+      end
+    end
+
+    // Random flags in the exchange columns
+    configure_clip_case("boundary");
+    for (int lane = 0; lane < LANES; lane++) begin
+      set_flow(0, lane, FLOW_RANDOM, random_range(10, 50));
+      set_flow(1, lane, FLOW_RANDOM, random_range(20, 60));
+    end
+    clip_frame(1'b1, "boundary, CLIP_ENABLE 1");
+    clear_stimulus();
+  endtask
+
+  task automatic clip_stalls();
+    int width;
+
+    // Flags cleared on passes 2 and 5 and drawn afresh on pass 4
+    clear_stimulus();
+    configure_clip_case("clip_regions");
+    width = strip_width;
+    for (int lane = 0; lane < LANES; lane++)
+      for (int index = 0; index < pixel_count; index++) begin
+        input_words[word_slot(2, lane, index)][73] = 1'b0;
+        input_words[word_slot(5, lane, index)][73] = 1'b0;
+        input_words[word_slot(4, lane, index)][73] = (random_below(5) == 0);
+      end
+
+    // Stalls at pass starts, where the next pass's first beat waits
+    for (int pass = 1; pass <= PASSES; pass++)
+      for (int lane = 0; lane < LANES; lane++)
+        add_stall(lane, 0, pass, 0, 40 + 9 * lane);
+    for (int row = 0; row < row_count; row++) begin
+      add_stall(row % LANES, 1, 1 + row % PASSES, row * width + width - 1, 3 + row);
+      add_stall((row + 2) % LANES, 0, 1 + (row + 3) % PASSES, row * width + 1, 2);
+    end
+    clip_frame(1'b1, "flags changed per pass, CLIP_ENABLE 1, with stalls");
+
+    clear_stimulus();
+    set_all_flow(FLOW_PATTERN, 0, FLOW_PATTERN, 0);
+    clip_frame(1'b0, "flags changed per pass, CLIP_ENABLE 0");
+    clear_stimulus();
+  endtask
+
+  task automatic clip_registers();
+    logic [31:0] value;
+    int          cycles;
+
+    // Read-back, alone and among the other bits
+    bus_write(CONTROL_ADDR, CLIP_ENABLE);
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "CLIP_ENABLE written alone");
+    bus_write(CONTROL_ADDR, 32'hFFFF_FFF6);
+    expect_read(CONTROL_ADDR, DONE_IRQ_ENABLE | ERROR_IRQ_ENABLE, "every CONTROL bit written but CLIP_ENABLE");
+
+    // Byte lanes
+    bus_write(CONTROL_ADDR, 32'hFFFF_FF08, 3'd0);
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "byte write of CLIP_ENABLE");
+    bus_write(CONTROL_ADDR | 12'h1, 32'hFFFF_00F7, 3'd0);
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "byte write to CONTROL byte 1");
+    bus_write(CONTROL_ADDR | 12'h2, 32'h0000_FFF7, 3'd1);
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "halfword write to the upper half of CONTROL");
+    bus_write(CONTROL_ADDR, 32'hFFFF_0004, 3'd1);
+    expect_read(CONTROL_ADDR, ERROR_IRQ_ENABLE, "halfword write that clears CLIP_ENABLE");
+    check_registers("after the CLIP_ENABLE writes");
+
+    // Reads in the transfers after writes
+    bus_write_cycle(CONTROL_ADDR, CLIP_ENABLE | DONE_IRQ_ENABLE);
+    bus_read_cycle(CONTROL_ADDR);
+    bus_write_cycle(CONTROL_ADDR, 32'h0);
+    value = read_data;
+    bus_read_cycle(CONTROL_ADDR);
+    bus_idle();
+    if (value !== (CLIP_ENABLE | DONE_IRQ_ENABLE) || read_data !== 32'h0)
+      error($sformatf("CONTROL read %08h and %08h after writes of %08h and 0", value, read_data,
+                      CLIP_ENABLE | DONE_IRQ_ENABLE));
+
+    // Transfers that must leave CLIP_ENABLE alone
+    foreach (UNMAPPED_PROBE[i])
+      bus_write_cycle(UNMAPPED_PROBE[i], CLIP_ENABLE);
+    bus_cycle(1'b1, IDLE, 1'b1, CONTROL_ADDR, 3'd2, CLIP_ENABLE, 1'b1);
+    bus_cycle(1'b1, BUSY_T, 1'b1, CONTROL_ADDR, 3'd2, CLIP_ENABLE, 1'b1);
+    bus_cycle(1'b0, NONSEQ, 1'b1, CONTROL_ADDR, 3'd2, CLIP_ENABLE, 1'b1);
+    bus_cycle(1'b1, NONSEQ, 1'b1, CONTROL_ADDR, 3'd2, CLIP_ENABLE, 1'b0);
+    bus_cycle(1'b1, NONSEQ, 1'b0, CONTROL_ADDR, 3'd2, CLIP_ENABLE, 1'b1);
+    bus_idle();
+    expect_read(CONTROL_ADDR, 32'h0, "CONTROL after writes elsewhere and transfers not taken");
+
+    // irq does not follow CLIP_ENABLE
+    configure_clip_case("clip_seed");
+    arm_frame();
+    start_frame(CLIP_ENABLE);
+    bus_write(CONTROL_ADDR, START | CLIP_ENABLE);
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "START with CLIP_ENABLE while busy");
+    wait_frame_outputs("clip_seed, CLIP_ENABLE 1");
+    poll_status(BUSY, 0, 200, "clip_seed, CLIP_ENABLE 1", value, cycles);
+    busy_watch = 0;
+    if (value !== (CORE_READY | DONE | START_IGNORED))
+      error($sformatf("STATUS %08h after a clipped frame with START while busy", value));
+    check_irq("DONE and START_IGNORED, CLIP_ENABLE alone");
+    bus_write(CONTROL_ADDR, CLIP_ENABLE | DONE_IRQ_ENABLE);
+    check_irq("DONE and START_IGNORED, CLIP_ENABLE and DONE enable");
+    bus_write(STATUS_ADDR, DONE);
+    check_irq("START_IGNORED, CLIP_ENABLE and DONE enable");
+    bus_write(CONTROL_ADDR, CLIP_ENABLE | ERROR_IRQ_ENABLE);
+    check_irq("START_IGNORED, CLIP_ENABLE and error enable");
+    bus_write(STATUS_ADDR, START_IGNORED);
+    expect_status(CORE_READY, "after the clipped frame");
+    check_irq("all clear, CLIP_ENABLE and error enable");
+    bus_write(CONTROL_ADDR, 32'h0);
+    check_registers("after the CLIP_ENABLE checks");
+  endtask
+
+  // CONTROL written at each pass start with CLIP_ENABLE turned over, and
+  // START among the writes in pass 6
+  task automatic turn_enable_per_pass(input logic [31:0] first, input string what);
+    logic [31:0] value;
+    int          pass;
+
+    value = first;
+    pass  = 0;
+    while (!frame_finished) begin
+      if (frame_running && current_pass != pass) begin
+        pass  = current_pass;
+        value = value ^ CLIP_ENABLE;
+        bus_write(CONTROL_ADDR, (pass == PASSES) ? (START | value) : value);
+        expect_read(CONTROL_ADDR, value, $sformatf("%s, CONTROL written in pass %0d", what, pass));
+      end else
+        bus_idle();
+    end
+  endtask
+
+  task automatic clip_collisions();
+    logic [31:0] value;
+    bit          clip;
+    string       what;
+
+    configure_clip_case("clip_boundary");
+
+    // Writes while busy leave the running frame alone
+    for (int round = 0; round < 2; round++) begin
+      clip = (round == 1);
+      what = $sformatf("CLIP_ENABLE %0b turned over in every pass", clip);
+      compute_outputs(clip, 1'b0);
+      arm_frame();
+      start_frame(clip ? CLIP_ENABLE : 32'h0);
+      turn_enable_per_pass(clip ? CLIP_ENABLE : 32'h0, what);
+      close_frame(START_IGNORED, what);
+    end
+
+    // Each frame takes the bit of its own START write
+    bus_write(CONTROL_ADDR, CLIP_ENABLE | DONE_IRQ_ENABLE);
+    compute_outputs(1'b0, 1'b0);
+    arm_frame();
+    start_frame(32'h0);
+    expect_read(CONTROL_ADDR, 32'h0, "START without CLIP_ENABLE after CONTROL held it");
+    wait_frame_outputs("START without CLIP_ENABLE after CONTROL held it");
+    close_frame(0, "START without CLIP_ENABLE after CONTROL held it");
+    clip_frame(1'b1, "START with CLIP_ENABLE after CONTROL held 0");
+
+    // CONTROL written in the transfer after START
+    for (int round = 0; round < 2; round++) begin
+      clip = (round == 0);
+      compute_outputs(clip, 1'b0);
+      arm_frame();
+      start_expected = 1;
+      bus_write_cycle(CONTROL_ADDR, START | (clip ? CLIP_ENABLE : 32'h0));
+      bus_write_cycle(CONTROL_ADDR, clip ? 32'h0 : CLIP_ENABLE);
+      bus_read_cycle(CONTROL_ADDR);
+      bus_idle();
+      busy_watch = 1;
+      if (read_data !== (clip ? 32'h0 : CLIP_ENABLE))
+        error($sformatf("CONTROL %08h after a write in the transfer after START", read_data));
+      what = $sformatf("CLIP_ENABLE %0b at START, turned over in the next transfer", clip);
+      wait_frame_outputs(what);
+      close_frame(0, what);
+    end
+
+    // START by a byte write, and by a halfword write after CONTROL held the enable
+    for (int round = 0; round < 2; round++) begin
+      clip = (round == 0);
+      bus_write(CONTROL_ADDR, clip ? 32'h0 : CLIP_ENABLE);
+      compute_outputs(clip, 1'b0);
+      arm_frame();
+      start_expected = 1;
+      if (clip)
+        bus_write_cycle(CONTROL_ADDR, 32'hFFFF_FF00 | START | CLIP_ENABLE, 3'd0);
+      else
+        bus_write_cycle(CONTROL_ADDR, 32'hFFFF_0000 | START, 3'd1);
+      bus_read_cycle(STATUS_ADDR);
+      bus_idle();
+      busy_watch = 1;
+      if ((read_data & BUSY) == 0)
+        error($sformatf("BUSY not set after a narrow START write: STATUS %08h", read_data));
+      what = clip ? "START as a byte write with CLIP_ENABLE" : "START as a halfword write without CLIP_ENABLE";
+      wait_frame_outputs(what);
+      close_frame(0, what);
+    end
+
+    // An ignored or refused START still loads CLIP_ENABLE
+    compute_outputs(1'b0, 1'b0);
+    arm_frame();
+    start_frame(32'h0);
+    bus_write(CONTROL_ADDR, START | CLIP_ENABLE);
+    expect_status(CORE_READY | BUSY | START_IGNORED, "START with CLIP_ENABLE while busy");
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "CONTROL after an ignored START");
+    wait_frame_outputs("unclipped frame with START and CLIP_ENABLE while busy");
+    close_frame(START_IGNORED, "unclipped frame with START and CLIP_ENABLE while busy");
+    bus_write(CONTROL_ADDR, 32'h0);
+    bus_write(GEOMETRY_ADDR, 32'h0003_0000);
+    bus_write(CONTROL_ADDR, START | CLIP_ENABLE);
+    expect_status(CORE_READY | GEOMETRY_ERROR, "START with CLIP_ENABLE and width 0");
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "CONTROL after a refused START");
+    bus_write(STATUS_ADDR, GEOMETRY_ERROR);
+    bus_write(GEOMETRY_ADDR, case_config[2]);
+    clip_frame(1'b0, "unclipped frame after a refused START with CLIP_ENABLE");
+  endtask
+
+  task automatic clip_core_reset();
+    logic [31:0] value;
+    int          cycles;
+
+    // A core reset in a clipped frame keeps CLIP_ENABLE
+    clear_stimulus();
+    configure_clip_case("clip_regions");
+    arm_frame();
+    start_frame(CLIP_ENABLE);
+    while (current_pass < 3 || output_count[2] < 60)
+      bus_idle();
+    core_reset_in_frame(core_reset_minimum(), "core reset in a clipped frame", 1'b0);
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "CLIP_ENABLE after a core reset");
+    clip_frame(1'b0, "unclipped frame after a core reset in a clipped frame");
+
+    // START with CLIP_ENABLE while CORE_READY is 0
+    core_reset_at($realtime, 600.0);
+    poll_status(CORE_READY, 0, 40, "core reset", value, cycles);
+    bus_write(CONTROL_ADDR, START | CLIP_ENABLE);
+    expect_status(START_IGNORED, "START with CLIP_ENABLE during core reset");
+    expect_read(CONTROL_ADDR, CLIP_ENABLE, "CONTROL after START during core reset");
+    wait_core_reset_done();
+    wait_core_ready("after START with CLIP_ENABLE during core reset", 0);
+    expect_status(CORE_READY | START_IGNORED, "after START with CLIP_ENABLE during core reset");
+    bus_write(STATUS_ADDR, START_IGNORED);
+    clip_frame(1'b1, "clipped frame after START during core reset");
+  endtask
+
+  task automatic clip_bus_reset();
+    logic [31:0] value;
+    int          cycles;
+
+    // HRESETn clears CLIP_ENABLE, and the frame keeps its copy
+    configure_clip_case("clip_boundary");
+    arm_frame();
+    start_frame(CLIP_ENABLE | DONE_IRQ_ENABLE);
+    while (current_pass < 3)
+      bus_idle();
+    hresetn_drive = 0;
+    bus_idle(16);
+    hresetn_drive = 1;
+    bus_read_cycle(CONTROL_ADDR);
+    bus_idle();
+    if (read_data !== 32'h0)
+      error($sformatf("CONTROL %08h in the first cycle after HRESETn in a clipped frame", read_data));
+    check_registers("after HRESETn in a clipped frame");
+    wait_frame_outputs("clipped frame across HRESETn");
+    poll_status(BUSY, 0, 200, "clipped frame across HRESETn", value, cycles);
+    busy_watch = 0;
+    if (value !== CORE_READY)
+      error($sformatf("STATUS %08h after the clipped frame that crossed HRESETn", value));
+    write_config();
+    clip_frame(1'b1, "clipped frame after HRESETn");
+
+    // Writes during HRESETn are ignored
+    hresetn_drive = 0;
+    bus_idle();
+    bus_write_cycle(CONTROL_ADDR, CLIP_ENABLE);
+    bus_write_cycle(CONTROL_ADDR, START | CLIP_ENABLE);
+    bus_idle(16);
+    hresetn_drive = 1;
+    bus_idle();
+    expect_read(CONTROL_ADDR, 32'h0, "CONTROL after writes during HRESETn");
+    expect_status(CORE_READY, "after START during HRESETn");
+    write_config();
+
+    // Both resets in a clipped frame
+    arm_frame();
+    start_frame(CLIP_ENABLE);
+    while (current_pass < 4 || output_count[3] < 30)
+      bus_idle();
+    hresetn_drive = 0;
+    core_reset_at($realtime + hclk_period, 120.0);
+    bus_idle(4);
+    while (core_pulse_armed)
+      bus_idle();
+    hresetn_drive = 1;
+    bus_idle();
+    busy_watch = 0;
+    poll_status(CORE_READY, CORE_READY, 400, "both resets in a clipped frame", value, cycles);
+    expect_status(CORE_READY, "after both resets in a clipped frame");
+    check_registers("after both resets in a clipped frame");
+    write_config();
+    clip_frame(1'b0, "unclipped frame after both resets");
+  endtask
+
+  task automatic clip_reset_min();
+    logic [31:0] kept [16];
+    logic [31:0] enables;
+    string       what;
+
+    configure_clip_case("small");
+    for (int kind = 0; kind < 3; kind++) begin
+      what = $sformatf("%s at minimum length with random enables", reset_name(kind));
+      randomize_registers();
+      write_config();
+      for (int lane = 0; lane < LANES; lane++) begin
+        set_flow(0, lane, random_range(0, 3), random_range(5, 60));
+        set_flow(1, lane, random_range(0, 3), random_range(5, 60));
+      end
+      enables = random_word() & (DONE_IRQ_ENABLE | ERROR_IRQ_ENABLE | CLIP_ENABLE);
+      compute_outputs(enables[3], 1'b0);
+      arm_frame();
+      start_frame(enables);
+      bus_idle(random_range(20, 900));
+      kept = shadow;
+      minimum_reset(kind, (kind == RESET_BUS) ? 0.0 : random_below(2500) / 1000.0);
+      settle_after_reset(kind, 1, 1, kept, what);
+
+      clear_stimulus();
+      write_config();
+      frame_enables = random_word() & CLIP_ENABLE;
+      compute_outputs(frame_enables[3], 1'b0);
+      rerun_frame(0, {what, ", next frame"});
+    end
+    frame_enables = 32'h0;
+  endtask
+
+  // HRESETn across the START of a clipped frame. A frame that runs must be
+  // clipped, with the whole copy taken at START.
+  task automatic clip_reset_sweep();
+    configure_clip_case("small");
+    frame_enables = CLIP_ENABLE;
+    compute_outputs(1'b1, 1'b0);
+    for (int position = -2; position <= 6; position++)
+      sweep_start(RESET_BUS, position);
+    for (int position = -1; position <= 4; position++)
+      sweep_start(RESET_BOTH, position);
+    frame_enables = 32'h0;
+    compute_outputs(1'b0, 1'b0);
+    rerun_frame(0, "unclipped frame after the sweep");
+  endtask
+
+  // ==========================================================
   // Main sequence
   // ==========================================================
   initial begin : main
@@ -2562,6 +3128,19 @@
       default:        fatal($sformatf("unknown test %s", test_name));
     endcase
 
+    case (test_name)
+      "workload":     clip_workload();
+      "backpressure": clip_backpressure();
+      "stalls":       clip_stalls();
+      "registers":    clip_registers();
+      "collisions":   clip_collisions();
+      "core_reset":   clip_core_reset();
+      "bus_reset":    clip_bus_reset();
+      "reset_min":    clip_reset_min();
+      "reset_sweep":  clip_reset_sweep();
+      default:        ;
+    endcase
+
     bus_idle(20);
     if (frame_running || core_pulse_armed)
       error("run ended with a frame or a reset still open");
