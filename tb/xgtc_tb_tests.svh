// The runs, one task each

  // Small configuration: ONUs of four T-CONTs, huge reports, an optional window
  function automatic void small_config(input int onus, input bit with_window);
    int i;
    clear_shadows();
    for (int onu = 0; onu < onus; onu++) begin
      i = 4 * onu;
      desc_shadow[i] = descriptor(16'h0400 + i, onu + 1, CLASS_ASSURED, 150 + 10 * onu, 0, 0, 0, 1'b1);
      desc_shadow[i + 1] = descriptor(16'h0400 + i + 1, onu + 1, CLASS_NON_ASSURED, 40, 300, 1, 0, 1'b1);
      desc_shadow[i + 2] = descriptor(16'h0400 + i + 2, onu + 1, CLASS_BEST_EFFORT, 0, 500, 2, 0, 1'b1);
      desc_shadow[i + 3] = descriptor(16'h0400 + i + 3, onu + 1, CLASS_ASSURED, 60, 0, 0, 0, 1'b1);
    end
    desc_shadow[100] = descriptor(16'h0500, 200, CLASS_FIXED, 0, 0, 0, 0, 1'b1);
    desc_shadow[101] = descriptor(16'h0501, 201, CLASS_FIXED, 0, 0, 0, 0, 1'b1);
    if (with_window) begin
      fixed_shadow[0] = fixed_entry(30000, 1000, 100, 100, 1, 8'h01);
    end
    frame_words_value = 38880;
    guard_words_value = 4;
    min_burst_value = 16;
    fixed_cycle_value = 1;
    compute_groups();
  endfunction

  task automatic send_large_reports(input int count);
    for (int i = 0; i < count; i++) begin
      if (desc_shadow[i][63]) begin
        report_push(i, REPORT_LARGE);
      end
    end
  endtask

  // Reports of the same values once a frame, outside the DBA window
  bit report_refresh = 0;

  task automatic report_refresher();
    int last_frame;
    last_frame = -1;
    forever begin
      sys_edge();
      if (report_refresh && sys_index != last_frame && sys_cycle > 7000 && sys_cycle < 9000) begin
        last_frame = sys_index;
        for (int i = 0; i < 512; i++) begin
          if (desc_shadow[i][63] && desc_shadow[i][38:37] != 2'd0) begin
            report_push(i, report_value[i]);
          end
        end
      end
    end
  endtask

  task automatic start_own_traffic(input int reported);
    fork
      sdu_feeder();
      report_refresher();
    join_none
    bring_up(1'b0);
    write_registers();
    write_tables(1'b0);
    send_large_reports(reported);
    reports_drain();
    set_control(1'b1, 1'b1);
    sdu_load = 1'b1;
    report_refresh = 1'b1;
  endtask

  task automatic stop_own_traffic();
    sdu_load = 1'b0;
    wait_sdus_delivered(2);
    report_refresh = 1'b0;
  endtask

  // 1. Full load, then idle
  task automatic test_workload();
    int          onu;
    int          member;
    realtime     load_start;
    realtime     load_end;
    realtime     idle_start;
    realtime     idle_end;
    logic [383:0] message;
    logic [31:0] value;
    clear_shadows();
    for (int i = 0; i < 64; i++) begin
      onu = 1 + i / 8;
      member = i % 8;
      if (member == 0) begin
        desc_shadow[i] = descriptor(16'h0300 + i, onu, CLASS_ASSURED, 300, 0, 0, 0, 1'b1);
      end else if (member < 3) begin
        desc_shadow[i] = descriptor(16'h0300 + i, onu, CLASS_ASSURED, 120, 0, 0, 0, 1'b1);
      end else if (member < 5) begin
        desc_shadow[i] = descriptor(16'h0300 + i, onu, CLASS_NON_ASSURED, 60, 250, 1, 0, 1'b1);
      end else begin
        desc_shadow[i] = descriptor(16'h0300 + i, onu, CLASS_BEST_EFFORT, 0, 400, 2, 0, 1'b1);
      end
    end

    // Two T-CONTs whose grant is set by the share of the words left
    desc_shadow[4] = descriptor(16'h0304, 1, CLASS_NON_ASSURED, 60, 8191, 2, 0, 1'b1);
    desc_shadow[5] = descriptor(16'h0305, 1, CLASS_BEST_EFFORT, 0, 8191, 2, 0, 1'b1);
    desc_shadow[64] = descriptor(16'h0340, 9, CLASS_FIXED, 0, 0, 0, 0, 1'b1);
    fixed_shadow[0] = fixed_entry(36000, 1200, 64, 64, 1, 8'h01);
    guard_words_value = 4;
    compute_groups();
    exact_grants = 1'b1;
    run_limit_ns = 1200000.0;

    start_own_traffic(64);
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 12; w++) begin
        message[383 - 32 * w -: 32] = 32'h1234_0000 + 32'(256 * b + w);
      end
      ploam_load(b, message);
    end
    ploam_send(2'b11);

    // Load window: two frames of full maps and SDUs back to back
    wait_line_starts(2);
    load_start = line_start_time;
    wait_line_starts(2);
    load_end = line_start_time;
    reg_read(REG_PLOAM_CTRL, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("PLOAM_CTRL reads %0d after both messages were sent", value[1:0]));
    end

    // Idle: no SDUs, reports of zero, frames still sent
    sdu_load = 1'b0;
    report_refresh = 1'b0;
    wait_sys_frame(sys_index, 7000);
    for (int i = 0; i < 64; i++) begin
      report_push(i, 0);
    end
    reports_drain();
    wait_sdus_delivered(2);
    wait_line_starts(1);
    idle_start = line_start_time;
    wait_line_starts(1);
    idle_end = line_start_time;
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (ploams_sent != 2) begin
      fail($sformatf("%0d PLOAM messages sent, 2 expected", ploams_sent));
    end
  endtask

  // 2. One FS frame full of SDU payload with line_clk at twice the sys rate
  task automatic test_throughput();
    bring_up(1'b0);
    for (int k = 0; k < 64; k++) begin
      sdu_push_own(1500);
    end
    set_control(1'b0, 1'b0);
    wait_line_starts(1);
    while (tm_ready) begin
      sys_edge();
    end
    fork
      begin
        forever begin
          sys_edge();
          if (sdu_plan.size() < 8 && fs_frames < 2) begin
            sdu_push_own(1500);
          end
        end
      end
    join_none
    set_control(1'b0, 1'b1);
    while (fs_frames < 2) begin
      sys_edge();
    end
    if (frame_cycles_label < 0) begin
      fail("no FS frame measured");
    end
    if (frame_idle_count > 1) begin
      fail($sformatf("the measured FS frame holds %0d idle XGEM frames", frame_idle_count));
    end
    $display("FIGURE frame_cycles %0d", frame_cycles_measured);
    wait_sdus_delivered(3);

    // Idle fill goes to the FIFO as runs, and with phy_ready high the PHY
    // must still get a word in every line cycle
    idle_frame_cycles();
  endtask

  task automatic idle_frame_cycles();
    int frames;
    int limit;
    limit = line_index + 3;
    frames = fs_frames;
    while (line_index <= limit) begin
      if (fs_frames != frames) begin
        frames = fs_frames;
        if (frame_data_count == 0) begin
          break;
        end
      end
      sys_edge();
    end
    if (frame_data_count != 0 || frames == 0) begin
      fail("no FS frame of idle fill alone after the SDUs");
    end else if (frame_cycles_measured != FS_FRAME_BEATS) begin
      fail($sformatf("FS frame %0d of idle fill takes %0d cycles at the PHY port, %0d expected", frame_cycles_label,
                     frame_cycles_measured, FS_FRAME_BEATS));
    end else begin
      note($sformatf("FS frame %0d of idle fill takes %0d cycles at the PHY port", frame_cycles_label,
                     frame_cycles_measured));
    end
  endtask

  // 3 to 5. Each reset alone in mid-traffic
  task automatic wait_stream(input int frames);
    int target;
    int limit;
    target = fs_frames + frames;
    limit = line_index + frames + 3;
    while (fs_frames < target && line_index <= limit) begin
      sys_edge();
    end
    if (fs_frames < target) begin
      fail($sformatf("%0d FS frames in %0d line frames", frames + fs_frames - target, frames + 3));
    end
  endtask

  // The first FS frame after a reset, against the frame the specification
  // gives, either exactly or as the latest allowed
  task automatic check_resume(input string what, input int expected, input bit exact);
    while (resume_label < 0 && line_index <= expected + 1) begin
      sys_edge();
    end
    if (resume_label < 0 || resume_label > expected || (exact && resume_label != expected)) begin
      fail($sformatf("after the %s reset the first FS frame is in line frame %0d, expected %0d", what,
                     resume_label, expected));
    end else if (exact) begin
      note($sformatf("after the %s reset the first FS frame is in line frame %0d, as expected", what, resume_label));
    end else begin
      note($sformatf("after the %s reset the first FS frame is in line frame %0d (the latest allowed is %0d)", what,
                     resume_label, expected));
    end
  endtask

  // After a sys reset the frame timer joins the line frame under way when
  // phy_if's count is still below FRESH_COUNT, and the framer then builds the
  // next frame. Otherwise the timer waits for the next line start. A release
  // within 100 line cycles of that bound is not judged exactly.
  localparam int FRESH_LINE_COUNT = EARLY_THRESHOLD - 16;
  localparam int FRESH_MARGIN = 100;

  function automatic int sys_resume_frame(output bit exact);
    exact = line_count < FRESH_LINE_COUNT - FRESH_MARGIN || line_count > FRESH_LINE_COUNT + FRESH_MARGIN;
    return exact && line_count < FRESH_LINE_COUNT ? line_index + 1 : line_index + 2;
  endfunction

  // framer_enable cleared inside a frame with SDUs flowing: the frame under
  // way is finished, the next line frame goes without an FS frame, and no SDU
  // is lost. The enable comes back inside the frame after, with the staging
  // full, and the first FS frame must follow the next frame start.
  task automatic framer_pause();
    int off_label;
    wait_sys_frame(sys_index + 1, 4000);
    off_label = sys_index;
    set_control(1'b1, 1'b0);
    wait_sys_frame(off_label + 1, 4000);
    if (!tm_valid || tm_ready) begin
      fail("the staging is not full when the framer is enabled again");
    end
    if (fs_active || fs_last_label != off_label) begin
      fail($sformatf("FS frame %0d, under way at the disable, is not finished", off_label));
    end
    set_control(1'b1, 1'b1);
    send_large_reports(16);
    wait_stream(1);
  endtask

  task automatic check_first_accept(input string port, input int count_before, input int count_after);
    if (count_after == count_before) begin
      fail($sformatf("%s accepts nothing in the first cycles after the reset", port));
    end
  endtask

  // Grants and owner tags written by CRED into unused indices above every
  // enabled one, one tag of each parity. The first pair is written just after
  // a release, the second between frames, ahead of a pass 2 that a reset cuts
  // before it reaches the pair. That pass 2 has already taken the span end
  // that the writes raised, so only a span end of n-1 after the reset brings
  // the walk back to the pair. A full walk after the reset must leave g and E
  // at 0, and clear each tag once a map of the other parity has been built.
  localparam int AFTER_RESET_INDEX = 406;
  localparam int BEFORE_RESET_INDEX = 404;

  int parities_seen = 0;

  task automatic write_stale_pair(input int index);
    table_write(TABLE_CRED, index, credit_word(0, 77, 99, owner_tag(0, 7)));
    table_write(TABLE_CRED, index + 1, credit_word(0, 55, 12, owner_tag(1, 9)));
    parities_seen = 0;
  endtask

  task automatic check_stale_pair(input string when, input int index);
    if (parities_seen == 0) begin
      fail($sformatf("%s: no map built since credit words %0d and %0d were written", when, index, index + 1));
    end
    expect_credit(when, index, credit_word(0, 0, 0, parities_seen[1] ? 10'd0 : owner_tag(0, 7)));
    expect_credit(when, index + 1, credit_word(0, 0, 0, parities_seen[0] ? 10'd0 : owner_tag(1, 9)));
  endtask

  task automatic test_reset_sys();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    realtime     reset_time;
    realtime     answer_time;
    int          beats;
    int          reports;
    int          resume_from;
    bit          exact;
    small_config(4, 1'b0);
    exact_grants = 1'b1;
    clear_credits = 1'b1;
    run_limit_ns = 2600000.0;
    start_own_traffic(16);
    wait_stream(1);
    write_pair_between_frames(BEFORE_RESET_INDEX);

    // A table read waits in the DBA window when the reset comes
    wait_sys_frame(sys_index + 1, 300);
    fork
      begin
        axi_read(TABLE_DESC + 16'(8 * 5), data, response, aborted);
        answer_time = $realtime;
        note($sformatf("table read pending over the sys reset: response %0d after %0d cfg cycles", response,
                       axi_last_wait));
        if (response != RESP_SLVERR) begin
          fail($sformatf("table read pending over the sys reset answered %0d", response));
        end
      end
    join_none
    sys_cycles(300);

    // The grants are large and the reports queued over the reset are 0, so
    // the maps after it are quiet and only a full pass 2 can clear the grants
    for (int i = 0; i < 64; i++) begin
      report_push(i % 16, 0);
    end
    sys_cycles(2);
    reset_time = $realtime;
    beats = tm_beats_accepted;
    reports = reports_accepted;
    resume_label = -1;
    pulse_sys_reset(40);
    resume_from = sys_resume_frame(exact);
    beats = tm_beats_accepted;
    reports = reports_accepted;
    sys_cycles(RELEASE_CYCLES);
    check_first_accept("tm_", beats, tm_beats_accepted);
    check_first_accept("usr_rpt_", reports, reports_accepted);
    if (answer_time == 0 || answer_time > reset_time + 40 * sys_period) begin
      fail("the pending table read is not answered during the sys reset");
    end

    // The first map after release comes with the first frame start
    check_resume("sys", resume_from, exact);
    wait_stream(1);
    check_stale_pair("after the reset in pass 2", BEFORE_RESET_INDEX);
    framer_pause();
    sys_reset_quiet_ports();
    cut_table_reads();
    stop_own_traffic();
    require_enables(0, 1);
  endtask

  // Two sys resets in mid-traffic with usr_rpt_ and tm_ quiet through them.
  // After the first, the report is offered in the cycle after sys edge 4 and
  // the SDU in the cycle after edge 5, the first cycles in which each port
  // must be ready. After the second, both come in the cycle after edge 7, when
  // the port has been idle for three cycles since the clear ended and the
  // gate must still be open. Every offer must be taken at once. A table read
  // inside the first reset must answer SLVERR, and an AXI access in the first
  // cfg cycle after edge 4 meets at most the wait after a quiet spell.
  localparam int QUIET_RESET_CYCLES = 60;
  localparam int SPARE_REPORT_INDEX = 250;
  localparam int HOLD_LAST_EDGE = SYS_SYNC_RELEASE + 3;
  localparam int ZERO_REPORTS_CYCLE = 570;
  localparam int QUIET_RESET_CYCLE = 3000;
  localparam int IDLE_FROM = 6500;
  localparam int IDLE_TO = 14500;

  task automatic sys_reset_quiet_ports();
    logic [31:0] data;
    logic [63:0] word;
    int          resume_from;
    bit          exact;
    report_refresh = 1'b0;

    // Pass 2 reads the large reports, then they fall to 0, and the first reset
    // comes in pass 4 of the full timeline
    wait_sys_frame(sys_index + 1, ZERO_REPORTS_CYCLE);
    for (int i = 0; i < 16; i++) begin
      report_push(i, 0);
    end
    reports_drain();
    wait_sys_frame(sys_index, QUIET_RESET_CYCLE);
    resume_label = -1;
    sys_reset_offers(SYS_SYNC_RELEASE, SYS_SYNC_RELEASE + 1, 1'b1);
    sys_cycles(100);
    sys_reset_offers(HOLD_LAST_EDGE, HOLD_LAST_EDGE, 1'b0);
    resume_from = sys_resume_frame(exact);

    // The written word and a table word read back once sys is out of reset
    reg_read(REG_PLOAM1 + 16'd44, data);
    if (data != 32'h5157_0004) begin
      fail($sformatf("PLOAM1 word 11 reads %08h after a write just after a sys reset", data));
    end
    table_read(TABLE_DESC, 9, word);
    if (word != desc_shadow[9]) begin
      fail($sformatf("descriptor 9 reads %016h after the sys reset, written %016h", word, desc_shadow[9]));
    end
    write_stale_pair(AFTER_RESET_INDEX);
    check_resume("sys", resume_from, exact);
    report_refresh = 1'b1;

    // Between frames, well before the start that the cut reads begin with
    if (sys_cycle < IDLE_FROM) begin
      wait_sys_frame(sys_index, IDLE_FROM);
    end else if (sys_cycle > IDLE_TO) begin
      wait_sys_frame(sys_index + 1, IDLE_FROM);
    end
    check_stale_pair("after the quiet resets", AFTER_RESET_INDEX);
    wait_stream(1);
  endtask

  task automatic write_pair_between_frames(input int index);
    if (sys_cycle < IDLE_FROM) begin
      wait_sys_frame(sys_index, IDLE_FROM);
    end else if (sys_cycle > IDLE_TO) begin
      wait_sys_frame(sys_index + 1, IDLE_FROM);
    end
    write_stale_pair(index);
  endtask

  // The pin rises 1 ns after edge 0, and a hold cleared 2 ns after edge k-1
  // lets the driver raise valid 1 ns after edge k
  task automatic sys_reset_offers(input int report_edge, input int sdu_edge, input bit with_axi);
    int          address_wait;
    int          data_wait;
    int          read_wait;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    sys_edge();
    report_hold = 1'b1;
    sdu_hold = 1'b1;

    // A report of 0 raises no span, so the passes after the release still
    // need the full walk that follows a sys reset
    report_push(SPARE_REPORT_INDEX, 0);
    fork
      pulse_sys_reset(QUIET_RESET_CYCLES);
      if (with_axi) begin
        sys_cycles(12);
        axi_timed(1'b0, 16'h0000, 32'd0, 0, 1'b1, TABLE_DESC + 16'(8 * 9), address_wait, data_wait, read_wait,
                  write_response, data, read_response);
        if (read_response != RESP_SLVERR || data != 32'd0 || sys_rst_n) begin
          fail($sformatf("a table read inside the sys reset answered %0d with %08h, sys_rst_n %0d", read_response,
                         data, sys_rst_n));
        end
      end
    join
    fork
      begin
        sys_cycles(report_edge - 1);
        #(DRIVE_DELAY);
        report_hold = 1'b0;
      end
      begin
        sys_cycles(sdu_edge - 1);
        #(DRIVE_DELAY);
        sdu_hold = 1'b0;
      end
      if (with_axi) begin
        sys_cycles(SYS_SYNC_RELEASE);
        axi_timed(1'b1, REG_PLOAM1 + 16'd44, 32'h5157_0004, 0, 1'b1, REG_ID, address_wait, data_wait, read_wait,
                  write_response, data, read_response);
        expect_wait("AW in the first cfg cycle after a sys reset", address_wait, QUIET_WAIT, 1'b0);
        expect_wait("W in the first cfg cycle after a sys reset", data_wait, QUIET_WAIT, 1'b0);
        expect_wait("AR in the first cfg cycle after a sys reset", read_wait, QUIET_WAIT, 1'b0);
        if (data != ID_VALUE || write_response != RESP_OKAY) begin
          fail($sformatf("ID reads %08h and a PLOAM write answers %0d just after a sys reset", data, write_response));
        end
      end
    join
    sys_cycles(2);
    reports_drain();
    while (tm_wait < 0 && tm_valid) begin
      sys_edge();
    end
    if (report_rise_release != report_edge || tm_rise_release != sdu_edge) begin
      fail($sformatf("bench: the report rose after sys edge %0d and the SDU after edge %0d, not %0d and %0d",
                     report_rise_release, tm_rise_release, report_edge, sdu_edge));
    end
    expect_wait($sformatf("usr_rpt_valid rising in the cycle after sys edge %0d", report_edge), report_wait, 0,
                1'b1);
    expect_wait($sformatf("tm_valid rising in the cycle after sys edge %0d", sdu_edge), tm_wait, 0, 1'b1);
  endtask

  // Table reads cut by a sys reset
  // The pin falls just after the sys side serves a read, so that cfg answers
  // it once sys_srst_n has cleared tbl_rdata. The serving edge is found from an
  // uncut read after a release at the same point of a line frame, and
  // usr_rpt_valid stays high to keep the tables branch open after each release.
  localparam int CUT_READ_INDEX = 5;
  localparam int CUT_READ_DELAY = 20;
  localparam int CUT_RELEASE_LATEST = 8000;
  localparam int CUT_ANSWER_EDGE = 3;

  bit report_stream = 0;

  task automatic report_streamer();
    while (report_stream) begin
      if (report_plan.size() < 2) begin
        report_push(SPARE_REPORT_INDEX, 11);
      end
      sys_edge();
    end
  endtask

  task automatic cut_pin_fall();
    sys_rst_n = 1'b0;
    check_reset_asserted("sys");
    mark_disruption();
  endtask

  // Release early in a line frame, 1 ns after a sys edge that leaves
  // cfg_clk_out at the given level
  task automatic cut_release(input bit phase, output int release_edge);
    if (line_count > CUT_RELEASE_LATEST) begin
      wait_line_starts(1);
    end
    sys_cycles(100);
    if (cfg_clk_out != phase) begin
      sys_edge();
    end
    sys_rst_n = 1'b1;
    disruption_release = $realtime;
    release_edge = sys_edges;
  endtask

  // A cut edge of -1 leaves the read uncut
  task automatic cut_read(input int release_edge, input int cut_at, output int cut_edge, output int answer_edge,
                          output logic [1:0] response, output logic [31:0] data);
    bit aborted;
    cut_edge = -1;
    answer_edge = -1;
    fork
      begin
        sys_cycles(CUT_READ_DELAY);
        axi_read(TABLE_DESC + 16'(8 * CUT_READ_INDEX), data, response, aborted);
      end
      begin
        while (!axi_rvalid) begin
          @(negedge sys_clk);
        end
        answer_edge = sys_edges;
      end
      if (cut_at >= 0) begin
        while (sys_edges < cut_at) begin
          sys_edge();
        end
        cut_edge = sys_edges;
        cut_pin_fall();
      end
    join
    if (response == RESP_OKAY && data != desc_shadow[CUT_READ_INDEX][63:32]) begin
      fail($sformatf("descriptor %0d read OKAY as %08h across a sys reset, written %08h", CUT_READ_INDEX, data,
                     desc_shadow[CUT_READ_INDEX][63:32]));
    end else if (response == RESP_SLVERR && data != 32'd0) begin
      fail($sformatf("descriptor %0d read SLVERR with data %08h across a sys reset", CUT_READ_INDEX, data));
    end else if (response != RESP_OKAY && response != RESP_SLVERR) begin
      fail($sformatf("descriptor %0d read answered %0d across a sys reset", CUT_READ_INDEX, response));
    end
  endtask

  task automatic cut_table_reads();
    int          release_edge;
    int          cut_edge;
    int          answer_edge;
    int          answer_offset;
    bit          reached;
    logic [1:0]  response;
    logic [31:0] data;
    report_stream = 1'b1;
    fork
      report_streamer();
    join_none
    wait_line_starts(1);
    sys_edge();
    cut_pin_fall();
    sys_cycles(QUIET_RESET_CYCLES);
    cut_release(1'b1, release_edge);
    cut_read(release_edge, -1, cut_edge, answer_edge, response, data);
    answer_offset = answer_edge - release_edge;
    if (response != RESP_OKAY || answer_offset < MAP_DEADLINE / 2) begin
      fail($sformatf("bench: the uncut read answered %0d after %0d cycles, not OKAY from the DBA window", response,
                     answer_offset));
    end

    // Same phase, 3 edges before the answer edge, then the other phase, 2 edges before it
    reached = 1'b0;
    for (int attempt = 0; attempt < 2 && !reached; attempt++) begin
      sys_edge();
      cut_pin_fall();
      sys_cycles(QUIET_RESET_CYCLES);
      cut_release(attempt == 0, release_edge);
      cut_read(release_edge, release_edge + answer_offset - CUT_ANSWER_EDGE + attempt, cut_edge, answer_edge,
               response, data);
      note($sformatf("descriptor read cut %0d edges before the uncut answer edge: %0s on edge %0d after the pin fell",
                     CUT_ANSWER_EDGE - attempt, response == RESP_OKAY ? "OKAY" : "SLVERR", answer_edge - cut_edge));
      reached = answer_edge - cut_edge == CUT_ANSWER_EDGE;
    end
    if (!reached) begin
      fail("bench: no cut read was answered on the third sys edge after sys_rst_n fell");
    end

    sys_cycles(QUIET_RESET_CYCLES);
    sys_rst_n = 1'b1;
    disruption_release = $realtime;
    report_stream = 1'b0;
    reports_drain();
  endtask

  task automatic test_reset_line();
    int pulses;
    small_config(4, 1'b0);
    exact_grants = 1'b1;
    run_limit_ns = 1700000.0;
    start_own_traffic(16);
    wait_stream(1);
    wait_line_starts(1);
    while (line_count < 5000) begin
      sys_edge();
    end
    pulses = phy_pulses;
    resume_label = -1;
    pulse_line_reset(30);
    line_edge();
    if (phy_pulses == pulses) begin
      fail("no phy_frame_start in the first cycle after the line reset");
    end

    // The line numbers restart, so FS frames resume a frame after the first start
    check_resume("line", line_index + 2, 1'b0);
    wait_stream(1);
    stop_own_traffic();
    line_reset_in_idle_fill();
  endtask

  // A line reset in the middle of idle fill, where the FIFO holds a run of
  // idle beats. The next word at the PHY port must open a frame, and that
  // frame must be the one of the first line frame start after the release.
  // A report, an SDU and an AXI access start in the first cycle of their
  // clocks after the pin rises and meet at most the wait after a quiet spell.
  localparam int IDLE_RESET_COUNT = 6000;

  task automatic line_reset_in_idle_fill();
    int          address_wait;
    int          data_wait;
    int          read_wait;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [63:0] credit;
    int          expected;
    wait_line_starts(1);
    while (line_count < IDLE_RESET_COUNT) begin
      sys_edge();
    end
    report_hold = 1'b1;
    sdu_hold = 1'b1;
    report_push(SPARE_REPORT_INDEX, 17);
    sdu_push_own(200);
    resume_label = -1;
    expected = line_index + 1;
    pulse_line_reset(30);
    report_hold = 1'b0;
    sdu_hold = 1'b0;
    axi_timed(1'b1, REG_PLOAM1 + 16'd36, 32'h5157_0006, 0, 1'b1, REG_PLOAM1 + 16'd40, address_wait, data_wait,
              read_wait, write_response, data, read_response);
    expect_wait("AW in the first cfg cycle after a line reset", address_wait, QUIET_WAIT, 1'b0);
    expect_wait("W in the first cfg cycle after a line reset", data_wait, QUIET_WAIT, 1'b0);
    expect_wait("AR in the first cfg cycle after a line reset", read_wait, QUIET_WAIT, 1'b0);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY) begin
      fail($sformatf("AXI answers %0d and %0d just after a line reset", write_response, read_response));
    end
    reports_drain();
    while (tm_wait < 0 && tm_valid) begin
      sys_edge();
    end
    expect_wait("usr_rpt_valid in the first sys cycle after a line reset", report_wait, QUIET_WAIT, 1'b0);
    expect_wait("tm_valid in the first sys cycle after a line reset", tm_wait, WAKE_DELAY, 1'b0);
    table_read(TABLE_CRED, SPARE_REPORT_INDEX, credit);
    if (int'(credit[63:40]) != 17) begin
      fail($sformatf("credit word %0d holds report %0d, sent just after a line reset", SPARE_REPORT_INDEX,
                     credit[63:40]));
    end
    reg_read(REG_PLOAM1 + 16'd36, data);
    if (data != 32'h5157_0006) begin
      fail($sformatf("PLOAM1 word 9 reads %08h after a write just after a line reset", data));
    end
    check_resume("line", expected, 1'b1);
    wait_sdus_delivered(2);
  endtask

  // While dba_enable is clear the passes do not run, so what is written then
  // must reach the first map after the enable (r2_windows has the case of
  // one frame start without passes, this run two). Entry 230 of the active
  // half lies above every valid entry that the passes have seen and owns the
  // group of indices 12 to 15, which must follow it, and index 460 lies above
  // every enabled one. The cfg reset later clears dba_enable again, and entry
  // 230 is removed before the bench sets it.
  localparam int LOAD_ENTRY = 230;
  localparam int LOAD_START = 30000;
  localparam int LOAD_SIZE = 1000;
  localparam int LOAD_INDEX = 460;

  task automatic dba_on_after(input int off_from, input int frames);
    wait_sys_frame(off_from + frames - 1, 200);
    if (sys_index != off_from + frames - 1) begin
      fail($sformatf("tables loaded with the DBA off not done before frame %0d", off_from + frames - 1));
    end
    set_control(1'b1, 1'b1);
  endtask

  task automatic check_loaded_map(input int label, input bit window);
    wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    if (north_label[label & 15] != label) begin
      fail($sformatf("no map %0d after the DBA was enabled again", label));
    end else if (window_in_map(label, LOAD_START, LOAD_SIZE) != window) begin
      fail($sformatf("map %0d %0s the window of entry %0d", label, window ? "lacks" : "still holds", LOAD_ENTRY));
    end
    expect_grant(label, LOAD_INDEX, 1);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    bit          aborted;
    bit          stale_done;
    int          off_from;
    small_config(4, 1'b0);
    desc_shadow[9] = descriptor(16'h0777, 3, CLASS_ASSURED, 55, 0, 0, 0, 1'b1);
    compute_groups();
    exact_grants = 1'b1;
    clear_credits = 1'b1;
    run_limit_ns = 1500000.0;
    start_own_traffic(16);
    wait_stream(1);

    // A table read is still waiting in the DBA window when cfg resets
    wait_sys_frame(sys_index + 1, 300);
    fork
      begin
        axi_read(TABLE_DESC + 16'(8 * 5), data, response, aborted);
        stale_done = 1'b1;
        if (!aborted) begin
          fail("the table read pending over the cfg reset was answered");
        end
      end
    join_none
    sys_cycles(300);
    fork
      pulse_cfg_reset(100);
    join_none
    sys_cycles(2);

    // Read descriptor 9, held on the port through the reset
    while (!stale_done) begin
      sys_edge();
    end
    axi_read(TABLE_DESC + 16'(8 * 9), data, response, aborted);
    expected = desc_shadow[9][63:32];
    if (aborted || response != RESP_OKAY || data != expected) begin
      fail($sformatf("descriptor 9 after the cfg reset reads %08h (response %0d), written %08h", data, response,
                     expected));
    end
    if (axi_address_time - cfg_release_time > 2 * RELEASE_CYCLES * sys_period) begin
      fail($sformatf("the read held over the cfg reset was taken %0.1f ns after release",
                     axi_address_time - cfg_release_time));
    end

    // Registers back at their reset values
    reg_read(REG_CTRL, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("CTRL reads %0d after the cfg reset", data[1:0]));
    end
    reg_read(REG_FRAME_WORDS, data);
    if (data[15:0] != 16'd38880) begin
      fail($sformatf("FRAME_WORDS reads %0d after the cfg reset", data[15:0]));
    end
    guard_words_value = 0;

    // Tables loaded across two frame starts with the DBA off
    set_control(1'b0, 1'b1);
    off_from = sys_index + 1;
    table_write(TABLE_CRED, LOAD_INDEX, '0);
    write_descriptor(LOAD_INDEX, descriptor(16'h01CC, 310, CLASS_BEST_EFFORT, 0, 80, 0, 0, 1'b1));
    write_fixed(LOAD_ENTRY, fixed_entry(LOAD_START, LOAD_SIZE, 100, 12, 4, 8'h01));
    dba_on_after(off_from, 2);
    wait_stream(2);
    check_loaded_map(off_from + 3, 1'b1);
    cfg_reset_quiet_ports();
    stop_own_traffic();
  endtask

  // Two cfg resets with every port quiet through them. AW, W and AR start
  // together in the cycle after cfg edge 4 after the first, and in the cycle
  // after edge 7 after the second, when the master has been idle for three
  // cycles since the clear ended. Each must be taken in that cycle. A report
  // and an SDU offered in the first sys cycle after the first release meet at
  // most the wait after a quiet spell. The SDU load stops 2,000 cycles ahead
  // so that the staging has room.
  localparam int CFG_HOLD_LAST_EDGE = CFG_SYNC_RELEASE + 3;

  task automatic cfg_reset_quiet_ports();
    logic [31:0] data;
    logic [63:0] credit;
    int          next_map;
    wait_sys_frame(sys_index + 1, 6000);
    sdu_load = 1'b0;
    report_refresh = 1'b0;
    wait_sys_frame(sys_index, 8000);
    sys_edge();
    report_hold = 1'b1;
    sdu_hold = 1'b1;
    report_push(SPARE_REPORT_INDEX, 13);
    sdu_push_own(300);
    pulse_cfg_reset(QUIET_RESET_CYCLES);

    // The pin rose 1 ns after a sys edge
    #(DRIVE_DELAY);
    report_hold = 1'b0;
    sdu_hold = 1'b0;
    cfg_reset_offer(CFG_SYNC_RELEASE, 32'h5157_0005);
    reports_drain();
    while (tm_wait < 0 && tm_valid) begin
      sys_edge();
    end
    expect_wait("usr_rpt_valid in the first sys cycle after a cfg reset", report_wait, QUIET_WAIT, 1'b0);
    expect_wait("tm_valid in the first sys cycle after a cfg reset", tm_wait, WAKE_DELAY, 1'b0);
    table_read(TABLE_CRED, SPARE_REPORT_INDEX, credit);
    if (int'(credit[63:40]) != 13) begin
      fail($sformatf("credit word %0d holds report %0d, sent beside a cfg reset", SPARE_REPORT_INDEX,
                     credit[63:40]));
    end

    sys_cycles(100);
    pulse_cfg_reset(QUIET_RESET_CYCLES);
    cfg_reset_offer(CFG_HOLD_LAST_EDGE, 32'h5157_0015);
    reg_read(REG_PLOAM1 + 16'd40, data);
    if (data != 32'h5157_0015) begin
      fail($sformatf("PLOAM1 word 10 reads %08h after writes just after two cfg resets", data));
    end

    // The registers are back at their reset values, so the bench enables the
    // block again, once entry 230 is removed
    write_fixed(LOAD_ENTRY, '0);
    set_control(1'b1, 1'b1);
    next_map = sys_index + 2;
    sdu_load = 1'b1;
    report_refresh = 1'b1;
    wait_stream(1);
    check_loaded_map(next_map, 1'b0);
  endtask

  // Counts cfg edges from the pin's rise and starts the access after edge k
  task automatic cfg_reset_offer(input int edge_number, input logic [31:0] value);
    int          address_wait;
    int          data_wait;
    int          read_wait;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    repeat (edge_number) begin
      cfg_edge();
    end
    axi_timed(1'b1, REG_PLOAM1 + 16'd40, value, 0, 1'b1, REG_ID, address_wait, data_wait, read_wait,
              write_response, data, read_response);
    expect_wait($sformatf("AW in the cycle after cfg edge %0d", edge_number), address_wait, 0, 1'b1);
    expect_wait($sformatf("W in the cycle after cfg edge %0d", edge_number), data_wait, 0, 1'b1);
    expect_wait($sformatf("AR in the cycle after cfg edge %0d", edge_number), read_wait, 0, 1'b1);
    if (data != ID_VALUE || write_response != RESP_OKAY || read_response != RESP_OKAY) begin
      fail($sformatf("ID reads %08h and a PLOAM write answers %0d in the cycle after cfg edge %0d", data,
                     write_response, edge_number));
    end
  endtask

  // 6. Reports and table reads at idle, polling of zero reports
  int      idle_reads = 0;
  bit      window_reports_checked = 0;

  task automatic idle_activity();
    logic [31:0] data;
    int          frame;
    frame = -1;
    forever begin
      sys_edge();
      if (case_first_label > 0 && sys_index >= case_first_label - 1 && sys_index != frame && sys_cycle == 150) begin
        frame = sys_index;

        // Inside the window: answered only once the map is complete
        reg_read(TABLE_DESC + 16'(8 * 2), data);
        table_wait_check(TABLE_DESC + 16'(8 * 2));
        if (data != desc_shadow[2][63:32]) begin
          fail($sformatf("descriptor 2 reads %08h inside the window", data));
        end
        if (north_label[(frame + 1) & 15] != frame + 1) begin
          fail($sformatf("a table read in the window of frame %0d was answered before the map", frame));
        end

        // Outside the window: a report beside a table read, both after a
        // quiet spell, then reports to idle indices and a quick table read
        wait_sys_frame(frame, 9000);
        report_beside_read(frame);
        for (int i = 200; i < 216; i++) begin
          report_push(i, 0);
        end
        reports_drain();
        reg_read(TABLE_DESC + 16'(8 * 4), data);
        if (axi_last_wait > TABLE_IDLE_LIMIT) begin
          fail($sformatf("table read outside the window took %0d cfg cycles", axi_last_wait));
        end
        if (data != desc_shadow[4][63:32]) begin
          fail($sformatf("descriptor 4 reads %08h outside the window", data));
        end
        idle_reads++;
        window_report_checks(frame);
      end
    end
  endtask

  // Nothing has used the tables or the cfg registers for about 4,000 cycles,
  // so the tables branch and the cfg gate are both closed. The report and the
  // read start 1 ns after one edge, which is a sys and a cfg edge, and each
  // must wait exactly two cycles of its clock.
  localparam int QUIET_WAIT = 2;
  localparam int IDLE_REPORT_INDEX = 220;

  int reports_at_idle = 0;
  int idle_report_last = 0;

  task automatic report_beside_read(input int frame);
    int          value;
    int          address_wait;
    int          data_wait;
    int          read_wait;
    logic [1:0]  write_response;
    logic [1:0]  response;
    logic [31:0] data;
    logic [63:0] credit;
    value = 24'h00_1000 + frame;
    cfg_edge();
    sys_edge();
    #(DRIVE_DELAY);
    report_push(IDLE_REPORT_INDEX, value);
    axi_timed(1'b0, 16'h0000, 32'd0, 0, 1'b1, TABLE_DESC + 16'(8 * 3), address_wait, data_wait, read_wait,
              write_response, data, response);
    reports_drain();
    sys_cycles(4);
    if (report_wait != QUIET_WAIT) begin
      fail($sformatf("frame %0d: a report at idle waited %0d sys cycles, expected %0d", frame, report_wait,
                     QUIET_WAIT));
    end
    if (read_wait != QUIET_WAIT) begin
      fail($sformatf("frame %0d: a table read at idle waited %0d cfg cycles for arready, expected %0d", frame,
                     read_wait, QUIET_WAIT));
    end
    if (response != RESP_OKAY || data != desc_shadow[3][63:32]) begin
      fail($sformatf("frame %0d: descriptor 3 beside a report reads %08h (response %0d), written %08h", frame,
                     data, response, desc_shadow[3][63:32]));
    end
    if (axi_last_wait > TABLE_IDLE_LIMIT) begin
      fail($sformatf("frame %0d: a table read beside a report took %0d cfg cycles", frame, axi_last_wait));
    end
    table_read(TABLE_CRED, IDLE_REPORT_INDEX, credit);
    if (int'(credit[63:40]) != value) begin
      fail($sformatf("frame %0d: credit word %0d holds report %0d, the report beside the read was %0d", frame,
                     IDLE_REPORT_INDEX, credit[63:40], value));
    end

    // Index 220 is above every enabled one, and the passes of this frame
    // must still have taken the report of the frame before into its estimate
    if (idle_report_last != 0 && int'(credit[23:10]) != idle_report_last) begin
      fail($sformatf("frame %0d: credit word %0d holds estimate %0d after a report of %0d in the frame before",
                     frame, IDLE_REPORT_INDEX, credit[23:10], idle_report_last));
    end
    idle_report_last = value;
    reports_at_idle++;
  endtask

  // Reports to unused indices above the span of the last pass 2, one early
  // in pass 2 and one after its walk, while the passes of frame N build map
  // N+1. Either map N+1 or N+2 may take them, but map N+2 must.
  localparam int EARLY_REPORT_INDEX = 300;
  localparam int EARLY_REPORT_CYCLE = 530;
  localparam int LATE_REPORT_INDEX = 310;
  localparam int LATE_REPORT_CYCLE = 2000;

  int window_report_frame = -1;
  int early_report_value = 0;
  int late_report_value = 0;

  task automatic window_reports();
    while (case_first_label < 0) begin
      sys_edge();
    end
    window_report_frame = case_first_label;
    early_report_value = 24'h00_2000 + window_report_frame;
    late_report_value = 24'h00_2100 + window_report_frame;
    wait_sys_frame(window_report_frame, EARLY_REPORT_CYCLE);
    report_push(EARLY_REPORT_INDEX, early_report_value);
    wait_sys_frame(window_report_frame, LATE_REPORT_CYCLE);
    report_push(LATE_REPORT_INDEX, late_report_value);
  endtask

  // Report, grant and estimate, whatever the owner tag of an unused word
  task automatic window_report_check(input int frame, input int index, input int value, input bit either);
    logic [63:0] credit;
    int          estimate;
    table_read(TABLE_CRED, index, credit);
    estimate = int'(credit[23:10]);
    if (int'(credit[63:40]) != value || credit[39:24] != 0
        || !(estimate == value || (either && estimate == 0))) begin
      fail($sformatf("map %0d: credit word %0d holds R %0d g %0d E %0d after a report of %0d in frame %0d", frame + 1,
                     index, credit[63:40], credit[39:24], estimate, value, window_report_frame));
    end
  endtask

  task automatic window_report_checks(input int frame);
    if (frame == window_report_frame) begin
      window_report_check(frame, EARLY_REPORT_INDEX, early_report_value, 1'b1);
    end
    if (frame == window_report_frame + 1) begin
      window_report_check(frame, EARLY_REPORT_INDEX, early_report_value, 1'b0);
      window_report_check(frame, LATE_REPORT_INDEX, late_report_value, 1'b0);
      window_reports_checked = 1'b1;
    end
  endtask

  task automatic test_r1_idle();
    run_limit_ns = 1400000.0;
    clear_credits = 1'b1;
    fork
      idle_activity();
      window_reports();
    join_none
    run_map_case("map_poll", 1'b0);
    if (idle_reads < 2 || reports_at_idle < 2) begin
      fail("table reads and reports at idle not done");
    end
    if (!window_reports_checked) begin
      fail("reports inside the DBA window not checked");
    end
  endtask

  // 7. Adjacent windows and a window-owning ONU
  task automatic test_r2_windows();
    run_limit_ns = 2400000.0;
    clear_credits = 1'b1;
    run_map_case("map_windows", 1'b0);
    enable_checks();
    phase_window_setup();
    events_at_idle();
    phase_window_checks();
  endtask

  // A window owned by an ONU group above every enabled index, active in every
  // other frame. Its owner tag is set in the maps that hold the window and
  // cleared in the others, so it never outlives them when the same entry
  // later names another group.
  localparam int PHASE_OWNER = 300;
  localparam int PHASE_MEMBER = 301;
  localparam int PHASE_OTHER = 302;
  localparam int PHASE_ENTRY = 5;
  localparam int PHASE_START = 30000;
  localparam int PHASE_SIZE = 200;
  localparam int PHASE_ASSURED = 250;
  localparam int PHASE_REPORT = 4000;

  int phase_watch_from = -1;
  int phase_present [64];

  initial begin
    for (int k = 0; k < 64; k++) begin
      phase_present[k] = -1;
    end
  end

  // Maps built with the window alternate with maps without it
  function automatic void phase_map_hook(input int slot);
    int label;
    label = north_label[slot];
    if (phase_watch_from < 0 || label < phase_watch_from || label >= 64) begin
      return;
    end
    phase_present[label] = window_in_map(label, PHASE_START, PHASE_SIZE);
    if (label > phase_watch_from && phase_present[label - 1] == phase_present[label]) begin
      fail($sformatf("maps %0d and %0d both %0s the window of phase mask 01", label - 1, label,
                     phase_present[label] == 1 ? "hold" : "lack"));
    end
  endfunction

  // Group 300 and 301 (disabled) owns entry 5 of half 0, which the commit of
  // events_at_idle makes active together with a fixed cycle of 2
  task automatic phase_window_setup();
    write_descriptor(PHASE_OWNER, descriptor(16'h0A00, 77, CLASS_FIXED, 0, 0, 0, 0, 1'b1));
    write_descriptor(PHASE_MEMBER, descriptor(16'h0A01, 77, CLASS_ASSURED, PHASE_ASSURED, 0, 0, 0, 1'b0));
    write_descriptor(PHASE_OTHER, descriptor(16'h0A02, 78, CLASS_FIXED, 0, 0, 0, 0, 1'b1));
    for (int i = PHASE_OWNER; i <= PHASE_OTHER; i++) begin
      table_write(TABLE_CRED, i, '0);
    end
    write_fixed(PHASE_ENTRY, fixed_entry(PHASE_START, PHASE_SIZE, PHASE_OWNER, PHASE_OWNER, 2, 8'h01));
    fixed_cycle_value = 2;
  endtask

  // Low word of a credit word with no grant and no estimate: the owner tag alone
  task automatic expect_tag(input int label, input int index, input logic [9:0] tag);
    logic [31:0] data;
    reg_read(TABLE_CRED + 16'(8 * index + 4), data);
    table_wait_check(TABLE_CRED + 16'(8 * index + 4));
    if (data != {22'd0, tag}) begin
      fail($sformatf("map %0d: credit word %0d reads %08h in its low half, expected tag %03h", label, index, data,
                     tag));
    end
  endtask

  task automatic phase_window_checks();
    int label;
    bit present;

    // A read this late in a frame would wait for the next DBA window
    label = sys_index + (sys_cycle > IDLE_TO ? 2 : 1);
    do begin
      wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
      if (sys_index != label - 1) begin
        fail($sformatf("bench: owner tag after map %0d read in frame %0d", label, sys_index));
      end
      present = window_in_map(label, PHASE_START, PHASE_SIZE);
      expect_tag(label, PHASE_OWNER, present ? owner_tag(map_parity(label), PHASE_ENTRY) : 10'd0);
      label++;
    end while (present);

    // The map after one without the window holds it again, with the tag
    // parity of the last map that did. Entry 5 now names group 302, and 301
    // is enabled with a report, so group 300 must be walked and 301 placed.
    write_descriptor(PHASE_MEMBER, descriptor(16'h0A01, 77, CLASS_ASSURED, PHASE_ASSURED, 0, 0, 0, 1'b1));
    report_push(PHASE_MEMBER, PHASE_REPORT);
    reports_drain();
    write_fixed(FIXED_ENTRIES + PHASE_ENTRY, fixed_entry(PHASE_START, PHASE_SIZE, PHASE_OTHER, PHASE_OTHER, 1,
                                                         8'h01));
    reg_write(REG_FIXED_CTRL, 32'h0000_0100 | fixed_cycle_value);
    active_half = 1;
    if (sys_index != label - 2) begin
      fail($sformatf("entry 5 given to group %0d too late for map %0d", PHASE_OTHER, label));
    end
    wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    if (!window_in_map(label, PHASE_START, PHASE_SIZE)) begin
      fail($sformatf("map %0d lacks the window of entry 5 after a map without it", label));
    end
    expect_grant(label, PHASE_MEMBER, PHASE_ASSURED);
    expect_tag(label, PHASE_OWNER, 10'd0);
    expect_tag(label, PHASE_OTHER, owner_tag(map_parity(label), PHASE_ENTRY));
  endtask

  // A fixed-list commit and each PLOAM buffer alone, each written with no
  // other AXI access until the sys side has acted on it twice over, so that
  // the cfg gate can only be open for the event itself. A commit must switch
  // once and then stay, and a message must go out in exactly one FS frame.
  task automatic events_at_idle();
    logic [383:0] message;
    logic [31:0]  value;
    int           frame;
    int           sent;
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 12; w++) begin
        message[383 - 32 * w -: 32] = 32'hC0DE_0000 + 32'(256 * b + w);
      end
      ploam_load(b, message);
    end
    sent = ploams_sent;
    frame = sys_index + 1;

    // Back to half 0 at the start of frame + 1, and no second switch at frame + 2
    wait_sys_frame(frame, 7000);
    reg_write(REG_FIXED_CTRL, 32'h0000_0100 | fixed_cycle_value);
    active_half = 0;
    phase_watch_from = frame + 2;

    // Buffer 0 goes out in FS frame frame + 3 and must be absent from frame + 4
    wait_sys_frame(frame + 2, 200);
    ploam_send(2'b01);

    // Buffer 1 goes out in FS frame frame + 5 and must be absent from frame + 6
    wait_sys_frame(frame + 4, 200);
    ploam_send(2'b10);
    wait_sys_frame(frame + 6, 200);

    reg_read(REG_PLOAM_CTRL, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("PLOAM_CTRL reads %0d after both messages went out at idle", value[1:0]));
    end
    reg_read(REG_FIXED_CTRL, value);
    if (value[8] || value[3:0] != 4'(fixed_cycle_value)) begin
      fail($sformatf("FIXED_CTRL reads %08h after a commit at idle", value));
    end
    reg_read(REG_STATUS, value);
    if (value[16] || value[17]) begin
      fail($sformatf("STATUS reads %08h after the commit of half 0 at idle", value));
    end
    while (fs_last_label < frame + 6 && line_index <= frame + 7) begin
      sys_edge();
    end
    if (fs_last_label < frame + 6 || ploams_sent - sent != 2) begin
      fail($sformatf("%0d PLOAM messages sent at idle by FS frame %0d, expected 2", ploams_sent - sent,
                     fs_last_label));
    end
  endtask

  localparam int OFF_LOAD_INDEX = 250;
  localparam int OFF_LOAD_REPORT = 4000;
  localparam int OFF_LOAD_ASSURED = 120;

  // dba_enable is cleared inside a DBA window and set again one frame later.
  // Then map first + 3 has the parity of map first + 1, whose tag for group
  // 50 names window 1, and the switch to half 1 leaves that window out.
  task automatic enable_checks();
    int          first;
    int          slot;
    int          grant;
    bit          placed;
    logic [63:0] credit;
    logic [63:0] word;

    // Cleared after the passes have started. Meanwhile index 250, above every
    // enabled one, gets a report by a CRED write and is enabled as class 1,
    // so that only pass 2 can give it its assured words in map first + 3.
    first = sys_index + 1;
    wait_sys_frame(first, 1000);
    set_control(1'b0, 1'b1);
    if (sys_index != first || sys_cycle > 3000) begin
      fail("dba_enable cleared too late for the passes of its frame");
    end
    table_write(TABLE_CRED, OFF_LOAD_INDEX, credit_word(OFF_LOAD_REPORT, 0, 0, 10'd0));
    write_descriptor(OFF_LOAD_INDEX, descriptor(16'h0250, 90, CLASS_ASSURED, OFF_LOAD_ASSURED, 0, 0, 0, 1'b1));

    // Set again, half 1 with window 0 only, a new report for index 51
    wait_sys_frame(first + 1, 1000);
    slot = (first + 1) & 15;
    if (north_label[slot] != first + 1 || north_count[slot] == 0) begin
      fail($sformatf("map %0d is empty, although dba_enable was set at its frame start", first + 1));
    end
    set_control(1'b1, 1'b1);
    for (int j = 1; j < FIXED_ENTRIES; j++) begin
      fixed_shadow[FIXED_ENTRIES + j] = '0;
      table_write_word(TABLE_FIXED + 16'(8 * (FIXED_ENTRIES + j)), 32'd0);
    end
    report_push(51, 4000);
    reports_drain();
    reg_write(REG_FIXED_CTRL, 32'h0000_0100 | fixed_cycle_value);
    if (sys_index != first + 1) begin
      fail($sformatf("half 1 committed too late for map %0d", first + 3));
    end
    active_half = 1;

    // Group 50 has no active window, so the walk must place it
    wait_sys_frame(first + 2, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    if (north_label[(first + 2) & 15] == first + 2) begin
      fail($sformatf("map %0d has entries, although dba_enable was clear at its frame start", first + 2));
    end
    table_read(TABLE_CRED, 51, credit);
    grant = int'(credit[39:24]);
    slot = (first + 3) & 15;
    placed = 1'b0;
    if (north_label[slot] == first + 3) begin
      for (int k = 0; k < north_count[slot]; k++) begin
        word = north_data[slot][k];
        if (north_index[slot][k] == 51 && word[49] && int'(word[31:16]) == grant) begin
          placed = 1'b1;
        end
      end
    end
    if (grant == 0 || !placed) begin
      fail($sformatf("map %0d: index 51 has grant %0d but no allocation of that size", first + 3, grant));
    end else begin
      note($sformatf("map %0d: index 51 placed with %0d words after a stale owner tag", first + 3, grant));
    end
    expect_grant(first + 3, OFF_LOAD_INDEX, OFF_LOAD_ASSURED);
  endtask

  // 8. Overload: more than 256 requesting Alloc-IDs, windows at start, middle and end
  task automatic test_r3_overload();
    run_limit_ns = 1200000.0;
    fork
      sdu_feeder();
    join_none
    sdu_load = 1'b1;
    run_map_case("map_overload", 1'b1);
    sdu_load = 1'b0;
    wait_sdus_delivered(3);
  endtask

  // 9. Descriptor edits and a fixed-list commit across a frame start
  int commit_label = -1;
  int switch_label = -1;
  int edit_old [4];
  int edit_new [4];
  int edit_done_label = -1;
  int span_commit_label = -1;

  function automatic void edits_map_hook(input int slot);
    int label;
    int size;
    int index;
    label = north_label[slot];
    if (window_half_seen < 0) begin
      return;
    end
    if (window_half_seen != 0 && switch_label < 0) begin
      switch_label = label;
    end
    if (switch_label >= 0 && label >= switch_label && (span_commit_label < 0 || label < span_commit_label)
        && window_half_seen != 1) begin
      fail($sformatf("map %0d goes back to the old fixed list", label));
    end
    if (span_commit_label >= 0 && label >= span_commit_label && window_half_seen != 0) begin
      fail($sformatf("map %0d does not carry the list of half 0 committed for it", label));
    end
    for (int k = 0; k < north_count[slot]; k++) begin
      index = north_index[slot][k];
      size = int'(north_data[slot][k][31:16]);
      if (north_data[slot][k][49] && index % 4 == 0 && index < 16) begin
        if (size != edit_old[index / 4] && size != edit_new[index / 4]) begin
          fail($sformatf("map %0d: index %0d granted %0d, neither %0d nor %0d", label, index, size,
                         edit_old[index / 4], edit_new[index / 4]));
        end
        if (edit_done_label >= 0 && label >= edit_done_label && size != edit_new[index / 4]) begin
          fail($sformatf("map %0d: index %0d still has the old assured rate", label, index));
        end
      end
    end
  endfunction

  // One edit goes out together with a read of a fixed entry, and both wait
  // for the DBA window to close
  task automatic edit_with_read(input logic [15:0] address, input logic [31:0] data, input int entry);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] value;
    axi_write_and_read(address, data, TABLE_FIXED + 16'(8 * entry), write_response, value, read_response);
    table_wait_check(address);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY) begin
      fail($sformatf("write of 0x%04h answered %0d, read of fixed entry %0d answered %0d", address, write_response,
                     entry, read_response));
    end
    if (value != fixed_shadow[entry][63:32]) begin
      fail($sformatf("fixed entry %0d reads %08h beside a descriptor write, written %08h", entry, value,
                     fixed_shadow[entry][63:32]));
    end
  endtask

  // AXI transfers that start while the cfg gate is closed. The first valid
  // of a transaction waits exactly two cfg cycles, and a transfer that comes
  // while the transaction is pending waits for nothing but the channel.
  localparam int AXI_QUIET = 16;
  localparam int SPARE_CREDIT = 300;
  localparam int BURST_WORDS = 10;

  function automatic void expect_wait(input string what, input int measured, input int expected, input bit exact);
    if (measured < 0 || (exact && measured != expected) || (!exact && measured > expected)) begin
      fail($sformatf("%s: waited %0d cycles, expected %s%0d", what, measured, exact ? "" : "at most ", expected));
    end
  endfunction

  task automatic axi_wake_sequence();
    int          address_wait;
    int          data_wait;
    int          read_wait;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [15:0] address [BURST_WORDS];
    logic [31:0] value [BURST_WORDS];
    logic [31:0] mask;

    // Address and data together
    cfg_quiet(AXI_QUIET);
    axi_timed(1'b1, REG_PLOAM1, 32'hA5C3_0001, 0, 1'b0, 16'h0000, address_wait, data_wait, read_wait,
              write_response, data, read_response);
    expect_wait("AW beside W after a quiet spell", address_wait, QUIET_WAIT, 1'b1);
    expect_wait("W beside AW after a quiet spell", data_wait, QUIET_WAIT, 1'b1);

    // Address first, data three cycles later
    cfg_quiet(AXI_QUIET);
    axi_timed(1'b1, REG_PLOAM1 + 16'd4, 32'hA5C3_0002, 3, 1'b0, 16'h0000, address_wait, data_wait, read_wait,
              write_response, data, read_response);
    expect_wait("AW alone after a quiet spell", address_wait, QUIET_WAIT, 1'b1);
    expect_wait("W three cycles after AW", data_wait, 0, 1'b1);

    // Data first, address three cycles later
    cfg_quiet(AXI_QUIET);
    axi_timed(1'b1, REG_PLOAM1 + 16'd8, 32'hA5C3_0003, -3, 1'b0, 16'h0000, address_wait, data_wait, read_wait,
              write_response, data, read_response);
    expect_wait("W alone after a quiet spell", data_wait, QUIET_WAIT, 1'b1);
    expect_wait("AW three cycles after W", address_wait, 0, 1'b1);

    // A read alone, then a write and a read together
    cfg_quiet(AXI_QUIET);
    axi_timed(1'b0, 16'h0000, 32'd0, 0, 1'b1, REG_PLOAM1 + 16'd4, address_wait, data_wait, read_wait,
              write_response, data, read_response);
    expect_wait("AR after a quiet spell", read_wait, QUIET_WAIT, 1'b1);
    if (data != 32'hA5C3_0002 || read_response != RESP_OKAY) begin
      fail($sformatf("PLOAM1 word 1 reads %08h (response %0d) after a quiet spell", data, read_response));
    end
    cfg_quiet(AXI_QUIET);
    axi_timed(1'b1, REG_PLOAM1 + 16'd12, 32'hA5C3_0004, 0, 1'b1, REG_PLOAM1 + 16'd8, address_wait, data_wait,
              read_wait, write_response, data, read_response);
    expect_wait("AW beside AR after a quiet spell", address_wait, QUIET_WAIT, 1'b1);
    expect_wait("AR beside AW after a quiet spell", read_wait, QUIET_WAIT, 1'b1);
    if (data != 32'hA5C3_0003 || write_response != RESP_OKAY || read_response != RESP_OKAY) begin
      fail($sformatf("PLOAM1 word 2 reads %08h beside a write (responses %0d and %0d)", data, write_response,
                     read_response));
    end

    // Writes and then reads back to back, a table word among them
    cfg_quiet(AXI_QUIET);
    for (int k = 0; k < BURST_WORDS; k++) begin
      address[k] = REG_PLOAM1 + 16'(16 + 4 * k);
      value[k] = 32'h5A00_0000 + 32'(k * 32'h0001_0203);
    end
    address[BURST_WORDS - 2] = REG_TEST_CTRL;
    value[BURST_WORDS - 2] = 32'h0000_0003;
    address[BURST_WORDS - 1] = TABLE_CRED + 16'(8 * SPARE_CREDIT);
    value[BURST_WORDS - 1] = 32'h0012_3400;
    for (int k = 0; k < BURST_WORDS; k++) begin
      axi_timed(1'b1, address[k], value[k], 0, 1'b0, 16'h0000, address_wait, data_wait, read_wait,
                write_response, data, read_response);
      expect_wait($sformatf("AW of write %0d back to back", k), address_wait, QUIET_WAIT, k == 0);
      expect_wait($sformatf("W of write %0d back to back", k), data_wait, QUIET_WAIT, k == 0);
      if (write_response != RESP_OKAY) begin
        fail($sformatf("write of 0x%04h back to back answered %0d", address[k], write_response));
      end
    end
    for (int k = 0; k < BURST_WORDS; k++) begin
      axi_timed(1'b0, 16'h0000, 32'd0, 0, 1'b1, address[k], address_wait, data_wait, read_wait, write_response,
                data, read_response);
      expect_wait($sformatf("AR of read %0d back to back", k), read_wait, QUIET_WAIT, 1'b0);
      mask = address[k] == REG_TEST_CTRL ? 32'h0000_0003 : 32'hFFFF_FFFF;
      if (read_response != RESP_OKAY || data != (value[k] & mask)) begin
        fail($sformatf("0x%04h reads %08h back to back (response %0d), written %08h", address[k], data,
                       read_response, value[k] & mask));
      end
    end
    reg_write(REG_TEST_CTRL, 32'd0);
  endtask

  task automatic test_r4_edits();
    logic [31:0] value;
    logic [63:0] edited;
    int          frame;
    small_config(4, 1'b1);
    fixed_shadow[FIXED_ENTRIES + 0] = fixed_entry(20000, 700, 100, 100, 1, 8'h01);
    fixed_shadow[FIXED_ENTRIES + 1] = fixed_entry(33000, 100, 101, 101, 1, 8'h01);
    window_either_half = 1'b1;
    clear_credits = 1'b1;
    run_limit_ns = 1300000.0;
    for (int i = 0; i < 4; i++) begin
      edit_old[i] = int'(desc_shadow[4 * i][36:24]);
      edit_new[i] = edit_old[i] + 15 * (i + 1);
    end
    fork
      sdu_feeder();
      report_refresher();
    join_none
    bring_up(1'b0);
    write_registers();
    write_tables(1'b1);
    send_large_reports(16);
    reports_drain();
    set_control(1'b1, 1'b1);
    report_refresh = 1'b1;
    wait_stream(1);

    // Edits of A fit in the lower word, so each is one write.
    // Two edits land before the frame start, the commit just ahead of it, two after.
    frame = sys_index + 1;
    wait_sys_frame(frame, FRAME_CYCLES - 400);
    for (int i = 0; i < 2; i++) begin
      edited = desc_shadow[4 * i];
      edited[36:24] = 13'(edit_new[i]);
      table_write_word(TABLE_DESC + 16'(8 * 4 * i + 4), edited[31:0]);
      desc_shadow[4 * i] = edited;
    end
    note($sformatf("edits before the frame start done in bench frame %0d cycle %0d", sys_index, sys_cycle));
    wait_sys_frame(frame, FRAME_CYCLES - 60);
    reg_write(REG_FIXED_CTRL, 32'h0000_0100 | fixed_cycle_value);
    commit_label = frame + 2;
    reg_read(REG_FIXED_CTRL, value);
    if (!value[8]) begin
      fail("FIXED_CTRL does not show the commit pending");
    end
    wait_sys_frame(frame + 1, 10);
    for (int i = 2; i < 4; i++) begin
      edited = desc_shadow[4 * i];
      edited[36:24] = 13'(edit_new[i]);
      if (i == 2) begin
        edit_with_read(TABLE_DESC + 16'(8 * 4 * i + 4), edited[31:0], FIXED_ENTRIES + 1);
      end else begin
        table_write_word(TABLE_DESC + 16'(8 * 4 * i + 4), edited[31:0]);
      end
      desc_shadow[4 * i] = edited;
    end
    note($sformatf("edits after the frame start done in bench frame %0d cycle %0d", sys_index, sys_cycle));
    edit_done_label = frame + 3;
    if (sys_index != frame + 1) begin
      fail("the edits after the frame start did not wait for the DBA window");
    end

    wait_sys_frame(frame + 2, 8000);
    reg_read(REG_FIXED_CTRL, value);
    if (value[8]) begin
      fail("the commit is still pending a frame later");
    end
    reg_read(REG_STATUS, value);
    if (!value[16] || value[17]) begin
      fail($sformatf("STATUS reads %08h after the commit", value));
    end
    active_half = 1;
    window_either_half = 1'b1;
    span_writes();
    wait_sys_frame(frame + 3, 8000);
    if (switch_label != commit_label) begin
      fail($sformatf("the new fixed list takes effect in map %0d, expected map %0d", switch_label, commit_label));
    end
    axi_wake_sequence();
    span_top_and_commit();
    span_top_granted();
    span_top_disabled();
    span_write_beside_reports();
    stop_own_traffic();
  endtask

  // Pass spans: edits above every index and entry that the last passes needed
  // Each written word must reach the next map, however short the passes were.
  localparam int SPAN_TOP = 511;
  localparam int SPAN_POLLED = 480;
  localparam int SPAN_STALE = 400;
  localparam int SPAN_KEPT = 401;
  localparam int SPAN_REPORTED = 390;
  localparam int SPAN_REPORT = 3000;
  localparam int SPAN_ASSURED = 123;
  localparam int SPAN_BESIDE = 500;
  localparam int SPAN_STREAM = 96;

  int span_map = -1;

  // Between frames: a class 2 T-CONT at 480 with no report (polled), stale
  // grants and tags of both parities at 400 and 401, a report to 390 below
  // them, and windows at entries 200 and 255 of the inactive half. Entry 255
  // owns the group of indices 12 to 15, so its owner tag decides where that
  // group goes.
  task automatic span_writes();
    int parity;
    span_map = sys_index + 2;
    parity = map_parity(span_map);
    exact_grants = 1'b1;
    sdu_load = 1'b0;
    table_write(TABLE_CRED, SPAN_TOP, '0);
    table_write(TABLE_CRED, SPAN_POLLED, '0);
    table_write(TABLE_CRED, SPAN_REPORTED, '0);
    table_write(TABLE_CRED, SPAN_BESIDE, '0);
    table_write(TABLE_CRED, SPAN_STALE, credit_word(0, 77, 99, owner_tag(1 - parity, 7)));
    table_write(TABLE_CRED, SPAN_KEPT, credit_word(0, 55, 12, owner_tag(parity, 9)));
    write_descriptor(SPAN_POLLED, descriptor(16'h01E0, 301, CLASS_NON_ASSURED, 0, 50, 0, 0, 1'b1));
    report_push(SPAN_REPORTED, SPAN_REPORT);
    reports_drain();
    write_fixed(200, fixed_entry(35000, 300, 101, 101, 1, 8'h01));
    write_fixed(255, fixed_entry(37000, 500, 100, 12, 4, 8'h01));
    if (sys_index != span_map - 2) begin
      fail($sformatf("span writes for map %0d done in frame %0d", span_map, sys_index));
    end
  endtask

  // After that map the new T-CONT is polled and the stale words are clean.
  // Then index 511 is enabled as class 1 with a large report, and half 0 is
  // committed.
  task automatic span_top_and_commit();
    string when;
    when = $sformatf("map %0d", span_map);
    expect_grant(span_map, SPAN_POLLED, 1);
    expect_grant(span_map, SPAN_STALE, 0);
    expect_grant(span_map, SPAN_KEPT, 0);
    expect_grant(span_map, SPAN_REPORTED, 0);
    expect_credit(when, SPAN_POLLED, credit_word(0, 1, 0, 10'd0));
    expect_credit(when, SPAN_STALE, credit_word(0, 0, 0, 10'd0));
    expect_credit(when, SPAN_KEPT, credit_word(0, 0, 0, owner_tag(map_parity(span_map), 9)));
    expect_credit(when, SPAN_REPORTED, credit_word(SPAN_REPORT, 0, SPAN_REPORT, 10'd0));
    write_descriptor(SPAN_TOP, descriptor(16'h01FF, 300, CLASS_ASSURED, SPAN_ASSURED, 0, 0, 0, 1'b1));
    report_push(SPAN_TOP, REPORT_LARGE);
    reports_drain();
    reg_write(REG_FIXED_CTRL, 32'h0000_0100 | fixed_cycle_value);
    active_half = 0;
    span_commit_label = span_map + 1;
    if (sys_index != span_map - 1) begin
      fail($sformatf("index %0d enabled and half 0 committed in frame %0d, after map %0d", SPAN_TOP, sys_index,
                     span_map));
    end
  endtask

  // Index 511 granted, then disabled while it holds its grant
  task automatic span_top_granted();
    string when;
    int    label;
    label = span_map + 1;
    when = $sformatf("map %0d", label);
    wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    expect_grant(label, SPAN_TOP, SPAN_ASSURED);
    expect_grant(label, SPAN_POLLED, 1);
    if (!window_in_map(label, 35000, 300) || !window_in_map(label, 37000, 500)) begin
      fail($sformatf("map %0d lacks the windows of entries 200 and 255 of half 0", label));
    end
    expect_credit(when, SPAN_TOP, credit_word(REPORT_LARGE, SPAN_ASSURED, ESTIMATE_MAX, 10'd0));
    expect_credit(when, SPAN_KEPT, credit_word(0, 0, 0, 10'd0));
    report_push(SPAN_TOP, 0);
    reports_drain();
    write_descriptor(SPAN_TOP, descriptor(16'h01FF, 300, CLASS_ASSURED, SPAN_ASSURED, 0, 0, 0, 1'b0));
  endtask

  task automatic span_top_disabled();
    int label;
    label = span_map + 2;
    wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    expect_grant(label, SPAN_TOP, 0);
    expect_credit($sformatf("map %0d", label), SPAN_TOP, credit_word(0, 0, 0, 10'd0));
  endtask

  // Cycles of the watched write in which the FIFO took no report above 0
  bit span_stream_watch = 0;
  int span_stream_cycles = 0;
  int span_stream_gaps = 0;

  always @(negedge sys_clk) begin
    if (span_stream_watch) begin
      span_stream_cycles++;
      if (!(usr_rpt_valid && usr_rpt_ready && usr_rpt_bufocc != 24'd0)) begin
        span_stream_gaps++;
      end
    end
  end

  // A stale grant written into 500, above the span, while the FIFO takes a
  // report to 390 in every sys cycle of the write. The cycle in which the
  // write reaches the credit macro is not seen at the ports, so the stream
  // covers the whole transaction and one report arrives with the write.
  task automatic span_write_beside_reports();
    int          label;
    string       when;
    logic [63:0] stale;
    label = span_map + 3;
    stale = credit_word(0, 77, 99, 10'd0);
    when = $sformatf("map %0d", label);
    for (int k = 0; k < SPAN_STREAM; k++) begin
      report_push(SPAN_REPORTED, SPAN_REPORT);
    end
    while (!report_taken) begin
      sys_edge();
    end

    span_stream_cycles = 0;
    span_stream_gaps = 0;
    span_stream_watch = 1'b1;
    table_write_word(TABLE_CRED + 16'(8 * SPAN_BESIDE + 4), stale[31:0]);
    span_stream_watch = 1'b0;
    if (span_stream_gaps != 0) begin
      fail($sformatf("reports to %0d taken in %0d of the %0d cycles of the write to %0d", SPAN_REPORTED,
                     span_stream_cycles - span_stream_gaps, span_stream_cycles, SPAN_BESIDE));
    end
    note($sformatf("write to credit word %0d with a report taken in each of its %0d cycles", SPAN_BESIDE,
                   span_stream_cycles));
    reports_drain();
    if (sys_index != label - 2) begin
      fail($sformatf("write to credit word %0d for map %0d done in frame %0d", SPAN_BESIDE, label, sys_index));
    end

    wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    expect_grant(label, SPAN_BESIDE, 0);
    expect_credit(when, SPAN_BESIDE, credit_word(0, 0, 0, 10'd0));
  endtask

  // 10. Reports offered in every cycle of passes 2 to 4
  localparam int SLOTS_FROM = 700;
  localparam int SLOTS_TO = 3700;

  // After the first frame pass 2 walks at least up to index 223, the last
  // that the reports of the frame before reach, and reads it in cycle 995.
  // The free cycles of the slot after it come in cycle 997, and the bench
  // sees the reports taken from cycle 999 or 1,000. A pass 2 that ends below
  // 223 ends with a run of six that starts by cycle 998.
  localparam int WALK_SURE_TO = 998;

  int report_accept_cycles [$];
  bit report_accept_record = 0;

  always @(sys_numbered) begin
    if (report_accept_record && usr_rpt_valid && usr_rpt_ready && sys_rst_n) begin
      report_accept_cycles.push_back(sys_cycle);
    end
  end

  // With the FIFO full, a report is taken for each free cycle of the credit
  // macro. While pass 2 walks, the free cycles come as the pair of an empty
  // slot. In the first frame after the enable the passes walk all indices,
  // so the pairs go on through passes 3 and 4, with exactly two runs of six
  // where the two empty slots that end a pass meet the slot that starts the
  // next. Later passes may end early and leave the macro free, so only the
  // part of pass 2 that must still walk is judged there.
  function automatic void check_report_slots(input int frame);
    int starts [$];
    int sizes [$];
    int size;
    int last;
    int pairs;
    int boundaries;
    int judged;
    bit full;
    string listing;
    full = frame == case_first_label - 1;
    size = 0;
    last = -1000;
    foreach (report_accept_cycles[k]) begin
      if (report_accept_cycles[k] >= SLOTS_FROM && report_accept_cycles[k] <= SLOTS_TO) begin
        if (report_accept_cycles[k] - last > 8 && size > 0) begin
          sizes.push_back(size);
          size = 0;
        end
        if (size == 0) begin
          starts.push_back(report_accept_cycles[k]);
        end
        size++;
        last = report_accept_cycles[k];
      end
    end
    pairs = 0;
    boundaries = 0;
    judged = 0;
    listing = "";
    for (int k = 1; k < sizes.size(); k++) begin
      if (full || starts[k] <= WALK_SURE_TO) begin
        listing = {listing, $sformatf(" %0d", sizes[k])};
        judged++;
        if (sizes[k] == 2) begin
          pairs++;
        end else if (sizes[k] == 6) begin
          boundaries++;
        end
      end
    end
    if (full && (boundaries != 2 || pairs + boundaries != judged)) begin
      fail($sformatf("frame %0d: reports taken in runs of%s in passes 2 to 4", frame, listing));
    end
    if (!full && (judged < 4 || pairs != judged)) begin
      fail($sformatf("frame %0d: reports taken in runs of%s up to cycle %0d of pass 2", frame, listing,
                     WALK_SURE_TO));
    end
  endfunction

  task automatic report_bursts();
    int frame;
    frame = -1;
    forever begin
      sys_edge();
      if (case_first_label > 0 && sys_index >= case_first_label - 1 && sys_index < case_first_label + case_maps - 1
          && sys_index != frame && sys_cycle == 600) begin
        frame = sys_index;
        report_accept_cycles.delete();
        report_accept_record = 1'b1;
        for (int k = 0; k < 150; k++) begin
          report_push(k % 24, report_value[k % 24]);
          report_push(200 + k % 24, 1000 * sys_index + k);
        end
        wait_sys_frame(frame, SLOTS_TO + 1);
        report_accept_record = 1'b0;
        check_report_slots(frame);
        reports_drain();
      end
    end
  endtask

  task automatic test_r5_reports();
    logic [63:0] value;
    run_limit_ns = 5000000.0;
    clear_credits = 1'b1;
    fork
      report_bursts();
    join_none
    run_map_case("map_basic", 1'b0);

    // Every report of the bursts landed, the last one of each index holding
    for (int k = 0; k < 24; k++) begin
      table_read(TABLE_CRED, 200 + k, value);
      if (int'(value[63:40]) != report_value[200 + k]) begin
        fail($sformatf("credit word %0d holds report %0d, the last one sent was %0d", 200 + k, value[63:40],
                       report_value[200 + k]));
      end
    end
    span_raise_sweep();
  endtask

  // Reports above the span end around the last item of a short pass 2. Index
  // 0 alone is enabled, with a report of 1,000, so pass 2 ends at index 0 and
  // issues it in cycle 523, while the maps are never quiet. A report above 0
  // to a higher index that raises the span by then must extend the walk to
  // that index. Whatever the cycle, the pass timeline and the map stay. The
  // bench's count is 2 or 3 cycles higher than the design's, so the last item
  // is issued in cycle 525 or 526 of it, and one of the probes taken in
  // cycles 521 to 528 raises the span in that cycle.
  localparam int SWEEP_TOP = 511;
  localparam int SWEEP_MIDDLE = 300;
  localparam int SWEEP_CLEAN = 450;
  localparam int SWEEP_PROBE_VALUE = 5;
  localparam int SWEEP_REPORT = 1000;
  localparam int SWEEP_GRANT = 200;
  localparam int SWEEP_TAKEN_FROM = 521;
  localparam int SWEEP_TAKEN_TO = 528;
  localparam int SWEEP_SURE_TO = 523;

  // The probe is taken two cycles after the stream is switched to it
  localparam int PROBE_LEAD = 2;
  localparam int SWEEP_MIDDLE_FROM = 524;
  localparam int SWEEP_MIDDLE_TO = 526;

  // The builder starts in cycle 3,799 and leaves the credit macro to the
  // report FIFO one cycle in 17, so reports offered in every cycle from just
  // after passes_done fill the 16 entries and the first one is refused 16
  // cycles after the builder starts, in cycles 3,817 to 3,819 of the bench's
  // count. A map built early leaves the window closed by then and the FIFO
  // takes every report.
  localparam int BUILDER_START = 3799;
  localparam int REFUSAL_FROM = 3800;
  localparam int REFUSAL_FIRST = 3817;
  localparam int REFUSAL_LAST = 3819;
  localparam int REFUSAL_UNTIL = 3840;

  int  sweep_probe_index = -1;
  int  sweep_probe_cycle = -1;
  int  sweep_first_beat = -1;
  bit  sweep_refusal_watch = 0;
  int  sweep_refused = -1;
  bit  sweep_taken [SWEEP_TAKEN_TO + 1];

  always @(sys_numbered) begin
    if (usr_alloc_valid && usr_alloc_first && sys_rst_n && sweep_first_beat < 0) begin
      sweep_first_beat = sys_cycle;
    end
    if (usr_rpt_valid && usr_rpt_ready && sys_rst_n && int'(usr_rpt_index) == sweep_probe_index
        && usr_rpt_bufocc != 24'd0) begin
      sweep_probe_cycle = sys_cycle;
    end
    if (sweep_refusal_watch && sweep_refused < 0 && usr_rpt_valid && !usr_rpt_ready) begin
      sweep_refused = sys_cycle;
    end
  end

  // One frame of the sweep, with a probe report taken near the last item of
  // pass 2 when index is above 0. A stream of reports of 0 to a clean index
  // keeps the tables branch open until the probe, so that the probe is taken
  // in the cycle in which it is offered.
  task automatic sweep_frame(input int index, input int offer_at);
    int    frame;
    int    label;
    int    slot;
    string when;
    frame = sys_index + 1;
    label = frame + 1;
    when = $sformatf("map %0d", label);
    sweep_probe_index = index;
    sweep_probe_cycle = -1;
    sweep_first_beat = -1;
    sweep_refused = -1;

    if (index > 0) begin
      wait_sys_frame(frame, offer_at - 24);
      for (int k = 0; k < 64; k++) begin
        report_push(SWEEP_CLEAN, 0);
      end
      wait_sys_frame(frame, offer_at);
      report_plan.delete();
      report_push(index, SWEEP_PROBE_VALUE);
      reports_drain();
      if (sweep_probe_cycle >= SWEEP_TAKEN_FROM && sweep_probe_cycle <= SWEEP_TAKEN_TO) begin
        sweep_taken[sweep_probe_cycle] = 1'b1;
      end
    end

    // Builder start seen at the report port
    wait_sys_frame(frame, REFUSAL_FROM - 1);
    for (int k = 0; k < REFUSAL_UNTIL - REFUSAL_FROM + 20; k++) begin
      report_push(SWEEP_CLEAN, 0);
    end
    sweep_refusal_watch = 1'b1;
    wait_sys_frame(frame, REFUSAL_UNTIL);
    sweep_refusal_watch = 1'b0;
    report_plan.delete();
    reports_drain();
    if (sweep_refused < REFUSAL_FIRST || sweep_refused > REFUSAL_LAST) begin
      fail($sformatf("%s: probe to %0d taken in cycle %0d, first report refused after cycle %0d in cycle %0d, expected %0d to %0d",
                     when, index, sweep_probe_cycle, REFUSAL_FROM, sweep_refused, REFUSAL_FIRST, REFUSAL_LAST));
    end

    // The map: index 0 alone, and nothing sent before the builder starts
    wait_sys_frame(frame, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    slot = label & 15;
    if (sweep_first_beat >= 0 && sweep_first_beat <= BUILDER_START) begin
      fail($sformatf("%s: first allocation sent in cycle %0d, before the builder starts", when, sweep_first_beat));
    end
    if (north_label[slot] != label || north_count[slot] != 1 || north_index[slot][0] != 0
        || !north_data[slot][0][49] || north_data[slot][0][47:32] != 16'd0
        || int'(north_data[slot][0][31:16]) != SWEEP_GRANT) begin
      fail($sformatf("%s: not a single allocation of %0d words to index 0 at word 0", when, SWEEP_GRANT));
    end

    // The probe, read by pass 2 if it came in time, is then cleared
    if (index > 0) begin
      expect_credit_either(when, index, credit_word(SWEEP_PROBE_VALUE, 0, SWEEP_PROBE_VALUE, 10'd0),
                           credit_word(SWEEP_PROBE_VALUE, 0, 0, 10'd0), sweep_probe_cycle > SWEEP_SURE_TO);
      report_push(index, 0);
      reports_drain();
    end
  endtask

  task automatic expect_credit_either(input string when, input int index, input logic [63:0] read,
                                      input logic [63:0] unread, input bit either);
    logic [63:0] value;
    table_read(TABLE_CRED, index, value);
    if (value != read && (!either || value != unread)) begin
      fail($sformatf("%s: credit word %0d holds R %0d g %0d E %0d tag %03h after a report taken in cycle %0d",
                     when, index, value[63:40], value[39:24], value[23:10], value[9:0], sweep_probe_cycle));
    end
  endtask

  // Descriptor writes beside a stream of reports to index 0. The FIFO takes
  // a report in every cycle of each write, so one reaches the credit macro in
  // the cycle in which the write reaches the descriptor macro, and the span
  // must take the higher index, the one written.
  localparam int STREAM_TOP = 480;

  task automatic descriptor_beside_reports(input logic [63:0] word);
    for (int k = 0; k < SPAN_STREAM; k++) begin
      report_push(0, SWEEP_REPORT);
    end
    while (!report_taken) begin
      sys_edge();
    end
    span_stream_cycles = 0;
    span_stream_gaps = 0;
    span_stream_watch = 1'b1;
    write_descriptor(STREAM_TOP, word);
    span_stream_watch = 1'b0;
    if (span_stream_gaps != 0) begin
      fail($sformatf("reports to 0 taken in %0d of the %0d cycles of the writes to descriptor %0d",
                     span_stream_cycles - span_stream_gaps, span_stream_cycles, STREAM_TOP));
    end
    reports_drain();
    if (sys_cycle < MAP_DEADLINE + SYNC_ALLOWANCE) begin
      fail($sformatf("writes to descriptor %0d ended in cycle %0d, inside the DBA window", STREAM_TOP, sys_cycle));
    end
  endtask

  // Index 480 enabled above the span as class 3 with poll exponent 1 and a
  // report of 0 must be polled in every map of even number, and nothing else.
  // A span that misses the write leaves pass 2 short of 480, so the poll grant
  // of pass 4 is never cleared and shows in the next odd map. Disabled again
  // while it holds that poll grant, it must have no entry in the next maps,
  // and its credit word must be clean.
  task automatic top_index_beside_reports();
    int label;
    wait_sys_frame(sys_index + 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
    descriptor_beside_reports(descriptor(16'h0600, 0, CLASS_BEST_EFFORT, 0, 500, 0, 1, 1'b1));
    label = sys_index + 2;
    for (int m = 0; m < 3 || map_parity(label - 1) != 0; m++) begin
      wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
      expect_grant(label, 0, SWEEP_GRANT);
      expect_grant(label, STREAM_TOP, map_parity(label) == 0 ? 1 : 0);
      label++;
    end

    descriptor_beside_reports(64'd0);
    if (sys_index != label - 2) begin
      fail($sformatf("descriptor %0d disabled in frame %0d, planned %0d", STREAM_TOP, sys_index, label - 2));
    end
    for (int m = 0; m < 2; m++) begin
      wait_sys_frame(label - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
      expect_grant(label, 0, SWEEP_GRANT);
      expect_grant(label, STREAM_TOP, 0);
      if (m == 0) begin
        expect_credit($sformatf("map %0d", label), STREAM_TOP, credit_word(0, 0, 0, 10'd0));
      end
      label++;
    end
  endtask

  task automatic span_raise_sweep();
    int covered;
    set_control(1'b1, 1'b0);
    wait_sys_frame(sys_index + 2, 100);
    phy_fast_limit = 32'h3FFF_FFFF;

    // Index 0 alone, no windows, every credit word clean
    for (int i = 1; i < 512; i++) begin
      if (desc_shadow[i] != 0) begin
        write_descriptor(i, 64'd0);
      end
    end
    for (int j = 0; j < 2 * FIXED_ENTRIES; j++) begin
      if (fixed_shadow[j] != 0) begin
        write_fixed(j, 64'd0);
      end
    end
    for (int i = 1; i < 512; i++) begin
      if (i < 32 || report_value[i] != 0) begin
        table_write(TABLE_CRED, i, 64'd0);
        report_value[i] = 0;
      end
    end
    report_push(0, SWEEP_REPORT);
    reports_drain();

    // The writes raise the span of the next pass 2, which finds every word
    // but index 0 clean
    for (int k = 0; k < 2; k++) begin
      sweep_frame(0, 0);
    end
    for (int t = SWEEP_TAKEN_FROM; t <= SWEEP_TAKEN_TO; t++) begin
      sweep_frame(SWEEP_TOP, t - PROBE_LEAD);
      sweep_frame(0, 0);
    end
    for (int t = SWEEP_MIDDLE_FROM; t <= SWEEP_MIDDLE_TO; t++) begin
      sweep_frame(SWEEP_MIDDLE, t - PROBE_LEAD);
      sweep_frame(0, 0);
    end
    top_index_beside_reports();
    covered = 0;
    for (int t = SWEEP_TAKEN_FROM; t <= SWEEP_TAKEN_TO; t++) begin
      covered += sweep_taken[t];
    end
    note($sformatf("span raise sweep: probes taken in %0d of cycles %0d to %0d", covered, SWEEP_TAKEN_FROM,
                   SWEEP_TAKEN_TO));
    if (covered != SWEEP_TAKEN_TO - SWEEP_TAKEN_FROM + 1) begin
      fail($sformatf("probes of the span raise sweep taken in only %0d of cycles %0d to %0d", covered,
                     SWEEP_TAKEN_FROM, SWEEP_TAKEN_TO));
    end
  endtask

  // 11. Frame ends that leave 4, 8 and 12 bytes, then single SDUs into idle fill
  task automatic test_r6_ends();
    run_limit_ns = 2200000.0;
    run_frame_case("frame_ends");
    wait_sdus_delivered(2);
    if (rule_three_count == 0 || rule_two_count == 0) begin
      fail($sformatf("closing rules seen: rule 2 %0d, rule 3 %0d", rule_two_count, rule_three_count));
    end
    idle_arrivals();
  endtask

  // Single SDUs into idle fill. The framer leads the PHY by its pipeline and
  // the FIFO's eight entries, one of which may be a run of 16 idle beats, so
  // the limit is 64 words of pipeline and FIFO plus the 32 words of one run.
  localparam int ARRIVALS = 24;
  localparam int ARRIVAL_LEAD_LIMIT = 96;
  localparam int ARRIVALS_INSIDE = 16;
  localparam int ARRIVAL_MARGIN = 1024;

  // A sweep of single SDUs, each arriving one cycle later after the one
  // before than the last did. At the PHY's pace a run of 16 beats lasts
  // about 29 sys cycles, so the sweep moves the arrival across more than one
  // whole run and meets every position in it.
  localparam int SWEEP_ARRIVALS = 40;
  localparam int SWEEP_GAP = 150;
  localparam int SWEEP_LENGTH = 64;
  localparam int SWEEP_INSIDE = 30;

  int arrival_lengths [ARRIVALS] = '{1, 4, 5, 13, 2048, 16, 17, 29, 100, 3, 33, 1500, 8, 12, 47, 64, 4096, 20, 127,
                                     2, 511, 28, 1000, 256};
  bit arrivals_on = 0;
  int arrivals_inside = 0;
  int arrival_lead_max = 0;
  int sweep_first_id = -1;
  int sweep_inside = 0;
  int sweep_lead_min = 1000000;
  int sweep_lead_max = 0;
  bit arrival_phases [2] = '{1'b0, 1'b0};

  // An SDU must start within ARRIVAL_LEAD_LIMIT words of where the PHY was
  // when its last beat was taken, or of the payload start when it came in
  // the header or in the last words of the frame before.
  function automatic void sdu_start_hook(input int position);
    int start_word;
    int payload_word;
    int latest;
    int lead;
    if (!arrivals_on) begin
      return;
    end
    start_word = fs_label * FS_WORDS + position / 8;
    payload_word = fs_label * FS_WORDS + payload_first / 8;
    latest = sdu_expected[0].accepted_word + ARRIVAL_LEAD_LIMIT;
    if (latest >= fs_label * FS_WORDS && latest < payload_word + ARRIVAL_LEAD_LIMIT) begin
      latest = payload_word + ARRIVAL_LEAD_LIMIT;
    end
    if (start_word > latest) begin
      fail($sformatf("FS frame %0d: SDU %0d starts at byte %0d, %0d words after the PHY took its last beat",
                     fs_label, sdu_expected[0].id, position, start_word - sdu_expected[0].accepted_word));
    end
    if (xgem_after_idle && position - payload_first >= ARRIVAL_MARGIN && PAYLOAD_END - position >= ARRIVAL_MARGIN) begin
      lead = start_word - sdu_expected[0].accepted_word;
      if (sweep_first_id >= 0 && sdu_expected[0].id >= sweep_first_id) begin
        sweep_inside++;
        sweep_lead_min = lead < sweep_lead_min ? lead : sweep_lead_min;
        sweep_lead_max = lead > sweep_lead_max ? lead : sweep_lead_max;
      end else begin
        arrivals_inside++;
        arrival_phases[(position / 4) % 2] = 1'b1;
        arrival_lead_max = lead > arrival_lead_max ? lead : arrival_lead_max;
      end
    end
  endfunction

  // One gap in three ends a few cycles after the planner has gone quiet
  // behind the previous SDU, the others run up to 3,000 cycles, so arrivals
  // fall all over the payload and on both phases of the idle beats. Every gap
  // allows two cycles a beat first, because the framer packs at the PHY's pace.
  task automatic idle_arrivals();
    int seed;
    int beats;
    int gap;
    seed = 5;
    arrivals_on = 1'b1;
    for (int k = 0; k < ARRIVALS; k++) begin
      sdu_push_own(arrival_lengths[k]);
      while (sdu_plan.size() > 0 || tm_valid) begin
        sys_edge();
      end
      seed = (seed * 1103515245 + 12345) & 32'h7FFF_FFFF;
      beats = (arrival_lengths[k] + 15) / 16;
      gap = 2 * beats + 8 + (k % 3 == 0 ? (seed >> 8) % 32 : 300 + (seed >> 8) % 2700);
      sys_cycles(gap);
    end
    sweep_first_id = sdu_next_id;
    for (int k = 0; k < SWEEP_ARRIVALS; k++) begin
      sdu_push_own(SWEEP_LENGTH);
      while (sdu_plan.size() > 0 || tm_valid) begin
        sys_edge();
      end
      sys_cycles(SWEEP_GAP + k);
    end
    wait_sdus_delivered(2);
    arrivals_on = 1'b0;
    note($sformatf("sweep: %0d of %0d SDUs start inside a payload after idle fill, %0d to %0d words after their last beat",
                   sweep_inside, SWEEP_ARRIVALS, sweep_lead_min, sweep_lead_max));
    if (sweep_inside < SWEEP_INSIDE) begin
      fail($sformatf("only %0d SDUs of the sweep start inside a payload after idle fill", sweep_inside));
    end
    note($sformatf("single SDUs: %0d of %0d start inside a payload after idle fill, at most %0d words after their last beat",
                   arrivals_inside, ARRIVALS, arrival_lead_max));
    if (arrivals_inside < ARRIVALS_INSIDE) begin
      fail($sformatf("only %0d single SDUs start inside a payload after idle fill", arrivals_inside));
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (!arrival_phases[phase]) begin
        fail($sformatf("no single SDU starts after idle beats of phase %0d", phase));
      end
    end
  endtask

  // 12. Short frames, missing, late and early phy_frame_start pulses, a shared owner group
  localparam int POLL_MAP = 16;

  localparam int EARLY_CUT_COUNT = 12000;

  bit poll_map_seen = 0;
  int cut_label = 0;

  function automatic void poll_map_hook(input int slot);
    if (north_label[slot] + number_offset == POLL_MAP) begin
      poll_map_seen = 1'b1;
    end
  endfunction

  task automatic test_r7_phy();
    int first;
    int received;
    small_config(4, 1'b1);

    // Index 7 owns two windows for the ONU group 4 to 7, and index 16 is
    // polled only in map 16 of the first 32.
    desc_shadow[7] = descriptor(16'h0407, 2, CLASS_FIXED, 0, 0, 0, 0, 1'b1);
    desc_shadow[16] = descriptor(16'h0410, 5, CLASS_BEST_EFFORT, 0, 200, 0, 5, 1'b1);
    fixed_shadow[0] = fixed_entry(20000, 500, 7, 4, 4, 8'h01);
    fixed_shadow[1] = fixed_entry(30000, 1000, 7, 4, 4, 8'h01);
    compute_groups();
    exact_grants = 1'b1;
    clear_credits = 1'b1;
    run_limit_ns = 3200000.0;

    // Short frames until frame 13, whose start is the last with the DBA off
    fork
      sdu_feeder();
      report_refresher();
    join_none
    bring_up(1'b1);
    phy_fast_limit = POLL_MAP - 3;
    write_registers();
    write_tables(1'b0);
    send_large_reports(16);
    reports_drain();
    wait_sys_frame(POLL_MAP - 3, 200);
    set_control(1'b1, 1'b1);
    align_numbers();
    if (sys_index != POLL_MAP - 3) begin
      fail("dba_enable set too late for map 15");
    end
    sdu_load = 1'b1;
    report_refresh = 1'b1;
    wait_stream(1);
    first = fs_frames;

    // One pulse left out, then one at the last count of a late pulse
    phy_skip_pulse = 1'b1;
    wait_line_starts(1);
    phy_pulse_cycle = EARLY_THRESHOLD - 1;
    wait_line_starts(2);
    wait_stream(2);
    if (fs_frames - first < 3) begin
      fail($sformatf("%0d FS frames around the missing and late pulses", fs_frames - first));
    end
    if (!poll_map_seen) begin
      fail($sformatf("map %0d not seen", POLL_MAP));
    end

    // An early pulse cuts the FS frame under way
    wait_line_starts(1);
    phy_pulse_cycle = EARLY_CUT_COUNT;
    wait_line_starts(1);
    mark_disruption();
    disruption_release = line_start_time;
    resume_label = -1;
    cut_label = line_index;
    received = sdus_received;
    wait_stream(3);

    // Frames again from the next line frame, each with its own map
    if (resume_label != cut_label + 1) begin
      fail($sformatf("early pulse at count %0d starts line frame %0d, the first FS frame after it is in %0d",
                     EARLY_CUT_COUNT, cut_label, resume_label));
    end else begin
      note($sformatf("early pulse at count %0d starts line frame %0d, FS frames resume in %0d", EARLY_CUT_COUNT,
                     cut_label, resume_label));
    end
    for (int label = cut_label + 1; label <= fs_last_label; label++) begin
      if (north_label[label & 15] != label || north_count[label & 15] == 0) begin
        fail($sformatf("FS frame %0d after the early pulse has no map copied north", label));
      end
    end
    if (sdus_received == received) begin
      fail("no SDU delivered after the early pulse");
    end
    stop_own_traffic();
  endtask

  // Checks that depend on the run
  function automatic void test_map_hook(input int slot);
    parities_seen |= 1 << map_parity(north_label[slot]);
    if (exact_grants) begin
      check_grants(slot);
    end
    if (test_name == "r4_edits") begin
      edits_map_hook(slot);
    end
    if (test_name == "r7_phy") begin
      poll_map_hook(slot);
    end
    if (test_name == "r2_windows") begin
      phase_map_hook(slot);
    end
  endfunction

  // End of a phase and of the run
  function automatic void finish_phase();
    for (int b = 0; b < 2; b++) begin
      if (ploam_armed[b]) begin
        fail($sformatf("PLOAM buffer %0d never sent", b));
      end
    end
    if (case_first_label > 0 && !case_frame_mode && case_maps_checked < case_maps) begin
      fail($sformatf("case %s: %0d of %0d maps seen", case_name, case_maps_checked, case_maps));
    end
    if (fs_frames == 0) begin
      fail("no FS frame seen");
    end
    note($sformatf("maps %0d, FS frames %0d, SDUs accepted %0d received %0d cut by a reset %0d, XGEM frames skipped %0d, reports %0d",
                   maps_received, fs_frames, sdus_accepted, sdus_received, sdus_dropped_at_reset, sdus_skipped,
                   reports_accepted));
    note($sformatf("ready slots filled in %0d FS frames, %0d with a gap; at a cut %0d fragment chains ended, %0d SDUs lost",
                   fill_frames_checked, fill_gap_frames, chains_ended_in_cut, sdus_cut));
    note($sformatf("longest map %0d cycles, report stall %0d cycles, table wait %0d cfg cycles",
                   map_cycles_max, report_stall_max, table_wait_max));
    note($sformatf("readiness checked around %0d sys and %0d cfg releases, %0d tm_ready wake-ups", sys_releases_checked,
                   cfg_releases_checked, wakes_checked));
    note($sformatf("first FS frame judged after %0d enables with tm_valid low and %0d with it high", enables_checked[0],
                   enables_checked[1]));
    note($sformatf("phase %s done, %0d errors so far in the run", test_name, error_count));
  endfunction

  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    finish_phase();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask
