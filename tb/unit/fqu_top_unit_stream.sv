module fqu_top_unit_stream;

  localparam int WAVES = 600;
  localparam int BURST_WAVES = 60;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid;
  logic         req_ready;
  logic [511:0] req_data;
  logic [3:0]   req_lane_mask;
  logic [3:0]   req_tex;
  logic [1:0]   req_gran;
  logic [3:0]   lookup_index;
  logic         lookup_valid;
  logic [29:0]  lookup_desc;
  logic         write_request;
  logic         write_bank;
  logic [5:0]   write_address;
  logic [511:0] write_data;
  logic         write_grant;
  logic         read_request;
  logic         read_bank;
  logic [5:0]   read_address;
  logic [511:0] read_data;
  logic         wave_written;
  logic         wave_read;
  logic [29:0]  wave_desc;
  logic         wave_desc_valid;
  logic [1:0]   wave_gran;
  logic [31:0]  wave_mask;
  logic         wave_pop;
  logic [7:0]        feed_valid;
  logic [3:0][127:0] column_lane;
  logic [3:0][4:0]   column_index;
  logic [3:0]        column_active;
  logic [3:0][29:0]  column_desc;
  logic [3:0][1:0]   column_gran;
  logic [7:0]        feed_credit;

  fqu_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .req_lane_mask   (req_lane_mask),
    .req_tex         (req_tex),
    .req_gran        (req_gran),
    .lookup_index    (lookup_index),
    .lookup_valid    (lookup_valid),
    .lookup_desc     (lookup_desc),
    .write_request   (write_request),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .wave_written    (wave_written),
    .wave_read       (wave_read),
    .wave_desc       (wave_desc),
    .wave_desc_valid (wave_desc_valid),
    .wave_gran       (wave_gran),
    .wave_mask       (wave_mask),
    .wave_pop        (wave_pop)
  );

  fqu_wave_buffer u_wave_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  fqu_feeder u_feeder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .wave_written    (wave_written),
    .wave_read       (wave_read),
    .wave_desc       (wave_desc),
    .wave_desc_valid (wave_desc_valid),
    .wave_gran       (wave_gran),
    .wave_mask       (wave_mask),
    .wave_pop        (wave_pop),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data),
    .feed_valid      (feed_valid),
    .column_lane     (column_lane),
    .column_index    (column_index),
    .column_active   (column_active),
    .column_desc     (column_desc),
    .column_gran     (column_gran),
    .feed_credit     (feed_credit)
  );

  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  task automatic error(string text);
    if (errors < 20) begin
      $display("ERROR %s", text);
    end
    errors++;
  endtask

  // DESCRIPTOR TABLE MODEL
  logic [29:0] table_desc [16];
  logic        table_valid [16];
  logic        table_changes = 1'b0;

  assign lookup_valid = table_valid[lookup_index];
  assign lookup_desc = table_desc[lookup_index];

  // WAVES
  logic [511:0] beat_data [WAVES][8];
  logic [31:0]  lane_mask [WAVES];
  logic [3:0]   tex [WAVES];
  logic [1:0]   gran [WAVES];
  logic [29:0]  looked_up_desc [WAVES];
  logic         looked_up_valid [WAVES];

  task automatic make_waves();
    for (int w = 0; w < WAVES; w++) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 16; i++) begin
          beat_data[w][k][32 * i +: 32] = $urandom;
        end
      end
      lane_mask[w] = $urandom_range(0, 2) == 0 ? '1 : $urandom;
      tex[w] = 4'($urandom);
      gran[w] = 2'($urandom);
    end
  endtask

  // REQUEST DRIVER
  // The lookup result is taken as the table stood in the cycle after beat 0
  // was accepted.
  logic random_gaps = 1'b0;
  int   next_wave = 0;
  int   next_beat = 0;
  int   accepted_waves = 0;
  int   lookup_wave = -1;
  int   ready_low_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && req_ready) begin
      error("req_ready high in reset");
    end
    if (lookup_wave >= 0) begin
      looked_up_desc[lookup_wave] = table_desc[tex[lookup_wave]];
      looked_up_valid[lookup_wave] = table_valid[tex[lookup_wave]];
      lookup_wave = -1;
    end
    if (rst_n && req_valid && req_ready) begin
      if (next_beat == 0) begin
        lookup_wave = next_wave;
      end
      next_beat++;
      if (next_beat == 8) begin
        next_beat = 0;
        next_wave++;
        accepted_waves++;
      end
    end
    if (rst_n && !req_ready) begin
      ready_low_cycles++;
    end
    if (table_changes && $urandom_range(0, 3) == 0) begin
      int i;
      i = $urandom_range(0, 15);
      table_valid[i] <= $urandom_range(0, 3) != 0;
      table_desc[i] <= 30'($urandom);
    end
    if (!rst_n || next_wave >= WAVES || (random_gaps && $urandom_range(0, 4) == 0)) begin
      req_valid <= 1'b0;
      req_data <= 'x;
      req_lane_mask <= 'x;
      req_tex <= 'x;
      req_gran <= 'x;
    end else begin
      req_valid <= 1'b1;
      req_data <= beat_data[next_wave][next_beat];
      req_lane_mask <= lane_mask[next_wave][4 * next_beat +: 4];
      req_tex <= next_beat == 0 ? tex[next_wave] : 4'($urandom);
      req_gran <= next_beat == 0 ? gran[next_wave] : 2'($urandom);
    end
  end

  // TILE MODELS
  // A tile returns its four credits after reset, then one credit a set time
  // after each lane.
  int   credit_delay = 3;
  logic credits_random = 1'b0;
  int   tile_wave [8];
  int   tile_slot [8];
  int   credit_due [8][$];
  int   credits_to_return [8];
  int   credits_held [8];               // returned credits not yet used by a lane
  int   lanes_delivered = 0;
  int   first_lane_cycle = -1;
  int   burst_last_cycle = -1;

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        feed_credit[t] <= 1'b0;
        credit_due[t].delete();
        credits_to_return[t] = 4;
        credits_held[t] = 0;
        tile_wave[t] = accepted_waves;
        tile_slot[t] = 0;
      end else begin
        if (feed_valid[t]) begin
          int w;
          int l;
          int j;
          w = tile_wave[t];
          l = t + 8 * tile_slot[t];
          j = t % 4;
          if (credits_held[t] == 0) begin
            error($sformatf("tile %0d got a lane without a credit", t));
          end
          credits_held[t]--;
          if (w >= next_wave) begin
            error($sformatf("tile %0d got a lane of wave %0d before it was sent", t, w));
          end else if (column_index[j] !== 5'(l)
              || column_lane[j] !== beat_data[w][l / 4][128 * (l % 4) +: 128]
              || column_active[j] !== (lane_mask[w][l] && looked_up_valid[w])
              || column_desc[j] !== looked_up_desc[w]
              || column_gran[j] !== gran[w]) begin
            error($sformatf("tile %0d lane %0d of wave %0d: index %0d active %b desc %h gran %0d", t, l, w,
                            column_index[j], column_active[j], column_desc[j], column_gran[j]));
          end
          if (first_lane_cycle < 0) begin
            first_lane_cycle = cycle;
          end
          if (w == BURST_WAVES - 1 && l == 31) begin
            burst_last_cycle = cycle;
          end
          lanes_delivered++;
          tile_slot[t]++;
          if (tile_slot[t] == 4) begin
            tile_slot[t] = 0;
            tile_wave[t]++;
          end
          credit_due[t].push_back(cycle + (credits_random ? $urandom_range(1, 40) : credit_delay));
        end
        if (credit_due[t].size() != 0 && credit_due[t][0] <= cycle) begin
          void'(credit_due[t].pop_front());
          credits_to_return[t]++;
        end
        if (credits_to_return[t] != 0) begin
          credits_to_return[t]--;
          credits_held[t]++;
          feed_credit[t] <= 1'b1;
        end else begin
          feed_credit[t] <= 1'b0;
        end
      end
    end
  end

  // BANK USE
  int collisions = 0;
  int most_waves = 0;

  always @(posedge clk) begin
    if (rst_n && write_request && !write_grant) begin
      collisions++;
    end
    if (int'(u_ingest.buffer_waves) > most_waves) begin
      most_waves = int'(u_ingest.buffer_waves);
    end
  end

  task automatic wait_lanes(int waves);
    int limit;
    limit = cycle + 100000;
    while ((tile_wave[0] < waves || tile_wave[7] < waves) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      error($sformatf("lanes of %0d waves not delivered", waves));
    end
  endtask

  initial begin
    make_waves();
    for (int i = 0; i < 16; i++) begin
      table_desc[i] = 30'($urandom);
      table_valid[i] = i != 5;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // back-to-back waves with credits always back in time
    wait_lanes(BURST_WAVES);
    $display("FIGURE feed_burst_cycles %0d for %0d waves, %0d bank collisions, req_ready low %0d cycles",
             burst_last_cycle - first_lane_cycle + 1, BURST_WAVES, collisions, ready_low_cycles);
    if (burst_last_cycle - first_lane_cycle + 1 != 8 * BURST_WAVES) begin
      error("back-to-back waves did not stream at one beat per cycle");
    end
    if (collisions != 0 || ready_low_cycles != 0) begin
      error("back-to-back waves met on a bank or stalled the request port");
    end

    // slow tiles fill the wave buffer, gaps in the requests, table writes
    credits_random = 1'b1;
    random_gaps = 1'b1;
    table_changes = 1'b1;
    wait_lanes(BURST_WAVES + 200);
    credits_random = 1'b0;
    wait_lanes(BURST_WAVES + 300);

    // core reset in mid traffic, then beat 0 in the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    next_beat = 0;
    next_wave = accepted_waves;
    rst_n = 1'b1;
    credits_random = 1'b1;
    wait_lanes(WAVES - 1);
    credits_random = 1'b0;
    wait_lanes(WAVES);

    $display("FIGURE wave_buffer_most_waves %0d, bank collisions %0d", most_waves, collisions);
    if (most_waves != 16 || collisions == 0) begin
      error("the slow phase did not fill the wave buffer or meet on a bank");
    end
    $display("stream: %0d lanes delivered, %0d cycles, %0d errors", lanes_delivered, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL fqu_top_unit_stream");
    end
    $display("PASS fqu_top_unit_stream");
    $finish;
  end

endmodule
