// The framer builds each FS frame as a stream of 128-bit beats, one a cycle.
// A planner decides for every beat what each of its four 32-bit slots carries
// (HLend, map, PLOAM, XGEM header, SDU data, idle fill or BIP) and issues the
// staging and map reads for it. Three cycles later, when the read data is in
// the SRAM wrappers' registers, the beat is assembled and handed to the FIFO.
// The whole framer runs on its gated branch. While it only sends idle fill, it
// hands the FIFO one entry for a run of up to 16 idle beats and sleeps until the
// FIFO has taken the run.
module framer
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_free,
  input  logic                         rst_n,
  input  logic                         srst_n,
  input  logic                         fifo_rst_n,
  input  logic                         cfg_rst_sys_n,
  input  logic                         framer_enable,
  input  logic                         frame_start,
  input  logic [FRAME_NUMBER_BITS-1:0] frame_number,
  input  logic [3:0]                   line_open_number,
  input  logic                         line_open,
  input  logic                         line_taken,
  output logic                         map_rd_en,
  output logic                         map_rd_half,
  output logic [7:0]                   map_rd_pair,
  input  logic [127:0]                 map_rd_data,
  input  logic                         map_wr_active,
  input  logic [1:0]                   map_valid,
  input  logic [FRAME_NUMBER_BITS-1:0] map_number0,
  input  logic [FRAME_NUMBER_BITS-1:0] map_number1,
  input  logic [8:0]                   map_count0,
  input  logic [8:0]                   map_count1,
  input  logic [1:0]                   ploam_valid,
  input  logic [383:0]                 ploam_data0,
  input  logic [383:0]                 ploam_data1,
  output logic [1:0]                   ploam_sent_toggle,
  input  logic                         sdu_valid,
  input  logic [15:0]                  sdu_port_id,
  input  logic [12:0]                  sdu_length,
  output logic                         sdu_pop,
  output logic [3:0]                   stage_rd_en,
  output logic [10:0]                  stage_rd_addr,
  input  logic [127:0]                 stage_rd_data,
  output logic [11:0]                  stage_release_addr,
  output logic                         fifo_wr_valid,
  input  logic                         fifo_wr_ready,
  input  logic                         fifo_wr_room,
  output logic [127:0]                 fifo_wr_data,
  output logic                         fifo_wr_sof,
  output logic                         fifo_wr_half,
  output logic                         fifo_wr_idle,
  output logic                         fifo_wr_idle_phase,
  output logic [3:0]                   fifo_wr_number,
  output logic [3:0]                   fifo_wr_run,
  output logic                         framer_clk_en_next,
  output logic                         fifo_clk_en_next
);

  // Frame geometry in 32-bit words: the payload ends at word 33,857, the BIP
  // is word 33,857 and sits in slot 1 of beat 8,464.
  localparam logic [15:0] PAYLOAD_END = 16'd33857;
  localparam logic [13:0] LAST_BEAT   = 14'd8464;
  localparam logic [16:0] FRAME_SPAN  = 17'd33856;

  // Slot contents
  localparam logic [3:0] SLOT_ZERO      = 4'd0;
  localparam logic [3:0] SLOT_DATA      = 4'd1;
  localparam logic [3:0] SLOT_XGEM_HI   = 4'd2;
  localparam logic [3:0] SLOT_XGEM_LO   = 4'd3;
  localparam logic [3:0] SLOT_PREV_LO   = 4'd4;
  localparam logic [3:0] SLOT_IDLE0_HI  = 4'd5;
  localparam logic [3:0] SLOT_IDLE0_LO  = 4'd6;
  localparam logic [3:0] SLOT_IDLE4_HI  = 4'd7;
  localparam logic [3:0] SLOT_IDLE4_LO  = 4'd8;
  localparam logic [3:0] SLOT_IDLE8_HI  = 4'd9;
  localparam logic [3:0] SLOT_IDLE8_LO  = 4'd10;
  localparam logic [3:0] SLOT_HLEND     = 4'd11;
  localparam logic [3:0] SLOT_MAP       = 4'd12;
  localparam logic [3:0] SLOT_PLOAM     = 4'd13;
  localparam logic [3:0] SLOT_BIP       = 4'd14;

  // Item that continues into a beat
  localparam logic [1:0] ITEM_HEADER = 2'd0;
  localparam logic [1:0] ITEM_SDU    = 2'd1;
  localparam logic [1:0] ITEM_IDLE   = 2'd2;

  // Pipeline advance

  logic advance;
  logic step;
  logic issue;
  logic run_step;
  logic out_valid;
  logic hold_valid;
  logic discard;

  // The whole pipeline stops while the FIFO refuses the output beat. The
  // staging and map read enables are qualified with advance, so a stalled beat
  // never issues a second read and the SRAM outputs keep their data.
  assign advance = !out_valid || fifo_wr_ready || discard;

  // Planner state

  logic        frame_active;
  logic [15:0] active_number;
  logic [15:0] next_number;
  logic [15:0] setup_number;
  logic        go;
  logic        go_next;
  logic        read_active;
  logic        quiet;

  logic [13:0] beat;
  logic [15:0] words_left;
  logic        first_beat;
  logic        last_beat;

  logic [11:0] item_left;
  logic [1:0]  item_kind;
  logic        item_lo;
  logic [1:0]  item_variant;
  logic [10:0] map_left;
  logic [2:0]  ploam_group;

  logic        frame_odd_map;
  logic [1:0]  frame_take;
  logic [31:0] frame_hlend;

  logic [11:0] read_ptr;

  logic        head_valid;
  logic [15:0] head_port;
  logic [12:0] head_length;
  logic [10:0] head_need;
  logic [16:0] head_delta;
  logic        second_valid;
  logic [15:0] second_port;
  logic [12:0] second_length;
  logic [10:0] second_need;
  logic [16:0] second_delta;
  logic        fragment_fix;
  logic [10:0] fragment_words;
  logic        head_ready;
  logic        head_cut;
  logic        head_drop;
  logic [11:0] head_drop_end;

  // Next frame setup

  logic        map_ready;
  logic [8:0]  setup_count;
  logic [1:0]  setup_take;
  logic [7:0]  setup_ploams;
  logic [11:0] setup_header_words;
  logic [12:0] setup_hlend_hec;

  assign setup_number = frame_active ? active_number + 16'd1 : next_number;
  assign map_ready = setup_number[0] ? (map_valid[1] && map_number1 == setup_number)
                                     : (map_valid[0] && map_number0 == setup_number);
  assign setup_count = setup_number[0] ? map_count1 : map_count0;
  assign setup_take = ploam_valid;
  assign setup_ploams = {6'd0, ploam_valid[1] & ploam_valid[0], ploam_valid[1] ^ ploam_valid[0]};
  assign setup_header_words = 12'd1 + {2'd0, setup_count, 1'b0}
                            + (ploam_valid[0] ? 12'd12 : 12'd0)
                            + (ploam_valid[1] ? 12'd12 : 12'd0);

  hec13 u_hlend_hec (
    .data ({32'd0, 2'd0, setup_count, setup_ploams}),
    .hec  (setup_hlend_hec)
  );

  // Beat decision

  logic        boundary;
  logic [1:0]  boundary_slot;
  logic [2:0]  boundary_limit;
  logic        left_small;
  logic [3:0]  left_low;
  logic        first_frame;
  logic        whole;
  logic        fragment_end;
  logic        fragment_idle;
  logic        first_sdu;
  logic [1:0]  first_variant;
  logic [3:0]  first_end;
  logic        second_frame;
  logic [1:0]  second_variant;
  logic [3:0]  second_end;
  logic        head_take;
  logic        fragment;
  logic [10:0] fragment_size;

  logic [11:0] item_left_next;
  logic [1:0]  item_kind_next;
  logic        item_lo_next;
  logic [1:0]  item_variant_next;

  logic [3:0][3:0] slot_class;
  logic [3:0]      slot_data;
  logic [3:0][1:0] slot_prefix;
  logic [2:0]      data_count;
  logic            beat_idle;
  logic            beat_idle_phase;
  logic            plain_idle;
  logic            header_last;
  logic            map_read;
  logic [13:0]     xgem_pli;
  logic            xgem_lf;

  // Delta is the number of payload words left at the start of the beat minus
  // the head SDU's need in words. It is kept per beat, so every packing rule
  // becomes a compare with a constant of 0 to 6.
  function automatic logic delta_ge(input logic [16:0] delta, input logic [3:0] k);
    delta_ge = !delta[16] && (delta[15:3] != '0 || {1'b0, delta[2:0]} >= k);
  endfunction

  function automatic logic delta_eq(input logic [16:0] delta, input logic [3:0] k);
    delta_eq = !delta[16] && delta[15:3] == '0 && {1'b0, delta[2:0]} == k;
  endfunction

  function automatic logic [3:0] idle_hi(input logic [1:0] variant);
    idle_hi = SLOT_IDLE0_HI + {1'b0, variant, 1'b0};
  endfunction

  function automatic logic [3:0] idle_lo(input logic [1:0] variant);
    idle_lo = SLOT_IDLE0_LO + {1'b0, variant, 1'b0};
  endfunction

  // No SDU is started in a frame that will be discarded
  assign head_ready = head_valid && !discard;

  assign left_small = words_left[15:4] == '0;
  assign left_low = words_left[3:0];

  always_comb begin
    boundary = item_left[11:2] == '0;
    boundary_slot = item_left[1:0];
    boundary_limit = boundary ? {1'b0, boundary_slot} : 3'd4;

    // First boundary
    first_frame = boundary && (!left_small || left_low > {2'b0, boundary_slot});
    whole = delta_ge(head_delta, {2'b0, boundary_slot} + 4'd2)
         || delta_eq(head_delta, {2'b0, boundary_slot});
    fragment_end = !whole && !delta_ge(head_delta, {2'b0, boundary_slot})
                && (!left_small || left_low >= {2'b0, boundary_slot} + 4'd3);
    fragment_idle = !whole && delta_eq(head_delta, {2'b0, boundary_slot} + 4'd1)
                 && (!left_small || left_low >= {2'b0, boundary_slot} + 4'd5);
    first_sdu = head_ready && (whole || fragment_end || fragment_idle);

    // Idle fill at the first boundary: 12 bytes at Rm 12, 16 bytes by rule 4
    first_variant = 2'd0;
    if (!head_ready) begin
      if (left_small && left_low == {2'b0, boundary_slot} + 4'd3) begin
        first_variant = 2'd1;
      end
    end else if (!first_sdu) begin
      if (left_small && left_low == {2'b0, boundary_slot} + 4'd4) begin
        first_variant = 2'd2;
      end
    end

    // Slot after the first frame, 8 standing for the next beat or later
    if (first_sdu && whole) begin
      first_end = (head_need < 11'd5) ? {2'b0, boundary_slot} + head_need[3:0] : 4'd8;
    end else if ((first_sdu && fragment_end) || (head_ready && !first_sdu)) begin
      first_end = left_small ? ((left_low > 4'd8) ? 4'd8 : left_low) : 4'd8;
    end else if (first_sdu) begin
      first_end = left_small ? ((left_low > 4'd10) ? 4'd8 : left_low - 4'd2) : 4'd8;
    end else begin
      first_end = {2'b0, boundary_slot} + 4'd2 + {3'b0, first_variant[0]};
    end

    // Second boundary, always idle fill
    second_frame = first_frame && first_end <= 4'd3 && (!left_small || left_low > first_end);
    second_variant = (left_small && left_low == first_end + 4'd3) ? 2'd1 : 2'd0;
    second_end = first_end + 4'd2 + {3'b0, second_variant[0]};

    head_take = first_frame && first_sdu && whole;
    fragment = first_frame && first_sdu && !whole;
    fragment_size = words_left[10:0] - {9'd0, boundary_slot} - (fragment_end ? 11'd2 : 11'd4);

    if (first_sdu && whole) begin
      xgem_pli = {1'b0, head_length};
      xgem_lf = 1'b1;
    end else begin
      xgem_pli = {1'b0, fragment_size, 2'b00};
      xgem_lf = 1'b0;
    end

    // Continuation into the next beat
    item_kind_next = item_kind;
    item_variant_next = item_variant;
    item_lo_next = 1'b0;
    if (!boundary) begin
      item_left_next = item_left - 12'd4;
    end else if (second_frame) begin
      item_left_next = {8'd0, second_end} - 12'd4;
      item_kind_next = ITEM_IDLE;
      item_variant_next = second_variant;
      item_lo_next = first_end == 4'd3;
    end else if (first_frame && first_end > 4'd4) begin
      item_kind_next = first_sdu ? ITEM_SDU : ITEM_IDLE;
      item_variant_next = first_variant;
      item_lo_next = boundary_slot == 2'd3;
      if (first_sdu && whole) begin
        item_left_next = {1'b0, head_need} + {10'd0, boundary_slot} - 12'd4;
      end else if (first_sdu && fragment_idle) begin
        item_left_next = words_left[11:0] - 12'd6;
      end else if (first_sdu || head_ready) begin
        item_left_next = words_left[11:0] - 12'd4;
      end else begin
        item_left_next = {8'd0, first_end} - 12'd4;
      end
    end else begin
      item_left_next = '0;
      item_kind_next = ITEM_IDLE;
    end

    // Slot contents
    for (int j = 0; j < 4; j++) begin
      slot_class[j] = SLOT_ZERO;
      if (j < boundary_limit) begin
        case (item_kind)
          ITEM_HEADER: begin
            if (first_beat && j == 0) begin
              slot_class[j] = SLOT_HLEND;
            end else if (j < map_left) begin
              slot_class[j] = SLOT_MAP;
            end else begin
              slot_class[j] = SLOT_PLOAM;
            end
          end
          ITEM_SDU: begin
            slot_class[j] = (item_lo && j == 0) ? SLOT_PREV_LO : SLOT_DATA;
          end
          default: begin
            slot_class[j] = (item_lo && j == 0) ? idle_lo(item_variant) : SLOT_ZERO;
          end
        endcase
      end else if (first_frame && j < first_end) begin
        if (j == 32'(boundary_slot)) begin
          slot_class[j] = first_sdu ? SLOT_XGEM_HI : idle_hi(first_variant);
        end else if (j == 32'(boundary_slot) + 1) begin
          slot_class[j] = first_sdu ? SLOT_XGEM_LO : idle_lo(first_variant);
        end else begin
          slot_class[j] = first_sdu ? SLOT_DATA : SLOT_ZERO;
        end
      end else if (second_frame && j < second_end) begin
        if (j == 32'(first_end)) begin
          slot_class[j] = idle_hi(second_variant);
        end else if (j == 32'(first_end) + 1) begin
          slot_class[j] = idle_lo(second_variant);
        end
      end else if (last_beat && j == 1) begin
        slot_class[j] = SLOT_BIP;
      end
    end

    // Data slots take consecutive staging words
    data_count = '0;
    for (int j = 0; j < 4; j++) begin
      slot_data[j] = slot_class[j] == SLOT_DATA;
      slot_prefix[j] = data_count[1:0];
      data_count = data_count + {2'b0, slot_data[j]};
    end

    beat_idle = slot_class[0] == SLOT_IDLE0_HI && slot_class[1] == SLOT_IDLE0_LO
             && slot_class[2] == SLOT_IDLE0_HI && slot_class[3] == SLOT_IDLE0_LO;
    beat_idle_phase = slot_class[0] == SLOT_IDLE0_LO && slot_class[1] == SLOT_IDLE0_HI
                   && slot_class[2] == SLOT_IDLE0_LO && slot_class[3] == SLOT_IDLE0_HI;

    plain_idle = beat_idle || beat_idle_phase;

    header_last = item_kind == ITEM_HEADER && item_left <= 12'd4;
    map_read = item_kind == ITEM_HEADER && map_left > 11'd1;
  end

  // Frame control

  logic start_event;
  logic retarget;
  logic start_seen;
  logic frame_held;

  // frame_start lasts one cycle, in which this branch may be closed. The
  // framer acts on a copy one cycle later and asks for that edge.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      start_event <= 1'b0;
    end else begin
      start_event <= frame_start;
    end
  end

  // Frame start since the enable
  // Cleared while the framer is disabled, so a frame start seen before
  // framer_enable rises never counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else if (!framer_enable) begin
      start_seen <= 1'b0;
    end else if (start_event) begin
      start_seen <= 1'b1;
    end
  end

  // A frame start that overtook the frame we were waiting for, or the end of
  // a discarded frame, moves the target to the frame after the current one.
  // While the framer is disabled the target waits for the first frame start
  // after the enable.
  assign retarget = !frame_active
                 && (discard || (start_event && framer_enable && frame_number + 16'd1 != next_number));
  assign issue = advance && !quiet && (frame_active || (go && !discard));
  assign step = issue || run_step;
  assign go_next = framer_enable && start_seen && read_active && !map_wr_active && map_ready && !discard
                && !(retarget && !step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      active_number <= '0;
      next_number <= '0;
      go <= 1'b0;
    end else begin
      go <= go_next;
      if (step) begin
        if (!frame_active) begin
          frame_active <= 1'b1;
          active_number <= next_number;
        end else if (last_beat) begin
          frame_active <= 1'b0;
          next_number <= active_number + 16'd1;
        end
      end else if (retarget) begin
        next_number <= frame_number + (frame_held ? 16'd2 : 16'd1);
      end
    end
  end

  // Frame setup
  // Between frames the setup is loaded only in cycles after which a frame can
  // start, so that the first beat always sees the setup of the cycle before it.
  logic setup;

  assign setup = (step && last_beat) || (!frame_active && !step && go_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_odd_map <= 1'b0;
      frame_take <= '0;
      frame_hlend <= '0;
    end else if (setup) begin
      frame_odd_map <= setup_count[0];
      frame_take <= setup_take;
      frame_hlend <= {2'd0, setup_count, setup_ploams, setup_hlend_hec};
    end
  end

  // Beat position
  // A run covers up to 16 quiet beats. The last quiet beat of a frame starts
  // 29 words before the end of the payload, so a run never reaches the last
  // beat.
  logic [15:0] run_room;
  logic [4:0]  run_beats;
  logic [15:0] run_words_after;

  assign run_room = words_left - 16'd25;
  assign run_beats = (run_room[15:6] != '0) ? 5'd16 : {1'b0, run_room[5:2]};
  assign run_words_after = words_left - {9'd0, run_beats, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      words_left <= PAYLOAD_END;
      first_beat <= 1'b1;
      last_beat <= 1'b0;
    end else if (setup) begin
      beat <= '0;
      words_left <= PAYLOAD_END;
      first_beat <= 1'b1;
      last_beat <= 1'b0;
    end else if (run_step) begin
      beat <= beat + {9'd0, run_beats};
      words_left <= run_words_after;
      last_beat <= 1'b0;
    end else if (issue) begin
      beat <= beat + 14'd1;
      words_left <= words_left - 16'd4;
      first_beat <= 1'b0;
      last_beat <= beat == LAST_BEAT - 14'd1;
    end
  end

  // Item that continues into the next beat
  // In a run of idle beats the item stays the same, so it is not reloaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_left <= '0;
      item_kind <= ITEM_HEADER;
      item_lo <= 1'b0;
      item_variant <= '0;
    end else if (setup) begin
      item_left <= setup_header_words;
      item_kind <= ITEM_HEADER;
      item_lo <= 1'b0;
      item_variant <= '0;
    end else if (issue) begin
      item_left <= item_left_next;
      item_kind <= item_kind_next;
      item_lo <= item_lo_next;
      item_variant <= item_variant_next;
    end
  end

  // Header counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_left <= '0;
      ploam_group <= '0;
    end else if (setup) begin
      map_left <= {1'b0, setup_count, 1'b1};
      ploam_group <= 3'd0 - setup_count[3:1];
    end else if (issue && item_kind == ITEM_HEADER) begin
      map_left <= (map_left > 11'd4) ? map_left - 11'd4 : 11'd0;
      ploam_group <= ploam_group + 3'd1;
    end
  end

  // Quiet: the beat planned in this cycle is idle fill in all four slots. It
  // is set after such a beat while no SDU is queued and the payload end is
  // more than seven beats away, because the item then repeats unchanged.
  // Quiet beats are planned as runs only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else if (!frame_active || head_valid || second_valid) begin
      quiet <= 1'b0;
    end else if (run_step) begin
      quiet <= run_words_after >= 16'd29;
    end else if (issue) begin
      quiet <= plain_idle && !last_beat && words_left[15:5] != '0;
    end
  end

  // SDU queue: head and second, with delta kept per beat

  logic        head_free;
  logic        promote;
  logic        second_free;
  logic        load_second;
  logic        run_due;
  logic [16:0] delta_adjust;
  logic [15:0] left_next;
  logic [10:0] fetched_need;

  assign head_free = !head_valid || (issue && head_take);
  assign promote = head_free && second_valid;
  assign second_free = !second_valid || promote;
  assign load_second = second_free && sdu_valid && !run_due;
  assign sdu_pop = load_second;

  // At the frame wrap words_left jumps from 1 back to 33,857. A run is never
  // planned while an SDU is queued, so only single beats move a delta.
  assign delta_adjust = !issue ? 17'd0 : (last_beat ? FRAME_SPAN : -17'sd4);
  assign left_next = !issue ? words_left : (last_beat ? PAYLOAD_END : words_left - 16'd4);
  assign fetched_need = sdu_length[12:2] + {10'd0, sdu_length[1:0] != 2'b00} + 11'd2;

  // A delta is kept only while its entry is valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_port <= '0;
      head_length <= '0;
      head_need <= '0;
      head_delta <= '0;
      second_valid <= 1'b0;
      second_port <= '0;
      second_length <= '0;
      second_need <= '0;
      second_delta <= '0;
      fragment_fix <= 1'b0;
      fragment_words <= '0;
      head_cut <= 1'b0;
    end else begin
      if (promote) begin
        head_valid <= 1'b1;
        head_port <= second_port;
        head_length <= second_length;
        head_need <= second_need;
        head_delta <= second_delta + delta_adjust;
        head_cut <= 1'b0;
      end else if (issue && head_take) begin
        head_valid <= 1'b0;
        head_delta <= head_delta + delta_adjust;
        head_cut <= 1'b0;
      end else if (fragment_fix) begin
        // Shorten the head by the fragment that was just sent
        head_length <= head_length - {fragment_words, 2'b00};
        head_need <= head_need - fragment_words;
        head_delta <= head_delta + {6'd0, fragment_words} + delta_adjust;
        head_cut <= 1'b1;
      end else if (head_drop) begin
        head_valid <= 1'b0;
        head_cut <= 1'b0;
      end else if (issue && head_valid) begin
        head_delta <= head_delta + delta_adjust;
      end

      if (load_second) begin
        second_valid <= 1'b1;
        second_port <= sdu_port_id;
        second_length <= sdu_length;
        second_need <= fetched_need;
        second_delta <= {1'b0, left_next} - {6'd0, fetched_need};
      end else begin
        if (promote) begin
          second_valid <= 1'b0;
        end
        if (issue && second_valid) begin
          second_delta <= second_delta + delta_adjust;
        end
      end

      fragment_fix <= issue && fragment;
      if (issue && fragment) begin
        fragment_words <= fragment_size;
      end
    end
  end

  // Map read ownership

  logic header_done;
  logic read_active_next;

  always_comb begin
    read_active_next = read_active;
    if (!framer_enable && !frame_active) begin
      read_active_next = 1'b0;
    end else if (!read_active) begin
      if (start_seen && map_ready && !map_wr_active && !discard && (!frame_active || words_left[15:8] == '0)) begin
        read_active_next = 1'b1;
      end
    end else if (header_done || retarget) begin
      read_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= read_active_next;
    end
  end

  // Stage 1: plan registers, which also drive the staging and map reads

  logic            s1_valid;
  logic [2:0]      s1_count;
  logic [3:0][1:0] s1_prefix;
  logic [3:0]      s1_lanes;
  logic            s1_map_read;
  logic            s1_map_half;
  logic [7:0]      s1_map_pair;
  logic [3:0][3:0] s1_class;
  logic [3:0][1:0] s1_lane;
  logic [11:0]     s1_read_end;
  logic            s1_new_header;
  logic [13:0]     s1_pli;
  logic [15:0]     s1_port;
  logic            s1_lf;
  logic [2:0]      s1_ploam_group;
  logic            s1_sof;
  logic            s1_last;
  logic            s1_header_last;
  logic            s1_idle;
  logic            s1_idle_phase;
  logic [3:0]      s1_number;

  logic [3:0]      planned_number;

  assign planned_number = frame_active ? active_number[3:0] : next_number[3:0];

  // Registers that drive SRAM inputs reset synchronously. Their enables
  // include the reset, so that synthesis can still gate their clock.
  always_ff @(posedge clk) begin
    if (!srst_n || advance) begin
      s1_valid <= srst_n && issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || issue) begin
      s1_count <= srst_n ? data_count : '0;
      s1_map_read <= srst_n && map_read;
    end
  end

  // An idle beat reads no staging word. A dropped head skips its words.
  always_ff @(posedge clk) begin
    if (!srst_n || (advance && s1_valid && !s1_idle) || head_drop) begin
      read_ptr <= !srst_n ? '0 : head_drop ? head_drop_end : s1_read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (issue && map_read)) begin
      s1_map_half <= srst_n && planned_number[0];
      s1_map_pair <= srst_n ? beat[7:0] : '0;
    end
  end

  // Beat flags
  // A run takes its phase from s1_idle_phase, which the last single beat,
  // plain idle fill of the same phase, left there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_new_header <= 1'b0;
      s1_sof <= 1'b0;
      s1_last <= 1'b0;
      s1_header_last <= 1'b0;
      s1_idle <= 1'b0;
      s1_idle_phase <= 1'b0;
    end else if (issue) begin
      s1_new_header <= first_frame && first_sdu;
      s1_sof <= first_beat;
      s1_last <= last_beat;
      s1_header_last <= header_last;
      s1_idle <= plain_idle;
      s1_idle_phase <= beat_idle_phase;
    end
  end

  // The slot plan of an idle beat is never used, so the registers keep the
  // plan of the last other beat. That beat belongs to the same frame, which
  // always begins with its header, so the frame number stays right.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_prefix <= '0;
      s1_class <= '0;
      s1_ploam_group <= '0;
      s1_number <= '0;
    end else if (issue && !plain_idle) begin
      s1_prefix <= slot_prefix;
      s1_class <= slot_class;
      s1_ploam_group <= ploam_group;
      s1_number <= planned_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_pli <= '0;
      s1_port <= '0;
      s1_lf <= 1'b0;
    end else if (issue && first_frame && first_sdu) begin
      s1_pli <= xgem_pli;
      s1_port <= head_port;
      s1_lf <= xgem_lf;
    end
  end

  // The staging read pointer is advanced by each beat as it leaves stage 1,
  // which keeps the addition out of the planner's cycle.
  always_comb begin
    s1_read_end = read_ptr + {9'd0, s1_count};
    for (int l = 0; l < 4; l++) begin
      s1_lanes[l] = (2'(l) - read_ptr[1:0]) < s1_count[1:0] || s1_count == 3'd4;
    end
    for (int j = 0; j < 4; j++) begin
      s1_lane[j] = read_ptr[1:0] + s1_prefix[j];
    end
  end

  assign stage_rd_en = s1_lanes & {4{s1_valid && advance}};
  assign stage_rd_addr = read_ptr[10:0];
  assign map_rd_en = s1_map_read && s1_valid && advance;
  assign map_rd_half = s1_map_half;
  assign map_rd_pair = s1_map_pair;

  // Staging words are free once their read has been issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_release_addr <= '0;
    end else if (advance && s1_valid && !s1_idle) begin
      stage_release_addr <= s1_read_end;
    end else if (head_drop) begin
      stage_release_addr <= head_drop_end;
    end
  end

  // Stage 2: every slot word that does not come from an SRAM

  logic [12:0] s1_hec;

  hec13 u_xgem_hec (
    .data ({s1_pli, 2'b00, s1_port, 18'd0, s1_lf}),
    .hec  (s1_hec)
  );

  logic            s2_valid;
  logic [3:0][3:0] s2_class;
  logic [3:0][1:0] s2_lane;
  logic            s2_new_header;
  logic [63:0]     s2_header;
  logic [31:0]     s2_previous_lo;
  logic [2:0]      s2_ploam_group;
  logic            s2_sof;
  logic            s2_last;
  logic            s2_header_last;
  logic            s2_idle;
  logic            s2_idle_phase;
  logic [3:0]      s2_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_new_header <= 1'b0;
      s2_sof <= 1'b0;
      s2_last <= 1'b0;
      s2_header_last <= 1'b0;
      s2_idle <= 1'b0;
      s2_idle_phase <= 1'b0;
    end else if (advance && s1_valid) begin
      s2_new_header <= s1_new_header;
      s2_sof <= s1_sof;
      s2_last <= s1_last;
      s2_header_last <= s1_header_last;
      s2_idle <= s1_idle;
      s2_idle_phase <= s1_idle_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_class <= '0;
      s2_lane <= '0;
      s2_ploam_group <= '0;
      s2_number <= '0;
    end else if (advance && s1_valid && !s1_idle) begin
      s2_class <= s1_class;
      s2_lane <= s1_lane;
      s2_ploam_group <= s1_ploam_group;
      s2_number <= s1_number;
    end
  end

  // XGEM header words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_header <= '0;
      s2_previous_lo <= '0;
    end else if (advance) begin
      if (s2_valid && s2_new_header) begin
        s2_previous_lo <= s2_header[31:0];
      end
      if (s1_valid && s1_new_header) begin
        s2_header <= {s1_pli, 2'b00, s1_port, 18'd0, s1_lf, s1_hec};
      end
    end
  end

  // Idle XGEM headers of 8, 12 and 16 bytes
  logic [12:0] idle0_hec;
  logic [12:0] idle4_hec;
  logic [12:0] idle8_hec;
  logic [63:0] idle0_header;
  logic [63:0] idle4_header;
  logic [63:0] idle8_header;

  hec13 u_idle0_hec (
    .data ({14'd0, 2'b00, 16'hFFFF, 18'd0, 1'b1}),
    .hec  (idle0_hec)
  );

  hec13 u_idle4_hec (
    .data ({14'd4, 2'b00, 16'hFFFF, 18'd0, 1'b1}),
    .hec  (idle4_hec)
  );

  hec13 u_idle8_hec (
    .data ({14'd8, 2'b00, 16'hFFFF, 18'd0, 1'b1}),
    .hec  (idle8_hec)
  );

  assign idle0_header = {14'd0, 2'b00, 16'hFFFF, 18'd0, 1'b1, idle0_hec};
  assign idle4_header = {14'd4, 2'b00, 16'hFFFF, 18'd0, 1'b1, idle4_hec};
  assign idle8_header = {14'd8, 2'b00, 16'hFFFF, 18'd0, 1'b1, idle8_hec};

  // PLOAM stream in groups of four words, first buffer first
  logic [5:0][127:0] ploam_groups;
  logic [127:0]      ploam_current;
  logic [127:0]      ploam_previous;
  logic [2:0]        ploam_previous_group;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      ploam_groups[g] = frame_take[0] ? ploam_data0[383 - 128 * g -: 128]
                                      : ploam_data1[383 - 128 * g -: 128];
      ploam_groups[g + 3] = ploam_data1[383 - 128 * g -: 128];
    end
  end

  assign ploam_previous_group = s2_ploam_group - 3'd1;
  assign ploam_current = (s2_ploam_group < 3'd6) ? ploam_groups[s2_ploam_group] : '0;
  assign ploam_previous = (ploam_previous_group < 3'd6) ? ploam_groups[ploam_previous_group] : '0;

  // Slot sources in stage 3
  localparam logic [1:0] SOURCE_WORD = 2'd0;
  localparam logic [1:0] SOURCE_DATA = 2'd1;
  localparam logic [1:0] SOURCE_MAP  = 2'd2;
  localparam logic [1:0] SOURCE_BIP  = 2'd3;

  logic [3:0][31:0] fixed_word;
  logic [3:0][1:0]  source;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      source[j] = SOURCE_WORD;
      case (s2_class[j])
        SLOT_DATA:     source[j] = SOURCE_DATA;
        SLOT_MAP:      source[j] = SOURCE_MAP;
        SLOT_BIP:      source[j] = SOURCE_BIP;
        default:       source[j] = SOURCE_WORD;
      endcase

      case (s2_class[j])
        SLOT_XGEM_HI:  fixed_word[j] = s2_header[63:32];
        SLOT_XGEM_LO:  fixed_word[j] = s2_header[31:0];
        SLOT_PREV_LO:  fixed_word[j] = s2_previous_lo;
        SLOT_IDLE0_HI: fixed_word[j] = idle0_header[63:32];
        SLOT_IDLE0_LO: fixed_word[j] = idle0_header[31:0];
        SLOT_IDLE4_HI: fixed_word[j] = idle4_header[63:32];
        SLOT_IDLE4_LO: fixed_word[j] = idle4_header[31:0];
        SLOT_IDLE8_HI: fixed_word[j] = idle8_header[63:32];
        SLOT_IDLE8_LO: fixed_word[j] = idle8_header[31:0];
        SLOT_HLEND:    fixed_word[j] = frame_hlend;
        SLOT_PLOAM: begin
          // The PLOAM area starts at word 2N + 1, in slot 1 or slot 3
          if (!frame_odd_map) begin
            fixed_word[j] = (j == 0) ? ploam_previous[31:0] : ploam_current[127 - 32 * (j - 1) -: 32];
          end else begin
            fixed_word[j] = (j == 3) ? ploam_current[127:96] : ploam_previous[95 - 32 * j -: 32];
          end
        end
        default:       fixed_word[j] = '0;
      endcase
    end
  end

  // Stage 3: assembly from the SRAM read registers

  logic             s3_valid;
  logic             s3_done;
  logic [3:0][1:0]  s3_source;
  logic [3:0][1:0]  s3_lane;
  logic [3:0][31:0] s3_word;
  logic             s3_sof;
  logic             s3_last;
  logic             s3_header_last;
  logic             s3_idle;
  logic             s3_idle_phase;
  logic [3:0]       s3_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_sof <= 1'b0;
      s3_last <= 1'b0;
      s3_header_last <= 1'b0;
      s3_idle <= 1'b0;
      s3_idle_phase <= 1'b0;
    end else if (advance && s2_valid) begin
      s3_sof <= s2_sof;
      s3_last <= s2_last;
      s3_header_last <= s2_header_last;
      s3_idle <= s2_idle;
      s3_idle_phase <= s2_idle_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_source <= '0;
      s3_lane <= '0;
      s3_number <= '0;
    end else if (advance && s2_valid && !s2_idle) begin
      s3_source <= source;
      s3_lane <= s2_lane;
      s3_number <= s2_number;
    end
  end

  // Idle beats leave the word registers as they are
  always_ff @(posedge clk) begin
    if (advance && s2_valid && !s2_idle) begin
      s3_word <= fixed_word;
    end
  end

  logic [31:0]      map_carry;
  logic [31:0]      accumulator;
  logic [3:0][31:0] word;
  logic [127:0]     beat_data;
  logic [31:0]      beat_fold;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (s3_source[j])
        SOURCE_DATA: word[j] = stage_rd_data[127 - 32 * s3_lane[j] -: 32];
        SOURCE_MAP:  word[j] = (j == 0) ? map_carry : map_rd_data[127 - 32 * (j - 1) -: 32];
        default:     word[j] = s3_word[j];
      endcase
    end

    // The BIP covers word 0 of the last beat as well
    if (s3_source[1] == SOURCE_BIP) begin
      word[1] = accumulator ^ word[0];
    end

    beat_data = {word[0], word[1], word[2], word[3]};
    beat_fold = word[0] ^ word[1] ^ word[2] ^ word[3];
  end

  // Output register, and the hold register for a beat assembled in a stall

  logic         compose;
  logic [127:0] hold_data;
  logic         hold_sof;
  logic         hold_half;
  logic         hold_idle;
  logic         hold_idle_phase;
  logic [3:0]   hold_number;

  // A beat is assembled exactly once, in the cycle after it reaches stage 3.
  // In a stall it goes to the hold register, because the SRAM read registers
  // take the next beat's data at the following edge.
  assign compose = s3_valid && !s3_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_done <= 1'b0;
      hold_valid <= 1'b0;
      hold_sof <= 1'b0;
      hold_half <= 1'b0;
      hold_idle <= 1'b0;
      hold_idle_phase <= 1'b0;
      hold_number <= '0;
    end else if (advance) begin
      s3_done <= 1'b0;
      hold_valid <= 1'b0;
    end else if (compose) begin
      s3_done <= 1'b1;
      hold_valid <= 1'b1;
      hold_sof <= s3_sof;
      hold_half <= s3_last;
      hold_idle <= s3_idle;
      hold_idle_phase <= s3_idle_phase;
      hold_number <= s3_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && compose && !s3_idle) begin
      hold_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= hold_valid || compose;
    end
  end

  logic       out_sof;
  logic       out_half;
  logic       out_idle;
  logic       out_idle_phase;
  logic [3:0] out_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sof <= 1'b0;
      out_half <= 1'b0;
      out_idle <= 1'b0;
      out_idle_phase <= 1'b0;
      out_number <= '0;
    end else if (advance && hold_valid) begin
      out_sof <= hold_sof;
      out_half <= hold_half;
      out_idle <= hold_idle;
      out_idle_phase <= hold_idle_phase;
      out_number <= hold_number;
    end else if (advance && compose) begin
      out_sof <= s3_sof;
      out_half <= s3_last;
      out_idle <= s3_idle;
      out_idle_phase <= s3_idle_phase;
      out_number <= s3_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_data <= '0;
    end else if (advance && hold_valid && !hold_idle) begin
      fifo_wr_data <= hold_data;
    end else if (advance && !hold_valid && compose && !s3_idle) begin
      fifo_wr_data <= beat_data;
    end
  end


  // Running state of the assembly: map carry word and BIP
  // The idle fill of a beat adds nothing to the BIP, because each 8-byte idle
  // frame's two words appear twice in the beat and cancel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_carry <= '0;
      accumulator <= '0;
    end else if (compose && !s3_idle) begin
      map_carry <= map_rd_data[31:0];
      accumulator <= (s3_sof ? 32'd0 : accumulator) ^ beat_fold;
    end
  end

  // The PLOAM buffers are released once the last header beat is assembled
  assign header_done = compose && s3_header_last;

  // A sys reset keeps the toggles, because cfg keeps the valid bits and a
  // change would clear them. They are cleared only with cfg in reset as well.
  always_ff @(posedge clk) begin
    if (!srst_n && !cfg_rst_sys_n) begin
      ploam_sent_toggle <= '0;
    end else if (srst_n && header_done && !discard) begin
      ploam_sent_toggle <= ploam_sent_toggle ^ frame_take;
    end
  end

  // Frames that the PHY drops

  logic        fifo_live;
  logic [15:0] active_lead;
  logic        overtaken;
  logic        missed;
  logic        sof_written;

  sync_2ff u_flush_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (fifo_rst_n),
    .q     (fifo_live)
  );

  // A frame start numbered past the frame under way comes from an early
  // phy_frame_start. That frame's line slot has begun, so phy_if would hold
  // its first word to the next frame start and drop it, and every later frame
  // would follow one slot late.
  //
  // A beat of an earlier frame that is still in the pipeline at a frame start
  // has missed its line frame too. phy_if drops it, so that frame is cut, and
  // it then holds the first word of the frame behind it to the next frame
  // start. This is how a start between frames cuts the one with the fragment.
  logic [3:0] start_low;
  logic       pipeline_behind;

  assign start_low = frame_number[3:0];
  assign pipeline_behind = (s1_valid && s1_number != start_low) || (s2_valid && s2_number != start_low)
                        || (s3_valid && s3_number != start_low) || (hold_valid && hold_number != start_low)
                        || (out_valid && out_number != start_low);
  assign active_lead = active_number - frame_number;
  assign overtaken = start_event && ((frame_active && active_lead[15]) || pipeline_behind);

  // A line frame that began without its first word is dropped whole by
  // phy_if. Once the frame timer shows this for the frame under way, the
  // framer discards the rest of it at once. Waiting for the next frame start
  // would let the room that phy_if makes there reach the planner first, and a
  // new SDU could start in the dropped frame.
  assign missed = frame_active && active_number[3:0] == line_open_number && !line_open;

  // A first word that was not at the FIFO head at its frame start waits there
  // until the next frame start, so that frame is dropped too. The target is
  // then the frame after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_written <= 1'b0;
    end else if (!fifo_live || (step && !frame_active)) begin
      sof_written <= 1'b0;
    end else if (out_valid && out_sof && fifo_wr_ready && !discard) begin
      sof_written <= 1'b1;
    end
  end

  assign frame_held = discard && sof_written && active_number == frame_number
                   && !(line_taken && line_open_number == active_number[3:0]);

  // A reset of the FIFO, or an overtaken or dropped frame, cuts the frame under
  // way at the PHY. We still plan the rest of it, so that the SDU in progress
  // ends cleanly, but start no new SDU in it and write none of its beats.
  // Otherwise SDUs taken after the cut would be lost in a frame that the PHY
  // drops.
  logic discard_end;

  assign discard_end = discard && fifo_live && !overtaken && !frame_active
                    && !s1_valid && !s2_valid && !s3_valid && !hold_valid && !out_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      discard <= 1'b0;
    end else if (!fifo_live || overtaken || missed) begin
      discard <= 1'b1;
    end else if (discard_end) begin
      discard <= 1'b0;
    end
  end

  // The PHY drops the fragment that an SDU at the head has sent in the cut
  // frame, so the rest of that SDU is dropped too, with its staging words, as
  // the discard ends. The pipeline is empty then, so no beat moves read_ptr.
  assign head_drop = discard_end && head_cut;
  assign head_drop_end = read_ptr + {1'b0, head_need} - 12'd2;

  // Idle runs
  // A run goes straight from the planner to the FIFO, and only while nothing
  // else is in the pipeline, so the order of beats is kept. It is planned only
  // when the FIFO has room and has taken the previous run whole, which keeps
  // the framer at most one run further ahead of the PHY than with single
  // beats. In a discarded frame runs are planned without being written.
  logic pipeline_empty;
  logic pipeline_leaving;
  logic run_quiet;
  logic run_open;
  logic run_request;
  logic run_wake;
  logic run_push;

  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !hold_valid && !out_valid;
  assign pipeline_leaving = !s1_valid && !s2_valid && !s3_valid && !hold_valid && fifo_wr_ready;
  assign run_quiet = srst_n && frame_active && quiet && !head_valid && !second_valid && !fragment_fix;
  assign run_open = run_quiet && pipeline_empty;

  // While a run is due, an SDU stays at the staging output until the run is
  // written. Were it taken, the quiet planner would lose the run and plan
  // nothing until the SDU reached the head, while the PHY empties the FIFO.
  // Holding it also keeps a new delta from meeting a run's jump in words_left.
  assign run_due = run_quiet && (discard || fifo_wr_room);

  // The request is made while the last beat ahead of the run, or the last
  // reserved slot of the run before, is being written, so that a PHY that
  // takes a beat every cycle sees no gap.
  assign run_request = run_quiet && (pipeline_empty || pipeline_leaving) && !discard && fifo_wr_room
                    && !run_wake;
  assign run_step = run_open && (discard || (run_wake && fifo_wr_ready));
  assign run_push = run_step && !discard;

  // run_wake is 1 exactly when the framer asked for this edge on both of its
  // branches in the cycle before, so the FIFO and the planner both take the run.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      run_wake <= 1'b0;
    end else begin
      run_wake <= run_request;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && run_step) begin
      assert (plain_idle && beat_idle_phase == s1_idle_phase && run_beats != '0
              && item_left_next == item_left && item_kind_next == item_kind
              && item_lo_next == item_lo && item_variant_next == item_variant)
        else $error("framer: a run does not start with plain idle fill");
    end
  end

  // FIFO write port
  assign fifo_wr_valid = (out_valid && !discard) || run_push;
  assign fifo_wr_sof = out_valid && out_sof;
  assign fifo_wr_half = out_valid && out_half;
  assign fifo_wr_idle = out_valid ? out_idle : 1'b1;
  assign fifo_wr_idle_phase = out_valid ? out_idle_phase : s1_idle_phase;
  assign fifo_wr_number = out_number;
  assign fifo_wr_run = out_valid ? 4'd0 : run_beats[3:0] - 4'd1;

  // Clock requests
  // The framer sleeps in two states: between frames with nothing to do, and
  // in idle fill while it waits for room for the next run. Every other state
  // asks for the next edge. A sleeping framer asks for an edge whenever an
  // input would change its state, and acts on the input one cycle later.
  logic settled;
  logic wake;

  assign settled = srst_n && !go && !discard && !fragment_fix && pipeline_empty
                && (frame_active ? (quiet && !head_valid && !second_valid)
                                 : (!quiet && (head_valid || !second_valid)));

  assign wake = ((frame_start || start_event) && (framer_enable || frame_active))
             || (start_seen && !framer_enable)
             || (go_next != go)
             || (read_active_next != read_active)
             || ((!fifo_live || missed) && !discard)
             || (sdu_valid && second_free)
             || run_request
             || (run_step && run_words_after < 16'd29);

  assign framer_clk_en_next = !settled || wake;
  assign fifo_clk_en_next = s3_valid || hold_valid || out_valid || run_request || !srst_n;

endmodule
