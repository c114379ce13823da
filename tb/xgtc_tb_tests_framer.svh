// Framer runs: PLOAM and short SDU, cut SDU tails, idle fill, SDUs after an early pulse, early line resets

  // The framer is enabled well inside a frame with the DBA off, so that every
  // map is empty and the first FS frame is the one two frames on.
  task automatic framer_enable_inside();
    if (sys_cycle > FRAME_CYCLES - 4000) begin
      wait_sys_frame(sys_index + 1, 2000);
    end else begin
      wait_sys_frame(sys_index, 2000);
    end
    set_control(1'b0, 1'b1);
  endtask

  task automatic sdu_wait_taken();
    while (sdu_plan.size() > 0 || tm_valid) begin
      sys_edge();
    end
  endtask

  // f_ploam: HLend and one PLOAM take 13 words, so the header ends in word 0
  // of beat 3 and the 12-byte XGEM frame of an SDU of 1 to 4 bytes fills the
  // rest of that beat. With an empty FIFO after an enable, the beats after it
  // leave in consecutive cycles. Whether cfg sees the PLOAM toggle between
  // two such cycles depends on the cfg_clk phase there, so the case is run
  // three times. The line frame of the second and third enable, which
  // carries no FS frame, ends with an early pulse at count 19,438. That moves
  // the line frames by two line cycles against sys_clk, 1.6 sys cycles less
  // the drift of four frames, so both phases occur.
  localparam int PLOAM_ATTEMPTS = 3;
  localparam int PLOAM_PAYLOAD_START = 4 + 48;
  localparam int PLOAM_SHIFT_COUNT = LINE_FRAME_CYCLES - 2;

  int ploam_sdu_lengths [PLOAM_ATTEMPTS] = '{3, 1, 4};

  task automatic ploam_attempt(input int attempt);
    logic [383:0] message;
    logic [31:0]  hlend;
    logic [63:0]  header;
    logic [31:0]  value;
    int           carrier;
    int           port;
    int           sent;
    for (int w = 0; w < 12; w++) begin
      message[383 - 32 * w -: 32] = 32'h5A6B_0000 + 32'(256 * attempt + w);
    end
    ploam_load(0, message);
    ploam_send(2'b01);
    sent = ploams_sent;
    port = 16'h0100 + sdu_next_id;
    sdu_push_own(ploam_sdu_lengths[attempt]);
    sdu_wait_taken();
    framer_enable_inside();
    carrier = enable_label + 2;

    // The first FS frame must hold the case
    while (!(fs_active && fs_label >= carrier && fs_count >= 8) && line_index <= carrier + 1) begin
      @(negedge line_clk);
    end
    hlend = fs_word32(0);
    header = fs_word64(PLOAM_PAYLOAD_START);
    if (!fs_active || fs_label != carrier || hlend[31:13] != {11'd0, 8'd1}
        || int'(header[63:50]) != ploam_sdu_lengths[attempt] || int'(header[47:32]) != port || !header[13]) begin
      fail($sformatf("FS frame %0d does not start with HLend %08h, one PLOAM and the %0d-byte SDU", carrier, hlend,
                     ploam_sdu_lengths[attempt]));
    end

    // The valid bit is cleared once that header is done
    wait_sys_frame(carrier, 8000);
    reg_read(REG_PLOAM_CTRL, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("PLOAM_CTRL reads %0d in the middle of FS frame %0d, which carries buffer 0", value[1:0],
                     carrier));
    end

    // The next FS frame, the last before a disable, must not carry it
    wait_sys_frame(carrier + 1, 4000);
    set_control(1'b0, 1'b0);
    while (fs_last_label < carrier + 1 && line_index <= carrier + 2) begin
      sys_edge();
    end
    if (fs_last_label != carrier + 1 || ploams_sent != sent + 1 || ploam_sent_label[0] != carrier) begin
      fail($sformatf("attempt %0d: FS frames up to %0d carry %0d PLOAMs, buffer 0 last in FS frame %0d, expected one in FS frame %0d",
                     attempt, fs_last_label, ploams_sent - sent, ploam_sent_label[0], carrier));
    end
    wait_sdus_delivered(1);
  endtask

  task automatic test_f_ploam();
    run_limit_ns = 2000000.0;
    bring_up(1'b0);
    write_registers();
    for (int attempt = 0; attempt < PLOAM_ATTEMPTS; attempt++) begin
      if (attempt > 0) begin
        phy_pulse_cycle = PLOAM_SHIFT_COUNT;
      end
      ploam_attempt(attempt);
    end
  endtask

  // f_cut_tail: a 1,500-byte SDU whose last beat is taken at line count
  // 19,100 to 19,250 starts at the last XGEM boundary of the FS frame and is
  // cut by rule 2. An early pulse at count 19,390 drops the rest of that frame
  // with the fragment, so the SDU is lost whole.
  //
  // f_cut_sweep moves the pulse over the end of that frame. At about count
  // 19,410 the framer has planned all of frame N-1 and its last beats wait in
  // the pipeline, so no discard starts. Where that falls depends on the TX
  // FIFO level and the sys phase, so the first point is 19,410 from the same
  // start as f_cut_tail and the rest step by 3 counts. From about 19,412 the
  // framer may have put SDUs into frame N, which phy_if drops, so the later
  // SDUs are staged only once FS frames have resumed. From 19,436 the PHY has
  // sent the fragment, and its tail may then continue in frame N.
  localparam int CUT_SDU_LENGTH = 1500;
  localparam int CUT_PUSH_COUNT = 19050;
  localparam int CUT_ACCEPT_FROM = 19100;
  localparam int CUT_ACCEPT_TO = 19250;
  localparam int CUT_PULSE_COUNT = 19390;
  localparam int CUT_LATER_SDUS = 4;

  // Sweep points, which +cut_first, +cut_from, +cut_to and +cut_step change
  // (+cut_first=0 leaves the first point out)
  int cut_first = 19410;
  int cut_from = 19390;
  int cut_to = 19438;
  int cut_step = 3;
  bit cut_later_at_once = 0;

  task automatic cut_attempt(input int pulse_count, input bit sweep);
    int accepted;
    int accept_count;
    int cut_label;
    int received;
    int expected;
    bit sent_whole;
    wait_stream(1);
    if (line_count > EARLY_THRESHOLD) begin
      wait_line_starts(1);
    end

    // SDU near the end of the FS frame, then the early pulse
    phy_pulse_cycle = pulse_count;
    while (line_count < CUT_PUSH_COUNT) begin
      sys_edge();
    end
    accepted = sdus_accepted;
    sdu_push_own(CUT_SDU_LENGTH);
    while (sdus_accepted == accepted) begin
      sys_edge();
    end
    accept_count = line_count;
    if (accept_count < CUT_ACCEPT_FROM || accept_count > CUT_ACCEPT_TO) begin
      fail($sformatf("the %0d-byte SDU is taken at line count %0d, outside %0d to %0d", CUT_SDU_LENGTH, accept_count,
                     CUT_ACCEPT_FROM, CUT_ACCEPT_TO));
    end
    wait_line_starts(1);
    mark_disruption();
    disruption_release = line_start_time;
    resume_label = -1;
    cut_label = line_index;
    sent_whole = fs_last_label == cut_label - 1;
    note($sformatf("SDU %0d taken at line count %0d, early pulse at count %0d starts line frame %0d%s",
                   sdu_next_id - 1, accept_count, pulse_count, cut_label,
                   sent_whole ? " after the whole FS frame" : ""));

    // FS frames resume without the rest of the SDU, unless its start was sent
    received = sdus_received;
    if (!sweep || cut_later_at_once) begin
      for (int k = 0; k < CUT_LATER_SDUS; k++) begin
        sdu_push_own(64 + 300 * k);
      end
      wait_stream(2);
      if (!sweep && resume_label != cut_label + 1) begin
        fail($sformatf("early pulse at count %0d starts line frame %0d, the first FS frame after it is in %0d",
                       pulse_count, cut_label, resume_label));
      end
      wait_sdus_delivered(1);
    end else begin
      while (resume_label < 0 && line_index <= cut_label + 3) begin
        sys_edge();
      end
      if (resume_label < cut_label || resume_label > cut_label + 2) begin
        fail($sformatf("early pulse at count %0d starts line frame %0d, the first FS frame after it is in %0d",
                       pulse_count, cut_label, resume_label));
      end
      for (int k = 0; k < CUT_LATER_SDUS; k++) begin
        sdu_push_own(64 + 300 * k);
      end
      wait_sdus_delivered(2);
    end
    expected = CUT_LATER_SDUS + (sent_whole ? 1 : 0);
    if (sdus_received - received != expected) begin
      fail($sformatf("%0d SDUs delivered after the early pulse at count %0d, expected %0d", sdus_received - received,
                     pulse_count, expected));
    end
  endtask

  task automatic test_f_cut_tail();
    bring_up(1'b0);
    write_registers();
    framer_enable_inside();
    cut_attempt(CUT_PULSE_COUNT, 1'b0);
  endtask

  task automatic test_f_cut_sweep();
    int points;
    void'($value$plusargs("cut_first=%d", cut_first));
    void'($value$plusargs("cut_from=%d", cut_from));
    void'($value$plusargs("cut_to=%d", cut_to));
    void'($value$plusargs("cut_step=%d", cut_step));
    cut_later_at_once = $test$plusargs("cut_later_at_once");
    run_limit_ns = 1000000.0 + 800000.0 * (2 + (cut_to - cut_from) / cut_step);
    bring_up(1'b0);
    write_registers();
    framer_enable_inside();
    points = 0;
    if (cut_first > 0) begin
      cut_attempt(cut_first, 1'b1);
      points++;
    end
    for (int count = cut_from; count <= cut_to; count += cut_step) begin
      cut_attempt(count, 1'b1);
      points++;
    end
    note($sformatf("%0d early pulses at counts %0d to %0d", points, cut_from, cut_to));
  endtask

  // f_ready_fill: in idle fill, a 1,500-byte SDU and, 150 + k cycles after
  // its last beat, SDUs of 24, 13, 16, 18, 1 and 6 bytes with 5 idle cycles
  // between them, for k = 0 to 31, all between line counts 2,000 and 15,000.
  // The planner writes idle runs of 16 beats about every 29 cycles at the
  // PHY's pace, so the first short SDU meets every cycle of a run. The
  // ready-slot check judges every FS frame.
  localparam int FILL_SERIES = 32;
  localparam int FILL_LONG = 1500;
  localparam int FILL_WAIT = 150;
  localparam int FILL_GAP = 5;
  localparam int FILL_SETTLE = 300;
  localparam int FILL_FROM_COUNT = 2000;
  localparam int FILL_LAST_START = 13500;

  int fill_lengths [6] = '{24, 13, 16, 18, 1, 6};

  task automatic fill_series_send(input int series);
    sdu_push_own(FILL_LONG);
    sdu_wait_taken();
    sys_cycles(FILL_WAIT + series);
    for (int k = 0; k < 6; k++) begin
      sdu_push_own(fill_lengths[k]);
      sdu_wait_taken();
      sys_cycles(FILL_GAP);
    end
    sys_cycles(FILL_SETTLE);
  endtask

  task automatic test_f_ready_fill();
    int series;
    bring_up(1'b0);
    write_registers();
    framer_enable_inside();
    while (line_index < enable_label + 2) begin
      sys_edge();
    end
    series = 0;
    while (series < FILL_SERIES) begin
      while (line_count < FILL_FROM_COUNT || line_count > FILL_LAST_START) begin
        sys_edge();
      end
      fill_series_send(series);
      series++;
    end
    wait_sdus_delivered(2);
    note($sformatf("%0d series of short SDUs after a long one, %0d FS frames with every ready slot filled, %0d with a gap",
                   series, fill_frames_checked, fill_gap_frames));
  endtask

  // f_early_sdus: an early pulse at count 19,418 to 19,421 of line frame N-1
  // comes after the framer has started frame N in idle fill. One to three
  // SDUs are offered 20 to 2,000 cycles after it, while the TX FIFO holds the
  // head of frame N and the framer waits. phy_if drops frame N at the next
  // frame start, and every SDU accepted after the pulse must still go out
  // whole. The +early_repeat plusarg runs the table of attempts more times.
  localparam int EARLY_ATTEMPTS = 6;
  localparam int EARLY_ACCEPT_LIMIT = 2500;

  int early_counts [EARLY_ATTEMPTS] = '{19418, 19420, 19421, 19418, 19420, 19421};
  int early_sdus [EARLY_ATTEMPTS] = '{1, 2, 3, 1, 2, 3};
  int early_offsets [EARLY_ATTEMPTS][3] = '{'{28, 0, 0}, '{278, 890, 0}, '{20, 1266, 2000}, '{890, 0, 0},
                                            '{1266, 1700, 0}, '{150, 600, 1400}};
  int early_lengths [EARLY_ATTEMPTS][3] = '{'{1500, 0, 0}, '{64, 1, 0}, '{700, 1500, 13}, '{300, 0, 0},
                                            '{1500, 1500, 0}, '{9, 1024, 200}};
  int early_repeat = 1;
  int early_late_resumes = 0;

  task automatic early_sdu_attempt(input int attempt);
    int      count;
    int      label;
    int      received;
    int      accepted;
    int      offered;
    int      recorded;
    int      taken [3];
    realtime pulse_time;
    string   offsets;
    count = early_counts[attempt];
    if (line_count > EARLY_THRESHOLD) begin
      wait_line_starts(1);
    end

    // Pulse near the end of the FS frame
    phy_pulse_cycle = count;
    wait_line_starts(1);
    mark_disruption();
    disruption_release = line_start_time;
    pulse_time = line_start_time;
    resume_label = -1;
    label = line_index;
    received = sdus_received;
    accepted = sdus_accepted;

    // SDUs while the framer waits on frame N
    offered = 0;
    recorded = 0;
    offsets = "";
    while (recorded < early_sdus[attempt] && $realtime < pulse_time + EARLY_ACCEPT_LIMIT * sys_period) begin
      if (offered < early_sdus[attempt] && $realtime >= pulse_time + early_offsets[attempt][offered] * sys_period) begin
        sdu_push_own(early_lengths[attempt][offered]);
        offered++;
      end
      sys_edge();
      if (sdus_accepted - accepted > recorded) begin
        taken[recorded] = int'(($realtime - pulse_time) / sys_period);
        recorded++;
      end
    end
    for (int k = 0; k < early_sdus[attempt]; k++) begin
      if (k >= recorded) begin
        fail($sformatf("SDU of %0d bytes offered %0d cycles after the early pulse not taken by cycle %0d",
                       early_lengths[attempt][k], early_offsets[attempt][k], EARLY_ACCEPT_LIMIT));
      end else begin
        offsets = {offsets, $sformatf(" %0d", taken[k])};
      end
    end

    // FS frames resume in N+1 or N+2, and every SDU arrives
    while (resume_label < 0 && line_index <= label + 3) begin
      sys_edge();
    end
    if (resume_label < label + 1 || resume_label > label + 2) begin
      fail($sformatf("early pulse at count %0d starts line frame %0d, the first FS frame after it is in %0d", count,
                     label, resume_label));
    end
    if (resume_label == label + 2) begin
      early_late_resumes++;
    end
    wait_sdus_delivered(2);
    if (sdus_received - received != early_sdus[attempt]) begin
      fail($sformatf("early pulse at count %0d: %0d of %0d SDUs taken after it delivered", count,
                     sdus_received - received, early_sdus[attempt]));
    end
    note($sformatf("early pulse at count %0d starts line frame %0d, SDUs taken%s cycles after it, FS frames resume in %0d",
                   count, label, offsets, resume_label));
  endtask

  task automatic test_f_early_sdus();
    void'($value$plusargs("early_repeat=%d", early_repeat));
    run_limit_ns = 1000000.0 + 600000.0 * EARLY_ATTEMPTS * early_repeat;
    early_late_resumes = 0;
    bring_up(1'b0);
    write_registers();
    framer_enable_inside();
    wait_stream(1);
    for (int r = 0; r < early_repeat; r++) begin
      for (int attempt = 0; attempt < EARLY_ATTEMPTS; attempt++) begin
        early_sdu_attempt(attempt);
      end
    end
    note($sformatf("%0d early pulses, %0d with FS frames resuming in line frame N+2", EARLY_ATTEMPTS * early_repeat,
                   early_late_resumes));
    if (early_late_resumes == 0) begin
      fail("bench: no early pulse found the framer on frame N with the rest of frame N-1 in the TX FIFO");
    end
  endtask

  // f_line_reset: line_rst_n falls at count 0 to 4 of line frame M and is
  // held 1, 4, 7 or 10 line cycles. The framer builds the frame for the first
  // line frame start after the release, so M+1 must carry an FS frame. Each
  // attempt takes two line frames.
  localparam int START_RESET_LAST_COUNT = 4;

  int start_reset_lengths [4] = '{1, 4, 7, 10};

  task automatic start_reset_attempt(input int count, input int length);
    int starts;
    int label;
    starts = line_start_events;
    while (line_start_events == starts) begin
      line_edge();
    end
    repeat (count) begin
      line_edge();
    end
    if (line_count != count) begin
      fail($sformatf("bench: line reset meant for count %0d comes at count %0d", count, line_count));
    end
    label = line_index;
    resume_label = -1;
    line_reset_now(length);
    while (resume_label < 0 && line_index <= label + 2) begin
      sys_edge();
    end
    if (resume_label != label + 1) begin
      fail($sformatf("line reset at count %0d of line frame %0d for %0d cycles: the first FS frame after it is in line frame %0d, expected %0d",
                     count, label, length, resume_label, label + 1));
    end
  endtask

  task automatic test_f_line_reset();
    int attempts;
    run_limit_ns = 1000000.0 + 300000.0 * 4 * (START_RESET_LAST_COUNT + 1);
    bring_up(1'b0);
    write_registers();
    framer_enable_inside();
    wait_stream(1);
    attempts = 0;
    for (int count = 0; count <= START_RESET_LAST_COUNT; count++) begin
      foreach (start_reset_lengths[k]) begin
        start_reset_attempt(count, start_reset_lengths[k]);
        attempts++;
      end
    end
    wait_stream(2);
    note($sformatf("%0d line resets at counts 0 to %0d", attempts, START_RESET_LAST_COUNT));
  endtask
