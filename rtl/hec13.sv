// HEC of a 51-bit header field: BCH(63,12) check bits and one even parity bit
module hec13 (
  input  logic [50:0] data,
  output logic [12:0] hec
);

  // Generator x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, data bit 50 divided first
  localparam logic [11:0] GENERATOR = 12'b0101_0011_1001;

  // The check bits are linear in the data, so each one is the XOR of the data
  // bits in a constant mask. Written as a reduction, it becomes a balanced
  // tree of depth six rather than the 51-step chain of a long division.
  function automatic logic [50:0] check_mask(input int check_bit);
    logic [50:0] mask;
    logic [11:0] remainder;
    logic        feedback;
    for (int position = 0; position < 51; position++) begin
      remainder = '0;
      for (int step = 50; step >= 0; step--) begin
        feedback = (step == position) ^ remainder[11];
        remainder = {remainder[10:0], 1'b0} ^ (feedback ? GENERATOR : 12'd0);
      end
      mask[position] = remainder[check_bit];
    end
    return mask;
  endfunction

  logic [11:0] remainder;

  for (genvar check_bit = 0; check_bit < 12; check_bit++) begin : g_check
    localparam logic [50:0] MASK = check_mask(check_bit);
    assign remainder[check_bit] = ^(data & MASK);
  end

  assign hec = {remainder, ^{data, remainder}};

endmodule
