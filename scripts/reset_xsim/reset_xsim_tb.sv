// ============================================================
// reset_xsim_tb.sv  Four-state reset check of depth_completion
// ============================================================
`timescale 1ns/1ps

module reset_xsim_tb;

`ifndef NETLIST
  parameter int UPPER_CANDIDATES = 3;
`endif

  // ------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------

  localparam realtime CORE_HALF      = 0.561;
  localparam realtime HCLK_HALF      = 1.25;
  localparam int      HRESET_CYCLES  = 16;
  localparam int      CORE_CYCLES    = 36;
  localparam realtime CORE_RESET_NS  = 40.0;
  localparam int      JUDGE_CYCLES   = 500;
  localparam realtime DRIVE_DELAY    = 0.1;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic        core_clk   = 1'b0;
  logic        HCLK       = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        HRESETn    = 1'b0;

  logic [3:0][79:0] s_tdata  = '0;
  logic [3:0]       s_tvalid = '0;
  logic [3:0]       s_tlast  = '0;
  logic [3:0]       s_tuser  = '0;
  logic [3:0]       m_tready = '1;
  wire  [3:0]       s_tready;
  wire  [3:0][47:0] m_tdata;
  wire  [3:0]       m_tvalid;
  wire  [3:0]       m_tlast;
  wire  [3:0]       m_tuser;

  logic        HSEL      = 1'b0;
  logic [11:0] HADDR     = '0;
  logic [1:0]  HTRANS    = 2'b00;
  logic        HWRITE    = 1'b0;
  logic [2:0]  HSIZE     = 3'd2;
  logic [31:0] HWDATA    = '0;
  logic        HREADY    = 1'b1;
  wire  [31:0] HRDATA;
  wire         HREADYOUT;
  wire         HRESP;
  wire         irq;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  // ------------------------------------------------------------
  // Block under test
  // ------------------------------------------------------------

  depth_completion
`ifndef NETLIST
    #(.UPPER_CANDIDATES (UPPER_CANDIDATES))
`endif
  dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .HCLK           (HCLK),
    .HRESETn        (HRESETn),
    .s_axis0_tdata  (s_tdata[0]),
    .s_axis0_tvalid (s_tvalid[0]),
    .s_axis0_tready (s_tready[0]),
    .s_axis0_tlast  (s_tlast[0]),
    .s_axis0_tuser  (s_tuser[0]),
    .m_axis0_tdata  (m_tdata[0]),
    .m_axis0_tvalid (m_tvalid[0]),
    .m_axis0_tready (m_tready[0]),
    .m_axis0_tlast  (m_tlast[0]),
    .m_axis0_tuser  (m_tuser[0]),
    .s_axis1_tdata  (s_tdata[1]),
    .s_axis1_tvalid (s_tvalid[1]),
    .s_axis1_tready (s_tready[1]),
    .s_axis1_tlast  (s_tlast[1]),
    .s_axis1_tuser  (s_tuser[1]),
    .m_axis1_tdata  (m_tdata[1]),
    .m_axis1_tvalid (m_tvalid[1]),
    .m_axis1_tready (m_tready[1]),
    .m_axis1_tlast  (m_tlast[1]),
    .m_axis1_tuser  (m_tuser[1]),
    .s_axis2_tdata  (s_tdata[2]),
    .s_axis2_tvalid (s_tvalid[2]),
    .s_axis2_tready (s_tready[2]),
    .s_axis2_tlast  (s_tlast[2]),
    .s_axis2_tuser  (s_tuser[2]),
    .m_axis2_tdata  (m_tdata[2]),
    .m_axis2_tvalid (m_tvalid[2]),
    .m_axis2_tready (m_tready[2]),
    .m_axis2_tlast  (m_tlast[2]),
    .m_axis2_tuser  (m_tuser[2]),
    .s_axis3_tdata  (s_tdata[3]),
    .s_axis3_tvalid (s_tvalid[3]),
    .s_axis3_tready (s_tready[3]),
    .s_axis3_tlast  (s_tlast[3]),
    .s_axis3_tuser  (s_tuser[3]),
    .m_axis3_tdata  (m_tdata[3]),
    .m_axis3_tvalid (m_tvalid[3]),
    .m_axis3_tready (m_tready[3]),
    .m_axis3_tlast  (m_tlast[3]),
    .m_axis3_tuser  (m_tuser[3]),
    .HSEL           (HSEL),
    .HADDR          (HADDR),
    .HTRANS         (HTRANS),
    .HWRITE         (HWRITE),
    .HSIZE          (HSIZE),
    .HWDATA         (HWDATA),
    .HREADY         (HREADY),
    .HRDATA         (HRDATA),
    .HREADYOUT      (HREADYOUT),
    .HRESP          (HRESP),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  realtime hclk_phase = 0.3;

  initial begin
    void'($value$plusargs("hclk_phase=%f", hclk_phase));
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    #(hclk_phase);
    forever #HCLK_HALF HCLK = ~HCLK;
  end

  // ------------------------------------------------------------
  // Check table
  // ------------------------------------------------------------

  localparam int TREADY_FIRST = 0;
  localparam int TVALID_FIRST = 4;
  localparam int TLAST_FIRST  = 8;
  localparam int TUSER_FIRST  = 12;
  localparam int HREADYOUT_AT = 16;
  localparam int HRESP_AT     = 17;
  localparam int IRQ_AT       = 18;
  localparam int HRDATA_AT    = 19;
  localparam int STATUS_FIRST = 20;
  localparam int STATUS_LATER = 21;
  localparam int CONTROL_READ = 22;
  localparam int OTHER_READS  = 23;
  localparam int CHECKS       = 24;

  string       check_name  [CHECKS];
  int          samples     [CHECKS];
  int          faults      [CHECKS];
  realtime     first_time  [CHECKS];
  logic [31:0] first_value [CHECKS];
  string       first_note  [CHECKS];

  int    passed = 0;
  int    failed = 0;
  string phase  = "";
  logic  judge_core = 1'b0;
  logic  judge_bus  = 1'b0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      check_name[TREADY_FIRST + lane] = $sformatf("s_axis%0d_tready", lane);
      check_name[TVALID_FIRST + lane] = $sformatf("m_axis%0d_tvalid", lane);
      check_name[TLAST_FIRST + lane]  = $sformatf("m_axis%0d_tlast", lane);
      check_name[TUSER_FIRST + lane]  = $sformatf("m_axis%0d_tuser", lane);
    end
    check_name[HREADYOUT_AT] = "HREADYOUT";
    check_name[HRESP_AT]     = "HRESP";
    check_name[IRQ_AT]       = "irq";
    check_name[HRDATA_AT]    = "HRDATA";
    check_name[STATUS_FIRST] = "STATUS_after_release";
    check_name[STATUS_LATER] = "STATUS_settled";
    check_name[CONTROL_READ] = "CONTROL";
    check_name[OTHER_READS]  = "configuration_and_ID";
  end

  task automatic clear_checks();
    for (int index = 0; index < CHECKS; index++) begin
      samples[index]    = 0;
      faults[index]     = 0;
      first_note[index] = "";
    end
  endtask

  task automatic fault(input int index, input logic [31:0] value, input string note);
    if (faults[index] == 0) begin
      first_time[index]  = $realtime;
      first_value[index] = value;
      first_note[index]  = note;
    end
    faults[index]++;
  endtask

  task automatic judge(input int index, input logic [31:0] value);
    samples[index]++;
    if ($isunknown(value))
      fault(index, value, "unknown");
  endtask

  task automatic judge_read(input int index, input logic [31:0] value, input logic [31:0] expected,
                            input logic [31:0] mask, input string register);
    samples[index]++;
    if ($isunknown(value) || ((value & mask) !== (expected & mask)))
      fault(index, value, $sformatf("%s expected 0x%08h mask 0x%08h", register, expected, mask));
  endtask

  task automatic report_phase();
    for (int index = 0; index < CHECKS; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL  %s  %s  no samples taken", phase, check_name[index]);
        failed++;
      end else if (faults[index] != 0) begin
        $display("FAIL  %s  %s  %s at %0.3f ns, value %h, %0d of %0d samples",
                 phase, check_name[index], first_note[index], first_time[index],
                 first_value[index], faults[index], samples[index]);
        failed++;
      end else begin
        $display("PASS  %s  %s  %0d samples", phase, check_name[index], samples[index]);
        passed++;
      end
    end
  endtask

  // ------------------------------------------------------------
  // Port monitors
  // ------------------------------------------------------------

  // Sample in the middle of each cycle, clear of the edges that move outputs
  always @(negedge core_clk) begin
    if (judge_core) begin
      for (int lane = 0; lane < 4; lane++) begin
        judge(TREADY_FIRST + lane, {31'd0, s_tready[lane]});
        judge(TVALID_FIRST + lane, {31'd0, m_tvalid[lane]});
        judge(TLAST_FIRST + lane,  {31'd0, m_tlast[lane]});
        judge(TUSER_FIRST + lane,  {31'd0, m_tuser[lane]});
      end
    end
  end

  always @(negedge HCLK) begin
    if (judge_bus) begin
      judge(HREADYOUT_AT, {31'd0, HREADYOUT});
      judge(HRESP_AT,     {31'd0, HRESP});
      judge(IRQ_AT,       {31'd0, irq});
      judge(HRDATA_AT,    HRDATA);
    end
  end

  // ------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------

  // Called just after an HCLK edge, returns just after a later one
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    HSEL   = 1'b1;
    HADDR  = address;
    HTRANS = 2'b10;
    HWRITE = 1'b0;
    HSIZE  = 3'd2;
    @(posedge HCLK);
    #DRIVE_DELAY;
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    HADDR  = '0;
    @(negedge HCLK);
    data = HRDATA;
    @(posedge HCLK);
    #DRIVE_DELAY;
  endtask

  // ------------------------------------------------------------
  // Register reads
  // ------------------------------------------------------------

  localparam logic [31:0] CORE_READY = 32'h0000_0004;

  task automatic read_after_release();
    logic [31:0] data;
    ahb_read(12'h004, data);
    judge_read(STATUS_FIRST, data, 32'h0, ~CORE_READY, "STATUS");
    ahb_read(12'h000, data);
    judge_read(CONTROL_READ, data, 32'h0, '1, "CONTROL");
  endtask

  task automatic read_settled();
    logic [31:0] data;
    ahb_read(12'h004, data);
    judge_read(STATUS_LATER, data, CORE_READY, '1, "STATUS");
    ahb_read(12'h000, data);
    judge_read(CONTROL_READ, data, 32'h0, '1, "CONTROL");
    ahb_read(12'h008, data);
    judge_read(OTHER_READS, data, 32'h0000_0102, '1, "WEIGHTS");
    ahb_read(12'h00C, data);
    judge_read(OTHER_READS, data, 32'h0024_1710, '1, "STEPS");
    ahb_read(12'h010, data);
    judge_read(OTHER_READS, data, 32'h0870_03C0, '1, "GEOMETRY");
    ahb_read(12'h020, data);
    judge_read(OTHER_READS, data, 32'hCCDD_EEFF, '1, "CONFIDENCE0");
    ahb_read(12'h024, data);
    judge_read(OTHER_READS, data, 32'h8899_AABB, '1, "CONFIDENCE1");
    ahb_read(12'h028, data);
    judge_read(OTHER_READS, data, 32'h4455_6677, '1, "CONFIDENCE2");
    ahb_read(12'h02C, data);
    judge_read(OTHER_READS, data, 32'h0011_2233, '1, "CONFIDENCE3");
    ahb_read(12'h03C, data);
    judge_read(OTHER_READS, data, 32'h4443_0100, '1, "ID");
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  // HRESETn moves just after an HCLK edge, core_rst_n at any time
  task automatic pulse_hreset();
    @(posedge HCLK);
    #DRIVE_DELAY;
    HRESETn = 1'b0;
    repeat (HRESET_CYCLES) @(posedge HCLK);
    #DRIVE_DELAY;
    HRESETn = 1'b1;
    judge_bus = 1'b1;
  endtask

  // The release waits for the longest of the three limits, then lands
  // off both clock edges because the pin is asynchronous.
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    fork
      repeat (CORE_CYCLES) @(posedge core_clk);
      repeat (HRESET_CYCLES) @(posedge HCLK);
      #CORE_RESET_NS;
    join
    #0.37;
    core_rst_n = 1'b1;
    judge_core = 1'b1;
  endtask

  // Both pins are already low at time 0
  task automatic release_hreset_from_start();
    repeat (HRESET_CYCLES) @(posedge HCLK);
    #DRIVE_DELAY;
    HRESETn = 1'b1;
    judge_bus = 1'b1;
  endtask

  task automatic settle_and_report();
    repeat (JUDGE_CYCLES) @(posedge HCLK);
    #DRIVE_DELAY;
    read_settled();
    repeat (8) @(posedge HCLK);
    report_phase();
    judge_core = 1'b0;
    judge_bus  = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  realtime limit = 20000.0;

  initial begin
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("FAIL  run  time-out after %0.1f ns", limit);
    $finish;
  end

  initial begin
    phase = "both";
    clear_checks();
    fork
      release_hreset_from_start();
      pulse_core_reset();
    join
    @(posedge HCLK);
    #DRIVE_DELAY;
    read_after_release();
    settle_and_report();

    phase = "core_only";
    clear_checks();
    judge_bus = 1'b1;
    pulse_core_reset();
    @(posedge HCLK);
    #DRIVE_DELAY;
    read_after_release();
    settle_and_report();

    phase = "bus_only";
    clear_checks();
    judge_core = 1'b1;
    pulse_hreset();
    read_after_release();
    settle_and_report();

    $display("END  reset_xsim  %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
