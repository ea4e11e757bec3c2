// Write pool

module ofm_write_stage #(
  parameter CW         = 4,
  parameter POOL_DEPTH = 64
) (
  input  wire              clk,
  input  wire              reset,
  input  wire              scan_mode,

  input  wire [7:0]        place_valid,
  input  wire [8*4-1:0]    place_bank,
  input  wire [8*8-1:0]    place_row,
  input  wire [511:0]      place_data,
  input  wire [8*CW-1:0]   place_client,
  input  wire [8*16-1:0]   place_index,

  input  wire [15:0]       read_mask,
  output reg  [15:0]       bank_write,
  output reg  [16*8-1:0]   bank_write_row,
  output reg  [16*64-1:0]  bank_write_data,

  output reg  [7:0]        pool_peak,
  input  wire              pool_peak_clear,
  output reg  [3:0]        pool_drop_inc,
  output reg  [7:0]        pool_drop_valid,
  output reg  [8*CW-1:0]   pool_drop_client,
  output reg  [8*16-1:0]   pool_drop_index
);

  // Entries are arranged in eight columns, each taking at most one word a cycle
  localparam ROWS = POOL_DEPTH / 8;

  // Width of an entry index
  function integer index_width;
    input integer depth;
    integer remaining;
    begin
      index_width = 0;
      for (remaining = depth - 1; remaining > 0; remaining = remaining / 2)
        index_width = index_width + 1;
    end
  endfunction

  localparam IW = index_width(POOL_DEPTH);

  // Keep a one-hot bank tag per entry, zero when the entry is free, beside its row and data
  reg  [POOL_DEPTH*16-1:0] entry_tag;
  wire [POOL_DEPTH*72-1:0] entry_word;
  reg  [POOL_DEPTH-1:0]    entry_valid;
  integer entry;
  integer bank;

  always @(*) begin
    for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
      entry_valid[entry] = entry_tag[entry*16 +: 16] != 16'd0;
  end

  // Drain pointers, one per bank
  reg  [16*IW-1:0] bank_pointer;

  // Picks of this cycle, one entry per bank, made in the cycle before
  reg [16*POOL_DEPTH-1:0] pick;
  reg [15:0]              bank_pending;

  // Drive each free bank from its picked entry
  reg [71:0] drain_word;

  always @(*) begin
    for (bank = 0; bank < 16; bank = bank + 1) begin
      drain_word = 72'd0;
      for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
        drain_word = drain_word | ({72{pick[bank*POOL_DEPTH + entry]}} & entry_word[entry*72 +: 72]);
      bank_write[bank] = bank_pending[bank] && !read_mask[bank];
      bank_write_row[bank*8 +: 8] = drain_word[71:64];
      bank_write_data[bank*64 +: 64] = drain_word[63:0];
    end
  end

  // Free the entries that leave
  reg [POOL_DEPTH-1:0] entry_leave;

  always @(*) begin
    entry_leave = {POOL_DEPTH{1'b0}};
    for (bank = 0; bank < 16; bank = bank + 1)
      entry_leave = entry_leave | ({POOL_DEPTH{bank_write[bank]}} & pick[bank*POOL_DEPTH +: POOL_DEPTH]);
  end

  // Move each served pointer past its entry
  reg [16*IW-1:0] served_index;
  reg [16*IW-1:0] pointer_next;

  always @(*) begin
    served_index = {16*IW{1'b0}};
    for (bank = 0; bank < 16; bank = bank + 1) begin
      for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
        served_index[bank*IW +: IW] = served_index[bank*IW +: IW] |
                                      ({IW{pick[bank*POOL_DEPTH + entry]}} & entry[IW-1:0]);
      pointer_next[bank*IW +: IW] = bank_write[bank] ? served_index[bank*IW +: IW] + 1'b1 :
                                                       bank_pointer[bank*IW +: IW];
    end
  end

  // Pick for the next cycle among the entries that stay, round robin from each pointer
  // Round robin stands in for age order. Each pick moves the pointer past the served entry, so a
  // waiting word is served within POOL_DEPTH services of its bank. Words inserted in this cycle
  // are left to the following pick, which keeps the insert logic off the pick path.
  reg [POOL_DEPTH-1:0]    request;
  reg [POOL_DEPTH-1:0]    request_upper;
  reg [POOL_DEPTH-1:0]    lowest_upper;
  reg [POOL_DEPTH-1:0]    lowest_any;
  reg [16*POOL_DEPTH-1:0] pick_next;
  reg [15:0]              pending_next;

  always @(*) begin
    for (bank = 0; bank < 16; bank = bank + 1) begin
      for (entry = 0; entry < POOL_DEPTH; entry = entry + 1) begin
        request[entry] = entry_tag[entry*16 + bank] && !entry_leave[entry];
        request_upper[entry] = request[entry] && (entry >= pointer_next[bank*IW +: IW]);
      end
      lowest_upper = request_upper & (~request_upper + 1'b1);
      lowest_any = request & (~request + 1'b1);
      pick_next[bank*POOL_DEPTH +: POOL_DEPTH] = (request_upper != {POOL_DEPTH{1'b0}}) ? lowest_upper : lowest_any;
      pending_next[bank] = request != {POOL_DEPTH{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      bank_pointer <= {16*IW{1'b0}};
      bank_pending <= 16'd0;
    end else begin
      bank_pointer <= pointer_next;
      bank_pending <= pending_next;
    end
  end

  // Load the picks without reset, since bank_pending qualifies them
  always @(posedge clk)
    pick <= pick_next;

  // Number the placed words in lane order
  reg [8*4-1:0] word_slot;
  reg [3:0]     word_total;
  integer lane;

  always @(*) begin
    word_total = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      word_slot[lane*4 +: 4] = word_total;
      word_total = word_total + {3'd0, place_valid[lane]};
    end
  end

  // Find the columns with a free entry and the lowest free row of each
  reg [7:0]         column_open;
  reg [8*ROWS-1:0]  column_free;
  reg [8*ROWS-1:0]  free_row;
  reg [3:0]         open_total;
  integer column;
  integer row;

  always @(*) begin
    open_total = 4'd0;
    for (column = 0; column < 8; column = column + 1) begin
      for (row = 0; row < ROWS; row = row + 1)
        column_free[column*ROWS + row] = !entry_valid[column*ROWS + row];
      free_row[column*ROWS +: ROWS] = column_free[column*ROWS +: ROWS] &
                                      (~column_free[column*ROWS +: ROWS] + 1'b1);
      column_open[column] = column_free[column*ROWS +: ROWS] != {ROWS{1'b0}};
      open_total = open_total + {3'd0, column_open[column]};
    end
  end

  // Hand the words to the open columns in turn, starting at the rotation
  reg  [2:0]    rotation;
  reg  [8*4-1:0] column_order;
  reg  [3:0]    order_count;
  reg  [2:0]    scan_column;
  integer step;

  always @(*) begin
    column_order = {8*4{1'b0}};
    order_count = 4'd0;
    for (step = 0; step < 8; step = step + 1) begin
      scan_column = rotation + step[2:0];
      column_order[scan_column*4 +: 4] = order_count;
      order_count = order_count + {3'd0, column_open[scan_column]};
    end
  end

  // Route one word to each taking column
  reg [7:0]    column_take;
  reg [8*4-1:0] column_bank;
  reg [8*72-1:0] column_word;
  reg          lane_match;

  always @(*) begin
    column_take = 8'd0;
    column_bank = {8*4{1'b0}};
    column_word = {8*72{1'b0}};
    for (column = 0; column < 8; column = column + 1)
      for (lane = 0; lane < 8; lane = lane + 1) begin
        lane_match = column_open[column] && place_valid[lane] &&
                     word_slot[lane*4 +: 4] == column_order[column*4 +: 4];
        column_take[column] = column_take[column] | lane_match;
        column_bank[column*4 +: 4] = column_bank[column*4 +: 4] | ({4{lane_match}} & place_bank[lane*4 +: 4]);
        column_word[column*72 +: 72] = column_word[column*72 +: 72] |
                                       ({72{lane_match}} & {place_row[lane*8 +: 8], place_data[lane*64 +: 64]});
      end
  end

  // Mark the entries that take a word
  reg [POOL_DEPTH-1:0] entry_take;

  always @(*) begin
    for (column = 0; column < 8; column = column + 1)
      for (row = 0; row < ROWS; row = row + 1)
        entry_take[column*ROWS + row] = column_take[column] && free_row[column*ROWS + row];
  end

  // Insert and free the bank tags
  always @(posedge clk) begin
    if (reset) begin
      entry_tag <= {POOL_DEPTH*16{1'b0}};
    end else begin
      for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
        if (entry_take[entry])
          entry_tag[entry*16 +: 16] <= 16'd1 << column_bank[(entry / ROWS)*4 +: 4];
        else if (entry_leave[entry])
          entry_tag[entry*16 +: 16] <= 16'd0;
    end
  end

  // Load row and data through a clock gate per entry
  genvar slot;

  generate
    for (slot = 0; slot < POOL_DEPTH; slot = slot + 1) begin : g_entry
      wire       entry_clock;
      reg [71:0] word;

      ofm_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_take[slot]),
        .test_enable (scan_mode),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        word <= column_word[(slot / ROWS)*72 +: 72];

      assign entry_word[slot*72 +: 72] = word;
    end
  endgenerate

  // Count the words taken and dropped, and turn the rotation past the taken ones
  wire [3:0] taken_total = (word_total < open_total) ? word_total : open_total;

  always @(posedge clk) begin
    if (reset) begin
      rotation <= 3'd0;
      pool_drop_inc <= 4'd0;
    end else begin
      rotation <= rotation + taken_total[2:0];
      pool_drop_inc <= word_total - taken_total;
    end
  end

  // Report the dropped lanes with their client and data index, the last words in lane order
  reg [7:0] lane_dropped;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      lane_dropped[lane] = place_valid[lane] && word_slot[lane*4 +: 4] >= open_total;
  end

  always @(posedge clk) begin
    if (reset) begin
      pool_drop_valid <= 8'd0;
    end else begin
      pool_drop_valid <= lane_dropped;
    end
  end

  always @(posedge clk) begin
    pool_drop_client <= place_client;
    pool_drop_index <= place_index;
  end

  // Occupancy and its peak
  reg [IW:0] occupancy;
  reg [IW:0] occupancy_sum;

  always @(*) begin
    occupancy_sum = {(IW+1){1'b0}};
    for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
      occupancy_sum = occupancy_sum + {{IW{1'b0}}, entry_valid[entry]};
  end

  wire [31:0] occupancy_wide = {{(31-IW){1'b0}}, occupancy};
  wire [7:0]  occupancy_byte = (occupancy_wide > 255) ? 8'd255 : occupancy_wide[7:0];

  always @(posedge clk) begin
    if (reset) begin
      occupancy <= {(IW+1){1'b0}};
      pool_peak <= 8'd0;
    end else begin
      occupancy <= occupancy_sum;
      if (pool_peak_clear || occupancy_byte > pool_peak)
        pool_peak <= occupancy_byte;
    end
  end

endmodule
