// Rasterizer turning probes into window group bits of one half context.
module fqu_raster #(
  parameter int SLOT_BITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // context load, in step with the walker
  input  logic        load,
  input  logic [12:0] load_negated_anchor_u,
  input  logic [12:0] load_negated_anchor_v,
  input  logic [13:0] load_negated_width,
  input  logic [13:0] load_negated_height,
  input  logic [1:0]  load_gran,
  input  logic [SLOT_BITS-1:0] load_slot,

  // probe from the walker
  input  logic        probe_valid,
  input  logic        probe_first,
  input  logic        probe_last,
  input  logic        probe_empty,
  input  logic [29:7] probe_u,                              // whole texels and the half-texel bit
  input  logic [29:7] probe_v,

  // half result, held for one cycle
  output logic        result_valid,
  output logic [SLOT_BITS-1:0] result_slot,
  output logic [63:0] result_mask,
  output logic        result_clipped
);

  // Texel tests of one axis. The bilinear pair is texel t - 1 and texel t,
  // where t is the whole part of the position plus its half-texel bit.
  function automatic logic [10:0] axis_texels(
    input logic [29:7] position,
    input logic [16:0] negated_origin,
    input logic [13:0] negated_size,
    input logic        empty
  );
    logic signed [23:0] whole;
    logic               half;
    logic signed [23:0] offset;                             // t less the origin
    logic signed [23:0] beyond;                             // t less the size
    logic               whole_negative;
    logic               whole_zero;
    logic               whole_minus_one;
    logic               high_on_level;
    logic               low_on_level;

    whole = {{2{position[29]}}, position[29:8]};
    half = position[7];
    offset = whole + {{7{negated_origin[16]}}, negated_origin} + {23'd0, half};
    beyond = whole + {{10{negated_size[13]}}, negated_size} + {23'd0, half};
    whole_negative = whole[23];
    whole_zero = whole == 24'sd0;
    whole_minus_one = whole == -24'sd1;

    // t in 0 to size - 1, and t - 1 likewise
    high_on_level = (~whole_negative | (whole_minus_one & half)) & beyond[23];
    low_on_level = ~whole_negative & (~whole_zero | half) & (beyond[23] | (beyond == 24'sd0));
    return {~empty & low_on_level, ~empty & high_on_level, offset[23:8] == 16'd0, offset[7:0]};
  endfunction

  // Window columns of one axis. The origin is the anchor in texels, a
  // multiple of the group size, so t - 1 falls in the group before t's
  // exactly when t is a multiple of it.
  function automatic logic [9:0] axis_window(
    input logic [10:0] texels,
    input logic [1:0]  gran
  );
    logic [7:0] offset;
    logic       near;                                       // offset in 0 to 255
    logic       on_high;
    logic       on_low;
    logic [7:0] group;
    logic [3:0] inside_mask;
    logic       boundary;
    logic       group_in;
    logic       group_eight;
    logic       previous_in;
    logic [8:0] group_bits;
    logic [7:0] high_bits;
    logic [7:0] low_bits;
    logic       out_high;
    logic       out_low;

    {on_low, on_high, near, offset} = texels;
    group = offset >> ({1'b0, gran} + 3'd1);
    inside_mask = 4'b1111 >> (2'd3 - gran);
    boundary = (offset[3:0] & inside_mask) == 4'd0;
    group_in = near & (group[7:3] == 5'd0);
    group_eight = near & (group == 8'd8);
    previous_in = (group_in & (group[2:0] != 3'd0)) | group_eight;
    group_bits = (group_in | group_eight) ? (9'd1 << group[3:0]) : 9'd0;
    high_bits = on_high ? group_bits[7:0] : 8'd0;
    if (boundary) begin
      low_bits = on_low ? group_bits[8:1] : 8'd0;
      out_low = on_low & ~previous_in;
    end else begin
      low_bits = on_low ? group_bits[7:0] : 8'd0;
      out_low = on_low & ~group_in;
    end
    out_high = on_high & ~group_in;
    return {out_high | out_low, on_high | on_low, high_bits | low_bits};
  endfunction

  logic [16:0] negated_origin_u;                            // anchor in texels
  logic [16:0] negated_origin_v;
  logic [13:0] negated_width;
  logic [13:0] negated_height;
  logic [1:0]  gran;
  logic [SLOT_BITS-1:0] slot;
  logic        field_clk;

  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [1:0]  stage_gran;
  logic [10:0] stage_texels_u;
  logic [10:0] stage_texels_v;
  logic        stage_clk;
  logic [9:0]  window_u;
  logic [9:0]  window_v;

  logic [63:0] probe_mask;
  logic        probe_clipped;
  logic [63:0] mask;
  logic        clipped;
  logic        mask_clk;

  // CONTEXT FIELDS
  fqu_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    negated_origin_u <= {{4{load_negated_anchor_u[12]}}, load_negated_anchor_u} << ({1'b0, load_gran} + 3'd1);
    negated_origin_v <= {{4{load_negated_anchor_v[12]}}, load_negated_anchor_v} << ({1'b0, load_gran} + 3'd1);
    negated_width <= load_negated_width;
    negated_height <= load_negated_height;
    gran <= load_gran;
    slot <= load_slot;
  end

  // STAGE 1: TEXELS AND OFFSETS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= probe_valid;
    end
  end

  fqu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first <= probe_first;
    stage_last <= probe_last;
    stage_slot <= slot;
    stage_gran <= gran;
    stage_texels_u <= axis_texels(probe_u, negated_origin_u, negated_width, probe_empty);
    stage_texels_v <= axis_texels(probe_v, negated_origin_v, negated_height, probe_empty);
  end

  // STAGE 2: WINDOW, DECODE AND ACCUMULATE
  assign window_u = axis_window(stage_texels_u, stage_gran);
  assign window_v = axis_window(stage_texels_v, stage_gran);

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        probe_mask[8 * y + x] = window_v[y] & window_u[x];
      end
    end
  end

  assign probe_clipped = window_u[8] & window_v[8] & (window_u[9] | window_v[9]);

  fqu_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (stage_first) begin
      mask <= probe_mask;
      clipped <= probe_clipped;
    end else begin
      mask <= mask | probe_mask;
      clipped <= clipped | probe_clipped;
    end
    result_slot <= stage_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid & stage_last;
    end
  end

  assign result_mask = mask;
  assign result_clipped = clipped;

endmodule
