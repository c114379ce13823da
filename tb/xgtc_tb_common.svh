// Ports, sizes, shadows of the tables and the error count

  // Top ports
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
  logic         line_rst_n = 1'b0;
  logic         phy_valid;
  logic         phy_ready = 1'b0;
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
  logic         sys_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Frame and table sizes
  localparam int FS_WORDS = FS_FRAME_BYTES / 8;
  localparam int FS_WORDS32 = FS_FRAME_BYTES / 4;
  localparam int PAYLOAD_END = FS_FRAME_BYTES - 4;
  localparam int HEADER_SPACE = FS_FRAME_BYTES - 8;
  localparam int MAP_ENTRIES = 256;
  localparam int FIXED_ENTRIES = 256;
  localparam int EARLY_THRESHOLD = LINE_FRAME_CYCLES / 2;
  // Short frames end with a pulse at exactly the first count of an early start
  localparam int FAST_FRAME_CYCLES = EARLY_THRESHOLD;
  localparam int MAP_DEADLINE = 6000;

  // The sys frame start lags phy_frame_start by the input register of
  // phy_if, the toggle synchronizer and the frame timer register, at most
  // 3 line and 4 sys cycles, so the deadline check allows 8 sys cycles more.
  localparam int SYNC_ALLOWANCE = 8;

  // A reset pin is released through two synchronizer stages and, for the
  // registers that use it, the synchronous copy one cycle later
  localparam int RELEASE_CYCLES = 6;

  // Limits of the specification (the report stall from the DBA document)
  localparam int REPORT_STALL_LIMIT = 30;
  localparam int TABLE_WAIT_LIMIT = 3009;
  localparam int TABLE_IDLE_LIMIT = 24;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FRAME_WORDS = 16'h000C;
  localparam logic [15:0] REG_GUARD_WORDS = 16'h0010;
  localparam logic [15:0] REG_FIXED_CTRL = 16'h0014;
  localparam logic [15:0] REG_MIN_BURST = 16'h0018;
  localparam logic [15:0] REG_PLOAM_CTRL = 16'h0020;
  localparam logic [15:0] REG_TEST_CTRL = 16'h0024;
  localparam logic [15:0] REG_PLOAM0 = 16'h0100;
  localparam logic [15:0] REG_PLOAM1 = 16'h0140;
  localparam logic [15:0] TABLE_DESC = 16'h4000;
  localparam logic [15:0] TABLE_CRED = 16'h5000;
  localparam logic [15:0] TABLE_FIXED = 16'h6000;
  localparam logic [31:0] ID_VALUE = 32'h58475443;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Descriptor classes
  localparam int CLASS_FIXED = 0;
  localparam int CLASS_ASSURED = 1;
  localparam int CLASS_NON_ASSURED = 2;
  localparam int CLASS_BEST_EFFORT = 3;

  // Inputs change this long after the clock edge
  localparam realtime DRIVE_DELAY = 1.0;

  // Run control
  string   test_name;
  real     sys_period = 8.0376;
  real     line_period = 6.4301;
  bit      throughput_mode = 0;
  realtime run_limit_ns = 1500000.0;
  realtime phase_start_ns = 0;
  int      error_count = 0;
  bit      run_finished = 0;

  // Shadows of what software wrote
  logic [63:0] desc_shadow [512];
  logic [63:0] fixed_shadow [512];
  int          frame_words_value = 38880;
  int          guard_words_value = 0;
  int          min_burst_value = 16;
  int          fixed_cycle_value = 1;
  int          active_half = 0;
  int          group_first [512];

  // Errors, the first 30 of each phase printed
  int phase_errors = 0;

  function automatic void fail(input string message);
    error_count++;
    phase_errors++;
    if (phase_errors <= 30) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // HEC of a 51-bit field
  function automatic logic [12:0] hec13(input logic [50:0] data);
    logic [11:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int bit_index = 50; bit_index >= 0; bit_index--) begin
      feedback = data[bit_index] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 12'b0101_0011_1001;
      end
    end
    return {remainder, ^{data, remainder}};
  endfunction

  function automatic bit hec_ok(input logic [63:0] word);
    return hec13(word[63:13]) == word[12:0];
  endfunction

  function automatic logic [63:0] allocation_word(input int alloc_id, input int start, input int grant,
                                                  input bit dynamic);
    logic [50:0] data;
    data = {14'(alloc_id), dynamic, 1'b0, 16'(start), 16'(grant), 3'b000};
    return {data, hec13(data)};
  endfunction

  // Table words
  function automatic logic [63:0] descriptor(input int alloc_id, input int onu, input int service_class,
                                             input int assured, input int maximum, input int share,
                                             input int poll, input bit enable);
    return {enable, 14'(alloc_id), 10'(onu), 2'(service_class), 13'(assured), 13'(maximum),
            3'(share), 3'(poll), 5'b00000};
  endfunction

  function automatic logic [63:0] fixed_entry(input int start, input int size, input int owner,
                                              input int first, input int length, input logic [7:0] phases);
    return {1'b1, phases, 16'(start), 16'(size), 9'(owner), 9'(first), 5'(length - 1)};
  endfunction

  function automatic int desc_alloc_id(input int index);
    return int'(desc_shadow[index][62:49]);
  endfunction

  function automatic int desc_onu(input int index);
    return int'(desc_shadow[index][48:39]);
  endfunction

  // ONU groups: runs of one onu_id, split every 16 indices
  function automatic void compute_groups();
    int run_start;
    run_start = 0;
    for (int i = 0; i < 512; i++) begin
      if (i > 0 && (desc_onu(i) != desc_onu(i - 1) || i - run_start == 16)) begin
        run_start = i;
      end
      group_first[i] = run_start;
    end
  endfunction

  // SDU bytes follow the seed, as in the model's cases
  function automatic logic [7:0] sdu_byte(input int seed, input int offset);
    return 8'(seed + offset);
  endfunction
