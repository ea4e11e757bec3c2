// Write pool

module ofm_write_stage #(
  parameter CW         = 4,
  parameter POOL_DEPTH = 80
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

  // Keep a valid flag and a bank per entry beside its row and data
  reg  [POOL_DEPTH-1:0]    entry_valid;
  wire [POOL_DEPTH*4-1:0]  entry_bank;
  wire [POOL_DEPTH*72-1:0] entry_word;
  integer entry;
  integer bank;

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
        request[entry] = entry_valid[entry] && entry_bank[entry*4 +: 4] == bank[3:0] && !entry_leave[entry];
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

  // Gather the placed words into slots in lane order, with bank, row and data
  reg [7:0]      slot_valid;
  reg [8*76-1:0] slot_word;
  reg            lane_match;
  integer slot;

  always @(*) begin
    slot_word = {8*76{1'b0}};
    for (slot = 0; slot < 8; slot = slot + 1) begin
      slot_valid[slot] = word_total > slot[3:0];
      for (lane = slot; lane < 8; lane = lane + 1) begin
        lane_match = place_valid[lane] && word_slot[lane*4 +: 4] == slot[3:0];
        slot_word[slot*76 +: 76] = slot_word[slot*76 +: 76] |
                                   ({76{lane_match}} & {place_bank[lane*4 +: 4], place_row[lane*8 +: 8],
                                                        place_data[lane*64 +: 64]});
      end
    end
  end

  // Add two free counts kept as thermometer codes saturating at 8 (bit i set for a count above i)
  function [7:0] count_sum;
    input [7:0] low;
    input [7:0] high;
    integer total;
    integer part;
    begin
      for (total = 0; total < 8; total = total + 1) begin
        count_sum[total] = low[total] | high[total];
        for (part = 1; part <= total; part = part + 1)
          count_sum[total] = count_sum[total] | (low[part-1] & high[total-part]);
      end
    end
  endfunction

  // Count the free entries up to each entry with a parallel prefix
  // Entries that drain in this cycle still count as taken, so only entries free at the start of
  // the cycle take words. This keeps read_mask and the drain off the insert path.
  reg [(IW+1)*POOL_DEPTH*8-1:0] free_prefix;
  integer level;
  integer block;

  always @(*) begin
    for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
      free_prefix[entry*8 +: 8] = {7'd0, !entry_valid[entry]};
    for (level = 0; level < IW; level = level + 1)
      for (entry = 0; entry < POOL_DEPTH; entry = entry + 1) begin
        block = ((entry >> level) << level) - 1;
        if ((entry >> level) % 2 == 1)
          free_prefix[((level+1)*POOL_DEPTH + entry)*8 +: 8] =
            count_sum(free_prefix[(level*POOL_DEPTH + block)*8 +: 8], free_prefix[(level*POOL_DEPTH + entry)*8 +: 8]);
        else
          free_prefix[((level+1)*POOL_DEPTH + entry)*8 +: 8] = free_prefix[(level*POOL_DEPTH + entry)*8 +: 8];
      end
  end

  wire [7:0] free_total = free_prefix[(IW*POOL_DEPTH + POOL_DEPTH-1)*8 +: 8];

  // Give the k-th placed word to the k-th free entry
  reg [7:0]               entry_rank;
  reg [7:0]               rank_select;
  reg [POOL_DEPTH-1:0]    entry_take;
  reg [POOL_DEPTH*76-1:0] entry_input;

  always @(*) begin
    entry_input = {POOL_DEPTH*76{1'b0}};
    for (entry = 0; entry < POOL_DEPTH; entry = entry + 1) begin
      if (entry == 0)
        entry_rank = 8'd0;
      else
        entry_rank = free_prefix[(IW*POOL_DEPTH + entry-1)*8 +: 8];
      rank_select = {entry_rank[6:0], 1'b1} & ~entry_rank;
      entry_take[entry] = !entry_valid[entry] && (rank_select & slot_valid) != 8'd0;
      for (slot = 0; slot < 8; slot = slot + 1)
        entry_input[entry*76 +: 76] = entry_input[entry*76 +: 76] | ({76{rank_select[slot]}} & slot_word[slot*76 +: 76]);
    end
  end

  // Insert and free the entries
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {POOL_DEPTH{1'b0}};
    end else begin
      for (entry = 0; entry < POOL_DEPTH; entry = entry + 1)
        if (entry_take[entry])
          entry_valid[entry] <= 1'b1;
        else if (entry_leave[entry])
          entry_valid[entry] <= 1'b0;
    end
  end

  // Load row and data through a clock gate per entry
  genvar position;

  generate
    for (position = 0; position < POOL_DEPTH; position = position + 1) begin : g_entry
      wire       entry_clock;
      reg [71:0] word;
      reg [3:0]  word_bank;

      ofm_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_take[position]),
        .test_enable (scan_mode),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= entry_input[position*76 +: 72];
        word_bank <= entry_input[position*76 + 72 +: 4];
      end

      assign entry_word[position*72 +: 72] = word;
      assign entry_bank[position*4 +: 4]   = word_bank;
    end
  endgenerate

  // Report the dropped lanes with their client and data index, the last words in lane order
  reg [7:0] lane_dropped;
  reg [3:0] dropped_total;

  always @(*) begin
    dropped_total = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_dropped[lane] = place_valid[lane] && !free_total[word_slot[lane*4 +: 3]];
      dropped_total = dropped_total + {3'd0, lane_dropped[lane]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pool_drop_inc <= 4'd0;
      pool_drop_valid <= 8'd0;
    end else begin
      pool_drop_inc <= dropped_total;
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
