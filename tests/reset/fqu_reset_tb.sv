`timescale 1ps/1ps

module fqu_reset_tb;

  localparam int CORE_HALF_LOW = 471;
  localparam int CORE_HALF_HIGH = 472;
  localparam int APB_HALF = 2500;
  localparam int DRIVE_DELAY = 100;

  // Edge counts from the reset pins, as the interface states them.
  localparam int CORE_ENTRY_EDGES = 5;
  localparam int CORE_EXIT_EDGES = 22;
  localparam int APB_ENTRY_EDGES = 3;
  localparam int APB_EXIT_EDGES = 20;

  localparam int SIGNALS = 20;
  localparam int PHASES = 4;
  localparam int BEAT_TIMEOUT = 64;  // core cycles for a beat to be taken
  localparam int WAVE_TIMEOUT = 200;  // core cycles from the last beat to the last record
  localparam int APB_TIMEOUT = 40;  // APB cycles for an access to complete

  localparam logic [7:0] STATUS_ADDRESS = 8'h40;
  localparam logic [31:0] DESCRIPTOR = {4'd7, 14'd64, 14'd64};

  // DESIGN PORTS
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [511:0] req_data;
  logic [3:0]   req_lane_mask;
  logic [3:0]   req_tex;
  logic [1:0]   req_gran;
  logic         resp_valid;
  logic         resp_ready;
  logic [127:0] resp_data;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fqu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_lane_mask (req_lane_mask),
    .req_tex       (req_tex),
    .req_gran      (req_gran),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Core outputs in bits 0 to 17, APB outputs in bits 18 and 19.
  wire [SIGNALS-1:0] controls = {
    apb_pslverr, apb_pready,
    dut.u_tile_7.ret_valid, dut.u_tile_6.ret_valid, dut.u_tile_5.ret_valid, dut.u_tile_4.ret_valid,
    dut.u_tile_3.ret_valid, dut.u_tile_2.ret_valid, dut.u_tile_1.ret_valid, dut.u_tile_0.ret_valid,
    dut.u_tile_7.feed_credit, dut.u_tile_6.feed_credit, dut.u_tile_5.feed_credit, dut.u_tile_4.feed_credit,
    dut.u_tile_3.feed_credit, dut.u_tile_2.feed_credit, dut.u_tile_1.feed_credit, dut.u_tile_0.feed_credit,
    resp_valid, req_ready};

  function automatic string signal_name(input int index);
    if (index == 0) return "req_ready";
    if (index == 1) return "resp_valid";
    if (index < 10) return $sformatf("u_tile_%0d.feed_credit", index - 2);
    if (index < 18) return $sformatf("u_tile_%0d.ret_valid", index - 10);
    if (index == 18) return "apb_pready";
    return "apb_pslverr";
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "power-up";
      1: return "traffic";
      2: return "core reset";
      default: return "APB reset";
    endcase
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #CORE_HALF_LOW clk = 1'b1;
      #CORE_HALF_HIGH clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    forever #APB_HALF apb_clk = ~apb_clk;
  end

  // RESET TRACKING
  // Each domain counts its edges from the last fall and rise of its pin.
  // Its outputs must be known from the end of its first reset onwards, and
  // the port handshakes must be low while the logic behind them is in reset.
  int  core_edges_since_fall;
  int  core_edges_since_rise;
  int  apb_edges_since_fall;
  int  apb_edges_since_rise;
  bit  core_started;
  bit  apb_started;
  bit  core_in_reset;
  bit  apb_in_reset;
  int  phase;

  always @(negedge rst_n) core_edges_since_fall = 0;
  always @(posedge rst_n) core_edges_since_rise = 0;
  always @(negedge apb_rst_n) apb_edges_since_fall = 0;
  always @(posedge apb_rst_n) apb_edges_since_rise = 0;

  always @(posedge clk) begin
    core_edges_since_fall++;
    core_edges_since_rise++;
    if (rst_n === 1'b1 && core_edges_since_rise > CORE_EXIT_EDGES)
      core_started = 1'b1;
    core_in_reset = core_edges_since_fall >= CORE_ENTRY_EDGES
                    && (rst_n === 1'b0 || core_edges_since_rise < CORE_EXIT_EDGES - 2);
  end

  always @(posedge apb_clk) begin
    apb_edges_since_fall++;
    apb_edges_since_rise++;
    if (apb_rst_n === 1'b1 && apb_edges_since_rise > APB_EXIT_EDGES)
      apb_started = 1'b1;
    apb_in_reset = apb_edges_since_fall >= APB_ENTRY_EDGES
                   && (apb_rst_n === 1'b0 || apb_edges_since_rise < APB_EXIT_EDGES - 2);
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, half a
  // cycle after the registers behind them have settled.
  int  samples [PHASES][SIGNALS];
  int  reset_samples [PHASES][SIGNALS];
  time first_unknown [PHASES][SIGNALS];
  time first_active_in_reset [PHASES][SIGNALS];

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < SIGNALS; i++) begin
        first_unknown[p][i] = 0;
        first_active_in_reset[p][i] = 0;
      end
    end
  end

  task automatic sample(input int low, input int high, input bit started, input bit in_reset);
    for (int i = low; i <= high; i++) begin
      if (started) begin
        samples[phase][i]++;
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1 && first_unknown[phase][i] == 0)
          first_unknown[phase][i] = $time;
      end
      if (in_reset && (i <= 1 || i >= 18)) begin
        reset_samples[phase][i]++;
        if (controls[i] !== 1'b0 && first_active_in_reset[phase][i] == 0)
          first_active_in_reset[phase][i] = $time;
      end
    end
  endtask

  always @(negedge clk) sample(0, 17, core_started, core_in_reset);
  always @(negedge apb_clk) sample(18, 19, apb_started, apb_in_reset);

  int passed;
  int failed;

  task automatic verdict(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // RESPONSES
  int records;
  int waves_returned;

  initial begin
    records = 0;
    waves_returned = 0;
  end

  always @(posedge clk) begin
    if (resp_valid === 1'b1 && resp_ready === 1'b1) begin
      records++;
      if (resp_data[127] === 1'b1)
        waves_returned++;
    end
  end

  // STIMULUS
  function automatic logic [127:0] lane(input int index);
    logic [31:0] u;
    logic [31:0] v;
    u = 32'h3f000000 + 32'(index) * 32'h00020000;
    v = 32'h3e800000 + 32'(index) * 32'h00010000;
    return {16'h2400, 16'h0000, 16'h0000, 16'h2400, v, u};
  endfunction

  task automatic idle_request();
    req_valid = 1'b0;
    req_data = 'x;
    req_lane_mask = 'x;
    req_tex = 'x;
    req_gran = 'x;
  endtask

  // Sends beats first to last of a wave and reports whether every one was taken.
  task automatic send_beats(input int first, input int last, output bit taken);
    int waited;
    taken = 1'b1;
    for (int k = first; k <= last && taken; k++) begin
      @(posedge clk);
      #DRIVE_DELAY;
      req_valid = 1'b1;
      req_data = {lane(4 * k + 3), lane(4 * k + 2), lane(4 * k + 1), lane(4 * k)};
      req_lane_mask = 4'hf;
      req_tex = 4'd0;
      req_gran = 2'd1;
      waited = 0;
      @(posedge clk);
      while (req_ready !== 1'b1 && waited < BEAT_TIMEOUT) begin
        waited++;
        @(posedge clk);
      end
      taken = (req_ready === 1'b1);
      #DRIVE_DELAY;
      idle_request();
    end
  endtask

  int wave_cycles;

  function automatic string wave_note();
    if (wave_cycles < WAVE_TIMEOUT)
      return $sformatf(", %0d cycles after its last beat", wave_cycles);
    return "";
  endfunction

  task automatic wait_for_waves(input int count, output bit returned);
    wave_cycles = 0;
    while (waves_returned < count && wave_cycles < WAVE_TIMEOUT) begin
      @(posedge clk);
      wave_cycles++;
    end
    returned = (waves_returned >= count);
  endtask

  task automatic idle_apb();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output bit completed, output bit error);
    int waited;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_penable = 1'b1;
    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(posedge apb_clk);
    end
    completed = (apb_pready === 1'b1);
    error = (apb_pslverr === 1'b1);
    #DRIVE_DELAY;
    idle_apb();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // SEQUENCE
  bit done;
  bit error;
  bit taken;
  bit returned;
  int expected_waves;

  initial begin
    passed = 0;
    failed = 0;
    phase = 0;
    scan_en = 1'b0;
    scan_in = 'x;
    resp_ready = 1'b1;
    idle_request();
    idle_apb();

    // Both pins low for their minimum widths, from a design that is X throughout.
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      #(2 * (CORE_HALF_LOW + CORE_HALF_HIGH) + 50) rst_n = 1'b1;
      #(4 * APB_HALF + 50) apb_rst_n = 1'b1;
    join
    wait (core_started && apb_started);
    wait_apb(4);

    // POWER-UP
    apb_access(1'b1, 8'h00, DESCRIPTOR, done, error);
    verdict(done && !error, "power-up: descriptor write completes", $sformatf("completed %0d, error %0d", done, error));
    wait_core(20);

    // TRAFFIC
    phase = 1;
    send_beats(0, 7, taken);
    wait_for_waves(1, returned);
    verdict(taken && returned, $sformatf("%s%s", "traffic: a wave is taken and returns its last record", wave_note()),
            $sformatf("beats taken %0d, waves returned %0d, records %0d", taken, waves_returned, records));
    wait_core(20);

    // CORE RESET ALONE
    // The pin falls after three beats of a wave, and the sampler restarts
    // from beat 0. An APB status read runs while the core is in reset.
    phase = 2;
    send_beats(0, 2, taken);
    @(posedge clk);
    #(DRIVE_DELAY + 200);
    rst_n = 1'b0;
    #(2 * (CORE_HALF_LOW + CORE_HALF_HIGH) + 50);
    rst_n = 1'b1;
    apb_access(1'b0, STATUS_ADDRESS, 'x, done, error);
    verdict(done && !error, "core reset: APB status read completes during the core reset",
            $sformatf("completed %0d, error %0d", done, error));
    wait (core_edges_since_rise > CORE_EXIT_EDGES);
    wait_apb(4);
    apb_access(1'b1, 8'h00, DESCRIPTOR, done, error);
    expected_waves = waves_returned + 1;
    send_beats(0, 7, taken);
    wait_for_waves(expected_waves, returned);
    verdict(taken && returned, $sformatf("%s%s", "core reset: a wave after the reset returns its last record", wave_note()),
            $sformatf("beats taken %0d, waves returned %0d, records %0d", taken, waves_returned, records));
    wait_core(20);

    // APB RESET ALONE
    // The pin falls in the access phase of a descriptor write, and the bus
    // master, reset by the same pin, drops the access at its next edge. A
    // wave runs on the core meanwhile.
    phase = 3;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = 8'h04;
    apb_pwdata = DESCRIPTOR;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_penable = 1'b1;
    #(APB_HALF);
    apb_rst_n = 1'b0;
    fork
      begin
        @(posedge apb_clk);
        #DRIVE_DELAY;
        idle_apb();
      end
      #(4 * APB_HALF + 50) apb_rst_n = 1'b1;
      begin
        expected_waves = waves_returned + 1;
        send_beats(0, 7, taken);
        wait_for_waves(expected_waves, returned);
      end
    join
    verdict(taken && returned, $sformatf("%s%s", "APB reset: a wave during the APB reset returns its last record", wave_note()),
            $sformatf("beats taken %0d, waves returned %0d", taken, waves_returned));
    wait (apb_edges_since_rise > APB_EXIT_EDGES);
    apb_access(1'b0, STATUS_ADDRESS, 'x, done, error);
    verdict(done && !error, "APB reset: the first access after the APB reset completes",
            $sformatf("completed %0d, error %0d", done, error));
    wait_core(40);

    // VERDICTS
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (samples[p][i] > 0)
          verdict(first_unknown[p][i] == 0, $sformatf("%s: %s known in %0d samples", phase_name(p), signal_name(i), samples[p][i]),
                  $sformatf("unknown at %0t ps", first_unknown[p][i]));
        if (reset_samples[p][i] > 0)
          verdict(first_active_in_reset[p][i] == 0, $sformatf("%s: %s low in reset in %0d samples", phase_name(p), signal_name(i), reset_samples[p][i]),
                  $sformatf("not low at %0t ps", first_active_in_reset[p][i]));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
