// Clocks and resets of xgtc_ds.
// One controller per fast domain selects scan_clk for shift and gates each clock branch.
// cfg_clk is divided from the functional sys_clk and has one gate at its root. Each reset
// is released through a synchronizer in the domain that uses it.
module clk_ctrl (
  input  logic       sys_clk,
  input  logic       line_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       sys_rst_n,
  input  logic       line_rst_n,
  input  logic       cfg_rst_n,
  input  logic [1:0] capture_enable,
  input  logic       dba_clk_en_next,
  input  logic       frm_clk_en_next,
  input  logic       fifo_clk_en_next,
  input  logic       tbl_clk_en_next,
  input  logic       line_dp_clk_en_next,
  input  logic       cfg_clk_en_next,
  output logic       sys_clk_free,
  output logic       sys_clk_dba,
  output logic       sys_clk_frm,
  output logic       sys_clk_fifo,
  output logic       sys_clk_tbl,
  output logic       tbl_clk_open,
  output logic       line_clk_free,
  output logic       line_clk_dp,
  output logic       cfg_clk_root,
  output logic       cfg_clk,
  output logic       cfg_clk_open,
  output logic       cfg_clk_out,
  output logic       sys_rst_n_s,
  output logic       sys_srst_n,
  output logic       line_rst_n_s,
  output logic       line_number_rst_n,
  output logic       cfg_rst_n_s,
  output logic       cfg_srst_n,
  output logic       xfer_sys_rst_n,
  output logic       xfer_line_rst_n,
  output logic       cfg_rst_sys_n
);

  logic [4:0] sys_enable_next;
  logic [4:0] sys_pulse_enable;
  logic [4:0] sys_branch_clk;
  logic [1:0] line_enable_next;
  logic [1:0] line_branch_clk;
  logic       any_rst_n;
  logic       divider_rst_n;
  logic       divider;
  logic       cfg_gate_enable;
  logic       xfer_rst_n;
  logic       number_rst_n;
  logic       cfg_reset_done;

  // sys branches
  // Gated branches stay open while sys_srst_n is low, so that their
  // synchronous resets see clock edges.
  assign sys_enable_next[0] = 1'b1;
  assign sys_enable_next[1] = dba_clk_en_next | ~sys_srst_n;
  assign sys_enable_next[2] = frm_clk_en_next | ~sys_srst_n;
  assign sys_enable_next[3] = fifo_clk_en_next | ~sys_srst_n;
  assign sys_enable_next[4] = tbl_clk_en_next | ~sys_srst_n;

  clk_domain_ctrl #(
    .BRANCHES (5)
  ) u_sys_ctrl (
    .clk                 (sys_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .capture_enable      (capture_enable[0]),
    .enable_next         (sys_enable_next),
    .branch_pulse_enable (sys_pulse_enable),
    .gclk                (sys_branch_clk)
  );

  assign sys_clk_free = sys_branch_clk[0];
  assign sys_clk_dba = sys_branch_clk[1];
  assign sys_clk_frm = sys_branch_clk[2];
  assign sys_clk_fifo = sys_branch_clk[3];
  assign sys_clk_tbl = sys_branch_clk[4];

  // In test mode the report port follows its own ready register
  assign tbl_clk_open = sys_pulse_enable[4] | test_mode;

  // line branches
  assign line_enable_next[0] = 1'b1;
  assign line_enable_next[1] = line_dp_clk_en_next;

  clk_domain_ctrl #(
    .BRANCHES (2)
  ) u_line_ctrl (
    .clk                 (line_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .capture_enable      (capture_enable[1]),
    .enable_next         (line_enable_next),
    .branch_pulse_enable (),
    .gclk                (line_branch_clk)
  );

  assign line_clk_free = line_branch_clk[0];
  assign line_clk_dp = line_branch_clk[1];

  // cfg_clk divider
  // The divider runs on the functional sys_clk and stops only while all three
  // reset pins are low, so a reset of one domain never stops cfg_clk. Its output
  // feeds nothing but the cfg mux, where the constraints create cfg_clk.
  assign any_rst_n = sys_rst_n | line_rst_n | cfg_rst_n;

  rst_sync u_divider_rst (
    .clk       (sys_clk),
    .rst_in_n  (any_rst_n),
    .test_mode (test_mode),
    .rst_out_n (divider_rst_n)
  );

  always_ff @(posedge sys_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  clk_mux u_cfg_mux (
    .clk0   (divider),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (cfg_clk_root)
  );

  assign cfg_clk_out = cfg_clk_root;

  // cfg root gate
  // The enable register and the cfg front end run on cfg_clk_root. The gate
  // stays open through the cfg reset and its synchronous clear, and always
  // in test mode, where the registers shift and capture on scan_clk.
  always_ff @(posedge cfg_clk_root) begin
    cfg_gate_enable <= cfg_clk_en_next | ~cfg_srst_n;
  end

  clk_gate u_cfg_gate (
    .clk         (cfg_clk_root),
    .enable      (cfg_gate_enable),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

  assign cfg_clk_open = cfg_gate_enable | test_mode;

  // sys resets
  rst_sync u_sys_rst (
    .clk       (sys_clk_free),
    .rst_in_n  (sys_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sys_rst_n_s)
  );

  sync_2ff u_sys_srst (
    .clk   (sys_clk_free),
    .rst_n (1'b1),
    .d     (sys_rst_n_s),
    .q     (sys_srst_n)
  );

  // line reset
  rst_sync u_line_rst (
    .clk       (line_clk_free),
    .rst_in_n  (line_rst_n),
    .test_mode (test_mode),
    .rst_out_n (line_rst_n_s)
  );

  // Line frame numbering
  // The line frame number survives a reset of sys or line alone, so it is
  // reset only while both pins are low.
  assign number_rst_n = sys_rst_n | line_rst_n;

  rst_sync u_line_number_rst (
    .clk       (line_clk_free),
    .rst_in_n  (number_rst_n),
    .test_mode (test_mode),
    .rst_out_n (line_number_rst_n)
  );

  // cfg resets
  rst_sync u_cfg_rst (
    .clk       (cfg_clk_root),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n_s)
  );

  // Cleared with the cfg reset as well: at power-up cfg_clk stops while all
  // three pins are low, and the first cfg edges would otherwise pass the
  // stages' power-up value as a released reset.
  sync_2ff u_cfg_srst (
    .clk   (cfg_clk_root),
    .rst_n (cfg_rst_n_s),
    .d     (cfg_rst_n_s),
    .q     (cfg_srst_n)
  );

  // Crossing resets
  assign xfer_rst_n = sys_rst_n & line_rst_n;

  rst_sync u_xfer_sys_rst (
    .clk       (sys_clk_free),
    .rst_in_n  (xfer_rst_n),
    .test_mode (test_mode),
    .rst_out_n (xfer_sys_rst_n)
  );

  rst_sync u_xfer_line_rst (
    .clk       (line_clk_free),
    .rst_in_n  (xfer_rst_n),
    .test_mode (test_mode),
    .rst_out_n (xfer_line_rst_n)
  );

  // cfg reset seen by sys
  // The request to sys lasts until cfg_srst_n is released. cfg_clk stops while
  // all three pins are low, and cfg_rst_n_s keeps the request asserted until the
  // synchronous cfg reset has had its edges.
  assign cfg_reset_done = cfg_rst_n_s & cfg_srst_n;

  sync_2ff u_cfg_rst_sys (
    .clk   (sys_clk_free),
    .rst_n (1'b1),
    .d     (cfg_reset_done),
    .q     (cfg_rst_sys_n)
  );

endmodule
