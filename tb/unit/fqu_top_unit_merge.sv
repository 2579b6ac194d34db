module fqu_top_unit_merge;

  localparam int BURST_WAVES = 40;
  localparam int RANDOM_WAVES = 400;
  localparam int WAVES = 480;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       ret_valid;
  logic [7:0]       ret_ready;
  logic [7:0][4:0]  ret_index;
  logic [7:0][95:0] ret_data;
  logic             record_valid;
  logic [127:0]     record_data;
  logic             record_ready;

  fqu_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_index     (ret_index),
    .ret_data      (ret_data),
    .record_chosen (),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_ready  (record_ready)
  );

  always #5 clk = !clk;

  // WAVE CONTENTS
  logic [31:0] active [WAVES];
  logic [29:0] key [WAVES][32];
  logic [63:0] mask [WAVES][32];
  logic        clipped [WAVES][32];

  function automatic logic [29:0] random_key();
    return {4'($urandom_range(0, 13)), 13'($urandom), 13'($urandom)};
  endfunction

  task automatic make_waves();
    logic [29:0] pool [32];
    int          distinct;
    for (int w = 0; w < WAVES; w++) begin
      if (w < BURST_WAVES) begin
        // eight distinct keys, every lane active, keys spread over the lanes
        for (int k = 0; k < 8; k++) begin
          pool[k] = {4'(k), 13'($urandom), 13'(w)};
        end
        active[w] = '1;
        for (int l = 0; l < 32; l++) begin
          key[w][l] = pool[(l * 5 + w) % 8];
        end
      end else if (w >= RANDOM_WAVES) begin
        // lane 24 leads and is the last result to arrive
        distinct = $urandom_range(1, 4);
        for (int k = 0; k < distinct; k++) begin
          pool[k] = random_key();
        end
        active[w] = $urandom & 32'hfe000000 | 32'h01000000;
        for (int l = 0; l < 32; l++) begin
          key[w][l] = pool[$urandom_range(0, distinct - 1)];
        end
      end else begin
        distinct = $urandom_range(1, 32);
        for (int k = 0; k < distinct; k++) begin
          pool[k] = random_key();
        end
        // a share of keys that differ from another in one field only
        for (int k = 1; k < distinct; k += 3) begin
          pool[k] = pool[k - 1] ^ (30'd1 << $urandom_range(0, 29));
        end
        case ($urandom_range(0, 9))
          0:       active[w] = '0;
          1:       active[w] = 32'd1 << $urandom_range(0, 31);
          2:       active[w] = 32'd1 << $urandom_range(0, 7) | 32'd1 << $urandom_range(24, 31);
          3:       active[w] = $urandom & $urandom & $urandom;
          4, 5:    active[w] = '1;
          default: active[w] = $urandom;
        endcase
        for (int l = 0; l < 32; l++) begin
          key[w][l] = pool[$urandom_range(0, distinct - 1)];
        end
      end
      for (int l = 0; l < 32; l++) begin
        mask[w][l] = {$urandom, $urandom};
        clipped[w][l] = 1'($urandom);
      end
    end
  endtask

  // EXPECTED RECORDS
  logic [127:0] expected [$];

  task automatic expect_wave(int w);
    logic [31:0]  left;
    logic [31:0]  lane_map;
    logic [63:0]  joined_mask;
    logic         joined_clipped;
    logic [29:0]  leader_key;
    int           leader;
    left = active[w];
    if (left == '0) begin
      expected.push_back({1'b1, 127'd0});
    end
    while (left != '0) begin
      leader = 0;
      while (!left[leader]) begin
        leader++;
      end
      leader_key = key[w][leader];
      lane_map = '0;
      joined_mask = '0;
      joined_clipped = 1'b0;
      for (int l = 0; l < 32; l++) begin
        if (left[l] && key[w][l] == leader_key) begin
          lane_map[l] = 1'b1;
          joined_mask |= mask[w][l];
          joined_clipped |= clipped[w][l];
        end
      end
      left &= ~lane_map;
      expected.push_back({left == '0, joined_clipped, leader_key, lane_map, joined_mask});
    end
  endtask

  // TILE MODELS
  // Each tile returns lanes t, t + 8, t + 16, t + 24 of every wave in order.
  logic      random_stalls = 1'b0;
  logic      tile_0_late = 1'b0;       // tile 0 waits until the others have sent the wave, then sends slowly
  int        tile_wave [8];
  int        tile_slot [8];
  int        waves_done = 0;
  int        errors = 0;

  task automatic error(string text);
    if (errors < 20) begin
      $display("ERROR %s", text);
    end
    errors++;
  endtask

  function automatic logic [95:0] result(int w, int l);
    logic [95:0] data;
    data = {active[w][l], clipped[w][l], key[w][l], mask[w][l]};
    return data;
  endfunction

  function automatic logic others_past(int w);
    for (int t = 1; t < 8; t++) begin
      if (tile_wave[t] <= w) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      int w;
      int q;
      w = tile_wave[t];
      q = tile_slot[t];
      if (!rst_n) begin
        ret_valid[t] <= 1'b0;
      end else begin
        if (ret_valid[t] && ret_ready[t]) begin
          if (w - waves_done - int'(record_valid && record_data[127]) > 1) begin
            error($sformatf("tile %0d result of wave %0d taken with %0d waves merged", t, w, waves_done));
          end
          q++;
          if (q == 4) begin
            q = 0;
            w++;
          end
        end
        tile_wave[t] = w;
        tile_slot[t] = q;
        if (w < WAVES && (ret_valid[t] && !ret_ready[t] || !random_stalls || $urandom_range(0, 3) != 0)
            && (t != 0 || !tile_0_late || others_past(w) && cycle % 3 == 0)) begin
          ret_valid[t] <= 1'b1;
          ret_index[t] <= 5'(t + 8 * q);
          ret_data[t] <= result(w, t + 8 * q);
        end else begin
          ret_valid[t] <= 1'b0;
          ret_index[t] <= 'x;
          ret_data[t] <= 'x;
        end
      end
    end
  end

  // RECORD SINK
  logic         random_ready = 1'b0;
  int           records = 0;
  int           burst_first = -1;
  int           burst_last = -1;
  int           cycle = 0;
  logic [1:0]   ready_history = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && record_valid && !ready_history[1]) begin
      error("record emitted while record_ready was low");
    end
    ready_history <= {ready_history[0], record_ready};
    record_ready <= !random_ready || $urandom_range(0, 2) != 0;
    if (rst_n && record_valid) begin
      if (expected.size() == 0) begin
        error($sformatf("unexpected record %h", record_data));
      end else begin
        if (record_data !== expected[0]) begin
          error($sformatf("record %0d is %h, expected %h", records, record_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      if (records == 0) begin
        burst_first = cycle;
      end
      if (records == BURST_WAVES * 8 - 1) begin
        burst_last = cycle;
      end
      records++;
      if (record_data[127]) begin
        waves_done <= waves_done + 1;
      end
    end
  end

  initial begin
    int restart;
    make_waves();
    for (int w = 0; w < WAVES; w++) begin
      expect_wave(w);
    end
    for (int t = 0; t < 8; t++) begin
      tile_wave[t] = 0;
      tile_slot[t] = 0;
    end

    // the merge counts results per tile, so the reset must clear the tiles too
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // eight-key waves back to back
    wait (waves_done == BURST_WAVES);
    $display("FIGURE merge_burst_cycles %0d for %0d records", burst_last - burst_first + 1, BURST_WAVES * 8);
    if (burst_last - burst_first + 1 != BURST_WAVES * 8) begin
      error($sformatf("eight-key waves took %0d cycles for %0d records", burst_last - burst_first + 1, BURST_WAVES * 8));
    end

    // random keys, stalls and record backpressure
    random_stalls = 1'b1;
    random_ready = 1'b1;
    wait (waves_done == 200);

    // reset while store 0 holds all of tile 0's lanes of an unfinished wave,
    // then every tile starts on the next wave and tile 0 comes last
    wait ((u_merge.filled[0] & 32'h01010101) == 32'h01010101 && u_merge.filled[0] != '1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    restart = 0;
    for (int t = 0; t < 8; t++) begin
      if (tile_wave[t] + 1 > restart) begin
        restart = tile_wave[t] + 1;
      end
    end
    for (int t = 0; t < 8; t++) begin
      tile_wave[t] = restart;
      tile_slot[t] = 0;
    end
    expected.delete();
    for (int w = restart; w < WAVES; w++) begin
      expect_wave(w);
    end
    waves_done = restart;
    $display("reset in mid traffic, restart at wave %0d", restart);
    rst_n = 1'b1;
    tile_0_late = 1'b1;
    wait (waves_done == restart + 4);
    tile_0_late = 1'b0;
    fork
      wait (waves_done == RANDOM_WAVES);
      repeat (200000) @(posedge clk);
    join_any

    // the lowest active lane completes each wave
    random_stalls = 1'b0;
    random_ready = 1'b0;
    tile_0_late = 1'b1;
    fork
      wait (waves_done == WAVES);
      repeat (100000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);
    if (waves_done != WAVES || expected.size() != 0) begin
      error($sformatf("%0d of %0d waves merged, %0d records missing", waves_done, WAVES, expected.size()));
    end
    $display("merge: %0d waves, %0d records, %0d cycles, %0d errors", waves_done, records, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL fqu_top_unit_merge");
    end
    $display("PASS fqu_top_unit_merge");
    $finish;
  end

endmodule
