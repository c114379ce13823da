// Capture pulses of every clock branch and of cfg_clk, for each setting of TEST_CTRL
`timescale 1ns/1ps

module capture_tb;

  localparam real SYS_PERIOD = 8.0376;
  localparam real LINE_PERIOD = 6.4301;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE = 0.005;
  localparam int SHIFT_PULSES = 4;
  localparam int BRANCHES = 7;
  localparam int CFG_NETS = 3;

  logic        sys_clk = 1'b0;
  logic        line_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        sys_rst_n = 1'b1;
  logic        line_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        cfg_clk_out;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  xgtc_ds dut (
    .tm_valid        (1'b0),
    .tm_ready        (),
    .tm_data         (128'd0),
    .tm_first        (1'b0),
    .tm_last         (1'b0),
    .tm_bytes        (4'd0),
    .tm_length       (13'd0),
    .tm_port_id      (16'd0),
    .usr_rpt_valid   (1'b0),
    .usr_rpt_ready   (),
    .usr_rpt_index   (9'd0),
    .usr_rpt_bufocc  (24'd0),
    .usr_alloc_valid (),
    .usr_alloc_first (),
    .usr_alloc_last  (),
    .usr_alloc_index (),
    .usr_alloc_data  (),
    .line_clk        (line_clk),
    .line_rst_n      (line_rst_n),
    .phy_valid       (),
    .phy_ready       (1'b1),
    .phy_data        (),
    .phy_sof         (),
    .phy_frame_start (1'b0),
    .cfg_clk_out     (cfg_clk_out),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (4'hF),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .sys_clk         (sys_clk),
    .scan_clk        (scan_clk),
    .sys_rst_n       (sys_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // Functional clocks run throughout
  always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  always #(LINE_PERIOD / 2) line_clk = ~line_clk;

  // Branch clocks, the free ones included
  logic [BRANCHES-1:0] branch;
  string               names [BRANCHES];
  real                 periods [BRANCHES];
  logic [BRANCHES-1:0] in_line_domain;

  assign branch = {dut.sys_clk_free, dut.sys_clk_dba, dut.sys_clk_frm, dut.sys_clk_fifo, dut.sys_clk_tbl,
                   dut.line_clk_free, dut.line_clk_dp};

  initial begin
    names = '{"sys_clk_free", "sys_clk_dba", "sys_clk_frm", "sys_clk_fifo", "sys_clk_tbl", "line_clk_free",
              "line_clk_dp"};
    periods = '{SYS_PERIOD, SYS_PERIOD, SYS_PERIOD, SYS_PERIOD, SYS_PERIOD, LINE_PERIOD, LINE_PERIOD};
    in_line_domain = 7'b1100000;
  end

  // cfg clocks: the mux output, the port and the gated clock behind the cfg root gate
  logic [CFG_NETS-1:0] cfg_net;
  string               cfg_names [CFG_NETS];

  assign cfg_net = {dut.cfg_clk_root, cfg_clk_out, dut.cfg_clk};

  initial begin
    cfg_names = '{"cfg_clk_root", "cfg_clk_out", "cfg_clk"};
  end

  // Edge log of every branch, cleared at the start of each counting window
  int  rises [BRANCHES];
  real rise_time [BRANCHES][3];
  real fall_time [BRANCHES][3];

  for (genvar b = 0; b < BRANCHES; b++) begin : g_probe
    always @(posedge branch[BRANCHES-1-b]) begin
      if (rises[b] < 3) begin
        rise_time[b][rises[b]] = $realtime;
      end
      rises[b] = rises[b] + 1;
    end

    always @(negedge branch[BRANCHES-1-b]) begin
      if (rises[b] > 0 && rises[b] <= 3) begin
        fall_time[b][rises[b]-1] = $realtime;
      end
    end
  end

  int cfg_rises [CFG_NETS];
  int scan_rises = 0;
  int cfg_mismatches [CFG_NETS];

  for (genvar c = 0; c < CFG_NETS; c++) begin : g_cfg_probe
    always @(posedge cfg_net[CFG_NETS-1-c]) begin
      cfg_rises[c] = cfg_rises[c] + 1;
    end

    // Every cfg net follows scan_clk whenever test_mode is 1
    always @(scan_clk or cfg_net[CFG_NETS-1-c]) begin
      #0.1;
      if (test_mode === 1'b1 && cfg_net[CFG_NETS-1-c] !== scan_clk) begin
        cfg_mismatches[c] = cfg_mismatches[c] + 1;
      end
    end
  end

  always @(posedge scan_clk) begin
    scan_rises = scan_rises + 1;
  end

  task automatic clear_counts();
    for (int b = 0; b < BRANCHES; b++) begin
      rises[b] = 0;
    end
    for (int c = 0; c < CFG_NETS; c++) begin
      cfg_rises[c] = 0;
    end
    scan_rises = 0;
  endtask

  // Failures
  int failures = 0;

  task automatic miss(input string text);
    $display("MISS %s", text);
    failures = failures + 1;
  endtask

  // AXI access in functional mode
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    int   waited;

    @(posedge cfg_clk_out);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_bready = 1'b1;
    waited = 0;
    while ((axi_awvalid || axi_wvalid || axi_bvalid !== 1'b1) && waited < 100) begin
      @(posedge cfg_clk_out);
      address_taken = axi_awready === 1'b1;
      data_taken = axi_wready === 1'b1;
      waited = waited + 1;
      #1;
      if (address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
      end
    end
    if (waited >= 100) begin
      miss($sformatf("AXI write of 0x%04h gets no response", address));
    end
    @(posedge cfg_clk_out);
    #1 axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;

    @(posedge cfg_clk_out);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    waited = 0;
    data = 'x;
    while (waited < 100) begin
      @(posedge cfg_clk_out);
      waited = waited + 1;
      if (axi_arready === 1'b1) begin
        #1 axi_arvalid = 1'b0;
      end
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        break;
      end
    end
    if (waited >= 100) begin
      miss($sformatf("AXI read of 0x%04h gets no response", address));
    end
    #1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic scan_pulse();
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
  endtask

  // One load, shift and capture
  task automatic run_case(input logic [1:0] enable);
    logic [31:0] value;
    logic        expected;

    $display("Case: TEST_CTRL = %0d (sys capture %0d, line capture %0d)", enable, enable[0], enable[1]);

    // Load the capture-enable bits in functional mode
    axi_write(16'h0024, {30'd0, enable});
    axi_read(16'h0024, value);
    if (value !== {30'd0, enable}) begin
      miss($sformatf("TEST_CTRL reads 0x%08h after writing %0d", value, enable));
    end

    // Shift: every branch and cfg_clk follow scan_clk
    // The cfg root gate's enable is held at 0 until test_mode falls again, so that only its test
    // enable can pass scan_clk, in capture as in shift.
    #(SCAN_PERIOD / 2) scan_en = 1'b1;
    #(SCAN_PERIOD / 2) test_mode = 1'b1;
    #(SCAN_PERIOD / 4);
    force dut.\u_clk.u_cfg_gate.u_icg .GATE = 1'b0;
    #(3 * SCAN_PERIOD / 4);
    clear_counts();
    repeat (SHIFT_PULSES) scan_pulse();
    #(SCAN_PERIOD / 2);
    for (int b = 0; b < BRANCHES; b++) begin
      if (rises[b] != SHIFT_PULSES) begin
        miss($sformatf("shift: %s has %0d rising edges for %0d scan_clk pulses", names[b], rises[b], SHIFT_PULSES));
      end
    end
    for (int c = 0; c < CFG_NETS; c++) begin
      if (cfg_rises[c] != SHIFT_PULSES) begin
        miss($sformatf("shift: %s has %0d rising edges for %0d scan_clk pulses", cfg_names[c], cfg_rises[c],
                       SHIFT_PULSES));
      end
    end

    // Capture: scan_en falls with scan_clk low, then one scan_clk pulse for the cfg registers
    clear_counts();
    scan_en = 1'b0;
    #(20 * SYS_PERIOD);
    scan_pulse();
    #(SCAN_PERIOD / 2);
    scan_en = 1'b1;

    for (int b = 0; b < BRANCHES; b++) begin
      expected = in_line_domain[b] ? enable[1] : enable[0];
      if (!expected) begin
        if (rises[b] != 0) begin
          miss($sformatf("capture: %s has %0d pulses with its capture bit clear", names[b], rises[b]));
        end
      end else if (rises[b] != 2) begin
        miss($sformatf("capture: %s has %0d pulses, expected 2", names[b], rises[b]));
      end else begin
        if (rise_time[b][1] - rise_time[b][0] > periods[b] + TOLERANCE ||
            rise_time[b][1] - rise_time[b][0] < periods[b] - TOLERANCE) begin
          miss($sformatf("capture: %s pulses %0.4f ns apart, period %0.4f ns", names[b],
                         rise_time[b][1] - rise_time[b][0], periods[b]));
        end
        for (int p = 0; p < 2; p++) begin
          if (fall_time[b][p] - rise_time[b][p] < periods[b] / 2 - TOLERANCE) begin
            miss($sformatf("capture: %s pulse %0d is %0.4f ns wide", names[b], p, fall_time[b][p] - rise_time[b][p]));
          end
        end
      end
      if (rises[b] == 2) begin
        $display("  %-14s 2 pulses, %0.4f ns apart", names[b], rise_time[b][1] - rise_time[b][0]);
      end else begin
        $display("  %-14s %0d pulses", names[b], rises[b]);
      end
    end
    for (int c = 0; c < CFG_NETS; c++) begin
      if (cfg_rises[c] != 1) begin
        miss($sformatf("capture: %s has %0d rising edges for one scan_clk pulse", cfg_names[c], cfg_rises[c]));
      end
      $display("  %-14s %0d pulses (scan_clk %0d)", cfg_names[c], cfg_rises[c], scan_rises);
    end

    // Back to functional mode
    #(SCAN_PERIOD / 2);
    release dut.\u_clk.u_cfg_gate.u_icg .GATE;
    #(SCAN_PERIOD / 2);
    test_mode = 1'b0;
    #(SCAN_PERIOD / 2) scan_en = 1'b0;
    #(10 * SYS_PERIOD);
  endtask

  // Sequence
  initial begin
    logic [1:0] order [4];

    order = '{2'b01, 2'b10, 2'b11, 2'b00};
    #1;
    sys_rst_n = 1'b0;
    line_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(20 * SYS_PERIOD);
    sys_rst_n = 1'b1;
    line_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(20 * SYS_PERIOD);

    for (int i = 0; i < 4; i++) begin
      run_case(order[i]);
    end
    for (int c = 0; c < CFG_NETS; c++) begin
      if (cfg_mismatches[c] != 0) begin
        miss($sformatf("%s differs from scan_clk %0d times in test mode", cfg_names[c], cfg_mismatches[c]));
      end
    end
    if (failures == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL %0d", failures);
    end
    $finish;
  end

endmodule
