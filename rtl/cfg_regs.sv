// AXI4-Lite register file on cfg_clk, with the PLOAM buffers and the DBA table windows.
// Each channel takes one transfer, holds its address and data in registers and executes
// from those in a later cycle. A table access becomes a toggle request to the sys side
// and its response waits for the sys side to answer, or for a sys reset. The registers
// sit behind the cfg root gate, and a small front end on the root clock opens it for an
// AXI request, a sys reset and the cycles after a cfg reset.
module cfg_regs
  import xgtc_pkg::*;
(
  input  logic                         clk_root,
  input  logic                         clk,
  input  logic                         clk_open,
  output logic                         clk_en_next,
  input  logic                         rst_n,
  input  logic                         srst_n,
  input  logic                         sys_srst_n,
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [15:0]                  axi_awaddr,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [15:0]                  axi_araddr,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,
  output logic                         dba_enable,
  output logic                         framer_enable,
  output logic [15:0]                  frame_words,
  output logic [7:0]                   guard_words,
  output logic [15:0]                  min_burst,
  output logic [3:0]                   fixed_cycle,
  output logic                         fixed_commit_toggle,
  input  logic                         fixed_commit_seen,
  input  logic                         fixed_half,
  output logic [1:0]                   ploam_valid,
  output logic [383:0]                 ploam_data0,
  output logic [383:0]                 ploam_data1,
  input  logic [1:0]                   ploam_sent_toggle,
  output logic                         tbl_req_toggle,
  output logic                         tbl_write,
  output logic [1:0]                   tbl_sel,
  output logic [8:0]                   tbl_index,
  output logic                         tbl_upper,
  output logic [31:0]                  tbl_wdata,
  output logic [3:0]                   tbl_wstrb,
  input  logic                         tbl_done_toggle,
  input  logic [31:0]                  tbl_rdata,
  input  logic                         tbl_error,
  input  logic [FRAME_NUMBER_BITS-1:0] frame_number,
  output logic [1:0]                   capture_enable
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5847_5443;

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CTRL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_FRAME_WORDS = 14'h0003;
  localparam logic [13:0] WORD_GUARD_WORDS = 14'h0004;
  localparam logic [13:0] WORD_FIXED_CTRL = 14'h0005;
  localparam logic [13:0] WORD_MIN_BURST = 14'h0006;
  localparam logic [13:0] WORD_PLOAM_CTRL = 14'h0008;
  localparam logic [13:0] WORD_TEST_CTRL = 14'h0009;

  localparam int PLOAM_WORDS = 12;

  // Address decode
  function automatic logic is_register(input logic [13:0] word);
    case (word)
      WORD_ID, WORD_CTRL, WORD_STATUS, WORD_FRAME_WORDS, WORD_GUARD_WORDS,
      WORD_FIXED_CTRL, WORD_MIN_BURST, WORD_PLOAM_CTRL, WORD_TEST_CTRL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_ploam(input logic [13:0] word, input logic buffer);
    return word[13:5] == 9'd2 && word[4] == buffer && word[3:0] < 4'(PLOAM_WORDS);
  endfunction

  function automatic logic is_table(input logic [3:0] page);
    return page[3:2] == 2'b01 && page[1:0] != 2'b11;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int k = 0; k < 4; k++) begin
      merged[8*k +: 8] = strobe[k] ? new_value[8*k +: 8] : old_value[8*k +: 8];
    end
    return merged;
  endfunction

  logic                  reset_released;
  logic                  request_seen;
  logic                  release_holding;
  logic                  aw_ready;
  logic                  w_ready;
  logic                  ar_ready;
  logic                  aw_held;
  logic                  aw_held_next;
  logic [13:0]           aw_word;
  logic                  aw_unaligned;
  logic                  w_held;
  logic                  w_held_next;
  logic [31:0]           w_data;
  logic [3:0]            w_strb;
  logic                  b_valid;
  logic [1:0]            b_resp;
  logic                  write_wait;
  logic                  ar_held;
  logic                  ar_held_next;
  logic [13:0]           ar_word;
  logic                  ar_unaligned;
  logic                  r_valid;
  logic [1:0]            r_resp;
  logic [31:0]           r_data;
  logic                  read_wait;
  logic                  write_start;
  logic                  write_table;
  logic                  write_mapped;
  logic                  write_issue;
  logic                  register_write;
  logic                  read_start;
  logic                  read_table;
  logic                  read_mapped;
  logic                  read_issue;
  logic [31:0]           read_value;
  logic                  table_idle;
  logic                  table_answered;
  logic                  sys_reset_sampled;
  logic                  sys_reset_seen;
  logic                  done_seen;
  logic                  sys_reset;
  logic                  commit_pending;
  logic                  commit_request;
  logic [1:0]            sent_seen;
  logic [1:0]            ploam_set;
  logic [1:0]            ploam_clear;
  logic [31:0]           ploam_buffer0 [PLOAM_WORDS];
  logic [31:0]           ploam_buffer1 [PLOAM_WORDS];
  logic [31:0]           register_word;

  // Response outputs
  assign axi_bvalid = b_valid;
  assign axi_bresp = b_resp;
  assign axi_rvalid = r_valid;
  assign axi_rresp = r_resp;
  assign axi_rdata = r_data;

  // Front end on the root clock
  // A request on any AXI channel, and a sys reset, open the gate two cycles
  // later. After a cfg reset the gate stays open until the master has been
  // idle for four cycles, so that a transfer offered when the readies first
  // rise is taken at once.
  port_wake u_request_wake (
    .clk     (clk_root),
    .rst_n   (rst_n),
    .srst_n  (srst_n),
    .valid   (axi_awvalid | axi_wvalid | axi_arvalid),
    .seen    (request_seen),
    .holding (release_holding)
  );

  // sys reset and table answer seen from cfg
  // Both are sampled by a cfg register before any use, so that every cfg
  // register and clock gate decides on the same value. In a zero-delay netlist
  // simulation the clock gate of the response registers would otherwise take
  // the value before a coincident sys edge and the registers beside it the
  // value after. The sys side copies our request and commit toggles until one
  // sys cycle after its reset and keeps its PLOAM toggles, so ours hold. A
  // request made before we see the reset is answered there with an error, and
  // the window, one cycle longer than the sampled sys_srst_n, ends after that
  // copy. The window runs on the root clock and opens the gate, so the
  // registers behind it get at least its last edge.
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      sys_reset_sampled <= 1'b0;
      sys_reset_seen <= 1'b0;
    end else begin
      sys_reset_sampled <= ~sys_srst_n;
      sys_reset_seen <= sys_reset_sampled;
    end
  end

  assign sys_reset = sys_reset_sampled | sys_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= tbl_done_toggle;
    end
  end

  // Gate enable
  // The hold flags' next values keep the gate open after a transfer taken in
  // the last open cycle. Besides a transaction, the gate stays open while a
  // PLOAM buffer or a fixed-list commit waits for the sys side, so that its
  // answer is seen.
  assign clk_en_next = request_seen | sys_reset | release_holding
                     | aw_held_next | w_held_next | ar_held_next | b_valid | r_valid | write_wait | read_wait
                     | (|ploam_valid) | commit_pending;

  // Channel hold flags
  always_comb begin
    if (b_valid && axi_bready) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
    end else begin
      aw_held_next = aw_held | (axi_awvalid & axi_awready);
      w_held_next = w_held | (axi_wvalid & axi_wready);
    end

    if (r_valid && axi_rready) begin
      ar_held_next = 1'b0;
    end else begin
      ar_held_next = ar_held | (axi_arvalid & axi_arready);
    end
  end

  // Ready outputs
  // The ready registers reset asynchronously, so no reset pin reaches a port
  // through logic. reset_released rises one edge before srst_n, so ready rises
  // with srst_n and no transfer is taken that the synchronous reset would undo.
  // A ready is 0 while the gate is closed, because the transfer would land on
  // an edge that the registers do not get.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_released <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      reset_released <= 1'b1;
      aw_ready <= reset_released & ~aw_held_next;
      w_ready <= reset_released & ~w_held_next;
      ar_ready <= reset_released & ~ar_held_next;
    end
  end

  assign axi_awready = aw_ready & clk_open;
  assign axi_wready = w_ready & clk_open;
  assign axi_arready = ar_ready & clk_open;

  // Write address and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      aw_word <= '0;
      aw_unaligned <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      if (axi_awvalid && axi_awready) begin
        aw_word <= axi_awaddr[15:2];
        aw_unaligned <= |axi_awaddr[1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_held <= w_held_next;
      if (axi_wvalid && axi_wready) begin
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
    end
  end

  // Read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      ar_word <= '0;
      ar_unaligned <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      if (axi_arvalid && axi_arready) begin
        ar_word <= axi_araddr[15:2];
        ar_unaligned <= |axi_araddr[1:0];
      end
    end
  end

  // Execution
  // A table access waits for an idle table interface. When a read and a write
  // both wait for it in one cycle, the write goes first.
  assign write_start = aw_held & w_held & ~b_valid & ~write_wait;
  assign write_table = ~aw_unaligned & is_table(aw_word[13:10]);
  assign write_mapped = write_table | (~aw_unaligned & (is_register(aw_word) | is_ploam(aw_word, 1'b0) | is_ploam(aw_word, 1'b1)));
  assign register_write = write_start & write_mapped & ~write_table;

  assign read_start = ar_held & ~r_valid & ~read_wait;
  assign read_table = ~ar_unaligned & is_table(ar_word[13:10]);
  assign read_mapped = read_table | (~ar_unaligned & (is_register(ar_word) | is_ploam(ar_word, 1'b0) | is_ploam(ar_word, 1'b1)));

  assign table_answered = tbl_req_toggle == done_seen;
  assign table_idle = ~write_wait & ~read_wait & table_answered;
  assign write_issue = write_start & write_table & ~sys_reset & table_idle;
  assign read_issue = read_start & read_table & ~sys_reset & table_idle & ~write_issue;

  // Write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
      write_wait <= 1'b0;
    end else if (b_valid) begin
      if (axi_bready) begin
        b_valid <= 1'b0;
      end
    end else if (write_wait) begin
      if (sys_reset) begin
        b_valid <= 1'b1;
        b_resp <= RESP_SLVERR;
        write_wait <= 1'b0;
      end else if (table_answered) begin
        b_valid <= 1'b1;
        b_resp <= tbl_error ? RESP_SLVERR : RESP_OKAY;
        write_wait <= 1'b0;
      end
    end else if (write_start) begin
      if (!write_mapped) begin
        b_valid <= 1'b1;
        b_resp <= RESP_DECERR;
      end else if (!write_table) begin
        b_valid <= 1'b1;
        b_resp <= RESP_OKAY;
      end else if (sys_reset) begin
        b_valid <= 1'b1;
        b_resp <= RESP_SLVERR;
      end else if (write_issue) begin
        write_wait <= 1'b1;
      end
    end
  end

  // Read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_resp <= RESP_OKAY;
      r_data <= '0;
      read_wait <= 1'b0;
    end else if (r_valid) begin
      if (axi_rready) begin
        r_valid <= 1'b0;
      end
    end else if (read_wait) begin
      if (sys_reset) begin
        r_valid <= 1'b1;
        r_resp <= RESP_SLVERR;
        r_data <= '0;
        read_wait <= 1'b0;
      end else if (table_answered) begin
        r_valid <= 1'b1;
        r_resp <= tbl_error ? RESP_SLVERR : RESP_OKAY;
        r_data <= tbl_error ? 32'd0 : tbl_rdata;
        read_wait <= 1'b0;
      end
    end else if (read_start) begin
      if (!read_mapped) begin
        r_valid <= 1'b1;
        r_resp <= RESP_DECERR;
        r_data <= '0;
      end else if (!read_table) begin
        r_valid <= 1'b1;
        r_resp <= RESP_OKAY;
        r_data <= read_value;
      end else if (sys_reset) begin
        r_valid <= 1'b1;
        r_resp <= RESP_SLVERR;
        r_data <= '0;
      end else if (read_issue) begin
        read_wait <= 1'b1;
      end
    end
  end

  // Table request
  // In reset the request toggle follows the answer toggle, so that no request
  // is left pending on either side afterwards.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tbl_req_toggle <= tbl_done_toggle;
    end else if (write_issue || read_issue) begin
      tbl_req_toggle <= ~tbl_req_toggle;
    end
  end

  // These registers hold their value between writes. Their enables include the
  // synchronous reset, so that synthesis can gate their clock.
  always_ff @(posedge clk) begin
    if (!srst_n || write_issue || read_issue) begin
      if (!srst_n) begin
        tbl_write <= 1'b0;
        tbl_sel <= 2'd0;
        tbl_index <= '0;
        tbl_upper <= 1'b0;
        tbl_wdata <= '0;
        tbl_wstrb <= '0;
      end else if (write_issue) begin
        tbl_write <= 1'b1;
        tbl_sel <= aw_word[11:10];
        tbl_index <= aw_word[9:1];
        tbl_upper <= ~aw_word[0];
        tbl_wdata <= w_data;
        tbl_wstrb <= w_strb;
      end else begin
        tbl_write <= 1'b0;
        tbl_sel <= ar_word[11:10];
        tbl_index <= ar_word[9:1];
        tbl_upper <= ~ar_word[0];
        tbl_wstrb <= '0;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!srst_n || register_write) begin
      if (!srst_n) begin
        dba_enable <= 1'b0;
        framer_enable <= 1'b0;
        frame_words <= 16'd38880;
        guard_words <= 8'd0;
        fixed_cycle <= 4'd1;
        min_burst <= 16'd16;
        capture_enable <= 2'b00;
      end else begin
        case (aw_word)
          WORD_CTRL: begin
            if (w_strb[0]) begin
              {framer_enable, dba_enable} <= w_data[1:0];
            end
          end
          WORD_FRAME_WORDS: begin
            frame_words <= 16'(merge_bytes({16'd0, frame_words}, w_data, w_strb));
          end
          WORD_GUARD_WORDS: begin
            guard_words <= 8'(merge_bytes({24'd0, guard_words}, w_data, w_strb));
          end
          WORD_FIXED_CTRL: begin
            fixed_cycle <= 4'(merge_bytes({28'd0, fixed_cycle}, w_data, w_strb));
          end
          WORD_MIN_BURST: begin
            min_burst <= 16'(merge_bytes({16'd0, min_burst}, w_data, w_strb));
          end
          WORD_TEST_CTRL: begin
            capture_enable <= 2'(merge_bytes({30'd0, capture_enable}, w_data, w_strb));
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Fixed schedule commit
  assign commit_pending = fixed_commit_toggle ^ fixed_commit_seen;
  assign commit_request = register_write & (aw_word == WORD_FIXED_CTRL) & w_strb[1] & w_data[8] & ~commit_pending;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fixed_commit_toggle <= fixed_commit_seen;
    end else if (commit_request) begin
      fixed_commit_toggle <= ~fixed_commit_toggle;
    end
  end

  // PLOAM valid bits
  // A set by software in the cycle of a clear wins, because it announces a new message.
  assign ploam_set = {2{register_write & (aw_word == WORD_PLOAM_CTRL) & w_strb[0]}} & w_data[1:0];
  assign ploam_clear = (ploam_sent_toggle ^ sent_seen) & {2{~sys_reset}};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ploam_valid <= 2'b00;
      sent_seen <= ploam_sent_toggle;
    end else begin
      ploam_valid <= ploam_set | (ploam_valid & ~ploam_clear);
      sent_seen <= ploam_sent_toggle;
    end
  end

  // PLOAM buffers
  // The message words have no reset: the framer reads a buffer only while its
  // valid bit is set, and software writes the buffer before setting that bit.
  always_ff @(posedge clk) begin
    if (register_write && is_ploam(aw_word, 1'b0)) begin
      ploam_buffer0[aw_word[3:0]] <= merge_bytes(ploam_buffer0[aw_word[3:0]], w_data, w_strb);
    end
  end

  always_ff @(posedge clk) begin
    if (register_write && is_ploam(aw_word, 1'b1)) begin
      ploam_buffer1[aw_word[3:0]] <= merge_bytes(ploam_buffer1[aw_word[3:0]], w_data, w_strb);
    end
  end

  for (genvar w = 0; w < PLOAM_WORDS; w++) begin : g_ploam_word
    assign ploam_data0[383-32*w -: 32] = ploam_buffer0[w];
    assign ploam_data1[383-32*w -: 32] = ploam_buffer1[w];
  end

  // Read data
  always_comb begin
    case (ar_word)
      WORD_ID: register_word = ID_VALUE;
      WORD_CTRL: register_word = {30'd0, framer_enable, dba_enable};
      WORD_STATUS: register_word = {14'd0, commit_pending, fixed_half, frame_number};
      WORD_FRAME_WORDS: register_word = {16'd0, frame_words};
      WORD_GUARD_WORDS: register_word = {24'd0, guard_words};
      WORD_FIXED_CTRL: register_word = {23'd0, commit_pending, 4'd0, fixed_cycle};
      WORD_MIN_BURST: register_word = {16'd0, min_burst};
      WORD_PLOAM_CTRL: register_word = {30'd0, ploam_valid};
      WORD_TEST_CTRL: register_word = {30'd0, capture_enable};
      default: register_word = 32'd0;
    endcase
  end

  always_comb begin
    if (is_ploam(ar_word, 1'b0)) begin
      read_value = ploam_buffer0[ar_word[3:0]];
    end else if (is_ploam(ar_word, 1'b1)) begin
      read_value = ploam_buffer1[ar_word[3:0]];
    end else begin
      read_value = register_word;
    end
  end

endmodule
