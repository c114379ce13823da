// Ports of the three single-port DBA macros on the tables branch.
// Every cycle one request per macro is chosen and registered in front of the
// macro: the passes first, then the builder, a table access from cfg_regs
// (outside the DBA window) and, on the credit macro only, a status report.
// The table handshake with cfg_regs is kept here as well, and so are the span
// ends of passes 1 and 2, because table writes and reports raise them while the
// DBA branch is closed. The DBA window, the pass timer, the fixed-half switch
// and the tables branch enable run on the free branch.
module dba_ports
  import xgtc_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        cfg_rst_sys_n,

  input  logic        frame_start,
  input  logic        sequencer_busy,
  output logic        passes_wake,
  output logic        passes_resume,
  output logic        pass_two_resume,
  output logic        start_pending,
  output logic        reset_hold,
  output logic        table_busy,

  input  logic        usr_rpt_valid,
  input  logic        dba_clk_en_next,
  output logic        tbl_clk_en_next,

  input  logic        fixed_commit_toggle,
  output logic        fixed_commit_seen,
  output logic        fixed_half,

  input  logic        tbl_req_toggle,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_sel,
  input  logic [8:0]  tbl_index,
  input  logic        tbl_upper,
  input  logic [31:0] tbl_wdata,
  input  logic [3:0]  tbl_wstrb,
  output logic        tbl_done_toggle,
  output logic [31:0] tbl_rdata,
  output logic        tbl_error,

  input  logic        pass_desc_read,
  input  logic [8:0]  pass_desc_index,
  input  logic        pass_cred_read,
  input  logic        pass_cred_write,
  input  logic [8:0]  pass_cred_index,
  input  logic [1:0]  pass_cred_kind,
  input  logic [9:0]  pass_cred_tag,
  input  logic        pass_cred_dirty,
  input  logic        pass_fixed_read,
  input  logic [7:0]  pass_fixed_entry,

  input  logic        fixed_take,
  input  logic        fixed_arrive,
  input  logic [7:0]  fixed_arrive_entry,
  output logic [7:0]  fixed_span,
  input  logic        span_take,
  output logic [8:0]  span_bound,

  input  logic        bld_rd_en,
  input  logic [8:0]  bld_rd_index,
  input  logic        bld_fx_rd_en,
  input  logic [7:0]  bld_fx_index,

  input  logic        report_valid,
  input  logic [8:0]  report_index,
  input  logic [23:0] report_bufocc,
  output logic        report_pop,
  input  logic        report_arrive,
  input  logic [8:0]  report_arrive_index,

  output logic        desc_enable,
  output logic        desc_write,
  output logic [8:0]  desc_addr,
  output logic [63:0] desc_wdata,
  output logic [63:0] desc_wmask,
  input  logic [63:0] desc_rdata,

  output logic        cred_enable,
  output logic        cred_write,
  output logic [8:0]  cred_addr,
  output logic [63:0] cred_wdata,
  output logic [63:0] cred_wmask,
  output logic        cred_late,
  input  logic [63:0] cred_rdata,

  output logic        fixed_enable,
  output logic        fixed_write,
  output logic [8:0]  fixed_addr,
  output logic [63:0] fixed_wdata,
  output logic [63:0] fixed_wmask,
  input  logic [63:0] fixed_rdata
);

  typedef enum logic [2:0] {
    CRED_TABLE,
    CRED_REPORT,
    CRED_TAG,
    CRED_PASS_TWO,
    CRED_PASS_LATER
  } cred_kind_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_DONE
  } table_state_t;

  table_state_t table_state;
  logic [1:0]   table_wait;
  logic         table_pending;
  logic         table_issue;
  logic         window;
  logic [31:0]  table_data;
  logic [3:0]   table_strobe;
  logic         table_upper;
  logic [63:0]  table_mask;
  logic [63:0]  table_word;
  cred_kind_t   cred_kind;
  logic [23:0]  cred_payload;
  logic [63:0]  table_read_word;
  logic         table_to_desc;
  logic         table_to_cred;
  logic         table_to_fixed;
  logic         cred_taken;

  // DBA window
  assign window = start_pending | sequencer_busy;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (frame_start && !sequencer_busy) begin
      start_pending <= 1'b1;
    end else if (sequencer_busy) begin
      start_pending <= 1'b0;
    end
  end

  // Pass timer
  // Cycles since the sequencer left idle, held at the end of the full passes.
  // A sequencer that sleeps after a shortened pass 1 is woken by it for the
  // cycle before the full walk starts pass 2, and one that sleeps after later
  // shortened passes for the cycle in which the full passes would have ended.
  localparam int FIXED_PASS_SLOTS = 1 + 256 + 2;
  localparam int PASS_SLOTS = 1 + ALLOC_IDS + (ALLOC_IDS / 16 - 1) + 2;
  localparam logic [11:0] PASS_TWO_START = 12'(2 * FIXED_PASS_SLOTS);
  localparam logic [11:0] PASSES_END = 12'(2 * (FIXED_PASS_SLOTS + 3 * PASS_SLOTS) - 2);

  logic [11:0] pass_timer;
  logic        pass_timer_step;

  assign pass_timer_step = sequencer_busy ? (pass_timer != PASSES_END + 12'd1) : (pass_timer != '0);

  always_ff @(posedge clk_free) begin
    if (!srst_n || pass_timer_step) begin
      pass_timer <= (srst_n && sequencer_busy) ? pass_timer + 12'd1 : '0;
    end
  end

  // Each wake request covers the edge after the resume as well, because the
  // branch would otherwise miss the first edge of pass 2 or of the build.
  assign passes_wake = (pass_timer == PASS_TWO_START - 12'd2) || (pass_timer == PASS_TWO_START - 12'd1)
                     || (pass_timer == PASSES_END - 12'd1) || (pass_timer == PASSES_END);
  assign pass_two_resume = (pass_timer == PASS_TWO_START - 12'd1);
  assign passes_resume = (pass_timer == PASSES_END);

  // Pass 2 starts in the cycle of the full walk, also after a pass 1 that slept
  always_ff @(posedge clk_free) begin
    if (srst_n && span_take) begin
      assert (pass_timer == PASS_TWO_START)
        else $error("dba_ports: pass 2 does not start in the cycle that the pass timer names");
    end
  end

  // Fixed half switch
  // A reset on either side copies cfg's commit toggle, so the pair stays
  // equal and a pending commit is cancelled. The copy lasts one cycle past
  // srst_n, to catch a commit that cfg made before it saw the reset. Only
  // with both sides in reset, as at power-up, is the pair cleared.
  always_ff @(posedge clk_free) begin
    if (!srst_n || reset_hold || !cfg_rst_sys_n) begin
      fixed_commit_seen <= (srst_n || cfg_rst_sys_n) && fixed_commit_toggle;
      if (!srst_n) begin
        fixed_half <= 1'b0;
      end
    end else if (frame_start && (fixed_commit_toggle != fixed_commit_seen)) begin
      fixed_commit_seen <= fixed_commit_toggle;
      fixed_half <= ~fixed_half;
    end
  end

  // Keep the DBA branch running during a sys reset, because its SRAM-facing
  // registers reset synchronously.
  always_ff @(posedge clk_free) begin
    reset_hold <= !srst_n;
  end

  // Tables branch enable
  // The branch runs with the DBA branch and one edge longer, so that the last
  // request of the passes or the builder reaches its macro. It also runs while
  // a report waits at the port or in the FIFO and while a table access is
  // pending. After a sys reset it stays open until the report port has been
  // idle for four cycles, so that a report offered when the ready first
  // rises is taken at once.
  logic       report_seen;
  logic       release_holding;
  logic       tables_needed;
  logic       tables_needed_last;

  port_wake u_report_wake (
    .clk     (clk_free),
    .rst_n   (rst_n),
    .srst_n  (srst_n),
    .valid   (usr_rpt_valid),
    .seen    (report_seen),
    .holding (release_holding)
  );

  assign tables_needed = dba_clk_en_next | report_valid | report_seen | table_pending | table_busy
                       | release_holding;

  always_ff @(posedge clk_free) begin
    tables_needed_last <= tables_needed;
  end

  assign tbl_clk_en_next = tables_needed | tables_needed_last;

  // Table request from cfg_regs
  // No request starts from the fall of rst_n until the cycle after srst_n
  // rises, the span in which the answer toggle copies the request toggle.
  // rst_n covers the two edges before srst_n falls. It can only stop a
  // request, so the asynchronous resets of the state and of the window no
  // longer start one.
  logic table_open;

  assign table_open = rst_n && srst_n && !reset_hold;
  assign table_pending = (tbl_req_toggle != tbl_done_toggle);
  assign table_issue = (table_state == TABLE_IDLE) && table_pending && !window && table_open;
  assign table_busy = (table_state != TABLE_IDLE);
  assign table_to_desc = table_issue && (tbl_sel == 2'd0);
  assign table_to_cred = table_issue && (tbl_sel == 2'd1);
  assign table_to_fixed = table_issue && tbl_sel[1];

  // Table write payload
  // Registers up to the SRAM inputs reset synchronously. Where they hold a
  // value, the enable includes the reset, so that synthesis can gate their clock.
  always_ff @(posedge clk) begin
    if (!srst_n || table_issue) begin
      table_data <= srst_n ? tbl_wdata : '0;
      table_strobe <= srst_n ? tbl_wstrb : '0;
      table_upper <= srst_n && tbl_upper;
    end
  end

  assign table_mask = table_upper ? {{8{table_strobe[3]}}, {8{table_strobe[2]}}, {8{table_strobe[1]}}, {8{table_strobe[0]}}, 32'd0}
                                  : {32'd0, {8{table_strobe[3]}}, {8{table_strobe[2]}}, {8{table_strobe[1]}}, {8{table_strobe[0]}}};
  assign table_word = {table_data, table_data};

  always_comb begin
    case (tbl_sel)
      2'd0: table_read_word = desc_rdata;
      2'd1: table_read_word = cred_rdata;
      default: table_read_word = fixed_rdata;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_wait <= '0;
    end else if (!cfg_rst_sys_n) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_issue) begin
            table_state <= tbl_write ? TABLE_DONE : TABLE_WAIT;
            table_wait <= 2'd1;
          end
        end
        TABLE_WAIT: begin
          table_wait <= table_wait - 2'd1;
          if (table_wait == 2'd0) begin
            table_state <= TABLE_DONE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // A sys reset answers a request with SLVERR, and a cfg reset drops it.
  // Either reset copies the request toggle, as the commit toggle above, so
  // the pair is cleared only with both sides in reset.
  always_ff @(posedge clk) begin
    if (!srst_n || reset_hold || !cfg_rst_sys_n) begin
      tbl_done_toggle <= (srst_n || cfg_rst_sys_n) && tbl_req_toggle;
      if (!srst_n) begin
        tbl_error <= 1'b1;
      end
    end else if (table_state == TABLE_DONE) begin
      tbl_done_toggle <= ~tbl_done_toggle;
      tbl_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (cfg_rst_sys_n && table_state == TABLE_DONE && !tbl_write)) begin
      if (!srst_n) begin
        tbl_rdata <= '0;
      end else begin
        tbl_rdata <= tbl_upper ? table_read_word[63:32] : table_read_word[31:0];
      end
    end
  end

  // Span of pass 1
  // Entries of half h above fixed_last[h] are invalid. Pass 1 rebuilds the end
  // of the half that it walks from the valid bits that it reads, and a write
  // to an entry above the end raises it. A half switch under a running pass 1
  // leaves the rest of the half that it started on unread, so the end of that
  // half goes back to 255.
  logic [1:0][7:0] fixed_last;
  logic            fixed_walk_half;
  logic            fixed_written;

  assign fixed_written = table_to_fixed && tbl_write;
  assign fixed_span = fixed_last[fixed_half];

  always_ff @(posedge clk) begin
    if (!srst_n || fixed_take || fixed_arrive || fixed_written) begin
      if (!srst_n) begin
        fixed_last <= {8'd255, 8'd255};
        fixed_walk_half <= 1'b0;
      end else if (fixed_take) begin
        fixed_last[fixed_half] <= '0;
        fixed_walk_half <= fixed_half;
      end else if (fixed_arrive) begin
        if (fixed_half != fixed_walk_half) begin
          fixed_last[fixed_walk_half] <= 8'd255;
        end else if (fixed_rdata[63] && (fixed_arrive_entry > fixed_last[fixed_walk_half])) begin
          fixed_last[fixed_walk_half] <= fixed_arrive_entry;
        end
      end else if (tbl_index[7:0] > fixed_last[tbl_index[8]]) begin
        fixed_last[tbl_index[8]] <= tbl_index[7:0];
      end
    end
  end

  // Span of pass 2
  // Indices above span_last are clean. The events that can make an index
  // unclean raise it: a report above 0, a table write to a descriptor or
  // credit word, an owner tag of pass 1 and an index that pass 2 finds not
  // clean. Pass 2 takes span_bound, this cycle's value, as its end.
  // A report counts in the cycle after the FIFO takes it, so that a walk
  // still under way reaches its index before the report can be written, as a
  // full walk would. It counts again when it is written, because a walk can
  // read the index while the report still waits. Every event acts one cycle
  // late, from a register, to keep the paths from the port and the read data
  // short.
  logic       write_event;
  logic [8:0] write_event_index;
  logic       write_seen;
  logic [8:0] write_seen_index;
  logic       report_arrived;
  logic [8:0] report_arrived_index;
  logic       span_event;
  logic [8:0] span_event_index;
  logic       span_raise;
  logic [8:0] span_last;

  // A report can reach the credit macro in the cycle of a descriptor write
  always_comb begin
    write_event = 1'b0;
    write_event_index = '0;
    if ((report_pop && (report_bufocc != 24'd0))
        || (pass_cred_write && ((pass_cred_kind == 2'd0) || pass_cred_dirty))) begin
      write_event = 1'b1;
      write_event_index = pass_cred_write ? pass_cred_index : report_index;
    end
    if ((table_to_desc || table_to_cred) && tbl_write && (!write_event || (tbl_index > write_event_index))) begin
      write_event = 1'b1;
      write_event_index = tbl_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      report_arrived <= 1'b0;
    end else begin
      write_seen <= write_event;
      report_arrived <= report_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (write_event) begin
      write_seen_index <= write_event_index;
    end
    if (report_arrive) begin
      report_arrived_index <= report_arrive_index;
    end
  end

  assign span_event = write_seen || report_arrived;
  assign span_event_index = (report_arrived && (!write_seen || (report_arrived_index > write_seen_index)))
                          ? report_arrived_index : write_seen_index;

  assign span_raise = span_event && (span_event_index > span_last);
  assign span_bound = span_raise ? span_event_index : span_last;

  always_ff @(posedge clk) begin
    if (!srst_n || span_take || span_raise) begin
      if (!srst_n) begin
        span_last <= 9'(ALLOC_IDS - 1);
      end else if (span_take) begin
        span_last <= '0;
      end else begin
        span_last <= span_event_index;
      end
    end
  end

  // Descriptor macro
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      desc_enable <= 1'b0;
      desc_write <= 1'b0;
    end else begin
      desc_enable <= pass_desc_read || bld_rd_en || table_to_desc;
      desc_write <= !pass_desc_read && !bld_rd_en && table_to_desc && tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || pass_desc_read || bld_rd_en || table_to_desc) begin
      if (!srst_n) begin
        desc_addr <= '0;
      end else if (pass_desc_read) begin
        desc_addr <= pass_desc_index;
      end else if (bld_rd_en) begin
        desc_addr <= bld_rd_index;
      end else begin
        desc_addr <= tbl_index;
      end
    end
  end

  // Credit macro
  assign cred_taken = pass_cred_read | pass_cred_write | bld_rd_en | table_to_cred;
  assign report_pop = report_valid & !cred_taken;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cred_enable <= 1'b0;
      cred_write <= 1'b0;
    end else begin
      cred_enable <= cred_taken || report_pop;
      if (pass_cred_read || pass_cred_write) begin
        cred_write <= pass_cred_write;
      end else if (bld_rd_en) begin
        cred_write <= 1'b0;
      end else if (table_to_cred) begin
        cred_write <= tbl_write;
      end else begin
        cred_write <= report_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || cred_taken || report_pop) begin
      if (!srst_n) begin
        cred_addr <= '0;
      end else if (pass_cred_read || pass_cred_write) begin
        cred_addr <= pass_cred_index;
      end else if (bld_rd_en) begin
        cred_addr <= bld_rd_index;
      end else if (table_to_cred) begin
        cred_addr <= tbl_index;
      end else begin
        cred_addr <= report_index;
      end
    end
  end

  // The builder's reads leave the kind and payload as they are
  always_ff @(posedge clk) begin
    if (!srst_n || pass_cred_read || pass_cred_write || table_to_cred || report_pop) begin
      if (!srst_n) begin
        cred_kind <= CRED_TABLE;
      end else if (pass_cred_read || pass_cred_write) begin
        case (pass_cred_kind)
          2'd1: cred_kind <= CRED_PASS_TWO;
          2'd2: cred_kind <= CRED_PASS_LATER;
          default: cred_kind <= CRED_TAG;
        endcase
      end else if (bld_rd_en) begin
        cred_kind <= cred_kind;
      end else if (table_to_cred) begin
        cred_kind <= CRED_TABLE;
      end else begin
        cred_kind <= CRED_REPORT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || pass_cred_read || pass_cred_write || report_pop) begin
      if (!srst_n) begin
        cred_payload <= '0;
      end else if (pass_cred_read || pass_cred_write) begin
        cred_payload <= {14'd0, pass_cred_tag};
      end else begin
        cred_payload <= report_bufocc;
      end
    end
  end

  always_comb begin
    case (cred_kind)
      CRED_REPORT: begin
        cred_wdata = {cred_payload, 40'd0};
        cred_wmask = {24'hFF_FFFF, 40'd0};
      end
      CRED_TAG: begin
        cred_wdata = {54'd0, cred_payload[9:0]};
        cred_wmask = 64'h3FF;
      end
      CRED_PASS_TWO: begin
        cred_wdata = table_word;
        cred_wmask = 64'hFF_FFFF_FFFF;
      end
      CRED_PASS_LATER: begin
        cred_wdata = table_word;
        cred_wmask = 64'hFF_FF00_0000;
      end
      default: begin
        cred_wdata = table_word;
        cred_wmask = table_mask;
      end
    endcase
  end

  // Late write data select
  assign cred_late = (cred_kind == CRED_PASS_TWO) || (cred_kind == CRED_PASS_LATER);

  assign desc_wdata = table_word;
  assign desc_wmask = table_mask;
  assign fixed_wdata = table_word;
  assign fixed_wmask = table_mask;

  // Fixed schedule macro
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fixed_enable <= 1'b0;
      fixed_write <= 1'b0;
    end else begin
      fixed_enable <= pass_fixed_read || bld_fx_rd_en || table_to_fixed;
      fixed_write <= !pass_fixed_read && !bld_fx_rd_en && table_to_fixed && tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || pass_fixed_read || bld_fx_rd_en || table_to_fixed) begin
      if (!srst_n) begin
        fixed_addr <= '0;
      end else if (pass_fixed_read) begin
        fixed_addr <= {fixed_half, pass_fixed_entry};
      end else if (bld_fx_rd_en) begin
        fixed_addr <= {fixed_half, bld_fx_index};
      end else begin
        fixed_addr <= tbl_index;
      end
    end
  end

  // One requester per macro and cycle
  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!((pass_cred_read || pass_cred_write) && bld_rd_en))
        else $error("credit macro: two requests in one cycle");
      assert (!(pass_cred_read && pass_cred_write))
        else $error("credit macro: pass read and write in one cycle");
    end
  end

endmodule
