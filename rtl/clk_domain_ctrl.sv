// Clock controller of one fast domain: root mux, branch gates and capture pulses.
// In functional mode each branch gate opens in the cycle after its unit asked for it.
// In capture mode the controller counts functional edges after scan_en falls and, when
// capture_enable is set, opens every branch for exactly two edges (launch and capture).
module clk_domain_ctrl #(
  parameter int BRANCHES = 2
) (
  input  logic                clk,
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                capture_enable,
  input  logic [BRANCHES-1:0] enable_next,
  output logic [BRANCHES-1:0] branch_pulse_enable,
  output logic [BRANCHES-1:0] gclk
);

  logic                root_clk;
  logic                shift_select;
  logic                scan_en_pulse_sync;
  logic [1:0]          pulse_count;
  logic                pulse_window;
  logic [BRANCHES-1:0] pulse_enable;

  // Root clock
  // The mux goes back to the functional clock only two edges after scan_en
  // falls, when every gate has already closed. Switching together with the
  // gates' test enable could pass a runt edge from a functional clock that is
  // high at that moment.
  assign shift_select = test_mode & (scan_en | scan_en_pulse_sync);

  clk_mux u_root_mux (
    .clk0   (clk),
    .clk1   (scan_clk),
    .select (shift_select),
    .clk    (root_clk)
  );

  // Capture window
  // These registers run on the functional clock and must keep their state
  // through shift, so each carries "pulse" in its name and stays out of the chains.
  sync_2ff u_scan_en_pulse_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_pulse_sync)
  );

  always_ff @(posedge clk) begin
    if (!test_mode || scan_en_pulse_sync) begin
      pulse_count <= 2'd0;
    end else if (pulse_count != 2'd3) begin
      pulse_count <= pulse_count + 2'd1;
    end
  end

  assign pulse_window = capture_enable & ~scan_en_pulse_sync & ~pulse_count[1];

  // Branch enables
  always_ff @(posedge clk) begin
    if (test_mode) begin
      pulse_enable <= {BRANCHES{pulse_window}};
    end else begin
      pulse_enable <= enable_next;
    end
  end

  // A port's ready uses these, so that it is 0 while its branch gets no edge
  assign branch_pulse_enable = pulse_enable;

  // Branch gates
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    clk_gate u_gate (
      .clk         (root_clk),
      .enable      (pulse_enable[b]),
      .test_enable (scan_en),
      .gclk        (gclk[b])
    );
  end

endmodule
