// One owner group of a fixed window, fetched member by member
module map_owner
  import xgtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        load,
  input  logic [8:0]  load_first,
  input  logic [3:0]  load_last,

  output logic        read_request,
  output logic [8:0]  read_index,
  output logic [3:0]  read_slot,
  input  logic        read_grant,

  input  logic        arrive,
  input  logic [3:0]  arrive_slot,
  input  logic [13:0] arrive_alloc_id,
  input  logic [12:0] arrive_grant,

  output logic        busy,
  output logic        ready,
  output logic [8:0]  first,
  output logic [3:0]  last,
  output logic [16:0] sum,
  input  logic [3:0]  member_slot,
  output logic [13:0] member_alloc_id,
  output logic [12:0] member_grant,
  input  logic        release_group
);

  logic [13:0] alloc_id_store [16];
  logic [12:0] grant_store [16];
  logic [4:0]  issued;
  logic [4:0]  arrived;
  logic [9:0]  end_index;

  // Group cut at the last index
  assign end_index = {1'b0, load_first} + {6'd0, load_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first <= '0;
      last <= '0;
      issued <= '0;
      arrived <= '0;
      sum <= '0;
    end else if (clear || release_group) begin
      busy <= 1'b0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        first <= load_first;
        issued <= '0;
        arrived <= '0;
        sum <= '0;
        if (end_index >= 10'(ALLOC_IDS)) begin
          last <= 4'(ALLOC_IDS - 1 - {23'd0, load_first});
        end else begin
          last <= load_last;
        end
      end
      if (read_request && read_grant) begin
        issued <= issued + 5'd1;
      end
      if (arrive) begin
        arrived <= arrived + 5'd1;
        sum <= sum + {4'd0, arrive_grant};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      alloc_id_store[arrive_slot] <= arrive_alloc_id;
      grant_store[arrive_slot] <= arrive_grant;
    end
  end

  assign read_request = busy && (issued <= {1'b0, last});
  assign read_index = first + {5'd0, issued[3:0]};
  assign read_slot = issued[3:0];
  assign ready = busy && (arrived == {1'b0, last} + 5'd1);
  assign member_alloc_id = alloc_id_store[member_slot];
  assign member_grant = grant_store[member_slot];

endmodule
