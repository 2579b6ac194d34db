// Unsigned multiply with addends, reduced to a sum and a carry row.
module fqu_setup_multiplier #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 11,
  parameter int EXTRA = 1,          // addend rows
  parameter int WIDTH = 25
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend [EXTRA > 0 ? EXTRA : 1],
  output logic [WIDTH-1:0]   sum,       // sum + carry = a x b + addends, modulo 2^WIDTH
  output logic [WIDTH-1:0]   carry
);

  localparam int FIELD = 8;

  typedef enum int {
    PLAN_HEIGHT,
    PLAN_FULL,
    PLAN_HALF
  } plan_t;

  // REDUCTION PLAN
  // Column heights fall level by level to the Dadda targets (..., 9, 6, 4,
  // 3, 2), each column using as few full and half adders as reach them.
  function automatic int products_in(int column);
    int count;
    count = 0;
    for (int i = 0; i < A_WIDTH; i++) begin
      if (column - i >= 0 && column - i < B_WIDTH) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_row(int column);
    return (column >= B_WIDTH) ? column - B_WIDTH + 1 : 0;
  endfunction

  function automatic int target(int step);
    int height;
    height = 2;
    for (int j = 0; j < step; j++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int level_count();
    int tallest;
    int levels;
    tallest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (products_in(c) + EXTRA > tallest) begin
        tallest = products_in(c) + EXTRA;
      end
    end
    levels = 0;
    while (target(levels) < tallest) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int HEIGHT = target(LEVELS);

  // One field per column of a level: its height, or the full or half adders
  // that take it to the next level.
  function automatic logic [FIELD*WIDTH-1:0] plan(int level, plan_t what);
    int height [WIDTH];
    int full [WIDTH];
    int half [WIDTH];
    int carries;
    int excess;
    logic [FIELD*WIDTH-1:0] fields;

    for (int c = 0; c < WIDTH; c++) begin
      height[c] = products_in(c) + EXTRA;
      full[c] = 0;
      half[c] = 0;
    end

    for (int k = 0; k <= level && k < LEVELS; k++) begin
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        excess = height[c] + carries - target(LEVELS - 1 - k);
        full[c] = (excess > 0) ? excess / 2 : 0;
        half[c] = (excess > 0) ? excess % 2 : 0;
        if (k < level) begin
          height[c] = height[c] - 2 * full[c] - half[c] + carries;
        end
        carries = full[c] + half[c];
      end
    end

    for (int c = 0; c < WIDTH; c++) begin
      case (what)
        PLAN_HEIGHT: fields[FIELD*c +: FIELD] = FIELD'(height[c]);
        PLAN_FULL:   fields[FIELD*c +: FIELD] = FIELD'(full[c]);
        default:     fields[FIELD*c +: FIELD] = FIELD'(half[c]);
      endcase
    end
    return fields;
  endfunction

  // COLUMNS
  // In a level, column c holds its full adder sums, its half adder sums,
  // the bits passed on unchanged, and then the carries of column c - 1.
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam logic [FIELD*WIDTH-1:0] HEIGHTS = plan(k, PLAN_HEIGHT);
    localparam logic [FIELD*WIDTH-1:0] BEFORE = plan((k > 0) ? k - 1 : 0, PLAN_HEIGHT);
    localparam logic [FIELD*WIDTH-1:0] FULLS = plan((k > 0) ? k - 1 : 0, PLAN_FULL);
    localparam logic [FIELD*WIDTH-1:0] HALVES = plan((k > 0) ? k - 1 : 0, PLAN_HALF);

    logic [HEIGHT-1:0] column [WIDTH];

    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      localparam int USED = int'(HEIGHTS[FIELD*c +: FIELD]);

      for (genvar n = USED; n < HEIGHT; n++) begin : g_empty
        assign column[c][n] = 1'b0;
      end

      if (k == 0) begin : g_partial
        localparam int PRODUCTS = products_in(c);

        for (genvar n = 0; n < PRODUCTS; n++) begin : g_product
          assign column[c][n] = a[first_row(c) + n] & b[c - first_row(c) - n];
        end

        for (genvar e = 0; e < EXTRA; e++) begin : g_addend
          assign column[c][PRODUCTS + e] = addend[e][c];
        end
      end else begin : g_reduce
        localparam int FULL = int'(FULLS[FIELD*c +: FIELD]);
        localparam int HALF = int'(HALVES[FIELD*c +: FIELD]);
        localparam int PASSED = int'(BEFORE[FIELD*c +: FIELD]) - 3 * FULL - 2 * HALF;
        localparam int NEXT = (c + 1 < WIDTH) ? c + 1 : c;
        localparam int CARRY_AT = int'(BEFORE[FIELD*NEXT +: FIELD]) - 2 * int'(FULLS[FIELD*NEXT +: FIELD])
                                - int'(HALVES[FIELD*NEXT +: FIELD]);

        for (genvar f = 0; f < FULL; f++) begin : g_full
          logic x;
          logic y;
          logic z;

          assign x = g_level[k - 1].column[c][3*f];
          assign y = g_level[k - 1].column[c][3*f + 1];
          assign z = g_level[k - 1].column[c][3*f + 2];
          assign column[c][f] = x ^ y ^ z;

          if (c + 1 < WIDTH) begin : g_carry
            assign column[c + 1][CARRY_AT + f] = (x & y) | (x & z) | (y & z);
          end
        end

        for (genvar h = 0; h < HALF; h++) begin : g_half
          logic x;
          logic y;

          assign x = g_level[k - 1].column[c][3*FULL + 2*h];
          assign y = g_level[k - 1].column[c][3*FULL + 2*h + 1];
          assign column[c][FULL + h] = x ^ y;

          if (c + 1 < WIDTH) begin : g_carry
            assign column[c + 1][CARRY_AT + FULL + h] = x & y;
          end
        end

        for (genvar n = 0; n < PASSED; n++) begin : g_pass
          assign column[c][FULL + HALF + n] = g_level[k - 1].column[c][3*FULL + 2*HALF + n];
        end
      end
    end
  end

  // TWO ROWS
  localparam logic [FIELD*WIDTH-1:0] FINAL = plan(LEVELS, PLAN_HEIGHT);

  for (genvar c = 0; c < WIDTH; c++) begin : g_row
    localparam int LAST = int'(FINAL[FIELD*c +: FIELD]);

    assign sum[c] = (LAST > 0) ? g_level[LEVELS].column[c][0] : 1'b0;
    assign carry[c] = (LAST > 1) ? g_level[LEVELS].column[c][1] : 1'b0;
  end

endmodule
