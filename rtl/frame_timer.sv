// Frame counter of the sys domain, aligned to the numbered frame starts of phy_if.
// A change of the synchronized line toggle samples the line frame number, and one cycle
// later the timer starts that frame. Without a line start it wraps once after 15,551 and
// counts the number on, then waits for the line start. build_phase steps at every frame
// start and returns to 0 where the step reaches the fixed-schedule cycle.
module frame_timer
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         srst_n,
  input  logic                         xfer_rst_n,
  input  logic                         line_frame_toggle,
  input  logic [FRAME_NUMBER_BITS-1:0] line_frame_number,
  input  logic                         line_frame_fresh,
  input  logic                         line_frame_open,
  input  logic                         line_first_taken,
  input  logic [3:0]                   fixed_cycle,
  output logic                         frame_start,
  output logic [FRAME_NUMBER_BITS-1:0] frame_number,
  output logic [13:0]                  frame_cycle,
  output logic [2:0]                   build_phase,
  output logic [3:0]                   line_open_number,
  output logic                         line_open,
  output logic                         line_taken
);

  localparam logic [13:0] LAST_CYCLE = 14'(FRAME_CYCLES - 1);

  logic                         toggle_sync;
  logic                         toggle_seen;
  logic                         fresh_sync;
  logic                         open_sync;
  logic                         taken_sync;
  logic                         line_seen;
  logic [1:0]                   settle;
  logic                         settled;
  logic                         resume;
  logic                         line_start;
  logic                         line_pending;
  logic [FRAME_NUMBER_BITS-1:0] line_number;
  logic                         line_repeat;
  logic                         line_new;
  logic                         wrap;
  logic                         wrapped;
  logic                         next_start;
  logic [3:0]                   cycle_length;
  logic [3:0]                   phase_step;

  // Line frame toggle
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (xfer_rst_n),
    .d     (line_frame_toggle),
    .q     (toggle_sync)
  );

  sync_2ff u_fresh_sync (
    .clk   (clk),
    .rst_n (xfer_rst_n),
    .d     (line_frame_fresh),
    .q     (fresh_sync)
  );

  sync_2ff u_open_sync (
    .clk   (clk),
    .rst_n (xfer_rst_n),
    .d     (line_frame_open),
    .q     (open_sync)
  );

  sync_2ff u_taken_sync (
    .clk   (clk),
    .rst_n (xfer_rst_n),
    .d     (line_first_taken),
    .q     (taken_sync)
  );

  // After a reset the first synchronized values are taken as the reference, so
  // the toggle that phy_if kept gives no edge. Instead we join the line frame
  // under way when it is still in its first half, which leaves the DBA time for
  // the next map. Later in the frame we wait for the next line start.
  assign settled = settle == 2'd3;
  assign resume = settle == 2'd2 && fresh_sync;

  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      settle <= '0;
      toggle_seen <= 1'b0;
      line_pending <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 2'd1;
      end
      toggle_seen <= toggle_sync;
      line_pending <= line_start;
    end
  end

  assign line_start = settled ? toggle_sync ^ toggle_seen : resume;

  // Line frame number, held by phy_if for the whole frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else if (line_start) begin
      line_number <= line_frame_number;
    end
  end

  // Line frame sent or dropped
  // phy_if sets its two levels one line cycle after the toggle, so the
  // synchronized levels belong to the new frame from the edge after
  // line_pending on. The number and the levels are taken together one edge
  // later and stay consistent until the next line start. A reset shows no
  // frame as dropped.
  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      line_seen <= 1'b0;
      line_open_number <= '0;
      line_open <= 1'b1;
      line_taken <= 1'b1;
    end else begin
      line_seen <= line_pending;
      if (line_seen) begin
        line_open_number <= line_number[3:0];
        line_open <= open_sync;
        line_taken <= taken_sync;
      end
    end
  end

  // Frame start
  // A line start that brings the number already shown comes just after our own
  // wrap, when sys_clk runs a little fast against line_clk. It only sets
  // frame_cycle back to 0, so no frame starts twice.
  assign line_repeat = line_pending & (line_number == frame_number);
  assign line_new = line_pending & ~line_repeat;
  assign wrap = frame_cycle == LAST_CYCLE && !wrapped;
  assign next_start = line_new | (wrap & ~line_pending);

  // One wrap per line frame
  // Late pulses can hold a line frame for several frame periods. A second wrap
  // would start a frame that the line never has, and the next line start would
  // step the number back, so maps would be built twice under one number.
  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      wrapped <= 1'b0;
    end else if (line_pending) begin
      wrapped <= 1'b0;
    end else if (wrap) begin
      wrapped <= 1'b1;
    end
  end

  // STATUS shows frame_number to cfg_clk logic, so it resets synchronously.
  // The enable includes the reset, so that synthesis can gate the clock.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= next_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || next_start) begin
      if (!srst_n) begin
        frame_number <= '0;
      end else if (line_new) begin
        frame_number <= line_number;
      end else begin
        frame_number <= frame_number + 1'b1;
      end
    end
  end

  // A line reset holds the cycle count at 0, so the frame under way lasts
  // until the first line start after the reset, which brings the next number.
  // After our own wrap the count stops at the last cycle.
  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      frame_cycle <= '0;
    end else if (next_start || line_repeat) begin
      frame_cycle <= '0;
    end else if (!(wrapped && frame_cycle == LAST_CYCLE)) begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  // Fixed-schedule phase
  always_comb begin
    if (fixed_cycle == 4'd0) begin
      cycle_length = 4'd1;
    end else if (fixed_cycle > 4'd8) begin
      cycle_length = 4'd8;
    end else begin
      cycle_length = fixed_cycle;
    end
  end

  assign phase_step = {1'b0, build_phase} + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_phase <= 3'd0;
    end else if (next_start) begin
      build_phase <= (phase_step >= cycle_length) ? 3'd0 : phase_step[2:0];
    end
  end

endmodule
