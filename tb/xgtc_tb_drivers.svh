// Clocks, resets, the PHY, the traffic manager, the upstream receiver and the AXI master

  // A run is a list of phases separated by commas, and the first one
  // chooses the clocks for the whole run
  string test_phases [$];

  task automatic read_plusargs();
    string list;
    int    from;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    from = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list.getc(k) == ",") begin
        test_phases.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
    end
    test_name = test_phases[0];
    void'($value$plusargs("period_ns=%f", sys_period));
    throughput_mode = test_name == "throughput";
    if (throughput_mode && test_phases.size() > 1) begin
      fail("throughput runs alone, because its line clock holds for the whole run");
    end
    if (throughput_mode) begin
      line_period = sys_period / 2.0;
    end
  endtask

  // Delays round to 1 ps, so in the throughput run line_clk is made from
  // the sys_clk edges to keep exactly twice its rate in one phase.
  task automatic start_clocks();
    fork
      forever begin
        #(sys_period / 2.0);
        sys_clk = ~sys_clk;
      end
      begin
        #1.7;
        forever begin
          if (throughput_mode) begin
            @(sys_clk);
            #(sys_period / 8.0);
            line_clk = 1'b1;
            #(sys_period / 4.0);
            line_clk = 1'b0;
          end else begin
            #(line_period / 2.0);
            line_clk = ~line_clk;
          end
        end
      end
    join_none
  endtask

  // The models start again in every phase of a run
  task automatic start_models();
    fork
      phy_model();
      sdu_driver();
      report_driver();
    join_none
  endtask

  task automatic watchdog();
    while ($realtime - phase_start_ns < run_limit_ns) begin
      #(10000.0);
    end
    fail($sformatf("watchdog: run still busy after %0.0f ns", run_limit_ns));
    finish_run();
  endtask

  // Resets
  int      cfg_reset_events = 0;
  realtime cfg_release_time = 0;
  realtime disruption_release = 0;

  task automatic sys_edge();
    @(posedge sys_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic line_edge();
    @(posedge line_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic sys_cycles(input int count);
    repeat (count) begin
      @(posedge sys_clk);
    end
    #(DRIVE_DELAY);
  endtask

  task automatic initial_reset();
    sys_cycles(12);
    sys_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    line_edge();
    line_rst_n = 1'b1;
    phy_restart = 1'b1;
  endtask

  task automatic pulse_sys_reset(input int cycles);
    sys_edge();
    sys_rst_n = 1'b0;
    check_reset_asserted("sys");
    mark_disruption();
    sys_cycles(cycles);
    sys_rst_n = 1'b1;
    disruption_release = $realtime;
  endtask

  // The PHY restarts its frame with the block: its pulse goes out in the
  // first line cycle after release.
  task automatic pulse_line_reset(input int cycles);
    line_edge();
    line_reset_now(cycles);
  endtask

  task automatic line_reset_now(input int cycles);
    line_rst_n = 1'b0;
    check_reset_asserted("line");
    mark_disruption();
    repeat (cycles) begin
      @(posedge line_clk);
    end
    #(DRIVE_DELAY / 2.0);
    line_rst_n = 1'b1;
    phy_pulse_now = 1'b1;
    disruption_release = $realtime;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    sys_edge();
    cfg_rst_n = 1'b0;
    check_reset_asserted("cfg");
    cfg_reset_events++;
    control_dba = 1'b0;
    control_framer = 1'b0;
    mark_disruption();
    sys_cycles(cycles);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    disruption_release = $realtime;
  endtask

  // PHY: one frame start a frame, ready slots of the FEC codewords
  int  phy_cycle = 0;
  int  phy_period = LINE_FRAME_CYCLES;
  int  phy_fast_limit = 0;
  bit  phy_restart = 0;
  bit  phy_skip_pulse = 0;
  int  phy_pulse_cycle = -1;
  bit  phy_pulse_now = 0;
  int  phy_pulses = 0;

  // phy_if as the specification describes it, for numbering the frames
  int      line_count = 0;
  int      line_index = 0;
  int      line_start_events = 0;
  int      line_release_edges = 0;
  realtime line_start_time = 0;

  function automatic bit phy_ready_slot(input int cycle);
    if (throughput_mode) begin
      return 1'b1;
    end
    return cycle >= 3 && (cycle - 3) % 31 < 27;
  endfunction

  function automatic void line_frame_begins();
    line_count = 0;
    line_index++;
    line_start_events++;
    line_start_time = $realtime;
  endfunction

  // The count leaves reset on the second edge after the pin and counts from
  // the third, so a pulse before that meets count 0.
  function automatic void line_model_step(input bit pulse);
    if (!line_rst_n) begin
      line_count = 0;
      line_release_edges = 0;
      return;
    end
    if (line_release_edges < 3) begin
      line_release_edges++;
      return;
    end
    line_count++;
    if (line_count == LINE_FRAME_CYCLES) begin
      line_frame_begins();
    end
    if (pulse && line_count != 0) begin
      if (line_count >= EARLY_THRESHOLD) begin
        line_frame_begins();
      end else begin
        line_count = 0;
      end
    end
  endfunction

  task automatic phy_model();
    bit pulse;
    forever begin
      @(posedge line_clk);
      line_model_step(phy_frame_start);
      #(DRIVE_DELAY);
      pulse = 1'b0;
      phy_cycle++;
      if (phy_restart) begin
        phy_restart = 1'b0;
        phy_cycle = phy_period;
      end
      if (phy_cycle >= phy_period) begin
        phy_cycle = 0;
        phy_period = line_index + 1 < phy_fast_limit ? FAST_FRAME_CYCLES : LINE_FRAME_CYCLES;
        pulse = !phy_skip_pulse;
        phy_skip_pulse = 1'b0;
      end
      if (phy_cycle == phy_pulse_cycle) begin
        phy_cycle = 0;
        phy_pulse_cycle = -1;
        pulse = 1'b1;
      end
      if (phy_pulse_now) begin
        phy_pulse_now = 1'b0;
        phy_cycle = 0;
        pulse = 1'b1;
      end
      if (pulse) begin
        phy_pulses++;
      end
      phy_frame_start = pulse;
      phy_ready = phy_ready_slot(phy_cycle);
    end
  endtask

  // Traffic manager: SDUs back to back on tm_
  typedef struct {
    int      id;
    int      seed;
    int      length;
    int      port;
    realtime accepted;
    int      accepted_word;
  } sdu_record_t;

  sdu_record_t sdu_plan [$];
  sdu_record_t sdu_expected [$];
  int          sdu_next_id = 0;
  int          sdus_accepted = 0;
  int          sdus_received = 0;
  int          sdus_dropped_at_reset = 0;
  bit          tm_taken = 0;
  int          tm_beats_accepted = 0;
  bit          sdu_hold = 0;

  function automatic void sdu_push(input int length, input int port, input int seed);
    sdu_record_t record;
    record.id = sdu_next_id;
    record.seed = seed;
    record.length = length;
    record.port = port;
    record.accepted = 0;
    record.accepted_word = 0;
    sdu_next_id++;
    sdu_plan.push_back(record);
  endfunction

  function automatic void sdu_push_own(input int length);
    sdu_push(length, 16'h0100 + sdu_next_id % 16'hEE00, (sdu_next_id * 37 + 11) & 8'hFF);
  endfunction

  task automatic sdu_driver();
    sdu_record_t current;
    bit          active = 1'b0;
    int          beat = 0;
    int          beats = 0;
    forever begin
      @(posedge sys_clk);
      if (active && tm_taken) begin
        if (beat == beats - 1) begin
          current.accepted = $realtime;
          current.accepted_word = phy_stream_word();
          sdu_expected.push_back(current);
          sdus_accepted++;
          active = 1'b0;
        end else begin
          beat++;
        end
        tm_beats_accepted++;
      end

      // A partly accepted SDU is lost with the sys reset
      if (!sys_rst_n && active && beat > 0) begin
        active = 1'b0;
        sdus_dropped_at_reset++;
      end

      #(DRIVE_DELAY);
      if (!active && sdu_plan.size() > 0) begin
        current = sdu_plan.pop_front();
        active = 1'b1;
        beat = 0;
        beats = (current.length + 15) / 16;
      end
      tm_valid = active && !sdu_hold;
      if (active) begin
        for (int k = 0; k < 16; k++) begin
          tm_data[127 - 8 * k -: 8] = 16 * beat + k < current.length ? sdu_byte(current.seed, 16 * beat + k) : 8'h00;
        end
        tm_first = beat == 0;
        tm_last = beat == beats - 1;
        tm_bytes = 4'(current.length % 16);
        tm_length = 13'(current.length);
        tm_port_id = 16'(current.port);
      end
    end
  endtask

  always @(negedge sys_clk) begin
    tm_taken = tm_valid && tm_ready;
  end

  // Upstream receiver: status reports on usr_rpt_
  typedef struct {
    int index;
    int value;
  } report_t;

  report_t report_plan [$];
  int      report_value [512];
  int      reports_accepted = 0;
  bit      report_taken = 0;
  bit      report_hold = 0;

  function automatic void report_push(input int index, input int value);
    report_t report;
    report.index = index;
    report.value = value;
    report_plan.push_back(report);
  endfunction

  task automatic report_driver();
    report_t current = '{0, 0};
    bit      active = 1'b0;
    forever begin
      @(posedge sys_clk);
      if (active && report_taken) begin
        report_value[current.index] = current.value;
        reports_accepted++;
        active = 1'b0;
      end
      #(DRIVE_DELAY);
      if (!active && report_plan.size() > 0) begin
        current = report_plan.pop_front();
        active = 1'b1;
      end
      usr_rpt_valid = active && !report_hold;
      usr_rpt_index = 9'(current.index);
      usr_rpt_bufocc = 24'(current.value);
    end
  endtask

  always @(negedge sys_clk) begin
    report_taken = usr_rpt_valid && usr_rpt_ready;
  end

  task automatic reports_drain();
    while (report_plan.size() > 0 || usr_rpt_valid) begin
      sys_edge();
    end
  endtask

  // AXI4-Lite master on cfg_clk_out. Inputs change 1 ns after the edge and
  // the outputs are sampled 5 ns later, well before the next edge.
  localparam realtime AXI_SAMPLE = 5.0;

  realtime axi_aligned_at = -1.0;
  bit      axi_busy = 0;
  int      axi_data_lead = 0;
  realtime axi_address_time = 0;
  bit      axi_read_outstanding = 0;
  bit      axi_write_outstanding = 0;
  int      axi_last_wait = 0;
  int      table_wait_max = 0;

  task automatic cfg_edge();
    @(posedge cfg_clk_out);
    #(DRIVE_DELAY);
    axi_aligned_at = $realtime;
  endtask

  task automatic cfg_align();
    if ($realtime != axi_aligned_at) begin
      cfg_edge();
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit taken_address;
    bit taken_data;
    bit answered;
    int resets;
    while (axi_busy) begin
      @(posedge sys_clk);
    end
    axi_busy = 1'b1;
    resets = cfg_reset_events;
    aborted = 1'b0;
    response = RESP_OKAY;
    cfg_align();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;

    // The data may lead the address by a few cycles, as AXI allows
    for (int k = 0; k < axi_data_lead; k++) begin
      #(AXI_SAMPLE);
      taken_data = axi_wvalid && axi_wready;
      cfg_edge();
      if (taken_data) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    axi_awvalid = 1'b1;
    while (!(address_done && data_done)) begin
      #(AXI_SAMPLE);
      taken_address = axi_awvalid && axi_awready;
      taken_data = axi_wvalid && axi_wready;
      cfg_edge();
      if (taken_address) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
        axi_write_outstanding = 1'b1;
      end
      if (taken_data) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (cfg_reset_events != resets) begin
        aborted = 1'b1;
        break;
      end
    end
    axi_last_wait = 0;
    answered = 1'b0;
    while (!answered && !aborted) begin
      #(AXI_SAMPLE);
      answered = axi_bvalid;
      response = axi_bresp;
      cfg_edge();
      axi_last_wait++;
      if (cfg_reset_events != resets) begin
        aborted = 1'b1;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_write_outstanding = 1'b0;
    axi_busy = 1'b0;
  endtask

  // A response with nothing outstanding would be a stale answer
  always @(negedge sys_clk) begin
    if (cfg_rst_n && axi_rvalid && !axi_read_outstanding) begin
      fail("RVALID with no read outstanding");
    end
    if (cfg_rst_n && axi_bvalid && !axi_write_outstanding) begin
      fail("BVALID with no write outstanding");
    end
  end

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    bit taken_address;
    bit answered;
    int resets;
    while (axi_busy) begin
      @(posedge sys_clk);
    end
    axi_busy = 1'b1;
    resets = cfg_reset_events;
    aborted = 1'b0;
    data = '0;
    response = RESP_OKAY;
    cfg_align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    taken_address = 1'b0;
    while (!taken_address) begin
      #(AXI_SAMPLE);
      taken_address = axi_arready;
      cfg_edge();
      if (taken_address) begin
        axi_address_time = $realtime;
        axi_read_outstanding = 1'b1;
      end
      if (cfg_reset_events != resets) begin
        aborted = 1'b1;
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_last_wait = 0;
    answered = 1'b0;
    while (!answered && !aborted) begin
      #(AXI_SAMPLE);
      answered = axi_rvalid;
      data = axi_rdata;
      response = axi_rresp;
      cfg_edge();
      axi_last_wait++;
      if (cfg_reset_events != resets) begin
        aborted = 1'b1;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_read_outstanding = 1'b0;
    axi_busy = 1'b0;
  endtask

  // A write and a read offered in the same cycle, on their own channels
  task automatic axi_write_and_read(input logic [15:0] write_address, input logic [31:0] write_data,
                                    input logic [15:0] read_address, output logic [1:0] write_response,
                                    output logic [31:0] read_data, output logic [1:0] read_response);
    bit taken_address;
    bit taken_data;
    bit taken_read;
    bit write_done;
    bit read_done;
    bit answered_write;
    bit answered_read;
    while (axi_busy) begin
      @(posedge sys_clk);
    end
    axi_busy = 1'b1;
    write_response = RESP_OKAY;
    read_response = RESP_OKAY;
    read_data = '0;
    cfg_align();
    axi_awaddr = write_address;
    axi_awvalid = 1'b1;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    axi_araddr = read_address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    axi_last_wait = 0;
    while (!(write_done && read_done) && axi_last_wait <= 2 * TABLE_WAIT_LIMIT) begin
      #(AXI_SAMPLE);
      taken_address = axi_awvalid && axi_awready;
      taken_data = axi_wvalid && axi_wready;
      taken_read = axi_arvalid && axi_arready;
      answered_write = axi_bready && axi_bvalid;
      answered_read = axi_rready && axi_rvalid;
      if (answered_write) begin
        write_response = axi_bresp;
      end
      if (answered_read) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
      cfg_edge();
      axi_last_wait++;
      if (taken_address) begin
        axi_awvalid = 1'b0;
        axi_write_outstanding = 1'b1;
      end
      if (taken_data) begin
        axi_wvalid = 1'b0;
      end
      if (taken_read) begin
        axi_arvalid = 1'b0;
        axi_read_outstanding = 1'b1;
      end
      if (answered_write) begin
        axi_bready = 1'b0;
        axi_write_outstanding = 1'b0;
        write_done = 1'b1;
      end
      if (answered_read) begin
        axi_rready = 1'b0;
        axi_read_outstanding = 1'b0;
        read_done = 1'b1;
      end
    end
    if (!(write_done && read_done)) begin
      fail($sformatf("write of 0x%04h and read of 0x%04h not both answered", write_address, read_address));
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_write_outstanding = 1'b0;
    axi_read_outstanding = 1'b0;
    axi_busy = 1'b0;
  endtask

  // One write, one read or both, with each handshake counted in cfg cycles
  // from the cycle in which its valid rises. W starts data_delay cycles after
  // AW, or before it when data_delay is negative. The read starts with the
  // earlier of the two.
  localparam int AXI_TIMED_LIMIT = 2 * TABLE_WAIT_LIMIT;

  task automatic axi_timed(input bit write, input logic [15:0] write_address, input logic [31:0] write_data,
                           input int data_delay, input bit read, input logic [15:0] read_address,
                           output int address_wait, output int data_wait, output int read_wait,
                           output logic [1:0] write_response, output logic [31:0] read_data,
                           output logic [1:0] read_response);
    int cycle;
    int address_start;
    int data_start;
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    bit taken_address;
    bit taken_data;
    bit taken_read;
    bit answer_write;
    bit answer_read;
    while (axi_busy) begin
      @(posedge sys_clk);
    end
    axi_busy = 1'b1;
    address_wait = -1;
    data_wait = -1;
    read_wait = -1;
    write_response = RESP_OKAY;
    read_response = RESP_OKAY;
    read_data = '0;
    address_start = data_delay < 0 ? -data_delay : 0;
    data_start = data_delay < 0 ? 0 : data_delay;
    address_done = !write;
    data_done = !write;
    read_done = !read;
    write_answered = !write;
    read_answered = !read;
    cfg_align();
    axi_awaddr = write_address;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_araddr = read_address;
    axi_bready = write;
    axi_rready = read;
    cycle = 0;
    while (!(write_answered && read_answered) && cycle < AXI_TIMED_LIMIT) begin
      axi_awvalid = !address_done && cycle >= address_start;
      axi_wvalid = !data_done && cycle >= data_start;
      axi_arvalid = !read_done;
      #(AXI_SAMPLE);
      taken_address = axi_awvalid && axi_awready;
      taken_data = axi_wvalid && axi_wready;
      taken_read = axi_arvalid && axi_arready;
      answer_write = address_done && data_done && !write_answered && axi_bvalid;
      answer_read = read_done && !read_answered && axi_rvalid;
      if (answer_write) begin
        write_response = axi_bresp;
      end
      if (answer_read) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
      cfg_edge();
      if (taken_address) begin
        address_done = 1'b1;
        address_wait = cycle - address_start;
        axi_write_outstanding = 1'b1;
      end
      if (taken_data) begin
        data_done = 1'b1;
        data_wait = cycle - data_start;
      end
      if (taken_read) begin
        read_done = 1'b1;
        read_wait = cycle;
        axi_read_outstanding = 1'b1;
        axi_address_time = $realtime;
      end
      if (answer_write) begin
        write_answered = 1'b1;
        axi_bready = 1'b0;
        axi_write_outstanding = 1'b0;
      end
      if (answer_read) begin
        read_answered = 1'b1;
        axi_rready = 1'b0;
        axi_read_outstanding = 1'b0;
      end
      cycle++;
    end
    if (!(write_answered && read_answered)) begin
      fail($sformatf("timed AXI access (write 0x%04h %0d, read 0x%04h %0d) not done in %0d cfg cycles",
                     write_address, write, read_address, read, AXI_TIMED_LIMIT));
    end
    axi_last_wait = cycle;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_write_outstanding = 1'b0;
    axi_read_outstanding = 1'b0;
    axi_busy = 1'b0;
  endtask

  // No AXI valid for this many cfg cycles
  task automatic cfg_quiet(input int cycles);
    while (axi_busy) begin
      @(posedge sys_clk);
    end
    repeat (cycles) begin
      cfg_edge();
    end
  endtask

  // Register and table access with the checks of every transaction
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, 4'hF, response, aborted);
    if (!aborted && response != RESP_OKAY) begin
      fail($sformatf("AXI write of 0x%04h answered %0d", address, response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    axi_read(address, data, response, aborted);
    if (!aborted && response != RESP_OKAY) begin
      fail($sformatf("AXI read of 0x%04h answered %0d", address, response));
    end
  endtask

  function automatic void table_wait_check(input logic [15:0] address);
    if (axi_last_wait > table_wait_max) begin
      table_wait_max = axi_last_wait;
    end
    if (axi_last_wait > TABLE_WAIT_LIMIT) begin
      fail($sformatf("table access to 0x%04h waited %0d cfg cycles", address, axi_last_wait));
    end
  endfunction

  task automatic table_write_word(input logic [15:0] address, input logic [31:0] data);
    reg_write(address, data);
    table_wait_check(address);
  endtask

  task automatic table_write(input logic [15:0] base, input int index, input logic [63:0] value);
    table_write_word(base + 16'(8 * index), value[63:32]);
    table_write_word(base + 16'(8 * index + 4), value[31:0]);
  endtask

  task automatic table_read(input logic [15:0] base, input int index, output logic [63:0] value);
    logic [31:0] upper;
    logic [31:0] lower;
    reg_read(base + 16'(8 * index), upper);
    table_wait_check(base + 16'(8 * index));
    reg_read(base + 16'(8 * index + 4), lower);
    table_wait_check(base + 16'(8 * index + 4));
    value = {upper, lower};
  endtask

  // PLOAM buffers, as the framer must send them
  logic [383:0] ploam_message [2];
  bit           ploam_armed [2];
  int           ploam_armed_label [2];
  int           ploam_sent_label [2] = '{-1, -1};
  int           ploams_sent = 0;

  task automatic ploam_load(input int buffer, input logic [383:0] message);
    for (int w = 0; w < 12; w++) begin
      reg_write((buffer == 0 ? REG_PLOAM0 : REG_PLOAM1) + 16'(4 * w), message[383 - 32 * w -: 32]);
    end
    ploam_message[buffer] = message;
  endtask

  task automatic ploam_send(input logic [1:0] mask);
    for (int b = 0; b < 2; b++) begin
      if (mask[b]) begin
        ploam_armed[b] = 1'b1;
        ploam_armed_label[b] = line_index;
      end
    end
    reg_write(REG_PLOAM_CTRL, {30'd0, mask});
  endtask
