// Four-lane input queue in front of setup.
module fqu_tile_queue #(
  parameter int WIDTH = 166
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] lanes [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  // LANES
  for (genvar i = 0; i < DEPTH; i++) begin : g_lane
    logic             lane_clk;
    logic [WIDTH-1:0] lane;

    fqu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane <= push_data;
    end

    assign lanes[i] = lane;
  end

  // POINTERS
  // The credit scheme keeps the queue from overflowing, so a push is never
  // refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = lanes[read_pointer];

endmodule
