// SDUs from the traffic manager are packed word by word into an 8 KB ring of
// four 32-bit lanes (word address w sits in lane w mod 4, row w / 4), so that
// the next SDU starts in the word after the last one. Any four consecutive
// words are then one read of all four lanes. A descriptor is queued when the
// last beat of an SDU has been written, which makes the staging
// store-and-forward.
module sdu_stage (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic [127:0] tm_data,
  input  logic         tm_first,
  input  logic         tm_last,
  input  logic [3:0]   tm_bytes,
  input  logic [12:0]  tm_length,
  input  logic [15:0]  tm_port_id,
  output logic         sdu_valid,
  output logic [15:0]  sdu_port_id,
  output logic [12:0]  sdu_length,
  input  logic         sdu_pop,
  input  logic [3:0]   stage_rd_en,
  input  logic [10:0]  stage_rd_addr,
  output logic [127:0] stage_rd_data,
  input  logic [11:0]  stage_release_addr,
  output logic         stage_clk_en_next
);

  // Words in flight between the ready decision and the write: the beat being
  // written, the one accepted now and the one that tm_ready will allow next.
  localparam logic [11:0] FILL_LIMIT = 12'd2036;
  localparam int          DESCRIPTOR_DEPTH = 16;

  logic         accept;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_bytes;
  logic [15:0]  in_port;
  logic [11:0]  write_ptr;
  logic [12:0]  sdu_bytes;
  logic [15:0]  sdu_port;
  logic         descriptor_push;
  logic [4:0]   descriptor_count;

  assign accept = tm_valid && tm_ready;

  // Port A only writes
  logic [3:0][31:0] unused_rdata;

  // Ingress register
  // The registers up to the SRAM inputs reset synchronously. Their enables
  // include the reset, so that synthesis can still gate their clock.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || accept) begin
      in_data <= srst_n ? tm_data : '0;
      in_first <= srst_n && tm_first;
      in_last <= srst_n && tm_last;
      in_bytes <= srst_n ? tm_bytes : '0;
      in_port <= srst_n ? tm_port_id : '0;
    end
  end

  // Lane write: rotate the beat to the write pointer and zero the bytes past
  // the end of the SDU, which the framer sends as XGEM padding.

  logic [2:0]       beat_words;
  logic [4:0]       beat_bytes;
  logic [127:0]     masked_data;
  logic [3:0]       lane_write;
  logic [3:0][8:0]  lane_row;
  logic [3:0][31:0] lane_data;

  always_comb begin
    beat_bytes = (!in_last || in_bytes == 4'd0) ? 5'd16 : {1'b0, in_bytes};
    beat_words = 3'((beat_bytes + 5'd3) >> 2);

    for (int b = 0; b < 16; b++) begin
      masked_data[127 - 8 * b -: 8] = (5'(b) < beat_bytes) ? in_data[127 - 8 * b -: 8] : 8'd0;
    end

    for (int l = 0; l < 4; l++) begin
      logic [1:0] offset;
      offset = 2'(l) - write_ptr[1:0];
      lane_write[l] = in_valid && {1'b0, offset} < beat_words;
      lane_row[l] = 9'((write_ptr[10:0] + 11'(3 - l)) >> 2);
      lane_data[l] = masked_data[127 - 32 * offset -: 32];
    end
  end

  // The length is counted from the beats, so tm_length is not used
  always_ff @(posedge clk) begin
    if (!srst_n || in_valid) begin
      write_ptr <= srst_n ? write_ptr + {9'd0, beat_words} : '0;
      sdu_bytes <= srst_n ? (in_first ? 13'd0 : sdu_bytes) + {8'd0, beat_bytes} : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (in_valid && in_first)) begin
      sdu_port <= srst_n ? in_port : '0;
    end
  end

  // Lane l holds the first word at or after the address whose index is l
  // mod 4, so its row is (address + 3 - l) / 4.
  logic [3:0][8:0] read_row;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign read_row[l] = 9'((stage_rd_addr + 11'(3 - l)) >> 2);
  end

  sram_tp512x32 u_sdu_ram0 (
    .a_clk    (clk),
    .a_rst_n  (rst_n),
    .a_enable (lane_write[0]),
    .a_write  (lane_write[0]),
    .a_addr   (lane_row[0]),
    .a_wdata  (lane_data[0]),
    .a_wmask  ('1),
    .a_rdata  (unused_rdata[0]),
    .b_clk    (clk),
    .b_rst_n  (rst_n),
    .b_enable (stage_rd_en[0]),
    .b_write  (1'b0),
    .b_addr   (read_row[0]),
    .b_wdata  ('0),
    .b_wmask  ('0),
    .b_rdata  (stage_rd_data[127:96])
  );

  sram_tp512x32 u_sdu_ram1 (
    .a_clk    (clk),
    .a_rst_n  (rst_n),
    .a_enable (lane_write[1]),
    .a_write  (lane_write[1]),
    .a_addr   (lane_row[1]),
    .a_wdata  (lane_data[1]),
    .a_wmask  ('1),
    .a_rdata  (unused_rdata[1]),
    .b_clk    (clk),
    .b_rst_n  (rst_n),
    .b_enable (stage_rd_en[1]),
    .b_write  (1'b0),
    .b_addr   (read_row[1]),
    .b_wdata  ('0),
    .b_wmask  ('0),
    .b_rdata  (stage_rd_data[95:64])
  );

  sram_tp512x32 u_sdu_ram2 (
    .a_clk    (clk),
    .a_rst_n  (rst_n),
    .a_enable (lane_write[2]),
    .a_write  (lane_write[2]),
    .a_addr   (lane_row[2]),
    .a_wdata  (lane_data[2]),
    .a_wmask  ('1),
    .a_rdata  (unused_rdata[2]),
    .b_clk    (clk),
    .b_rst_n  (rst_n),
    .b_enable (stage_rd_en[2]),
    .b_write  (1'b0),
    .b_addr   (read_row[2]),
    .b_wdata  ('0),
    .b_wmask  ('0),
    .b_rdata  (stage_rd_data[63:32])
  );

  sram_tp512x32 u_sdu_ram3 (
    .a_clk    (clk),
    .a_rst_n  (rst_n),
    .a_enable (lane_write[3]),
    .a_write  (lane_write[3]),
    .a_addr   (lane_row[3]),
    .a_wdata  (lane_data[3]),
    .a_wmask  ('1),
    .a_rdata  (unused_rdata[3]),
    .b_clk    (clk),
    .b_rst_n  (rst_n),
    .b_enable (stage_rd_en[3]),
    .b_write  (1'b0),
    .b_addr   (read_row[3]),
    .b_wdata  ('0),
    .b_wmask  ('0),
    .b_rdata  (stage_rd_data[31:0])
  );

  // Descriptor queue, written when the last beat is in the SRAM

  logic [DESCRIPTOR_DEPTH-1:0][28:0] descriptor_entry;
  logic [3:0]                  descriptor_write;
  logic [3:0]                  descriptor_read;
  logic [4:0]                  descriptor_stored;
  logic                        descriptor_load;

  assign descriptor_push = in_valid && in_last;
  assign descriptor_load = descriptor_stored != '0 && (!sdu_valid || sdu_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read <= '0;
      descriptor_stored <= '0;
      sdu_valid <= 1'b0;
      sdu_port_id <= '0;
      sdu_length <= '0;
    end else begin
      if (descriptor_push) begin
        descriptor_write <= descriptor_write + 4'd1;
      end
      if (descriptor_load) begin
        descriptor_read <= descriptor_read + 4'd1;
        sdu_valid <= 1'b1;
        sdu_port_id <= descriptor_entry[descriptor_read][28:13];
        sdu_length <= descriptor_entry[descriptor_read][12:0];
      end else if (sdu_pop) begin
        sdu_valid <= 1'b0;
      end
      descriptor_stored <= descriptor_stored + {4'd0, descriptor_push} - {4'd0, descriptor_load};
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor_entry[descriptor_write] <= {in_first ? in_port : sdu_port,
                              (in_first ? 13'd0 : sdu_bytes) + {8'd0, beat_bytes}};
    end
  end

  // Ready: room for three more beats and three more descriptors

  logic [11:0] fill;
  logic        ready_next;
  logic        tm_valid_seen;
  logic        ingress_awake;
  logic        release_holding;

  assign descriptor_count = descriptor_stored + {4'd0, sdu_valid};
  assign fill = write_ptr - stage_release_addr;

  // The branch enable register sits at the clock root, so the wake-up comes
  // from a register on the free branch rather than from the tm_valid port.
  // After a sys reset the branch stays open, and the ready high, until tm_valid
  // has been low for four cycles, so that a beat offered when the ready first
  // rises is taken at once.
  port_wake u_ingress_wake (
    .clk     (clk_free),
    .rst_n   (rst_n),
    .srst_n  (srst_n),
    .valid   (tm_valid),
    .seen    (tm_valid_seen),
    .holding (release_holding)
  );

  assign ingress_awake = tm_valid_seen || in_valid;

  // A waiting descriptor keeps the branch open too, because the framer can pop
  // it at any edge.
  assign stage_clk_en_next = ingress_awake || descriptor_stored != '0 || sdu_valid || release_holding || !srst_n;

  // tm_ready only rises in a cycle whose clock edge was requested, so a
  // transfer is never offered while the branch clock is stopped.
  assign ready_next = (ingress_awake || release_holding) && srst_n && fill <= FILL_LIMIT
                   && descriptor_count <= 5'(DESCRIPTOR_DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tm_ready <= 1'b0;
    end else begin
      tm_ready <= ready_next;
    end
  end

endmodule
