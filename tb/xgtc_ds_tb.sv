// Self-checking top-level testbench of xgtc_ds
`timescale 1ns/1ps

module xgtc_ds_tb;

  import xgtc_pkg::*;

  `include "xgtc_tb_common.svh"
  `include "xgtc_tb_drivers.svh"
  `include "xgtc_tb_monitors.svh"
  `include "xgtc_tb_cases.svh"
  `include "xgtc_tb_tests.svh"
  `include "xgtc_tb_tests_framer.svh"
  `include "xgtc_tb_tests_maps.svh"
  `include "xgtc_tb_tests_resets.svh"
  `include "xgtc_tb_restart.svh"

  xgtc_ds dut (
    .tm_valid        (tm_valid),
    .tm_ready        (tm_ready),
    .tm_data         (tm_data),
    .tm_first        (tm_first),
    .tm_last         (tm_last),
    .tm_bytes        (tm_bytes),
    .tm_length       (tm_length),
    .tm_port_id      (tm_port_id),
    .usr_rpt_valid   (usr_rpt_valid),
    .usr_rpt_ready   (usr_rpt_ready),
    .usr_rpt_index   (usr_rpt_index),
    .usr_rpt_bufocc  (usr_rpt_bufocc),
    .usr_alloc_valid (usr_alloc_valid),
    .usr_alloc_first (usr_alloc_first),
    .usr_alloc_last  (usr_alloc_last),
    .usr_alloc_index (usr_alloc_index),
    .usr_alloc_data  (usr_alloc_data),
    .line_clk        (line_clk),
    .line_rst_n      (line_rst_n),
    .phy_valid       (phy_valid),
    .phy_ready       (phy_ready),
    .phy_data        (phy_data),
    .phy_sof         (phy_sof),
    .phy_frame_start (phy_frame_start),
    .cfg_clk_out     (cfg_clk_out),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .sys_clk         (sys_clk),
    .scan_clk        (scan_clk),
    .sys_rst_n       (sys_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  task automatic run_test(input string name);
    case (name)
      "workload":    test_workload();
      "throughput":  test_throughput();
      "rst_sys":     test_reset_sys();
      "rst_line":    test_reset_line();
      "rst_cfg":     test_reset_cfg();
      "r1_idle":     test_r1_idle();
      "r2_windows":  test_r2_windows();
      "r3_overload": test_r3_overload();
      "r4_edits":    test_r4_edits();
      "r5_reports":  test_r5_reports();
      "r6_ends":     test_r6_ends();
      "r7_phy":      test_r7_phy();
      "f_ploam":     test_f_ploam();
      "f_cut_tail":  test_f_cut_tail();
      "f_cut_sweep": test_f_cut_sweep();
      "f_ready_fill": test_f_ready_fill();
      "f_early_sdus": test_f_early_sdus();
      "f_line_reset": test_f_line_reset();
      "m_late_map":  test_m_late_map();
      "m_early_map": test_m_early_map();
      "m_late_run":  test_m_late_run();
      "s_table_reset":   test_s_table_reset();
      "s_table_pending": test_s_table_pending();
      "s_ploam_reset":   test_s_ploam_reset();
      "s_axi_follow":    test_s_axi_follow();
      "s_owner_tag":     test_s_owner_tag();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Test selection and end of run. Each phase ends by stopping the models
  // and whatever the phase left running in the background.
  initial begin : main
    read_plusargs();
    clear_shadows();
    check_hec_vectors();
    start_clocks();
    fork
      watchdog();
    join_none

    foreach (test_phases[p]) begin
      if (p > 0) begin
        finish_phase();
        restart_bench();
      end
      test_name = test_phases[p];
      fork
        begin
          start_models();
          run_test(test_name);
          disable fork;
        end
      join
    end

    finish_run();
  end

endmodule
