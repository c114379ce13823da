// Wake register of one port on a free-running clock, and its hold after a reset
module port_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic srst_n,
  input  logic valid,
  output logic seen,
  output logic holding
);

  logic [2:0] release_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= valid;
    end
  end

  // The hold restarts while the port is busy, so it ends only after four
  // idle cycles counted from the end of the synchronous clear.
  always_ff @(posedge clk) begin
    if (!srst_n || (release_hold != 3'd0 && seen)) begin
      release_hold <= 3'd4;
    end else if (release_hold != 3'd0) begin
      release_hold <= release_hold - 3'd1;
    end
  end

  assign holding = (release_hold != 3'd0);

endmodule
