// phy_if counts the 125 us line frame itself and lets an FS frame out only in
// the line frame whose number it carries. The frame counter and the word path
// control run on the ungated line clock, and the counter is pulled into step
// by phy_frame_start. Only phy_data sits on the gated branch, which opens when
// the register must take a word that it does not hold already.
module phy_if
  import xgtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_dp,
  input  logic                         rst_n,
  input  logic                         number_rst_n,
  input  logic                         xfer_rst_n,
  input  logic                         fifo_rd_valid,
  output logic                         fifo_rd_ready,
  input  logic [63:0]                  fifo_rd_data,
  input  logic                         fifo_rd_idle,
  input  logic                         fifo_rd_idle_phase,
  input  logic                         fifo_rd_next_idle,
  input  logic                         fifo_rd_next_idle_phase,
  input  logic                         fifo_rd_sof,
  input  logic [3:0]                   fifo_rd_number,
  output logic                         phy_valid,
  input  logic                         phy_ready,
  output logic [63:0]                  phy_data,
  output logic                         phy_sof,
  input  logic                         phy_frame_start,
  output logic                         line_frame_toggle,
  output logic [FRAME_NUMBER_BITS-1:0] line_frame_number,
  output logic                         line_frame_fresh,
  output logic                         line_frame_open,
  output logic                         line_first_taken,
  output logic                         line_dp_clk_en_next
);

  localparam logic [14:0] LAST_COUNT = 15'(LINE_FRAME_CYCLES - 1);
  localparam logic [14:0] HALF_COUNT = 15'(LINE_FRAME_CYCLES / 2);
  localparam logic [14:0] FRESH_COUNT = HALF_COUNT - 15'd16;

  // Line frame counter

  logic [14:0] count;
  logic        wrap;
  logic        early;
  logic        late;
  logic        frame_started;

  assign wrap = count == LAST_COUNT;
  assign early = phy_frame_start && count >= HALF_COUNT;
  assign late = phy_frame_start && count != '0 && count < HALF_COUNT;

  // An early or late pulse marks its own cycle as count 0, so the count
  // after it is 1 and the next pulse on time meets count 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      frame_started <= 1'b0;
    end else begin
      if (early || late) begin
        count <= 15'd1;
      end else if (wrap) begin
        count <= '0;
      end else begin
        count <= count + 15'd1;
      end

      frame_started <= wrap || early;
    end
  end

  // line_frame_fresh is 1 in the first half of a frame, so with the pulses on
  // time the next frame start is at least 9,720 cycles away. It rises a cycle
  // after the number changes and falls 16 cycles before an early pulse can
  // change it, so the number is stable while the synchronized level is 1.
  // A reset sets the count to 0, so the flag is 1 through the reset and the
  // frame timer can join the frame that the reset has restarted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_frame_fresh <= 1'b1;
    end else begin
      line_frame_fresh <= count < FRESH_COUNT;
    end
  end

  // The number runs on through a line reset, so the frame after the reset
  // carries the next number and the maps built for it stay valid.
  always_ff @(posedge clk or negedge number_rst_n) begin
    if (!number_rst_n) begin
      line_frame_number <= '0;
      line_frame_toggle <= 1'b0;
    end else if (wrap || early) begin
      line_frame_number <= line_frame_number + 1'b1;
      line_frame_toggle <= !line_frame_toggle;
    end
  end

  // Word path

  logic dp_open;
  logic phy_idle;
  logic phy_idle_phase;
  logic same_idle;
  logic next_same_idle;
  logic head;
  logic gate_open;
  logic gate_toggle;
  logic first_taken;
  logic dropping;
  logic frame_current;
  logic take;
  logic load;
  logic pop;

  // phy_data holds the last idle word it took, so idle fill of one phase
  // needs no edge on the data branch. The branch is asked for one cycle
  // ahead, unless both the head word and the one after it are that idle word.
  assign same_idle = fifo_rd_idle && phy_idle && phy_idle_phase == fifo_rd_idle_phase;
  assign next_same_idle = fifo_rd_next_idle && fifo_rd_next_idle_phase == fifo_rd_idle_phase;
  assign line_dp_clk_en_next = fifo_rd_valid && !(same_idle && next_same_idle);

  // dp_open is the data branch's enable register as its gate sees it. A word
  // that phy_data must take waits at the head until the branch is open.
  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      dp_open <= 1'b0;
    end else begin
      dp_open <= line_dp_clk_en_next;
    end
  end

  assign head = fifo_rd_valid && (same_idle || dp_open);
  assign frame_current = gate_open && gate_toggle == line_frame_toggle;
  assign take = phy_valid && phy_ready;

  always_comb begin
    load = 1'b0;
    pop = 1'b0;
    if (head) begin
      if (frame_started) begin
        pop = 1'b1;
        load = fifo_rd_sof && fifo_rd_number == line_frame_number[3:0] && (!phy_valid || take);
      end else if (!fifo_rd_sof) begin
        if (dropping || !frame_current) begin
          pop = 1'b1;
        end else if (!phy_valid || take) begin
          pop = 1'b1;
          load = 1'b1;
        end
      end
    end
  end

  assign fifo_rd_ready = pop;

  // The frame under way is sent only if its first word was loaded at the frame
  // start. line_first_taken is 1 if that word was at the head then, loaded or
  // dropped. Otherwise it will wait there to the next frame start, and the
  // frame after it is lost too. Both levels change one cycle after
  // line_frame_toggle and hold until the next frame start or a line reset.
  assign line_frame_open = gate_open;
  assign line_first_taken = first_taken;

  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      gate_open <= 1'b0;
      gate_toggle <= 1'b0;
      first_taken <= 1'b0;
      dropping <= 1'b0;
      phy_valid <= 1'b0;
      phy_sof <= 1'b0;
    end else begin
      // A frame start closes the frame before it and drops its last word
      // if the PHY has not taken it. The frame that follows is then dropped
      // too, because it may open with the rest of an SDU whose fragment was
      // in that word.
      if (frame_started) begin
        gate_open <= load;
        gate_toggle <= line_frame_toggle;
        first_taken <= head && fifo_rd_sof && fifo_rd_number == line_frame_number[3:0];
        dropping <= head && !load;
        phy_valid <= load;
        phy_sof <= load;
      end else begin
        if (head && fifo_rd_sof) begin
          dropping <= 1'b0;
        end
        if (load) begin
          phy_valid <= 1'b1;
          phy_sof <= 1'b0;
        end else if (take) begin
          phy_valid <= 1'b0;
          phy_sof <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      phy_idle <= 1'b0;
      phy_idle_phase <= 1'b0;
    end else if (load && !same_idle) begin
      phy_idle <= fifo_rd_idle;
      phy_idle_phase <= fifo_rd_idle_phase;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (load && !same_idle) begin
      phy_data <= fifo_rd_data;
    end
  end

endmodule
