// DBA engine: the four grant passes of each frame and the tables behind them.
// The passes run on the DBA branch from the frame start until the builder has
// completed the map. The three single-port tables, the report FIFO and the
// table ports run on the tables branch, which follows the DBA branch and opens
// on its own for a report or a table access. The final grant of every index is
// left in the credit word for the builder.
module dba_engine
  import xgtc_pkg::*;
(
  input  logic                         clk_free,
  input  logic                         clk_dba,
  input  logic                         clk_tbl,
  input  logic                         tbl_clk_open,
  input  logic                         rst_n,
  input  logic                         srst_n,
  input  logic                         cfg_rst_sys_n,
  input  logic                         frame_start,
  input  logic [FRAME_NUMBER_BITS-1:0] frame_number,
  input  logic [13:0]                  frame_cycle,
  input  logic [2:0]                   build_phase,
  input  logic                         dba_enable,
  input  logic [15:0]                  frame_words,
  input  logic [7:0]                   guard_words,
  input  logic                         fixed_commit_toggle,
  output logic                         fixed_commit_seen,
  output logic                         fixed_half,
  input  logic                         usr_rpt_valid,
  output logic                         usr_rpt_ready,
  input  logic [8:0]                   usr_rpt_index,
  input  logic [23:0]                  usr_rpt_bufocc,
  input  logic                         tbl_req_toggle,
  input  logic                         tbl_write,
  input  logic [1:0]                   tbl_sel,
  input  logic [8:0]                   tbl_index,
  input  logic                         tbl_upper,
  input  logic [31:0]                  tbl_wdata,
  input  logic [3:0]                   tbl_wstrb,
  output logic                         tbl_done_toggle,
  output logic [31:0]                  tbl_rdata,
  output logic                         tbl_error,
  input  logic                         bld_rd_en,
  input  logic [8:0]                   bld_rd_index,
  output logic [63:0]                  bld_desc,
  output logic [63:0]                  bld_cred,
  input  logic                         bld_fx_rd_en,
  input  logic [7:0]                   bld_fx_index,
  output logic [63:0]                  bld_fx_entry,
  input  logic                         bld_hist_we,
  input  logic [8:0]                   bld_hist_index,
  input  logic [15:0]                  bld_hist_grant,
  output logic                         passes_done,
  output logic                         passes_enabled,
  output logic [FRAME_NUMBER_BITS-1:0] passes_map_number,
  output logic [15:0]                  passes_frame_words,
  output logic [7:0]                   passes_guard_words,
  input  logic                         build_busy,
  output logic                         dba_clk_en_next,
  output logic                         tbl_clk_en_next
);

  logic        start_pending;
  logic        reset_hold;
  logic        table_busy;
  logic        sequencer_busy;
  logic        sequencer_asleep;
  logic        passes_wake;
  logic        passes_resume;
  logic        pass_two_resume;
  logic        map_parity;
  logic [2:0]  active_phase;
  logic [511:0] tag_written;
  logic [8:0]  tag_index;
  logic [1:0]  tag_current;
  logic        fixed_take;
  logic        fixed_arrive;
  logic [7:0]  fixed_arrive_entry;
  logic [7:0]  fixed_span;
  logic        span_take;
  logic [8:0]  span_bound;

  logic        report_valid;
  logic [8:0]  report_index;
  logic [23:0] report_bufocc;
  logic        report_pop;
  logic        report_arrive;

  logic        pass_desc_read;
  logic [8:0]  pass_desc_index;
  logic        pass_cred_read;
  logic        pass_cred_write;
  logic [8:0]  pass_cred_index;
  logic [1:0]  pass_cred_kind;
  logic [9:0]  pass_cred_tag;
  logic [63:0] pass_cred_din;
  logic        pass_cred_dirty;
  logic        pass_fixed_read;
  logic [7:0]  pass_fixed_entry;

  logic        desc_enable;
  logic        desc_write;
  logic [8:0]  desc_addr;
  logic [63:0] desc_wdata;
  logic [63:0] desc_wmask;
  logic [63:0] desc_rdata;
  logic        cred_enable;
  logic        cred_write;
  logic [8:0]  cred_addr;
  logic [63:0] cred_wdata;
  logic [63:0] cred_wmask;
  logic        cred_late;
  logic [63:0] cred_din;
  logic [63:0] cred_rdata;
  logic        fixed_enable;
  logic        fixed_write;
  logic [8:0]  fixed_addr;
  logic [63:0] fixed_wdata;
  logic [63:0] fixed_wmask;
  logic [63:0] fixed_rdata;

  logic        hist_read_enable;
  logic [8:0]  hist_read_addr;
  logic [31:0] hist_a_wmask;
  logic [31:0] hist_a_rdata;
  logic [31:0] hist_b_rdata;
  logic [7:0]  phase_mask;

  // DBA branch enable
  // A sequencer that sleeps after shortened passes needs no edges until the
  // pass timer wakes it.
  assign dba_clk_en_next = reset_hold | start_pending | (sequencer_busy & ~sequencer_asleep) | passes_wake;

  dba_report_fifo u_reports (
    .clk            (clk_tbl),
    .rst_n          (rst_n),
    .clk_open       (tbl_clk_open),
    .usr_rpt_valid  (usr_rpt_valid),
    .usr_rpt_ready  (usr_rpt_ready),
    .usr_rpt_index  (usr_rpt_index),
    .usr_rpt_bufocc (usr_rpt_bufocc),
    .head_valid     (report_valid),
    .head_index     (report_index),
    .head_bufocc    (report_bufocc),
    .pop            (report_pop)
  );

  // A report above 0 that the FIFO takes, for the span of pass 2
  assign report_arrive = usr_rpt_valid && usr_rpt_ready && (usr_rpt_bufocc != 24'd0);

  dba_ports u_ports (
    .clk                 (clk_tbl),
    .clk_free            (clk_free),
    .rst_n               (rst_n),
    .srst_n              (srst_n),
    .cfg_rst_sys_n       (cfg_rst_sys_n),
    .frame_start         (frame_start),
    .sequencer_busy      (sequencer_busy),
    .passes_wake         (passes_wake),
    .passes_resume       (passes_resume),
    .pass_two_resume     (pass_two_resume),
    .start_pending       (start_pending),
    .reset_hold          (reset_hold),
    .table_busy          (table_busy),
    .usr_rpt_valid       (usr_rpt_valid),
    .dba_clk_en_next     (dba_clk_en_next),
    .tbl_clk_en_next     (tbl_clk_en_next),
    .fixed_commit_toggle (fixed_commit_toggle),
    .fixed_commit_seen   (fixed_commit_seen),
    .fixed_half          (fixed_half),
    .tbl_req_toggle      (tbl_req_toggle),
    .tbl_write           (tbl_write),
    .tbl_sel             (tbl_sel),
    .tbl_index           (tbl_index),
    .tbl_upper           (tbl_upper),
    .tbl_wdata           (tbl_wdata),
    .tbl_wstrb           (tbl_wstrb),
    .tbl_done_toggle     (tbl_done_toggle),
    .tbl_rdata           (tbl_rdata),
    .tbl_error           (tbl_error),
    .pass_desc_read      (pass_desc_read),
    .pass_desc_index     (pass_desc_index),
    .pass_cred_read      (pass_cred_read),
    .pass_cred_write     (pass_cred_write),
    .pass_cred_index     (pass_cred_index),
    .pass_cred_kind      (pass_cred_kind),
    .pass_cred_tag       (pass_cred_tag),
    .pass_cred_dirty     (pass_cred_dirty),
    .pass_fixed_read     (pass_fixed_read),
    .pass_fixed_entry    (pass_fixed_entry),
    .fixed_take          (fixed_take),
    .fixed_arrive        (fixed_arrive),
    .fixed_arrive_entry  (fixed_arrive_entry),
    .fixed_span          (fixed_span),
    .span_take           (span_take),
    .span_bound          (span_bound),
    .bld_rd_en           (bld_rd_en),
    .bld_rd_index        (bld_rd_index),
    .bld_fx_rd_en        (bld_fx_rd_en),
    .bld_fx_index        (bld_fx_index),
    .report_valid        (report_valid),
    .report_index        (report_index),
    .report_bufocc       (report_bufocc),
    .report_pop          (report_pop),
    .report_arrive       (report_arrive),
    .report_arrive_index (usr_rpt_index),
    .desc_enable         (desc_enable),
    .desc_write          (desc_write),
    .desc_addr           (desc_addr),
    .desc_wdata          (desc_wdata),
    .desc_wmask          (desc_wmask),
    .desc_rdata          (desc_rdata),
    .cred_enable         (cred_enable),
    .cred_write          (cred_write),
    .cred_addr           (cred_addr),
    .cred_wdata          (cred_wdata),
    .cred_wmask          (cred_wmask),
    .cred_late           (cred_late),
    .cred_rdata          (cred_rdata),
    .fixed_enable        (fixed_enable),
    .fixed_write         (fixed_write),
    .fixed_addr          (fixed_addr),
    .fixed_wdata         (fixed_wdata),
    .fixed_wmask         (fixed_wmask),
    .fixed_rdata         (fixed_rdata)
  );

  dba_passes u_passes (
    .clk              (clk_dba),
    .rst_n            (rst_n),
    .srst_n           (srst_n),
    .start_pending    (start_pending),
    .table_busy       (table_busy),
    .frame_number     (frame_number),
    .build_phase      (build_phase),
    .dba_enable       (dba_enable),
    .frame_words      (frame_words),
    .guard_words      (guard_words),
    .build_busy       (build_busy),
    .passes_resume    (passes_resume),
    .pass_two_resume  (pass_two_resume),
    .fixed_span       (fixed_span),
    .span_bound       (span_bound),
    .sequencer_busy   (sequencer_busy),
    .sequencer_asleep (sequencer_asleep),
    .passes_done      (passes_done),
    .map_number       (passes_map_number),
    .map_parity       (map_parity),
    .active_phase     (active_phase),
    .passes_enabled   (passes_enabled),
    .words_frame      (passes_frame_words),
    .words_guard      (passes_guard_words),
    .tag_written      (tag_written),
    .fixed_take       (fixed_take),
    .fixed_arrive     (fixed_arrive),
    .fixed_arrive_entry (fixed_arrive_entry),
    .span_take        (span_take),
    .pass_desc_read   (pass_desc_read),
    .pass_desc_index  (pass_desc_index),
    .pass_cred_read   (pass_cred_read),
    .pass_cred_write  (pass_cred_write),
    .pass_cred_index  (pass_cred_index),
    .pass_cred_kind   (pass_cred_kind),
    .pass_cred_tag    (pass_cred_tag),
    .pass_cred_din    (pass_cred_din),
    .pass_cred_dirty  (pass_cred_dirty),
    .pass_fixed_read  (pass_fixed_read),
    .pass_fixed_entry (pass_fixed_entry),
    .hist_read_enable (hist_read_enable),
    .hist_read_addr   (hist_read_addr),
    .desc_rdata       (desc_rdata),
    .cred_rdata       (cred_rdata),
    .fixed_rdata      (fixed_rdata),
    .hist_rdata       (hist_b_rdata)
  );

  // Descriptor, credit and fixed macros
  sram_sp512x64 u_desc_ram (
    .clk    (clk_tbl),
    .rst_n  (rst_n),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_addr),
    .wdata  (desc_wdata),
    .wmask  (desc_wmask),
    .rdata  (desc_rdata)
  );

  // Passes 2 to 4 drive the write data straight from their last grant step,
  // so that the write-back fits three cycles after the read.
  assign cred_din = cred_late ? pass_cred_din : cred_wdata;

  sram_sp512x64 u_cred_ram (
    .clk    (clk_tbl),
    .rst_n  (rst_n),
    .enable (cred_enable),
    .write  (cred_write),
    .addr   (cred_addr),
    .wdata  (cred_din),
    .wmask  (cred_wmask),
    .rdata  (cred_rdata)
  );

  sram_sp512x64 u_fixed_ram (
    .clk    (clk_tbl),
    .rst_n  (rst_n),
    .enable (fixed_enable),
    .write  (fixed_write),
    .addr   (fixed_addr),
    .wdata  (fixed_wdata),
    .wmask  (fixed_wmask),
    .rdata  (fixed_rdata)
  );

  // Grant history
  assign hist_a_wmask = map_parity ? 32'hFFFF_0000 : 32'h0000_FFFF;

  sram_tp512x32 u_hist_ram (
    .a_clk    (clk_dba),
    .a_rst_n  (rst_n),
    .a_enable (bld_hist_we),
    .a_write  (1'b1),
    .a_addr   (bld_hist_index),
    .a_wdata  ({bld_hist_grant, bld_hist_grant}),
    .a_wmask  (hist_a_wmask),
    .a_rdata  (hist_a_rdata),
    .b_clk    (clk_dba),
    .b_rst_n  (rst_n),
    .b_enable (hist_read_enable),
    .b_write  (1'b0),
    .b_addr   (hist_read_addr),
    .b_wdata  (32'd0),
    .b_wmask  (32'd0),
    .b_rdata  (hist_b_rdata)
  );

  // Builder view of the tables
  // A tag counts only where pass 1 of this map wrote it. An older tag with
  // this map's parity survives a map built with dba_enable clear or a sys
  // reset, and may name a window that another group owns now. The written
  // bit follows the builder's read to its data.
  always_ff @(posedge clk_tbl) begin
    if (bld_rd_en) begin
      tag_index <= bld_rd_index;
    end
    tag_current <= {tag_current[0], tag_written[tag_index]};
  end

  assign bld_desc = desc_rdata;
  assign bld_cred = {cred_rdata[63:10], cred_rdata[9] & tag_current[1], cred_rdata[8:0]};
  assign phase_mask = fixed_rdata[62:55];
  assign bld_fx_entry = {fixed_rdata[63] & phase_mask[active_phase] & passes_enabled, fixed_rdata[62:0]};

endmodule
