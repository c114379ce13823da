// Group walk of the map builder.
// It reads the descriptor and credit words in walk order (from the rotation
// index up, wrapping once at ALLOC_IDS), cuts the stream into ONU groups and
// queues each closed group with its grant sum. Members wait in a 16-entry ring
// until the placer has used them, so the next groups are read while the
// current one is placed. A group whose first index carries an owner tag of
// this map is dropped here, because it is placed behind its window.
module map_walk
  import xgtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  start_index,
  input  logic        map_parity,

  output logic        read_request,
  output logic [8:0]  read_index,
  input  logic        read_grant,
  input  logic [63:0] bld_desc,
  input  logic [63:0] bld_cred,

  output logic        group_valid,
  output logic [8:0]  group_first,
  output logic [3:0]  group_last,
  output logic [16:0] group_sum,
  input  logic        group_pop,

  output logic [13:0] member_alloc_id,
  output logic [12:0] member_grant,
  input  logic        member_release,

  output logic        walk_done,
  output logic [8:0]  next_start_index
);

  localparam int RING = 16;
  localparam int GROUPS = 8;

  logic        walking;
  logic [9:0]  issued_count;
  logic [9:0]  arrived_count;
  logic [8:0]  walk_index;
  logic [2:0]  in_flight;
  logic [8:0]  index_pipe [3];
  logic [1:0]  in_flight_count;

  logic [13:0] ring_alloc_id [RING];
  logic [12:0] ring_grant [RING];
  logic [3:0]  ring_write;
  logic [3:0]  ring_read;
  logic [3:0]  ring_read_next;
  logic [4:0]  ring_used;
  logic [4:0]  ring_released;

  logic [8:0]  queue_first [GROUPS];
  logic [3:0]  queue_last [GROUPS];
  logic [16:0] queue_sum [GROUPS];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_used;

  logic        open_valid;
  logic [8:0]  open_first;
  logic [3:0]  open_last;
  logic [9:0]  open_onu;
  logic [16:0] open_sum;
  logic        open_skip;
  logic        first_closed;

  logic        arrive;
  logic [8:0]  arrive_index;
  logic [9:0]  arrive_onu;
  logic [12:0] arrive_grant;
  logic        arrive_tagged;
  logic        arrive_joins;
  logic        close_open;
  logic        final_close;
  logic        push_group;
  logic        close_group;
  logic        store_member;

  assign in_flight_count = 2'(in_flight[0]) + 2'(in_flight[1]) + 2'(in_flight[2]);

  // Walk reads
  assign read_request = walking && (issued_count != 10'(ALLOC_IDS))
                        && ({1'b0, ring_used} + 6'(in_flight_count) < 6'(RING))
                        && (queue_used + 4'(in_flight_count) + 4'd1 < 4'(GROUPS));
  assign read_index = walk_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      issued_count <= '0;
      walk_index <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[1:0], read_request & read_grant};
      if (start) begin
        walking <= 1'b1;
        issued_count <= '0;
        walk_index <= start_index;
      end else if (read_request && read_grant) begin
        issued_count <= issued_count + 10'd1;
        walk_index <= (walk_index == 9'(ALLOC_IDS - 1)) ? 9'd0 : walk_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[0] <= walk_index;
    index_pipe[1] <= index_pipe[0];
    index_pipe[2] <= index_pipe[1];
  end

  // Returned words
  assign arrive = in_flight[2];
  assign arrive_index = index_pipe[2];
  assign arrive_onu = bld_desc[48:39];
  assign arrive_grant = bld_cred[36:24];
  assign arrive_tagged = bld_cred[9] && (bld_cred[8] == map_parity);

  // A group ends at an ONU change, at 16 members and at the wrap to index 0.
  // A full group is closed without waiting for the next member, which may
  // not be read before the ring has room again.
  assign arrive_joins = open_valid && (arrive_index != 9'd0) && (arrive_onu == open_onu) && (open_last != 4'd15);
  assign close_open = arrive && open_valid && !arrive_joins;
  assign final_close = !arrive && open_valid && ((arrived_count == 10'(ALLOC_IDS)) || (open_last == 4'd15))
                       && (open_skip || (queue_used != 4'(GROUPS)));
  assign close_group = close_open || final_close;
  assign push_group = close_group && !open_skip;
  assign store_member = arrive && (arrive_joins ? !open_skip : !arrive_tagged);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_first <= '0;
      open_last <= '0;
      open_onu <= '0;
      open_sum <= '0;
      open_skip <= 1'b0;
      arrived_count <= '0;
      first_closed <= 1'b0;
      next_start_index <= '0;
    end else if (start) begin
      open_valid <= 1'b0;
      arrived_count <= '0;
      first_closed <= 1'b0;
      next_start_index <= start_index;
    end else begin
      if (arrive) begin
        arrived_count <= arrived_count + 10'd1;
        if (arrive_joins) begin
          open_last <= open_last + 4'd1;
          open_sum <= open_sum + {4'd0, arrive_grant};
        end else begin
          open_valid <= 1'b1;
          open_first <= arrive_index;
          open_last <= '0;
          open_onu <= arrive_onu;
          open_sum <= {4'd0, arrive_grant};
          open_skip <= arrive_tagged;
        end
      end else if (final_close) begin
        open_valid <= 1'b0;
      end

      // Rotation index
      if (close_group && !first_closed) begin
        first_closed <= 1'b1;
        next_start_index <= ({1'b0, open_first} + {6'd0, open_last} + 10'd1 >= 10'(ALLOC_IDS))
                            ? 9'(open_first + {5'd0, open_last} + 9'd1 - 9'(ALLOC_IDS))
                            : open_first + {5'd0, open_last} + 9'd1;
      end
    end
  end

  // Member ring
  always_ff @(posedge clk) begin
    if (store_member) begin
      ring_alloc_id[ring_write] <= bld_desc[62:49];
      ring_grant[ring_write] <= arrive_grant;
    end
  end

  assign ring_released = {4'd0, member_release};
  assign ring_read_next = start ? 4'd0 : ring_read + ring_released[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read <= '0;
      ring_used <= '0;
    end else if (start) begin
      ring_write <= '0;
      ring_read <= '0;
      ring_used <= '0;
    end else begin
      if (store_member) begin
        ring_write <= ring_write + 4'd1;
      end
      ring_read <= ring_read_next;
      ring_used <= ring_used + {4'd0, store_member} - ring_released;
    end
  end

  // Ring head, registered
  // The head is read at the next read pointer, so the placer gets the member
  // from a register. A member is written at least two edges before the placer
  // uses it (its group is queued only after it), so the copy is never stale.
  always_ff @(posedge clk) begin
    member_alloc_id <= ring_alloc_id[ring_read_next];
    member_grant <= ring_grant[ring_read_next];
  end

  // Closed groups
  always_ff @(posedge clk) begin
    if (push_group) begin
      queue_first[queue_write] <= open_first;
      queue_last[queue_write] <= open_last;
      queue_sum[queue_write] <= open_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else if (start) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      if (push_group) begin
        queue_write <= queue_write + 3'd1;
      end
      if (group_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_used <= queue_used + {3'd0, push_group} - {3'd0, group_pop};
    end
  end

  assign group_valid = (queue_used != 4'd0);
  assign group_first = queue_first[queue_read];
  assign group_last = queue_last[queue_read];
  assign group_sum = queue_sum[queue_read];

  assign walk_done = walking && (arrived_count == 10'(ALLOC_IDS)) && !open_valid && (queue_used == 4'd0);

endmodule
