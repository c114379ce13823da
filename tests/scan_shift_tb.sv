// Scan shift through the eight chains of a stitched xgtc_ds netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MAXIMUM = 8192;

  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional clocks stay low: in shift both controllers and the cfg mux select scan_clk.
  // Reset pins stay high, and in test mode they drive the flops' resets directly.
  xgtc_ds dut (
    .tm_valid        (1'b0),
    .tm_ready        (),
    .tm_data         (128'd0),
    .tm_first        (1'b0),
    .tm_last         (1'b0),
    .tm_bytes        (4'd0),
    .tm_length       (13'd0),
    .tm_port_id      (16'd0),
    .usr_rpt_valid   (1'b0),
    .usr_rpt_ready   (),
    .usr_rpt_index   (9'd0),
    .usr_rpt_bufocc  (24'd0),
    .usr_alloc_valid (),
    .usr_alloc_first (),
    .usr_alloc_last  (),
    .usr_alloc_index (),
    .usr_alloc_data  (),
    .line_clk        (1'b0),
    .line_rst_n      (1'b1),
    .phy_valid       (),
    .phy_ready       (1'b1),
    .phy_data        (),
    .phy_sof         (),
    .phy_frame_start (1'b0),
    .cfg_clk_out     (),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_awaddr      (16'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_araddr      (16'd0),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .axi_rdata       (),
    .axi_rresp       (),
    .sys_clk         (1'b0),
    .scan_clk        (scan_clk),
    .sys_rst_n       (1'b1),
    .cfg_rst_n       (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // One shift: new scan_in in the low phase, scan_out read just before the next rising edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    #(SCAN_PERIOD / 4);
    seen = scan_out;
  endtask

  int                bound = 4096;
  int                length [CHAINS];
  int                mismatches [CHAINS];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] sent [MAXIMUM];
  logic [31:0]       lfsr [CHAINS];
  logic              bit_out;

  initial begin
    void'($value$plusargs("bound=%d", bound));
    if (bound > MAXIMUM / 2) begin
      bound = MAXIMUM / 2;
    end
    #(SCAN_PERIOD);

    // Flush with zeros, longer than the longest chain can be
    for (int t = 0; t < bound; t++) begin
      shift('0, seen);
    end

    // A single one on every chain, counted out
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    shift('1, seen);
    for (int t = 1; t <= bound; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bit_out = seen[k];
        if (length[k] < 0 && bit_out !== 1'b0) begin
          length[k] = bit_out === 1'b1 ? t : 0;
        end
      end
      shift('0, seen);
    end

    // A pseudo-random pattern, compared with what went in one chain length earlier
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'hACE1_0001 + 32'(k * 7919);
      mismatches[k] = 0;
    end
    for (int t = 0; t < MAXIMUM; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[t][k] = lfsr[k][0];
        lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
      end
      shift(sent[t], seen);
      for (int k = 0; k < CHAINS; k++) begin
        bit_out = seen[k];
        if (length[k] > 0 && t >= length[k] && bit_out !== sent[t - length[k] + 1][k]) begin
          mismatches[k] = mismatches[k] + 1;
        end
      end
      if (t > 2 * bound) begin
        break;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d mismatches %0d", k, length[k], mismatches[k]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
