// Shifts a product to its output scale, rounds ties to even and saturates.
module fqu_setup_round #(
  parameter int SUM_WIDTH = 25,
  parameter int LEFT = 13,          // shift at which the scale is one
  parameter int SHIFT_WIDTH = 5,
  parameter int OUT_WIDTH = 27
) (
  input  logic [SUM_WIDTH-1:0]   sum,        // product with half an output LSB added
  input  logic [SHIFT_WIDTH-1:0] shift,      // magnitude = sum x 2^(LEFT - shift)
  input  logic                   saturate,
  output logic [OUT_WIDTH-1:0]   magnitude
);

  localparam int WIDE = SUM_WIDTH + LEFT;

  logic                 right;
  logic [SUM_WIDTH-1:0] fraction_mask;
  logic [WIDE-1:0]      shifted;
  logic                 tie;
  logic                 overflow;

  // SHIFT
  assign right = shift > SHIFT_WIDTH'(LEFT);
  assign shifted = (WIDE'(sum) << LEFT) >> shift;

  // TIE
  // The half LSB added before the shift leaves a tie with all fraction bits
  // clear, and only the LSB is wrong then.
  always_comb begin
    for (int j = 0; j < SUM_WIDTH; j++) begin
      fraction_mask[j] = right && (32'(shift) > j + LEFT);
    end
  end

  assign tie = right && ((sum & fraction_mask) == '0);

  // SATURATION
  assign overflow = |shifted[WIDE-1:OUT_WIDTH];

  always_comb begin
    if (saturate || overflow) begin
      magnitude = '1;
    end else begin
      magnitude = {shifted[OUT_WIDTH-1:1], shifted[0] & ~tie};
    end
  end

endmodule
