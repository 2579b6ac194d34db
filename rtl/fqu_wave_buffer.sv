// Wave buffer of two single-port banks with the feeder read ahead of the ingest write.
module fqu_wave_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_request,
  input  logic         write_bank,
  input  logic [5:0]   write_address,
  input  logic [511:0] write_data,
  output logic         write_grant,

  input  logic         read_request,
  input  logic         read_bank,
  input  logic [5:0]   read_address,
  output logic [511:0] read_data
);

  // BANK ARBITRATION
  logic [1:0]   chip_enable;
  logic [1:0]   write_enable;
  logic [5:0]   address [2];
  logic [511:0] bank_data [2];
  logic         read_bank_held;

  assign write_grant = write_request && !(read_request && read_bank == write_bank);

  // No macro is accessed while the core is in reset.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign chip_enable[b] = rst_n && ((read_request && read_bank == 1'(b)) || (write_grant && write_bank == 1'(b)));
    assign write_enable[b] = write_grant && write_bank == 1'(b);
    assign address[b] = read_request && read_bank == 1'(b) ? read_address : write_address;
  end

  // MACROS
  fqu_sram_64x256 u_a_lo (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[255:0]),
    .read_data    (bank_data[0][255:0])
  );

  fqu_sram_64x256 u_a_hi (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[511:256]),
    .read_data    (bank_data[0][511:256])
  );

  fqu_sram_64x256 u_b_lo (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[255:0]),
    .read_data    (bank_data[1][255:0])
  );

  fqu_sram_64x256 u_b_hi (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[511:256]),
    .read_data    (bank_data[1][511:256])
  );

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    read_bank_held <= read_bank;
  end

  assign read_data = bank_data[read_bank_held];

endmodule
