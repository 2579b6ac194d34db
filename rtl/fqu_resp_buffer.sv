// Response buffer of 128 records in two register file macros with a four-record egress.
module fqu_resp_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_chosen,     // record one cycle before record_valid
  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic         record_ready,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [127:0] resp_data
);

  // RECORD FIFO
  logic [7:0]   count;                // records held in the macros
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         read_enable;
  logic         read_returning;       // read data arrives this cycle
  logic [127:0] read_data;
  logic [2:0]   egress_count;

  // The merge holds up to two records between its choice and the write, and
  // both are counted.
  assign record_ready = count + 8'(record_chosen) + 8'(record_valid) < 8'd128;

  // Read control sees pops only through the egress count, a flop, so
  // resp_ready reaches the macros one cycle late and four records cover it.
  assign read_enable = count != 8'd0 && egress_count + 3'(read_returning) < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_returning <= 1'b0;
    end else begin
      count <= count + 8'(record_valid) - 8'(read_enable);
      if (record_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_returning <= read_enable;
    end
  end

  fqu_rf_128x64 u_rf_lo (
    .clk           (clk),
    .write_enable  (record_valid),
    .write_address (write_pointer),
    .write_data    (record_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0])
  );

  fqu_rf_128x64 u_rf_hi (
    .clk           (clk),
    .write_enable  (record_valid),
    .write_address (write_pointer),
    .write_data    (record_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64])
  );

  // EGRESS
  logic [127:0] egress_data [4];
  logic [1:0]   egress_write_pointer;
  logic [1:0]   egress_read_pointer;
  logic [2:0]   egress_count_next;
  logic         egress_valid;
  logic         pop;
  logic [3:0]   egress_clock;

  for (genvar e = 0; e < 4; e++) begin : g_egress
    logic [127:0] data;

    fqu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_returning && egress_write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (egress_clock[e])
    );

    always_ff @(posedge egress_clock[e]) begin
      data <= read_data;
    end

    assign egress_data[e] = data;
  end

  assign resp_valid = egress_valid && rst_n;
  assign pop = resp_valid && resp_ready;

  // HEAD REGISTER
  // resp_data leaves from a register that holds the entry under the read
  // pointer, so that no multiplexer lies between the egress and the pins.
  // It loads the entry that the pointer will name after this edge, taking
  // the returning read data where that entry is written at the same edge.
  // It holds otherwise, since the entry under the pointer is then unchanged.
  logic [1:0]   egress_next_pointer;
  logic         head_load;
  logic         head_from_read;
  logic         head_clock;
  logic [127:0] head_data;

  assign egress_next_pointer = egress_read_pointer + 2'd1;
  assign head_load = pop || (read_returning && egress_write_pointer == egress_read_pointer);
  assign head_from_read = !pop || (read_returning && egress_write_pointer == egress_next_pointer);

  fqu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_from_read ? read_data : egress_data[egress_next_pointer];
  end

  assign resp_data = head_data;
  assign egress_count_next = egress_count + 3'(read_returning) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_write_pointer <= '0;
      egress_read_pointer <= '0;
      egress_count <= '0;
      egress_valid <= 1'b0;
    end else begin
      if (read_returning) begin
        egress_write_pointer <= egress_write_pointer + 2'd1;
      end
      if (pop) begin
        egress_read_pointer <= egress_read_pointer + 2'd1;
      end
      egress_count <= egress_count_next;
      egress_valid <= egress_count_next != 3'd0;
    end
  end

endmodule
