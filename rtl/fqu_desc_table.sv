// Descriptor table in flip-flops with the core side of the APB handshake.
module fqu_desc_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [4:0]  request_index,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  input  logic [3:0]  lookup_index,
  output logic        lookup_valid,
  output logic [29:0] lookup_desc    // {mip count, height - 1, width - 1}
);

  localparam logic [4:0] VALID_INDEX = 5'd16;

  logic        request_synchronized;
  logic        request_previous;
  logic        request_rise;
  logic        table_write;
  logic [29:0] write_entry;
  logic [29:0] read_entry;
  logic [31:0] read_word;
  logic [29:0] entry [16];
  logic [15:0] entry_valid;

  fqu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synchronized)
  );

  // HANDSHAKE
  // The previous request level resets to 1, so a request that is already
  // high when the core leaves reset is never taken as a new one.
  assign request_rise = request_synchronized & ~request_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_synchronized;
      if (request_rise) begin
        acknowledge <= 1'b1;
      end else if (!request_synchronized) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // TABLE WRITE
  assign table_write = request_rise & request_write & ~request_index[4];

  assign write_entry = {request_data[31:28], request_data[26:14] - 13'd1, request_data[12:0] - 13'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < 16; i++) begin
        entry[i] <= '0;
      end
    end else if (table_write) begin
      entry_valid[request_index[3:0]] <= 1'b1;
      entry[request_index[3:0]] <= write_entry;
    end
  end

  // READ RESPONSE
  assign read_entry = entry[request_index[3:0]];

  always_comb begin
    read_word = '0;
    if (request_index == VALID_INDEX) begin
      read_word = {16'd0, entry_valid};
    end else if (!request_index[4] && entry_valid[request_index[3:0]]) begin
      read_word[31:28] = read_entry[29:26];
      read_word[27:14] = {1'b0, read_entry[25:13]} + 14'd1;
      read_word[13:0] = {1'b0, read_entry[12:0]} + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && request_rise) begin
      response_data <= read_word;
    end
  end

  // LOOKUP
  assign lookup_valid = entry_valid[lookup_index];
  assign lookup_desc = entry[lookup_index];

endmodule
