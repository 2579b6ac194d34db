// Lane return stage joining the half results of each lane in arrival order.
module fqu_tile_return #(
  parameter int SLOTS = 10,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // admission
  input  logic              reserve,
  output logic              space,

  // lane leaving setup
  input  logic              fill_valid,
  input  logic [4:0]        fill_index,
  input  logic              fill_active,
  input  logic              fill_single,
  input  logic [3:0]        fill_level,
  input  logic [12:0]       fill_anchor_u,
  input  logic [12:0]       fill_anchor_v,
  output logic [SLOT_BITS-1:0] fill_slot,

  // half results
  input  logic [1:0]        half_valid,
  input  logic [1:0][SLOT_BITS-1:0] half_slot,
  input  logic [1:0][63:0]  half_mask,
  input  logic [1:0]        half_clipped,

  // return port
  output logic              ret_valid,
  input  logic              ret_ready,
  output logic [4:0]        ret_index,
  output logic [95:0]       ret_data
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  logic [4:0]  slot_index [SLOTS];
  logic        slot_active [SLOTS];
  logic [3:0]  slot_level [SLOTS];
  logic [12:0] slot_anchor_u [SLOTS];
  logic [12:0] slot_anchor_v [SLOTS];
  logic [63:0] slot_mask [SLOTS];
  logic        slot_clipped [SLOTS];
  logic [1:0]  slot_remaining [SLOTS];                      // half results still to come

  count_t      used;                                        // slots from admission to the output register
  count_t      filled;                                      // slots from setup to the output register
  slot_t       head;
  slot_t       fill_pointer;
  logic        head_done;
  logic        take;
  count_t      used_next;
  logic        output_clk;

  assign fill_slot = fill_pointer;

  // SLOTS
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        fill_here;
    logic [1:0]  hits;
    logic        lane_clk;
    logic        result_clk;
    logic [4:0]  index;
    logic        active;
    logic [3:0]  level;
    logic [12:0] anchor_u;
    logic [12:0] anchor_v;
    logic [63:0] mask;
    logic        clipped;
    logic [1:0]  remaining;

    assign fill_here = fill_valid & (fill_pointer == slot_t'(i));
    assign hits[0] = half_valid[0] & (half_slot[0] == slot_t'(i));
    assign hits[1] = half_valid[1] & (half_slot[1] == slot_t'(i));

    fqu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (fill_here),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // An inactive lane returns zeros in every field.
    always_ff @(posedge lane_clk) begin
      index <= fill_index;
      active <= fill_active;
      level <= fill_active ? fill_level : 4'd0;
      anchor_u <= fill_active ? fill_anchor_u : 13'd0;
      anchor_v <= fill_active ? fill_anchor_v : 13'd0;
    end

    fqu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (fill_here | (hits != 2'b00)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (fill_here) begin
        mask <= 64'd0;
        clipped <= 1'b0;
      end else begin
        mask <= mask | ({64{hits[0]}} & half_mask[0]) | ({64{hits[1]}} & half_mask[1]);
        clipped <= clipped | (hits[0] & half_clipped[0]) | (hits[1] & half_clipped[1]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining <= 2'd0;
      end else if (fill_here) begin
        remaining <= fill_single ? 2'd1 : 2'd2;
      end else begin
        remaining <= remaining - 2'(hits[0]) - 2'(hits[1]);
      end
    end

    assign slot_index[i] = index;
    assign slot_active[i] = active;
    assign slot_level[i] = level;
    assign slot_anchor_u[i] = anchor_u;
    assign slot_anchor_v[i] = anchor_v;
    assign slot_mask[i] = mask;
    assign slot_clipped[i] = clipped;
    assign slot_remaining[i] = remaining;
  end

  // HEAD OF THE RING
  assign head_done = (filled != '0) & (slot_remaining[head] == 2'd0);
  assign take = head_done & (~ret_valid | ret_ready);

  // POINTERS
  assign used_next = used + count_t'(reserve) - count_t'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      filled <= '0;
      head <= '0;
      fill_pointer <= '0;
      space <= 1'b1;
    end else begin
      used <= used_next;
      filled <= filled + count_t'(fill_valid) - count_t'(take);
      if (take) begin
        head <= (head == slot_t'(SLOTS - 1)) ? '0 : head + slot_t'(1);
      end
      if (fill_valid) begin
        fill_pointer <= (fill_pointer == slot_t'(SLOTS - 1)) ? '0 : fill_pointer + slot_t'(1);
      end
      space <= used_next < count_t'(SLOTS);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= take | (ret_valid & ~ret_ready);
    end
  end

  fqu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ret_index <= slot_index[head];
    ret_data <= {slot_active[head], slot_clipped[head], slot_level[head], slot_anchor_v[head], slot_anchor_u[head], slot_mask[head]};
  end

endmodule
