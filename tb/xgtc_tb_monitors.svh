// Checkers on the ports: readiness in reset, the maps copied north, the FS frames

  // Frames on the sys side, numbered as the bench numbers the line frames
  int      sys_index = 0;
  int      sys_cycle = 0;
  int      sys_starts = 0;
  int      sys_edges = 0;
  int      line_events_seen = 0;

  always @(posedge sys_clk) begin
    sys_edges++;
  end

  // Checkers that take sys_cycle at the falling edge wait for sys_numbered,
  // because the order of blocks on one edge is free. The frame timer holds
  // its count at 0 in a sys or line reset, and it wraps only once without a
  // line start.
  event sys_numbered;
  bit   sys_wrapped = 0;

  always @(negedge sys_clk) begin
    sys_cycle++;
    if (line_events_seen != line_start_events) begin
      line_events_seen = line_start_events;

      // A start that brings the number already shown only restarts the count
      if (line_index != sys_index) begin
        sys_starts++;
      end
      sys_index = line_index;
      sys_cycle = 0;
      sys_wrapped = 1'b0;
    end else if (sys_cycle >= FRAME_CYCLES && !sys_wrapped) begin
      sys_index++;
      sys_cycle = 0;
      sys_starts++;
      sys_wrapped = 1'b1;
    end
    if (!sys_rst_n || !line_rst_n) begin
      sys_cycle = 0;
      sys_wrapped = 1'b0;
    end
    -> sys_numbered;
  end

  // Cycles since the last frame start, which a line start that only restarts
  // the count leaves running
  int start_cycle = 0;
  int starts_seen = 0;
  int index_seen = 0;

  always @(sys_numbered) begin
    start_cycle++;
    if (sys_starts != starts_seen) begin
      frame_map_check(index_seen, starts_seen);
      starts_seen = sys_starts;
      start_cycle = 0;
    end
    index_seen = sys_index;
    if (!sys_rst_n || !line_rst_n) begin
      start_cycle = 0;
    end
  end

  task automatic wait_sys_frame(input int index, input int cycle);
    while (sys_index < index || (sys_index == index && sys_cycle < cycle)) begin
      sys_edge();
    end
  endtask

  task automatic wait_line_starts(input int count);
    int target;
    target = line_start_events + count;
    while (line_start_events < target) begin
      sys_edge();
    end
  endtask

  // No transfer while the logic behind a port is in reset
  int report_stall = 0;
  int report_stall_max = 0;
  int sys_run_cycles = 0;

  always @(negedge sys_clk) begin
    if (!sys_rst_n && sys_edges > 2 && (tm_ready || usr_rpt_ready || usr_alloc_valid)) begin
      fail($sformatf("tm_ready %0d usr_rpt_ready %0d usr_alloc_valid %0d during the sys reset", tm_ready,
                     usr_rpt_ready, usr_alloc_valid));
    end
    if (!cfg_rst_n && sys_edges > 2 && (axi_awready || axi_wready || axi_arready)) begin
      fail("an AXI ready is high during the cfg reset");
    end
    // The ready is also 0 while the tables branch is closed and no report is
    // offered, so only cycles with a report waiting count as a stall.
    sys_run_cycles = sys_rst_n ? sys_run_cycles + 1 : 0;
    if (sys_run_cycles > 4 && usr_rpt_valid && !usr_rpt_ready) begin
      report_stall++;
      if (report_stall > report_stall_max) begin
        report_stall_max = report_stall;
      end
      if (report_stall == REPORT_STALL_LIMIT + 1) begin
        fail($sformatf("usr_rpt_ready low for more than %0d cycles", REPORT_STALL_LIMIT));
      end
    end else begin
      report_stall = 0;
    end
  end

  always @(negedge line_clk) begin
    if (!line_rst_n && sys_edges > 2 && phy_valid) begin
      fail("phy_valid high during the line reset");
    end
  end

  // Readiness around each release, cycle by cycle. Edge k is the k-th clock
  // edge after the pin rose, and a cycle is named by the edge that opens it.
  // The report FIFO leaves reset with sys_rst_n_s on edge 2 and the staging
  // with sys_srst_n on edge 4, so a handshake can land on edge 3 and edge 5
  // at the earliest. Once every sys reset is released the report FIFO is
  // empty, so usr_rpt_ready must be 1 in the cycle after edge 4. The staging
  // takes its first edge out of reset on edge 5, so with tm_valid held
  // tm_ready must be 1 in the cycle after it. On the cfg side the readies
  // rise exactly in the cycle after edge 4, when cfg_srst_n is released.
  localparam int SYS_FIFO_RELEASE = 2;
  localparam int SYS_SYNC_RELEASE = 4;
  localparam int CFG_SYNC_RELEASE = 4;

  int sys_release_edges = 0;
  int cfg_release_edges = 0;
  int tm_valid_held = 0;
  int sys_releases_checked = 0;
  int cfg_releases_checked = 0;

  always @(posedge sys_clk) begin
    sys_release_edges = sys_rst_n ? sys_release_edges + 1 : 0;
  end

  always @(negedge sys_clk) begin
    tm_valid_held = tm_valid ? tm_valid_held + 1 : 0;
    if (sys_edges > 2 && sys_release_edges <= SYS_SYNC_RELEASE + 1) begin
      if (sys_release_edges < SYS_FIFO_RELEASE && usr_rpt_ready) begin
        fail($sformatf("usr_rpt_ready high in the cycle after edge %0d of the sys release", sys_release_edges));
      end
      if (sys_release_edges < SYS_SYNC_RELEASE && tm_ready) begin
        fail($sformatf("tm_ready high in the cycle after edge %0d of the sys release", sys_release_edges));
      end
      if (sys_release_edges == SYS_SYNC_RELEASE && !usr_rpt_ready) begin
        fail("usr_rpt_ready low in the first cycle after every sys reset is released");
      end
      if (sys_release_edges == SYS_SYNC_RELEASE + 1) begin
        if (tm_valid_held > SYS_SYNC_RELEASE && !tm_ready) begin
          fail("tm_ready low in the first cycle after the staging leaves reset, with tm_valid held");
        end
        sys_releases_checked++;
      end
    end
  end

  always @(posedge cfg_clk_out) begin
    cfg_release_edges = cfg_rst_n ? cfg_release_edges + 1 : 0;
    #(AXI_SAMPLE);
    if (sys_edges > 2 && cfg_release_edges <= CFG_SYNC_RELEASE) begin
      if (cfg_release_edges < CFG_SYNC_RELEASE && (axi_awready || axi_wready || axi_arready)) begin
        fail($sformatf("an AXI ready is high in the cycle after edge %0d of the cfg release", cfg_release_edges));
      end
      if (cfg_release_edges == CFG_SYNC_RELEASE) begin
        if (!(axi_awready && axi_wready && axi_arready)) begin
          fail($sformatf("AXI readies %b%b%b in the first cycle after the cfg release", axi_awready, axi_wready,
                         axi_arready));
        end
        cfg_releases_checked++;
      end
    end
  end

  // Wait of the first transfer after a cycle without valid, in sys cycles
  // from the cycle in which valid rose to the one with the handshake
  int report_rise_edge = -1;
  int report_rise_release = -1;
  int report_wait = -1;
  bit report_valid_before = 0;
  int tm_rise_edge = -1;
  int tm_rise_release = -1;
  int tm_wait = -1;
  bit tm_valid_before = 0;

  always @(negedge sys_clk) begin
    if (usr_rpt_valid && !report_valid_before) begin
      report_rise_edge = sys_edges;
      report_rise_release = sys_release_edges;
      report_wait = -1;
    end
    if (usr_rpt_valid && usr_rpt_ready && report_rise_edge >= 0) begin
      report_wait = sys_edges - report_rise_edge;
      report_rise_edge = -1;
    end
    report_valid_before = usr_rpt_valid;
    if (tm_valid && !tm_valid_before) begin
      tm_rise_edge = sys_edges;
      tm_rise_release = sys_release_edges;
      tm_wait = -1;
    end
    if (tm_valid && tm_ready && tm_rise_edge >= 0) begin
      tm_wait = sys_edges - tm_rise_edge;
      tm_rise_edge = -1;
    end
    tm_valid_before = tm_valid;
  end

  // A reset pin clears the readiness of its ports at once
  task automatic check_reset_asserted(input string domain);
    #0.1;
    if (domain == "sys" && (tm_ready || usr_rpt_ready || usr_alloc_valid)) begin
      fail("tm_ready, usr_rpt_ready or usr_alloc_valid still high just after sys_rst_n fell");
    end
    if (domain == "cfg" && (axi_awready || axi_wready || axi_arready)) begin
      fail("an AXI ready still high just after cfg_rst_n fell");
    end
    if (domain == "line" && phy_valid) begin
      fail("phy_valid still high just after line_rst_n fell");
    end
  endtask

  // Disturbances that may cut a frame or lose SDUs
  bit stream_disrupted = 0;
  bit reassembly_lost = 0;

  function automatic void mark_disruption();
    stream_disrupted = 1'b1;
    reassembly_lost = 1'b1;
  endfunction

  // Maps copied north, kept by label (the frame that carries them)
  logic [63:0] north_data [16][MAP_ENTRIES];
  int          north_index [16][MAP_ENTRIES];
  int          north_count [16];
  int          north_label [16];
  int          maps_received = 0;
  int          map_cycles_max = 0;

  logic [63:0] burst_data [MAP_ENTRIES];
  int          burst_index [MAP_ENTRIES];
  int          burst_count = 0;
  bit          burst_open = 0;
  int          burst_label = 0;
  int          burst_starts = 0;

  initial begin
    for (int s = 0; s < 16; s++) begin
      north_label[s] = -1000;
    end
  end

  always @(negedge sys_clk) begin
    if (usr_alloc_valid && sys_rst_n) begin
      if (usr_alloc_first) begin
        if (burst_open) begin
          fail("usr_alloc_first inside a map");
        end
        burst_open = 1'b1;
        burst_count = 0;
        burst_label = sys_index + 1;
        burst_starts = sys_starts;
      end else if (!burst_open) begin
        fail("usr_alloc_valid without usr_alloc_first");
      end
      if (burst_open) begin
        if (burst_count < MAP_ENTRIES) begin
          burst_data[burst_count] = usr_alloc_data;
          burst_index[burst_count] = int'(usr_alloc_index);
        end
        burst_count++;
        if (usr_alloc_last) begin
          burst_open = 1'b0;
          finish_burst();
        end
      end
    end
    if (!sys_rst_n) begin
      burst_open = 1'b0;
    end
  end

  // A run whose maps are never empty sets maps_required, and then every sys
  // frame must see its map complete
  bit maps_required = 0;
  int map_frame_starts = -1;

  function automatic void frame_map_check(input int index, input int starts);
    if (maps_required && sys_rst_n && map_frame_starts != starts) begin
      fail($sformatf("sys frame %0d ends without a map, map %0d not sent", index, index + 1));
    end
  endfunction

  function automatic void finish_burst();
    int slot;
    if (burst_count > MAP_ENTRIES) begin
      fail($sformatf("map %0d has %0d entries", burst_label, burst_count));
      return;
    end
    if (burst_starts != sys_starts) begin
      fail($sformatf("map %0d ends in the next frame", burst_label));
    end
    if (start_cycle > map_cycles_max) begin
      map_cycles_max = start_cycle;
    end
    if (start_cycle > MAP_DEADLINE + SYNC_ALLOWANCE) begin
      fail($sformatf("map %0d complete %0d cycles after the frame start", burst_label, start_cycle));
    end
    map_frame_starts = sys_starts;
    slot = burst_label & 15;
    north_label[slot] = burst_label;
    north_count[slot] = burst_count;
    for (int k = 0; k < burst_count; k++) begin
      north_data[slot][k] = burst_data[k];
      north_index[slot][k] = burst_index[k];
    end
    maps_received++;
    check_map(slot);
    case_map_check(slot);
    test_map_hook(slot);
  endfunction

  // Invariants of a map
  int window_half_seen = 0;
  int window_phase_seen = 0;

  // The bench does not count build phases, so a map may hold the windows of any phase
  function automatic int phase_count();
    if (fixed_cycle_value < 1) begin
      return 1;
    end
    return fixed_cycle_value > 8 ? 8 : fixed_cycle_value;
  endfunction

  function automatic bit windows_match(input int slot, input int half, input int phase);
    int          expected;
    int          found;
    int          present;
    logic [63:0] entry;
    logic [63:0] word;
    expected = 0;
    found = 0;
    present = 0;
    for (int j = 0; j < FIXED_ENTRIES; j++) begin
      entry = fixed_shadow[half * FIXED_ENTRIES + j];
      if (entry[63] && entry[55 + phase]) begin
        expected++;
        for (int k = 0; k < north_count[slot]; k++) begin
          word = north_data[slot][k];
          if (!word[49] && int'(word[47:32]) == int'(entry[54:39]) && int'(word[31:16]) == int'(entry[38:23])
              && int'(word[63:50]) == desc_alloc_id(int'(entry[22:14]))) begin
            found++;
            break;
          end
        end
      end
    end
    for (int k = 0; k < north_count[slot]; k++) begin
      if (!north_data[slot][k][49]) begin
        present++;
      end
    end
    return expected == found && present == expected;
  endfunction

  function automatic void check_map(input int slot);
    int          label;
    int          count;
    int          order [MAP_ENTRIES];
    int          start [MAP_ENTRIES];
    int          size [MAP_ENTRIES];
    bit          dynamic [MAP_ENTRIES];
    int          index [MAP_ENTRIES];
    int          swap;
    int          gap;
    logic [63:0] word;
    label = north_label[slot];
    count = north_count[slot];

    // Each entry
    for (int k = 0; k < count; k++) begin
      word = north_data[slot][k];
      order[k] = k;
      start[k] = int'(word[47:32]);
      size[k] = int'(word[31:16]);
      dynamic[k] = word[49];
      index[k] = north_index[slot][k];
      if (!hec_ok(word)) begin
        fail($sformatf("map %0d entry %0d: HEC error in %016h", label, k, word));
      end
      if (word[48] || word[15:13] != 3'b000) begin
        fail($sformatf("map %0d entry %0d: PLOAMu, FWI or profile set", label, k));
      end
      if (size[k] == 0 || start[k] + size[k] > frame_words_value) begin
        fail($sformatf("map %0d entry %0d: start %0d size %0d outside the frame", label, k, start[k], size[k]));
      end
      if (dynamic[k]) begin
        if (!desc_shadow[index[k]][63] || desc_shadow[index[k]][38:37] == 2'd0) begin
          fail($sformatf("map %0d entry %0d: index %0d has no dynamic service", label, k, index[k]));
        end
        if (int'(word[63:50]) != desc_alloc_id(index[k])) begin
          fail($sformatf("map %0d entry %0d: Alloc-ID 0x%0h, index %0d has 0x%0h", label, k, word[63:50],
                         index[k], desc_alloc_id(index[k])));
        end
      end
    end

    // Windows at their start times, in any phase of the fixed cycle
    window_half_seen = -1;
    for (int phase = 0; phase < phase_count() && window_half_seen < 0; phase++) begin
      if (windows_match(slot, active_half, phase)) begin
        window_half_seen = active_half;
        window_phase_seen = phase;
      end else if (window_either_half && windows_match(slot, 1 - active_half, phase)) begin
        window_half_seen = 1 - active_half;
        window_phase_seen = phase;
      end
    end
    if (window_half_seen < 0) begin
      fail($sformatf("map %0d: fixed windows differ from the active list", label));
    end

    // No overlap, guard words after every burst that a dynamic group takes part in
    for (int a = 1; a < count; a++) begin
      for (int b = a; b > 0 && start[order[b]] < start[order[b - 1]]; b--) begin
        swap = order[b];
        order[b] = order[b - 1];
        order[b - 1] = swap;
      end
    end
    for (int k = 1; k < count; k++) begin
      gap = start[order[k]] - (start[order[k - 1]] + size[order[k - 1]]);
      if (gap < 0) begin
        fail($sformatf("map %0d: entries at %0d and %0d overlap", label, start[order[k - 1]], start[order[k]]));
      end else if ((dynamic[order[k]] || dynamic[order[k - 1]]) && gap < guard_words_value
                   && !(gap == 0 && dynamic[order[k]] && dynamic[order[k - 1]]
                        && group_first[index[order[k]]] == group_first[index[order[k - 1]]])) begin
        fail($sformatf("map %0d: %0d words between the bursts at %0d and %0d", label, gap,
                       start[order[k - 1]], start[order[k]]));
      end
    end

    // An owner group follows the last active window that names it
    if (window_half_seen >= 0) begin
      check_owner_groups(slot, window_half_seen, window_phase_seen);
    end

    // Each group's dynamic allocations contiguous in index order
    for (int k = 0; k < count; k++) begin
      if (dynamic[order[k]]) begin
        for (int m = k + 1; m < count; m++) begin
          if (dynamic[order[m]] && group_first[index[order[m]]] == group_first[index[order[k]]]) begin
            if (m != k + 1 || start[order[m]] != start[order[k]] + size[order[k]]
                || index[order[m]] <= index[order[k]]) begin
              fail($sformatf("map %0d: group of index %0d not contiguous (indices %0d and %0d)", label,
                             group_first[index[order[k]]], index[order[k]], index[order[m]]));
            end
            break;
          end
        end
      end
    end
  endfunction

  bit window_either_half = 0;

  function automatic void check_owner_groups(input int slot, input int half, input int phase);
    int          owner_window [512];
    int          first;
    int          length;
    int          window_end;
    int          lowest;
    int          index;
    logic [63:0] entry;
    for (int i = 0; i < 512; i++) begin
      owner_window[i] = -1;
    end
    for (int j = 0; j < FIXED_ENTRIES; j++) begin
      entry = fixed_shadow[half * FIXED_ENTRIES + j];
      if (entry[63] && entry[55 + phase]) begin
        owner_window[int'(entry[13:5])] = j;
      end
    end
    for (int f = 0; f < 512; f++) begin
      if (owner_window[f] >= 0) begin
        entry = fixed_shadow[half * FIXED_ENTRIES + owner_window[f]];
        first = int'(entry[13:5]);
        length = int'(entry[4:0]) + 1;
        window_end = int'(entry[54:39]) + int'(entry[38:23]) + guard_words_value;
        lowest = -1;
        for (int k = 0; k < north_count[slot]; k++) begin
          index = north_index[slot][k];
          if (north_data[slot][k][49] && index >= first && index < first + length
              && (lowest < 0 || int'(north_data[slot][k][47:32]) < lowest)) begin
            lowest = int'(north_data[slot][k][47:32]);
          end
        end
        if (lowest >= 0 && lowest != window_end) begin
          fail($sformatf("map %0d: owner group of index %0d starts at %0d, its window ends at %0d", north_label[slot],
                         first, lowest, window_end));
        end
      end
    end
  endfunction

  // FS frames at the PHY port
  logic [63:0] fs_words [FS_WORDS];
  int          fs_count = 0;
  bit          fs_active = 0;
  int          fs_label = 0;
  int          fs_frames = 0;
  int          fs_last_label = -1000;
  int          fs_first_sof_edge = 0;
  int          resume_label = -1;
  realtime     fs_sof_time = 0;
  int          fs_last_edge = 0;
  int          fs_first_label_after_enable = -1;
  bit          framer_enabled = 0;
  int          frame_cycles_measured = 0;
  int          frame_cycles_label = -1;
  int          frame_idle_count = 0;
  int          frame_data_count = 0;
  int          rule_two_count = 0;
  int          rule_three_count = 0;

  // Words taken at the PHY port, counted over the FS frames by line frame
  function automatic int phy_stream_word();
    return fs_label * FS_WORDS + (fs_active ? fs_count : FS_WORDS);
  endfunction

  // A sys or line reset drops the frame in progress, so the next word at the
  // PHY port must open a frame
  bit sof_expected = 1;

  always @(posedge line_clk) begin
    if (!sys_rst_n || !line_rst_n) begin
      sof_expected = 1'b1;
    end
  end

  always @(negedge line_clk) begin
    if (phy_valid && phy_ready && line_rst_n) begin
      if (sof_expected && !phy_sof && sys_edges > 2) begin
        fail("a PHY word without phy_sof is the first after a reset");
      end
      sof_expected = 1'b0;
      take_word(phy_data, phy_sof);
    end
    if (!line_rst_n && fs_active) begin
      chain_cut();
      fs_active = 1'b0;
    end
  end

  // With real PHY timing an FS frame exactly fills the ready slots of its
  // line frame, so from its first word to its last every ready slot must
  // carry a word. A frame start or a reset ends the frame at the PHY.
  bit fill_open = 0;
  int fill_words = 0;
  int fill_label = 0;
  int fill_gaps = 0;
  int fill_starts_seen = 0;
  int fill_frames_checked = 0;
  int fill_gap_frames = 0;

  function automatic void fill_close();
    if (fill_open && fill_gaps > 0) begin
      note($sformatf("FS frame %0d: %0d ready slots without a word", fill_label, fill_gaps));
    end
    fill_open = 1'b0;
  endfunction

  always @(negedge line_clk) begin
    if (!line_rst_n || !sys_rst_n || line_start_events != fill_starts_seen) begin
      fill_close();
      fill_starts_seen = line_start_events;
    end
    if (!throughput_mode && line_rst_n && sys_rst_n && phy_ready) begin
      if (phy_valid && phy_sof) begin
        fill_close();
        fill_open = 1'b1;
        fill_words = 0;
        fill_label = line_index;
        fill_gaps = 0;
      end
      if (fill_open && !phy_valid) begin
        if (fill_gaps == 0) begin
          fill_gap_frames++;
          fail($sformatf("FS frame %0d: phy_valid low in a ready slot after %0d words", fill_label, fill_words));
        end
        fill_gaps++;
      end
      if (fill_open && phy_valid) begin
        fill_words++;
        if (fill_words == FS_WORDS) begin
          fill_frames_checked++;
          fill_close();
        end
      end
    end
  end

  function automatic void take_word(input logic [63:0] data, input logic sof);
    if (sof) begin
      if (fs_active && !stream_disrupted) begin
        fail($sformatf("FS frame %0d cut after %0d words", fs_label, fs_count));
      end
      if (fs_active) begin
        chain_cut();
      end
      if (!framer_enabled && line_index > framer_off_label && !stream_disrupted) begin
        fail($sformatf("FS frame %0d starts while the framer is disabled", line_index));
      end
      fs_active = 1'b1;
      fs_count = 0;
      fs_label = line_index;
      fs_first_sof_edge = sys_edges;
      fs_sof_time = $realtime;
      if (line_count > 40) begin
        fail($sformatf("FS frame %0d starts %0d line cycles after the frame start", fs_label, line_count));
      end
    end else if (!fs_active) begin
      if (!stream_disrupted) begin
        fail("a PHY word outside an FS frame");
      end
      return;
    end
    fs_words[fs_count] = data;
    fs_count++;
    if (fs_count == FS_WORDS) begin
      fs_active = 1'b0;
      fs_last_edge = sys_edges;
      parse_frame();
    end
  endfunction

  function automatic logic [7:0] fs_byte(input int offset);
    return fs_words[offset >> 3][63 - 8 * (offset & 7) -: 8];
  endfunction

  function automatic logic [31:0] fs_word32(input int offset);
    return {fs_byte(offset), fs_byte(offset + 1), fs_byte(offset + 2), fs_byte(offset + 3)};
  endfunction

  function automatic logic [63:0] fs_word64(input int offset);
    return {fs_word32(offset), fs_word32(offset + 4)};
  endfunction

  function automatic bit fs_ploam_matches(input int position, input logic [383:0] message);
    for (int b = 0; b < 48; b++) begin
      if (fs_byte(position + b) != message[383 - 8 * b -: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void parse_frame();
    logic [31:0] hlend;
    logic [31:0] bip;
    int          map_count;
    int          ploam_count;
    int          slot;
    int          position;
    int          buffer;
    logic [63:0] word;
    int          repeated;

    fs_frames++;
    if (fs_first_label_after_enable < 0) begin
      fs_first_label_after_enable = fs_label;
    end
    check_first_frame(fs_label);
    if (fs_last_label >= 0 && fs_label != fs_last_label + 1 && !stream_disrupted && !framer_gap) begin
      fail($sformatf("FS frame %0d follows FS frame %0d", fs_label, fs_last_label));
    end
    if (framer_enabled && fs_label > enable_label) begin
      framer_gap = 1'b0;
    end
    if (fs_label <= fs_last_label) begin
      fail($sformatf("two FS frames in line frame %0d", fs_label));
    end
    fs_last_label = fs_label;
    if (fs_first_sof_edge > 0) begin
      frame_cycles_measured = fs_last_edge - fs_first_sof_edge + 1;
      frame_cycles_label = fs_label;
    end

    // HLend
    hlend = fs_word32(0);
    map_count = int'(hlend[31:21]);
    ploam_count = int'(hlend[20:13]);
    if (hec13({32'd0, hlend[31:13]}) != hlend[12:0]) begin
      fail($sformatf("FS frame %0d: HLend HEC error in %08h", fs_label, hlend));
    end
    if (map_count > MAP_ENTRIES || ploam_count > 2) begin
      fail($sformatf("FS frame %0d: HLend gives %0d allocations and %0d PLOAMs", fs_label, map_count, ploam_count));
      return;
    end

    // BWmap against the map copied north for this frame
    slot = fs_label & 15;
    position = 4;
    if (north_label[slot] != fs_label) begin
      if (map_count != 0) begin
        fail($sformatf("FS frame %0d carries %0d allocations, none was copied north", fs_label, map_count));
      end
    end else if (north_count[slot] != map_count) begin
      fail($sformatf("FS frame %0d carries %0d allocations, %0d were copied north", fs_label, map_count,
                     north_count[slot]));
    end
    for (int k = 0; k < map_count; k++) begin
      word = fs_word64(position);
      if (!hec_ok(word)) begin
        fail($sformatf("FS frame %0d allocation %0d: HEC error", fs_label, k));
      end
      if (north_label[slot] == fs_label && k < north_count[slot] && word != north_data[slot][k]) begin
        fail($sformatf("FS frame %0d allocation %0d is %016h, north got %016h", fs_label, k, word,
                       north_data[slot][k]));
      end
      position += 8;
    end

    // PLOAMs in buffer order
    buffer = 0;
    for (int m = 0; m < ploam_count; m++) begin
      while (buffer < 2 && !ploam_armed[buffer]) begin
        buffer++;
      end
      if (buffer == 2) begin
        repeated = -1;
        for (int b = 0; b < 2; b++) begin
          if (repeated < 0 && ploam_sent_label[b] >= 0 && fs_ploam_matches(position, ploam_message[b])) begin
            repeated = b;
          end
        end
        if (repeated >= 0) begin
          fail($sformatf("FS frame %0d: PLOAM %0d repeats the message of buffer %0d, sent in FS frame %0d", fs_label,
                         m, repeated, ploam_sent_label[repeated]));
        end else begin
          fail($sformatf("FS frame %0d: PLOAM %0d sent with no buffer valid", fs_label, m));
        end
      end else begin
        if (!fs_ploam_matches(position, ploam_message[buffer])) begin
          fail($sformatf("FS frame %0d: PLOAM %0d differs from buffer %0d", fs_label, m, buffer));
        end
        ploam_armed[buffer] = 1'b0;
        ploam_sent_label[buffer] = fs_label;
        ploams_sent++;
        buffer++;
      end
      position += 48;
    end
    for (int b = 0; b < 2; b++) begin
      if (ploam_armed[b] && fs_label > ploam_armed_label[b] + 2) begin
        fail($sformatf("PLOAM buffer %0d not sent by FS frame %0d", b, fs_label));
        ploam_armed[b] = 1'b0;
      end
    end

    // Payload
    parse_payload(position);

    // BIP-32 over every word before the trailer
    bip = '0;
    for (int w = 0; w < FS_WORDS32 - 1; w++) begin
      bip ^= fs_word32(4 * w);
    end
    if (bip != fs_word32(PAYLOAD_END)) begin
      fail($sformatf("FS frame %0d: BIP-32 %08h, computed %08h", fs_label, fs_word32(PAYLOAD_END), bip));
    end

    if (resume_label < 0 && fs_sof_time > disruption_release && disruption_release > 0) begin
      resume_label = fs_label;
    end
    case_frame_check();
    if (stream_disrupted && fs_sof_time > disruption_release) begin
      stream_disrupted = 1'b0;
    end
  endfunction

  // SDU reassembly and the packer's closing rules
  int head_offset = 0;
  int sdus_skipped = 0;
  int payload_first = 0;
  bit xgem_after_idle = 0;

  function automatic bit sdu_bytes_match(input int queue_position, input int sdu_offset, input int frame_offset,
                                         input int count);
    for (int k = 0; k < count; k++) begin
      if (fs_byte(frame_offset + k) != sdu_byte(sdu_expected[queue_position].seed, sdu_offset + k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void parse_payload(input int payload_start);
    int          position;
    int          left;
    int          pli;
    int          port;
    int          size;
    bit          last;
    bit          expect_idle8;
    logic [63:0] header;
    position = payload_start;
    payload_first = payload_start;
    xgem_after_idle = 1'b0;
    expect_idle8 = 1'b0;
    frame_idle_count = 0;
    frame_data_count = 0;
    while (position < PAYLOAD_END) begin
      left = PAYLOAD_END - position;
      if (left < 8) begin
        fail($sformatf("FS frame %0d: %0d bytes left at the payload end", fs_label, left));
        return;
      end
      header = fs_word64(position);
      pli = int'(header[63:50]);
      port = int'(header[47:32]);
      last = header[13];
      size = 8 + (pli + 3) / 4 * 4;
      if (!hec_ok(header)) begin
        fail($sformatf("FS frame %0d: XGEM HEC error at byte %0d (%016h)", fs_label, position, header));
        reassembly_lost = 1'b1;
        return;
      end
      if (size > left) begin
        fail($sformatf("FS frame %0d: XGEM frame at byte %0d crosses the trailer", fs_label, position));
        return;
      end
      if (header[49:48] != 2'b00 || header[31:14] != '0) begin
        fail($sformatf("FS frame %0d: XGEM key index or options set at byte %0d", fs_label, position));
      end
      for (int k = pli; k < size - 8; k++) begin
        if (fs_byte(position + 8 + k) != 8'h00) begin
          fail($sformatf("FS frame %0d: pad byte not zero at byte %0d", fs_label, position + 8 + k));
          break;
        end
      end
      if (port == 16'hFFFF) begin
        frame_idle_count++;
        if (!last) begin
          fail($sformatf("FS frame %0d: idle XGEM frame without LF at byte %0d", fs_label, position));
        end
        if (!(pli == 0 || (pli == 4 && left == 12) || (pli == left - 8 && left <= 16))) begin
          fail($sformatf("FS frame %0d: idle XGEM frame of %0d bytes with %0d left", fs_label, size, left));
        end
        if (expect_idle8 && pli != 0) begin
          fail($sformatf("FS frame %0d: a fragment of rule 3 is not followed by an 8-byte idle frame", fs_label));
        end
        for (int k = 0; k < pli; k++) begin
          if (fs_byte(position + 8 + k) != 8'h00) begin
            fail($sformatf("FS frame %0d: idle payload not zero at byte %0d", fs_label, position + 8 + k));
            break;
          end
        end
        expect_idle8 = 1'b0;
      end else begin
        if (expect_idle8) begin
          fail($sformatf("FS frame %0d: a fragment of rule 3 is not followed by an 8-byte idle frame", fs_label));
        end
        frame_data_count++;
        expect_idle8 = take_sdu_data(position, pli, port, last, left);
      end
      xgem_after_idle = port == 16'hFFFF;
      position += size;
      if (PAYLOAD_END - position == 4) begin
        fail($sformatf("FS frame %0d: the packer leaves 4 bytes", fs_label));
      end
    end
  endfunction

  // A frame cut at the PHY ends the fragment chain of the head SDU, unless the
  // words sent before the cut hold its continuation whole. Otherwise the SDU is
  // lost, and a later XGEM frame with the rest of it has nothing to continue.
  int sdus_cut = 0;
  int chains_ended_in_cut = 0;

  function automatic void chain_cut();
    logic [31:0] hlend;
    logic [63:0] header;
    int          position;
    int          pli;
    int          remaining;
    if (head_offset == 0 || sdu_expected.size() == 0) begin
      return;
    end
    remaining = sdu_expected[0].length - head_offset;
    hlend = fs_word32(0);
    position = 4 + 8 * int'(hlend[31:21]) + 48 * int'(hlend[20:13]);
    if (fs_count > 0 && hec13({32'd0, hlend[31:13]}) == hlend[12:0] && 8 * fs_count >= position + 8) begin
      header = fs_word64(position);
      pli = int'(header[63:50]);
      if (hec_ok(header) && header[13] && pli == remaining && 8 * fs_count >= position + 8 + pli
          && int'(header[47:32]) == sdu_expected[0].port && sdu_bytes_match(0, head_offset, position + 8, pli)) begin
        void'(sdu_expected.pop_front());
        head_offset = 0;
        sdus_received++;
        chains_ended_in_cut++;
        return;
      end
    end
    void'(sdu_expected.pop_front());
    head_offset = 0;
    sdus_cut++;
  endfunction

  // Returns 1 after a fragment of rule 3, which an 8-byte idle frame must follow
  function automatic bit take_sdu_data(input int position, input int pli, input int port, input bit last,
                                       input int left);
    int remaining;
    int need;
    int match;
    int lost;
    int first_lost;
    if (reassembly_lost) begin
      match = -1;
      if (sdu_expected.size() > 0 && head_offset > 0 && port == sdu_expected[0].port
          && pli <= sdu_expected[0].length - head_offset
          && sdu_bytes_match(0, head_offset, position + 8, pli < 16 ? pli : 16)) begin
        match = 0;
      end else begin
        for (int j = 0; j < sdu_expected.size(); j++) begin
          if (port == sdu_expected[j].port && pli <= sdu_expected[j].length
              && (!last || pli == sdu_expected[j].length)
              && sdu_bytes_match(j, 0, position + 8, pli < 16 ? pli : 16)) begin
            match = j;
            head_offset = 0;
            break;
          end
        end
      end
      if (match < 0) begin
        sdus_skipped++;
        fail($sformatf("FS frame %0d: XGEM frame at byte %0d (port 0x%04h, %0d bytes, LF %0d) neither starts an SDU nor continues one whose start the PHY sent",
                       fs_label, position, port, pli, last));
        return 1'b0;
      end
      lost = 0;
      first_lost = -1;
      for (int j = 0; j < match; j++) begin
        if (sdu_expected[0].accepted > disruption_release) begin
          lost++;
          if (first_lost < 0) begin
            first_lost = sdu_expected[0].id;
          end
        end
        void'(sdu_expected.pop_front());
      end
      if (lost > 0) begin
        fail($sformatf("%0d SDUs from SDU %0d on, accepted after the reset, are lost", lost, first_lost));
      end
      reassembly_lost = 1'b0;
    end

    if (sdu_expected.size() == 0) begin
      fail($sformatf("FS frame %0d: XGEM frame for port 0x%04h with no SDU outstanding", fs_label, port));
      reassembly_lost = 1'b1;
      return 1'b0;
    end
    remaining = sdu_expected[0].length - head_offset;
    need = 8 + (remaining + 3) / 4 * 4;
    if (port != sdu_expected[0].port || !sdu_bytes_match(0, head_offset, position + 8, pli)
        || pli > remaining) begin
      fail($sformatf("FS frame %0d: XGEM frame at byte %0d (port 0x%04h, %0d bytes) is not SDU %0d (port 0x%04h, %0d of %0d bytes left)",
                     fs_label, position, port, pli, sdu_expected[0].id, sdu_expected[0].port, remaining,
                     sdu_expected[0].length));
      reassembly_lost = 1'b1;
      return 1'b0;
    end
    if (head_offset == 0) begin
      sdu_start_hook(position);
    end

    if (last) begin
      if (pli != remaining) begin
        fail($sformatf("FS frame %0d: SDU %0d ends after %0d of %0d bytes", fs_label, sdu_expected[0].id, pli,
                       remaining));
      end
      if (!(need <= left - 8 || need == left)) begin
        fail($sformatf("FS frame %0d: SDU %0d sent whole with %0d bytes left, needs %0d", fs_label,
                       sdu_expected[0].id, left, need));
      end
      void'(sdu_expected.pop_front());
      head_offset = 0;
      sdus_received++;
      return 1'b0;
    end

    head_offset += pli;
    if (need > left && left >= 12) begin
      if (pli != left - 8) begin
        fail($sformatf("FS frame %0d: fragment of %0d bytes with %0d left (rule 2 gives %0d)", fs_label, pli,
                       left, left - 8));
      end
      rule_two_count++;
      return 1'b0;
    end
    if (need == left - 4 && left >= 20) begin
      if (pli != left - 16) begin
        fail($sformatf("FS frame %0d: fragment of %0d bytes with %0d left (rule 3 gives %0d)", fs_label, pli,
                       left, left - 16));
      end
      rule_three_count++;
      return 1'b1;
    end
    fail($sformatf("FS frame %0d: fragment of %0d bytes with %0d left, where no rule cuts SDU %0d", fs_label,
                   pli, left, sdu_expected[0].id));
    return 1'b0;
  endfunction

  // Wake-up of tm_ready
  // After a cycle without tm_valid the ready rises two cycles after the edge
  // that first samples tm_valid, so it is 1 from the third cycle after the one
  // in which tm_valid rose. We judge this only while the staging holds no SDU
  // and the framer and DBA are off. Any other request that holds sys_clk_frm
  // open lets the ready rise a cycle sooner.
  localparam int WAKE_IDLE = 8;
  localparam int WAKE_DELAY = 3;

  bit control_dba = 0;
  bit control_framer = 0;
  int tm_idle_cycles = 0;
  int wake_cycle = -1;
  bit wake_judged = 0;
  int wakes_checked = 0;

  always @(negedge sys_clk) begin
    if (!sys_rst_n || sys_release_edges < 16) begin
      wake_cycle = -1;
      tm_idle_cycles = 0;
    end else begin
      if (wake_cycle >= 0) begin
        wake_cycle++;
        if (wake_judged && wake_cycle < WAKE_DELAY && tm_ready) begin
          fail($sformatf("tm_ready high %0d cycles after tm_valid rose from idle", wake_cycle));
        end
        if (wake_judged && wake_cycle == WAKE_DELAY) begin
          if (!tm_ready) begin
            fail($sformatf("tm_ready low %0d cycles after tm_valid rose from idle", WAKE_DELAY));
          end
          wakes_checked++;
        end
        if (wake_cycle >= WAKE_DELAY) begin
          wake_cycle = -1;
        end
      end
      if (tm_valid && tm_idle_cycles >= WAKE_IDLE) begin
        wake_cycle = 0;
        wake_judged = !control_framer && !control_dba && sdu_expected.size() == 0;
        if (wake_judged && tm_ready) begin
          fail("tm_ready high in the cycle in which tm_valid rose from idle");
        end
      end
      tm_idle_cycles = tm_valid ? 0 : tm_idle_cycles + 1;
    end
  end

  // First FS frame after framer_enable rises
  // The framer waits for the frame start N that follows the enable and builds
  // frame N+1 first, so line frame N goes without an FS frame. This holds for
  // the first enable and for every enable after a disable. A frame still under
  // way at the enable carries a label no later than the enable's and is not
  // counted. An enable within 100 cycles of a frame start is not judged,
  // because the bench cannot tell which side of the start it reached.
  localparam int ENABLE_MARGIN = 100;

  int  enable_label = -1;
  bit  enable_with_valid = 0;
  bit  enable_watch = 0;
  int  enable_first_expected = -1;
  int  enables_checked [2] = '{0, 0};
  int  framer_off_label = -1000;
  bit  framer_gap = 0;

  always @(negedge sys_clk) begin
    if (enable_watch && tm_valid) begin
      enable_with_valid = 1'b1;
    end
  end

  function automatic void framer_enable_written();
    enable_label = sys_index;
    if (sys_cycle < ENABLE_MARGIN || sys_cycle > FRAME_CYCLES - ENABLE_MARGIN) begin
      note($sformatf("framer_enable reached in cycle %0d of frame %0d, first FS frame not judged", sys_cycle,
                     sys_index));
      enable_first_expected = -1;
    end else begin
      enable_first_expected = sys_index + 2;
    end
  endfunction

  // With framer_enable at 0 the frame under way is finished and no new one
  // starts. A disable in the last cycles of a frame may come after the framer
  // has begun the next one.
  function automatic void framer_disable_written();
    framer_off_label = sys_cycle > FRAME_CYCLES - ENABLE_MARGIN ? sys_index + 1 : sys_index;
    framer_gap = 1'b1;
  endfunction

  function automatic void check_first_frame(input int label);
    if (enable_first_expected < 0 || label <= enable_label) begin
      return;
    end
    if (label != enable_first_expected) begin
      fail($sformatf("framer_enable set in frame %0d with tm_valid %0d: first FS frame in line frame %0d, expected %0d",
                     enable_label, enable_with_valid, label, enable_first_expected));
    end else begin
      note($sformatf("framer_enable set in frame %0d with tm_valid %0d: first FS frame in line frame %0d",
                     enable_label, enable_with_valid, label));
    end
    enables_checked[enable_with_valid]++;
    enable_first_expected = -1;
  endfunction

  // A run that relies on its enables being judged
  function automatic void require_enables(input int low, input int high);
    if (enables_checked[0] < low || enables_checked[1] < high) begin
      fail($sformatf("first FS frame judged after %0d enables with tm_valid low and %0d with it high, expected %0d and %0d",
                     enables_checked[0], enables_checked[1], low, high));
    end
  endfunction
