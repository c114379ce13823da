// Start-time placement of the map builder.
// The placer keeps the accumulator acc (next free word) and compares each
// ONU group's total with the gap up to the next fixed window. A group that
// fits is placed whole, one member a cycle; one that does not is trimmed to
// the gap when the gap holds min_burst + guard words, and otherwise the window
// is placed first, followed by its owner group, and the group is compared
// with the next gap. Every member also gets its placed grant (or 0) written
// to the grant history.
module map_place
  import xgtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        hold,
  input  logic        blank,
  input  logic [15:0] frame_words,
  input  logic [7:0]  guard_words,
  input  logic [15:0] min_burst,
  output logic        finished,

  input  logic        group_valid,
  input  logic [8:0]  group_first,
  input  logic [3:0]  group_last,
  input  logic [16:0] group_sum,
  output logic        group_pop,
  input  logic [13:0] member_alloc_id,
  input  logic [12:0] member_grant,
  output logic        member_release,
  input  logic        walk_done,

  input  logic        head_present,
  input  logic        head_resolved,
  input  logic [15:0] head_start,
  input  logic [15:0] head_size,
  input  logic [13:0] head_alloc_id,
  input  logic [8:0]  head_owner,
  input  logic        head_match,
  output logic        head_pop,
  input  logic        windows_done,

  input  logic        head_fetched,
  input  logic        owner_ready,
  input  logic [8:0]  owner_first,
  input  logic [3:0]  owner_last,
  input  logic [16:0] owner_sum,
  output logic [3:0]  owner_slot,
  input  logic [13:0] owner_alloc_id,
  input  logic [12:0] owner_grant,
  output logic        owner_release,

  output logic        emit_valid,
  output logic        emit_entry,
  output logic        emit_dynamic,
  output logic [8:0]  emit_index,
  output logic [13:0] emit_alloc_id,
  output logic [15:0] emit_start,
  output logic [15:0] emit_grant
);

  typedef enum logic [3:0] {
    PLACE_IDLE,
    PLACE_NEXT,
    PLACE_DECIDE,
    PLACE_WINDOW,
    PLACE_OWNER_WAIT,
    PLACE_OWNER_DECIDE,
    PLACE_EMIT,
    PLACE_BLANK,
    PLACE_FINISH
  } place_state_t;

  place_state_t state;

  logic [15:0] words_frame;
  logic [7:0]  words_guard;
  logic [16:0] burst_floor;

  logic [17:0] acc;
  logic [15:0] gap_end;
  logic        gap_known;

  logic        group_loaded;
  logic [8:0]  group_first_held;
  logic [3:0]  group_last_held;
  logic [16:0] group_sum_held;

  logic        from_owner;
  logic [8:0]  run_first;
  logic [3:0]  run_member;
  logic [3:0]  run_last;
  logic [16:0] run_room;
  logic [17:0] run_position;
  logic [17:0] run_limit;
  logic [17:0] run_acc_after;

  logic [16:0] decide_sum;
  logic [19:0] gap_room;
  logic [18:0] decide_end;
  logic [18:0] decide_floor_end;
  logic        decide_over;
  logic        decide_fits;
  logic        decide_trims;
  logic [16:0] decide_room;
  logic [17:0] decide_acc_trim;
  logic [17:0] decide_limit;
  logic [17:0] decide_trim_limit;
  logic [17:0] decide_run_limit;
  logic [17:0] window_end;

  logic [12:0] owner_member_grant;
  logic [13:0] owner_member_alloc_id;
  logic [12:0] member_words;
  logic [13:0] member_id;
  logic [17:0] room_left_owner;
  logic [17:0] room_left_walk;
  logic [17:0] room_left;
  logic        member_cut;
  logic [16:0] member_taken;
  logic [17:0] position_with_words;

  logic [9:0]  blank_index;
  logic        run_ending;
  logic        walk_waiting;

  // Hand-over signals
  // hold stops the placer for a cycle in which the emitter cannot take an
  // entry, so nothing is taken from the walk or the windows then.
  assign run_ending = (state == PLACE_EMIT) && (run_member == run_last);
  assign walk_waiting = group_loaded && from_owner;
  assign group_pop = !hold && group_valid && ((state == PLACE_NEXT) && !group_loaded || run_ending && !walk_waiting);
  assign member_release = !hold && (state == PLACE_EMIT) && !from_owner;
  assign owner_release = !hold && (state == PLACE_EMIT) && from_owner && (run_member == run_last);
  assign head_pop = !hold && (state == PLACE_WINDOW) && head_resolved && head_fetched;

  // The next gap end is registered, so that the accumulator path is one add,
  // one compare with a flop and a select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_end <= '0;
      gap_known <= 1'b0;
    end else begin
      gap_end <= head_present ? head_start : words_frame;
      gap_known <= head_present || windows_done;
    end
  end

  // Accumulator decision
  assign decide_sum = from_owner ? owner_sum : group_sum_held;
  assign decide_end = {1'b0, acc} + {2'd0, decide_sum} + {11'd0, words_guard};
  assign decide_floor_end = {1'b0, acc} + {2'd0, burst_floor};
  assign decide_over = (acc >= {2'd0, gap_end});
  assign gap_room = {4'd0, gap_end} - {2'd0, acc} - {12'd0, words_guard};

  // The fit is tested as sum <= gap_end - acc - guard, because the owner sum
  // arrives late through the buffer select and should meet a compare only.
  assign decide_fits = !decide_over && !gap_room[19] && ({3'd0, decide_sum} <= gap_room);
  assign decide_trims = decide_over ? (burst_floor == 17'd0) : (decide_floor_end <= {3'd0, gap_end});
  assign decide_room = decide_over ? 17'd0 : gap_room[16:0];
  assign decide_acc_trim = decide_over ? acc : {2'd0, gap_end};
  assign decide_limit = acc + {1'b0, decide_sum};
  assign decide_trim_limit = decide_over ? acc : {2'd0, gap_end} - {10'd0, words_guard};
  assign window_end = {2'd0, head_start} + {2'd0, head_size} + {10'd0, words_guard};

  always_comb begin
    if (decide_fits) begin
      decide_run_limit = decide_limit;
    end else if (decide_trims) begin
      decide_run_limit = decide_trim_limit;
    end else begin
      decide_run_limit = acc;
    end
  end

  // Owner member fetch
  // The owner buffer is read one cycle ahead into registers, because its
  // 16-way select on top of the cut arithmetic does not fit in a cycle.
  assign owner_slot = (state == PLACE_EMIT) ? run_member + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!hold) begin
      owner_member_grant <= owner_grant;
      owner_member_alloc_id <= owner_alloc_id;
    end
  end

  // Member cut
  // run_limit is run_position + run_room, fixed for the whole run, so a cut
  // member ends at run_limit and no second adder waits for the compare. The
  // room is taken from both member sources at once and selected after.
  assign member_words = from_owner ? owner_member_grant : member_grant;
  assign member_id = from_owner ? owner_member_alloc_id : member_alloc_id;
  assign room_left_owner = {1'b0, run_room} - {5'd0, owner_member_grant};
  assign room_left_walk = {1'b0, run_room} - {5'd0, member_grant};
  assign room_left = from_owner ? room_left_owner : room_left_walk;
  assign member_cut = room_left[17];
  assign member_taken = member_cut ? run_room : {4'd0, member_words};
  assign position_with_words = run_position + {5'd0, member_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PLACE_IDLE;
      words_frame <= '0;
      words_guard <= '0;
      burst_floor <= '0;
      acc <= '0;
      group_loaded <= 1'b0;
      group_first_held <= '0;
      group_last_held <= '0;
      group_sum_held <= '0;
      from_owner <= 1'b0;
      run_first <= '0;
      run_member <= '0;
      run_last <= '0;
      run_room <= '0;
      run_position <= '0;
      run_limit <= '0;
      run_acc_after <= '0;
      blank_index <= '0;
      finished <= 1'b0;
      emit_valid <= 1'b0;
      emit_entry <= 1'b0;
      emit_dynamic <= 1'b0;
      emit_index <= '0;
      emit_alloc_id <= '0;
      emit_start <= '0;
      emit_grant <= '0;
    end else if (hold) begin
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      emit_valid <= 1'b0;

      case (state)
        PLACE_IDLE: begin
          if (start) begin
            words_frame <= frame_words;
            words_guard <= guard_words;
            burst_floor <= {1'b0, min_burst} + {9'd0, guard_words};
            acc <= '0;
            group_loaded <= 1'b0;
            blank_index <= '0;
            state <= blank ? PLACE_BLANK : PLACE_NEXT;
          end
        end

        // Next piece of work
        PLACE_NEXT: begin
          if (group_loaded) begin
            from_owner <= 1'b0;
            state <= PLACE_DECIDE;
          end else if (group_valid) begin
            group_first_held <= group_first;
            group_last_held <= group_last;
            group_sum_held <= group_sum;
            from_owner <= 1'b0;
            if (group_sum == 17'd0) begin
              run_first <= group_first;
              run_member <= '0;
              run_last <= group_last;
              run_room <= '0;
              run_position <= acc;
              run_limit <= acc;
              run_acc_after <= acc;
              state <= PLACE_EMIT;
            end else begin
              group_loaded <= 1'b1;
              state <= PLACE_DECIDE;
            end
          end else if (walk_done) begin
            if (head_present) begin
              state <= PLACE_WINDOW;
            end else if (windows_done) begin
              state <= PLACE_FINISH;
            end
          end
        end

        PLACE_DECIDE: begin
          if (gap_known) begin
            from_owner <= 1'b0;
            run_first <= group_first_held;
            run_member <= '0;
            run_last <= group_last_held;
            run_position <= acc;
            run_limit <= decide_run_limit;
            if (decide_fits) begin
              run_room <= group_sum_held;
              run_acc_after <= decide_end[17:0];
              state <= PLACE_EMIT;
            end else if (decide_trims) begin
              run_room <= decide_room;
              run_acc_after <= decide_acc_trim;
              state <= PLACE_EMIT;
            end else if (head_present) begin
              state <= PLACE_WINDOW;
            end else begin
              run_room <= '0;
              run_acc_after <= acc;
              state <= PLACE_EMIT;
            end
          end
        end

        // A window waits until its owner group is settled
        PLACE_WINDOW: begin
          if (head_resolved && head_fetched) begin
            emit_valid <= 1'b1;
            emit_entry <= 1'b1;
            emit_dynamic <= 1'b0;
            emit_index <= head_owner;
            emit_alloc_id <= head_alloc_id;
            emit_start <= head_start;
            emit_grant <= head_size;
            acc <= window_end;
            state <= head_match ? PLACE_OWNER_WAIT : PLACE_NEXT;
          end
        end

        PLACE_OWNER_WAIT: begin
          if (owner_ready) begin
            from_owner <= 1'b1;
            run_first <= owner_first;
            run_member <= '0;
            run_last <= owner_last;
            run_position <= acc;
            run_limit <= acc;
            if (owner_sum == 17'd0) begin
              run_room <= '0;
              run_acc_after <= acc;
              state <= PLACE_EMIT;
            end else begin
              state <= PLACE_OWNER_DECIDE;
            end
          end
        end

        // An owner group never passes another window
        PLACE_OWNER_DECIDE: begin
          if (gap_known) begin
            run_limit <= decide_run_limit;
            if (decide_fits) begin
              run_room <= owner_sum;
              run_acc_after <= decide_end[17:0];
            end else if (decide_trims) begin
              run_room <= decide_room;
              run_acc_after <= decide_acc_trim;
            end else begin
              run_room <= '0;
              run_acc_after <= acc;
            end
            state <= PLACE_EMIT;
          end
        end

        PLACE_EMIT: begin
          emit_valid <= 1'b1;
          emit_entry <= (member_taken != 17'd0);
          emit_dynamic <= 1'b1;
          emit_index <= run_first + {5'd0, run_member};
          emit_alloc_id <= member_id;
          emit_start <= run_position[15:0];
          emit_grant <= member_taken[15:0];
          run_room <= member_cut ? 17'd0 : room_left[16:0];
          run_position <= member_cut ? run_limit : position_with_words;
          run_member <= run_member + 4'd1;
          // Next group without a pause
          if (run_ending) begin
            acc <= run_acc_after;
            from_owner <= 1'b0;
            if (walk_waiting) begin
              state <= PLACE_DECIDE;
            end else if (group_pop) begin
              group_first_held <= group_first;
              group_last_held <= group_last;
              group_sum_held <= group_sum;
              run_first <= group_first;
              run_member <= '0;
              run_last <= group_last;
              if (group_sum == 17'd0) begin
                group_loaded <= 1'b0;
                run_room <= '0;
                run_position <= run_acc_after;
                run_limit <= run_acc_after;
                state <= PLACE_EMIT;
              end else begin
                group_loaded <= 1'b1;
                state <= PLACE_DECIDE;
              end
            end else begin
              group_loaded <= 1'b0;
              state <= PLACE_NEXT;
            end
          end
        end

        // With dba_enable clear only the history half is cleared
        PLACE_BLANK: begin
          emit_valid <= 1'b1;
          emit_entry <= 1'b0;
          emit_dynamic <= 1'b1;
          emit_index <= blank_index[8:0];
          emit_grant <= '0;
          blank_index <= blank_index + 10'd1;
          if (blank_index == 10'(ALLOC_IDS - 1)) begin
            state <= PLACE_FINISH;
          end
        end

        default: begin
          finished <= 1'b1;
          state <= PLACE_IDLE;
        end
      endcase
    end
  end

endmodule
