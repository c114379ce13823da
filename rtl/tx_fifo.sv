module tx_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic         wr_sof,
  input  logic         wr_half,
  input  logic         wr_idle,
  input  logic         wr_idle_phase,
  input  logic [3:0]   wr_number,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [63:0]  rd_data,
  output logic         rd_sof,
  output logic [3:0]   rd_number
);
endmodule
