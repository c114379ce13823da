// Eight-beat asynchronous FIFO from sys_clk to line_clk, read as 64-bit words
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
  input  logic         rd_clk_free,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [63:0]  rd_data,
  output logic         rd_sof,
  output logic [3:0]   rd_number
);

  logic [7:0][127:0] entry_data;
  logic [7:0][7:0]   entry_flags;
  logic [3:0]        read_bin;
  logic [3:0]        read_gray;

  // ---------------------------------------------------------------------
  // Write side

  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic       write_live;
  logic       full;
  logic       push;

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign wr_ready = write_live && !full;
  assign push = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_live <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_live <= 1'b1;
      if (push) begin
        write_bin <= write_bin + 4'd1;
        write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
      end
    end
  end

  // Idle beats leave the data flops as they are
  always_ff @(posedge wr_clk) begin
    if (push) begin
      if (!wr_idle) begin
        entry_data[write_bin[2:0]] <= wr_data;
      end
      entry_flags[write_bin[2:0]] <= {wr_sof, wr_half, wr_idle, wr_idle_phase, wr_number};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // ---------------------------------------------------------------------
  // Read side

  logic [3:0]  write_gray_sync;
  logic        second_word;
  logic        pop;
  logic [2:0]  head;
  logic        head_sof;
  logic        head_half;
  logic        head_idle;
  logic        head_idle_phase;
  logic [12:0] idle_hec;
  logic [63:0] idle_header;

  // The write pointer is synchronized on the ungated clock, so rd_valid can
  // wake the gated read branch.
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (rd_clk_free),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  hec13 u_idle_hec (
    .data ({14'd0, 2'b00, 16'hFFFF, 18'd0, 1'b1}),
    .hec  (idle_hec)
  );

  assign idle_header = {14'd0, 2'b00, 16'hFFFF, 18'd0, 1'b1, idle_hec};

  assign head = read_bin[2:0];
  assign {head_sof, head_half, head_idle, head_idle_phase, rd_number} = entry_flags[head];
  assign rd_valid = write_gray_sync != read_gray;
  assign rd_sof = head_sof && !second_word;
  assign pop = rd_valid && rd_ready;

  always_comb begin
    if (head_idle) begin
      rd_data = head_idle_phase ? {idle_header[31:0], idle_header[63:32]} : idle_header;
    end else if (second_word) begin
      rd_data = entry_data[head][63:0];
    end else begin
      rd_data = entry_data[head][127:64];
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      second_word <= 1'b0;
    end else if (pop) begin
      if (second_word || head_half) begin
        second_word <= 1'b0;
        read_bin <= read_bin + 4'd1;
        read_gray <= (read_bin + 4'd1) ^ ((read_bin + 4'd1) >> 1);
      end else begin
        second_word <= 1'b1;
      end
    end
  end

endmodule
