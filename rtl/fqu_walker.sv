// Probe walker stepping one half context a probe per cycle.
module fqu_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // context load
  output logic        free,
  input  logic        load,
  input  logic [29:0] load_start_u,
  input  logic [29:0] load_start_v,
  input  logic [3:0]  load_count,
  input  logic [23:0] load_step_u,
  input  logic [23:0] load_step_v,

  // probe
  output logic        probe_valid,
  output logic        probe_first,
  output logic        probe_last,
  output logic        probe_empty,                          // half without probes
  output logic [29:0] probe_u,
  output logic [29:0] probe_v
);

  logic        busy;
  logic [3:0]  remaining;                                   // probes left, the current one included
  logic        first;
  logic [29:0] position_u;
  logic [29:0] position_v;
  logic [23:0] step_u;
  logic [23:0] step_v;
  logic        last;
  logic        position_clk;
  logic        step_clk;

  // The next context is read during the last probe of the current one.
  assign last = remaining[3:1] == 3'd0;
  assign free = ~busy | last;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= 4'd0;
      first <= 1'b0;
    end else begin
      busy <= load | (busy & ~last);
      first <= load;
      if (load) begin
        remaining <= load_count;
      end else if (busy) begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  // POSITION LOOP
  fqu_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (load) begin
      position_u <= load_start_u;
      position_v <= load_start_v;
    end else begin
      position_u <= position_u + {{6{step_u[23]}}, step_u};
      position_v <= position_v + {{6{step_v[23]}}, step_v};
    end
  end

  fqu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_u <= load_step_u;
    step_v <= load_step_v;
  end

  // PROBE
  assign probe_valid = busy;
  assign probe_first = first;
  assign probe_last = last;
  assign probe_empty = remaining == 4'd0;
  assign probe_u = position_u;
  assign probe_v = position_v;

endmodule
