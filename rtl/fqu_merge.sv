// Merge of a wave's lane results into one record per distinct anchor and level.
module fqu_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       ret_valid,
  output logic [7:0]       ret_ready,
  input  logic [7:0][4:0]  ret_index,
  input  logic [7:0][95:0] ret_data,

  output logic             record_valid,
  output logic [127:0]     record_data,
  input  logic             record_ready
);

  logic [1:0] oldest_wave;
  logic       merge_store;            // store of the oldest wave
  logic       advance;                // last record of the oldest wave leaves

  assign merge_store = oldest_wave[0];

  // RESULT INTAKE
  // Tiles return lanes in wave order, so four results per tile close its wave.
  logic [7:0]      take;
  logic [7:0][1:0] tile_wave;
  logic [7:0][1:0] tile_lane;

  assign take = ret_valid & ret_ready;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [1:0] wave_next;
    logic [1:0] distance;

    assign wave_next = tile_wave[t] + 2'(take[t] && tile_lane[t] == 2'd3);
    assign distance = wave_next - oldest_wave;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_wave[t] <= '0;
        tile_lane[t] <= '0;
        ret_ready[t] <= 1'b0;
      end else begin
        tile_wave[t] <= wave_next;
        tile_lane[t] <= tile_lane[t] + 2'(take[t]);
        if (advance) begin
          ret_ready[t] <= distance == 2'd1 || distance == 2'd2;
        end else begin
          ret_ready[t] <= distance == 2'd0 || distance == 2'd1;
        end
      end
    end
  end

  // WAVE STORES
  // Slot i only ever takes results from tile i mod 8. The active bit goes to
  // the pending bits and is not kept in the slot.
  logic [94:0]      slot [2][32];     // mask [63:0], key [93:64], clipped [94]
  logic [1:0][31:0] slot_write;
  logic [1:0][31:0] slot_clock;
  logic [31:0]      result_active;

  for (genvar s = 0; s < 2; s++) begin : g_store
    for (genvar i = 0; i < 32; i++) begin : g_slot
      assign slot_write[s][i] = take[i % 8] && ret_index[i % 8][4:3] == 2'(i / 8) && tile_wave[i % 8][0] == 1'(s);

      fqu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[s][i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock[s][i])
      );

      logic [94:0] data;

      always_ff @(posedge slot_clock[s][i]) begin
        data <= ret_data[i % 8][94:0];
      end

      assign slot[s][i] = data;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_active
    assign result_active[i] = ret_data[i % 8][95];
  end

  // SLOT STATE
  logic [1:0][31:0] filled;
  logic [1:0][31:0] pending;          // active lanes not yet in a record
  logic [31:0]      match;
  logic             emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      pending <= '0;
      oldest_wave <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (advance && merge_store == 1'(s)) begin
          filled[s] <= '0;
        end else begin
          filled[s] <= filled[s] | slot_write[s];
        end
        if (emit && merge_store == 1'(s)) begin
          pending[s] <= pending[s] & ~match;
        end else begin
          pending[s] <= pending[s] | (slot_write[s] & result_active);
        end
      end
      if (advance) begin
        oldest_wave <= oldest_wave + 2'd1;
      end
    end
  end

  // RECORD SELECT
  // This is the loop that sets the top's clock. Leader pick, key select,
  // compare and consume all happen in one cycle so that a wave of d keys
  // leaves in d cycles.
  logic [31:0]       lanes;
  logic              complete;
  logic [5:0][31:0]  lower;
  logic [31:0]       leader;
  logic [31:0][29:0] key;
  logic [29:0]       leader_key;
  logic [63:0]       mask;
  logic              clipped;
  logic              last;

  assign lanes = pending[merge_store];
  assign complete = &filled[merge_store];
  assign emit = complete && record_ready;

  // lowest pending lane
  assign lower[0] = {lanes[30:0], 1'b0};
  for (genvar k = 0; k < 5; k++) begin : g_lower
    assign lower[k + 1] = lower[k] | (lower[k] << (1 << k));
  end
  assign leader = lanes & ~lower[5];

  for (genvar i = 0; i < 32; i++) begin : g_key
    assign key[i] = merge_store ? slot[1][i][93:64] : slot[0][i][93:64];
    assign match[i] = lanes[i] && key[i] == leader_key;
  end

  always_comb begin
    leader_key = '0;
    for (int i = 0; i < 32; i++) begin
      leader_key = leader_key | (key[i] & {30{leader[i]}});
    end
  end

  // joined masks
  always_comb begin
    mask = '0;
    clipped = 1'b0;
    for (int i = 0; i < 32; i++) begin
      for (int s = 0; s < 2; s++) begin
        mask = mask | (slot[s][i][63:0] & {64{match[i] && merge_store == 1'(s)}});
        clipped = clipped | (slot[s][i][94] && match[i] && merge_store == 1'(s));
      end
    end
  end

  // A wave without active lanes gives no leader, so the same path produces
  // its single empty record with the last bit set.
  assign last = (lanes & ~match) == '0;
  assign advance = emit && last;

  // RECORD REGISTER
  logic record_clock;

  fqu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_data <= {last, clipped, leader_key, match, mask};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= emit;
    end
  end

endmodule
