// Four-state run of xgtc_ds after reset: no control output may be X or Z
`timescale 1ns/1ps

module fourstate_tb;

  localparam real SYS_PERIOD = 8.0376;
  localparam real LINE_PERIOD = 6.4301;
  localparam int OUTPUTS = 13;

  logic         tm_valid = 1'b0;
  logic         tm_ready;
  logic [127:0] tm_data = '0;
  logic         tm_first = 1'b0;
  logic         tm_last = 1'b0;
  logic [3:0]   tm_bytes = '0;
  logic [12:0]  tm_length = '0;
  logic [15:0]  tm_port_id = '0;
  logic         usr_rpt_valid = 1'b0;
  logic         usr_rpt_ready;
  logic [8:0]   usr_rpt_index = '0;
  logic [23:0]  usr_rpt_bufocc = '0;
  logic         usr_alloc_valid;
  logic         usr_alloc_first;
  logic         usr_alloc_last;
  logic [8:0]   usr_alloc_index;
  logic [63:0]  usr_alloc_data;
  logic         line_clk = 1'b0;
  logic         line_rst_n = 1'b1;
  logic         phy_valid;
  logic         phy_ready = 1'b1;
  logic [63:0]  phy_data;
  logic         phy_sof;
  logic         phy_frame_start = 1'b0;
  logic         cfg_clk_out;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         sys_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         sys_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  xgtc_ds dut (
    .tm_valid        (tm_valid),
    .tm_ready        (tm_ready),
    .tm_data         (tm_data),
    .tm_first        (tm_first),
    .tm_last         (tm_last),
    .tm_bytes        (tm_bytes),
    .tm_length       (tm_length),
    .tm_port_id      (tm_port_id),
    .usr_rpt_valid   (usr_rpt_valid),
    .usr_rpt_ready   (usr_rpt_ready),
    .usr_rpt_index   (usr_rpt_index),
    .usr_rpt_bufocc  (usr_rpt_bufocc),
    .usr_alloc_valid (usr_alloc_valid),
    .usr_alloc_first (usr_alloc_first),
    .usr_alloc_last  (usr_alloc_last),
    .usr_alloc_index (usr_alloc_index),
    .usr_alloc_data  (usr_alloc_data),
    .line_clk        (line_clk),
    .line_rst_n      (line_rst_n),
    .phy_valid       (phy_valid),
    .phy_ready       (phy_ready),
    .phy_data        (phy_data),
    .phy_sof         (phy_sof),
    .phy_frame_start (phy_frame_start),
    .cfg_clk_out     (cfg_clk_out),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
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
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  always #(LINE_PERIOD / 2) line_clk = ~line_clk;

  // Control outputs
  // scan_out is left out: it carries chain data, and in functional mode the
  // last flop of a chain may be a data register that no reset clears.
  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS];
  int                 unknown_count [OUTPUTS];
  realtime            first_unknown [OUTPUTS];

  assign control = {tm_ready, usr_rpt_ready, usr_alloc_valid, usr_alloc_first, usr_alloc_last,
                    phy_valid, phy_sof, axi_awready, axi_wready, axi_arready, axi_bvalid,
                    axi_rvalid, cfg_clk_out};

  initial begin
    names = '{"tm_ready", "usr_rpt_ready", "usr_alloc_valid", "usr_alloc_first", "usr_alloc_last",
              "phy_valid", "phy_sof", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
              "axi_rvalid", "cfg_clk_out"};
  end

  logic checking = 1'b0;
  int   samples = 0;

  // Each bit is copied out first because Icarus 13 misreads $isunknown on a variable bit select
  logic value;

  always @(negedge sys_clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        value = control[OUTPUTS-1-i];
        if (value !== 1'b0 && value !== 1'b1) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_count[i] = unknown_count[i] + 1;
        end
      end
    end
  end

  // AXI access on cfg_clk_out
  logic axi_done = 1'b0;
  logic axi_error = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;

    @(posedge cfg_clk_out);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge cfg_clk_out);
      address_taken = axi_awready === 1'b1;
      data_taken = axi_wready === 1'b1;
      #1;
      if (address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      @(posedge cfg_clk_out);
    end
    if (axi_bresp !== 2'b00) begin
      axi_error = 1'b1;
    end
    #1 axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge cfg_clk_out);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (axi_arvalid) begin
      @(posedge cfg_clk_out);
      if (axi_arready === 1'b1) begin
        #1 axi_arvalid = 1'b0;
      end
    end
    while (axi_rvalid !== 1'b1) begin
      @(posedge cfg_clk_out);
    end
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      axi_error = 1'b1;
    end
    #1 axi_rready = 1'b0;
  endtask

  // Register traffic: framer on, DBA off, so that no table is read as data
  task automatic configure();
    logic [31:0] value;

    axi_write(16'h0004, 32'h0000_0002);
    axi_read(16'h0000, value);
    if (value !== 32'h5847_5443) begin
      axi_error = 1'b1;
    end
    axi_read(16'h0008, value);
    axi_done = 1'b1;
  endtask

  // Early PHY frame start, so that one DBA window falls inside the run
  int line_cycles = 0;

  always @(posedge line_clk) begin
    if (checking) begin
      line_cycles <= line_cycles + 1;
    end
    phy_frame_start <= checking && line_cycles == 10000;
  end

  // Sequence
  int  cycles = 14000;
  logic reset_pins = 1'b1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // +no_reset never pulls the reset pins, which must fail the check
    if ($test$plusargs("no_reset")) begin
      reset_pins = 1'b0;
    end

    #1;
    if (reset_pins) begin
      sys_rst_n = 1'b0;
      line_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    repeat (20) @(posedge sys_clk);
    #1;
    sys_rst_n = 1'b1;
    line_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Synchronizers release within four cfg_clk edges
    repeat (12) @(posedge sys_clk);
    checking = 1'b1;
    fork
      configure();
    join_none

    repeat (cycles) @(posedge sys_clk);
    report();
    $finish;
  end

  // Summary
  task automatic report();
    int failures;

    failures = 0;
    $display("Four-state check: %0d sys_clk samples from %0.1f ns after reset release", samples, 12 * SYS_PERIOD);
    $display("%-16s %10s %16s", "output", "unknown", "first (ns)");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-16s %10d %16.1f", names[i], unknown_count[i],
               unknown_count[i] > 0 ? first_unknown[i] : 0.0);
      if (unknown_count[i] > 0) begin
        failures = failures + 1;
      end
    end
    if (!axi_done) begin
      $display("AXI sequence did not complete");
      failures = failures + 1;
    end
    if (axi_error) begin
      $display("AXI response or ID value wrong");
      failures = failures + 1;
    end
    if (samples == 0) begin
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d", failures);
    end
  endtask

endmodule
