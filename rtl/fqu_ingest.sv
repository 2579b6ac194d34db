// Request ingest with skid register, descriptor lookup and wave information FIFO.
module fqu_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,
  input  logic [3:0]   req_lane_mask,
  input  logic [3:0]   req_tex,
  input  logic [1:0]   req_gran,

  output logic [3:0]   lookup_index,
  input  logic         lookup_valid,
  input  logic [29:0]  lookup_desc,

  output logic         write_request,
  output logic         write_bank,
  output logic [5:0]   write_address,
  output logic [511:0] write_data,
  input  logic         write_grant,

  output logic         wave_written,      // beat 7 written this cycle
  input  logic         wave_read,         // beat 7 read this cycle, slot freed
  output logic [29:0]  wave_desc,
  output logic         wave_desc_valid,
  output logic [1:0]   wave_gran,
  output logic [31:0]  wave_mask,
  input  logic         wave_pop
);

  // SKID REGISTER
  // Two entries let req_ready come from a flop and still take a beat every cycle.
  logic [511:0] entry_data [2];
  logic [3:0]   entry_mask [2];
  logic         entry_write_pointer;
  logic         entry_read_pointer;
  logic [1:0]   entry_count;
  logic [1:0]   entry_count_next;
  logic         ready;
  logic         accept;
  logic         written;
  logic [1:0]   entry_clock;

  assign accept = req_valid && req_ready;
  assign req_ready = ready && rst_n;

  // The entry at the write pointer is free whenever req_ready is high, so it
  // takes req_data in every such cycle; only an accepted beat moves the
  // pointer and the count. The gates' enables then come from registers
  // alone: enabled by req_valid, they missed setup at SS by 42 to 71 ps in
  // the top's first layouts, since a gate is clocked ahead of its registers.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [511:0] data;
    logic [3:0]   mask;

    fqu_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_ready && entry_write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data <= req_data;
      mask <= req_lane_mask;
    end

    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
  end

  assign entry_count_next = entry_count + 2'(accept) - 2'(written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write_pointer <= 1'b0;
      entry_read_pointer <= 1'b0;
      entry_count <= '0;
      ready <= 1'b1;
    end else begin
      if (accept) begin
        entry_write_pointer <= !entry_write_pointer;
      end
      if (written) begin
        entry_read_pointer <= !entry_read_pointer;
      end
      entry_count <= entry_count_next;
      ready <= entry_count_next != 2'd2;
    end
  end

  // DESCRIPTOR LOOKUP
  // The table is read in the cycle after beat 0 is taken, not when the beat is
  // written, so a wave stalled in the skid register still gets the descriptor
  // of the cycle it arrived in.
  logic [2:0]  accept_beat;
  logic        lookup_now;
  logic [3:0]  accept_tex;
  logic [1:0]  accept_gran;
  logic [29:0] pending_desc;
  logic        pending_valid;
  logic [1:0]  pending_gran;
  logic        tex_clock;
  logic        pending_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_beat <= '0;
      lookup_now <= 1'b0;
    end else begin
      if (accept) begin
        accept_beat <= accept_beat + 3'd1;
      end
      lookup_now <= accept && accept_beat == 3'd0;
    end
  end

  fqu_clock_gate u_tex_gate (
    .clk         (clk),
    .enable      (accept && accept_beat == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (tex_clock)
  );

  always_ff @(posedge tex_clock) begin
    accept_tex <= req_tex;
    accept_gran <= req_gran;
  end

  assign lookup_index = accept_tex;

  fqu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (lookup_now),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_desc <= lookup_desc;
    pending_valid <= lookup_valid;
    pending_gran <= accept_gran;
  end

  // WAVE BUFFER WRITE
  logic [2:0] write_beat;
  logic [3:0] write_wave;
  logic [4:0] buffer_waves;         // waves holding wave buffer slots

  assign write_request = entry_count != 2'd0 && !(write_beat == 3'd0 && buffer_waves[4]);
  assign write_bank = write_wave[0];
  assign write_address = {write_wave[3:1], write_beat};
  assign write_data = entry_data[entry_read_pointer];
  assign written = write_request && write_grant;
  assign wave_written = written && write_beat == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= '0;
      write_wave <= '0;
      buffer_waves <= '0;
    end else begin
      if (written) begin
        write_beat <= write_beat + 3'd1;
      end
      if (wave_written) begin
        write_wave <= write_wave + 4'd1;
      end
      buffer_waves <= buffer_waves + 5'(written && write_beat == 3'd0) - 5'(wave_read);
    end
  end

  // CURRENT WAVE
  logic [29:0] current_desc;
  logic        current_valid;
  logic [1:0]  current_gran;
  logic [27:0] mask_history;        // lane masks of beats 0 to 6
  logic        current_clock;
  logic        history_clock;

  fqu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (written && write_beat == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  // Beat 0 can be written in the cycle of its lookup, before the pending
  // register holds the result.
  always_ff @(posedge current_clock) begin
    if (lookup_now) begin
      current_desc <= lookup_desc;
      current_valid <= lookup_valid;
      current_gran <= accept_gran;
    end else begin
      current_desc <= pending_desc;
      current_valid <= pending_valid;
      current_gran <= pending_gran;
    end
  end

  fqu_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (written),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    mask_history <= {entry_mask[entry_read_pointer], mask_history[27:4]};
  end

  // WAVE INFORMATION FIFO
  // The FIFO never holds more waves than the wave buffer, so the buffer's
  // wave count is its only full check.
  logic [29:0] info_desc [16];
  logic        info_valid [16];
  logic [1:0]  info_gran [16];
  logic [31:0] info_mask [16];
  logic [3:0]  info_write_pointer;
  logic [3:0]  info_read_pointer;
  logic [15:0] info_clock;

  for (genvar i = 0; i < 16; i++) begin : g_info
    logic [29:0] desc;
    logic        valid;
    logic [1:0]  gran;
    logic [31:0] mask;

    fqu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wave_written && info_write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (info_clock[i])
    );

    always_ff @(posedge info_clock[i]) begin
      desc <= current_desc;
      valid <= current_valid;
      gran <= current_gran;
      mask <= {entry_mask[entry_read_pointer], mask_history};
    end

    assign info_desc[i] = desc;
    assign info_valid[i] = valid;
    assign info_gran[i] = gran;
    assign info_mask[i] = mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write_pointer <= '0;
      info_read_pointer <= '0;
    end else begin
      if (wave_written) begin
        info_write_pointer <= info_write_pointer + 4'd1;
      end
      if (wave_pop) begin
        info_read_pointer <= info_read_pointer + 4'd1;
      end
    end
  end

  assign wave_desc = info_desc[info_read_pointer];
  assign wave_desc_valid = info_valid[info_read_pointer];
  assign wave_gran = info_gran[info_read_pointer];
  assign wave_mask = info_mask[info_read_pointer];

endmodule
