// Runs of table access and PLOAM across sys resets, AXI follow-on waits and owner tags

  // Time of the last sys_rst_n fall
  realtime sys_fall_time = 0;

  always @(negedge sys_rst_n) begin
    sys_fall_time = $realtime;
  end

  // Pin fall on a sys edge with cfg_clk_out at the given level, so that the
  // reset starts in either phase of the cfg cycle
  task automatic sys_reset_in_phase(input bit phase, input int cycles);
    sys_edge();
    if (cfg_clk_out != phase) begin
      sys_edge();
    end
    sys_rst_n = 1'b0;
    check_reset_asserted("sys");
    mark_disruption();
    sys_cycles(cycles);
    sys_rst_n = 1'b1;
    disruption_release = $realtime;
  endtask

  // Table words that tell their index apart, with the enable bit clear
  function automatic logic [31:0] probe_word(input int index);
    return 32'h1000_0000 | 32'(index << 16) | 32'(index ^ 16'h5A5A);
  endfunction

  function automatic void probe_config();
    clear_shadows();
    for (int i = 0; i < 512; i++) begin
      desc_shadow[i] = {probe_word(i), 32'd0};
    end
    frame_words_value = 38880;
    guard_words_value = 4;
    min_burst_value = 16;
    fixed_cycle_value = 1;
    compute_groups();
  endfunction

  task automatic check_table_answer(input string what, input int index, input logic [1:0] response,
                                    input logic [31:0] data);
    if (response == RESP_OKAY && data != desc_shadow[index][63:32]) begin
      fail($sformatf("%s: descriptor %0d read OKAY as %08h, it holds %08h", what, index, data,
                     desc_shadow[index][63:32]));
    end else if (response == RESP_SLVERR && data != 32'd0) begin
      fail($sformatf("%s: descriptor %0d read SLVERR with data %08h", what, index, data));
    end else if (response != RESP_OKAY && response != RESP_SLVERR) begin
      fail($sformatf("%s: descriptor %0d read answered %0d", what, index, response));
    end
  endtask

  // s_table_reset: accesses in the first cycles after a short sys reset
  // A read before the reset leaves both toggles at 1 or at 0. The reset is
  // 1 to 8 cycles long and starts in either cfg phase, and a read or a write
  // of another descriptor starts 0 to 14 sys cycles after the pin rises. It
  // must answer OKAY with the word, or the write done, or SLVERR. A read at
  // once and one 24 cycles after the release must find the write done
  // exactly when it answered OKAY, and the later one must answer OKAY.
  localparam int PROBE_FIRST = 200;
  localparam int PROBE_BEFORE = 21;
  localparam int PROBE_LATEST_OFFSET = 14;
  localparam int PROBE_SETTLED = 24;

  task automatic test_s_table_reset();
    logic [31:0] data;
    logic [31:0] written;
    logic [1:0]  response;
    bit          aborted;
    int          attempt;
    int          index;
    int          slverr_count;
    int          okay_count;
    string       what;
    run_limit_ns = 1500000.0;
    probe_config();
    bring_up(1'b0);
    write_registers();
    write_tables(1'b0);
    attempt = 0;
    slverr_count = 0;
    okay_count = 0;
    for (int length = 1; length <= 8; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = 0; offset <= PROBE_LATEST_OFFSET; offset++) begin
          for (int write = 0; write < 2; write++) begin
            index = PROBE_FIRST + attempt % 256;
            what = $sformatf("%0s %0d sys cycles after a %0d-cycle sys reset in phase %0d", write ? "write" : "read",
                             offset, length, phase);
            for (int k = 0; k <= (attempt / 2) % 2; k++) begin
              axi_read(TABLE_DESC + 16'(8 * PROBE_BEFORE), data, response, aborted);
              check_table_answer("read before the reset", PROBE_BEFORE, response, data);
            end
            sys_reset_in_phase(phase[0], length);
            if (offset > 0) begin
              sys_cycles(offset);
            end
            if (write) begin
              written = 32'h2000_0000 | 32'(attempt);
              axi_write(TABLE_DESC + 16'(8 * index), written, 4'hF, response, aborted);
              if (response == RESP_OKAY) begin
                desc_shadow[index][63:32] = written;
              end else if (response != RESP_SLVERR) begin
                fail($sformatf("%s: answered %0d", what, response));
              end
            end else begin
              axi_read(TABLE_DESC + 16'(8 * index), data, response, aborted);
              check_table_answer(what, index, response, data);
            end
            if (response == RESP_OKAY) begin
              okay_count++;
            end else begin
              slverr_count++;
            end

            // The next access follows at once. Once sys has been out of reset
            // for a while, a read must be served and find a written word.
            axi_read(TABLE_DESC + 16'(8 * index), data, response, aborted);
            check_table_answer({"read after the ", what}, index, response, data);
            if (response != RESP_OKAY && $realtime > disruption_release + PROBE_SETTLED * sys_period) begin
              fail($sformatf("read after the %s: answered %0d", what, response));
            end
            while ($realtime < disruption_release + PROBE_SETTLED * sys_period) begin
              sys_edge();
            end
            axi_read(TABLE_DESC + 16'(8 * index), data, response, aborted);
            check_table_answer({"settled read after the ", what}, index, response, data);
            if (response != RESP_OKAY) begin
              fail($sformatf("settled read after the %s: answered %0d", what, response));
            end
            attempt++;
          end
        end
      end
    end
    note($sformatf("%0d accesses after a sys reset: %0d OKAY, %0d SLVERR", attempt, okay_count, slverr_count));
    if (okay_count == 0 || slverr_count == 0) begin
      fail("bench: the accesses after the sys resets did not meet both answers");
    end
    set_control(1'b0, 1'b1);
    wait_stream(1);
  endtask

  // s_table_pending: a table write waiting in the DBA window when a sys reset
  // of 1 to 12 cycles starts in either cfg phase. The write must answer
  // SLVERR and must not be carried out afterwards. A read outside the window
  // before each write sets the toggles to either parity. Each write goes to
  // its own descriptor, whose upper word is read back in the next frame.
  // Four more attempts hold the write for 1,490 cycles instead of 300 and
  // reset for one cycle, in both phases and both parities. Only a reset that
  // late, long after the passes of the empty map, made the RTL before the
  // toggle pairs were kept equal carry out the write after its SLVERR. The
  // credit table is cleared, so that the map is empty whatever an earlier
  // phase of the run left in it.
  localparam int PENDING_FIRST = 301;
  localparam int PENDING_WRITE_CYCLE = 20;
  localparam int PENDING_RESET_DELAY = 300;
  localparam int PENDING_LATE_DELAY = 1490;
  localparam int PENDING_EARLY_ATTEMPTS = 32;
  localparam int PENDING_ATTEMPTS = 36;
  localparam int PENDING_CHECK_CYCLE = 6500;

  task automatic test_s_table_pending();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    int          lengths [8] = '{1, 2, 3, 4, 6, 8, 10, 12};
    int          attempt;
    int          delay;
    int          index;
    int          pending_count;
    int          length;
    int          phase;
    int          parity;
    realtime     answer_time;
    run_limit_ns = 1000000.0 + 130000.0 * PENDING_ATTEMPTS;
    probe_config();
    clear_credits = 1'b1;
    bring_up(1'b1);
    write_registers();
    write_tables(1'b0);
    set_control(1'b1, 1'b0);
    pending_count = 0;
    for (attempt = 0; attempt < PENDING_ATTEMPTS; attempt++) begin
      if (attempt < PENDING_EARLY_ATTEMPTS) begin
        length = lengths[attempt / 4];
        delay = PENDING_RESET_DELAY;
        phase = attempt % 2;
        parity = (attempt / 2) % 2;
      end else begin
        length = 1;
        delay = PENDING_LATE_DELAY;
        phase = (attempt / 2) % 2;
        parity = attempt % 2;
      end
      index = PENDING_FIRST + attempt;

      // Outside the window: the word written before, and the toggle parity
      wait_sys_frame(sys_index, PENDING_CHECK_CYCLE);
      axi_read(TABLE_DESC + 16'(8 * index), data, response, aborted);
      check_table_answer("read before a pending write", index, response, data);
      if (parity == 1) begin
        axi_read(TABLE_DESC, data, response, aborted);
        check_table_answer("read before a pending write", 0, response, data);
      end

      answer_time = 0;
      wait_sys_frame(sys_index + 1, PENDING_WRITE_CYCLE);
      fork
        begin
          axi_write(TABLE_DESC + 16'(8 * index), 32'h789C_0000 | 32'(index), 4'hF, response, aborted);
          answer_time = $realtime;
        end
        begin
          sys_cycles(delay);
          sys_reset_in_phase(phase[0], length);
        end
      join
      if (answer_time < sys_fall_time) begin
        note($sformatf("write to descriptor %0d answered %0d before the sys reset", index, response));
        if (response == RESP_OKAY) begin
          desc_shadow[index][63:32] = 32'h789C_0000 | 32'(index);
        end
      end else begin
        pending_count++;
        if (response != RESP_SLVERR) begin
          fail($sformatf("write to descriptor %0d pending over a %0d-cycle sys reset in phase %0d answered %0d",
                         index, length, phase, response));
        end
      end
      wait_sys_frame(sys_index, PENDING_CHECK_CYCLE);
      axi_read(TABLE_DESC + 16'(8 * index), data, response, aborted);
      if (response != RESP_OKAY || data != desc_shadow[index][63:32]) begin
        fail($sformatf("descriptor %0d reads %08h (answer %0d) after a write that a %0d-cycle sys reset in phase %0d ended (parity %0d, reset %0d cycles after the write), it held %08h",
                       index, data, response, length, phase, parity, delay, desc_shadow[index][63:32]));
      end
    end
    if (pending_count < attempt - 2) begin
      fail($sformatf("bench: only %0d of %0d writes were pending at the sys reset", pending_count, attempt));
    end
    note($sformatf("%0d of %0d table writes pending at a sys reset", pending_count, attempt));
    phy_fast_limit = 0;
    wait_line_starts(1);
    set_control(1'b0, 1'b1);
    wait_stream(1);
  endtask

  // s_ploam_reset: a PLOAM waiting for the next frame across a sys reset
  // Buffer 0 has gone out an odd number of times since the last sys reset.
  // PLOAM_CTRL [0] is set at line count 2,000, after the header of the frame
  // under way, and a sys reset of 1 to 8 cycles follows 200 cycles later in
  // either cfg phase. The bit must read 1 after the release, and the message
  // must go out in the first FS frame after it.
  localparam int PLOAM_SET_COUNT = 2000;
  localparam int PLOAM_RESET_DELAY = 200;
  localparam int PLOAM_READ_DELAY = 20;

  int ploam0_sent_since_reset = 0;

  // The FS frame checker counts a message when it finds it in a header
  task automatic ploam_message_sent(input int sent_before, output bit sent);
    int limit;
    limit = line_index + 2;
    while (ploams_sent == sent_before && line_index <= limit) begin
      sys_edge();
    end
    sent = ploams_sent != sent_before;
  endtask

  task automatic ploam_set_at(input int count);
    while (line_count < count - 300 || line_count > count) begin
      sys_edge();
    end
    while (line_count < count) begin
      sys_edge();
    end
  endtask

  task automatic test_s_ploam_reset();
    logic [383:0] message;
    logic [31:0]  value;
    bit           sent;
    int           sent_before;
    int           lengths [6] = '{1, 2, 3, 4, 6, 8};
    int           resume_from;
    bit           exact;
    int           kept;
    int           lost;
    run_limit_ns = 6500000.0;
    probe_config();
    bring_up(1'b0);
    write_registers();
    write_tables(1'b0);
    set_control(1'b0, 1'b1);
    wait_stream(1);
    ploam0_sent_since_reset = 0;
    kept = 0;
    lost = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      for (int w = 0; w < 12; w++) begin
        message[383 - 32 * w -: 32] = 32'hB0A0_0000 + 32'(256 * attempt + w);
      end

      // One send of its own when the count since the last reset is even
      if (ploam0_sent_since_reset % 2 == 0) begin
        ploam_load(0, message);
        ploam_set_at(PLOAM_SET_COUNT);
        sent_before = ploams_sent;
        ploam_send(2'b01);
        ploam_message_sent(sent_before, sent);
        if (!sent) begin
          fail("PLOAM buffer 0 not sent before a sys reset attempt");
        end
        ploam0_sent_since_reset++;
        message[31:0] = ~message[31:0];
      end
      ploam_load(0, message);
      ploam_set_at(PLOAM_SET_COUNT);
      if (!fs_active) begin
        fail("bench: no FS frame under way when PLOAM_CTRL is set");
      end
      sent_before = ploams_sent;
      ploam_send(2'b01);
      sys_cycles(PLOAM_RESET_DELAY);
      resume_label = -1;
      sys_reset_in_phase(attempt[0], lengths[attempt / 2]);
      ploam0_sent_since_reset = 0;
      resume_from = sys_resume_frame(exact);
      sys_cycles(PLOAM_READ_DELAY);
      reg_read(REG_PLOAM_CTRL, value);
      if (value[0] != 1'b1) begin
        fail($sformatf("PLOAM_CTRL reads %0d after a %0d-cycle sys reset in phase %0d with buffer 0 waiting",
                       value[1:0], lengths[attempt / 2], attempt % 2));
        lost++;
      end else begin
        kept++;
      end
      ploam_message_sent(sent_before, sent);
      if (!sent) begin
        fail($sformatf("PLOAM buffer 0 not sent after a %0d-cycle sys reset in phase %0d", lengths[attempt / 2],
                       attempt % 2));
        ploam_armed[0] = 1'b0;
      end else begin
        ploam0_sent_since_reset++;
        if (resume_label != resume_from && exact) begin
          fail($sformatf("after the sys reset the first FS frame is in line frame %0d, expected %0d", resume_label,
                         resume_from));
        end
      end
    end
    note($sformatf("PLOAM_CTRL kept its bit over %0d of %0d sys resets", kept, kept + lost));
  endtask

  // s_axi_follow: transfers that follow a response, and the response times
  // A register write or read is answered, and the next transaction starts 1 to
  // 5 cycles after the cycle in which the response was taken. Its first
  // transfer waits at most the wait after a quiet spell (2 cycles), and a
  // transfer that follows while it is held must be taken in the cycle in
  // which it is offered. The response must come exactly two cycles after the
  // last handshake, one cycle after the slave holds address and data. The
  // same holds for accesses after a cfg reset and after a sys reset, as the
  // gate's hold or the sys reset window ends.
  localparam int ACCESS_NONE = -1;
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_BOTH = 2;
  localparam int REGISTER_ANSWER = 2;
  localparam int FOLLOW_LIMIT = 64;

  logic [31:0] follow_shadow [12];
  int          follow_word = 0;
  int          follow_checked = 0;

  function automatic string access_name(input int kind);
    case (kind)
      ACCESS_WRITE: return "write";
      ACCESS_READ: return "read";
      ACCESS_BOTH: return "write and read";
      default: return "none";
    endcase
  endfunction

  // The first access starts in cycle 0 and the second gap cycles after the
  // cycle in which the first was answered, or in cycle gap with no first
  // access. In the second write, W leads AW by -lead cycles when lead is
  // negative and follows it by lead cycles otherwise; AR comes with the first
  // of them.
  task automatic axi_follow(input int first_kind, input int second_kind, input int gap, input int lead,
                            input string label);
    int          cycle;
    int          answered_at;
    int          aw_rise;
    int          w_rise;
    int          ar_rise;
    int          aw_at;
    int          w_at;
    int          ar_at;
    int          b_at;
    int          r_at;
    int          first_left;
    bit          in_first;
    bit          first_aw;
    bit          first_w;
    bit          first_ar;
    bit          taken_aw;
    bit          taken_w;
    bit          taken_ar;
    bit          seen_b;
    bit          seen_r;
    logic [1:0]  b_resp;
    logic [1:0]  r_resp;
    logic [31:0] r_data;
    int          write_word;
    int          read_word;
    int          first_word;
    int          last_handshake;
    string       what;
    while (axi_busy) begin
      @(posedge sys_clk);
    end
    axi_busy = 1'b1;
    what = $sformatf("%0s %0s %0d cycles after a %0s (lead %0d)", label, access_name(second_kind), gap,
                     access_name(first_kind), lead);

    // Words of PLOAM buffer 1: the first access writes one, the second writes the next and reads it back
    first_word = follow_word % 12;
    write_word = (follow_word + 1) % 12;
    read_word = first_kind == ACCESS_WRITE ? first_word : (follow_word + 11) % 12;
    follow_word = follow_word + 2;

    in_first = first_kind != ACCESS_NONE;
    first_aw = first_kind == ACCESS_WRITE;
    first_w = first_kind == ACCESS_WRITE;
    first_ar = first_kind == ACCESS_READ;
    first_left = (first_aw ? 1 : 0) + (first_ar ? 1 : 0);
    answered_at = in_first ? -1 : 0;
    aw_at = -1;
    w_at = -1;
    ar_at = -1;
    b_at = -1;
    r_at = -1;
    aw_rise = -1;
    w_rise = -1;
    ar_rise = -1;
    cfg_align();
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = REG_PLOAM1 + 16'(4 * first_word);
    axi_wdata = 32'h7E00_0000 | 32'(follow_word);
    axi_wstrb = 4'hF;
    axi_araddr = REG_PLOAM1 + 16'(4 * read_word);
    if (first_kind == ACCESS_WRITE) begin
      follow_shadow[first_word] = axi_wdata;
    end
    cycle = 0;
    while (cycle < FOLLOW_LIMIT && (in_first || (second_kind != ACCESS_READ && b_at < 0)
                                    || (second_kind != ACCESS_WRITE && r_at < 0))) begin
      // Rise times of the second access, once the first has been answered
      if (!in_first && aw_rise < 0 && w_rise < 0 && ar_rise < 0) begin
        if (second_kind != ACCESS_READ) begin
          aw_rise = answered_at + gap + (lead < 0 ? -lead : 0);
          w_rise = answered_at + gap + (lead > 0 ? lead : 0);
        end
        if (second_kind != ACCESS_WRITE) begin
          ar_rise = answered_at + gap;
        end
      end
      if (in_first) begin
        axi_awvalid = first_aw;
        axi_wvalid = first_w;
        axi_arvalid = first_ar;
      end else begin
        if (aw_rise >= 0 && cycle == aw_rise) begin
          axi_awaddr = REG_PLOAM1 + 16'(4 * write_word);
        end
        if (w_rise >= 0 && cycle == w_rise) begin
          axi_wdata = 32'h7F00_0000 | 32'(follow_word);
        end
        axi_awvalid = aw_rise >= 0 && cycle >= aw_rise && aw_at < 0;
        axi_wvalid = w_rise >= 0 && cycle >= w_rise && w_at < 0;
        axi_arvalid = ar_rise >= 0 && cycle >= ar_rise && ar_at < 0;
      end
      #(AXI_SAMPLE);
      taken_aw = axi_awvalid && axi_awready;
      taken_w = axi_wvalid && axi_wready;
      taken_ar = axi_arvalid && axi_arready;
      seen_b = axi_bvalid;
      seen_r = axi_rvalid;
      b_resp = axi_bresp;
      r_resp = axi_rresp;
      r_data = axi_rdata;
      cfg_edge();
      if (in_first) begin
        if (taken_aw) begin
          first_aw = 1'b0;
          axi_write_outstanding = 1'b1;
        end
        if (taken_w) begin
          first_w = 1'b0;
        end
        if (taken_ar) begin
          first_ar = 1'b0;
          axi_read_outstanding = 1'b1;
        end
        if (seen_b && axi_write_outstanding) begin
          axi_write_outstanding = 1'b0;
          first_left--;
        end
        if (seen_r && axi_read_outstanding) begin
          axi_read_outstanding = 1'b0;
          first_left--;
        end
        if (first_left == 0) begin
          in_first = 1'b0;
          answered_at = cycle;
        end
      end else begin
        if (taken_aw) begin
          aw_at = cycle;
          axi_write_outstanding = 1'b1;
        end
        if (taken_w) begin
          w_at = cycle;
        end
        if (taken_ar) begin
          ar_at = cycle;
          axi_read_outstanding = 1'b1;
        end
        if (seen_b && axi_write_outstanding && aw_at >= 0 && aw_at < cycle) begin
          b_at = cycle;
          axi_write_outstanding = 1'b0;
          if (b_resp != RESP_OKAY) begin
            fail($sformatf("%s: write answered %0d", what, b_resp));
          end
        end
        if (seen_r && axi_read_outstanding && ar_at >= 0 && ar_at < cycle) begin
          r_at = cycle;
          axi_read_outstanding = 1'b0;
          if (r_resp != RESP_OKAY || r_data != follow_shadow[read_word]) begin
            fail($sformatf("%s: PLOAM1 word %0d reads %08h (answer %0d), written %08h", what, read_word, r_data,
                           r_resp, follow_shadow[read_word]));
          end
        end
      end
      cycle++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_write_outstanding = 1'b0;
    axi_read_outstanding = 1'b0;
    axi_busy = 1'b0;
    if (second_kind != ACCESS_READ && aw_at >= 0 && w_at >= 0) begin
      follow_shadow[write_word] = 32'h7F00_0000 | 32'(follow_word);
    end

    // Waits of the second access
    if (in_first || (second_kind != ACCESS_READ && b_at < 0) || (second_kind != ACCESS_WRITE && r_at < 0)) begin
      fail($sformatf("%s: not done in %0d cfg cycles", what, FOLLOW_LIMIT));
      return;
    end
    follow_checked++;
    if (second_kind != ACCESS_READ) begin
      follow_transfer(what, "AW", aw_rise, aw_at, w_rise, w_at, ar_rise, ar_at);
      follow_transfer(what, "W", w_rise, w_at, aw_rise, aw_at, ar_rise, ar_at);
      last_handshake = aw_at > w_at ? aw_at : w_at;
      if (b_at != last_handshake + REGISTER_ANSWER) begin
        fail($sformatf("%s: BVALID %0d cycles after the last write handshake, expected %0d", what,
                       b_at - last_handshake, REGISTER_ANSWER));
      end
    end
    if (second_kind != ACCESS_WRITE) begin
      follow_transfer(what, "AR", ar_rise, ar_at, aw_rise, aw_at, w_rise, w_at);
      if (r_at != ar_at + REGISTER_ANSWER) begin
        fail($sformatf("%s: RVALID %0d cycles after the AR handshake, expected %0d", what, r_at - ar_at,
                       REGISTER_ANSWER));
      end
    end
  endtask

  // A transfer that rises while another transfer of the access is waiting
  // goes with it, and one that rises after a handshake of the access goes at
  // once. The first transfer waits at most the wait after a quiet spell,
  // because a sys reset can open the gate in the cycle after the valid rose.
  function automatic void follow_transfer(input string what, input string channel, input int rise, input int taken,
                                          input int other_rise, input int other_taken, input int third_rise,
                                          input int third_taken);
    int first_rise;
    int first_taken;
    int expected;
    first_rise = rise;
    first_taken = -1;
    if (other_rise >= 0 && other_rise < first_rise) begin
      first_rise = other_rise;
    end
    if (third_rise >= 0 && third_rise < first_rise) begin
      first_rise = third_rise;
    end
    if (other_rise >= 0 && other_taken >= 0 && (first_taken < 0 || other_taken < first_taken)) begin
      first_taken = other_taken;
    end
    if (third_rise >= 0 && third_taken >= 0 && (first_taken < 0 || third_taken < first_taken)) begin
      first_taken = third_taken;
    end
    if (first_taken >= 0 && first_taken < rise) begin
      expected = rise;
    end else if (rise == first_rise) begin
      if (taken > rise + QUIET_WAIT) begin
        fail($sformatf("%s: first %s waited %0d cycles, expected at most %0d", what, channel, taken - rise,
                       QUIET_WAIT));
      end
      return;
    end else begin
      expected = first_taken >= 0 && first_taken > rise ? first_taken : rise;
    end
    if (taken != expected) begin
      fail($sformatf("%s: %s taken %0d cycles after it rose, expected %0d", what, channel, taken - rise,
                     expected - rise));
    end
  endfunction

  task automatic test_s_axi_follow();
    int kinds [3] = '{ACCESS_WRITE, ACCESS_READ, ACCESS_BOTH};
    run_limit_ns = 1500000.0;
    probe_config();
    bring_up(1'b0);
    write_registers();
    for (int w = 0; w < 12; w++) begin
      follow_shadow[w] = 32'h7D00_0000 | 32'(w);
      reg_write(REG_PLOAM1 + 16'(4 * w), follow_shadow[w]);
    end

    // After a response, at once and after a quiet spell
    for (int quiet = 0; quiet < 2; quiet++) begin
      for (int first = 0; first < 2; first++) begin
        for (int second = 0; second < 3; second++) begin
          for (int gap = 1; gap <= 5; gap++) begin
            for (int lead = -3; lead <= 3; lead++) begin
              if (kinds[second] == ACCESS_READ && lead != 0) begin
                continue;
              end
              if (quiet == 1) begin
                cfg_quiet(AXI_QUIET);
              end
              axi_follow(kinds[first], kinds[second], gap, lead, quiet == 1 ? "after a quiet spell," : "");
            end
          end
        end
      end
    end

    // In the cycles after cfg edges 4 to 12 of a cfg release
    for (int edge_number = CFG_SYNC_RELEASE; edge_number <= CFG_SYNC_RELEASE + 8; edge_number++) begin
      for (int second = 0; second < 3; second++) begin
        pulse_cfg_reset(20);
        while (cfg_release_edges < edge_number) begin
          @(posedge cfg_clk_out);
        end
        #(DRIVE_DELAY);
        axi_aligned_at = $realtime;
        axi_follow(ACCESS_NONE, kinds[second], 0, second == 0 ? edge_number % 3 - 1 : 0,
                   $sformatf("after cfg edge %0d of a cfg release,", edge_number));
      end
    end
    write_registers();

    // In the cfg cycles from a sys reset to 12 cfg cycles after its release
    for (int length = 2; length <= 9; length += 7) begin
      for (int offset = 0; offset <= 2 * length + 24; offset++) begin
        for (int second = 0; second < 3; second++) begin
          fork
            sys_reset_in_phase(offset[0], length);
            begin
              sys_cycles(1 + offset);
              axi_follow(ACCESS_NONE, kinds[second], 0, second == 0 ? offset % 3 - 1 : 0,
                         $sformatf("%0d sys cycles into a %0d-cycle sys reset,", offset, length));
            end
          join
          cfg_quiet(4);
        end
      end
    end
    note($sformatf("%0d follow-on accesses judged", follow_checked));
    set_control(1'b0, 1'b1);
    wait_stream(1);
  endtask

  // s_owner_tag: a group with grants whose first index keeps an owner tag
  // from a window that now names another group
  // Window 0 of half 0 belongs to the group of indices 10 and 11, and the
  // same window of half 1 to the group of 20 and 21. With the DBA off for 1
  // to 3 frames a commit switches halves, and the first map after the DBA is
  // on again must place both groups, 10 and 20 with their 500 assured words.
  localparam int TAG_START = 20000;
  localparam int TAG_SIZE = 100;
  localparam int TAG_ASSURED = 500;
  localparam int TAG_CHANGE_CYCLE = 6100;

  function automatic void tag_config();
    clear_shadows();
    desc_shadow[10] = descriptor(1010, 1, CLASS_ASSURED, TAG_ASSURED, 1000, 0, 0, 1'b1);
    desc_shadow[11] = descriptor(1011, 1, CLASS_FIXED, 0, 0, 0, 0, 1'b1);
    desc_shadow[20] = descriptor(1020, 2, CLASS_ASSURED, TAG_ASSURED, 1000, 0, 0, 1'b1);
    desc_shadow[21] = descriptor(1021, 2, CLASS_FIXED, 0, 0, 0, 0, 1'b1);
    fixed_shadow[0] = fixed_entry(TAG_START, TAG_SIZE, 11, 10, 2, 8'hFF);
    fixed_shadow[FIXED_ENTRIES] = fixed_entry(TAG_START, TAG_SIZE, 21, 20, 2, 8'hFF);
    frame_words_value = 38880;
    guard_words_value = 4;
    min_burst_value = 16;
    fixed_cycle_value = 1;
    compute_groups();
  endfunction

  task automatic test_s_owner_tag();
    int off_frames [4] = '{1, 1, 2, 3};
    int frame;
    int label;
    run_limit_ns = 2000000.0;
    tag_config();
    exact_grants = 1'b1;
    bring_up(1'b1);
    write_registers();
    write_tables(1'b1);
    report_push(10, REPORT_LARGE);
    report_push(20, REPORT_LARGE);
    reports_drain();
    frame = sys_index + 1;
    wait_sys_frame(frame, 200);
    set_control(1'b1, 1'b0);
    wait_sys_frame(frame + 2, TAG_CHANGE_CYCLE);
    for (int variant = 0; variant < 4; variant++) begin
      // The map of this frame is complete: DBA off and a switch at the next start
      frame = sys_index;
      if (map_grant(frame + 1, 10) < 0) begin
        fail($sformatf("bench: map %0d was not built before the switch", frame + 1));
      end
      set_control(1'b0, 1'b0);
      reg_write(REG_FIXED_CTRL, 32'h0000_0100 | fixed_cycle_value);
      active_half = 1 - active_half;
      wait_sys_frame(frame + off_frames[variant], TAG_CHANGE_CYCLE);
      set_control(1'b1, 1'b0);

      // The passes of the next frame build the first map with the new half
      label = frame + off_frames[variant] + 2;
      wait_sys_frame(label - 1, TAG_CHANGE_CYCLE);
      note($sformatf("map %0d, %0d frames after the switch to half %0d with %0d maps skipped: index 10 has %0d words, index 20 %0d",
                     label, label - frame - 1, active_half, off_frames[variant], map_grant(label, 10),
                     map_grant(label, 20)));
      expect_grant(label, 10, TAG_ASSURED);
      expect_grant(label, 20, TAG_ASSURED);
    end
    set_control(1'b0, 1'b0);
    phy_fast_limit = 0;
    wait_line_starts(1);
    set_control(1'b0, 1'b1);
    wait_stream(1);
  endtask
