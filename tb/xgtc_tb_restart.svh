// Restart of the block and the bench between the phases of a run

  // All three resets fall together and every driver and checker returns to
  // its state at time 0. The next phase brings the block up with bring_up,
  // which holds the pins low for the same 12 sys cycles as at time 0. The
  // memories keep their contents, which every phase writes before use.
  task automatic restart_bench();
    realtime begun;
    sys_edge();
    sys_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    line_rst_n = 1'b0;
    check_reset_asserted("sys");
    check_reset_asserted("cfg");
    check_reset_asserted("line");
    begun = $realtime;
    phase_start_ns = begun;
    run_limit_ns = 1500000.0;
    phase_errors = 0;

    // Inputs of the block and the shadows
    tm_valid = 1'b0;
    tm_data = '0;
    tm_first = 1'b0;
    tm_last = 1'b0;
    tm_bytes = '0;
    tm_length = '0;
    tm_port_id = '0;
    usr_rpt_valid = 1'b0;
    usr_rpt_index = '0;
    usr_rpt_bufocc = '0;
    phy_ready = 1'b0;
    phy_frame_start = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (desc_shadow[k]) begin
      desc_shadow[k] = '0;
    end
    foreach (fixed_shadow[k]) begin
      fixed_shadow[k] = '0;
    end
    frame_words_value = 38880;
    guard_words_value = 0;
    min_burst_value = 16;
    fixed_cycle_value = 1;
    active_half = 0;
    foreach (group_first[k]) begin
      group_first[k] = 0;
    end

    // Drivers, PHY model and AXI master
    cfg_reset_events = 0;
    cfg_release_time = begun;
    disruption_release = begun;
    phy_cycle = 0;
    phy_period = LINE_FRAME_CYCLES;
    phy_fast_limit = 0;
    phy_restart = 0;
    phy_skip_pulse = 0;
    phy_pulse_cycle = -1;
    phy_pulse_now = 0;
    phy_pulses = 0;
    line_count = 0;
    line_index = 0;
    line_start_events = 0;
    line_release_edges = 0;
    line_start_time = begun;
    sdu_plan.delete();
    sdu_expected.delete();
    sdu_next_id = 0;
    sdus_accepted = 0;
    sdus_received = 0;
    sdus_dropped_at_reset = 0;
    tm_taken = 0;
    tm_beats_accepted = 0;
    sdu_hold = 0;
    report_plan.delete();
    foreach (report_value[k]) begin
      report_value[k] = 0;
    end
    reports_accepted = 0;
    report_taken = 0;
    report_hold = 0;
    axi_aligned_at = -1.0;
    axi_busy = 0;
    axi_data_lead = 0;
    axi_address_time = begun;
    axi_read_outstanding = 0;
    axi_write_outstanding = 0;
    axi_last_wait = 0;
    table_wait_max = 0;
    foreach (ploam_message[k]) begin
      ploam_message[k] = '0;
    end
    foreach (ploam_armed[k]) begin
      ploam_armed[k] = 0;
    end
    foreach (ploam_armed_label[k]) begin
      ploam_armed_label[k] = 0;
    end
    ploam_sent_label = '{-1, -1};
    ploams_sent = 0;

    // Checkers
    sys_index = 0;
    sys_cycle = 0;
    sys_starts = 0;
    line_events_seen = 0;
    sys_wrapped = 0;
    start_cycle = 0;
    starts_seen = 0;
    index_seen = 0;
    report_stall = 0;
    report_stall_max = 0;
    sys_run_cycles = 0;
    sys_release_edges = 0;
    cfg_release_edges = 0;
    tm_valid_held = 0;
    sys_releases_checked = 0;
    cfg_releases_checked = 0;
    report_rise_edge = -1;
    report_rise_release = -1;
    report_wait = -1;
    report_valid_before = 0;
    tm_rise_edge = -1;
    tm_rise_release = -1;
    tm_wait = -1;
    tm_valid_before = 0;
    stream_disrupted = 0;
    reassembly_lost = 0;
    foreach (north_index[slot, entry]) begin
      north_data[slot][entry] = '0;
      north_index[slot][entry] = 0;
    end
    foreach (north_count[k]) begin
      north_count[k] = 0;
    end
    foreach (north_label[k]) begin
      north_label[k] = -1000;
    end
    maps_received = 0;
    map_cycles_max = 0;
    foreach (burst_data[k]) begin
      burst_data[k] = '0;
    end
    foreach (burst_index[k]) begin
      burst_index[k] = 0;
    end
    burst_count = 0;
    burst_open = 0;
    burst_label = 0;
    burst_starts = 0;
    maps_required = 0;
    map_frame_starts = -1;
    window_half_seen = 0;
    window_phase_seen = 0;
    window_either_half = 0;
    foreach (fs_words[k]) begin
      fs_words[k] = '0;
    end
    fs_count = 0;
    fs_active = 0;
    fs_label = 0;
    fs_frames = 0;
    fs_last_label = -1000;
    fs_first_sof_edge = 0;
    resume_label = -1;
    fs_sof_time = begun;
    fs_last_edge = 0;
    fs_first_label_after_enable = -1;
    framer_enabled = 0;
    frame_cycles_measured = 0;
    frame_cycles_label = -1;
    frame_idle_count = 0;
    frame_data_count = 0;
    rule_two_count = 0;
    rule_three_count = 0;
    sof_expected = 1;
    fill_open = 0;
    fill_words = 0;
    fill_label = 0;
    fill_gaps = 0;
    fill_starts_seen = 0;
    fill_frames_checked = 0;
    fill_gap_frames = 0;
    head_offset = 0;
    sdus_skipped = 0;
    payload_first = 0;
    xgem_after_idle = 0;
    sdus_cut = 0;
    chains_ended_in_cut = 0;
    control_dba = 0;
    control_framer = 0;
    tm_idle_cycles = 0;
    wake_cycle = -1;
    wake_judged = 0;
    wakes_checked = 0;
    enable_label = -1;
    enable_with_valid = 0;
    enable_watch = 0;
    enable_first_expected = -1;
    enables_checked = '{0, 0};
    framer_off_label = -1000;
    framer_gap = 0;

    // Model cases
    case_name = "";
    foreach (case_config[k]) begin
      case_config[k] = '0;
    end
    foreach (case_desc[k]) begin
      case_desc[k] = '0;
    end
    foreach (case_cred[k]) begin
      case_cred[k] = '0;
    end
    foreach (case_fixed[k]) begin
      case_fixed[k] = '0;
    end
    foreach (case_reports[k]) begin
      case_reports[k] = '0;
    end
    foreach (case_frames[k]) begin
      case_frames[k] = '0;
    end
    foreach (case_map[k]) begin
      case_map[k] = '0;
    end
    foreach (case_cred_out[k]) begin
      case_cred_out[k] = '0;
    end
    foreach (case_ploam[k]) begin
      case_ploam[k] = '0;
    end
    foreach (case_sdu_list[k]) begin
      case_sdu_list[k] = '0;
    end
    foreach (case_frame_words[k]) begin
      case_frame_words[k] = '0;
    end
    foreach (cred_shadow[k]) begin
      cred_shadow[k] = '0;
    end
    case_first_label = -1000;
    case_first_number = 0;
    case_maps = 0;
    case_maps_checked = 0;
    case_frame_mode = 0;
    case_frames_checked = 0;
    number_offset = 0;
    clear_credits = 0;
    foreach (report_at_start[k]) begin
      report_at_start[k] = 0;
    end
    exact_grants = 0;
    sdu_load = 0;
    sdu_length_seed = 1;

    // Runs
    report_refresh = 0;
    parities_seen = 0;
    report_stream = 0;
    idle_reads = 0;
    window_reports_checked = 0;
    reports_at_idle = 0;
    idle_report_last = 0;
    window_report_frame = -1;
    early_report_value = 0;
    late_report_value = 0;
    phase_watch_from = -1;
    foreach (phase_present[k]) begin
      phase_present[k] = -1;
    end
    commit_label = -1;
    switch_label = -1;
    foreach (edit_old[k]) begin
      edit_old[k] = 0;
    end
    foreach (edit_new[k]) begin
      edit_new[k] = 0;
    end
    edit_done_label = -1;
    span_commit_label = -1;
    span_map = -1;
    span_stream_watch = 0;
    span_stream_cycles = 0;
    span_stream_gaps = 0;
    report_accept_cycles.delete();
    report_accept_record = 0;
    sweep_probe_index = -1;
    sweep_probe_cycle = -1;
    sweep_first_beat = -1;
    sweep_refusal_watch = 0;
    sweep_refused = -1;
    foreach (sweep_taken[k]) begin
      sweep_taken[k] = 0;
    end
    arrivals_on = 0;
    arrivals_inside = 0;
    arrival_lead_max = 0;
    sweep_first_id = -1;
    sweep_inside = 0;
    sweep_lead_min = 1000000;
    sweep_lead_max = 0;
    arrival_phases = '{1'b0, 1'b0};
    poll_map_seen = 0;
    cut_label = 0;

    // Map runs
    changing_reports = 0;

    // Reset runs
    sys_fall_time = begun;
    ploam0_sent_since_reset = 0;
    foreach (follow_shadow[k]) begin
      follow_shadow[k] = '0;
    end
    follow_word = 0;
    follow_checked = 0;
  endtask
