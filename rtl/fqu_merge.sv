// Merge of a wave's lane results into one record per distinct anchor and level.
module fqu_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       ret_valid,
  output logic [7:0]       ret_ready,
  input  logic [7:0][4:0]  ret_index,
  input  logic [7:0][95:0] ret_data,

  output logic             record_chosen,
  output logic             record_valid,
  output logic [127:0]     record_data,
  input  logic             record_ready
);

  logic [1:0] oldest_wave;
  logic       merge_store;            // store of the oldest wave
  logic       advance;                // last record of the oldest wave chosen

  assign merge_store = oldest_wave[0];

  // RESULT INTAKE
  // Tiles return lanes in wave order, so four results per tile close its wave.
  // The ready looks at the oldest wave before this cycle's advance, which
  // keeps the record loop out of it and costs a tile one cycle per wave.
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
        ret_ready[t] <= distance == 2'd0 || distance == 2'd1;
      end
    end
  end

  // RETURN REGISTERS
  // A taken result is registered once in the band before it reaches the
  // slots: the far tiles' return wires end on a plain register, and the
  // slots' clock gates are enabled from these registers nearby. The write
  // into a slot, and the filled, pending and written bits with it, come one
  // cycle after the take; the handshake above still answers in the cycle of
  // the take, so the tiles' ready loop keeps its rate.
  logic [7:0]       taken;
  logic [7:0][1:0]  taken_group;     // slot group: ret_index[4:3]
  logic [7:0]       taken_store;     // store: the tile's wave, bit 0
  logic [7:0][95:0] taken_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= take;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_return
    always_ff @(posedge clk) begin
      taken_group[t] <= ret_index[t][4:3];
      taken_store[t] <= tile_wave[t][0];
      taken_data[t] <= ret_data[t];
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
      logic [94:0] data;

      assign slot_write[s][i] = taken[i % 8] && taken_group[i % 8] == 2'(i / 8) && taken_store[i % 8] == 1'(s);

      fqu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[s][i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock[s][i])
      );

      always_ff @(posedge slot_clock[s][i]) begin
        data <= taken_data[i % 8][94:0];
      end

      assign slot[s][i] = data;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_active
    assign result_active[i] = taken_data[i % 8][95];
  end

  // SLOT STATE
  // A finished store is released one cycle after its last record is chosen.
  // No tile can write it before then, because the ready is registered after
  // the oldest wave moves on.
  logic [1:0][31:0] filled;
  logic [1:0][31:0] pending;          // active lanes not yet in a record
  logic [1:0][31:0] pending_next;
  logic             release_store;
  logic             release_valid;
  logic [1:0]       written;          // store took a result last cycle
  logic [31:0]      match;
  logic             emit;

  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign pending_next[s] = emit && merge_store == 1'(s) ? pending[s] & ~match : pending[s] | (slot_write[s] & result_active);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      pending <= '0;
      oldest_wave <= '0;
      release_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_valid && release_store == 1'(s)) begin
          filled[s] <= slot_write[s];
        end else begin
          filled[s] <= filled[s] | slot_write[s];
        end
      end
      pending <= pending_next;
      if (advance) begin
        oldest_wave <= oldest_wave + 2'd1;
      end
      release_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    release_store <= merge_store;
    written <= {|slot_write[1], |slot_write[0]};
  end

  // RECORD LOOP
  // This loop sets the top's clock. The leader key register holds the key of
  // the lowest pending lane of the merge store. Each cycle every lane is
  // compared with it, the matches are consumed, and a priority tree per
  // store picks the next leader key from what is left, so a wave of d keys
  // leaves in d cycles. The trees read the slots as they stand, so a store
  // that took a result last cycle waits one cycle for its leader key.
  logic [31:0]       lanes;
  logic              complete;
  logic [31:0][29:0] key;
  logic [1:0][29:0]  lowest_key;
  logic [29:0]       leader_key;
  logic              last;

  assign lanes = pending[merge_store];
  assign complete = &filled[merge_store];
  assign emit = complete && !written[merge_store] && record_ready;

  for (genvar i = 0; i < 32; i++) begin : g_match
    assign key[i] = merge_store ? slot[1][i][93:64] : slot[0][i][93:64];
    assign match[i] = lanes[i] && key[i] == leader_key;
  end

  // A wave without active lanes matches nothing, so the same path produces
  // its single empty record with the last bit set.
  assign last = (lanes & ~match) == '0;
  assign advance = emit && last;

  // lowest pending key of each store
  function automatic logic [29:0] lowest_pending_key(logic [31:0] candidates, logic [31:0][29:0] keys);
    logic [31:0]       valid;
    logic [31:0][29:0] node;
    valid = candidates;
    node = keys;
    for (int k = 0; k < 5; k++) begin
      for (int n = 0; n < 16; n++) begin
        if (n < 16 >> k) begin
          node[n] = valid[2 * n] ? node[2 * n] : node[2 * n + 1];
          valid[n] = valid[2 * n] || valid[2 * n + 1];
        end
      end
    end
    return node[0];
  endfunction

  // The trees leave out this cycle's results. A store that takes one waits
  // a cycle anyway, and its leader key is chosen again then, so the tiles'
  // return handshake stays out of the loop.
  for (genvar s = 0; s < 2; s++) begin : g_tree
    logic [31:0][29:0] store_key;
    logic [31:0]       candidates;

    for (genvar i = 0; i < 32; i++) begin : g_slot
      assign store_key[i] = slot[s][i][93:64];
    end

    assign candidates = emit && merge_store == 1'(s) ? pending[s] & ~match : pending[s];
    assign lowest_key[s] = lowest_pending_key(candidates, store_key);
  end

  always_ff @(posedge clk) begin
    leader_key <= lowest_key[merge_store ^ advance];
  end

  // SELECTION REGISTER
  // The masks are ORed one cycle later, out of the loop. The store stays
  // intact for that cycle.
  logic        chosen_valid;
  logic [31:0] chosen_lanes;
  logic [29:0] chosen_key;
  logic        chosen_last;
  logic        chosen_store;
  logic        chosen_clock;

  fqu_clock_gate u_chosen_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (chosen_clock)
  );

  always_ff @(posedge chosen_clock) begin
    chosen_lanes <= match;
    chosen_key <= leader_key;
    chosen_last <= last;
    chosen_store <= merge_store;
  end

  assign record_chosen = chosen_valid;

  // joined masks
  logic [31:0][63:0] lane_mask;
  logic [31:0]       lane_clipped;
  logic [63:0]       mask;
  logic              clipped;
  logic [29:0]       record_key;

  for (genvar i = 0; i < 32; i++) begin : g_join
    logic [1:0] take_store;

    assign take_store = {chosen_lanes[i] && chosen_store, chosen_lanes[i] && !chosen_store};
    assign lane_mask[i] = slot[0][i][63:0] & {64{take_store[0]}} | slot[1][i][63:0] & {64{take_store[1]}};
    assign lane_clipped[i] = slot[0][i][94] && take_store[0] || slot[1][i][94] && take_store[1];
  end

  function automatic logic [63:0] joined_mask(logic [31:0][63:0] masks);
    logic [63:0] joined;
    joined = '0;
    for (int i = 0; i < 32; i++) begin
      joined = joined | masks[i];
    end
    return joined;
  endfunction

  assign mask = joined_mask(lane_mask);
  assign clipped = |lane_clipped;

  // The tree leaves a stale key when no lane is pending.
  assign record_key = chosen_lanes == '0 ? '0 : chosen_key;

  // RECORD REGISTER
  logic record_clock;

  fqu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (chosen_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_data <= {chosen_last, clipped, record_key, chosen_lanes, mask};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      chosen_valid <= emit;
      record_valid <= chosen_valid;
    end
  end

endmodule
