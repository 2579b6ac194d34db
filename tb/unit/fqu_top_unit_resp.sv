module fqu_top_unit_resp;

  localparam int STREAM_RECORDS = 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         chosen_valid;
  logic [127:0] chosen_data;
  logic         record_valid;
  logic [127:0] record_data;
  logic         record_ready;
  logic         resp_valid;
  logic         resp_ready;
  logic [127:0] resp_data;

  fqu_resp_buffer u_resp_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .record_chosen (chosen_valid),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_ready  (record_ready),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data)
  );

  always #5 clk = !clk;

  // RECORD SOURCE
  // Like the merge, the source decides on record_ready and the record
  // arrives two cycles later.
  logic         source_on = 1'b0;
  logic         source_random = 1'b0;
  int           sent = 0;
  logic [127:0] expected [$];

  function automatic logic [127:0] make_record(int number);
    return {$urandom, $urandom, $urandom, 32'(number)};
  endfunction

  always @(posedge clk) begin
    logic [127:0] data;
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (source_on && record_ready && (!source_random || $urandom_range(0, 3) != 0)) begin
        data = make_record(sent);
        sent++;
        expected.push_back(data);
        chosen_valid <= 1'b1;
        chosen_data <= data;
      end else begin
        chosen_valid <= 1'b0;
        chosen_data <= 'x;
      end
      record_valid <= chosen_valid;
      record_data <= chosen_data;
    end
  end

  // RESPONSE SINK
  int           ready_mode = 0;       // 0 high, 1 random, 2 low
  int           received = 0;
  int           errors = 0;
  int           cycle = 0;
  int           first_pop = -1;
  int           last_pop = -1;
  int           pops_in_window = 0;
  int           most_held = 0;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;

  task automatic error(string text);
    if (errors < 20) begin
      $display("ERROR %s", text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && resp_valid) begin
      error("resp_valid high in reset");
    end
    if (rst_n && held_valid && (!resp_valid || resp_data !== held_data)) begin
      error($sformatf("offered record %h dropped or changed before it was taken", held_data));
    end
    if (resp_valid && resp_ready) begin
      if (expected.size() == 0) begin
        error($sformatf("unexpected record %h", resp_data));
      end else begin
        if (resp_data !== expected[0]) begin
          error($sformatf("record %0d is %h, expected %h", received, resp_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      if (first_pop < 0) begin
        first_pop = cycle;
      end
      last_pop = cycle;
      received++;
    end
    held_valid = resp_valid && !resp_ready;
    held_data = resp_data;
    if (expected.size() > most_held) begin
      most_held = expected.size();
    end
    case (ready_mode)
      0:       resp_ready <= 1'b1;
      1:       resp_ready <= 1'($urandom);
      default: resp_ready <= 1'b0;
    endcase
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // one record per cycle with resp_ready high
    source_on = 1'b1;
    wait (sent == STREAM_RECORDS);
    source_on = 1'b0;
    wait (expected.size() == 0);
    repeat (2) @(posedge clk);
    $display("FIGURE resp_stream_cycles %0d for %0d records", last_pop - first_pop + 1, received);
    if (last_pop - first_pop + 1 != STREAM_RECORDS || received != STREAM_RECORDS) begin
      error($sformatf("%0d records took %0d cycles", received, last_pop - first_pop + 1));
    end

    // resp_ready toggling with a bursty source
    ready_mode = 1;
    source_random = 1'b1;
    source_on = 1'b1;
    repeat (5000) @(posedge clk);

    // fill the buffer completely, then drain it
    ready_mode = 2;
    source_random = 1'b0;
    repeat (300) @(posedge clk);
    @(negedge clk);
    if (record_ready) begin
      error("record_ready high with the buffer full");
    end
    $display("FIGURE resp_capacity %0d records (%0d in the macros, %0d in the egress)", expected.size(), u_resp_buffer.count, u_resp_buffer.egress_count);
    if (expected.size() != 132) begin
      error($sformatf("buffer held %0d records, expected 128 plus the egress", expected.size()));
    end
    ready_mode = 0;
    repeat (400) @(posedge clk);
    ready_mode = 1;
    repeat (2000) @(posedge clk);

    // core reset in mid traffic, then a record right after
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expected.delete();
    rst_n = 1'b1;
    ready_mode = 0;
    repeat (2000) @(posedge clk);
    source_on = 1'b0;
    repeat (300) @(posedge clk);
    if (expected.size() != 0) begin
      error($sformatf("%0d records never left", expected.size()));
    end

    $display("resp: %0d records sent, %0d received, %0d cycles, %0d errors", sent, received, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL fqu_top_unit_resp");
    end
    $display("PASS fqu_top_unit_resp");
    $finish;
  end

endmodule
