// Unsigned multiply with addends, reduced to a sum and a carry row.
module fqu_setup_multiplier #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 11,       // one partial product row per bit
  parameter int EXTRA = 1,          // addend rows
  parameter int WIDTH = 25
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend [EXTRA > 0 ? EXTRA : 1],
  output logic [WIDTH-1:0]   sum,       // sum + carry = a x b + addends, modulo 2^WIDTH
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = B_WIDTH + EXTRA;

  function automatic int rows_at(int level);
    int n;
    n = ROWS;
    for (int k = 0; k < level; k++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int k;
    k = 0;
    while (rows_at(k) > 2) begin
      k++;
    end
    return k;
  endfunction

  localparam int LEVELS = level_count();

  // PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // Level 0 holds the partial products and addends. Each later level takes
  // the rows three at a time and passes one or two left over.
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int N = rows_at(k);

    logic [WIDTH-1:0] row [N];

    if (k == 0) begin : g_partial
      for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
        assign row[j] = b[j] ? WIDTH'(a) << j : '0;
      end

      for (genvar j = 0; j < EXTRA; j++) begin : g_addend
        assign row[B_WIDTH + j] = addend[j];
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_at(k - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[k - 1].row[3*g];
        assign y = g_level[k - 1].row[3*g + 1];
        assign z = g_level[k - 1].row[3*g + 2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < rows_at(k - 1) % 3; r++) begin : g_pass
        assign row[2*GROUPS + r] = g_level[k - 1].row[3*GROUPS + r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
