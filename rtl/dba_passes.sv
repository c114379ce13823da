// The four grant passes of one frame, on the DBA clock branch.
// A pass walks its items in slots of two cycles: the read of item i goes out
// in the first cycle of its slot, and its write-back three cycles after the
// read, so reads and writes of the credit macro alternate. The descriptor and
// history of item i+1 are read together with the credit word of item i, and
// passes 2 to 4 leave one slot free after every 16 items for a report write.
// The new grant is computed in two steps, the second of which drives the
// credit macro's write data directly in the write cycle. Passes 1 and 2 stop
// at the end of their span, above which a walk would change nothing. In a map
// where pass 2 finds no estimate above 0, pass 3 is left out and pass 4 walks
// only the indices that can be polled. After a shortened pass 1, and after the
// last pass of a shortened set, the sequencer sleeps with its branch closed
// until the pass timer names the cycle that the full walk would have reached.
module dba_passes
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         srst_n,

  input  logic                         start_pending,
  input  logic                         table_busy,
  input  logic [FRAME_NUMBER_BITS-1:0] frame_number,
  input  logic [2:0]                   build_phase,
  input  logic                         dba_enable,
  input  logic [15:0]                  frame_words,
  input  logic [7:0]                   guard_words,
  input  logic                         build_busy,
  input  logic                         passes_resume,
  input  logic                         pass_two_resume,
  input  logic [7:0]                   fixed_span,
  input  logic [8:0]                   span_bound,

  output logic                         sequencer_busy,
  output logic                         sequencer_asleep,
  output logic                         passes_done,
  output logic [FRAME_NUMBER_BITS-1:0] map_number,
  output logic                         map_parity,
  output logic [2:0]                   active_phase,
  output logic                         passes_enabled,
  output logic [15:0]                  words_frame,
  output logic [7:0]                   words_guard,
  output logic [511:0]                 tag_written,
  output logic                         fixed_take,
  output logic                         fixed_arrive,
  output logic [7:0]                   fixed_arrive_entry,
  output logic                         span_take,

  output logic                         pass_desc_read,
  output logic [8:0]                   pass_desc_index,
  output logic                         pass_cred_read,
  output logic                         pass_cred_write,
  output logic [8:0]                   pass_cred_index,
  output logic [1:0]                   pass_cred_kind,
  output logic [9:0]                   pass_cred_tag,
  output logic [63:0]                  pass_cred_din,
  output logic                         pass_cred_dirty,
  output logic                         pass_fixed_read,
  output logic [7:0]                   pass_fixed_entry,
  output logic                         hist_read_enable,
  output logic [8:0]                   hist_read_addr,

  input  logic [63:0]                  desc_rdata,
  input  logic [63:0]                  cred_rdata,
  input  logic [63:0]                  fixed_rdata,
  input  logic [31:0]                  hist_rdata
);

  localparam int GAP_SLOTS = 2;
  localparam logic [13:0] ESTIMATE_MAX = 14'h3FFF;

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_RUN,
    SEQUENCE_BUILD,
    SEQUENCE_SLEEP
  } sequence_state_t;

  typedef enum logic [1:0] {
    SLOT_PRE,
    SLOT_ITEMS,
    SLOT_GAP
  } slot_state_t;

  sequence_state_t sequence_state;
  slot_state_t     slot_state;
  logic [1:0]      pass_number;
  logic            issue_cycle;
  logic [9:0]      item;
  logic [9:0]      item_count;
  logic [4:0]      group_count;
  logic [1:0]      gap_count;
  logic [1:0]      build_wait;
  logic            bubble;
  logic            sequence_start;
  logic            issue_item;
  logic            last_item;
  logic [9:0]      first_item;
  logic [9:0]      final_item;

  // Quiet map: no estimate above 0 in pass 2, and the span of indices that
  // pass 4 can change
  logic            demand_seen;
  logic            poll_found;
  logic [8:0]      poll_first;
  logic [8:0]      poll_last;
  logic            short_pass;

  // Walk spans: the last entry of pass 1 or index of pass 2
  logic [8:0]      walk_last;
  logic            walk_raise;
  logic            pass_two_short;

  logic            pass_one;
  logic            pass_two;
  logic            pass_four;

  // Read pipeline tracking
  logic [2:0]      cred_issued;
  logic [8:0]      cred_index_pipe [3];
  logic [2:0]      desc_issued;
  logic [8:0]      desc_index_pipe [3];
  logic            cred_arrive;
  logic            desc_arrive;
  logic [8:0]      arrive_index;
  logic [8:0]      desc_arrive_index;

  // Descriptor and history, first step
  logic            pre_enable;
  logic [1:0]      pre_class;
  logic [12:0]     pre_assured;
  logic [12:0]     pre_maximum;
  logic [2:0]      pre_share;
  logic            pre_poll_hit;
  logic [16:0]     pre_history;
  logic [6:0]      poll_sum;
  logic [6:0]      poll_mask;

  // Descriptor and history, second step
  logic            ready_eligible;
  logic            ready_pollable;
  logic            ready_served;
  logic            pre_fresh;
  logic [12:0]     ready_assured;
  logic [12:0]     ready_maximum;
  logic [16:0]     ready_history;
  logic [17:0]     ready_history_assured;
  logic [17:0]     ready_history_saturated;
  logic [15:0]     ready_cap;
  logic            pre_eligible;

  // Grant, first step
  logic [23:0]     report;
  logic [13:0]     estimate_stored;
  logic [15:0]     grant_stored;
  logic [9:0]      tag_stored;
  logic            report_covered;
  logic            report_above_assured;
  logic            report_saturated;
  logic [23:0]     report_excess;
  logic [16:0]     estimate_room;
  logic [16:0]     maximum_room;
  logic            estimate_below_maximum;
  logic [16:0]     room_chosen;
  logic [12:0]     request_comb;
  logic [13:0]     estimate_comb;
  logic [9:0]      tag_comb;

  logic            step_valid;
  logic [12:0]     step_request;
  logic [15:0]     step_base;
  logic [15:0]     step_limit;
  logic            step_pollable;
  logic [13:0]     step_estimate;
  logic [9:0]      step_tag;

  // Grant, second step and the running budget
  logic [15:0]     words_left;
  logic [8:0]      entries_left;
  logic [15:0]     words_left_start;
  logic            base_zero;
  logic            blocked;
  logic            request_fits;
  logic [15:0]     grant_with_request;
  logic [15:0]     grant_with_limit;
  logic [15:0]     grant_step;
  logic            grant_step_zero;
  logic            poll_take;
  logic [15:0]     grant_new;
  logic [15:0]     words_left_next;
  logic            entry_taken;

  // Pass 1 accumulation
  logic [7:0]      phase_mask;
  logic            window_active_comb;
  logic            window_active;
  logic [16:0]     window_words;
  logic [8:0]      fixed_count;
  logic [23:0]     fixed_words_sum;
  logic [23:0]     words_free;

  assign pass_one = (pass_number == 2'd0);
  assign pass_two = (pass_number == 2'd1);
  assign pass_four = (pass_number == 2'd3);
  assign item_count = pass_one ? 10'd256 : 10'(ALLOC_IDS);
  assign first_item = short_pass ? {1'b0, poll_first} : 10'd0;
  assign final_item = short_pass ? {1'b0, poll_last} : ((pass_one || pass_two) ? {1'b0, walk_last} : item_count - 10'd1);

  assign sequence_start = (sequence_state == SEQUENCE_IDLE) && start_pending && !table_busy;
  assign bubble = !pass_one && (group_count == 5'd16);
  assign issue_item = (sequence_state == SEQUENCE_RUN) && issue_cycle && (slot_state == SLOT_ITEMS) && !bubble;
  // A raise of the pass 2 span in the issue cycle of its last item comes too
  // late for final_item, so that item is not the last and the walk goes on to
  // the raised end.
  assign last_item = (item == final_item) && !walk_raise;

  // Sequencer
  // The pass number and map parity reach the credit and history macros' data
  // and mask pins, so the sequencer resets synchronously (srst_n).
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      slot_state <= SLOT_PRE;
      pass_number <= '0;
      short_pass <= 1'b0;
      pass_two_short <= 1'b0;
      issue_cycle <= 1'b0;
      item <= '0;
      group_count <= '0;
      gap_count <= '0;
      build_wait <= '0;
      passes_done <= 1'b0;
    end else begin
      passes_done <= 1'b0;
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (sequence_start) begin
            pass_number <= '0;
            short_pass <= 1'b0;
            pass_two_short <= 1'b0;
            slot_state <= SLOT_PRE;
            issue_cycle <= 1'b1;
            build_wait <= 2'd3;
            if (dba_enable) begin
              sequence_state <= SEQUENCE_RUN;
            end else begin
              sequence_state <= SEQUENCE_BUILD;
              passes_done <= 1'b1;
            end
          end
        end

        SEQUENCE_RUN: begin
          issue_cycle <= ~issue_cycle;
          if (issue_cycle) begin
            case (slot_state)
              SLOT_PRE: begin
                slot_state <= SLOT_ITEMS;
                item <= first_item;
                group_count <= '0;
              end
              SLOT_ITEMS: begin
                if (bubble) begin
                  group_count <= '0;
                end else begin
                  item <= item + 10'd1;
                  group_count <= group_count + 5'd1;
                  if (last_item) begin
                    slot_state <= SLOT_GAP;
                    gap_count <= '0;
                  end
                end
              end
              default: begin
                gap_count <= gap_count + 2'd1;
                if (gap_count == 2'(GAP_SLOTS - 1)) begin
                  slot_state <= SLOT_PRE;
                  if (pass_two && (walk_last != 9'(ALLOC_IDS - 1))) begin
                    pass_two_short <= 1'b1;
                  end
                  if (pass_one && (walk_last != 9'd255)) begin
                    sequence_state <= SEQUENCE_SLEEP;
                  end else if (pass_four && (short_pass || pass_two_short)) begin
                    sequence_state <= SEQUENCE_SLEEP;
                  end else if (pass_four) begin
                    sequence_state <= SEQUENCE_BUILD;
                    passes_done <= 1'b1;
                  end else if (pass_two && !demand_seen && poll_found) begin
                    pass_number <= 2'd3;
                    short_pass <= 1'b1;
                  end else if (pass_two && !demand_seen) begin
                    sequence_state <= SEQUENCE_SLEEP;
                  end else begin
                    pass_number <= pass_number + 2'd1;
                  end
                end
              end
            endcase
          end
        end

        // The branch opens again for the cycle in which the full walk starts
        // pass 2, or ends pass 4
        SEQUENCE_SLEEP: begin
          if (pass_one && pass_two_resume) begin
            sequence_state <= SEQUENCE_RUN;
            pass_number <= 2'd1;
            issue_cycle <= 1'b1;
          end else if (!pass_one && passes_resume) begin
            sequence_state <= SEQUENCE_BUILD;
            passes_done <= 1'b1;
          end
        end

        default: begin
          if (build_wait != 2'd0) begin
            build_wait <= build_wait - 2'd1;
          end else if (!build_busy) begin
            sequence_state <= SEQUENCE_IDLE;
          end
        end
      endcase
    end
  end

  // Full passes end in the cycle that the pass timer names
  always_ff @(posedge clk) begin
    if (srst_n && (sequence_state == SEQUENCE_RUN) && issue_cycle && (slot_state == SLOT_GAP)
        && (gap_count == 2'(GAP_SLOTS - 1)) && pass_four && !short_pass && !pass_two_short) begin
      assert (passes_resume)
        else $error("dba_passes: the full passes do not end with the pass timer");
    end
  end

  assign sequencer_busy = (sequence_state != SEQUENCE_IDLE);
  assign sequencer_asleep = (sequence_state == SEQUENCE_SLEEP);

  // Settings of the map under way, taken at the start
  always_ff @(posedge clk) begin
    if (!srst_n || sequence_start) begin
      map_number <= srst_n ? frame_number + 16'd1 : '0;
      map_parity <= srst_n && !frame_number[0];
      active_phase <= srst_n ? build_phase : '0;
      passes_enabled <= srst_n && dba_enable;
      words_frame <= srst_n ? frame_words : '0;
      words_guard <= srst_n ? guard_words : '0;
    end
  end

  // Read requests
  always_comb begin
    pass_desc_read = 1'b0;
    pass_desc_index = '0;
    pass_cred_read = 1'b0;
    pass_fixed_read = 1'b0;
    pass_fixed_entry = item[7:0];
    if ((sequence_state == SEQUENCE_RUN) && issue_cycle) begin
      if (slot_state == SLOT_PRE) begin
        pass_desc_read = !pass_one;
        pass_desc_index = first_item[8:0];
      end else if (issue_item) begin
        if (pass_one) begin
          pass_fixed_read = 1'b1;
        end else begin
          pass_cred_read = 1'b1;
          pass_desc_read = !last_item;
          pass_desc_index = item[8:0] + 9'd1;
        end
      end
    end
  end

  // History read, pass 2 only
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hist_read_enable <= 1'b0;
    end else begin
      hist_read_enable <= pass_desc_read & pass_two;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (pass_desc_read && pass_two)) begin
      hist_read_addr <= srst_n ? pass_desc_index : '0;
    end
  end

  // Read data arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cred_issued <= '0;
      desc_issued <= '0;
    end else begin
      cred_issued <= {cred_issued[1:0], pass_cred_read | pass_fixed_read};
      desc_issued <= {desc_issued[1:0], pass_desc_read};
    end
  end

  // Each stage of the index pipes loads only behind a read, which is the
  // only time that its value is used
  always_ff @(posedge clk) begin
    if (pass_cred_read || pass_fixed_read) begin
      cred_index_pipe[0] <= pass_fixed_read ? {1'b0, item[7:0]} : item[8:0];
    end
    if (cred_issued[0]) begin
      cred_index_pipe[1] <= cred_index_pipe[0];
    end
    if (cred_issued[1]) begin
      cred_index_pipe[2] <= cred_index_pipe[1];
    end
    if (pass_desc_read) begin
      desc_index_pipe[0] <= pass_desc_index;
    end
    if (desc_issued[0]) begin
      desc_index_pipe[1] <= desc_index_pipe[0];
    end
    if (desc_issued[1]) begin
      desc_index_pipe[2] <= desc_index_pipe[1];
    end
  end

  assign cred_arrive = cred_issued[2];
  assign desc_arrive = desc_issued[2];
  assign arrive_index = cred_index_pipe[2];
  assign desc_arrive_index = desc_index_pipe[2];

  // Descriptor fields and history sum
  assign poll_sum = map_number[6:0] + desc_arrive_index[6:0];
  assign poll_mask = 7'((8'd1 << desc_rdata[7:5]) - 8'd1);

  always_ff @(posedge clk) begin
    if (desc_arrive) begin
      pre_enable <= desc_rdata[63];
      pre_class <= desc_rdata[38:37];
      pre_assured <= desc_rdata[36:24];
      pre_maximum <= desc_rdata[23:11];
      pre_share <= desc_rdata[10:8];
      pre_poll_hit <= ((poll_sum & poll_mask) == 7'd0);
      pre_history <= {1'b0, hist_rdata[31:16]} + {1'b0, hist_rdata[15:0]};
    end
  end

  always_comb begin
    case (pass_number)
      2'd1: pre_eligible = pre_enable && ((pre_class == 2'd1) || (pre_class == 2'd2));
      2'd2: pre_eligible = pre_enable && (pre_class == 2'd2);
      2'd3: pre_eligible = pre_enable && (pre_class == 2'd3);
      default: pre_eligible = 1'b0;
    endcase
  end

  // The second step changes only in the cycle after a descriptor arrives. A
  // new pass or budget always comes with the descriptor of its first item.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_fresh <= 1'b0;
    end else begin
      pre_fresh <= desc_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_fresh) begin
      ready_eligible <= pre_eligible;
      ready_pollable <= pass_four && pre_enable && (pre_class != 2'd0) && pre_poll_hit;
      ready_served <= pre_enable && (pre_class != 2'd0);
      ready_assured <= pre_assured;
      ready_maximum <= pre_maximum;
      ready_history <= pre_history;
      ready_history_assured <= {1'b0, pre_history} + {5'd0, pre_assured};
      ready_history_saturated <= {1'b0, pre_history} + {4'd0, ESTIMATE_MAX};
      ready_cap <= pass_two ? 16'hFFFF : (words_left_start >> pre_share);
    end
  end

  // Grant, first step
  assign report = cred_rdata[63:40];
  assign grant_stored = cred_rdata[39:24];
  assign estimate_stored = cred_rdata[23:10];
  assign tag_stored = cred_rdata[9:0];

  assign report_covered = (report <= {7'd0, ready_history});
  assign report_above_assured = (report >= {6'd0, ready_history_assured});
  assign report_saturated = (report >= {6'd0, ready_history_saturated});
  assign report_excess = report - {7'd0, ready_history};

  assign estimate_room = {3'd0, estimate_stored} - {1'b0, grant_stored};
  assign maximum_room = {4'd0, ready_maximum} - {1'b0, grant_stored};
  assign estimate_below_maximum = ({1'b0, ready_maximum} > estimate_stored);
  assign room_chosen = estimate_below_maximum ? estimate_room : maximum_room;

  always_comb begin
    if (pass_two) begin
      if (report_covered) begin
        estimate_comb = '0;
      end else if (report_saturated) begin
        estimate_comb = ESTIMATE_MAX;
      end else begin
        estimate_comb = report_excess[13:0];
      end
      if (!ready_eligible || report_covered) begin
        request_comb = '0;
      end else if (report_above_assured) begin
        request_comb = ready_assured;
      end else begin
        request_comb = report_excess[12:0];
      end
    end else begin
      estimate_comb = estimate_stored;
      if (!ready_eligible || room_chosen[16]) begin
        request_comb = '0;
      end else begin
        request_comb = room_chosen[12:0];
      end
    end
  end

  assign tag_comb = (tag_stored[9] && (tag_stored[8] != map_parity)) ? 10'd0 : tag_stored;

  // Quiet map detection
  // With every estimate at 0, pass 2 grants nothing and pass 3 has nothing to
  // add. Pass 4 can then change only an enabled index of class 1 to 3, by its
  // poll, so the span of those indices is all that it has to walk.
  always_ff @(posedge clk) begin
    if ((sequence_state == SEQUENCE_RUN) && issue_cycle && (slot_state == SLOT_PRE) && pass_two) begin
      demand_seen <= 1'b0;
      poll_found <= 1'b0;
    end else if (cred_arrive && pass_two) begin
      if (estimate_comb != 14'd0) begin
        demand_seen <= 1'b1;
      end
      if (ready_served) begin
        poll_found <= 1'b1;
        poll_last <= arrive_index;
        if (!poll_found) begin
          poll_first <= arrive_index;
        end
      end
    end
  end

  // Walk spans
  // Each of passes 1 and 2 takes the end of its span in its first slot. Every
  // entry above the end of pass 1 is invalid, and every index above the end
  // of pass 2 is clean (report, grant and estimate 0, no valid owner tag, no
  // enabled class 1 to 3 descriptor), so a walk over them would change
  // nothing. Both walks start at 0, so every item is read in the cycle of the
  // full walk.
  assign fixed_take = (sequence_state == SEQUENCE_RUN) && issue_cycle && (slot_state == SLOT_PRE) && pass_one;
  assign span_take = (sequence_state == SEQUENCE_RUN) && issue_cycle && (slot_state == SLOT_PRE) && pass_two;
  assign fixed_arrive = cred_arrive && pass_one;
  assign fixed_arrive_entry = arrive_index[7:0];

  // Pass 2 writes g = 0 and E = 0 into an index that is not served and whose
  // report is 0, so only the report, the tag it leaves and the class decide.
  assign pass_cred_dirty = pass_two && ((report != 24'd0) || tag_comb[9] || ready_served);

  // A report above the end that the FIFO takes while pass 2 still walks its
  // items raises the end in the next cycle. The walk then reads that index in
  // the cycle of the full walk, before or after the report's write exactly as
  // the full walk would.
  assign walk_raise = (sequence_state == SEQUENCE_RUN) && pass_two && (slot_state == SLOT_ITEMS) && (span_bound > walk_last);

  always_ff @(posedge clk) begin
    if (!srst_n || fixed_take || span_take || walk_raise) begin
      if (!srst_n) begin
        walk_last <= 9'(ALLOC_IDS - 1);
      end else if (fixed_take) begin
        walk_last <= {1'b0, fixed_span};
      end else begin
        walk_last <= span_bound;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= cred_arrive & !pass_one;
    end
  end

  // The write data of passes 2 to 4 comes from these registers in the cycle
  // after the credit word arrives, so they load only then.
  always_ff @(posedge clk) begin
    if (cred_arrive && !pass_one) begin
      step_request <= request_comb;
      step_base <= pass_two ? 16'd0 : grant_stored;
      step_limit <= (words_left < ready_cap) ? words_left : ready_cap;
      step_pollable <= ready_pollable;
      step_estimate <= estimate_comb;
      step_tag <= tag_comb;
    end
  end

  // Grant, second step
  assign base_zero = (step_base == 16'd0);
  assign blocked = base_zero && (entries_left == 9'd0);
  assign request_fits = ({3'd0, step_request} <= step_limit);
  assign grant_with_request = step_base + {3'd0, step_request};
  assign grant_with_limit = step_base + step_limit;

  always_comb begin
    if (blocked) begin
      grant_step = step_base;
    end else if (request_fits) begin
      grant_step = grant_with_request;
    end else begin
      grant_step = grant_with_limit;
    end
  end

  assign grant_step_zero = base_zero && (blocked || (step_request == 13'd0) || (step_limit == 16'd0));
  assign poll_take = step_pollable && grant_step_zero && (entries_left != 9'd0) && (words_left != 16'd0);
  assign grant_new = poll_take ? 16'd1 : grant_step;
  assign entry_taken = base_zero && (!grant_step_zero || poll_take);

  always_comb begin
    if (poll_take) begin
      words_left_next = words_left - 16'd1;
    end else if (blocked) begin
      words_left_next = words_left;
    end else if (request_fits) begin
      words_left_next = words_left - {3'd0, step_request};
    end else begin
      words_left_next = words_left - step_limit;
    end
  end

  assign pass_cred_din = pass_two ? {24'd0, grant_new, step_estimate, step_tag} : {24'd0, grant_new, 24'd0};

  // Pass 1 windows
  assign phase_mask = fixed_rdata[62:55];
  assign window_active_comb = fixed_rdata[63] && phase_mask[active_phase];

  always_ff @(posedge clk) begin
    window_active <= cred_arrive && pass_one && window_active_comb;
  end

  always_ff @(posedge clk) begin
    if (cred_arrive && pass_one) begin
      window_words <= {1'b0, fixed_rdata[38:23]} + {9'd0, words_guard};
    end
  end

  // Indices whose owner tag pass 1 wrote in this map, cleared when pass 1
  // starts. The builder checks owner tags against this.
  always_ff @(posedge clk) begin
    if (fixed_take) begin
      tag_written <= '0;
    end else if (cred_arrive && pass_one && window_active_comb) begin
      tag_written[fixed_rdata[13:5]] <= 1'b1;
    end
  end

  assign words_free = ({8'd0, words_frame} > fixed_words_sum) ? ({8'd0, words_frame} - fixed_words_sum) : 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_words_sum <= '0;
      fixed_count <= '0;
    end else if ((sequence_state == SEQUENCE_IDLE) && start_pending) begin
      fixed_words_sum <= '0;
      fixed_count <= '0;
    end else if (window_active) begin
      fixed_words_sum <= fixed_words_sum + {7'd0, window_words};
      fixed_count <= fixed_count + 9'd1;
    end
  end


  // Running budget
  always_ff @(posedge clk) begin
    if ((sequence_state == SEQUENCE_RUN) && issue_cycle && (slot_state == SLOT_PRE)) begin
      if (pass_number == 2'd1) begin
        words_left <= words_free[15:0];
        words_left_start <= words_free[15:0];
        entries_left <= 9'd256 - fixed_count;
      end else begin
        words_left_start <= words_left;
      end
    end else if (step_valid) begin
      words_left <= words_left_next;
      if (entry_taken) begin
        entries_left <= entries_left - 9'd1;
      end
    end
  end

  // Write requests
  always_comb begin
    pass_cred_write = 1'b0;
    pass_cred_index = item[8:0];
    pass_cred_kind = pass_one ? 2'd0 : (pass_two ? 2'd1 : 2'd2);
    pass_cred_tag = {1'b1, map_parity, arrive_index[7:0]};
    if (cred_arrive) begin
      if (pass_one) begin
        pass_cred_write = window_active_comb;
        pass_cred_index = fixed_rdata[13:5];
      end else begin
        pass_cred_write = 1'b1;
        pass_cred_index = arrive_index;
      end
    end
  end

endmodule
