// Unit testbench of the tile partition, driven from the setup vectors.
module fqu_tile_tb #(
  parameter int ENTRIES = 16
);

  localparam int MAX_LANES = 4096;
  localparam int TIMEOUT = 20000;

  logic         clk;
  logic         rst_n;
  logic         feed_valid;
  logic [127:0] feed_lane;
  logic [4:0]   feed_index;
  logic         feed_active;
  logic [29:0]  feed_desc;
  logic [1:0]   feed_gran;
  logic         feed_credit;
  logic         ret_valid;
  logic         ret_ready;
  logic [4:0]   ret_index;
  logic [95:0]  ret_data;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  fqu_tile #(
    .ENTRIES (ENTRIES)
  ) u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .feed_valid  (feed_valid),
    .feed_lane   (feed_lane),
    .feed_index  (feed_index),
    .feed_active (feed_active),
    .feed_desc   (feed_desc),
    .feed_gran   (feed_gran),
    .feed_credit (feed_credit),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_index   (ret_index),
    .ret_data    (ret_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [399:0] vectors [MAX_LANES];
  int           vector_count;
  int           short_lanes[$];                             // p at most 4
  int           four_lanes[$];                              // p of 4
  int           long_lanes[$];                              // p of 16

  function automatic int probe_count(int number);
    return int'(vectors[number][168:164]);
  endfunction

  function automatic logic [95:0] expected_data(int number);
    logic [399:0] line;
    line = vectors[number];
    if (!line[160]) begin
      return 96'd0;
    end
    return {1'b1, line[397], line[172:169], line[332:320], line[319:307], line[396:333]};
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FEEDER MODEL
  // Holds the tile's credits and sends a lane at most every send_gap cycles.
  // A credit is counted one cycle after it leaves the tile, and a lane
  // reaches the tile two cycles after its credit is counted, as in the top.
  logic credit_seen;
  int send_list[$];
  int send_gap;
  int credits;
  int since_send;
  int expected[$];
  logic feeder_reset;

  always @(posedge clk) begin
    int number;
    int credits_next;
    credit_seen <= feed_credit;
    credits_next = credits + int'(credit_seen);
    feed_valid <= 1'b0;
    since_send <= since_send + 1;
    if (feeder_reset) begin
      credit_seen <= 1'b0;
      credits_next = 0;
      send_list.delete();
    end else if (credits > 0 && send_list.size() != 0 && since_send + 1 >= send_gap) begin
      number = send_list.pop_front();
      feed_valid <= 1'b1;
      feed_lane <= vectors[number][127:0];
      feed_index <= 5'(number);
      feed_active <= vectors[number][160];
      feed_desc <= vectors[number][157:128];
      feed_gran <= vectors[number][159:158];
      expected.push_back(number);
      credits_next = credits_next - 1;
      since_send <= 0;
    end
    credits <= credits_next;
  end

  // RESULT CHECK
  int passed = 0;
  int failed = 0;
  int returned = 0;
  int return_cycles[$];
  int ready_mode;                                           // 0 always ready, else ready one cycle in ready_mode

  always @(posedge clk) begin
    int number;
    ret_ready <= (ready_mode == 0) || ($urandom_range(ready_mode - 1) == 0);
    if (ret_valid && ret_ready) begin
      returned++;
      return_cycles.push_back(cycle);
      if (expected.size() == 0) begin
        failed++;
        $display("FAIL cycle %0d: result for index %0d with none expected", cycle, ret_index);
      end else begin
        number = expected.pop_front();
        if (ret_index == 5'(number) && ret_data == expected_data(number)) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("FAIL vector %0d (p %0d): index %0d data %h, expected index %0d data %h",
                     number, probe_count(number), ret_index, ret_data, 5'(number), expected_data(number));
          end
        end
      end
    end
  end

  // CHECK COUNTERS
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic wait_drained();
    int start;
    start = cycle;
    while ((send_list.size() != 0 || expected.size() != 0) && cycle - start < TIMEOUT) begin
      @(posedge clk);
    end
    check(expected.size() == 0 && send_list.size() == 0, $sformatf("drain: %0d lanes unsent, %0d outstanding", send_list.size(), expected.size()));
  endtask

  task automatic reset_tile(input int cycles);
    #0.1;
    rst_n = 1'b0;
    feeder_reset = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
    end
    #0.1;
    check(ret_valid == 1'b0 && feed_credit == 1'b0, "return and credit outputs low in reset");
    expected.delete();
    return_cycles.delete();
    rst_n = 1'b1;
    feeder_reset = 1'b0;
  endtask

  // Cycles per lane over the returns after the first warm-up ones.
  function automatic real lane_cycles(int warm_up);
    int last;
    last = return_cycles.size() - 1;
    return real'(return_cycles[last] - return_cycles[warm_up]) / real'(last - warm_up);
  endfunction

  // SEQUENCE
  initial begin
    string path;
    int credit_pulses;
    int first_pulse;
    int last_pulse;
    real figure;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/setup.vec.hex";
    end
    for (int i = 0; i < MAX_LANES; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_LANES && vectors[vector_count][157:154] != 4'd0) begin
      vector_count++;
    end
    for (int i = 0; i < vector_count; i++) begin
      if (probe_count(i) <= 4) begin
        short_lanes.push_back(i);
      end
      if (probe_count(i) == 4 && vectors[i][160]) begin
        four_lanes.push_back(i);
      end
      if (probe_count(i) == 16 && vectors[i][160]) begin
        long_lanes.push_back(i);
      end
    end
    $display("ENTRIES %0d, vectors: %0d lanes, %0d with p <= 4, %0d active with p = 4, %0d active with p = 16",
             ENTRIES, vector_count, short_lanes.size(), four_lanes.size(), long_lanes.size());

    check(vector_count > 100 && short_lanes.size() > 100 && four_lanes.size() > 20 && long_lanes.size() > 20, "enough vectors");
    scan_en = 1'b0;
    scan_in = 4'd0;
    send_gap = 1;
    ready_mode = 0;

    // credits after reset
    reset_tile(4);
    credit_pulses = 0;
    first_pulse = -1;
    last_pulse = -1;
    repeat (12) begin
      @(posedge clk);
      if (feed_credit) begin
        credit_pulses++;
        if (first_pulse < 0) begin
          first_pulse = cycle;
        end
        last_pulse = cycle;
      end
    end
    check(credit_pulses == 4 && last_pulse - first_pulse == 3, $sformatf("four credits in four cycles after reset, saw %0d", credit_pulses));
    check(scan_out == 4'd0, "scan outputs tied low");

    // every vector under backpressure
    ready_mode = 3;
    for (int i = 0; i < vector_count; i++) begin
      send_list.push_back(i);
    end
    wait_drained();
    $display("backpressure run done with %0d failures", failed);

    // sustained rate at p <= 4
    ready_mode = 0;
    send_gap = 2;
    return_cycles.delete();
    for (int i = 0; i < 1200; i++) begin
      send_list.push_back(short_lanes[i % short_lanes.size()]);
    end
    wait_drained();
    figure = lane_cycles(50);
    $display("FIGURE lane_cycles_p4 %.3f", figure);
    check(figure <= 2.0, $sformatf("p <= 4 lanes every 2 cycles, measured %.3f", figure));

    // sustained rate at p = 4
    return_cycles.delete();
    for (int i = 0; i < 600; i++) begin
      send_list.push_back(four_lanes[i % four_lanes.size()]);
    end
    wait_drained();
    figure = lane_cycles(50);
    $display("FIGURE lane_cycles_p4_only %.3f", figure);
    check(figure <= 2.0, $sformatf("p = 4 lanes every 2 cycles, measured %.3f", figure));

    // sustained rate at p = 16
    send_gap = 1;
    return_cycles.delete();
    for (int i = 0; i < 200; i++) begin
      send_list.push_back(long_lanes[i % long_lanes.size()]);
    end
    wait_drained();
    figure = lane_cycles(20);
    $display("FIGURE lane_cycles_p16 %.3f", figure);
    check(figure <= 8.0, $sformatf("p = 16 lanes every 8 cycles, measured %.3f", figure));

    // reset in mid-traffic, then a lane at the first credit
    ready_mode = 2;
    for (int i = 0; i < 200; i++) begin
      send_list.push_back(i);
    end
    repeat (150) begin
      @(posedge clk);
    end
    reset_tile(2);
    send_gap = 1;
    ready_mode = 0;
    for (int i = 0; i < vector_count; i += 3) begin
      send_list.push_back(i);
    end
    wait_drained();

    // random gaps and backpressure
    for (int round = 0; round < 4; round++) begin
      send_gap = 1 + round % 3;
      ready_mode = 1 + round;
      for (int i = round; i < vector_count; i += 5) begin
        send_list.push_back(i);
      end
      wait_drained();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
