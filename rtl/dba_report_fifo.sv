// Status reports waiting for a free credit-macro cycle
module dba_report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_open,
  input  logic        usr_rpt_valid,
  output logic        usr_rpt_ready,
  input  logic [8:0]  usr_rpt_index,
  input  logic [23:0] usr_rpt_bufocc,
  output logic        head_valid,
  output logic [8:0]  head_index,
  output logic [23:0] head_bufocc,
  input  logic        pop
);

  localparam int DEPTH = 16;

  logic [8:0]  index_store [DEPTH];
  logic [23:0] bufocc_store [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        has_room;
  logic        push;
  logic        pull;
  logic [4:0]  count_next;

  // The ready is 0 while the tables branch is closed, so that no report is
  // taken on an edge that the FIFO does not get.
  assign usr_rpt_ready = has_room & clk_open;
  assign push = usr_rpt_valid & usr_rpt_ready;
  assign pull = pop & head_valid;
  assign count_next = count + {4'd0, push} - {4'd0, pull};

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      index_store[write_pointer] <= usr_rpt_index;
      bufocc_store[write_pointer] <= usr_rpt_bufocc;
    end
  end

  // Pointers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      has_room <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pull) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      has_room <= (count_next != 5'(DEPTH));
      head_valid <= (count_next != 5'd0);
    end
  end

  assign head_index = index_store[read_pointer];
  assign head_bufocc = bufocc_store[read_pointer];

endmodule
