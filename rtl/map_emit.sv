// Map entries with their HEC, the history write and the copy sent north
module map_emit
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         srst_n,

  input  logic                         start,
  input  logic                         map_parity,
  input  logic [FRAME_NUMBER_BITS-1:0] map_number,
  input  logic                         placer_finished,
  output logic                         map_complete,
  input  logic                         write_wait,

  input  logic                         emit_valid,
  input  logic                         emit_entry,
  input  logic                         emit_dynamic,
  input  logic [8:0]                   emit_index,
  input  logic [13:0]                  emit_alloc_id,
  input  logic [15:0]                  emit_start,
  input  logic [15:0]                  emit_grant,

  output logic                         bld_hist_we,
  output logic [8:0]                   bld_hist_index,
  output logic [15:0]                  bld_hist_grant,

  output logic                         map_write_next,
  output logic                         map_write_enable,
  output logic [8:0]                   map_write_addr,
  output logic [63:0]                  map_write_data,

  output logic [1:0]                   map_valid,
  output logic [FRAME_NUMBER_BITS-1:0] map_number0,
  output logic [FRAME_NUMBER_BITS-1:0] map_number1,
  output logic [8:0]                   map_count0,
  output logic [8:0]                   map_count1,

  output logic                         usr_alloc_valid,
  output logic                         usr_alloc_first,
  output logic                         usr_alloc_last,
  output logic [8:0]                   usr_alloc_index,
  output logic [63:0]                  usr_alloc_data
);

  logic [50:0] header;
  logic [12:0] hec;
  logic [8:0]  entry_count;
  logic        entry_room;
  logic [8:0]  entry_index;
  logic        closing;
  logic        held_valid;
  logic        held_first;
  logic [8:0]  held_index;
  logic [63:0] held_data;

  // Allocation structure
  assign header = {emit_alloc_id, emit_dynamic, 1'b0, emit_start, emit_grant, 1'b0, 2'b00};

  hec13 u_hec (
    .data (header),
    .hec  (hec)
  );

  assign entry_room = (entry_count != 9'd256);

  // History write
  // Index, grant, address and data are loaded only with a write. Their enables
  // include the synchronous reset, so that synthesis can gate their clock.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bld_hist_we <= 1'b0;
    end else begin
      bld_hist_we <= emit_valid && emit_dynamic && !write_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (emit_valid && emit_dynamic && !write_wait)) begin
      if (!srst_n) begin
        bld_hist_index <= '0;
        bld_hist_grant <= '0;
      end else begin
        bld_hist_index <= emit_index;
        bld_hist_grant <= emit_entry ? emit_grant : 16'd0;
      end
    end
  end

  // Map write
  // While a write waits for port A, the placer holds the next emit.
  assign map_write_next = emit_valid && emit_entry && entry_room && !write_wait;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      map_write_enable <= 1'b0;
    end else if (!write_wait) begin
      map_write_enable <= map_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || map_write_next) begin
      if (!srst_n) begin
        map_write_addr <= '0;
        map_write_data <= '0;
      end else begin
        map_write_addr <= {map_parity, entry_count[7:0]};
        map_write_data <= {header, hec};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_index <= '0;
    end else if (start) begin
      entry_count <= '0;
    end else if (map_write_next) begin
      entry_count <= entry_count + 9'd1;
      entry_index <= emit_index;
    end
  end

  // The north copy runs one entry behind the map write, so that the final
  // entry can carry usr_alloc_last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_index <= '0;
      held_data <= '0;
      closing <= 1'b0;
      map_complete <= 1'b0;
      map_valid <= '0;
      map_number0 <= '0;
      map_number1 <= '0;
      map_count0 <= '0;
      map_count1 <= '0;
      usr_alloc_valid <= 1'b0;
      usr_alloc_first <= 1'b0;
      usr_alloc_last <= 1'b0;
      usr_alloc_index <= '0;
      usr_alloc_data <= '0;
    end else begin
      usr_alloc_valid <= 1'b0;
      usr_alloc_first <= 1'b0;
      usr_alloc_last <= 1'b0;
      map_complete <= 1'b0;

      if (start) begin
        held_valid <= 1'b0;
        closing <= 1'b0;
        map_valid[map_parity] <= 1'b0;
      end else if (map_write_enable && !write_wait) begin
        if (held_valid) begin
          usr_alloc_valid <= 1'b1;
          usr_alloc_first <= held_first;
          usr_alloc_index <= held_index;
          usr_alloc_data <= held_data;
        end
        held_valid <= 1'b1;
        held_first <= (map_write_addr[7:0] == 8'd0);
        held_index <= entry_index;
        held_data <= map_write_data;
      end else if (closing && !map_write_enable) begin
        if (held_valid) begin
          usr_alloc_valid <= 1'b1;
          usr_alloc_first <= held_first;
          usr_alloc_last <= 1'b1;
          usr_alloc_index <= held_index;
          usr_alloc_data <= held_data;
          held_valid <= 1'b0;
        end
        closing <= 1'b0;
        map_complete <= 1'b1;
        map_valid[map_parity] <= 1'b1;
        if (map_parity) begin
          map_number1 <= map_number;
          map_count1 <= entry_count;
        end else begin
          map_number0 <= map_number;
          map_count0 <= entry_count;
        end
      end

      if (placer_finished) begin
        closing <= 1'b1;
      end
    end
  end

endmodule
