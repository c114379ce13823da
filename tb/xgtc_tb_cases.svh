// Bring-up, table loading, the model's cases and the bench's own grant model

  // Expected results of a case in tests/cases
  string       case_name;
  logic [31:0] case_config [14];
  logic [63:0] case_desc [512];
  logic [63:0] case_cred [512];
  logic [63:0] case_fixed [512];
  logic [47:0] case_reports [1024];
  logic [63:0] case_frames [8];
  logic [79:0] case_map [2048];
  logic [63:0] case_cred_out [4096];
  logic [31:0] case_ploam [24];
  logic [47:0] case_sdu_list [512];
  logic [31:0] case_frame_words [5 * FS_WORDS32];
  logic [63:0] cred_shadow [512];
  int          case_first_label = -1000;
  int          case_first_number = 0;
  int          case_maps = 0;
  int          case_maps_checked = 0;
  bit          case_frame_mode = 0;
  int          case_frames_checked = 0;
  int          number_offset = 0;

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name};
    case_name = name;
    $readmemh({directory, "/config.hex"}, case_config);
    $readmemh({directory, "/desc.hex"}, case_desc);
    $readmemh({directory, "/cred.hex"}, case_cred);
    $readmemh({directory, "/fixed.hex"}, case_fixed);
    $readmemh({directory, "/frames.hex"}, case_frames);
    $readmemh({directory, "/cred_out.hex"}, case_cred_out);
    if (case_config[8] > 0) begin
      $readmemh({directory, "/reports.hex"}, case_reports);
    end
    if (case_config[12] > 0) begin
      $readmemh({directory, "/map.hex"}, case_map);
    end
    case_frame_mode = case_config[11] != 0;
    if (case_frame_mode) begin
      $readmemh({directory, "/ploam.hex"}, case_ploam);
      $readmemh({directory, "/sdu_list.hex"}, case_sdu_list);
      $readmemh({directory, "/frame.hex"}, case_frame_words);
    end
    if (int'(case_config[0]) != ALLOC_IDS) begin
      fail($sformatf("case %s assumes ALLOC_IDS %0d, the design has %0d", name, case_config[0], ALLOC_IDS));
    end
    for (int i = 0; i < 512; i++) begin
      desc_shadow[i] = case_desc[i];
      cred_shadow[i] = case_cred[i];
      fixed_shadow[i] = case_fixed[i];
      report_value[i] = int'(case_cred[i][63:40]);
    end
    frame_words_value = int'(case_config[1]);
    guard_words_value = int'(case_config[2]);
    min_burst_value = int'(case_config[3]);
    fixed_cycle_value = int'(case_config[4]);
    case_first_number = int'(case_config[6]);
    case_maps = int'(case_config[7]);
    compute_groups();
  endtask

  // The bench's HEC against the model's vectors
  task automatic check_hec_vectors();
    logic [63:0] vectors [64];
    $readmemh("tests/cases/hec13.hex", vectors);
    for (int k = 0; k < 64; k++) begin
      if (!hec_ok(vectors[k])) begin
        fail($sformatf("HEC vector %0d: %016h, the bench computes %04h", k, vectors[k], hec13(vectors[k][63:13])));
      end
    end
  endtask

  // Reset, the first register checks and the frame rhythm
  task automatic bring_up(input bit fast_frames);
    logic [31:0] value;
    phy_fast_limit = fast_frames ? 32'h3FFF_FFFF : 0;
    initial_reset();
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %08h", value));
    end
    reg_read(REG_CTRL, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("CTRL reads %08h after reset", value));
    end
    reg_read(REG_STATUS, value);
    if (value[16] != 1'b0) begin
      fail("STATUS gives fixed half 1 after reset");
    end
  endtask

  // The MIN_BURST write offers its data four cycles before its address, so
  // the slave holds the data of one write while the address of the last one
  // is still registered. Every register must read what was written to it.
  task automatic write_registers();
    logic [31:0] value;
    reg_write(REG_FRAME_WORDS, frame_words_value);
    reg_write(REG_GUARD_WORDS, guard_words_value);
    axi_data_lead = 4;
    reg_write(REG_MIN_BURST, min_burst_value);
    axi_data_lead = 0;
    reg_write(REG_FIXED_CTRL, fixed_cycle_value);

    // Read back
    reg_read(REG_FRAME_WORDS, value);
    if (value[15:0] != 16'(frame_words_value)) begin
      fail($sformatf("FRAME_WORDS reads %0d, written %0d", value[15:0], frame_words_value));
    end
    reg_read(REG_GUARD_WORDS, value);
    if (value[7:0] != 8'(guard_words_value)) begin
      fail($sformatf("GUARD_WORDS reads %0d, written %0d", value[7:0], guard_words_value));
    end
    reg_read(REG_MIN_BURST, value);
    if (value[15:0] != 16'(min_burst_value)) begin
      fail($sformatf("MIN_BURST reads %0d, written %0d", value[15:0], min_burst_value));
    end
    reg_read(REG_FIXED_CTRL, value);
    if (value[3:0] != 4'(fixed_cycle_value)) begin
      fail($sformatf("FIXED_CTRL reads %0d, written %0d", value[3:0], fixed_cycle_value));
    end
  endtask

  // Memories start unknown after power-up, so every word that decides a
  // grant is written: every descriptor's enable, the credit words of the
  // enabled ones and every valid bit of the active fixed half.
  // Runs with pass-span cases set clear_credits to write the whole credit
  // table, as software does after power-up. A random unused word is not
  // clean and holds the pass 2 span at the top, which hides a short span.
  bit clear_credits = 0;

  task automatic write_tables(input bit both_halves);
    realtime begun;
    begun = $realtime;
    for (int i = 0; i < 512; i++) begin
      table_write_word(TABLE_DESC + 16'(8 * i), desc_shadow[i][63:32]);
      if (desc_shadow[i][63] || desc_shadow[i][31:0] != 0) begin
        table_write_word(TABLE_DESC + 16'(8 * i + 4), desc_shadow[i][31:0]);
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (clear_credits || desc_shadow[i][63] || cred_shadow[i] != 0) begin
        table_write(TABLE_CRED, i, cred_shadow[i]);
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < FIXED_ENTRIES; j++) begin
        if (h == active_half || both_halves || fixed_shadow[h * FIXED_ENTRIES + j] != 0) begin
          table_write_word(TABLE_FIXED + 16'(8 * (h * FIXED_ENTRIES + j)), fixed_shadow[h * FIXED_ENTRIES + j][63:32]);
        end
        if (fixed_shadow[h * FIXED_ENTRIES + j][31:0] != 0) begin
          table_write_word(TABLE_FIXED + 16'(8 * (h * FIXED_ENTRIES + j) + 4),
                           fixed_shadow[h * FIXED_ENTRIES + j][31:0]);
        end
      end
    end
    note($sformatf("tables written in %0.1f us", ($realtime - begun) / 1000.0));
  endtask

  // CTRL is a cfg register that the framer reads directly, so the enable
  // takes effect during the write, and tm_valid is watched over the write.
  task automatic set_control(input bit dba, input bit framer);
    bit rising;
    bit falling;
    rising = framer && !control_framer;
    falling = !framer && control_framer;
    if (rising) begin
      enable_with_valid = tm_valid;
      enable_watch = 1'b1;
    end
    reg_write(REG_CTRL, {30'd0, framer, dba});
    enable_watch = 1'b0;
    control_dba = dba;
    control_framer = framer;
    framer_enabled = framer;
    if (rising) begin
      framer_enable_written();
    end
    if (falling) begin
      framer_disable_written();
    end
  endtask

  // The bench numbers frames from its own count, the design from its
  // frame number. STATUS is read well inside a frame to relate the two.
  task automatic align_numbers();
    logic [31:0] value;
    while (sys_cycle < 100 || sys_cycle > 5000) begin
      sys_edge();
    end
    reg_read(REG_STATUS, value);
    number_offset = int'(value[15:0]) - sys_index;
    if (number_offset != 0) begin
      fail($sformatf("STATUS gives frame number %0d after %0d line frame starts", value[15:0], sys_index));
    end
  endtask

  // Map cases: the passes of the frame before map M must be the first that
  // run. Map numbers only matter modulo the longest poll period (and the
  // parity of the owner tags), so the bench takes the first number of that
  // class that it can still reach, with short frames until then.
  task automatic case_prepare_maps();
    int period;
    int first;
    period = 2;
    for (int i = 0; i < 512; i++) begin
      if (desc_shadow[i][63] && (1 << int'(desc_shadow[i][7:5])) > period) begin
        period = 1 << int'(desc_shadow[i][7:5]);
      end
    end
    align_numbers();
    first = case_first_number;
    while (first - number_offset < sys_index + 3 || first < 4) begin
      first += period;
    end
    case_first_label = first - number_offset;
    phy_fast_limit = case_first_label - 2;
    note($sformatf("case %s: map %0d (model %0d) is built in bench frame %0d", case_name, first,
                   case_first_number, case_first_label - 1));
  endtask

  task automatic case_send_reports(input int slot);
    for (int r = 0; r < int'(case_config[8]); r++) begin
      if (int'(case_reports[r][47:40]) == slot) begin
        report_push(int'(case_reports[r][32:24]), int'(case_reports[r][23:0]));
      end
    end
    reports_drain();
  endtask

  // Credit words after the passes, for the indices that the case reports
  task automatic case_check_credits(input int ordinal);
    logic [63:0] value;
    logic [63:0] expected;
    int          checked;
    checked = 0;
    for (int i = 0; i < 512 && checked < 24; i++) begin
      if (desc_shadow[i][63] && (i < 16 || i % 37 == 0 || report_value[i] != 0)) begin
        table_read(TABLE_CRED, i, value);
        expected = case_cred_out[ordinal * 512 + i];
        if (value != expected) begin
          fail($sformatf("map %0d: credit word %0d reads %016h, the model gives %016h", case_first_number + ordinal,
                         i, value, expected));
        end
        checked++;
      end
    end
  endtask

  task automatic run_map_case(input string name, input bit with_sdus);
    load_case(name);
    bring_up(1'b1);
    write_registers();
    write_tables(1'b0);
    case_prepare_maps();

    // Enable inside the frame before the first pass
    wait_sys_frame(case_first_label - 2, 200);
    if (sys_index != case_first_label - 2) begin
      fail("bench too slow to enable the passes in time");
    end
    case_send_reports(0);
    set_control(1'b1, 1'b1);
    if (sys_index != case_first_label - 2) begin
      fail("dba_enable set too late");
    end

    for (int s = 0; s < case_maps; s++) begin
      wait_sys_frame(case_first_label + s - 1, MAP_DEADLINE + SYNC_ALLOWANCE + 20);
      case_check_credits(s);
      if (s + 1 < case_maps) begin
        case_send_reports(s + 1);
      end
      if (sys_index != case_first_label + s - 1) begin
        fail($sformatf("reports of slot %0d missed their frame", s + 1));
      end
    end

    // The FS frame that carries the first map of the case
    while (fs_last_label < case_first_label && line_index <= case_first_label + 1) begin
      sys_edge();
    end
    if (fs_last_label < case_first_label) begin
      fail($sformatf("no FS frame carries map %0d", case_first_number));
    end
  endtask

  function automatic void case_map_check(input int slot);
    int          ordinal;
    int          first_line;
    int          count;
    logic [79:0] line;
    if (case_first_label < 0 || case_frame_mode) begin
      return;
    end
    ordinal = north_label[slot] - case_first_label;
    if (ordinal < 0 || ordinal >= case_maps) begin
      return;
    end
    first_line = int'(case_frames[ordinal][31:16]);
    count = int'(case_frames[ordinal][15:0]);
    case_maps_checked++;
    if (north_count[slot] != count) begin
      fail($sformatf("map %0d has %0d entries, the model gives %0d", case_first_number + ordinal,
                     north_count[slot], count));
    end
    for (int k = 0; k < count && k < north_count[slot]; k++) begin
      line = case_map[first_line + k];
      if (north_data[slot][k] != line[63:0] || north_index[slot][k] != int'(line[72:64])) begin
        fail($sformatf("map %0d entry %0d: index %0d %016h, the model gives index %0d %016h",
                       case_first_number + ordinal, k, north_index[slot][k], north_data[slot][k],
                       line[72:64], line[63:0]));
      end
    end
  endfunction

  // Frame cases: the first FS frame after framer_enable is frame 0 of the case
  task automatic run_frame_case(input string name);
    logic [383:0] message;
    int           start_label;
    load_case(name);
    bring_up(1'b0);
    write_registers();
    write_tables(1'b0);
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 12; w++) begin
        message[383 - 32 * w -: 32] = case_ploam[12 * b + w];
      end
      ploam_load(b, message);
    end
    ploam_send(2'(case_frames[0][39:32]));
    set_control(1'b1, 1'b0);
    wait_line_starts(1);

    // Stage SDUs until tm_ready falls, then start the framer
    for (int k = 0; k < int'(case_config[9]); k++) begin
      sdu_push(int'(case_sdu_list[k][28:16]), int'(case_sdu_list[k][15:0]), int'(case_sdu_list[k][47:40]));
    end
    sys_cycles(20);
    while (sdu_plan.size() > 0 && tm_ready) begin
      sys_edge();
    end
    sys_cycles(16);
    for (int k = 0; k < 2; k++) begin
      if (ploam_armed[k]) begin
        ploam_armed_label[k] = line_index + 1;
      end
    end
    set_control(1'b1, 1'b1);
    start_label = line_index;
    while (case_frames_checked < case_maps && line_index < start_label + case_maps + 3) begin
      sys_edge();
    end
    if (case_frames_checked < case_maps) begin
      fail($sformatf("case %s: %0d of %0d FS frames seen", name, case_frames_checked, case_maps));
    end
  endtask

  function automatic void case_frame_check();
    int ordinal;
    int mismatches;
    int base;
    if (!case_frame_mode || fs_first_label_after_enable < 0) begin
      return;
    end
    ordinal = fs_label - fs_first_label_after_enable;
    if (ordinal < 0 || ordinal >= case_maps) begin
      return;
    end
    mismatches = 0;
    base = ordinal * FS_WORDS32;
    for (int w = 0; w < FS_WORDS32; w++) begin
      if (fs_word32(4 * w) != case_frame_words[base + w]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("case %s FS frame %0d: byte %0d reads %08h, the model gives %08h", case_name, ordinal,
                         4 * w, fs_word32(4 * w), case_frame_words[base + w]));
        end
      end
    end
    if (mismatches > 3) begin
      fail($sformatf("case %s FS frame %0d: %0d words differ in all", case_name, ordinal, mismatches));
    end
    case_frames_checked++;
  endfunction

  // Grants for the bench's own configurations. Only two kinds of report
  // are used there: 0, and one so large that the estimate saturates
  // whatever the history holds. Other indices are left unchecked.
  localparam int ESTIMATE_MAX = 16383;
  localparam int REPORT_LARGE = 24'h40_0000;

  int report_at_start [512];

  // After a sys reset released early in a line frame the frame timer starts
  // that frame a few cycles later, where the bench sees no frame start. The
  // reports queued over the reset are all taken well before its pass 2.
  localparam int RELEASE_REPORTS_EDGE = 400;

  always @(negedge sys_clk) begin
    if (sys_cycle == 0 || sys_release_edges == RELEASE_REPORTS_EDGE) begin
      report_at_start = report_value;
    end
  end

  function automatic void expected_grants(input int map_number, input int half, input int phase,
                                          output int grant [512], output bit known [512]);
    int          words_left;
    int          entries_left;
    int          cap3;
    int          cap4;
    int          estimate;
    int          take;
    int          service;
    logic [63:0] entry;
    words_left = frame_words_value;
    entries_left = MAP_ENTRIES;
    for (int j = 0; j < FIXED_ENTRIES; j++) begin
      entry = fixed_shadow[half * FIXED_ENTRIES + j];
      if (entry[63] && entry[55 + phase]) begin
        words_left -= int'(entry[38:23]) + guard_words_value;
        entries_left--;
      end
    end
    if (words_left < 0) begin
      words_left = 0;
    end
    for (int i = 0; i < 512; i++) begin
      grant[i] = 0;
      known[i] = !desc_shadow[i][63] || report_at_start[i] == 0 || report_at_start[i] >= REPORT_LARGE;
    end

    // Pass 2
    for (int i = 0; i < 512; i++) begin
      service = int'(desc_shadow[i][38:37]);
      estimate = report_at_start[i] >= REPORT_LARGE ? ESTIMATE_MAX : 0;
      if (desc_shadow[i][63] && (service == CLASS_ASSURED || service == CLASS_NON_ASSURED)) begin
        take = min3(estimate, int'(desc_shadow[i][36:24]), words_left);
        if (entries_left == 0) begin
          take = 0;
        end
        grant[i] = take;
        words_left -= take;
        entries_left -= take > 0 ? 1 : 0;
      end
    end

    // Pass 3
    cap3 = words_left;
    for (int i = 0; i < 512; i++) begin
      estimate = report_at_start[i] >= REPORT_LARGE ? ESTIMATE_MAX : 0;
      if (desc_shadow[i][63] && int'(desc_shadow[i][38:37]) == CLASS_NON_ASSURED) begin
        take = min3(estimate - grant[i], int'(desc_shadow[i][23:11]) - grant[i], words_left);
        take = min3(take, cap3 >> int'(desc_shadow[i][10:8]), take);
        if (take < 0 || (grant[i] == 0 && entries_left == 0)) begin
          take = 0;
        end
        entries_left -= grant[i] == 0 && take > 0 ? 1 : 0;
        grant[i] += take;
        words_left -= take;
      end
    end

    // Pass 4 and polling
    cap4 = words_left;
    for (int i = 0; i < 512; i++) begin
      service = int'(desc_shadow[i][38:37]);
      estimate = report_at_start[i] >= REPORT_LARGE ? ESTIMATE_MAX : 0;
      if (desc_shadow[i][63] && service == CLASS_BEST_EFFORT) begin
        take = min3(estimate - grant[i], int'(desc_shadow[i][23:11]) - grant[i], words_left);
        take = min3(take, cap4 >> int'(desc_shadow[i][10:8]), take);
        if (take < 0 || (grant[i] == 0 && entries_left == 0)) begin
          take = 0;
        end
        entries_left -= grant[i] == 0 && take > 0 ? 1 : 0;
        grant[i] += take;
        words_left -= take;
      end
      if (desc_shadow[i][63] && service != CLASS_FIXED && grant[i] == 0
          && (map_number + i) % (1 << int'(desc_shadow[i][7:5])) == 0 && entries_left > 0 && words_left > 0) begin
        grant[i] = 1;
        words_left--;
        entries_left--;
      end
    end
  endfunction

  function automatic int min3(input int a, input int b, input int c);
    int smallest;
    smallest = a < b ? a : b;
    return smallest < c ? smallest : c;
  endfunction

  // Every placed dynamic grant against the bench's grants
  bit exact_grants = 0;

  function automatic void check_grants(input int slot);
    int grant [512];
    bit known [512];
    bit placed [512];
    int index;
    if (window_half_seen >= 0) begin
      expected_grants(north_label[slot] + number_offset, window_half_seen, window_phase_seen, grant, known);
    end else begin
      expected_grants(north_label[slot] + number_offset, active_half, 0, grant, known);
    end
    for (int i = 0; i < 512; i++) begin
      placed[i] = 1'b0;
    end
    for (int k = 0; k < north_count[slot]; k++) begin
      if (north_data[slot][k][49]) begin
        index = north_index[slot][k];
        placed[index] = 1'b1;
        if (known[index] && int'(north_data[slot][k][31:16]) != grant[index]) begin
          fail($sformatf("map %0d: index %0d granted %0d words, expected %0d", north_label[slot], index,
                         north_data[slot][k][31:16], grant[index]));
        end
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (known[i] && grant[i] > 0 && !placed[i]) begin
        fail($sformatf("map %0d: index %0d expected %0d words, has none", north_label[slot], i, grant[i]));
      end
    end
  endfunction

  // Credit words and allocations of single indices
  function automatic logic [63:0] credit_word(input int report, input int grant, input int estimate,
                                              input logic [9:0] tag);
    return {24'(report), 16'(grant), 14'(estimate), tag};
  endfunction

  function automatic logic [9:0] owner_tag(input int parity, input int entry);
    return {1'b1, 1'(parity), 8'(entry)};
  endfunction

  function automatic int map_parity(input int label);
    return (label + number_offset) & 1;
  endfunction

  // Words of the dynamic allocation of an index in map label: 0 for none,
  // -1 when no map of that label was copied north
  function automatic int map_grant(input int label, input int index);
    int slot;
    slot = label & 15;
    if (north_label[slot] != label) begin
      return -1;
    end
    for (int k = 0; k < north_count[slot]; k++) begin
      if (north_data[slot][k][49] && north_index[slot][k] == index) begin
        return int'(north_data[slot][k][31:16]);
      end
    end
    return 0;
  endfunction

  function automatic void expect_grant(input int label, input int index, input int words);
    int placed;
    placed = map_grant(label, index);
    if (placed < 0) begin
      fail($sformatf("map %0d was not copied north, index %0d expected %0d words", label, index, words));
    end else if (placed != words) begin
      fail($sformatf("map %0d: index %0d has %0d words, expected %0d", label, index, placed, words));
    end
  endfunction

  function automatic bit window_in_map(input int label, input int start, input int size);
    int slot;
    slot = label & 15;
    if (north_label[slot] != label) begin
      return 1'b0;
    end
    for (int k = 0; k < north_count[slot]; k++) begin
      if (!north_data[slot][k][49] && int'(north_data[slot][k][47:32]) == start
          && int'(north_data[slot][k][31:16]) == size) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_credit(input string when, input int index, input logic [63:0] expected);
    logic [63:0] value;
    table_read(TABLE_CRED, index, value);
    if (value != expected) begin
      fail($sformatf("%s: credit word %0d holds R %0d g %0d E %0d tag %03h, expected R %0d g %0d E %0d tag %03h",
                     when, index, value[63:40], value[39:24], value[23:10], value[9:0], expected[63:40],
                     expected[39:24], expected[23:10], expected[9:0]));
    end
  endtask

  task automatic write_descriptor(input int index, input logic [63:0] word);
    table_write_word(TABLE_DESC + 16'(8 * index + 4), word[31:0]);
    table_write_word(TABLE_DESC + 16'(8 * index), word[63:32]);
    desc_shadow[index] = word;
    compute_groups();
  endtask

  task automatic write_fixed(input int address, input logic [63:0] word);
    table_write_word(TABLE_FIXED + 16'(8 * address + 4), word[31:0]);
    table_write_word(TABLE_FIXED + 16'(8 * address), word[63:32]);
    fixed_shadow[address] = word;
  endtask

  // Own configurations: ONUs of a few T-CONTs and their reports
  function automatic void clear_shadows();
    for (int i = 0; i < 512; i++) begin
      desc_shadow[i] = '0;
      cred_shadow[i] = '0;
      fixed_shadow[i] = '0;
      report_value[i] = 0;
      report_at_start[i] = 0;
      group_first[i] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      ploam_armed[b] = 1'b0;
      ploam_armed_label[b] = 0;
    end
  endfunction

  // Own traffic: SDUs of varied length, topped up while the load is on
  bit sdu_load = 0;
  int sdu_length_seed = 1;

  task automatic sdu_feeder();
    forever begin
      sys_edge();
      if (sdu_load && sdu_plan.size() < 8) begin
        sdu_length_seed = (sdu_length_seed * 1103515245 + 12345) & 32'h7FFF_FFFF;
        sdu_push_own(64 + (sdu_length_seed >> 8) % 1455);
      end
    end
  endtask

  task automatic wait_sdus_delivered(input int frames);
    int limit;
    limit = line_index + frames;
    while ((sdu_expected.size() > 0 || sdu_plan.size() > 0 || tm_valid) && line_index <= limit) begin
      sys_edge();
    end
    if (sdu_expected.size() > 0 || sdu_plan.size() > 0) begin
      fail($sformatf("%0d SDUs not delivered", sdu_expected.size() + sdu_plan.size()));
    end
  endtask
