// Frame buffer

module ofm_frame_buffer (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_mode,
  input  wire [15:0]      read_mask,
  input  wire [7:0]       read_row,
  input  wire [15:0]      bank_write,
  input  wire [16*8-1:0]  bank_write_row,
  input  wire [16*64-1:0] bank_write_data,
  output wire [16*64-1:0] bank_read_data
);

  // Bank input flops
  reg  [15:0]      bank_chip_enable;
  reg  [15:0]      bank_write_enable;
  reg  [16*8-1:0]  bank_address;
  wire [16*64-1:0] bank_data_in;

  // Reads in flight, at the pins and at the output
  reg  [15:0]      read_at_pins;
  reg  [15:0]      read_at_output;

  wire [15:0]      write_accept;
  wire             test_enable;
  wire [15:0]      write_clock;
  wire [15:0]      capture_clock;
  wire [16*64-1:0] bank_data_out;

  // Give the read priority over a write to the same bank
  assign write_accept = bank_write & ~read_mask;

  // Open the clock gates in test mode
  assign test_enable = scan_mode;

  // Register the bank controls and track each read
  always @(posedge clk) begin
    if (reset) begin
      bank_chip_enable <= 16'd0;
      bank_write_enable <= 16'd0;
      read_at_pins <= 16'd0;
      read_at_output <= 16'd0;
    end else begin
      bank_chip_enable <= read_mask | write_accept;
      bank_write_enable <= write_accept;
      read_at_pins <= read_mask;
      read_at_output <= read_at_pins;
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      reg [63:0] write_word;
      reg [63:0] read_word;

      // Select the read row or the write row
      always @(posedge clk)
        bank_address[bank*8 +: 8] <= read_mask[bank] ? read_row : bank_write_row[bank*8 +: 8];

      // Load write data only for an accepted write
      ofm_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_accept[bank]),
        .test_enable (test_enable),
        .gated_clk   (write_clock[bank])
      );

      always @(posedge write_clock[bank])
        write_word <= bank_write_data[bank*64 +: 64];

      assign bank_data_in[bank*64 +: 64] = write_word;

      // Capture the macro output of a read next to the bank
      ofm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_at_output[bank]),
        .test_enable (test_enable),
        .gated_clk   (capture_clock[bank])
      );

      always @(posedge capture_clock[bank])
        read_word <= bank_data_out[bank*64 +: 64];

      assign bank_read_data[bank*64 +: 64] = read_word;
    end
  endgenerate

  // Banks
  ofm_sram u_bank_0 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0*8 +: 8]),
    .write_data   (bank_data_in[0*64 +: 64]),
    .read_data    (bank_data_out[0*64 +: 64])
  );

  ofm_sram u_bank_1 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1*8 +: 8]),
    .write_data   (bank_data_in[1*64 +: 64]),
    .read_data    (bank_data_out[1*64 +: 64])
  );

  ofm_sram u_bank_2 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[2*8 +: 8]),
    .write_data   (bank_data_in[2*64 +: 64]),
    .read_data    (bank_data_out[2*64 +: 64])
  );

  ofm_sram u_bank_3 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[3*8 +: 8]),
    .write_data   (bank_data_in[3*64 +: 64]),
    .read_data    (bank_data_out[3*64 +: 64])
  );

  ofm_sram u_bank_4 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[4]),
    .write_enable (bank_write_enable[4]),
    .address      (bank_address[4*8 +: 8]),
    .write_data   (bank_data_in[4*64 +: 64]),
    .read_data    (bank_data_out[4*64 +: 64])
  );

  ofm_sram u_bank_5 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[5]),
    .write_enable (bank_write_enable[5]),
    .address      (bank_address[5*8 +: 8]),
    .write_data   (bank_data_in[5*64 +: 64]),
    .read_data    (bank_data_out[5*64 +: 64])
  );

  ofm_sram u_bank_6 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[6]),
    .write_enable (bank_write_enable[6]),
    .address      (bank_address[6*8 +: 8]),
    .write_data   (bank_data_in[6*64 +: 64]),
    .read_data    (bank_data_out[6*64 +: 64])
  );

  ofm_sram u_bank_7 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[7]),
    .write_enable (bank_write_enable[7]),
    .address      (bank_address[7*8 +: 8]),
    .write_data   (bank_data_in[7*64 +: 64]),
    .read_data    (bank_data_out[7*64 +: 64])
  );

  ofm_sram u_bank_8 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[8]),
    .write_enable (bank_write_enable[8]),
    .address      (bank_address[8*8 +: 8]),
    .write_data   (bank_data_in[8*64 +: 64]),
    .read_data    (bank_data_out[8*64 +: 64])
  );

  ofm_sram u_bank_9 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[9]),
    .write_enable (bank_write_enable[9]),
    .address      (bank_address[9*8 +: 8]),
    .write_data   (bank_data_in[9*64 +: 64]),
    .read_data    (bank_data_out[9*64 +: 64])
  );

  ofm_sram u_bank_10 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[10]),
    .write_enable (bank_write_enable[10]),
    .address      (bank_address[10*8 +: 8]),
    .write_data   (bank_data_in[10*64 +: 64]),
    .read_data    (bank_data_out[10*64 +: 64])
  );

  ofm_sram u_bank_11 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[11]),
    .write_enable (bank_write_enable[11]),
    .address      (bank_address[11*8 +: 8]),
    .write_data   (bank_data_in[11*64 +: 64]),
    .read_data    (bank_data_out[11*64 +: 64])
  );

  ofm_sram u_bank_12 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[12]),
    .write_enable (bank_write_enable[12]),
    .address      (bank_address[12*8 +: 8]),
    .write_data   (bank_data_in[12*64 +: 64]),
    .read_data    (bank_data_out[12*64 +: 64])
  );

  ofm_sram u_bank_13 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[13]),
    .write_enable (bank_write_enable[13]),
    .address      (bank_address[13*8 +: 8]),
    .write_data   (bank_data_in[13*64 +: 64]),
    .read_data    (bank_data_out[13*64 +: 64])
  );

  ofm_sram u_bank_14 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[14]),
    .write_enable (bank_write_enable[14]),
    .address      (bank_address[14*8 +: 8]),
    .write_data   (bank_data_in[14*64 +: 64]),
    .read_data    (bank_data_out[14*64 +: 64])
  );

  ofm_sram u_bank_15 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[15]),
    .write_enable (bank_write_enable[15]),
    .address      (bank_address[15*8 +: 8]),
    .write_data   (bank_data_in[15*64 +: 64]),
    .read_data    (bank_data_out[15*64 +: 64])
  );

endmodule
