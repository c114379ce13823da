// Fixed windows of the map builder.
// A scanner reads the fixed entries of the active half in order and queues
// the active ones. For each queued window we read the owner's Alloc-ID and
// the owner tag at the owner group's first index (one read when they are the
// same index). The groups that their window owns (the tag names the window)
// are fetched in queue order into two buffers, so that the next owner group
// is read while the placer works on the current one.
module map_window
  import xgtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        map_parity,

  output logic        bld_fx_rd_en,
  output logic [7:0]  bld_fx_index,
  input  logic [63:0] bld_fx_entry,

  output logic        read_request,
  output logic [8:0]  read_index,
  input  logic        read_grant,
  input  logic [63:0] bld_desc,
  input  logic [63:0] bld_cred,

  output logic        head_present,
  output logic        head_resolved,
  output logic [15:0] head_start,
  output logic [15:0] head_size,
  output logic [13:0] head_alloc_id,
  output logic [8:0]  head_owner,
  output logic        head_match,
  input  logic        head_pop,
  output logic        windows_done,

  output logic        head_fetched,
  output logic        owner_ready,
  output logic [8:0]  owner_first,
  output logic [3:0]  owner_last,
  output logic [16:0] owner_sum,
  input  logic [3:0]  owner_slot,
  output logic [13:0] owner_alloc_id,
  output logic [12:0] owner_grant,
  input  logic        owner_release
);

  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_OWNER_ID,
    READ_TAG,
    READ_BOTH,
    READ_MEMBER_0,
    READ_MEMBER_1
  } read_kind_t;

  // Scanner
  logic [8:0]  scan_index;
  logic [2:0]  scan_flight;
  logic [7:0]  scan_pipe [3];
  logic [2:0]  scan_flight_count;
  logic        scan_arrive;
  logic        scan_push;

  // Window queue
  logic [15:0] queue_start [DEPTH];
  logic [15:0] queue_size [DEPTH];
  logic [8:0]  queue_owner [DEPTH];
  logic [8:0]  queue_first [DEPTH];
  logic [3:0]  queue_last [DEPTH];
  logic [7:0]  queue_entry [DEPTH];
  logic [13:0] queue_alloc_id [DEPTH];
  logic        queue_match [DEPTH];
  logic        queue_got_id [DEPTH];
  logic        queue_got_tag [DEPTH];
  logic        queue_fetched [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_used;

  // Lookups in queue order
  logic [1:0]  resolve_pointer;
  logic [2:0]  resolve_left;
  logic        resolve_phase;
  logic        resolve_request;
  logic        resolve_shared;
  logic        resolve_step;
  logic        resolve_entry_done;

  // Owner group fetches
  logic [1:0]  fetch_pointer;
  logic [2:0]  fetch_left;
  logic        fetch_buffer;
  logic        fetch_ready;
  logic        fetch_skip;
  logic        fetch_load;
  logic        place_buffer;
  logic [1:0]  owner_load;
  logic [1:0]  owner_request;
  logic [8:0]  owner_index [2];
  logic [3:0]  owner_read_slot [2];
  logic [1:0]  owner_grant_read;
  logic [1:0]  owner_arrive;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_ready;
  logic [8:0]  buffer_first [2];
  logic [3:0]  buffer_last [2];
  logic [16:0] buffer_sum [2];
  logic [13:0] buffer_alloc_id [2];
  logic [12:0] buffer_grant [2];
  logic [1:0]  buffer_release;

  // Returned reads
  read_kind_t  kind_pipe [3];
  logic [3:0]  slot_pipe [3];
  read_kind_t  request_kind;
  logic [3:0]  request_slot;
  read_kind_t  arrive_kind;
  logic [3:0]  arrive_slot;
  logic        arrive_id;
  logic        arrive_tag;

  // Fixed entry scan
  assign scan_flight_count = 3'(scan_flight[0]) + 3'(scan_flight[1]) + 3'(scan_flight[2]);
  assign bld_fx_rd_en = !scan_index[8] && (queue_used + scan_flight_count < 3'(DEPTH));
  assign bld_fx_index = scan_index[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 9'd256;
      scan_flight <= '0;
    end else begin
      scan_flight <= {scan_flight[1:0], bld_fx_rd_en};
      if (start) begin
        scan_index <= '0;
      end else if (bld_fx_rd_en) begin
        scan_index <= scan_index + 9'd1;
      end
    end
  end

  // Index and slot pipes load only behind a read
  always_ff @(posedge clk) begin
    if (bld_fx_rd_en) begin
      scan_pipe[0] <= scan_index[7:0];
    end
    if (scan_flight[0]) begin
      scan_pipe[1] <= scan_pipe[0];
    end
    if (scan_flight[1]) begin
      scan_pipe[2] <= scan_pipe[1];
    end
  end

  assign scan_arrive = scan_flight[2];
  assign scan_push = scan_arrive && bld_fx_entry[63];

  // Read requests
  assign resolve_request = (resolve_left != 3'd0);
  assign resolve_shared = (queue_owner[resolve_pointer] == queue_first[resolve_pointer]);
  assign read_request = (owner_request != 2'b00) || resolve_request;
  assign resolve_step = read_grant && (owner_request == 2'b00) && resolve_request;
  assign resolve_entry_done = resolve_step && (resolve_phase || resolve_shared);

  always_comb begin
    owner_grant_read = '0;
    if (owner_request[0]) begin
      read_index = owner_index[0];
      request_kind = READ_MEMBER_0;
      request_slot = owner_read_slot[0];
      owner_grant_read[0] = read_grant;
    end else if (owner_request[1]) begin
      read_index = owner_index[1];
      request_kind = READ_MEMBER_1;
      request_slot = owner_read_slot[1];
      owner_grant_read[1] = read_grant;
    end else if (resolve_shared) begin
      read_index = queue_owner[resolve_pointer];
      request_kind = READ_BOTH;
      request_slot = {2'd0, resolve_pointer};
    end else if (!resolve_phase) begin
      read_index = queue_owner[resolve_pointer];
      request_kind = READ_OWNER_ID;
      request_slot = {2'd0, resolve_pointer};
    end else begin
      read_index = queue_first[resolve_pointer];
      request_kind = READ_TAG;
      request_slot = {2'd0, resolve_pointer};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_pipe[0] <= READ_NONE;
      kind_pipe[1] <= READ_NONE;
      kind_pipe[2] <= READ_NONE;
    end else begin
      kind_pipe[0] <= (read_request && read_grant) ? request_kind : READ_NONE;
      kind_pipe[1] <= kind_pipe[0];
      kind_pipe[2] <= kind_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && read_grant) begin
      slot_pipe[0] <= request_slot;
    end
    if (kind_pipe[0] != READ_NONE) begin
      slot_pipe[1] <= slot_pipe[0];
    end
    if (kind_pipe[1] != READ_NONE) begin
      slot_pipe[2] <= slot_pipe[1];
    end
  end

  assign arrive_kind = kind_pipe[2];
  assign arrive_slot = slot_pipe[2];
  assign arrive_id = (arrive_kind == READ_OWNER_ID) || (arrive_kind == READ_BOTH);
  assign arrive_tag = (arrive_kind == READ_TAG) || (arrive_kind == READ_BOTH);

  // Window queue
  always_ff @(posedge clk) begin
    if (scan_push) begin
      queue_start[queue_write] <= bld_fx_entry[54:39];
      queue_size[queue_write] <= bld_fx_entry[38:23];
      queue_owner[queue_write] <= bld_fx_entry[22:14];
      queue_first[queue_write] <= bld_fx_entry[13:5];
      queue_last[queue_write] <= bld_fx_entry[3:0];
      queue_entry[queue_write] <= scan_pipe[2];
    end
    if (arrive_id) begin
      queue_alloc_id[arrive_slot[1:0]] <= bld_desc[62:49];
    end
    if (arrive_tag) begin
      queue_match[arrive_slot[1:0]] <= (bld_cred[9:0] == {1'b1, map_parity, queue_entry[arrive_slot[1:0]]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
      resolve_pointer <= '0;
      resolve_left <= '0;
      resolve_phase <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_got_id[i] <= 1'b0;
        queue_got_tag[i] <= 1'b0;
        queue_fetched[i] <= 1'b0;
      end
    end else if (start) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
      resolve_pointer <= '0;
      resolve_left <= '0;
      resolve_phase <= 1'b0;
    end else begin
      if (scan_push) begin
        queue_write <= queue_write + 2'd1;
        queue_got_id[queue_write] <= 1'b0;
        queue_got_tag[queue_write] <= 1'b0;
        queue_fetched[queue_write] <= 1'b0;
      end
      if (head_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_used <= queue_used + {2'd0, scan_push} - {2'd0, head_pop};

      if (resolve_step) begin
        resolve_phase <= !resolve_phase && !resolve_shared;
      end
      if (resolve_entry_done) begin
        resolve_pointer <= resolve_pointer + 2'd1;
      end
      resolve_left <= resolve_left + {2'd0, scan_push} - {2'd0, resolve_entry_done};

      if (arrive_id) begin
        queue_got_id[arrive_slot[1:0]] <= 1'b1;
      end
      if (arrive_tag) begin
        queue_got_tag[arrive_slot[1:0]] <= 1'b1;
      end
      if (fetch_skip || fetch_load) begin
        queue_fetched[fetch_pointer] <= 1'b1;
      end
    end
  end

  assign head_present = (queue_used != 3'd0);
  assign head_resolved = head_present && queue_got_id[queue_read] && queue_got_tag[queue_read];
  assign head_start = queue_start[queue_read];
  assign head_size = queue_size[queue_read];
  assign head_alloc_id = queue_alloc_id[queue_read];
  assign head_owner = queue_owner[queue_read];
  assign head_match = queue_match[queue_read];
  assign windows_done = scan_index[8] && (scan_flight == 3'd0) && !head_present;

  // Owner fetch order
  assign fetch_ready = (fetch_left != 3'd0) && queue_got_id[fetch_pointer] && queue_got_tag[fetch_pointer];
  assign fetch_skip = fetch_ready && !queue_match[fetch_pointer];
  assign fetch_load = fetch_ready && queue_match[fetch_pointer] && !buffer_busy[fetch_buffer]
                      && !owner_request[!fetch_buffer];
  assign owner_load = {fetch_load && fetch_buffer, fetch_load && !fetch_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      fetch_left <= '0;
      fetch_buffer <= 1'b0;
      place_buffer <= 1'b0;
    end else if (start) begin
      fetch_pointer <= '0;
      fetch_left <= '0;
      fetch_buffer <= 1'b0;
      place_buffer <= 1'b0;
    end else begin
      if (fetch_skip || fetch_load) begin
        fetch_pointer <= fetch_pointer + 2'd1;
      end
      if (fetch_load) begin
        fetch_buffer <= !fetch_buffer;
      end
      fetch_left <= fetch_left + {2'd0, scan_push} - {2'd0, fetch_skip || fetch_load};
      if (owner_release) begin
        place_buffer <= !place_buffer;
      end
    end
  end

  assign owner_arrive = {arrive_kind == READ_MEMBER_1, arrive_kind == READ_MEMBER_0};
  assign buffer_release = {owner_release && place_buffer, owner_release && !place_buffer};

  for (genvar b = 0; b < 2; b++) begin : g_owner
    map_owner u_owner (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (start),
      .load            (owner_load[b]),
      .load_first      (queue_first[fetch_pointer]),
      .load_last       (queue_last[fetch_pointer]),
      .read_request    (owner_request[b]),
      .read_index      (owner_index[b]),
      .read_slot       (owner_read_slot[b]),
      .read_grant      (owner_grant_read[b]),
      .arrive          (owner_arrive[b]),
      .arrive_slot     (arrive_slot),
      .arrive_alloc_id (bld_desc[62:49]),
      .arrive_grant    (bld_cred[36:24]),
      .busy            (buffer_busy[b]),
      .ready           (buffer_ready[b]),
      .first           (buffer_first[b]),
      .last            (buffer_last[b]),
      .sum             (buffer_sum[b]),
      .member_slot     (owner_slot),
      .member_alloc_id (buffer_alloc_id[b]),
      .member_grant    (buffer_grant[b]),
      .release_group   (buffer_release[b])
    );
  end

  // The placer may place the head window once its owner group is settled
  // (fetch started, or not owned), and then uses the buffer of its turn
  assign head_fetched = queue_fetched[queue_read];
  assign owner_ready = buffer_ready[place_buffer];
  assign owner_first = buffer_first[place_buffer];
  assign owner_last = buffer_last[place_buffer];
  assign owner_sum = buffer_sum[place_buffer];
  assign owner_alloc_id = buffer_alloc_id[place_buffer];
  assign owner_grant = buffer_grant[place_buffer];

endmodule
