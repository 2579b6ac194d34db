`timescale 1ns/1ps

module fqu_scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int HALF_PERIOD = 5;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int CHECKED_BITS = 256;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Every input other than the clocks and the scan ports is held inactive.
`ifdef TOP_LEVEL
  logic [31:0] apb_prdata;
  logic [127:0] resp_data;
  logic req_ready;
  logic resp_valid;
  logic apb_pready;
  logic apb_pslverr;

  fqu_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_data      (512'd0),
    .req_lane_mask (4'd0),
    .req_tex       (4'd0),
    .req_gran      (2'd0),
    .resp_valid    (resp_valid),
    .resp_ready    (1'b1),
    .resp_data     (resp_data),
    .apb_clk       (clk),
    .apb_rst_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (8'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic        feed_credit;
  logic        ret_valid;
  logic [4:0]  ret_index;
  logic [95:0] ret_data;

  fqu_tile dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .feed_valid  (1'b0),
    .feed_lane   (128'd0),
    .feed_index  (5'd0),
    .feed_active (1'b0),
    .feed_desc   (30'd0),
    .feed_gran   (2'd0),
    .feed_credit (feed_credit),
    .ret_valid   (ret_valid),
    .ret_ready   (1'b1),
    .ret_index   (ret_index),
    .ret_data    (ret_data),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // PATTERN
  // Alternating bits, a single one walking with the chain number, a single
  // zero, then hashed bits, which fix the chain length uniquely.
  function automatic bit pattern(input int chain, input int cycle);
    logic [31:0] hash;
    if (cycle < 64)
      return cycle[0];
    if (cycle < 128)
      return cycle == 64 + 16 + chain;
    if (cycle < 192)
      return cycle != 128 + 16 + chain;
    hash = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    return hash[17];
  endfunction

  // SHIFT
  // Both scan clocks run at 10 ns from one source. Each falling edge
  // records scan_out and presents the next scan_in bit.
  int cycles;
  bit [CHAINS-1:0] observed [MAX_CYCLES];

  initial begin
    clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL scan bench: give +cycles=N, at most %0d", MAX_CYCLES);
      $finish;
    end
    for (int t = 0; t < cycles; t++) begin
      #HALF_PERIOD;
      clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      observed[t] = scan_out;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern(c, t);
    end
    check();
    $finish;
  end

  // LENGTH AND POLARITY
  // A chain of L flops shows input bit t at the falling edge t + L, inverted
  // when L is odd. The shortest L that explains every later bit is taken,
  // with either polarity, so that a chain of the wrong parity is named.
  function automatic bit explains(input int chain, input int length, input bit inverted);
    for (int t = length; t < cycles; t++)
      if (observed[t][chain] != (pattern(chain, t - length) ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity_name(input bit inverted);
    return inverted ? "inverted" : "upright";
  endfunction

  task automatic check();
    int length;
    bit inverted;
    bit found;
    for (int c = 0; c < CHAINS; c++) begin
      found = 1'b0;
      for (length = 1; length <= cycles - CHECKED_BITS && !found; length++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          if (explains(c, length, polarity[0])) begin
            found = 1'b1;
            inverted = polarity[0];
          end
        end
      end
      length--;
      if (!found)
        $display("FAIL chain %0d: no length up to %0d shifts the pattern through", c, cycles - CHECKED_BITS);
      else if (inverted != length[0])
        $display("FAIL chain %0d: %0d flops, output %s, expected %s", c, length,
                 polarity_name(inverted), polarity_name(length[0]));
      else
        $display("PASS chain %0d: %0d flops, output %s, %0d bits checked", c, length,
                 polarity_name(inverted), cycles - length);
    end
  endtask

endmodule
