// HEC of a 51-bit header field: BCH(63,12) check bits and one even parity bit.
// The generator is x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 and the data's
// bit 50 is divided first. The parity bit makes the 64-bit word even.
module hec13 (
  input  logic [50:0] data,
  output logic [12:0] hec
);

  localparam logic [11:0] GENERATOR = 12'b0101_0011_1001;

  logic [11:0] remainder;
  logic        parity;

  // Long division, one data bit a step
  always_comb begin
    remainder = '0;
    for (int bit_index = 50; bit_index >= 0; bit_index--) begin
      if (data[bit_index] ^ remainder[11]) begin
        remainder = {remainder[10:0], 1'b0} ^ GENERATOR;
      end else begin
        remainder = {remainder[10:0], 1'b0};
      end
    end
  end

  assign parity = ^{data, remainder};
  assign hec = {remainder, parity};

endmodule
