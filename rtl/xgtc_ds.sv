// XGS-PON downstream framer and bandwidth-map scheduler, one PON port
module xgtc_ds (
  // West: traffic-manager SDUs
  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic [127:0] tm_data,
  input  logic         tm_first,
  input  logic         tm_last,
  input  logic [3:0]   tm_bytes,
  input  logic [12:0]  tm_length,
  input  logic [15:0]  tm_port_id,

  // North: status reports in, allocations out
  input  logic         usr_rpt_valid,
  output logic         usr_rpt_ready,
  input  logic [8:0]   usr_rpt_index,
  input  logic [23:0]  usr_rpt_bufocc,
  output logic         usr_alloc_valid,
  output logic         usr_alloc_first,
  output logic         usr_alloc_last,
  output logic [8:0]   usr_alloc_index,
  output logic [63:0]  usr_alloc_data,

  // East: PHY adaptation block
  input  logic         line_clk,
  input  logic         line_rst_n,
  output logic         phy_valid,
  input  logic         phy_ready,
  output logic [63:0]  phy_data,
  output logic         phy_sof,
  input  logic         phy_frame_start,

  // South: AXI4-Lite on cfg_clk
  output logic         cfg_clk_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // South: clocks, resets and test
  input  logic         sys_clk,
  input  logic         scan_clk,
  input  logic         sys_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import xgtc_pkg::*;

  // Clock branches and resets
  logic sys_clk_free;
  logic sys_clk_dba;
  logic sys_clk_frm;
  logic sys_clk_fifo;
  logic sys_clk_tbl;
  logic tbl_clk_open;
  logic line_clk_free;
  logic line_clk_dp;
  logic cfg_clk_root;
  logic cfg_clk;
  logic cfg_clk_open;
  logic sys_rst_n_s;
  logic sys_srst_n;
  logic line_rst_n_s;
  logic line_number_rst_n;
  logic cfg_rst_n_s;
  logic cfg_srst_n;
  logic xfer_sys_rst_n;
  logic xfer_line_rst_n;
  logic cfg_rst_sys_n;
  logic dba_clk_en_next;
  logic frm_clk_en_next;
  logic fifo_clk_en_next;
  logic tbl_clk_en_next;
  logic line_dp_clk_en_next;
  logic cfg_clk_en_next;
  logic [1:0] capture_enable;

  // Frame timing
  logic                         line_frame_toggle;
  logic [FRAME_NUMBER_BITS-1:0] line_frame_number;
  logic                         line_frame_fresh;
  logic                         line_frame_open;
  logic                         line_first_taken;
  logic                         line_taken;
  logic [3:0]                   line_open_number;
  logic                         line_open;
  logic                         frame_start;
  logic [FRAME_NUMBER_BITS-1:0] frame_number;
  logic [13:0]                  frame_cycle;
  logic [2:0]                   build_phase;

  // Configuration
  logic        dba_enable;
  logic        framer_enable;
  logic [15:0] frame_words;
  logic [7:0]  guard_words;
  logic [15:0] min_burst;
  logic [3:0]  fixed_cycle;
  logic        fixed_commit_toggle;
  logic        fixed_commit_seen;
  logic        fixed_half;
  logic [1:0]  ploam_valid;
  logic [383:0] ploam_data0;
  logic [383:0] ploam_data1;
  logic [1:0]  ploam_sent_toggle;

  // Table access from cfg_regs
  logic        tbl_req_toggle;
  logic        tbl_write;
  logic [1:0]  tbl_sel;
  logic [8:0]  tbl_index;
  logic        tbl_upper;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_wstrb;
  logic        tbl_done_toggle;
  logic [31:0] tbl_rdata;
  logic        tbl_error;

  // Builder access to the DBA tables
  logic        bld_rd_en;
  logic [8:0]  bld_rd_index;
  logic [63:0] bld_desc;
  logic [63:0] bld_cred;
  logic        bld_fx_rd_en;
  logic [7:0]  bld_fx_index;
  logic [63:0] bld_fx_entry;
  logic        bld_hist_we;
  logic [8:0]  bld_hist_index;
  logic [15:0] bld_hist_grant;
  logic        passes_done;
  logic        passes_enabled;
  logic [FRAME_NUMBER_BITS-1:0] passes_map_number;
  logic [15:0] passes_frame_words;
  logic [7:0]  passes_guard_words;
  logic        build_busy;

  // Map read by the framer
  logic        map_rd_en;
  logic        map_rd_half;
  logic [7:0]  map_rd_pair;
  logic [127:0] map_rd_data;
  logic        map_wr_active;
  logic        map_wr_clk_en_next;
  logic [1:0]  map_valid;
  logic [FRAME_NUMBER_BITS-1:0] map_number0;
  logic [FRAME_NUMBER_BITS-1:0] map_number1;
  logic [8:0]  map_count0;
  logic [8:0]  map_count1;

  // Staged SDUs
  logic         sdu_valid;
  logic [15:0]  sdu_port_id;
  logic [12:0]  sdu_length;
  logic         sdu_pop;
  logic [3:0]   stage_rd_en;
  logic [10:0]  stage_rd_addr;
  logic [127:0] stage_rd_data;
  logic [11:0]  stage_release_addr;
  logic         stage_clk_en_next;
  logic         framer_clk_en_next;

  // Beats to the TX FIFO, words to phy_if
  logic         fifo_wr_valid;
  logic         fifo_wr_ready;
  logic         fifo_wr_room;
  logic [127:0] fifo_wr_data;
  logic         fifo_wr_sof;
  logic         fifo_wr_half;
  logic         fifo_wr_idle;
  logic         fifo_wr_idle_phase;
  logic [3:0]   fifo_wr_number;
  logic [3:0]   fifo_wr_run;
  logic         fifo_rd_valid;
  logic         fifo_rd_ready;
  logic [63:0]  fifo_rd_data;
  logic         fifo_rd_idle;
  logic         fifo_rd_idle_phase;
  logic         fifo_rd_next_idle;
  logic         fifo_rd_next_idle_phase;
  logic         fifo_rd_sof;
  logic [3:0]   fifo_rd_number;

  clk_ctrl u_clk (
    .sys_clk             (sys_clk),
    .line_clk            (line_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .sys_rst_n           (sys_rst_n),
    .line_rst_n          (line_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .capture_enable      (capture_enable),
    .dba_clk_en_next     (dba_clk_en_next),
    .frm_clk_en_next     (frm_clk_en_next),
    .fifo_clk_en_next    (fifo_clk_en_next),
    .tbl_clk_en_next     (tbl_clk_en_next),
    .line_dp_clk_en_next (line_dp_clk_en_next),
    .cfg_clk_en_next     (cfg_clk_en_next),
    .sys_clk_free        (sys_clk_free),
    .sys_clk_dba         (sys_clk_dba),
    .sys_clk_frm         (sys_clk_frm),
    .sys_clk_fifo        (sys_clk_fifo),
    .sys_clk_tbl         (sys_clk_tbl),
    .tbl_clk_open        (tbl_clk_open),
    .line_clk_free       (line_clk_free),
    .line_clk_dp         (line_clk_dp),
    .cfg_clk_root        (cfg_clk_root),
    .cfg_clk             (cfg_clk),
    .cfg_clk_open        (cfg_clk_open),
    .cfg_clk_out         (cfg_clk_out),
    .sys_rst_n_s         (sys_rst_n_s),
    .sys_srst_n          (sys_srst_n),
    .line_rst_n_s        (line_rst_n_s),
    .line_number_rst_n   (line_number_rst_n),
    .cfg_rst_n_s         (cfg_rst_n_s),
    .cfg_srst_n          (cfg_srst_n),
    .xfer_sys_rst_n      (xfer_sys_rst_n),
    .xfer_line_rst_n     (xfer_line_rst_n),
    .cfg_rst_sys_n       (cfg_rst_sys_n)
  );

  // The framer branch also clocks the map macros, which the builder writes
  assign frm_clk_en_next = framer_clk_en_next | stage_clk_en_next | map_wr_clk_en_next;

  frame_timer u_timer (
    .clk               (sys_clk_free),
    .rst_n             (sys_rst_n_s),
    .srst_n            (sys_srst_n),
    .xfer_rst_n        (xfer_sys_rst_n),
    .line_frame_toggle (line_frame_toggle),
    .line_frame_number (line_frame_number),
    .line_frame_fresh  (line_frame_fresh),
    .line_frame_open   (line_frame_open),
    .line_first_taken  (line_first_taken),
    .fixed_cycle       (fixed_cycle),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .frame_cycle       (frame_cycle),
    .build_phase       (build_phase),
    .line_open_number  (line_open_number),
    .line_open         (line_open),
    .line_taken        (line_taken)
  );

  dba_engine u_dba (
    .clk_free            (sys_clk_free),
    .clk_dba             (sys_clk_dba),
    .clk_tbl             (sys_clk_tbl),
    .tbl_clk_open        (tbl_clk_open),
    .rst_n               (sys_rst_n_s),
    .srst_n              (sys_srst_n),
    .cfg_rst_sys_n       (cfg_rst_sys_n),
    .frame_start         (frame_start),
    .frame_number        (frame_number),
    .frame_cycle         (frame_cycle),
    .build_phase         (build_phase),
    .dba_enable          (dba_enable),
    .frame_words         (frame_words),
    .guard_words         (guard_words),
    .fixed_commit_toggle (fixed_commit_toggle),
    .fixed_commit_seen   (fixed_commit_seen),
    .fixed_half          (fixed_half),
    .usr_rpt_valid       (usr_rpt_valid),
    .usr_rpt_ready       (usr_rpt_ready),
    .usr_rpt_index       (usr_rpt_index),
    .usr_rpt_bufocc      (usr_rpt_bufocc),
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
    .bld_rd_en           (bld_rd_en),
    .bld_rd_index        (bld_rd_index),
    .bld_desc            (bld_desc),
    .bld_cred            (bld_cred),
    .bld_fx_rd_en        (bld_fx_rd_en),
    .bld_fx_index        (bld_fx_index),
    .bld_fx_entry        (bld_fx_entry),
    .bld_hist_we         (bld_hist_we),
    .bld_hist_index      (bld_hist_index),
    .bld_hist_grant      (bld_hist_grant),
    .passes_done         (passes_done),
    .passes_enabled      (passes_enabled),
    .passes_map_number   (passes_map_number),
    .passes_frame_words  (passes_frame_words),
    .passes_guard_words  (passes_guard_words),
    .build_busy          (build_busy),
    .dba_clk_en_next     (dba_clk_en_next),
    .tbl_clk_en_next     (tbl_clk_en_next)
  );

  map_builder u_map (
    .clk                (sys_clk_dba),
    .clk_map            (sys_clk_frm),
    .rst_n              (sys_rst_n_s),
    .srst_n             (sys_srst_n),
    .min_burst          (min_burst),
    .passes_done        (passes_done),
    .passes_enabled     (passes_enabled),
    .passes_map_number  (passes_map_number),
    .passes_frame_words (passes_frame_words),
    .passes_guard_words (passes_guard_words),
    .build_busy         (build_busy),
    .bld_rd_en          (bld_rd_en),
    .bld_rd_index       (bld_rd_index),
    .bld_desc           (bld_desc),
    .bld_cred           (bld_cred),
    .bld_fx_rd_en       (bld_fx_rd_en),
    .bld_fx_index       (bld_fx_index),
    .bld_fx_entry       (bld_fx_entry),
    .bld_hist_we        (bld_hist_we),
    .bld_hist_index     (bld_hist_index),
    .bld_hist_grant     (bld_hist_grant),
    .map_rd_en          (map_rd_en),
    .map_rd_half        (map_rd_half),
    .map_rd_pair        (map_rd_pair),
    .map_rd_data        (map_rd_data),
    .map_wr_active      (map_wr_active),
    .map_wr_clk_en_next (map_wr_clk_en_next),
    .map_valid          (map_valid),
    .map_number0        (map_number0),
    .map_number1        (map_number1),
    .map_count0         (map_count0),
    .map_count1         (map_count1),
    .usr_alloc_valid    (usr_alloc_valid),
    .usr_alloc_first    (usr_alloc_first),
    .usr_alloc_last     (usr_alloc_last),
    .usr_alloc_index    (usr_alloc_index),
    .usr_alloc_data     (usr_alloc_data)
  );

  sdu_stage u_stage (
    .clk                (sys_clk_frm),
    .clk_free           (sys_clk_free),
    .rst_n              (sys_rst_n_s),
    .srst_n             (sys_srst_n),
    .tm_valid           (tm_valid),
    .tm_ready           (tm_ready),
    .tm_data            (tm_data),
    .tm_first           (tm_first),
    .tm_last            (tm_last),
    .tm_bytes           (tm_bytes),
    .tm_length          (tm_length),
    .tm_port_id         (tm_port_id),
    .sdu_valid          (sdu_valid),
    .sdu_port_id        (sdu_port_id),
    .sdu_length         (sdu_length),
    .sdu_pop            (sdu_pop),
    .stage_rd_en        (stage_rd_en),
    .stage_rd_addr      (stage_rd_addr),
    .stage_rd_data      (stage_rd_data),
    .stage_release_addr (stage_release_addr),
    .stage_clk_en_next  (stage_clk_en_next)
  );

  framer u_framer (
    .clk                (sys_clk_frm),
    .clk_free           (sys_clk_free),
    .rst_n              (sys_rst_n_s),
    .srst_n             (sys_srst_n),
    .fifo_rst_n         (xfer_sys_rst_n),
    .cfg_rst_sys_n      (cfg_rst_sys_n),
    .framer_enable      (framer_enable),
    .frame_start        (frame_start),
    .frame_number       (frame_number),
    .line_open_number   (line_open_number),
    .line_open          (line_open),
    .line_taken         (line_taken),
    .map_rd_en          (map_rd_en),
    .map_rd_half        (map_rd_half),
    .map_rd_pair        (map_rd_pair),
    .map_rd_data        (map_rd_data),
    .map_wr_active      (map_wr_active),
    .map_valid          (map_valid),
    .map_number0        (map_number0),
    .map_number1        (map_number1),
    .map_count0         (map_count0),
    .map_count1         (map_count1),
    .ploam_valid        (ploam_valid),
    .ploam_data0        (ploam_data0),
    .ploam_data1        (ploam_data1),
    .ploam_sent_toggle  (ploam_sent_toggle),
    .sdu_valid          (sdu_valid),
    .sdu_port_id        (sdu_port_id),
    .sdu_length         (sdu_length),
    .sdu_pop            (sdu_pop),
    .stage_rd_en        (stage_rd_en),
    .stage_rd_addr      (stage_rd_addr),
    .stage_rd_data      (stage_rd_data),
    .stage_release_addr (stage_release_addr),
    .fifo_wr_valid      (fifo_wr_valid),
    .fifo_wr_ready      (fifo_wr_ready),
    .fifo_wr_room       (fifo_wr_room),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_wr_sof        (fifo_wr_sof),
    .fifo_wr_half       (fifo_wr_half),
    .fifo_wr_idle       (fifo_wr_idle),
    .fifo_wr_idle_phase (fifo_wr_idle_phase),
    .fifo_wr_number     (fifo_wr_number),
    .fifo_wr_run        (fifo_wr_run),
    .framer_clk_en_next (framer_clk_en_next),
    .fifo_clk_en_next   (fifo_clk_en_next)
  );

  tx_fifo u_fifo (
    .wr_clk             (sys_clk_fifo),
    .wr_clk_free        (sys_clk_free),
    .wr_rst_n           (xfer_sys_rst_n),
    .wr_valid           (fifo_wr_valid),
    .wr_ready           (fifo_wr_ready),
    .wr_room            (fifo_wr_room),
    .wr_data            (fifo_wr_data),
    .wr_sof             (fifo_wr_sof),
    .wr_half            (fifo_wr_half),
    .wr_idle            (fifo_wr_idle),
    .wr_idle_phase      (fifo_wr_idle_phase),
    .wr_number          (fifo_wr_number),
    .wr_run             (fifo_wr_run),
    .rd_clk_free        (line_clk_free),
    .rd_rst_n           (xfer_line_rst_n),
    .rd_valid           (fifo_rd_valid),
    .rd_ready           (fifo_rd_ready),
    .rd_data            (fifo_rd_data),
    .rd_idle            (fifo_rd_idle),
    .rd_idle_phase      (fifo_rd_idle_phase),
    .rd_next_idle       (fifo_rd_next_idle),
    .rd_next_idle_phase (fifo_rd_next_idle_phase),
    .rd_sof             (fifo_rd_sof),
    .rd_number          (fifo_rd_number)
  );

  phy_if u_phy (
    .clk                     (line_clk_free),
    .clk_dp                  (line_clk_dp),
    .rst_n                   (line_rst_n_s),
    .number_rst_n            (line_number_rst_n),
    .xfer_rst_n              (xfer_line_rst_n),
    .fifo_rd_valid           (fifo_rd_valid),
    .fifo_rd_ready           (fifo_rd_ready),
    .fifo_rd_data            (fifo_rd_data),
    .fifo_rd_idle            (fifo_rd_idle),
    .fifo_rd_idle_phase      (fifo_rd_idle_phase),
    .fifo_rd_next_idle       (fifo_rd_next_idle),
    .fifo_rd_next_idle_phase (fifo_rd_next_idle_phase),
    .fifo_rd_sof             (fifo_rd_sof),
    .fifo_rd_number          (fifo_rd_number),
    .phy_valid               (phy_valid),
    .phy_ready               (phy_ready),
    .phy_data                (phy_data),
    .phy_sof                 (phy_sof),
    .phy_frame_start         (phy_frame_start),
    .line_frame_toggle       (line_frame_toggle),
    .line_frame_number       (line_frame_number),
    .line_frame_fresh        (line_frame_fresh),
    .line_frame_open         (line_frame_open),
    .line_first_taken        (line_first_taken),
    .line_dp_clk_en_next     (line_dp_clk_en_next)
  );

  cfg_regs u_cfg (
    .clk_root            (cfg_clk_root),
    .clk                 (cfg_clk),
    .clk_open            (cfg_clk_open),
    .clk_en_next         (cfg_clk_en_next),
    .rst_n               (cfg_rst_n_s),
    .srst_n              (cfg_srst_n),
    .sys_srst_n          (sys_srst_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .dba_enable          (dba_enable),
    .framer_enable       (framer_enable),
    .frame_words         (frame_words),
    .guard_words         (guard_words),
    .min_burst           (min_burst),
    .fixed_cycle         (fixed_cycle),
    .fixed_commit_toggle (fixed_commit_toggle),
    .fixed_commit_seen   (fixed_commit_seen),
    .fixed_half          (fixed_half),
    .ploam_valid         (ploam_valid),
    .ploam_data0         (ploam_data0),
    .ploam_data1         (ploam_data1),
    .ploam_sent_toggle   (ploam_sent_toggle),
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
    .frame_number        (frame_number),
    .capture_enable      (capture_enable)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
