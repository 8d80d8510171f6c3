// ============================================================
// depth_completion_tb.sv  Self-checking top-level testbench
// ============================================================
`timescale 1ns/1ps

module depth_completion_tb;

  // ==========================================================
  // Sizes and register map
  // ==========================================================
  localparam int LANES        = 4;
  localparam int PASSES       = 6;
  localparam int MAX_PIXELS   = 8192;
  localparam int CONFIG_WORDS = 7;
  localparam int ERROR_PRINTS = 40;
  localparam int ERROR_LIMIT  = 2000;
  localparam int MAX_STALLS   = 256;
  localparam int MAX_FLIPS    = 16;

  localparam logic [11:0] CONTROL_ADDR  = 12'h000;
  localparam logic [11:0] STATUS_ADDR   = 12'h004;
  localparam logic [11:0] WEIGHTS_ADDR  = 12'h008;
  localparam logic [11:0] STEPS_ADDR    = 12'h00C;
  localparam logic [11:0] GEOMETRY_ADDR = 12'h010;
  localparam logic [11:0] CONF0_ADDR    = 12'h020;
  localparam logic [11:0] ID_ADDR       = 12'h03C;

  localparam logic [11:0] CONFIG_ADDRESS [7] = '{WEIGHTS_ADDR, STEPS_ADDR, GEOMETRY_ADDR, CONF0_ADDR,
                                                 CONF0_ADDR + 12'h4, CONF0_ADDR + 12'h8, CONF0_ADDR + 12'hC};
  localparam logic [11:0] UNMAPPED_PROBE [8] = '{12'h040, 12'h07C, 12'h100, 12'h204,
                                                 12'h400, 12'h800, 12'hA3C, 12'hFFC};

  localparam logic [31:0] START            = 32'h0000_0001;
  localparam logic [31:0] DONE_IRQ_ENABLE  = 32'h0000_0002;
  localparam logic [31:0] ERROR_IRQ_ENABLE = 32'h0000_0004;

  localparam logic [31:0] BUSY           = 32'h0000_0001;
  localparam logic [31:0] DONE           = 32'h0000_0002;
  localparam logic [31:0] CORE_READY     = 32'h0000_0004;
  localparam logic [31:0] START_IGNORED  = 32'h0000_0100;
  localparam logic [31:0] ABORTED        = 32'h0000_0200;
  localparam logic [31:0] EXCHANGE_ERROR = 32'h0000_0400;
  localparam logic [31:0] FRAMING_ERROR  = 32'h0000_0800;
  localparam logic [31:0] GEOMETRY_ERROR = 32'h0000_1000;
  localparam logic [31:0] ERROR_BITS     = 32'h0000_1F00;
  localparam logic [31:0] STATUS_BITS    = 32'h0000_1F07;
  localparam logic [31:0] STICKY_BITS    = 32'h0000_1F02;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY_T = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam int FLOW_FULL    = 0;
  localparam int FLOW_RANDOM  = 1;
  localparam int FLOW_BLIPS   = 2;
  localparam int FLOW_PATTERN = 3;

  localparam int RESET_BUS  = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  // ==========================================================
  // Design under test
  // ==========================================================
  logic                   core_clk;
  logic                   core_rst_n;
  logic                   HCLK;
  logic                   HRESETn;

  logic [LANES-1:0][79:0] s_tdata;
  logic [LANES-1:0]       s_tvalid;
  logic [LANES-1:0]       s_tlast;
  logic [LANES-1:0]       s_tuser;
  wire  [LANES-1:0]       s_tready;
  wire  [LANES-1:0][47:0] m_tdata;
  wire  [LANES-1:0]       m_tvalid;
  logic [LANES-1:0]       m_tready;
  wire  [LANES-1:0]       m_tlast;
  wire  [LANES-1:0]       m_tuser;

  logic                   HSEL;
  logic [11:0]            HADDR;
  logic [1:0]             HTRANS;
  logic                   HWRITE;
  logic [2:0]             HSIZE;
  logic [31:0]            HWDATA;
  logic                   HREADY;
  wire  [31:0]            HRDATA;
  wire                    HREADYOUT;
  wire                    HRESP;
  wire                    irq;

  logic                   scan_en;
  logic                   test_mode;
  logic [15:0]            scan_in;
  wire  [15:0]            scan_out;

  depth_completion dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .HCLK            (HCLK),
    .HRESETn         (HRESETn),
    .s_axis0_tdata   (s_tdata[0]),
    .s_axis0_tvalid  (s_tvalid[0]),
    .s_axis0_tready  (s_tready[0]),
    .s_axis0_tlast   (s_tlast[0]),
    .s_axis0_tuser   (s_tuser[0]),
    .s_axis1_tdata   (s_tdata[1]),
    .s_axis1_tvalid  (s_tvalid[1]),
    .s_axis1_tready  (s_tready[1]),
    .s_axis1_tlast   (s_tlast[1]),
    .s_axis1_tuser   (s_tuser[1]),
    .s_axis2_tdata   (s_tdata[2]),
    .s_axis2_tvalid  (s_tvalid[2]),
    .s_axis2_tready  (s_tready[2]),
    .s_axis2_tlast   (s_tlast[2]),
    .s_axis2_tuser   (s_tuser[2]),
    .s_axis3_tdata   (s_tdata[3]),
    .s_axis3_tvalid  (s_tvalid[3]),
    .s_axis3_tready  (s_tready[3]),
    .s_axis3_tlast   (s_tlast[3]),
    .s_axis3_tuser   (s_tuser[3]),
    .m_axis0_tdata   (m_tdata[0]),
    .m_axis0_tvalid  (m_tvalid[0]),
    .m_axis0_tready  (m_tready[0]),
    .m_axis0_tlast   (m_tlast[0]),
    .m_axis0_tuser   (m_tuser[0]),
    .m_axis1_tdata   (m_tdata[1]),
    .m_axis1_tvalid  (m_tvalid[1]),
    .m_axis1_tready  (m_tready[1]),
    .m_axis1_tlast   (m_tlast[1]),
    .m_axis1_tuser   (m_tuser[1]),
    .m_axis2_tdata   (m_tdata[2]),
    .m_axis2_tvalid  (m_tvalid[2]),
    .m_axis2_tready  (m_tready[2]),
    .m_axis2_tlast   (m_tlast[2]),
    .m_axis2_tuser   (m_tuser[2]),
    .m_axis3_tdata   (m_tdata[3]),
    .m_axis3_tvalid  (m_tvalid[3]),
    .m_axis3_tready  (m_tready[3]),
    .m_axis3_tlast   (m_tlast[3]),
    .m_axis3_tuser   (m_tuser[3]),
    .HSEL            (HSEL),
    .HADDR           (HADDR),
    .HTRANS          (HTRANS),
    .HWRITE          (HWRITE),
    .HSIZE           (HSIZE),
    .HWDATA          (HWDATA),
    .HREADY          (HREADY),
    .HRDATA          (HRDATA),
    .HREADYOUT       (HREADYOUT),
    .HRESP           (HRESP),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================
  // Run settings and reporting
  // ==========================================================
  string   test_name;
  int      seed;
  realtime core_period;
  realtime hclk_period;
  realtime hclk_phase;
  real     hclk_ratio;
  realtime watchdog_limit;
  int      core_half_ps;
  int      hclk_half_ps;
  int      hclk_phase_ps;

  int      error_count;
  bit      stop_request = 1'b0;
  longint  words_checked;
  int      frames_checked;
  int      frames_aborted;

  // A run stops after ERROR_LIMIT errors, so that a broken design does not
  // spend the whole time budget.
  function automatic void error(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("ERROR %0.3f ns  %s", $realtime, message);
    if (error_count == ERROR_LIMIT)
      stop_request = 1;
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns  %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    $display("SUMMARY test %s  seed %0d  frames %0d  aborted %0d  words %0d  errors %0d  end %0.1f ns",
             test_name, seed, frames_checked, frames_aborted, words_checked, error_count, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish(0);
  endfunction

  // A fatal error ends the run from its own process, in the same time step

  function automatic void fatal(input string message);
    error(message);
    stop_request = 1;
  endfunction

  always begin : stopper
    wait (stop_request);
    finish_run();
  end

  // ==========================================================
  // Random numbers
  // ==========================================================
  // xorshift keeps the stimulus a function of +seed alone. $urandom is left
  // to the memory model.
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // ==========================================================
  // Case files
  // ==========================================================
  logic [79:0] input_words  [LANES*PASSES*MAX_PIXELS];
  logic [47:0] output_words [LANES*PASSES*MAX_PIXELS];
  logic [31:0] case_config  [CONFIG_WORDS];
  logic [79:0] file_words   [$];
  string       loaded_case;
  int          strip_width;
  int          row_count;
  int          pixel_count;

  function automatic int word_slot(input int pass, input int lane, input int index);
    return ((pass - 1) * LANES + lane) * MAX_PIXELS + index;
  endfunction

  function automatic bit is_hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  task automatic read_hex_file(input string path, input int digits);
    int          handle;
    int          line_number;
    string       line;
    logic [79:0] value;

    file_words.delete();
    line_number = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, handle) != 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r" ||
                                line[line.len()-1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      if (line.len() != digits) begin
        fatal($sformatf("%s line %0d: %0d digits, expected %0d", path, line_number, line.len(), digits));
        break;
      end
      for (int i = 0; i < digits; i++)
        if (!is_hex_digit(line[i])) begin
          fatal($sformatf("%s line %0d: not hexadecimal", path, line_number));
          break;
        end
      void'($sscanf(line, "%h", value));
      file_words.push_back(value);
    end
    $fclose(handle);
  endtask

  // Case loading runs in its own process so that the file reader is
  // compiled once.
  bit    load_request = 1'b0;
  string load_name;

  always begin : case_loader
    string folder;

    wait (load_request);
    folder = {"tests/cases/", load_name, "/"};

    read_hex_file({folder, "config.hex"}, 8);
    if (file_words.size() != CONFIG_WORDS)
      fatal($sformatf("%sconfig.hex holds %0d words", folder, file_words.size()));
    for (int i = 0; i < CONFIG_WORDS; i++)
      case_config[i] = file_words[i][31:0];

    strip_width = int'(case_config[2][9:0]);
    row_count   = int'(case_config[2][27:16]);
    pixel_count = strip_width * row_count;
    if (pixel_count == 0 || pixel_count > MAX_PIXELS)
      fatal($sformatf("case %s has %0d x %0d pixels per lane", load_name, strip_width, row_count));

    for (int slot = 0; slot < 2 * PASSES * LANES && !stop_request; slot++) begin
      int    pass;
      int    lane;
      string kind;
      string path;

      pass = 1 + slot / (2 * LANES);
      lane = (slot / 2) % LANES;
      if (slot % 2 == 1)
        kind = "out";
      else
        kind = "in";
      path = $sformatf("%s%s_p%0d_l%0d.hex", folder, kind, pass, lane);
      read_hex_file(path, (slot % 2 == 1) ? 12 : 20);
      if (file_words.size() != pixel_count)
        fatal($sformatf("%s holds %0d words, expected %0d", path, file_words.size(), pixel_count));
      for (int i = 0; i < pixel_count && i < file_words.size(); i++)
        if (slot % 2 == 1)
          output_words[word_slot(pass, lane, i)] = file_words[i][47:0];
        else
          input_words[word_slot(pass, lane, i)] = file_words[i];
    end

    loaded_case = load_name;
    note($sformatf("case %s loaded, %0d x %0d pixels per lane", load_name, strip_width, row_count));
    load_request = 0;
  end

  task automatic load_case(input string name);
    if (name == loaded_case)
      return;
    load_name    = name;
    load_request = 1;
    wait (!load_request);
  endtask

  // ==========================================================
  // Generated strip
  // ==========================================================
  // Strips too tall for a case file, or of a width that no case has, are
  // generated. Every pixel is a seed, so its result on passes 1 to 5 is its
  // own label and depth at distance 0, whatever the guide, weights and
  // steps. On pass 6 it leaves with confidence P0, held in generated_point.
  bit         generated_strip = 1'b0;
  logic [7:0] generated_point;

  function automatic logic [41:0] generated_state(input int lane, input int index);
    int row;
    int column;

    row    = index / strip_width;
    column = index % strip_width;
    return {2'(lane), 8'(column), 6'(row >> 6), 12'(row), 14'd0};
  endfunction

  function automatic logic [47:0] generated_output(input int pass, input int lane, input int index);
    logic [41:0] state;

    state = generated_state(lane, index);
    if (pass == PASSES)
      return {12'd0, generated_point, state[25:14], state[41:26]};
    return {6'd0, state};
  endfunction

  // The prior distance is random on pass 1, where a seed must enter at 0
  function automatic logic [79:0] generated_input(input int pass, input int lane, input int index);
    logic [41:0] state;

    state = generated_state(lane, index);
    if (pass == 1)
      state[13:0] = 14'(random_word());
    return {7'(random_word()), 1'b1, state, 30'(random_word())};
  endfunction

  // ==========================================================
  // Stream engine state
  // ==========================================================
  bit          frame_armed = 1'b0;
  bit          frame_running = 1'b0;
  bit          frame_finished = 1'b0;
  bit          foreign_frame = 1'b0;
  int          current_pass;
  int          input_count    [LANES];
  int          output_count   [LANES];
  int          final_delivered;
  realtime     frame_end_time;
  longint      core_cycle;
  realtime     core_edge_time;
  longint      last_progress_cycle;
  int          core_reset_edges;
  bit          core_judging = 1'b0;
  bit          arm_request = 1'b0;
  int          junk_dropped;

  bit          offer_taken    [LANES];
  bit          offer_drop     [LANES];
  bit          offer_is_pixel [LANES];
  int          offer_pass     [LANES];
  int          offer_index    [LANES];
  bit          hold_across_reset [LANES];
  int          junk_pending   [LANES][PASSES+1];

  bit          output_waiting [LANES];
  logic [49:0] output_held    [LANES];

  // Flow control (side 0 is the input, side 1 the output)
  int          flow_mode      [2][LANES];
  int          flow_percent   [2][LANES];
  bit          flow_low       [2][LANES];
  logic [15:0] flow_pattern   [2][LANES];
  int          flow_length    [2][LANES];
  longint      hold_until     [2][LANES];
  bit          prefetch;
  bit          prefetch_frame;

  // Triggered stalls
  int          stall_total;
  int          stall_lane     [MAX_STALLS];
  int          stall_side     [MAX_STALLS];
  int          stall_pass     [MAX_STALLS];
  int          stall_index    [MAX_STALLS];
  int          stall_length   [MAX_STALLS];
  bit          stall_fired    [MAX_STALLS];

  // Misplaced framing
  int          flip_total;
  int          flip_lane      [MAX_FLIPS];
  int          flip_pass      [MAX_FLIPS];
  int          flip_index     [MAX_FLIPS];
  bit          flip_user      [MAX_FLIPS];
  bit          flip_last      [MAX_FLIPS];

  // End-of-frame trigger for the reset sweeps
  bit          end_trigger_armed = 1'b0;
  bit          end_trigger_fired = 1'b0;
  int          end_trigger_remaining;

  // Throughput
  bit          measure_throughput = 1'b0;
  longint      accept_cycle   [LANES][MAX_PIXELS];
  int          worst_window;

  // ==========================================================
  // Stream engine: checks at the rising edge
  // ==========================================================
  function automatic bit input_open(input int lane);
    return foreign_frame || (frame_running && input_count[lane] < pixel_count);
  endfunction

  function automatic void clear_frame_state();
    frame_running   = 0;
    frame_armed     = 0;
    foreign_frame   = 0;
    current_pass    = 1;
    final_delivered = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      input_count[lane]  = 0;
      output_count[lane] = 0;
    end
  endfunction

  function automatic void abort_streams();
    if (frame_running || foreign_frame)
      frames_aborted++;
    clear_frame_state();
    for (int lane = 0; lane < LANES; lane++) begin
      output_waiting[lane] = 0;
      for (int pass = 0; pass <= PASSES; pass++)
        junk_pending[lane][pass] = 0;
      if (hold_across_reset[lane] && s_tvalid[lane] && !offer_taken[lane])
        offer_is_pixel[lane] = 0;
      else
        offer_drop[lane] = 1;
    end
  endfunction

  // Windows start at row 1 of each lane, because a lane may take a few
  // beats of row 0 and then wait a row for its left neighbour.
  function automatic void measure_pass();
    int first;
    int last;
    int low;
    int high;
    int count;

    for (int lane = 0; lane < LANES; lane++) begin
      first = int'(accept_cycle[lane][strip_width]);
      last  = int'(accept_cycle[lane][pixel_count - 1]);
      low   = strip_width;
      high  = strip_width;
      for (int start = first; start + 999 <= last; start++) begin
        while (low < pixel_count && accept_cycle[lane][low] < longint'(start))
          low++;
        while (high < pixel_count && accept_cycle[lane][high] <= longint'(start) + 999)
          high++;
        count = high - low;
        if (worst_window < 0 || count < worst_window)
          worst_window = count;
      end
    end
  endfunction

  function automatic void complete_pass();
    if (measure_throughput)
      measure_pass();
    if (current_pass == PASSES) begin
      frame_running  = 0;
      frame_armed    = 0;
      frame_finished = 1;
      frame_end_time = $realtime;
      frames_checked++;
    end else begin
      current_pass++;
      for (int lane = 0; lane < LANES; lane++) begin
        input_count[lane]  = 0;
        output_count[lane] = 0;
      end
    end
  endfunction

  function automatic void check_output(input int lane);
    int          index;
    logic [47:0] expected;
    bit          expected_user;
    bit          expected_last;

    index         = output_count[lane];
    if (generated_strip)
      expected = generated_output(current_pass, lane, index);
    else
      expected = output_words[word_slot(current_pass, lane, index)];
    expected_user = (index == 0);
    expected_last = ((index % strip_width) == strip_width - 1);

    if (index >= input_count[lane])
      error($sformatf("m_axis%0d gave pass %0d pixel %0d before taking it", lane, current_pass, index));
    if (m_tdata[lane] !== expected || m_tuser[lane] !== expected_user || m_tlast[lane] !== expected_last)
      error($sformatf("m_axis%0d pass %0d pixel %0d (row %0d col %0d): got %012h user %0b last %0b, expected %012h user %0b last %0b",
                      lane, current_pass, index, index / strip_width, index % strip_width,
                      m_tdata[lane], m_tuser[lane], m_tlast[lane], expected, expected_user, expected_last));

    output_count[lane]++;
    words_checked++;
    if (current_pass == PASSES)
      final_delivered++;
  endfunction

  function automatic void check_stream_edge();
    logic [49:0] word;

    for (int lane = 0; lane < LANES; lane++) begin
      word = {m_tuser[lane], m_tlast[lane], m_tdata[lane]};
      if (output_waiting[lane]) begin
        if (!m_tvalid[lane])
          error($sformatf("m_axis%0d_tvalid fell before tready", lane));
        else if (word !== output_held[lane])
          error($sformatf("m_axis%0d changed while stalled: %013h to %013h", lane, output_held[lane], word));
      end
      output_waiting[lane] = m_tvalid[lane] && !m_tready[lane];
      output_held[lane]    = word;

      if (m_tvalid[lane]) begin
        if (foreign_frame)
          error($sformatf("m_axis%0d_tvalid high in a frame that was given no pixel", lane));
        else if (!frame_running || output_count[lane] >= pixel_count)
          error($sformatf("m_axis%0d_tvalid high with no pixel owed (pass %0d, %0d of %0d given, frame %0b)",
                          lane, current_pass, output_count[lane], pixel_count, frame_running));
        else if (m_tready[lane]) begin
          check_output(lane);
          last_progress_cycle = core_cycle;
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (s_tready[lane] && !input_open(lane))
        error($sformatf("s_axis%0d_tready high with no pass open (pass %0d, %0d of %0d taken, frame %0b)",
                        lane, current_pass, input_count[lane], pixel_count, frame_running));
      if (s_tvalid[lane] && s_tready[lane]) begin
        offer_taken[lane] = 1;
        last_progress_cycle = core_cycle;
        if (offer_is_pixel[lane] && !foreign_frame && input_open(lane)) begin
          if (offer_pass[lane] != current_pass || offer_index[lane] != input_count[lane])
            error($sformatf("s_axis%0d took pass %0d pixel %0d while pass %0d pixel %0d was due",
                            lane, offer_pass[lane], offer_index[lane], current_pass, input_count[lane]));
          accept_cycle[lane][input_count[lane]] = core_cycle;
          input_count[lane]++;
        end else
          junk_dropped++;
      end
    end

    if (end_trigger_armed && frame_running && current_pass == PASSES &&
        LANES * pixel_count - final_delivered <= end_trigger_remaining) begin
      end_trigger_armed = 0;
      end_trigger_fired = 1;
    end

    if (frame_running && output_count[0] == pixel_count && output_count[1] == pixel_count &&
        output_count[2] == pixel_count && output_count[3] == pixel_count)
      complete_pass();

    if (frame_running && core_cycle - last_progress_cycle > 200000)
      fatal($sformatf("no stream progress for 200000 cycles (pass %0d, in %0d %0d %0d %0d, out %0d %0d %0d %0d)",
                      current_pass, input_count[0], input_count[1], input_count[2], input_count[3],
                      output_count[0], output_count[1], output_count[2], output_count[3]));
  endfunction

  always @(posedge core_clk) begin : stream_check
    core_cycle++;
    core_edge_time = $realtime;

    if (arm_request) begin
      clear_frame_state();
      frame_armed         = 1;
      frame_finished      = 0;
      last_progress_cycle = core_cycle;
      arm_request         = 0;
    end

    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        // The ports must be shut on this edge already. A handshake here
        // still completes on the bus, so the beat is gone.
        for (int lane = 0; lane < LANES; lane++) begin
          if (core_judging && s_tready[lane] && s_tvalid[lane])
            error($sformatf("s_axis%0d took a beat at the first core_clk edge of a core reset", lane));
          else if (core_judging && s_tready[lane])
            error($sformatf("s_axis%0d_tready high at the first core_clk edge of a core reset", lane));
          if (core_judging && m_tvalid[lane] && m_tready[lane])
            error($sformatf("m_axis%0d gave a beat at the first core_clk edge of a core reset", lane));
          else if (core_judging && m_tvalid[lane])
            error($sformatf("m_axis%0d_tvalid high at the first core_clk edge of a core reset", lane));
          if (s_tvalid[lane] && s_tready[lane])
            offer_taken[lane] = 1;
        end
        abort_streams();
      end else begin
        // At power-up core_rst_n may be low without a falling edge, so the
        // synchronizer asserts only on the first clock edge. Judging starts
        // once the synchronized reset has reached every register.
        if (core_reset_edges >= 4)
          core_judging = 1;
        for (int lane = 0; lane < LANES && core_judging; lane++) begin
          if (s_tready[lane])
            error($sformatf("s_axis%0d_tready high during core reset", lane));
          if (m_tvalid[lane])
            error($sformatf("m_axis%0d_tvalid high during core reset", lane));
        end
      end
    end else begin
      core_reset_edges = 0;
      if (core_judging)
        check_stream_edge();
    end
  end

  // ==========================================================
  // Stream ports at the fall of core_rst_n
  // ==========================================================
  // Every edge of core_rst_n lies at least 15 ps from both clocks' edges
  // (clear_of_edges), so the check below comes before the next clock edge.
  localparam realtime FALL_CHECK_DELAY = 0.005;

  realtime core_fall_phase;

  always @(negedge core_rst_n) begin : reset_fall_check
    core_fall_phase = $realtime - core_edge_time;
    #(FALL_CHECK_DELAY);
    for (int lane = 0; lane < LANES && core_judging; lane++) begin
      if (s_tready[lane])
        error($sformatf("s_axis%0d_tready high %0.0f ps after core_rst_n fell", lane, FALL_CHECK_DELAY * 1000.0));
      if (m_tvalid[lane])
        error($sformatf("m_axis%0d_tvalid high %0.0f ps after core_rst_n fell", lane, FALL_CHECK_DELAY * 1000.0));
    end
  end

  // ==========================================================
  // Stream engine: drive at the falling edge
  // ==========================================================
  function automatic bit flow_go(input int side, input int lane);
    case (flow_mode[side][lane])
      FLOW_RANDOM:
        return random_below(100) >= flow_percent[side][lane];
      FLOW_BLIPS: begin
        if (flow_low[side][lane]) begin
          flow_low[side][lane] = 0;
          return 1;
        end
        flow_low[side][lane] = (random_below(100) < flow_percent[side][lane]);
        return !flow_low[side][lane];
      end
      FLOW_PATTERN:
        return flow_pattern[side][lane][int'(core_cycle % longint'(flow_length[side][lane]))];
      default:
        return 1;
    endcase
  endfunction

  function automatic void new_pattern(input int side, input int lane);
    flow_length[side][lane] = random_range(2, 9);
    do
      flow_pattern[side][lane] = 16'(random_word());
    while ((flow_pattern[side][lane] & 16'((1 << flow_length[side][lane]) - 1)) == 0);
    if (random_below(2) == 0)
      flow_pattern[side][lane][random_below(flow_length[side][lane])] = 1'b0;
  endfunction

  // A stall waiting at (pass, index) holds back that beat. A stall at a pass
  // start waits for the pass to open, so that prefetch cannot hide it.
  function automatic bit stall_due(input int side, input int lane, input int pass, input int index);
    for (int i = 0; i < stall_total; i++)
      if (!stall_fired[i] && stall_lane[i] == lane && stall_side[i] == side &&
          stall_pass[i] == pass && stall_index[i] == index) begin
        if (pass != current_pass || !frame_running)
          return 1;
        stall_fired[i] = 1;
        hold_until[side][lane] = core_cycle + longint'(stall_length[i]);
        return 1;
      end
    return 0;
  endfunction

  function automatic void build_offer(input int lane);
    int pass;
    int index;

    offer_taken[lane] = 0;
    offer_drop[lane]  = 0;
    s_tvalid[lane]    = 0;
    s_tuser[lane]     = 0;
    s_tlast[lane]     = 0;
    s_tdata[lane]     = {random_word()[15:0], random_word(), random_word()};

    if (!frame_armed)
      return;

    if (input_count[lane] < pixel_count) begin
      pass  = current_pass;
      index = input_count[lane];
    end else if (prefetch && current_pass < PASSES) begin
      pass  = current_pass + 1;
      index = 0;
    end else if (prefetch_frame) begin
      pass  = 1;
      index = 0;
    end else
      return;

    if (stall_due(0, lane, pass, index) || core_cycle < hold_until[0][lane] || !flow_go(0, lane))
      return;

    if (index == 0 && junk_pending[lane][pass] > 0) begin
      junk_pending[lane][pass]--;
      s_tlast[lane]        = random_word()[0];
      offer_is_pixel[lane] = 0;
    end else begin
      if (generated_strip)
        s_tdata[lane] = generated_input(pass, lane, index);
      else
        s_tdata[lane] = input_words[word_slot(pass, lane, index)];
      s_tuser[lane]        = (index == 0);
      s_tlast[lane]        = ((index % strip_width) == strip_width - 1);
      for (int i = 0; i < flip_total; i++)
        if (flip_lane[i] == lane && flip_pass[i] == pass && flip_index[i] == index) begin
          s_tuser[lane] = s_tuser[lane] ^ flip_user[i];
          s_tlast[lane] = s_tlast[lane] ^ flip_last[i];
        end
      offer_is_pixel[lane] = 1;
      offer_pass[lane]     = pass;
      offer_index[lane]    = index;
    end
    s_tvalid[lane] = 1;
  endfunction

  function automatic bit output_ready(input int lane);
    if (frame_running && stall_due(1, lane, current_pass, output_count[lane]))
      return 0;
    if (core_cycle < hold_until[1][lane])
      return 0;
    return flow_go(1, lane);
  endfunction

  always @(negedge core_clk) begin : stream_drive
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_cycle % 53 == 0)
        for (int side = 0; side < 2; side++)
          if (flow_mode[side][lane] == FLOW_PATTERN)
            new_pattern(side, lane);
      if (offer_taken[lane] || offer_drop[lane] || !s_tvalid[lane])
        build_offer(lane);
      m_tready[lane] = output_ready(lane);
    end
    scan_in = 16'(random_word());
  end

  // ==========================================================
  // Stream engine: controls used by the tests
  // ==========================================================
  task automatic set_flow(input int side, input int lane, input int mode, input int percent);
    flow_mode[side][lane]    = mode;
    flow_percent[side][lane] = percent;
    flow_low[side][lane]     = 0;
    if (mode == FLOW_PATTERN)
      new_pattern(side, lane);
  endtask

  task automatic set_all_flow(input int input_mode, input int input_percent,
                              input int output_mode, input int output_percent);
    for (int lane = 0; lane < LANES; lane++) begin
      set_flow(0, lane, input_mode, input_percent);
      set_flow(1, lane, output_mode, output_percent);
    end
  endtask

  task automatic clear_stimulus();
    set_all_flow(FLOW_FULL, 0, FLOW_FULL, 0);
    prefetch           = 1;
    prefetch_frame     = 0;
    stall_total        = 0;
    flip_total         = 0;
    measure_throughput = 0;
    end_trigger_armed  = 0;
    end_trigger_fired  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      hold_until[0][lane]  = 0;
      hold_until[1][lane]  = 0;
      hold_across_reset[lane] = 0;
      for (int pass = 0; pass <= PASSES; pass++)
        junk_pending[lane][pass] = 0;
    end
  endtask

  task automatic add_stall(input int lane, input int side, input int pass, input int index, input int length);
    if (stall_total == MAX_STALLS)
      fatal("too many stalls");
    stall_lane[stall_total]   = lane;
    stall_side[stall_total]   = side;
    stall_pass[stall_total]   = pass;
    stall_index[stall_total]  = index;
    stall_length[stall_total] = length;
    stall_fired[stall_total]  = 0;
    stall_total++;
  endtask

  task automatic add_flip(input int lane, input int pass, input int index, input bit user, input bit last);
    flip_lane[flip_total]  = lane;
    flip_pass[flip_total]  = pass;
    flip_index[flip_total] = index;
    flip_user[flip_total]  = user;
    flip_last[flip_total]  = last;
    flip_total++;
  endtask

  task automatic arm_frame();
    arm_request = 1;
    while (arm_request)
      @(posedge HCLK);
  endtask

  // ==========================================================
  // AHB-Lite master
  // ==========================================================
  bit          hresetn_drive = 1'b0;
  bit          data_valid = 1'b0;
  bit          data_write;
  bit          data_in_reset;
  bit          data_frame_running;
  logic [11:0] data_addr;
  logic [2:0]  data_size;
  logic [31:0] data_wdata;
  logic [31:0] read_data;
  bit          read_valid;
  bit          busy_watch = 1'b0;
  bit          start_expected = 1'b0;
  realtime     start_time;
  logic [31:0] shadow [16];

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      2:       return 32'h0000_0102;
      3:       return 32'h0024_1710;
      4:       return 32'h0870_03C0;
      8:       return 32'hCCDD_EEFF;
      9:       return 32'h8899_AABB;
      10:      return 32'h4455_6677;
      11:      return 32'h0011_2233;
      15:      return 32'h4443_0100;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input int index);
    case (index)
      0:       return 32'h0000_0006;
      2:       return 32'h0000_0F0F;
      3:       return 32'h00FF_FFFF;
      4:       return 32'h0FFF_03FF;
      8, 9, 10, 11: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] lane_mask(input logic [1:0] offset, input logic [2:0] size);
    case (size)
      3'd0:    return 32'h0000_00FF << (8 * offset);
      3'd1:    return offset[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < 16; i++)
      shadow[i] = reset_value(i);
  endfunction

  function automatic void apply_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] mask;
    int          index;

    if (address[11:6] != 0)
      return;
    index = int'(address[5:2]);
    mask  = lane_mask(address[1:0], size) & writable_bits(index);
    shadow[index] = (shadow[index] & ~mask) | (value & mask);

    if (index == 0 && lane_mask(address[1:0], size)[0] && value[0]) begin
      start_time = $realtime;
      if (start_expected) begin
        frame_running  = frame_armed;
        start_expected = 0;
      end
    end
  endfunction

  function automatic void check_status_word(input logic [31:0] value);
    if ((value & ~STATUS_BITS) != 0)
      error($sformatf("STATUS reserved bits set: %08h", value));
    if ((value & EXCHANGE_ERROR) != 0)
      error($sformatf("EXCHANGE_ERROR set: STATUS %08h", value));
    if (busy_watch && data_frame_running && (value & BUSY) == 0)
      error($sformatf("BUSY read 0 while the frame still owed pixels: STATUS %08h", value));
  endfunction

  function automatic void finish_data_phase();
    bit address_reset;
    bit data_reset;

    address_reset = data_in_reset;
    data_reset    = !HRESETn;
    if (data_write) begin
      if (!address_reset && !data_reset)
        apply_write(data_addr, data_size, data_wdata);
    end else begin
      read_data  = HRDATA;
      read_valid = 1;
      if (address_reset && data_reset && HRDATA !== 32'h0)
        error($sformatf("HRDATA %08h during HRESETn, expected 0", HRDATA));
      if (!address_reset && !data_reset && data_addr[11:2] == STATUS_ADDR[11:2])
        check_status_word(HRDATA);
    end
  endfunction

  // The simulator copies a task body into every call. The bus cycle and the
  // common register sequences therefore run in server processes, and a
  // call only posts its arguments and waits.
  bit          cycle_request = 1'b0;
  int          cycle_count;
  bit          cycle_idle;
  bit          cycle_select;
  logic [1:0]  cycle_trans;
  bit          cycle_write;
  logic [11:0] cycle_address;
  logic [2:0]  cycle_size;
  logic [31:0] cycle_wdata;
  bit          cycle_ready;

  // Idle cycles carry random IDLE and BUSY transfers, which the slave must
  // ignore.
  always begin : bus_driver
    wait (cycle_request);
    for (int i = 0; i < cycle_count; i++) begin
      if (cycle_idle) begin
        cycle_select  = random_word()[0];
        cycle_trans   = random_word()[0] ? BUSY_T : IDLE;
        cycle_write   = random_word()[0];
        cycle_address = 12'({random_word()[5:2], 2'b00}) | 12'(random_below(2) << 6);
        cycle_size    = 3'd2;
        cycle_wdata   = random_word();
        cycle_ready   = 1'b1;
      end

      @(negedge HCLK);
      HRESETn = hresetn_drive;
      HSEL    = cycle_select;
      HTRANS  = cycle_trans;
      HWRITE  = cycle_write;
      HADDR   = cycle_address;
      HSIZE   = cycle_size;
      HREADY  = cycle_ready;
      HWDATA  = (data_valid && data_write) ? data_wdata : random_word();

      @(posedge HCLK);
      read_valid = 0;
      if (data_valid)
        finish_data_phase();
      if (cycle_ready) begin
        data_valid         = cycle_select && cycle_trans[1];
        data_write         = cycle_write;
        data_addr          = cycle_address;
        data_size          = cycle_size;
        data_wdata         = cycle_wdata;
        data_in_reset      = !HRESETn;
        data_frame_running = frame_running;
      end
    end
    cycle_request = 0;
  end

  task automatic bus_cycle(input bit select, input logic [1:0] trans, input bit write,
                           input logic [11:0] address, input logic [2:0] size,
                           input logic [31:0] wdata, input bit ready_in);
    cycle_count   = 1;
    cycle_idle    = 0;
    cycle_select  = select;
    cycle_trans   = trans;
    cycle_write   = write;
    cycle_address = address;
    cycle_size    = size;
    cycle_wdata   = wdata;
    cycle_ready   = ready_in;
    cycle_request = 1;
    wait (!cycle_request);
  endtask

  task automatic bus_idle(input int cycles = 1);
    cycle_count   = cycles;
    cycle_idle    = 1;
    cycle_request = 1;
    wait (!cycle_request);
  endtask

  task automatic bus_write_cycle(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    bus_cycle(1'b1, NONSEQ, 1'b1, address, size, value, 1'b1);
  endtask

  task automatic bus_read_cycle(input logic [11:0] address, input logic [2:0] size = 3'd2);
    bus_cycle(1'b1, NONSEQ, 1'b0, address, size, 32'h0, 1'b1);
  endtask

  // ==========================================================
  // Register sequences
  // ==========================================================
  localparam int OP_READ   = 0;
  localparam int OP_WRITE  = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_POLL   = 3;
  localparam int OP_IRQ    = 4;
  localparam int OP_CONFIG = 5;
  localparam int OP_START  = 6;
  localparam int OP_FRAME  = 7;
  localparam int OP_CLOSE  = 8;
  localparam int OP_SWEEP  = 9;

  bit          operation_request = 1'b0;
  int          operation_code;
  logic [11:0] operation_address;
  logic [31:0] operation_value;
  logic [31:0] operation_mask;
  logic [2:0]  operation_size;
  int          operation_limit;
  string       operation_what;
  logic [31:0] operation_result;
  int          operation_cycles;

  task automatic read_word(input logic [11:0] address, input logic [2:0] size, output logic [31:0] value);
    bus_read_cycle(address, size);
    bus_idle();
    value = read_data;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size);
    bus_write_cycle(address, value, size);
    bus_idle();
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(address, 3'd2, value);
    if (value !== expected)
      error($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value, expected));
  endtask

  // Back-to-back STATUS reads until (STATUS & mask) == want
  task automatic poll_word(input logic [31:0] mask, input logic [31:0] want, input int limit,
                           input string what, output logic [31:0] value, output int cycles);
    bit found;

    found  = 0;
    cycles = 0;
    bus_read_cycle(STATUS_ADDR);
    while (!found && cycles < limit) begin
      bus_read_cycle(STATUS_ADDR);
      cycles++;
      value = read_data;
      found = ((value & mask) == want);
    end
    bus_idle();
    if (!found)
      error($sformatf("%s: STATUS %08h after %0d reads, waiting for %08h under mask %08h",
                      what, value, cycles, want, mask));
  endtask

  always begin : operation_server
    logic [31:0] value;
    logic [31:0] second;
    int          cycles;
    bit          level;
    bit          expected;
    longint      limit;

    wait (operation_request);
    case (operation_code)

      OP_READ:
        read_word(operation_address, operation_size, operation_result);

      OP_WRITE:
        write_word(operation_address, operation_value, operation_size);

      OP_EXPECT:
        expect_word(operation_address, operation_value, operation_what);

      OP_POLL:
        poll_word(operation_mask, operation_value, operation_limit, operation_what, operation_result, operation_cycles);

      // irq is judged only when STATUS holds still around the sample
      OP_IRQ: begin
        read_word(STATUS_ADDR, 3'd2, value);
        bus_idle(3);
        level = irq;
        read_word(STATUS_ADDR, 3'd2, second);
        expected = ((value & DONE) != 0 && (shadow[0] & DONE_IRQ_ENABLE) != 0) ||
                   ((value & ERROR_BITS) != 0 && (shadow[0] & ERROR_IRQ_ENABLE) != 0);
        if (value !== second)
          error($sformatf("%s: STATUS moved from %08h to %08h while idle", operation_what, value, second));
        else if (level !== expected)
          error($sformatf("%s: irq %0b with STATUS %08h and CONTROL %08h", operation_what, level, value, shadow[0]));
      end

      OP_CONFIG: begin
        for (int i = 0; i < CONFIG_WORDS; i++)
          bus_write_cycle(CONFIG_ADDRESS[i], case_config[i]);
        bus_idle();
        for (int i = 0; i < CONFIG_WORDS; i++)
          expect_word(CONFIG_ADDRESS[i], case_config[i] & writable_bits(int'(CONFIG_ADDRESS[i][5:2])), "configuration");
      end

      OP_START: begin
        start_expected = 1;
        bus_write_cycle(CONTROL_ADDR, START | operation_value);
        bus_read_cycle(STATUS_ADDR);
        bus_idle();
        if ((read_data & BUSY) == 0)
          error($sformatf("BUSY not set in the transfer after START: STATUS %08h", read_data));
        busy_watch = 1;
      end

      OP_FRAME: begin
        limit = 60 * (longint'(pixel_count) + 4 * longint'(strip_width) + 64) * PASSES;
        for (longint cycle = 0; !frame_finished && cycle < limit; cycle++)
          bus_idle();
        if (!frame_finished)
          fatal($sformatf("%s: frame not finished (pass %0d, in %0d %0d %0d %0d, out %0d %0d %0d %0d)", operation_what,
                          current_pass, input_count[0], input_count[1], input_count[2], input_count[3],
                          output_count[0], output_count[1], output_count[2], output_count[3]));
      end

      // The first STATUS that shows BUSY 0 must already show DONE and the
      // expected sticky bits.
      OP_CLOSE: begin
        poll_word(BUSY, 0, 200, operation_what, value, cycles);
        busy_watch = 0;
        if (value !== (CORE_READY | DONE | operation_value))
          error($sformatf("%s: STATUS %08h at the frame end, expected %08h", operation_what, value,
                          CORE_READY | DONE | operation_value));
        write_word(STATUS_ADDR, DONE | operation_value, 3'd2);
        expect_word(STATUS_ADDR, CORE_READY, {operation_what, ", after clearing"});
      end

      OP_SWEEP: begin
        for (int index = 0; index < 16; index++)
          if (index != 1) begin
            read_word(12'(index * 4), 3'd2, value);
            if (value !== shadow[index])
              error($sformatf("%s: register %03h reads %08h, expected %08h", operation_what, index * 4, value, shadow[index]));
          end
        for (int i = 0; i < 8; i++) begin
          read_word(UNMAPPED_PROBE[i], 3'd2, value);
          if (value !== 32'h0)
            error($sformatf("%s: unmapped %03h reads %08h", operation_what, UNMAPPED_PROBE[i], value));
        end
      end

      default:
        fatal($sformatf("operation %0d", operation_code));
    endcase
    operation_request = 0;
  end

  task automatic operate(input int code);
    operation_code    = code;
    operation_request = 1;
    wait (!operation_request);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value, input logic [2:0] size = 3'd2);
    operation_address = address;
    operation_size    = size;
    operate(OP_READ);
    value = operation_result;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    operation_address = address;
    operation_value   = value;
    operation_size    = size;
    operate(OP_WRITE);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    operation_address = address;
    operation_value   = expected;
    operation_what    = what;
    operate(OP_EXPECT);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_read(STATUS_ADDR, expected, what);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] want, input int limit,
                             input string what, output logic [31:0] value, output int cycles);
    operation_mask  = mask;
    operation_value = want;
    operation_limit = limit;
    operation_what  = what;
    operate(OP_POLL);
    value  = operation_result;
    cycles = operation_cycles;
  endtask

  task automatic check_irq(input string what);
    operation_what = what;
    operate(OP_IRQ);
  endtask

  task automatic check_registers(input string what);
    operation_what = what;
    operate(OP_SWEEP);
  endtask

  task automatic write_config();
    operate(OP_CONFIG);
  endtask

  task automatic start_frame(input logic [31:0] enables);
    operation_value = enables;
    operate(OP_START);
  endtask

  task automatic wait_frame_outputs(input string what);
    operation_what = what;
    operate(OP_FRAME);
  endtask

  task automatic close_frame(input logic [31:0] sticky, input string what);
    operation_value = sticky;
    operation_what  = what;
    operate(OP_CLOSE);
  endtask

  // ==========================================================
  // Bus-side monitor
  // ==========================================================
  bit bus_judging = 1'b0;
  int quiet_enable_edges;

  always @(posedge HCLK) begin : bus_check
    if (bus_judging) begin
      if (HREADYOUT !== 1'b1)
        error("HREADYOUT low");
      if (HRESP !== 1'b0)
        error("HRESP not OKAY");
      if (irq && quiet_enable_edges >= 3)
        error($sformatf("irq high with both enables clear (CONTROL %08h)", shadow[0]));
    end

    if (!HRESETn) begin
      reset_shadow();
      bus_judging = 1;
    end

    if ((shadow[0] & (DONE_IRQ_ENABLE | ERROR_IRQ_ENABLE)) == 0)
      quiet_enable_edges++;
    else
      quiet_enable_edges = 0;
  end

  // ==========================================================
  // Resets
  // ==========================================================
  function automatic string reset_name(input int kind);
    if (kind == RESET_BUS)
      return "HRESETn";
    if (kind == RESET_CORE)
      return "core_rst_n";
    return "both resets";
  endfunction

  bit      core_pulse_armed = 1'b0;
  realtime core_pulse_fall;
  realtime core_pulse_length;

  function automatic realtime core_reset_minimum();
    realtime length;
    length = 40.0;
    if (36.0 * core_period > length)
      length = 36.0 * core_period;
    if (16.0 * hclk_period > length)
      length = 16.0 * hclk_period;
    return length + 0.002;
  endfunction

  // Moves an asynchronous reset edge off both clocks' edges so that the
  // zero-delay netlist sees a definite order.
  function automatic realtime clear_of_edges(input realtime moment);
    longint picoseconds;
    longint core_offset;
    longint hclk_offset;

    picoseconds = longint'(moment * 1000.0);
    for (int attempt = 0; attempt < 40; attempt++) begin
      core_offset = picoseconds % longint'(core_half_ps);
      hclk_offset = (picoseconds + 4 * longint'(hclk_half_ps) - longint'(hclk_phase_ps)) % longint'(hclk_half_ps);
      if (core_offset >= 15 && core_offset <= longint'(core_half_ps) - 15 &&
          hclk_offset >= 15 && hclk_offset <= longint'(hclk_half_ps) - 15)
        break;
      picoseconds += 23;
    end
    return realtime'(picoseconds) / 1000.0;
  endfunction

  always begin : core_reset_driver
    realtime fall;
    realtime rise;

    wait (core_pulse_armed);
    fall = clear_of_edges(core_pulse_fall > $realtime ? core_pulse_fall : $realtime);
    #(fall - $realtime);
    core_rst_n = 0;
    rise = clear_of_edges(fall + core_pulse_length);
    #(rise - $realtime);
    core_rst_n = 1;
    core_pulse_armed = 0;
  end

  task automatic core_reset_at(input realtime fall, input realtime length);
    core_pulse_fall   = fall;
    core_pulse_length = length;
    core_pulse_armed  = 1;
  endtask

  task automatic wait_core_reset_done();
    while (core_pulse_armed)
      @(posedge HCLK);
  endtask

  task automatic wait_core_ready(input string what, input bit start_after);
    logic [31:0] value;
    int          cycles;

    poll_status(CORE_READY, CORE_READY, 400, what, value, cycles);
    if (start_after) begin
      start_expected = 1;
      bus_write_cycle(CONTROL_ADDR, START);
      bus_read_cycle(STATUS_ADDR);
      bus_idle();
      busy_watch = 1;
      if ((read_data & BUSY) == 0)
        error($sformatf("%s: BUSY %08h in the transfer after the START that followed CORE_READY",
                        what, read_data));
    end
  endtask

  task automatic initial_reset();
    hresetn_drive = 0;
    core_rst_n    = 0;
    bus_idle(24);
    repeat (4) @(posedge core_clk);
    #(clear_of_edges($realtime + 0.2) - $realtime);
    core_rst_n = 1;
    bus_idle(3);
    hresetn_drive = 1;
    bus_idle(2);
    wait_core_ready("initial reset", 0);
    expect_status(CORE_READY, "after the initial reset");
  endtask

  // ==========================================================
  // Frames
  // ==========================================================
  task automatic configure_case(input string name);
    load_case(name);
    write_config();
  endtask

  task automatic run_frame(input string name, input logic [31:0] sticky, input string what);
    configure_case(name);
    arm_frame();
    start_frame(32'h0);
    wait_frame_outputs(what);
    close_frame(sticky, what);
  endtask

  // Same configuration, frame started again
  task automatic rerun_frame(input logic [31:0] sticky, input string what);
    arm_frame();
    start_frame(32'h0);
    wait_frame_outputs(what);
    close_frame(sticky, what);
  endtask

  // Random register contents with a legal geometry
  task automatic randomize_registers();
    logic [11:0] address [6] = '{WEIGHTS_ADDR, STEPS_ADDR, CONF0_ADDR, CONF0_ADDR + 4, CONF0_ADDR + 8, CONF0_ADDR + 12};
    foreach (address[i])
      bus_write_cycle(address[i], random_word());
    bus_write_cycle(GEOMETRY_ADDR, random_word() & 32'hF000_FC00 | {4'h0, 12'(random_range(1, 4095)), 6'h0, 10'(12 * random_range(4, 80))});
    bus_write_cycle(CONTROL_ADDR, random_word() & 32'hFFFF_FFFE);
    bus_idle();
  endtask

  // ==========================================================
  // Run: workload
  // ==========================================================
  task automatic test_workload();
    logic [31:0] value;
    int          cycles;

    configure_case("workload");
    measure_throughput = 1;
    worst_window       = -1;
    arm_frame();
    start_frame(DONE_IRQ_ENABLE);
    wait_frame_outputs("workload");

    cycles = 0;
    while (!irq && cycles < 200) begin
      bus_idle();
      cycles++;
    end
    if (!irq)
      error("workload: irq did not rise at the frame end");
    poll_status(BUSY, 0, 20, "workload", value, cycles);
    busy_watch = 0;
    if (value !== (CORE_READY | DONE))
      error($sformatf("workload: STATUS %08h at the frame end", value));
    bus_write(STATUS_ADDR, DONE);
    check_irq("workload, DONE cleared");

    if (worst_window < 0)
      error("workload: no 1000-cycle window inside a pass");
    else if (worst_window < 990)
      error($sformatf("workload: a lane took only %0d pixels in 1000 cycles", worst_window));
    $display("FIGURE lane_pixels_per_kcycle %0d", worst_window);
  endtask

  // ==========================================================
  // Run: backpressure
  // ==========================================================
  task automatic test_backpressure();
    configure_case("boundary");

    for (int lane = 0; lane < LANES; lane++) begin
      set_flow(0, lane, FLOW_RANDOM, random_range(10, 50));
      set_flow(1, lane, FLOW_RANDOM, random_range(20, 60));
    end
    rerun_frame(0, "random gaps and stalls");

    for (int lane = 0; lane < LANES; lane++) begin
      set_flow(0, lane, FLOW_BLIPS, random_range(20, 50));
      set_flow(1, lane, FLOW_BLIPS, random_range(20, 50));
    end
    rerun_frame(0, "single-cycle drops");

    set_all_flow(FLOW_PATTERN, 0, FLOW_PATTERN, 0);
    rerun_frame(0, "cycle patterns");

    prefetch = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      set_flow(0, lane, random_range(0, 3), random_range(5, 70));
      set_flow(1, lane, random_range(0, 3), random_range(5, 70));
    end
    rerun_frame(0, "mixed flow");
  endtask

  // ==========================================================
  // Run: stalls
  // ==========================================================
  task automatic test_stalls();
    int width;

    load_case("single_seed");
    width = strip_width;
    add_stall(0, 0, 1, 20, 300);
    add_stall(1, 1, 2, 3 * width + 5, 500);
    add_stall(2, 0, 3, 4 * width, 200);
    add_stall(3, 1, 4, pixel_count - 1, 400);
    for (int lane = 0; lane < LANES; lane++) begin
      add_stall(lane, 1, 5, 2 * width + lane, 1000);
      add_stall(lane, 0, 6, 0, 300);
    end
    for (int row = 0; row < row_count; row++) begin
      add_stall(1, 0, 2, row * width, 1 + row % 3);
      add_stall(1, 1, 2, row * width + width - 1, 1 + row % 2);
      add_stall(2, 0, 3, row * width + width - 1, 2);
      add_stall(2, 1, 3, row * width, 3);
      add_stall(0, 1, 4, row * width + width - 1, 2);
      add_stall(3, 0, 4, row * width + 1, 1);
    end
    run_frame("single_seed", 0, "single_seed with stalls");

    clear_stimulus();
    load_case("confidence");
    width    = strip_width;
    prefetch = 0;
    for (int pass = 1; pass <= PASSES; pass++)
      for (int lane = 0; lane < LANES; lane++)
        add_stall(lane, 0, pass, 0, 100 + 7 * lane);
    add_stall(0, 1, 3, 50, 700);
    add_stall(2, 0, 5, 100, 400);
    add_stall(3, 0, 2, width - 1, 250);
    add_stall(1, 1, 6, 0, 350);
    for (int lane = 0; lane < LANES; lane++) begin
      set_flow(0, lane, FLOW_RANDOM, 5);
      set_flow(1, lane, FLOW_RANDOM, 5);
    end
    run_frame("confidence", 0, "confidence with stalls");

    clear_stimulus();
    for (int lane = 0; lane < LANES; lane++)
      add_stall(lane, 1, 2 + lane, random_below(pixel_count), 600);
    set_all_flow(FLOW_FULL, 0, FLOW_PATTERN, 0);
    rerun_frame(0, "confidence with blocked outputs");
  endtask

  // ==========================================================
  // Run: registers
  // ==========================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] address;
    int          index;
    int          cycles;
    logic [11:0] rw_address [8] = '{CONTROL_ADDR, WEIGHTS_ADDR, STEPS_ADDR, GEOMETRY_ADDR,
                                    CONF0_ADDR, CONF0_ADDR + 4, CONF0_ADDR + 8, CONF0_ADDR + 12};
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h038,
                                   12'h040, 12'h044, 12'h080, 12'h400, 12'h804, 12'hFFC};

    // Reset values
    check_registers("reset values");
    expect_status(CORE_READY, "reset values");

    // Read-only words
    bus_write(ID_ADDR, 32'hFFFF_FFFF);
    bus_write(STATUS_ADDR, BUSY | CORE_READY | 32'hFFFF_E0F8);
    check_registers("after writes to ID and STATUS");
    expect_status(CORE_READY, "after writes to read-only bits");

    // Whole words
    foreach (rw_address[i]) begin
      address = rw_address[i];
      index   = int'(address[5:2]);
      bus_write(address, 32'hFFFF_FFFE);
      expect_read(address, 32'hFFFF_FFFE & writable_bits(index), "all ones");
      bus_write(address, 32'h0);
      expect_read(address, 32'h0, "all zeros");
      repeat (4) begin
        pattern = random_word() & 32'hFFFF_FFFE;
        bus_write(address, pattern);
        expect_read(address, pattern & writable_bits(index), "random word");
      end
    end
    check_registers("after word writes");

    // Bytes and halfwords, with garbage on the unselected lanes
    foreach (rw_address[i]) begin
      address = rw_address[i];
      for (int offset = 0; offset < 4; offset++) begin
        pattern = random_word();
        if (offset == 0)
          pattern[0] = 1'b0;
        bus_write(address | 12'(offset), pattern, 3'd0);
        check_registers($sformatf("byte write %03h", address | 12'(offset)));
      end
      for (int offset = 0; offset < 4; offset += 2) begin
        pattern = random_word();
        if (offset == 0)
          pattern[0] = 1'b0;
        bus_write(address | 12'(offset), pattern, 3'd1);
        expect_read(address, shadow[int'(address[5:2])], "halfword write");
      end
    end
    check_registers("after byte and halfword writes");

    // Narrow reads return the whole word
    for (int offset = 0; offset < 4; offset++) begin
      bus_read(CONF0_ADDR | 12'(offset), value, 3'd0);
      if (value !== shadow[8])
        error($sformatf("byte read at %0d gave %08h, expected %08h", offset, value, shadow[8]));
      bus_read(ID_ADDR | 12'(offset & 2), value, 3'd1);
      if (value !== shadow[15])
        error($sformatf("halfword read at %0d gave %08h", offset & 2, value));
    end

    // Unmapped words
    foreach (unmapped[i]) begin
      bus_write(unmapped[i], random_word() & ~32'h1);
      expect_read(unmapped[i], 32'h0, "unmapped word");
    end
    check_registers("after unmapped writes");

    // A read straight after a write, and write after write
    foreach (rw_address[i]) begin
      address = rw_address[i];
      index   = int'(address[5:2]);
      pattern = random_word() & ~32'h1;
      bus_write_cycle(address, pattern);
      bus_read_cycle(address);
      bus_idle();
      if (read_data !== (pattern & writable_bits(index)))
        error($sformatf("read after write %03h gave %08h, expected %08h", address, read_data, pattern & writable_bits(index)));
      bus_write_cycle(address, ~pattern & ~32'h1);
      bus_write_cycle(address | 12'h1, random_word(), 3'd0);
      bus_read_cycle(address);
      bus_read_cycle(CONF0_ADDR + 12);
      bus_idle();
      if (read_data !== shadow[11])
        error("read of CONFIDENCE3 after a pipelined read");
      check_registers($sformatf("pipelined writes to %03h", address));
    end

    // IDLE, BUSY, deselected and held transfers
    foreach (rw_address[i]) begin
      bus_cycle(1'b1, IDLE, 1'b1, rw_address[i], 3'd2, random_word(), 1'b1);
      bus_cycle(1'b1, BUSY_T, 1'b1, rw_address[i], 3'd2, random_word(), 1'b1);
      bus_cycle(1'b0, NONSEQ, 1'b1, rw_address[i], 3'd2, random_word() | START, 1'b1);
      bus_idle();
    end
    // Another slave holds HREADY low for two cycles of its data phase
    bus_cycle(1'b0, NONSEQ, 1'b1, 12'h000, 3'd2, 32'h0, 1'b1);
    bus_cycle(1'b1, NONSEQ, 1'b1, CONF0_ADDR, 3'd2, 32'h1234_5678, 1'b0);
    bus_cycle(1'b1, NONSEQ, 1'b1, CONF0_ADDR, 3'd2, 32'h1234_5678, 1'b0);
    bus_cycle(1'b1, NONSEQ, 1'b1, CONF0_ADDR, 3'd2, 32'h1234_5678, 1'b1);
    bus_cycle(1'b1, SEQ, 1'b1, CONF0_ADDR + 4, 3'd2, 32'h9ABC_DEF0, 1'b1);
    bus_idle();
    check_registers("after IDLE, BUSY, deselected and held transfers");
    expect_status(CORE_READY, "no frame from ignored transfers");

    // GEOMETRY_ERROR and the read-only bits of STATUS
    load_case("small");
    write_config();
    bus_write(GEOMETRY_ADDR, 32'h0003_0000);
    bus_write(CONTROL_ADDR, START);
    expect_status(CORE_READY | GEOMETRY_ERROR, "START with width 0");
    check_irq("GEOMETRY_ERROR, no enable");
    bus_write(CONTROL_ADDR, DONE_IRQ_ENABLE);
    check_irq("GEOMETRY_ERROR, DONE enable only");
    bus_write(CONTROL_ADDR, ERROR_IRQ_ENABLE);
    check_irq("GEOMETRY_ERROR, error enable");
    bus_write(STATUS_ADDR, 32'h0);
    bus_write(STATUS_ADDR, ~GEOMETRY_ERROR & 32'hFFFF_FFFF);
    expect_status(CORE_READY | GEOMETRY_ERROR, "W1C of other bits");
    bus_write(STATUS_ADDR | 12'h1, 32'h0000_EF00, 3'd0);
    expect_status(CORE_READY | GEOMETRY_ERROR, "byte W1C of other bits");
    bus_write(STATUS_ADDR | 12'h1, 32'h0000_1000, 3'd0);
    expect_status(CORE_READY, "byte W1C of GEOMETRY_ERROR");
    check_irq("GEOMETRY_ERROR cleared");
    bus_write(CONTROL_ADDR, 32'h0);

    // DONE and START_IGNORED
    write_config();
    arm_frame();
    start_frame(32'h0);
    bus_write(CONTROL_ADDR, START);
    wait_frame_outputs("START_IGNORED frame");
    poll_status(BUSY, 0, 200, "START_IGNORED frame", value, cycles);
    busy_watch = 0;
    if (value !== (CORE_READY | DONE | START_IGNORED))
      error($sformatf("STATUS %08h after a frame with START while busy", value));
    check_irq("DONE and START_IGNORED, no enable");
    bus_write(CONTROL_ADDR, DONE_IRQ_ENABLE);
    check_irq("DONE and START_IGNORED, DONE enable");
    bus_write(STATUS_ADDR, DONE);
    expect_status(CORE_READY | START_IGNORED, "W1C of DONE");
    check_irq("START_IGNORED, DONE enable");
    bus_write(CONTROL_ADDR, ERROR_IRQ_ENABLE);
    check_irq("START_IGNORED, error enable");
    bus_write(STATUS_ADDR | 12'h1, 32'h0000_0100, 3'd0);
    expect_status(CORE_READY, "byte W1C of START_IGNORED");
    check_irq("all clear, error enable");

    // FRAMING_ERROR, cleared by a halfword write
    add_flip(2, 3, 7, 1'b0, 1'b1);
    rerun_frame(FRAMING_ERROR, "FRAMING_ERROR frame");
    flip_total = 0;
    add_flip(1, 4, 5, 1'b1, 1'b0);
    arm_frame();
    start_frame(32'h0);
    wait_frame_outputs("FRAMING_ERROR frame");
    poll_status(BUSY, 0, 200, "FRAMING_ERROR frame", value, cycles);
    busy_watch = 0;
    check_irq("FRAMING_ERROR, error enable");
    bus_write(CONTROL_ADDR, DONE_IRQ_ENABLE);
    check_irq("FRAMING_ERROR and DONE, DONE enable");
    bus_write(STATUS_ADDR, DONE);
    check_irq("FRAMING_ERROR, DONE enable");
    bus_write(STATUS_ADDR, FRAMING_ERROR, 3'd1);
    expect_status(CORE_READY, "halfword W1C of FRAMING_ERROR");
    flip_total = 0;

    // ABORTED
    bus_write(CONTROL_ADDR, 32'h0);
    arm_frame();
    start_frame(32'h0);
    bus_idle(60);
    core_reset_at($realtime, 60.0);
    wait_core_reset_done();
    busy_watch = 0;
    wait_core_ready("ABORTED", 0);
    expect_status(CORE_READY | ABORTED, "after a core reset in a frame");
    check_irq("ABORTED, no enable");
    bus_write(CONTROL_ADDR, ERROR_IRQ_ENABLE);
    check_irq("ABORTED, error enable");
    bus_write(STATUS_ADDR, ABORTED);
    check_irq("ABORTED cleared");
    bus_write(CONTROL_ADDR, 32'h0);
    check_registers("after the status tests");

    rerun_frame(0, "clean frame after the status tests");
    write_after_start();
  endtask

  // A configuration write in the cycle after START keeps the old value.
  // Each register in turn gets a value that would change the frame.
  task automatic write_after_start();
    logic [31:0] value;

    configure_case("small");
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      write_config();
      arm_frame();
      start_expected = 1;
      bus_write_cycle(CONTROL_ADDR, START);
      value = (i == 2) ? 32'h0001_0060 : ~case_config[i];
      bus_write_cycle(CONFIG_ADDRESS[i], value);
      bus_read_cycle(CONFIG_ADDRESS[i]);
      bus_idle();
      busy_watch = 1;
      if (read_data !== (value & writable_bits(int'(CONFIG_ADDRESS[i][5:2]))))
        error($sformatf("register %03h reads %08h after a write while busy", CONFIG_ADDRESS[i], read_data));
      wait_frame_outputs("write in the cycle after START");
      close_frame(0, "write in the cycle after START");
    end
    write_config();
  endtask

  // ==========================================================
  // Run: collisions
  // ==========================================================
  task automatic test_collisions();
    logic [31:0] value;
    int          cycles;
    int          edges;
    int          done_edge;
    realtime     probe_length;
    int          illegal_width [16] = '{0, 12, 36, 47, 50, 51, 52, 54, 56, 100, 956, 958, 961, 972, 1020, 1023};
    logic [31:0] next_config [CONFIG_WORDS];

    // START while BUSY, straight after START and later in the frame
    configure_case("small");
    arm_frame();
    start_expected = 1;
    bus_write_cycle(CONTROL_ADDR, START);
    bus_read_cycle(STATUS_ADDR);
    bus_write_cycle(CONTROL_ADDR, START);
    if ((read_data & BUSY) == 0)
      error($sformatf("BUSY not set in the transfer after START: STATUS %08h", read_data));
    bus_idle();
    busy_watch = 1;
    expect_status(CORE_READY | BUSY | START_IGNORED, "START in the second transfer after START");
    bus_write(STATUS_ADDR, START_IGNORED);
    bus_idle(100);
    bus_write(GEOMETRY_ADDR, 32'h0);
    bus_write(CONTROL_ADDR, START);
    expect_status(CORE_READY | BUSY | START_IGNORED, "START with illegal geometry while busy");
    bus_write(GEOMETRY_ADDR, case_config[2]);
    wait_frame_outputs("START while busy");
    close_frame(START_IGNORED, "START while busy");
    bus_idle(200);
    expect_status(CORE_READY, "no second frame after START while busy");

    // START while CORE_READY is 0, with transfers served during the core reset
    core_reset_at($realtime, 2000.0);
    poll_status(CORE_READY, 0, 40, "core reset", value, cycles);
    bus_write(CONF0_ADDR + 8, 32'h5A5A_A5A5);
    expect_read(CONF0_ADDR + 8, 32'h5A5A_A5A5, "write during core reset");
    bus_write(CONTROL_ADDR, START);
    expect_status(START_IGNORED, "START during core reset");
    bus_write(GEOMETRY_ADDR, 32'h0000_0030);
    bus_write(CONTROL_ADDR, START);
    expect_status(START_IGNORED, "START with illegal geometry during core reset");
    write_config();
    // The frame's pixel (0, 0) is offered during the reset and held
    arm_frame();
    wait_core_reset_done();
    wait_core_ready("after the long core reset", 0);
    expect_status(CORE_READY | START_IGNORED, "after the long core reset");
    bus_write(STATUS_ADDR, START_IGNORED);
    start_frame(32'h0);
    wait_frame_outputs("frame after START during core reset");
    close_frame(0, "frame after START during core reset");

    // Illegal geometry
    foreach (illegal_width[i]) begin
      bus_write(GEOMETRY_ADDR, {4'h0, 12'd3, 6'h0, 10'(illegal_width[i])});
      bus_write(CONTROL_ADDR, START);
      expect_status(CORE_READY | GEOMETRY_ERROR, $sformatf("START with width %0d", illegal_width[i]));
      bus_write(STATUS_ADDR, GEOMETRY_ERROR);
    end
    bus_write(GEOMETRY_ADDR, {4'h0, 12'd0, 6'h0, 10'd48});
    bus_write(CONTROL_ADDR, START);
    expect_status(CORE_READY | GEOMETRY_ERROR, "START with ROW_COUNT 0");
    bus_write(STATUS_ADDR, GEOMETRY_ERROR);
    bus_idle(100);
    expect_status(CORE_READY, "no frame from an illegal geometry");

    write_after_start();

    // Writes while busy apply from the next START
    load_case("single_row");
    next_config = case_config;
    configure_case("small");
    arm_frame();
    start_frame(32'h0);
    bus_idle(150);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      bus_write(CONFIG_ADDRESS[i], next_config[i]);
      expect_read(CONFIG_ADDRESS[i], next_config[i] & writable_bits(int'(CONFIG_ADDRESS[i][5:2])), "write while busy");
    end
    wait_frame_outputs("writes while busy");
    close_frame(0, "writes while busy");
    load_case("single_row");
    rerun_frame(0, "frame with the values written while busy");

    // Misplaced framing is processed at its counted place
    load_case("small");
    write_config();
    add_flip(1, 2, 50, 1'b1, 1'b0);
    rerun_frame(FRAMING_ERROR, "misplaced tuser");
    flip_total = 0;
    add_flip(2, 3, 10, 1'b0, 1'b1);
    rerun_frame(FRAMING_ERROR, "early tlast");
    flip_total = 0;
    add_flip(3, 5, strip_width - 1, 1'b0, 1'b1);
    rerun_frame(FRAMING_ERROR, "missing tlast");
    flip_total = 0;
    add_flip(0, 6, pixel_count - 1, 1'b1, 1'b1);
    rerun_frame(FRAMING_ERROR, "tuser on the last pixel, missing tlast");
    flip_total = 0;

    // Beats ahead of tuser are dropped at every pass start
    for (int lane = 0; lane < LANES; lane++)
      for (int pass = 1; pass <= PASSES; pass++)
        junk_pending[lane][pass] = random_range(1, 4);
    rerun_frame(0, "beats before tuser");

    // W1C of DONE in the cycle in which the frame end sets it. HCLK is
    // locked to core_clk in this run, so a repeated frame sets DONE on the
    // same HCLK edge, counted from the edge that takes START. A read shows
    // the state after the edge that starts its data phase.
    arm_frame();
    start_frame(32'h0);
    edges = 1;
    while (!frame_finished && edges < 100000) begin
      bus_idle();
      edges++;
    end
    probe_length = frame_end_time - start_time;
    bus_read_cycle(STATUS_ADDR);
    edges++;
    do begin
      bus_read_cycle(STATUS_ADDR);
      edges++;
    end while ((read_data & BUSY) != 0 && edges < 100200);
    done_edge = edges - 1;
    bus_idle();
    busy_watch = 0;
    if (read_data !== (CORE_READY | DONE))
      error($sformatf("W1C probe: STATUS %08h", read_data));
    bus_write(STATUS_ADDR, DONE);

    for (int delta = -2; delta <= 2; delta++) begin
      logic [31:0] first;
      arm_frame();
      start_frame(32'h0);
      busy_watch = 0;
      bus_idle(done_edge + delta - 3);
      bus_write_cycle(STATUS_ADDR, DONE);
      bus_read_cycle(STATUS_ADDR);
      bus_read_cycle(STATUS_ADDR);
      first = read_data;
      bus_idle();
      wait_frame_outputs("W1C collision");
      if (frame_end_time - start_time > probe_length + 0.001 || frame_end_time - start_time < probe_length - 0.001)
        fatal($sformatf("W1C collision: the frame took %0.3f ns against %0.3f ns in the probe, so the collision cannot be placed",
                        frame_end_time - start_time, probe_length));
      poll_status(BUSY, 0, 200, "W1C collision", value, cycles);
      if (delta < 0 && (first !== (CORE_READY | BUSY) || value !== (CORE_READY | DONE)))
        error($sformatf("W1C %0d cycles before DONE is set: STATUS %08h then %08h", -delta, first, value));
      if (delta == 0 && first !== (CORE_READY | DONE))
        error($sformatf("W1C on the edge that sets DONE cleared it: STATUS %08h", first));
      if (delta > 0 && first !== CORE_READY)
        error($sformatf("W1C %0d cycles after DONE was set: STATUS %08h", delta, first));
      bus_write(STATUS_ADDR, DONE);
      expect_status(CORE_READY, "W1C collision cleanup");
    end

    // Transfers during HRESETn
    bus_write(CONF0_ADDR, 32'h1357_9BDF);
    hresetn_drive = 0;
    bus_idle();
    for (int i = 0; i < 4; i++) begin
      bus_write_cycle(CONF0_ADDR + 12'(4 * i), random_word());
      bus_read_cycle(ID_ADDR);
      bus_read_cycle(CONF0_ADDR);
      bus_write_cycle(CONTROL_ADDR, START | ERROR_IRQ_ENABLE);
    end
    bus_idle(16);
    hresetn_drive = 1;
    bus_idle();
    check_registers("transfers during HRESETn");
    expect_status(CORE_READY, "transfers during HRESETn");
  endtask

  // ==========================================================
  // Run: core reset in mid-traffic
  // ==========================================================
  task automatic await_lane_stalled(input int lane, input string what);
    int quiet;
    int cycles;

    quiet  = 0;
    cycles = 0;
    while (quiet < 12 && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
      if (s_tvalid[lane] && !s_tready[lane] && offer_is_pixel[lane] && !s_tuser[lane])
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 12)
      fatal($sformatf("%s: s_axis%0d never stalled with a beat held", what, lane));
  endtask

  // Core reset with checks of the 16-cycle status window, the kept
  // registers and a START as soon as CORE_READY returns
  task automatic core_reset_in_frame(input realtime length, input string what, input bit restart = 1'b1,
                                     input realtime delay = 0.3);
    logic [31:0] value;
    realtime     fall;
    int          cycles;

    // Reads start in the first HCLK cycle after the fall
    fall = $realtime + delay;
    core_reset_at(fall, length);
    while ($realtime < fall)
      bus_idle();
    busy_watch = 0;
    poll_status(BUSY | CORE_READY | ABORTED, ABORTED, 16, {what, ", 16 cycles after core_rst_n fell"}, value, cycles);
    if ((value & DONE) != 0)
      error($sformatf("%s: DONE set by an aborted frame", what));
    bus_write(STATUS_ADDR, ABORTED);
    check_registers({what, ", registers kept"});
    wait_core_reset_done();
    if (restart)
      arm_frame();
    wait_core_ready(what, restart);
  endtask

  // core_rst_n falls at PHASE_STEPS points of the core_clk period, in each
  // pass in turn, with every input valid and every output ready. Each reset
  // ends the frame that the one before it restarted.
  localparam int PHASE_STEPS = 12;

  task automatic core_reset_phases();
    logic [LANES-1:0] ready_before;
    logic [LANES-1:0] valid_before;
    realtime          offset;
    string            what;
    int               pass;
    int               cycles;

    clear_stimulus();
    configure_case("boundary");
    arm_frame();
    start_frame(32'h0);

    for (int step = 0; step < PHASE_STEPS; step++) begin
      pass   = 1 + step % PASSES;
      offset = core_period * (step + 0.5) / PHASE_STEPS;
      what   = $sformatf("core_rst_n at step %0d of %0d across core_clk, pass %0d", step, PHASE_STEPS, pass);

      // Every lane inside the pass
      cycles = 0;
      while (!(frame_running && current_pass == pass && input_count[LANES-1] > strip_width) && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (cycles == 20000)
        fatal($sformatf("%s: s_axis%0d never reached row 1", what, LANES - 1));

      // Ports as the edge left them, then the fall
      @(posedge core_clk);
      #(FALL_CHECK_DELAY);
      ready_before = s_tready;
      valid_before = m_tvalid;
      if (ready_before == '0 || valid_before == '0)
        error($sformatf("%s: streams idle before the fall (tready %b, tvalid %b)", what, ready_before, valid_before));
      core_reset_in_frame(core_reset_minimum(), what, 1'b1, offset - FALL_CHECK_DELAY);
      note($sformatf("%s: fell %0.0f ps after the edge, tready %b and tvalid %b before", what,
                     core_fall_phase * 1000.0, ready_before, valid_before));
    end

    wait_frame_outputs("frame after the phase steps");
    close_frame(0, "frame after the phase steps");
  endtask

  // Lane `lane` has taken all of pass `pass` and offers pixel (0, 0) of the
  // next pass, or of the next frame after pass 6, while its tready is low.
  // core_rst_n falls, every lane's DMA keeps its beat, and software starts a
  // new frame once CORE_READY reads 1. Each held beat must be dropped, so
  // that the frame's own pixel (0, 0) is its first.
  task automatic held_user_beat(input int pass, input int lane);
    logic [LANES-1:0] user_held;
    string            what;
    int               cycles;

    what = $sformatf("s_axis%0d pixel (0, 0) held across a core reset after pass %0d", lane, pass);
    clear_stimulus();
    prefetch_frame = 1;
    arm_frame();
    start_frame(32'h0);

    cycles = 0;
    while (!(current_pass == pass && input_count[lane] == pixel_count && s_tvalid[lane] && s_tuser[lane] &&
             !s_tready[lane]) && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles == 20000)
      fatal($sformatf("%s: the beat was never offered", what));

    for (int other = 0; other < LANES; other++) begin
      hold_across_reset[other] = 1;
      user_held[other]         = s_tvalid[other] && s_tuser[other];
    end
    core_reset_at($realtime + 0.3, core_reset_minimum());
    wait_core_reset_done();
    busy_watch     = 0;
    prefetch_frame = 0;

    // Software clears ABORTED once the core is ready, then programs and starts
    wait_core_ready(what, 0);
    expect_status(CORE_READY | ABORTED, {what, ", after the reset"});
    bus_write(STATUS_ADDR, ABORTED);
    if (generated_strip)
      bus_write(GEOMETRY_ADDR, {4'h0, 12'(row_count), 6'h0, 10'(strip_width)});
    else
      write_config();
    arm_frame();
    start_frame(32'h0);
    wait_frame_outputs(what);
    close_frame(0, what);
    note($sformatf("%s: beats with tuser held on lanes %b", what, user_held));
    clear_stimulus();
  endtask

  task automatic test_core_reset();
    int width;
    int cycles;

    load_case("small");
    write_config();
    width = strip_width;

    // Each output blocked in mid-row, with its input beat held across the reset
    for (int lane = 0; lane < LANES; lane++) begin
      clear_stimulus();
      add_stall(lane, 1, 1 + lane, width + 20 + lane, 1000000);
      arm_frame();
      start_frame(32'h0);
      await_lane_stalled(lane, "blocked output");
      hold_across_reset[lane] = 1;
      core_reset_in_frame(core_reset_minimum() + 15.0 * lane, $sformatf("output %0d blocked", lane));
      clear_stimulus();
      wait_frame_outputs("frame after a reset with a blocked output");
      close_frame(0, "frame after a reset with a blocked output");
      if (junk_dropped == 0)
        error("the held beat was never taken");
    end

    // A lane stalled at a row start
    for (int lane = 0; lane < LANES; lane++) begin
      clear_stimulus();
      add_stall(lane, 0, 2 + lane % 3, 2 * width, 1000000);
      arm_frame();
      start_frame(32'h0);
      while (!(current_pass == 2 + lane % 3 && input_count[lane] == 2 * width))
        bus_idle();
      bus_idle(random_range(10, 60));
      core_reset_in_frame(core_reset_minimum() + 3.0 * lane, $sformatf("input %0d stalled at a row start", lane));
      clear_stimulus();
      wait_frame_outputs("frame after a reset at a row start");
      close_frame(0, "frame after a reset at a row start");
    end

    // Every output blocked, and a reset between passes
    clear_stimulus();
    for (int lane = 0; lane < LANES; lane++)
      add_stall(lane, 1, 3, 70, 1000000);
    arm_frame();
    start_frame(32'h0);
    bus_idle(400);
    hold_across_reset[0] = 1;
    hold_across_reset[3] = 1;
    core_reset_in_frame(200.0, "all outputs blocked");
    clear_stimulus();
    wait_frame_outputs("frame after all outputs blocked");
    close_frame(0, "frame after all outputs blocked");

    clear_stimulus();
    add_stall(2, 1, 4, pixel_count - 1, 1000000);
    arm_frame();
    start_frame(32'h0);
    while (!(current_pass == 4 && output_count[2] == pixel_count - 1 && output_count[0] == pixel_count))
      bus_idle();
    bus_idle(5);
    core_reset_in_frame(core_reset_minimum(), "reset while a pass waits for its last pixel");
    clear_stimulus();
    wait_frame_outputs("frame after a reset at a pass end");
    close_frame(0, "frame after a reset at a pass end");

    // 2049 rows carry the row count of every lane past 2048. Pass 1 is
    // checked in full, and a core reset ends the frame as pass 2 opens.
    clear_stimulus();
    generated_strip = 1;
    loaded_case     = "";
    strip_width     = 48;
    row_count       = 2049;
    pixel_count     = strip_width * row_count;
    bus_write(GEOMETRY_ADDR, {4'h0, 12'(row_count), 6'h0, 10'(strip_width)});
    arm_frame();
    start_frame(32'h0);
    cycles = 0;
    while (current_pass == 1 && frame_running && cycles < pixel_count) begin
      bus_idle();
      cycles++;
    end
    if (current_pass == 1)
      fatal($sformatf("2049-row strip: pass 1 not delivered (out %0d %0d %0d %0d)",
                      output_count[0], output_count[1], output_count[2], output_count[3]));

    // Pass 2 must open before the reset ends the frame
    cycles = 0;
    while (input_count[0] + input_count[1] + input_count[2] + input_count[3] == 0 && cycles < 200) begin
      bus_idle();
      cycles++;
    end
    if (cycles == 200)
      error("2049-row strip: no beat of pass 2 taken");
    core_reset_in_frame(core_reset_minimum(), "2049-row strip in pass 2", 1'b0);
    generated_strip = 0;

    // Resets across the core_clk period with every stream live
    core_reset_phases();

    // A beat with tuser held across a reset, after each pass
    configure_case("small");
    for (int pass = 1; pass <= PASSES; pass++)
      held_user_beat(pass, (pass - 1) % LANES);

    // The same on a 60 x 3 strip, lane 0 after passes 2 to 6
    generated_strip = 1;
    loaded_case     = "";
    strip_width     = 60;
    row_count       = 3;
    pixel_count     = strip_width * row_count;
    generated_point = shadow[8][7:0];
    bus_write(GEOMETRY_ADDR, {4'h0, 12'(row_count), 6'h0, 10'(strip_width)});
    for (int pass = 2; pass <= PASSES; pass++)
      held_user_beat(pass, 0);
    generated_strip = 0;
  endtask

  // ==========================================================
  // Run: bus reset and both resets in mid-traffic
  // ==========================================================
  task automatic test_bus_reset();
    logic [31:0] value;
    int          cycles;

    // HRESETn alone in mid-frame, write and read in its first cycles
    configure_case("small");
    arm_frame();
    start_frame(DONE_IRQ_ENABLE | ERROR_IRQ_ENABLE);
    while (current_pass < 3)
      bus_idle();
    hresetn_drive = 0;
    bus_idle(2);
    bus_read_cycle(CONF0_ADDR);
    bus_read_cycle(ID_ADDR);
    bus_write_cycle(CONF0_ADDR, 32'h0BAD_F00D);
    bus_idle(17);
    hresetn_drive = 1;
    bus_write_cycle(CONF0_ADDR + 4, 32'h0F1E_2D3C);
    bus_read_cycle(CONF0_ADDR + 4);
    bus_read_cycle(STATUS_ADDR);
    bus_idle();
    if (read_data !== (CORE_READY | BUSY))
      error($sformatf("STATUS %08h right after HRESETn in a frame, expected BUSY and CORE_READY", read_data));
    check_registers("after HRESETn in a frame");
    // A misplaced tlast after the reset is this frame's error and stays unreported
    add_flip(1, 5, 3, 1'b0, 1'b1);
    bus_write(CONTROL_ADDR, START);
    expect_status(CORE_READY | BUSY | START_IGNORED, "START after HRESETn while the frame runs");
    wait_frame_outputs("frame across HRESETn");
    poll_status(BUSY, 0, 200, "frame across HRESETn", value, cycles);
    busy_watch = 0;
    if (value !== (CORE_READY | START_IGNORED))
      error($sformatf("STATUS %08h after the frame that crossed HRESETn", value));
    if (irq)
      error("irq high after HRESETn cleared both enables");
    bus_write(STATUS_ADDR, START_IGNORED);
    flip_total = 0;
    run_frame("small", 0, "frame after HRESETn");

    // HRESETn alone, read in the first cycle
    arm_frame();
    start_frame(32'h0);
    while (current_pass < 5)
      bus_idle();
    hresetn_drive = 0;
    bus_idle(16);
    hresetn_drive = 1;
    bus_read_cycle(WEIGHTS_ADDR);
    bus_idle();
    if (read_data !== reset_value(2))
      error($sformatf("WEIGHTS %08h in the first cycle after HRESETn", read_data));
    wait_frame_outputs("second frame across HRESETn");
    poll_status(BUSY, 0, 200, "second frame across HRESETn", value, cycles);
    busy_watch = 0;
    if (value !== CORE_READY)
      error($sformatf("STATUS %08h after the second frame that crossed HRESETn", value));

    // Both resets together in mid-frame
    configure_case("small");
    arm_frame();
    start_frame(DONE_IRQ_ENABLE);
    while (current_pass < 2 || output_count[1] < 40)
      bus_idle();
    hresetn_drive = 0;
    core_reset_at($realtime + hclk_period, 120.0);
    bus_idle(4);
    hold_across_reset[2] = 1;
    while (core_pulse_armed)
      bus_idle();
    hresetn_drive = 1;
    bus_idle();
    busy_watch = 0;
    poll_status(CORE_READY, CORE_READY, 400, "both resets", value, cycles);
    expect_status(CORE_READY, "after both resets");
    check_registers("after both resets");
    hold_across_reset[2] = 0;
    write_config();
    rerun_frame(0, "frame after both resets");

    // START in the first cycle after HRESETn runs the reset geometry. That
    // frame gets no pixel and is ended by a core reset.
    hresetn_drive = 0;
    bus_idle(16);
    hresetn_drive = 1;
    bus_write_cycle(CONTROL_ADDR, START);
    bus_read_cycle(STATUS_ADDR);
    bus_idle();
    if (read_data !== (CORE_READY | BUSY))
      error($sformatf("STATUS %08h after START in the first cycle after HRESETn", read_data));
    foreign_frame = 1;
    bus_idle(300);
    expect_status(CORE_READY | BUSY, "reset-geometry frame running");
    core_reset_in_frame(core_reset_minimum(), "reset-geometry frame", 1'b0);
    expect_status(CORE_READY, "after the reset-geometry frame");
    run_frame("small", 0, "frame after the reset-geometry frame");
  endtask

  // ==========================================================
  // Resets at their minimum lengths
  // ==========================================================
  // One reset of the given kind at its minimum length. core_rst_n falls
  // after `delay` ns and HRESETn in the HCLK cycle after that.
  task automatic minimum_reset(input int kind, input realtime delay);
    if (kind != RESET_BUS)
      core_reset_at($realtime + delay, core_reset_minimum());
    if (kind != RESET_CORE) begin
      if (kind == RESET_BOTH)
        while ($realtime < core_pulse_fall)
          bus_idle();
      hresetn_drive = 0;
      bus_idle(16);
      if (kind == RESET_BOTH)
        while (core_pulse_armed)
          bus_idle();
      hresetn_drive = 1;
    end
    wait_core_reset_done();
  endtask

  // STATUS and the register file after a reset in a frame. A frame that
  // survives HRESETn is delivered first.
  task automatic settle_after_reset(input int kind, input bit started, input bit aborted_ok,
                                    input logic [31:0] kept [16], input string what);
    logic [31:0] value;
    int          cycles;

    poll_status(CORE_READY, CORE_READY, 400, what, value, cycles);
    if (kind == RESET_BUS && frame_running) begin
      wait_frame_outputs(what);
      poll_status(BUSY, 0, 200, what, value, cycles);
    end
    busy_watch = 0;
    bus_read(STATUS_ADDR, value);
    case (kind)
      RESET_BUS:
        if (value !== CORE_READY)
          error($sformatf("%s: STATUS %08h after HRESETn", what, value));
      RESET_CORE: begin
        note($sformatf("%s: STATUS %08h", what, value));
        if ((value & ~(START_IGNORED | ABORTED | DONE)) != CORE_READY)
          error($sformatf("%s: STATUS %08h after core_rst_n", what, value));
        if (started && aborted_ok && (value & (ABORTED | DONE)) == 0)
          error($sformatf("%s: neither ABORTED nor DONE after core_rst_n", what));
        if (started && !aborted_ok && (value & (ABORTED | DONE)) != DONE)
          error($sformatf("%s: STATUS %08h, the frame had ended", what, value));
        if ((value & ABORTED) != 0 && (value & DONE) != 0)
          error($sformatf("%s: both ABORTED and DONE set", what));
        bus_write(STATUS_ADDR, value & STICKY_BITS);
      end
      default:
        if (value !== CORE_READY)
          error($sformatf("%s: STATUS %08h after both resets", what, value));
    endcase
    if (kind == RESET_CORE)
      for (int i = 0; i < 16; i++)
        shadow[i] = kept[i];
    check_registers(what);
  endtask

  task automatic test_reset_min();
    logic [31:0] kept [16];
    string       what;
    int          kind;

    load_case("small");
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      what = $sformatf("round %0d, %s at minimum length", round, reset_name(kind));

      // Random register contents and traffic
      randomize_registers();
      write_config();
      bus_write(CONTROL_ADDR, random_word() & 32'h6);
      for (int lane = 0; lane < LANES; lane++) begin
        set_flow(0, lane, random_range(0, 3), random_range(5, 60));
        set_flow(1, lane, random_range(0, 3), random_range(5, 60));
      end
      arm_frame();
      start_frame(shadow[0] & 32'h6);
      bus_idle(random_range(20, 900));
      kept = shadow;

      if (kind == RESET_BUS) begin
        minimum_reset(kind, 0.0);
        settle_after_reset(kind, 1, 1, kept, what);
      end else begin
        minimum_reset(kind, random_below(2500) / 1000.0);
        settle_after_reset(kind, 1, 1, kept, what);
      end
      clear_stimulus();
      configure_case("small");
      rerun_frame(0, {what, ", next frame"});
    end
  endtask

  // ==========================================================
  // Run: reset sweeps across the start handshake and frame end
  // ==========================================================
  task automatic sweep_start(input int kind, input int position);
    logic [31:0] kept [16];
    logic [31:0] value;
    int          cycles;
    string       what;
    realtime     phase;

    int          bus_low;

    what  = $sformatf("%s %0d HCLK cycles after START", reset_name(kind), position);
    phase = hclk_period * random_below(1000) / 1000.0;
    note(what);

    write_config();
    arm_frame();
    kept = shadow;

    // Position p puts the fall of core_rst_n p cycles plus a phase after the
    // edge that takes START, and the first low HRESETn sample on that edge
    // (on the next one when both resets fall together).
    bus_low = (kind == RESET_BOTH) ? position + 1 : position;
    if (kind != RESET_BUS)
      core_reset_at($realtime + hclk_period * (3 + position) + phase, core_reset_minimum());
    if (kind != RESET_CORE && bus_low <= -2)
      hresetn_drive = 0;
    bus_idle();
    if (kind != RESET_CORE && bus_low == -1)
      hresetn_drive = 0;
    start_expected = 1;
    bus_write_cycle(CONTROL_ADDR, START);
    if (kind != RESET_CORE && bus_low == 0)
      hresetn_drive = 0;
    bus_idle();
    busy_watch = 0;
    if (kind != RESET_CORE && bus_low > 0) begin
      bus_idle(bus_low - 1);
      hresetn_drive = 0;
    end

    if (kind != RESET_CORE) begin
      bus_idle(16);
      while (core_pulse_armed)
        bus_idle();
      hresetn_drive = 1;
    end
    wait_core_reset_done();
    bus_idle();
    poll_status(CORE_READY, CORE_READY, 400, what, value, cycles);
    bus_read(STATUS_ADDR, value);

    case (kind)
      RESET_BUS: begin
        // Within 4 cycles the frame may or may not start. Later it must run.
        if (position >= 1 && position <= 4 && (value & BUSY) != 0)
          note($sformatf("%s: the frame runs", what));
        else if (position >= 1 && position <= 4)
          note($sformatf("%s: no frame", what));
        if (position <= 0 || (position <= 4 && (value & BUSY) == 0)) begin
          if (frame_running && input_count[0] + input_count[1] + input_count[2] + input_count[3] != 0)
            error($sformatf("%s: pixels taken, yet BUSY is 0", what));
          clear_frame_state();
          frame_armed = 0;
        end else if ((value & BUSY) == 0 && !frame_finished)
          error($sformatf("%s: STATUS %08h, the frame must run after HRESETn", what, value));
        if (frame_running)
          wait_frame_outputs(what);
        poll_status(BUSY, 0, 200, what, value, cycles);
        if (value !== CORE_READY)
          error($sformatf("%s: STATUS %08h", what, value));
        reset_shadow();
      end
      RESET_CORE: begin
        note($sformatf("%s: STATUS %08h", what, value));
        if ((value & ~(START_IGNORED | ABORTED)) != CORE_READY ||
            (value & (START_IGNORED | ABORTED)) == 0 || (value & (START_IGNORED | ABORTED)) == (START_IGNORED | ABORTED))
          error($sformatf("%s: STATUS %08h, expected exactly one of START_IGNORED and ABORTED", what, value));
        if (position >= 0 && (value & ABORTED) == 0)
          error($sformatf("%s: STATUS %08h, the taken START must end as ABORTED", what, value));
        bus_write(STATUS_ADDR, value & STICKY_BITS);
        shadow = kept;
      end
      default: begin
        if (value !== CORE_READY)
          error($sformatf("%s: STATUS %08h after both resets", what, value));
        reset_shadow();
      end
    endcase
    check_registers(what);
    if (kind != RESET_CORE)
      write_config();
    rerun_frame(0, {what, ", next frame"});
  endtask

  task automatic sweep_end(input int kind, input int position);
    logic [31:0] kept [16];
    logic [31:0] value;
    int          cycles;
    bit          ended_before;
    bit          reported;
    string       what;
    realtime     phase;

    what     = $sformatf("%s at frame end %0d", reset_name(kind), position);
    reported = 0;
    phase = (0.1 + 0.8 * random_below(1000) / 1000.0) * core_period / 2.0;
    note(what);

    arm_frame();
    kept = shadow;
    if (position < 0) begin
      end_trigger_remaining = -position;
      end_trigger_fired     = 0;
      end_trigger_armed     = 1;
    end
    start_frame(32'h0);

    if (position < 0) begin
      wait (end_trigger_fired || frame_finished);
      @(negedge core_clk);
      #(phase);
    end else begin
      while (!frame_finished)
        @(posedge HCLK);
      repeat (position) begin
        bus_read_cycle(STATUS_ADDR);
        if (read_valid && (read_data & BUSY) == 0)
          reported = 1;
      end
      #(phase);
    end
    ended_before = frame_finished;
    busy_watch   = 0;

    if (kind != RESET_BUS)
      core_reset_at($realtime, core_reset_minimum());
    if (kind != RESET_CORE) begin
      hresetn_drive = 0;
      bus_idle(16);
      if (kind == RESET_BOTH)
        while (core_pulse_armed)
          bus_idle();
      hresetn_drive = 1;
    end
    wait_core_reset_done();
    bus_idle();

    // Between the last pixel and the frame-end report the reset may still
    // end the frame as ABORTED. Once a read has shown BUSY 0, only DONE is
    // right.
    if (kind == RESET_BUS) begin
      if (!ended_before)
        wait_frame_outputs(what);
      reset_shadow();
      settle_after_reset(kind, 1, 1, kept, what);
    end else if (kind == RESET_CORE)
      settle_after_reset(kind, 1, !reported, kept, what);
    else begin
      reset_shadow();
      settle_after_reset(kind, 1, 1, kept, what);
    end
    if (kind == RESET_CORE && !ended_before && frame_finished)
      error($sformatf("%s: the frame was delivered although the reset came first", what));
    if (kind != RESET_CORE)
      write_config();
    end_trigger_armed = 0;
  endtask

  task automatic test_reset_sweep();
    configure_case("small");
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = -2; position <= 15; position++)
        sweep_start(kind, position);
      for (int position = -8; position <= 9; position++)
        sweep_end(kind, position);
    end
    rerun_frame(0, "final frame");
  endtask

  // ==========================================================
  // Main sequence
  // ==========================================================
  initial begin : main
    hclk_ratio = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.122;
    // The collision run needs HCLK locked to core_clk (see test_collisions)
    if (test_name == "collisions")
      hclk_ratio = 3.0;
    if ($value$plusargs("hclk_ratio=%f", hclk_ratio) || hclk_ratio > 0.0)
      hclk_period = core_period * hclk_ratio;
    else if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 2.5;

    random_state  = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    core_half_ps  = int'(core_period * 500.0);
    hclk_half_ps  = int'(hclk_period * 500.0);
    hclk_phase_ps = 211 + random_below(hclk_half_ps);
    hclk_phase    = hclk_phase_ps / 1000.0;

    // Inputs and bench state from a clean start
    core_clk   = 0;
    HCLK       = 0;
    core_rst_n = 0;
    HRESETn    = 0;
    HSEL       = 0;
    HADDR      = 0;
    HTRANS     = IDLE;
    HWRITE     = 0;
    HSIZE      = 3'd2;
    HWDATA     = 0;
    HREADY     = 1;
    scan_en    = 0;
    test_mode  = 0;
    scan_in    = 0;
    s_tdata    = '0;
    s_tvalid   = '0;
    s_tlast    = '0;
    s_tuser    = '0;
    m_tready   = '0;
    error_count        = 0;
    words_checked      = 0;
    frames_checked     = 0;
    frames_aborted     = 0;
    core_cycle         = 0;
    core_edge_time     = 0.0;
    core_reset_edges   = 0;
    core_judging       = 0;
    bus_judging        = 0;
    quiet_enable_edges = 0;
    arm_request        = 0;
    junk_dropped       = 0;
    data_valid         = 0;
    stop_request       = 0;
    load_request       = 0;
    cycle_request      = 0;
    operation_request  = 0;
    busy_watch         = 0;
    start_expected     = 0;
    core_pulse_armed   = 0;
    frame_finished     = 0;
    loaded_case        = "";
    worst_window       = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      offer_taken[lane]    = 0;
      offer_drop[lane]     = 0;
      offer_is_pixel[lane] = 0;
      output_waiting[lane] = 0;
    end
    clear_frame_state();
    clear_stimulus();
    reset_shadow();
    if (hclk_period < 2.5 * 0.999)
      fatal($sformatf("HCLK period %0.3f ns is below the 2.5 ns of the specification", hclk_period));

    $display("NOTE  test %s  seed %0d  core_clk %0.3f ns  HCLK %0.3f ns (phase %0.3f ns)",
             test_name, seed, core_half_ps * 2 / 1000.0, hclk_half_ps * 2 / 1000.0, hclk_phase);

    fork
      forever #(core_half_ps / 1000.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(hclk_half_ps / 1000.0) HCLK = ~HCLK;
      end
    join_none

    case (test_name)
      "workload":     watchdog_limit = 400000.0;
      "reset_sweep":  watchdog_limit = 3000000.0;
      default:        watchdog_limit = 1500000.0;
    endcase

    initial_reset();
    check_registers("initial reset");

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "stalls":       test_stalls();
      "registers":    test_registers();
      "collisions":   test_collisions();
      "core_reset":   test_core_reset();
      "bus_reset":    test_bus_reset();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    bus_idle(20);
    if (frame_running || core_pulse_armed)
      error("run ended with a frame or a reset still open");
    finish_run();
  end

  // ==========================================================
  // Watchdog
  // ==========================================================
  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_limit)
        fatal($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    end
  end

endmodule
