// Feeder that reads beats in wave order and sends lanes to the tiles against credits.
module fqu_feeder (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 wave_written,
  output logic                 wave_read,
  input  logic [29:0]          wave_desc,
  input  logic                 wave_desc_valid,
  input  logic [1:0]           wave_gran,
  input  logic [31:0]          wave_mask,
  output logic                 wave_pop,

  output logic                 read_request,
  output logic                 read_bank,
  output logic [5:0]           read_address,
  input  logic [511:0]         read_data,

  output logic [7:0]           feed_valid,
  output logic [3:0][127:0]    column_lane,
  output logic [3:0][4:0]      column_index,
  output logic [3:0]           column_active,
  output logic [3:0][29:0]     column_desc,
  output logic [3:0][1:0]      column_gran,
  input  logic [7:0]           feed_credit
);

  // BEAT READ
  // A wave counts as ready from the cycle after its beat 7 is written, so the
  // feeder reads one bank while ingest writes the other.
  logic [4:0] waves_ready;
  logic [2:0] read_beat;
  logic [3:0] read_wave;
  logic [7:0] credit_available;
  logic       targets_available;

  assign targets_available = read_beat[0] ? &credit_available[7:4] : &credit_available[3:0];
  assign read_request = waves_ready != 5'd0 && targets_available;
  assign read_bank = read_wave[0];
  assign read_address = {read_wave[3:1], read_beat};
  assign wave_read = read_request && read_beat == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waves_ready <= '0;
      read_beat <= '0;
      read_wave <= '0;
    end else begin
      waves_ready <= waves_ready + 5'(wave_written) - 5'(wave_read);
      if (read_request) begin
        read_beat <= read_beat + 3'd1;
      end
      if (wave_read) begin
        read_wave <= read_wave + 4'd1;
      end
    end
  end

  // CREDITS
  logic [7:0][2:0] credits;
  logic [7:0]      credit_taken;

  for (genvar t = 0; t < 8; t++) begin : g_credit
    assign credit_available[t] = credits[t] != 3'd0;
    assign credit_taken[t] = read_request && read_beat[0] == 1'(t / 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= '0;
      end else begin
        credits[t] <= credits[t] + 3'(feed_credit[t]) - 3'(credit_taken[t]);
      end
    end
  end

  // COLUMN BUS LAUNCH
  logic       launch;
  logic [2:0] launch_beat;
  logic [3:0] column_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      feed_valid <= '0;
    end else begin
      launch <= read_request;
      feed_valid <= {{4{launch && launch_beat[0]}}, {4{launch && !launch_beat[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    launch_beat <= read_beat;
  end

  assign wave_pop = launch && launch_beat == 3'd7;

  for (genvar j = 0; j < 4; j++) begin : g_column
    logic [127:0] lane;
    logic [4:0]   index;
    logic         active;
    logic [29:0]  desc;
    logic [1:0]   gran;

    fqu_clock_gate u_gate (
      .clk         (clk),
      .enable      (launch),
      .test_enable (scan_en),
      .gated_clk   (column_clock[j])
    );

    always_ff @(posedge column_clock[j]) begin
      lane <= read_data[128 * j +: 128];
      index <= {launch_beat, 2'(j)};
      active <= wave_mask[{launch_beat, 2'(j)}] && wave_desc_valid;
      desc <= wave_desc;
      gran <= wave_gran;
    end

    assign column_lane[j] = lane;
    assign column_index[j] = index;
    assign column_active[j] = active;
    assign column_desc[j] = desc;
    assign column_gran[j] = gran;
  end

endmodule
