module phy_if
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         xfer_rst_n,
  input  logic                         fifo_rd_valid,
  output logic                         fifo_rd_ready,
  input  logic [63:0]                  fifo_rd_data,
  input  logic                         fifo_rd_sof,
  input  logic [3:0]                   fifo_rd_number,
  output logic                         phy_valid,
  input  logic                         phy_ready,
  output logic [63:0]                  phy_data,
  output logic                         phy_sof,
  input  logic                         phy_frame_start,
  output logic                         line_frame_toggle,
  output logic [FRAME_NUMBER_BITS-1:0] line_frame_number,
  output logic                         line_dp_clk_en_next
);
endmodule
