// Runs on maps around late and early frame starts

  // Sixteen ONUs of four T-CONTs with large reports give maps of 65 entries
  task automatic map_traffic_start();
    small_config(16, 1'b1);
    start_own_traffic(64);
    wait_stream(2);
    wait_sys_frame(sys_index, 7000);
    maps_required = 1'b1;
  endtask

  task automatic map_traffic_stop();
    maps_required = 1'b0;
    stop_own_traffic();
  endtask

  // The bench's frame number against STATUS
  task automatic check_status_value(input string when);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[15:0] != 16'(sys_index)) begin
      fail($sformatf("%s: STATUS gives frame number %0d, the bench counts %0d", when, value[15:0], sys_index));
    end
  endtask

  task automatic check_status_number(input string when);
    while (sys_cycle < 2000 || sys_cycle > 5000) begin
      sys_edge();
    end
    check_status_value(when);
  endtask

  // A descriptor read issued just after a frame start waits for the whole
  // DBA window
  task automatic read_after_start(input int label);
    logic [31:0] value;
    wait_sys_frame(label, 10);
    reg_read(TABLE_DESC + 16'd28, value);
    table_wait_check(TABLE_DESC + 16'd28);
    note($sformatf("descriptor read in cycle 10 of frame %0d waited %0d cfg cycles", label, axi_last_wait));
    if (value != desc_shadow[3][31:0]) begin
      fail($sformatf("descriptor 3 reads %08h in frame %0d, written %08h", value, label, desc_shadow[3][31:0]));
    end
  endtask

  // One late pulse at each count. The sys frame timer wraps by itself and
  // starts frame N+1 about 6,400 to 7,800 cycles before the line start of
  // N+1, which only restarts the count, so map N+2 and the read must meet
  // their limits counted from the wrap.
  localparam int LATE_MAP_COUNTS [3] = '{8000, 9000, 9700};

  task automatic test_m_late_map();
    int label;
    run_limit_ns = 2500000.0;
    map_traffic_start();
    foreach (LATE_MAP_COUNTS[k]) begin
      wait_line_starts(1);
      label = line_index;
      phy_pulse_cycle = LATE_MAP_COUNTS[k];
      read_after_start(label + 1);
      check_status_number($sformatf("wrap after the late pulse at count %0d", LATE_MAP_COUNTS[k]));
      wait_line_starts(1);
      wait_stream(2);
      for (int next = label + 1; next <= fs_last_label; next++) begin
        if (north_label[next & 15] != next || north_count[next & 15] == 0) begin
          fail($sformatf("late pulse at count %0d: FS frame %0d has no map copied north", LATE_MAP_COUNTS[k], next));
        end
      end
    end
    map_traffic_stop();
  endtask

  // An early pulse in the last few dozen cycles of line frame N-1 comes after
  // the framer has started frame N, which phy_if then drops. Map N+1 must
  // still leave during frame N, and FS frames resume in line frame N+2.
  localparam int EARLY_MAP_COUNT = 19420;

  task automatic test_m_early_map();
    int label;
    int received;
    run_limit_ns = 1800000.0;
    map_traffic_start();
    wait_line_starts(1);
    phy_pulse_cycle = EARLY_MAP_COUNT;
    wait_line_starts(1);
    mark_disruption();
    disruption_release = line_start_time;
    resume_label = -1;
    label = line_index;
    received = sdus_received;
    check_status_number("frame after the early pulse");
    wait_line_starts(2);
    wait_stream(2);

    if (resume_label != label + 2) begin
      fail($sformatf("early pulse at count %0d starts line frame %0d, the first FS frame after it is in %0d, expected %0d",
                     EARLY_MAP_COUNT, label, resume_label, label + 2));
    end else begin
      note($sformatf("early pulse at count %0d starts line frame %0d, FS frames resume in %0d", EARLY_MAP_COUNT,
                     label, resume_label));
    end
    for (int next = label + 1; next <= fs_last_label; next++) begin
      if (north_label[next & 15] != next || north_count[next & 15] == 0) begin
        fail($sformatf("map %0d not copied north during sys frame %0d", next, next - 1));
      end
    end
    if (sdus_received == received) begin
      fail("no SDU delivered after the early pulse");
    end
    map_traffic_stop();
  endtask

  // Thirteen late pulses in a row at count 6,000 hold one line frame for
  // about five frame periods, in which the sys frame timer wraps once. The
  // reports change every frame, so that an FS frame carrying a map built
  // under another start than the one copied north for it shows.
  localparam int LATE_RUN_PULSES = 13;
  localparam int LATE_RUN_COUNT = 6000;

  bit changing_reports = 0;

  task automatic report_changer();
    int last_frame;
    last_frame = -1;
    forever begin
      sys_edge();
      if (changing_reports && sys_starts != last_frame && start_cycle > 6500) begin
        last_frame = sys_starts;
        for (int i = 0; i < 16; i++) begin
          report_push(i, 64 + (37 * i + 211 * sys_starts) % 1500);
        end
      end
    end
  endtask

  task automatic test_m_late_run();
    int label;
    int first;
    run_limit_ns = 2200000.0;
    small_config(4, 1'b1);
    fork
      report_changer();
    join_none
    start_own_traffic(16);
    report_refresh = 1'b0;
    changing_reports = 1'b1;
    wait_stream(2);
    first = fs_frames;

    wait_line_starts(1);
    label = line_index;
    for (int k = 0; k < LATE_RUN_PULSES; k++) begin
      phy_pulse_cycle = LATE_RUN_COUNT;
      while (phy_pulse_cycle >= 0) begin
        line_edge();
      end
    end
    if (line_index != label) begin
      fail($sformatf("line frame %0d ended during the late pulses", label));
    end

    // After its one wrap the timer keeps its number up to the line start
    while (line_count < 2000) begin
      line_edge();
    end
    check_status_value("end of the late pulses");
    wait_line_starts(1);
    check_status_number("line frame after the late pulses");
    wait_stream(4);
    if (fs_last_label < label + 4) begin
      fail($sformatf("FS frames up to %0d after the late pulses in line frame %0d", fs_last_label, label));
    end
    changing_reports = 1'b0;
    stop_own_traffic();
  endtask
