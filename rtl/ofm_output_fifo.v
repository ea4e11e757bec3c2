// Output FIFO

module ofm_output_fifo #(
  parameter FIFO_DEPTH = 14
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_mode,

  input  wire         enc_valid,
  input  wire [527:0] enc_block,
  input  wire [3:0]   enc_group,
  input  wire         enc_cal,

  output reg          tx_valid,
  input  wire         tx_ready,
  output wire [527:0] tx_block,
  output wire [3:0]   tx_slot_group,
  output wire         tx_calendar,
  output wire         fifo_pop
);

  // The output register is one of the entries
  // The storage keeps one sync header bit of each block, since the two bits of every block the
  // encoder builds differ. The output register keeps both, so that it reads 0 after reset.
  localparam ENTRIES = FIFO_DEPTH - 1;
  localparam WIDTH = 525;
  localparam OUTPUT_WIDTH = 533;

  reg  [ENTRIES-1:0]       write_pointer;
  reg  [ENTRIES-1:0]       read_pointer;
  reg  [ENTRIES-1:0]       storage_level;
  wire [ENTRIES*WIDTH-1:0] storage;
  wire [WIDTH-1:0]         write_entry;
  reg  [WIDTH-1:0]         head_entry;
  reg  [OUTPUT_WIDTH-1:0]  head_block;
  reg  [OUTPUT_WIDTH-1:0]  output_entry;
  wire                     output_load;
  wire                     output_clock;

  integer entry;

  // Drop the lower sync header bit of each block
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_pack
      assign write_entry[5 + lane*65 +: 65] = {enc_block[lane*66 + 65], enc_block[lane*66 +: 64]};
    end
  endgenerate

  assign write_entry[4:0] = {enc_group, enc_cal};

  // Move the head into the output register when that one is free or leaving
  assign output_load = storage_level[0] && (!tx_valid || tx_ready);
  assign fifo_pop = tx_valid && tx_ready;

  // Advance the one-hot pointers and the thermometer fill level, which keeps the late ready shallow
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
      storage_level <= {ENTRIES{1'b0}};
    end else begin
      if (enc_valid)
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      if (output_load)
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      if (enc_valid && !output_load)
        storage_level <= {storage_level[ENTRIES-2:0], 1'b1};
      else if (!enc_valid && output_load)
        storage_level <= {1'b0, storage_level[ENTRIES-1:1]};
    end
  end

  // Storage entries, each written under its own clock gate
  genvar slot;
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_entry
      wire             entry_clock;
      reg  [WIDTH-1:0] entry_data;

      ofm_clock_gate u_gate (
        .clk         (clk),
        .enable      (enc_valid && write_pointer[slot]),
        .test_enable (scan_mode),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        entry_data <= write_entry;

      assign storage[slot*WIDTH +: WIDTH] = entry_data;
    end
  endgenerate

  // Select the head entry
  always @* begin
    head_entry = {WIDTH{1'b0}};
    for (entry = 0; entry < ENTRIES; entry = entry + 1)
      head_entry = head_entry | ({WIDTH{read_pointer[entry]}} & storage[entry*WIDTH +: WIDTH]);
  end

  // Restore the lower sync header bit as the complement of the upper one
  always @* begin
    head_block[4:0] = head_entry[4:0];
    for (entry = 0; entry < 8; entry = entry + 1)
      head_block[5 + entry*66 +: 66] = {head_entry[5 + entry*65 + 64], !head_entry[5 + entry*65 + 64],
                                        head_entry[5 + entry*65 +: 64]};
  end

  // Output register, cleared by reset through its clock gate
  ofm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || reset),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock) begin
    if (reset)
      output_entry <= {OUTPUT_WIDTH{1'b0}};
    else
      output_entry <= head_block;
  end

  always @(posedge clk) begin
    if (reset)
      tx_valid <= 1'b0;
    else if (output_load)
      tx_valid <= 1'b1;
    else if (tx_ready)
      tx_valid <= 1'b0;
  end

  assign tx_block = output_entry[OUTPUT_WIDTH-1:5];
  assign tx_slot_group = output_entry[4:1];
  assign tx_calendar = output_entry[0];

endmodule
