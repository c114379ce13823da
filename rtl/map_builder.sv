// Map builder: turns the final grants and the active fixed windows into map N+1.
// After passes_done the walk reads the descriptors in ONU groups while the
// window unit looks up the windows and their owner groups, and the placer gives
// every allocation its start time. The emitter writes each entry with its HEC
// into the half of map N+1, the history and the north copy.
module map_builder
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_map,
  input  logic                         rst_n,
  input  logic                         srst_n,
  input  logic [15:0]                  min_burst,
  input  logic                         passes_done,
  input  logic                         passes_enabled,
  input  logic [FRAME_NUMBER_BITS-1:0] passes_map_number,
  input  logic [15:0]                  passes_frame_words,
  input  logic [7:0]                   passes_guard_words,
  output logic                         build_busy,
  output logic                         bld_rd_en,
  output logic [8:0]                   bld_rd_index,
  input  logic [63:0]                  bld_desc,
  input  logic [63:0]                  bld_cred,
  output logic                         bld_fx_rd_en,
  output logic [7:0]                   bld_fx_index,
  input  logic [63:0]                  bld_fx_entry,
  output logic                         bld_hist_we,
  output logic [8:0]                   bld_hist_index,
  output logic [15:0]                  bld_hist_grant,
  input  logic                         map_rd_en,
  input  logic                         map_rd_half,
  input  logic [7:0]                   map_rd_pair,
  output logic [127:0]                 map_rd_data,
  output logic                         map_wr_active,
  output logic                         map_wr_clk_en_next,
  output logic [1:0]                   map_valid,
  output logic [FRAME_NUMBER_BITS-1:0] map_number0,
  output logic [FRAME_NUMBER_BITS-1:0] map_number1,
  output logic [8:0]                   map_count0,
  output logic [8:0]                   map_count1,
  output logic                         usr_alloc_valid,
  output logic                         usr_alloc_first,
  output logic                         usr_alloc_last,
  output logic [8:0]                   usr_alloc_index,
  output logic [63:0]                  usr_alloc_data
);

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_CLAIM,
    BUILD_RUN
  } build_state_t;

  build_state_t state;
  logic                         claim_wait;
  logic                         blank;
  logic                         map_parity;
  logic [FRAME_NUMBER_BITS-1:0] map_number;
  logic [15:0]                  words_frame;
  logic [7:0]                   words_guard;
  logic [15:0]                  burst_min;
  logic [8:0]                   walk_start_index;
  logic                         run_start;
  logic                         map_complete;
  logic                         placer_finished;

  // Read port shared by the walk and the window lookups
  logic        walk_request;
  logic [8:0]  walk_index;
  logic        walk_grant;
  logic        window_request;
  logic [8:0]  window_index;
  logic        window_grant;
  logic [4:0]  read_run;
  logic        report_slot;

  // Walk to placer
  logic        group_valid;
  logic [8:0]  group_first;
  logic [3:0]  group_last;
  logic [16:0] group_sum;
  logic        group_pop;
  logic [13:0] member_alloc_id;
  logic [12:0] member_grant;
  logic        member_release;
  logic        walk_done;
  logic [8:0]  next_start_index;

  // Windows to placer
  logic        head_present;
  logic        head_resolved;
  logic [15:0] head_start;
  logic [15:0] head_size;
  logic [13:0] head_alloc_id;
  logic [8:0]  head_owner;
  logic        head_match;
  logic        head_pop;
  logic        windows_done;
  logic        head_fetched;
  logic        owner_ready;
  logic [8:0]  owner_first;
  logic [3:0]  owner_last;
  logic [16:0] owner_sum;
  logic [3:0]  owner_slot;
  logic [13:0] owner_alloc_id;
  logic [12:0] owner_grant;
  logic        owner_release;

  // Placer to emitter
  logic        emit_valid;
  logic        emit_entry;
  logic        emit_dynamic;
  logic [8:0]  emit_index;
  logic [13:0] emit_alloc_id;
  logic [15:0] emit_start;
  logic [15:0] emit_grant;

  // Map macros
  logic        write_wait;
  logic        map_write_next;
  logic        map_write_enable;
  logic [8:0]  map_write_addr;
  logic [63:0] map_write_data;
  logic        port_a_enable;
  logic        port_a_write;
  logic [8:0]  port_a_addr;
  logic [8:0]  port_b_addr;
  logic [31:0] ram0_a_rdata;
  logic [31:0] ram1_a_rdata;
  logic [31:0] ram0_b_rdata;
  logic [31:0] ram1_b_rdata;

  // The pass sequencer holds these from the frame start until the map is
  // complete, so passes and builder always work on the same settings.
  assign blank = !passes_enabled;
  assign map_number = passes_map_number;
  assign map_parity = passes_map_number[0];
  assign words_frame = passes_frame_words;
  assign words_guard = passes_guard_words;

  // Build sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUILD_IDLE;
      claim_wait <= 1'b0;
      burst_min <= '0;
      walk_start_index <= '0;
      run_start <= 1'b0;
    end else begin
      run_start <= 1'b0;
      case (state)
        BUILD_IDLE: begin
          if (passes_done) begin
            burst_min <= min_burst;
            claim_wait <= 1'b1;
            state <= BUILD_CLAIM;
          end
        end

        // map_wr_active rises a cycle before the run, so the framer starts no
        // header read from then on.
        BUILD_CLAIM: begin
          claim_wait <= 1'b0;
          if (!claim_wait) begin
            run_start <= 1'b1;
            state <= BUILD_RUN;
          end
        end

        default: begin
          if (map_complete) begin
            if (!blank) begin
              walk_start_index <= next_start_index;
            end
            state <= BUILD_IDLE;
          end
        end
      endcase
    end
  end

  assign build_busy = (state != BUILD_IDLE);
  assign map_wr_active = (state != BUILD_IDLE);

  // The map macros are on the framer's branch, which opens for each write. A
  // write that waits needs no request of its own, because the framer asks for
  // the next edge while a beat is in its pipeline.
  assign map_wr_clk_en_next = map_write_next;

  // A framer read takes port A first. The write waits in its register, and the
  // placer stops for that cycle, so the builder only loses the cycle. The two
  // halves are double-buffered, so the write never goes to the half under read.
  assign write_wait = map_write_enable & map_rd_en;

  // Report slot, one cycle in 17
  assign report_slot = (read_run == 5'd16);
  assign window_grant = window_request && !report_slot;
  assign walk_grant = walk_request && !window_request && !report_slot;
  assign bld_rd_en = window_grant || walk_grant;
  assign bld_rd_index = window_request ? window_index : walk_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= '0;
    end else if (report_slot || !bld_rd_en) begin
      read_run <= '0;
    end else begin
      read_run <= read_run + 5'd1;
    end
  end

  map_walk u_walk (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (run_start && !blank),
    .start_index      (walk_start_index),
    .map_parity       (map_parity),
    .read_request     (walk_request),
    .read_index       (walk_index),
    .read_grant       (walk_grant),
    .bld_desc         (bld_desc),
    .bld_cred         (bld_cred),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_sum        (group_sum),
    .group_pop        (group_pop),
    .member_alloc_id  (member_alloc_id),
    .member_grant     (member_grant),
    .member_release   (member_release),
    .walk_done        (walk_done),
    .next_start_index (next_start_index)
  );

  map_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (run_start && !blank),
    .map_parity     (map_parity),
    .bld_fx_rd_en   (bld_fx_rd_en),
    .bld_fx_index   (bld_fx_index),
    .bld_fx_entry   (bld_fx_entry),
    .read_request   (window_request),
    .read_index     (window_index),
    .read_grant     (window_grant),
    .bld_desc       (bld_desc),
    .bld_cred       (bld_cred),
    .head_present   (head_present),
    .head_resolved  (head_resolved),
    .head_start     (head_start),
    .head_size      (head_size),
    .head_alloc_id  (head_alloc_id),
    .head_owner     (head_owner),
    .head_match     (head_match),
    .head_pop       (head_pop),
    .windows_done   (windows_done),
    .head_fetched     (head_fetched),
    .owner_ready    (owner_ready),
    .owner_first    (owner_first),
    .owner_last     (owner_last),
    .owner_sum      (owner_sum),
    .owner_slot     (owner_slot),
    .owner_alloc_id (owner_alloc_id),
    .owner_grant    (owner_grant),
    .owner_release  (owner_release)
  );

  map_place u_place (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (run_start),
    .hold            (write_wait),
    .blank           (blank),
    .frame_words     (words_frame),
    .guard_words     (words_guard),
    .min_burst       (burst_min),
    .finished        (placer_finished),
    .group_valid     (group_valid),
    .group_first     (group_first),
    .group_last      (group_last),
    .group_sum       (group_sum),
    .group_pop       (group_pop),
    .member_alloc_id (member_alloc_id),
    .member_grant    (member_grant),
    .member_release  (member_release),
    .walk_done       (walk_done),
    .head_present    (head_present),
    .head_resolved   (head_resolved),
    .head_start      (head_start),
    .head_size       (head_size),
    .head_alloc_id   (head_alloc_id),
    .head_owner      (head_owner),
    .head_match      (head_match),
    .head_pop        (head_pop),
    .windows_done    (windows_done),
    .head_fetched      (head_fetched),
    .owner_ready     (owner_ready),
    .owner_first     (owner_first),
    .owner_last      (owner_last),
    .owner_sum       (owner_sum),
    .owner_slot      (owner_slot),
    .owner_alloc_id  (owner_alloc_id),
    .owner_grant     (owner_grant),
    .owner_release   (owner_release),
    .emit_valid      (emit_valid),
    .emit_entry      (emit_entry),
    .emit_dynamic    (emit_dynamic),
    .emit_index      (emit_index),
    .emit_alloc_id   (emit_alloc_id),
    .emit_start      (emit_start),
    .emit_grant      (emit_grant)
  );

  map_emit u_emit (
    .clk              (clk),
    .rst_n            (rst_n),
    .srst_n           (srst_n),
    .start            (run_start),
    .map_parity       (map_parity),
    .map_number       (map_number),
    .placer_finished  (placer_finished),
    .map_complete     (map_complete),
    .write_wait       (write_wait),
    .emit_valid       (emit_valid),
    .emit_entry       (emit_entry),
    .emit_dynamic     (emit_dynamic),
    .emit_index       (emit_index),
    .emit_alloc_id    (emit_alloc_id),
    .emit_start       (emit_start),
    .emit_grant       (emit_grant),
    .bld_hist_we      (bld_hist_we),
    .bld_hist_index   (bld_hist_index),
    .bld_hist_grant   (bld_hist_grant),
    .map_write_next   (map_write_next),
    .map_write_enable (map_write_enable),
    .map_write_addr   (map_write_addr),
    .map_write_data   (map_write_data),
    .map_valid        (map_valid),
    .map_number0      (map_number0),
    .map_number1      (map_number1),
    .map_count0       (map_count0),
    .map_count1       (map_count1),
    .usr_alloc_valid  (usr_alloc_valid),
    .usr_alloc_first  (usr_alloc_first),
    .usr_alloc_last   (usr_alloc_last),
    .usr_alloc_index  (usr_alloc_index),
    .usr_alloc_data   (usr_alloc_data)
  );

  // Map port sharing
  assign port_a_enable = map_rd_en | map_write_enable;
  assign port_a_write = !map_rd_en & map_write_enable;
  assign port_a_addr = map_rd_en ? {map_rd_half, map_rd_pair[6:0], 1'b0} : map_write_addr;
  assign port_b_addr = {map_rd_half, map_rd_pair[6:0], 1'b1};

  sram_tp512x32 u_map_ram0 (
    .a_clk    (clk_map),
    .a_rst_n  (rst_n),
    .a_enable (port_a_enable),
    .a_write  (port_a_write),
    .a_addr   (port_a_addr),
    .a_wdata  (map_write_data[63:32]),
    .a_wmask  (32'hFFFF_FFFF),
    .a_rdata  (ram0_a_rdata),
    .b_clk    (clk_map),
    .b_rst_n  (rst_n),
    .b_enable (map_rd_en),
    .b_write  (1'b0),
    .b_addr   (port_b_addr),
    .b_wdata  (32'd0),
    .b_wmask  (32'd0),
    .b_rdata  (ram0_b_rdata)
  );

  sram_tp512x32 u_map_ram1 (
    .a_clk    (clk_map),
    .a_rst_n  (rst_n),
    .a_enable (port_a_enable),
    .a_write  (port_a_write),
    .a_addr   (port_a_addr),
    .a_wdata  (map_write_data[31:0]),
    .a_wmask  (32'hFFFF_FFFF),
    .a_rdata  (ram1_a_rdata),
    .b_clk    (clk_map),
    .b_rst_n  (rst_n),
    .b_enable (map_rd_en),
    .b_write  (1'b0),
    .b_addr   (port_b_addr),
    .b_wdata  (32'd0),
    .b_wmask  (32'd0),
    .b_rdata  (ram1_b_rdata)
  );

  assign map_rd_data = {ram0_a_rdata, ram1_a_rdata, ram0_b_rdata, ram1_b_rdata};

endmodule
