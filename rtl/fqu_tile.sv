// Tile partition computing the coverage masks of four lanes per wave.
module fqu_tile #(
  parameter int ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // feeder
  input  logic         feed_valid,
  input  logic [127:0] feed_lane,
  input  logic [4:0]   feed_index,
  input  logic         feed_active,
  input  logic [29:0]  feed_desc,
  input  logic [1:0]   feed_gran,
  output logic         feed_credit,

  // return
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [4:0]   ret_index,
  output logic [95:0]  ret_data,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LANE_BITS = 166;
  localparam int SLOTS = 10;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic                 unit_rst_n;

  logic                 input_valid;
  logic [LANE_BITS-1:0] input_lane;
  logic                 input_clk;

  logic                 queue_valid;
  logic [LANE_BITS-1:0] queue_lane;
  logic                 admit;
  logic                 context_space;
  logic                 return_space;

  logic [2:0]           credits_pending;
  logic                 credit_send;

  logic                 setup_valid;
  logic [4:0]           setup_index;
  logic                 setup_active;
  logic                 setup_single;
  logic [3:0]           setup_level;
  logic [12:0]          setup_anchor_u;
  logic [12:0]          setup_anchor_v;
  logic [13:0]          setup_level_width;
  logic [13:0]          setup_level_height;
  logic [1:0]           setup_gran;
  logic [29:0]          setup_start_u0;
  logic [29:0]          setup_start_v0;
  logic [3:0]           setup_count0;
  logic [29:0]          setup_start_u1;
  logic [29:0]          setup_start_v1;
  logic [3:0]           setup_count1;
  logic [23:0]          setup_step_u;
  logic [23:0]          setup_step_v;
  logic [SLOT_BITS-1:0] setup_slot;

  logic [1:0]           walker_free;
  logic [1:0]           read_load;
  logic [1:0][29:0]     read_start_u;
  logic [1:0][29:0]     read_start_v;
  logic [1:0][3:0]      read_count;
  logic [1:0][23:0]     read_step_u;
  logic [1:0][23:0]     read_step_v;
  logic [1:0][12:0]     read_negated_anchor_u;
  logic [1:0][12:0]     read_negated_anchor_v;
  logic [1:0][13:0]     read_negated_width;
  logic [1:0][13:0]     read_negated_height;
  logic [1:0][1:0]      read_gran;
  logic [1:0][SLOT_BITS-1:0] read_slot;

  logic [1:0]           probe_valid;
  logic [1:0]           probe_first;
  logic [1:0]           probe_last;
  logic [1:0]           probe_empty;
  logic [1:0][29:0]     probe_u;
  logic [1:0][29:0]     probe_v;

  logic [1:0]           half_valid;
  logic [1:0][SLOT_BITS-1:0] half_slot;
  logic [1:0][63:0]     half_mask;
  logic [1:0]           half_clipped;

  assign scan_out = 4'd0;

  // RESET STAGE
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= feed_valid;
    end
  end

  fqu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_lane <= {feed_gran, feed_desc, feed_active, feed_index, feed_lane};
  end

  // INPUT QUEUE
  fqu_tile_queue #(
    .WIDTH (LANE_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (scan_en),
    .push       (input_valid),
    .push_data  (input_lane),
    .pop        (admit),
    .head_valid (queue_valid),
    .head_data  (queue_lane)
  );

  // ADMISSION
  assign admit = queue_valid & context_space & return_space;

  // CREDITS
  // The queue depth is returned one credit a cycle after reset, and each
  // lane leaving the queue adds one more. A lane's own credit leaves in the
  // next cycle when none is waiting, to keep the credit loop short.
  assign credit_send = admit | (credits_pending != 3'd0);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      credits_pending <= 3'd4;
      feed_credit <= 1'b0;
    end else begin
      credits_pending <= credits_pending + 3'(admit) - 3'(credit_send);
      feed_credit <= credit_send;
    end
  end

  // SETUP
  fqu_setup u_setup (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .scan_en          (scan_en),
    .in_valid         (admit),
    .in_lane          (queue_lane[127:0]),
    .in_index         (queue_lane[132:128]),
    .in_active        (queue_lane[133]),
    .in_desc          (queue_lane[163:134]),
    .in_gran          (queue_lane[165:164]),
    .out_valid        (setup_valid),
    .out_index        (setup_index),
    .out_active       (setup_active),
    .out_single       (setup_single),
    .out_level        (setup_level),
    .out_anchor_u     (setup_anchor_u),
    .out_anchor_v     (setup_anchor_v),
    .out_level_width  (setup_level_width),
    .out_level_height (setup_level_height),
    .out_gran         (setup_gran),
    .out_start_u0     (setup_start_u0),
    .out_start_v0     (setup_start_v0),
    .out_count0       (setup_count0),
    .out_start_u1     (setup_start_u1),
    .out_start_v1     (setup_start_v1),
    .out_count1       (setup_count1),
    .out_step_u       (setup_step_u),
    .out_step_v       (setup_step_v)
  );

  // CONTEXT REGISTER FILE
  // The rasterizers take the anchor and the level size negated, so that
  // each of their tests is one adder with the probe's half-texel bit as
  // carry in.
  fqu_ctx_rf #(
    .ENTRIES   (ENTRIES),
    .SLOT_BITS (SLOT_BITS)
  ) u_ctx_rf (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .reserve        (admit),
    .space          (context_space),
    .write_valid    (setup_valid),
    .write_single   (setup_single),
    .write_start_u0 (setup_start_u0),
    .write_start_v0 (setup_start_v0),
    .write_count0   (setup_count0),
    .write_start_u1 (setup_start_u1),
    .write_start_v1 (setup_start_v1),
    .write_count1   (setup_count1),
    .write_step_u   (setup_step_u),
    .write_step_v   (setup_step_v),
    .write_negated_anchor_u (-setup_anchor_u),
    .write_negated_anchor_v (-setup_anchor_v),
    .write_negated_width    (-setup_level_width),
    .write_negated_height   (-setup_level_height),
    .write_gran     (setup_gran),
    .write_slot     (setup_slot),
    .walker_free    (walker_free),
    .read_load      (read_load),
    .read_start_u   (read_start_u),
    .read_start_v   (read_start_v),
    .read_count     (read_count),
    .read_step_u    (read_step_u),
    .read_step_v    (read_step_v),
    .read_negated_anchor_u  (read_negated_anchor_u),
    .read_negated_anchor_v  (read_negated_anchor_v),
    .read_negated_width     (read_negated_width),
    .read_negated_height    (read_negated_height),
    .read_gran      (read_gran),
    .read_slot      (read_slot)
  );

  // WALKERS AND RASTERIZERS
  for (genvar k = 0; k < 2; k++) begin : g_lane_pipe
    fqu_walker u_walker (
      .clk          (clk),
      .rst_n        (unit_rst_n),
      .scan_en      (scan_en),
      .free         (walker_free[k]),
      .load         (read_load[k]),
      .load_start_u (read_start_u[k]),
      .load_start_v (read_start_v[k]),
      .load_count   (read_count[k]),
      .load_step_u  (read_step_u[k]),
      .load_step_v  (read_step_v[k]),
      .probe_valid  (probe_valid[k]),
      .probe_first  (probe_first[k]),
      .probe_last   (probe_last[k]),
      .probe_empty  (probe_empty[k]),
      .probe_u      (probe_u[k]),
      .probe_v      (probe_v[k])
    );

    fqu_raster #(
      .SLOT_BITS (SLOT_BITS)
    ) u_raster (
      .clk            (clk),
      .rst_n          (unit_rst_n),
      .scan_en        (scan_en),
      .load           (read_load[k]),
      .load_negated_anchor_u (read_negated_anchor_u[k]),
      .load_negated_anchor_v (read_negated_anchor_v[k]),
      .load_negated_width    (read_negated_width[k]),
      .load_negated_height   (read_negated_height[k]),
      .load_gran      (read_gran[k]),
      .load_slot      (read_slot[k]),
      .probe_valid    (probe_valid[k]),
      .probe_first    (probe_first[k]),
      .probe_last     (probe_last[k]),
      .probe_empty    (probe_empty[k]),
      .probe_u        (probe_u[k][29:7]),
      .probe_v        (probe_v[k][29:7]),
      .result_valid   (half_valid[k]),
      .result_slot    (half_slot[k]),
      .result_mask    (half_mask[k]),
      .result_clipped (half_clipped[k])
    );
  end

  // RETURN
  fqu_tile_return #(
    .SLOTS (SLOTS)
  ) u_return (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .reserve       (admit),
    .space         (return_space),
    .fill_valid    (setup_valid),
    .fill_index    (setup_index),
    .fill_active   (setup_active),
    .fill_single   (setup_single),
    .fill_level    (setup_level),
    .fill_anchor_u (setup_anchor_u),
    .fill_anchor_v (setup_anchor_v),
    .fill_slot     (setup_slot),
    .half_valid    (half_valid),
    .half_slot     (half_slot),
    .half_mask     (half_mask),
    .half_clipped  (half_clipped),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_index     (ret_index),
    .ret_data      (ret_data)
  );

endmodule
