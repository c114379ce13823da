module frame_timer
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         xfer_rst_n,
  input  logic                         line_frame_toggle,
  input  logic [FRAME_NUMBER_BITS-1:0] line_frame_number,
  input  logic [3:0]                   fixed_cycle,
  output logic                         frame_start,
  output logic [FRAME_NUMBER_BITS-1:0] frame_number,
  output logic [13:0]                  frame_cycle,
  output logic [2:0]                   build_phase
);
endmodule
