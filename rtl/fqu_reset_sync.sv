// Reset synchronizer with a 16-cycle stretch after the pin is released.
module fqu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  localparam int STRETCH = 16;

  logic       pin_synchronized;
  logic [4:0] count;

  fqu_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (pin_synchronized)
  );

  // STRETCH COUNTER
  // The counter has no reset of its own because the synchronized pin clears it.
  always_ff @(posedge clk) begin
    if (!pin_synchronized) begin
      count <= '0;
      reset_n <= 1'b0;
    end else if (count != 5'(STRETCH)) begin
      count <= count + 5'd1;
    end else begin
      reset_n <= 1'b1;
    end
  end

endmodule
