module fqu_setup_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_LANES = 8192;
  localparam int VECTOR_BITS = 400;
  localparam int DUE_SLOTS = 64;

  // VECTOR FIELDS
  localparam int LANE_AT = 0;
  localparam int DESC_AT = 128;
  localparam int GRAN_AT = 158;
  localparam int ACTIVE_AT = 160;
  localparam int P_AT = 164;
  localparam int LEVEL_AT = 169;
  localparam int WIDTH_AT = 173;
  localparam int HEIGHT_AT = 187;
  localparam int CU_AT = 201;
  localparam int CV_AT = 231;
  localparam int HU_AT = 261;
  localparam int HV_AT = 284;
  localparam int ANCHOR_U_AT = 307;
  localparam int ANCHOR_V_AT = 320;

  // CLOCK
  logic clk = 1'b0;

  initial begin
    forever begin
      #471;
      clk = 1'b1;
      #472;
      clk = 1'b0;
    end
  end

  // DESIGN
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic [127:0]       in_lane = '0;
  logic [4:0]         in_index = '0;
  logic               in_active = 1'b0;
  logic [29:0]        in_desc = '0;
  logic [1:0]         in_gran = '0;
  logic               out_valid;
  logic [4:0]         out_index;
  logic               out_active;
  logic               out_single;
  logic [3:0]         out_level;
  logic signed [12:0] out_anchor_u;
  logic signed [12:0] out_anchor_v;
  logic [13:0]        out_level_width;
  logic [13:0]        out_level_height;
  logic [1:0]         out_gran;
  logic signed [29:0] out_start_u0;
  logic signed [29:0] out_start_v0;
  logic [3:0]         out_count0;
  logic signed [29:0] out_start_u1;
  logic signed [29:0] out_start_v1;
  logic [3:0]         out_count1;
  logic signed [23:0] out_step_u;
  logic signed [23:0] out_step_v;

  fqu_setup u_setup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_lane          (in_lane),
    .in_index         (in_index),
    .in_active        (in_active),
    .in_desc          (in_desc),
    .in_gran          (in_gran),
    .out_valid        (out_valid),
    .out_index        (out_index),
    .out_active       (out_active),
    .out_single       (out_single),
    .out_level        (out_level),
    .out_anchor_u     (out_anchor_u),
    .out_anchor_v     (out_anchor_v),
    .out_level_width  (out_level_width),
    .out_level_height (out_level_height),
    .out_gran         (out_gran),
    .out_start_u0     (out_start_u0),
    .out_start_v0     (out_start_v0),
    .out_count0       (out_count0),
    .out_start_u1     (out_start_u1),
    .out_start_v1     (out_start_v1),
    .out_count1       (out_count1),
    .out_step_u       (out_step_u),
    .out_step_v       (out_step_v)
  );

  // VECTORS
  logic [VECTOR_BITS-1:0] vectors [MAX_LANES];
  int lanes = 0;

  task automatic load_vectors(string path);
    int    file;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lanes++;
      end
    end
    $fclose(file);
    if (lanes == 0 || lanes > MAX_LANES) begin
      $display("%s holds %0d lanes", path, lanes);
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh(path, vectors, 0, lanes - 1);
  endtask

  // EXPECTED OUTPUTS
  // due[c % DUE_SLOTS] holds the vector whose result is expected in cycle c.
  int cycle = 0;
  int due [DUE_SLOTS];
  int passed = 0;
  int failed = 0;
  int latency;

  function automatic logic lane_active(int n);
    lane_active = vectors[n][ACTIVE_AT];
  endfunction

  function automatic int field_p(int n);
    field_p = int'(vectors[n][P_AT +: 5]);
  endfunction

  function automatic int centre(int n, int at);
    logic signed [29:0] value;
    value = vectors[n][at +: 30];
    centre = int'(value);
  endfunction

  function automatic int half(int n, int at);
    logic signed [22:0] value;
    value = vectors[n][at +: 23];
    half = int'(value);
  endfunction

  function automatic int start(int n, int centre_at, int half_at, int probe);
    int p;
    p = field_p(n);
    start = centre(n, centre_at) + (2 * probe + 1 - p) * half(n, half_at);
  endfunction

  int lane_errors;

  task automatic compare(int n, string name, longint got, longint expected, int bits);
    longint mask;
    mask = (longint'(1) << bits) - 1;
    if ((got & mask) != (expected & mask)) begin
      $display("cycle %0d lane %0d %s: got %0h, expected %0h", cycle, n, name, got & mask,
               expected & mask);
      lane_errors++;
    end
  endtask

  task automatic check_lane(int n);
    int p;
    int half_probes;

    p = field_p(n);
    half_probes = (p + 1) / 2;
    lane_errors = 0;
    compare(n, "index", longint'(out_index), longint'(n) % 32, 5);
    compare(n, "active", longint'(out_active), longint'(lane_active(n)), 1);
    if (lane_active(n)) begin
      compare(n, "single", longint'(out_single), longint'(p == 1), 1);
      compare(n, "count0", longint'(out_count0), longint'(half_probes), 4);
      compare(n, "count1", longint'(out_count1), longint'(p) / 2, 4);
      compare(n, "level", longint'(out_level), longint'(vectors[n][LEVEL_AT +: 4]), 4);
      compare(n, "level_width", longint'(out_level_width), longint'(vectors[n][WIDTH_AT +: 14]), 14);
      compare(n, "level_height", longint'(out_level_height), longint'(vectors[n][HEIGHT_AT +: 14]),
              14);
      compare(n, "gran", longint'(out_gran), longint'(vectors[n][GRAN_AT +: 2]), 2);
      compare(n, "anchor_u", longint'(out_anchor_u), longint'(vectors[n][ANCHOR_U_AT +: 13]), 13);
      compare(n, "anchor_v", longint'(out_anchor_v), longint'(vectors[n][ANCHOR_V_AT +: 13]), 13);
      compare(n, "start_u0", longint'(out_start_u0), longint'(start(n, CU_AT, HU_AT, 0)), 30);
      compare(n, "start_v0", longint'(out_start_v0), longint'(start(n, CV_AT, HV_AT, 0)), 30);
      compare(n, "start_u1", longint'(out_start_u1), longint'(start(n, CU_AT, HU_AT, half_probes)),
              30);
      compare(n, "start_v1", longint'(out_start_v1), longint'(start(n, CV_AT, HV_AT, half_probes)),
              30);
      compare(n, "step_u", longint'(out_step_u), longint'(2 * half(n, HU_AT)), 24);
      compare(n, "step_v", longint'(out_step_v), longint'(2 * half(n, HV_AT)), 24);
    end else begin
      compare(n, "single", longint'(out_single), 1, 1);
      compare(n, "count0", longint'(out_count0), 0, 4);
    end
    if (lane_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // Outputs are checked at the falling edge, before the next lane is driven.
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (due[cycle % DUE_SLOTS] >= 0) begin
        if (!out_valid) begin
          $display("cycle %0d lane %0d: out_valid low", cycle, due[cycle % DUE_SLOTS]);
          failed++;
        end else begin
          check_lane(due[cycle % DUE_SLOTS]);
        end
      end else if (out_valid) begin
        $display("cycle %0d: out_valid without a lane", cycle);
        failed++;
      end
    end
    due[cycle % DUE_SLOTS] = -1;
  end

  // STIMULUS
  task automatic idle();
    in_valid = 1'b0;
    in_lane = {$urandom, $urandom, $urandom, $urandom};
    in_index = 5'($urandom);
    in_active = 1'($urandom);
    in_desc = 30'($urandom);
    in_gran = 2'($urandom);
  endtask

  task automatic drive(int n);
    in_valid = 1'b1;
    in_lane = vectors[n][LANE_AT +: 128];
    in_index = 5'(n % 32);
    in_active = lane_active(n);
    in_desc = vectors[n][DESC_AT +: 30];
    in_gran = vectors[n][GRAN_AT +: 2];
    due[(cycle + latency) % DUE_SLOTS] = n;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/setup.vec.hex";
    end
    load_vectors(path);
    latency = u_setup.LATENCY;
    for (int k = 0; k < DUE_SLOTS; k++) begin
      due[k] = -1;
    end

    // reset
    idle();
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // one lane every cycle
    for (int n = 0; n < lanes; n++) begin
      drive(n);
      next_cycle();
    end
    idle();
    repeat (latency + 2) next_cycle();

    // random gaps between lanes
    for (int n = 0; n < lanes; n++) begin
      while ($urandom_range(3) == 0) begin
        idle();
        next_cycle();
      end
      drive(n);
      next_cycle();
    end
    idle();
    repeat (latency + 2) next_cycle();

    // A reset drops every lane in flight, and the first lane after it passes.
    for (int n = 0; n < latency; n++) begin
      drive(n);
      next_cycle();
    end
    idle();
    rst_n = 1'b0;
    for (int k = 0; k < DUE_SLOTS; k++) begin
      due[k] = -1;
    end
    repeat (2) next_cycle();
    rst_n = 1'b1;
    for (int n = 0; n < latency; n++) begin
      drive(n);
      next_cycle();
    end
    idle();
    repeat (latency + 2) next_cycle();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
