// Eight-beat asynchronous FIFO from sys_clk to line_clk, read as 64-bit words.
// An entry can stand for a run of idle beats. The write side then reserves one
// slot for each further beat of the run without writing it, and the read side
// expands the run from its own counter, so the FIFO still holds eight beats.
module tx_fifo (
  input  logic         wr_clk,
  input  logic         wr_clk_free,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  output logic         wr_room,
  input  logic [127:0] wr_data,
  input  logic         wr_sof,
  input  logic         wr_half,
  input  logic         wr_idle,
  input  logic         wr_idle_phase,
  input  logic [3:0]   wr_number,
  input  logic [3:0]   wr_run,
  input  logic         rd_clk_free,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [63:0]  rd_data,
  output logic         rd_idle,
  output logic         rd_idle_phase,
  output logic         rd_next_idle,
  output logic         rd_next_idle_phase,
  output logic         rd_sof,
  output logic [3:0]   rd_number
);

  // Entry flags
  localparam int FLAG_IDLE  = 5;
  localparam int FLAG_PHASE = 4;

  logic [7:0][127:0] entry_data;
  logic [7:0][11:0]  entry_flags;
  logic [3:0]        read_bin;
  logic [3:0]        read_gray;

  // Write side
  // The pointers run on the free branch. The storage branch gets an edge only
  // for a write, which the framer asks for one cycle ahead. wr_room is also 1
  // while the last slot of a run is reserved and another slot stays free, so
  // that the next run can follow in the next cycle and the pointer keeps
  // moving.
  //
  // wr_ready reaches the framer's stage registers and SRAM enables, so every
  // register behind it changes only on a clock edge. The write side takes
  // wr_rst_n through a sync_2ff and clears synchronously, and the synchronized
  // read pointer passes one more register before the full test.

  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_seen;
  logic [3:0] write_gray_line;
  logic       write_srst_n;
  logic       clear_taken;
  logic [3:0] reserve_left;
  logic       write_live;
  logic [3:0] write_gray_next;
  logic       full;
  logic       full_after;
  logic       push;
  logic       reserve;

  assign write_bin_next = write_bin + 4'd1;
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign full_after = write_gray_next == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign wr_ready = write_live && !full && reserve_left == '0;
  assign wr_room = wr_ready || (write_live && !full && !full_after && reserve_left == 4'd1);
  assign push = wr_valid && wr_ready;
  assign reserve = reserve_left != '0 && !full;

  sync_2ff u_write_srst (
    .clk   (wr_clk_free),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (write_srst_n)
  );

  always_ff @(posedge wr_clk_free) begin
    if (!write_srst_n) begin
      write_live <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
      reserve_left <= '0;
    end else begin
      write_live <= 1'b1;
      if (push || reserve) begin
        write_bin <= write_bin_next;
        write_gray <= write_gray_next;
      end
      if (push) begin
        reserve_left <= wr_run;
      end else if (reserve) begin
        reserve_left <= reserve_left - 4'd1;
      end
    end
  end

  // Idle beats leave the data flops as they are
  always_ff @(posedge wr_clk) begin
    if (push) begin
      if (!wr_idle) begin
        entry_data[write_bin[2:0]] <= wr_data;
      end
      entry_flags[write_bin[2:0]] <= {wr_run, wr_sof, wr_half, wr_idle, wr_idle_phase, wr_number};
    end
  end

  // The read side sees its own copy of the write pointer, cleared at once by
  // wr_rst_n and held at zero until the synchronous clear has been taken. It
  // may leave its reset before that clear, and must not see the old pointer.
  always_ff @(posedge wr_clk_free or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      clear_taken <= 1'b0;
    end else if (!write_srst_n) begin
      clear_taken <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk_free or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray_line <= '0;
    end else if (!clear_taken || !write_srst_n) begin
      write_gray_line <= '0;
    end else if (push || reserve) begin
      write_gray_line <= write_gray_next;
    end
  end

  // The read pointer is 0 through every reset of the write side, so the
  // synchronizers need no reset of their own.
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (wr_clk_free),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_ff @(posedge wr_clk_free) begin
    read_gray_seen <= read_gray_sync;
  end

  // Read side

  logic [3:0]  write_gray_sync;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray_next;
  logic        second_word;
  logic [7:0]  read_position;
  logic [15:0] word_select;
  logic [7:0]  entry_select;
  logic [7:0][11:0] flag_terms;
  logic [7:0][11:0] next_flag_terms;
  logic [7:0][63:0] word_terms;
  logic [7:0][63:0] data_terms;
  logic        pop;
  logic        slot_done;
  logic [11:0] head_flags;
  logic [11:0] next_flags;
  logic [63:0] head_word;
  logic [63:0] idle_word;
  logic [3:0]  head_run;
  logic        head_sof;
  logic        head_half;
  logic        head_idle;
  logic        head_phase;
  logic [3:0]  run_left;
  logic        run_phase;
  logic        continued;
  logic        next_continued;
  logic        next_written;
  logic [12:0] idle_hec;
  logic [63:0] idle_header;

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (rd_clk_free),
      .rst_n (rd_rst_n),
      .d     (write_gray_line[i]),
      .q     (write_gray_sync[i])
    );
  end

  hec13 u_idle_hec (
    .data ({14'd0, 2'b00, 16'hFFFF, 18'd0, 1'b1}),
    .hec  (idle_hec)
  );

  assign idle_header = {14'd0, 2'b00, 16'hFFFF, 18'd0, 1'b1, idle_hec};

  // Head word select
  // read_position counts the words (entry, second_word) as an 8-bit Johnson
  // counter, so each of the 16 word selects is one 2-input gate on registers
  // rather than a binary decode that fans out to every entry bit. The reset
  // state is all zeros, so a simulation that starts from zeros without a
  // reset edge still begins at word 0. An idle entry gives a zero word, so the
  // idle pattern is simply ORed in.
  for (genvar k = 0; k < 8; k++) begin : g_word_select
    if (k == 0) begin : g_wrap
      assign word_select[0] = !read_position[7] && !read_position[0];
      assign word_select[8] = read_position[7] && read_position[0];
    end else begin : g_step
      assign word_select[k] = read_position[k-1] && !read_position[k];
      assign word_select[k+8] = !read_position[k-1] && read_position[k];
    end
  end

  // The flags take their own entry decode, so that rd_sof and rd_number,
  // which phy_if turns into the load enable of phy_data, stay off the
  // heavily loaded word selects.
  for (genvar m = 0; m < 4; m++) begin : g_entry_select
    if (m == 0) begin : g_wrap
      assign entry_select[0] = !read_position[7] && !read_position[1];
      assign entry_select[4] = read_position[7] && read_position[1];
    end else begin : g_step
      assign entry_select[m] = read_position[2*m-1] && !read_position[2*m+1];
      assign entry_select[m+4] = !read_position[2*m-1] && read_position[2*m+1];
    end
  end

  // The entry after the head is selected by the head's select of the entry
  // before it.
  for (genvar i = 0; i < 8; i++) begin : g_entry_terms
    assign flag_terms[i] = {12{entry_select[i]}} & entry_flags[i];
    assign next_flag_terms[i] = {12{entry_select[(i + 7) % 8]}} & entry_flags[i];
    assign word_terms[i] = ({64{word_select[2*i]}} & entry_data[i][127:64])
                           | ({64{word_select[2*i+1]}} & entry_data[i][63:0]);
    assign data_terms[i] = entry_flags[i][FLAG_IDLE] ? 64'd0 : word_terms[i];
  end

  always_comb begin
    head_flags = '0;
    next_flags = '0;
    head_word = '0;
    for (int i = 0; i < 8; i++) begin
      head_flags = head_flags | flag_terms[i];
      next_flags = next_flags | next_flag_terms[i];
      head_word = head_word | data_terms[i];
    end
  end

  // Runs
  // run_left counts the reserved slots of a run that are still to be read,
  // the head included. Their storage holds stale words and is never used.
  assign {head_run, head_sof, head_half, head_idle, head_phase, rd_number} = head_flags;
  assign continued = run_left != '0;
  assign rd_idle = continued || head_idle;
  assign rd_idle_phase = continued ? run_phase : head_phase;
  assign rd_sof = !continued && head_sof && !second_word;

  assign rd_valid = write_gray_sync != read_gray;
  assign pop = rd_valid && rd_ready;
  assign slot_done = second_word || (!continued && head_half);

  assign idle_word = rd_idle_phase ? {idle_header[31:0], idle_header[63:32]} : idle_header;
  assign rd_data = ({64{!continued}} & head_word) | ({64{rd_idle}} & idle_word);

  // Word after the head
  // phy_if asks for its data branch one word ahead, so it needs to know
  // whether the next word is idle fill too. A slot that is not yet written
  // counts as data.
  assign read_bin_next = read_bin + 4'd1;
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);
  assign next_continued = continued ? run_left != 4'd1 : head_run != '0;
  assign next_written = write_gray_sync != read_gray_next;

  always_comb begin
    if (!slot_done) begin
      rd_next_idle = rd_idle;
      rd_next_idle_phase = rd_idle_phase;
    end else if (next_continued) begin
      rd_next_idle = 1'b1;
      rd_next_idle_phase = rd_idle_phase;
    end else begin
      rd_next_idle = next_written && next_flags[FLAG_IDLE];
      rd_next_idle_phase = next_flags[FLAG_PHASE];
    end
  end

  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      second_word <= 1'b0;
      read_position <= '0;
      run_left <= '0;
      run_phase <= 1'b0;
    end else if (pop) begin
      if (slot_done) begin
        second_word <= 1'b0;
        read_bin <= read_bin_next;
        read_gray <= read_gray_next;
        if (continued) begin
          run_left <= run_left - 4'd1;
        end else begin
          run_left <= head_run;
          run_phase <= head_phase;
        end
      end else begin
        second_word <= 1'b1;
      end

      // A half beat skips its second word
      if (!continued && head_half && !second_word) begin
        read_position <= {read_position[5:0], !read_position[7], !read_position[6]};
      end else begin
        read_position <= {read_position[6:0], !read_position[7]};
      end
    end
  end

endmodule
