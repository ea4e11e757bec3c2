// Client writer

module ofm_writer #(
  parameter CLIENTS = 16,
  parameter CW      = (CLIENTS > 16) ? 5 : 4
) (
  input  wire                       clk,
  input  wire                       reset,

  input  wire [7:0]                 ing_valid,
  input  wire [8*CW-1:0]            ing_client,
  input  wire [8*3-1:0]             ing_rank,
  input  wire [511:0]               ing_data,
  input  wire [CLIENTS*4-1:0]       ing_count,

  input  wire [CLIENTS-1:0]         client_enable,
  input  wire [15:0]                read_round,
  input  wire                       cal_active,
  input  wire                       switch_pending,
  input  wire [9:0]                 switch_period,
  input  wire [2*CLIENTS*7-1:0]     cal_slot_count,
  input  wire [2*CLIENTS*7-1:0]     cal_list_base,
  input  wire [2*80*7-1:0]          cal_slot_list,

  input  wire [2*CLIENTS*13-1:0]    table_count,
  input  wire [2*CLIENTS*8*7-1:0]   table_q,
  input  wire [2*CLIENTS*8*13-1:0]  table_u,
  input  wire                       table_newer,
  input  wire [2*10-1:0]            table_period,
  input  wire [1:0]                 table_ready,
  input  wire [CLIENTS-1:0]         start_arm,
  input  wire [CLIENTS*10-1:0]      start_period,
  input  wire [CLIENTS*16-1:0]      start_written,
  output wire [CLIENTS*16-1:0]      written_count,

  output reg  [7:0]                 place_valid,
  output reg  [8*4-1:0]             place_bank,
  output reg  [8*8-1:0]             place_row,
  output reg  [511:0]               place_data,
  output reg  [8*CW-1:0]            place_client,
  output reg  [8*16-1:0]            place_index,
  output reg  [CLIENTS*4-1:0]       accept_inc,
  output reg  [CLIENTS*4-1:0]       drop_inc,

  input  wire [7:0]                 pool_drop_valid,
  input  wire [8*CW-1:0]            pool_drop_client,
  input  wire [8*16-1:0]            pool_drop_index
);

  // Window of writable rounds ahead of the read round
  localparam REACH    = 50;
  localparam LEAD_MIN = 14;

  // Offsets within a period at which each bound starts and stops growing
  localparam [5:0] REACH_LAST = 63 - REACH;
  localparam [5:0] AHEAD_LAST = 63 - LEAD_MIN;

  // Note a round step by the change of the lowest round bit
  reg         round_parity;
  wire        round_step = read_round[0] ^ round_parity;
  wire [5:0]  round_offset = read_round[5:0];

  always @(posedge clk) begin
    if (reset) begin
      round_parity <= 1'b0;
    end else begin
      round_parity <= read_round[0];
    end
  end

  // Tell whether a period uses the calendar that a pending switch brings
  function after_switch;
    input       pending;
    input [9:0] period_number;
    input [9:0] first_period;
    begin
      after_switch = pending && (period_number - first_period < 10'd512);
    end
  endfunction

  // Per-client views for the lane selects
  wire [CLIENTS*8*13-1:0] merged_position;
  wire [CLIENTS*8-1:0]    merged_this;
  wire [CLIENTS*2-1:0]    client_period;
  wire [CLIENTS*7-1:0]    client_slots_this;
  wire [CLIENTS*7-1:0]    client_slots_following;
  wire [CLIENTS-1:0]      client_calendar_this;
  wire [CLIENTS-1:0]      client_calendar_following;
  wire [CLIENTS*4-1:0]    client_accepted;
  wire [CLIENTS*4-1:0]    client_dropped;

  genvar c;

  generate
    for (c = 0; c < CLIENTS; c = c + 1) begin : g_client

      // Context
      reg  [9:0]  period;
      reg  [12:0] used;
      reg  [12:0] position;
      reg  [13:0] error;
      reg         error_wrap;
      reg         error_plus;
      reg  [15:0] written;
      reg         stopped;

      // Bounds of this period and the following one, in data words
      // A bound of k rounds of a period holds k Cn, with six fraction bits. Its upper bits count
      // the period's data positions up to the bound, floor(k Cn / 64), so a word fits under the
      // bound exactly when its data index within the period is at most that count.
      reg  [18:0] reach_this;
      reg  [18:0] reach_following;
      reg  [18:0] lead_this;
      reg  [18:0] lead_following;
      reg  [18:0] ahead_this;
      reg  [18:0] ahead_following;

      localparam [CW-1:0] CLIENT_ID = c;

      wire        parity = period[0];
      wire [9:0]  period_following = period + 10'd1;
      wire [3:0]  word_count = ing_count[c*4 +: 4];
      wire        running = client_enable[c] && !start_arm[c] && !stopped;

      // Select the tables of this period and the following one
      wire [12:0]  count_even = table_count[c*13 +: 13];
      wire [12:0]  count_odd  = table_count[(CLIENTS + c)*13 +: 13];
      wire [55:0]  q_newer    = table_q[c*56 +: 56];
      wire [55:0]  q_older    = table_q[(CLIENTS + c)*56 +: 56];
      wire [103:0] u_newer    = table_u[c*104 +: 104];
      wire [103:0] u_older    = table_u[(CLIENTS + c)*104 +: 104];
      reg          this_newer;

      wire [12:0]  count_this      = parity ? count_odd : count_even;
      wire [12:0]  count_following = parity ? count_even : count_odd;
      // A following period that is ready is always the newer one
      wire [55:0]  q_this          = this_newer ? q_newer : q_older;
      wire [55:0]  q_following     = q_newer;
      wire [103:0] u_this          = this_newer ? u_newer : u_older;
      wire [103:0] u_following     = u_newer;

      wire ready_even_this      = table_ready[0] && table_period[9:0] == period;
      wire ready_odd_this       = table_ready[1] && table_period[19:10] == period;
      wire ready_even_following = table_ready[0] && table_period[9:0] == period_following;
      wire ready_odd_following  = table_ready[1] && table_period[19:10] == period_following;
      wire ready_this           = parity ? ready_odd_this : ready_even_this;
      wire ready_following      = parity ? ready_even_following : ready_odd_following;

      // Pick the calendar of each period
      wire        calendar_this      = cal_active ^ after_switch(switch_pending, period, switch_period);
      wire        calendar_following = cal_active ^ after_switch(switch_pending, period_following, switch_period);
      wire [6:0]  slots_this      = calendar_this ? cal_slot_count[(CLIENTS + c)*7 +: 7] : cal_slot_count[c*7 +: 7];
      wire [6:0]  slots_following = calendar_following ? cal_slot_count[(CLIENTS + c)*7 +: 7] : cal_slot_count[c*7 +: 7];

      // Lower bound of the current round, one round ahead once the round steps
      wire [18:0] lead_now_this      = round_step ? ahead_this : lead_this;
      wire [18:0] lead_now_following = round_step ? ahead_following : lead_following;

      // Data words left in this period
      wire [13:0] remaining = {1'b0, count_this} - {1'b0, used};
      wire [3:0]  remaining_small = remaining[13] ? 4'd0 :
                                    (remaining[12:3] != 10'd0) ? 4'd8 : {1'b0, remaining[2:0]};

      // Data words left under the reach bound of this period, saturated at 8
      wire [13:0] reach_room = {1'b0, reach_this[18:6]} - {1'b0, used};
      wire [3:0]  reach_room_small = reach_room[13] ? 4'd0 : (reach_room[12:3] != 10'd0) ? 4'd8 : {1'b0, reach_room[2:0]};

      // Data words under the reach bound of the following period, saturated at 8
      wire [3:0]  reach_following_small = (reach_following[18:9] != 10'd0) ? 4'd8 : {1'b0, reach_following[8:6]};

      // Step each following data position in this period and from the start of the next
      // A step adds under 128, so the upper position bits take at most one shared increment.
      wire [5:0] position_high_next = position[12:7] + 6'd1;

      reg  [8*13-1:0] position_in;
      reg  [8*14-1:0] error_in;
      reg  [7:0]      wrap_in;
      reg  [7:0]      fits_in;
      reg  [8*8-1:0]  position_out;
      reg  [8*14-1:0] error_out;
      reg  [7:0]      wrap_out;
      reg  [7:0]      fits_out;
      reg  [13:0]     difference;
      reg  [7:0]      q_step;
      reg  [7:0]      low_sum;
      reg             carry;
      reg  [12:0]     u_step;
      reg             u_nonzero;
      integer t;

      always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
          difference = error + {1'b0, error_wrap ? count_this : 13'd0} + {13'd0, error_plus} -
                       {1'b0, u_this[t*13 +: 13]};
          carry = difference[13];
          q_step = {1'b0, q_this[t*7 +: 7]};
          low_sum = {1'b0, position[6:0]} + q_step + {7'd0, carry};
          position_in[t*13 +: 13] = {low_sum[7] ? position_high_next : position[12:7], low_sum[6:0]};
          error_in[t*14 +: 14] = difference;
          wrap_in[t] = carry;
          fits_in[t] = t < reach_room_small;

          u_step = u_following[t*13 +: 13];
          u_nonzero = u_step != 13'd0;
          position_out[t*8 +: 8] = {1'b0, q_following[t*7 +: 7]} + {7'd0, u_nonzero};
          error_out[t*14 +: 14] = ~{1'b0, u_step};
          wrap_out[t] = u_nonzero;
          fits_out[t] = t < reach_following_small;
        end
      end

      // First word of the cycle below the lower bound
      wire        late_in      = used < lead_now_this[18:6];
      wire        late_out     = lead_now_following[18:6] != 13'd0;
      wire        late         = !ready_this || ((remaining_small != 4'd0) ? late_in : late_out);

      // Accept the longest prefix within reach
      reg  [8:0] take_in;
      reg  [8:0] take_out;
      reg        all_in_taken;
      reg  [4:0] out_reach;

      always @(*) begin
        take_in[8] = 1'b0;
        take_out[8] = 1'b0;
        for (t = 0; t < 8; t = t + 1)
          take_in[t] = running && !late && ready_this && fits_in[t] &&
                       (t < remaining_small) && (t < word_count);

        all_in_taken = 1'b1;
        for (t = 0; t < 8; t = t + 1)
          if (remaining_small == t[3:0] + 4'd1)
            all_in_taken = take_in[t];

        for (t = 0; t < 8; t = t + 1) begin
          out_reach = {1'b0, remaining_small} + t[4:0];
          take_out[t] = running && !late && ready_following && fits_out[t] && all_in_taken &&
                        (out_reach < {1'b0, word_count});
        end
      end

      // Mark the last word taken in each part
      wire [7:0] last_in  = take_in[7:0] & ~take_in[8:1];
      wire [7:0] last_out = take_out[7:0] & ~take_out[8:1];
      wire       crossing = take_out[0];

      // Move on to the next period as soon as this one is full
      wire remaining_final = !remaining[13] && remaining[12:0] <= 13'd8 && remaining[12:0] != 13'd0;
      wire exhaust         = !crossing && all_in_taken && remaining_final;
      wire advance_period  = crossing || exhaust;

      reg  [3:0]  accepted_in;
      reg  [3:0]  accepted_out;
      reg  [12:0] position_next;
      reg  [13:0] error_next;
      reg         wrap_next;
      reg  [3:0]  used_low_sum;
      reg         used_carry;
      reg  [2:0]  used_low;

      always @(*) begin
        accepted_in = 4'd0;
        accepted_out = 4'd0;
        position_next = position;
        error_next = error;
        wrap_next = error_wrap;
        used_carry = 1'b0;
        used_low = used[2:0];
        for (t = 0; t < 8; t = t + 1) begin
          used_low_sum = {1'b0, used[2:0]} + t[3:0] + 4'd1;
          accepted_in = accepted_in | ({4{last_in[t]}} & (t[3:0] + 4'd1));
          accepted_out = accepted_out | ({4{last_out[t]}} & (t[3:0] + 4'd1));
          if (last_in[t]) begin
            used_carry = used_low_sum[3];
            used_low = used_low_sum[2:0];
          end
        end
        if (crossing) begin
          for (t = 0; t < 8; t = t + 1)
            if (last_out[t]) begin
              position_next = {5'd0, position_out[t*8 +: 8]};
              error_next = error_out[t*14 +: 14];
              wrap_next = wrap_out[t];
            end
        end else begin
          for (t = 0; t < 8; t = t + 1)
            if (last_in[t]) begin
              position_next = position_in[t*13 +: 13];
              error_next = error_in[t*14 +: 14];
              wrap_next = wrap_in[t];
            end
        end
      end

      wire [9:0] used_high_next = used[12:3] + 10'd1;

      // Note whether this period's tables are the newer ones, from the period being loaded
      // Just after a commit the flag is a cycle late. That is harmless, because the newer tables
      // still hold the period that moved to the older ones and the period before has none ready.
      wire [9:0] period_load = start_arm[c] ? start_period[c*10 +: 10] : advance_period ? period_following : period;

      always @(posedge clk) begin
        if (reset) begin
          this_newer <= 1'b0;
        end else begin
          this_newer <= period_load[0] == table_newer;
        end
      end

      // Advance the context by the accepted words
      // The error term is held as a difference with a pending add of the data count and a pending
      // increment, so that each step takes a single adder. A new period starts at minus U[d].
      always @(posedge clk) begin
        if (reset) begin
          period <= 10'd0;
          used <= 13'd0;
          position <= 13'd0;
          error <= 14'd0;
          error_wrap <= 1'b0;
          error_plus <= 1'b0;
        end else if (start_arm[c]) begin
          period <= start_period[c*10 +: 10];
          used <= 13'd0;
          position <= 13'd0;
          error <= 14'd0;
          error_wrap <= 1'b0;
          error_plus <= 1'b0;
        end else if (crossing) begin
          period <= period_following;
          used <= {9'd0, accepted_out};
          position <= position_next;
          error <= error_next;
          error_wrap <= wrap_next;
          error_plus <= 1'b1;
        end else if (exhaust) begin
          period <= period_following;
          used <= 13'd0;
          position <= 13'd0;
          error <= 14'd0;
          error_wrap <= 1'b0;
          error_plus <= 1'b0;
        end else if (take_in[0]) begin
          used <= {used_carry ? used_high_next : used[12:3], used_low};
          position <= position_next;
          error <= error_next;
          error_wrap <= wrap_next;
          error_plus <= 1'b0;
        end
      end

      // Find the first word of this client that the pool dropped
      // The pool drops a suffix of the lanes, and ranks rise with the lane, so the lowest lane
      // carries the lowest data index.
      reg        pool_hit;
      reg [15:0] pool_index;

      always @(*) begin
        pool_hit = 1'b0;
        pool_index = 16'd0;
        for (t = 7; t >= 0; t = t - 1)
          if (pool_drop_valid[t] && pool_drop_client[t*CW +: CW] == CLIENT_ID) begin
            pool_hit = 1'b1;
            pool_index = pool_drop_index[t*16 +: 16];
          end
      end

      // Stop the client at its first pool drop until it is armed again
      // Later drop reports of a stopped client carry higher indices and are ignored. Words of the
      // client still in the pipeline are written, but lie at or above the written count.
      always @(posedge clk) begin
        if (reset || start_arm[c]) begin
          stopped <= 1'b0;
        end else if (pool_hit) begin
          stopped <= 1'b1;
        end
      end

      // Count the written words one cycle after acceptance, and cut the count back at a pool drop
      always @(posedge clk) begin
        if (reset) begin
          written <= 16'd0;
        end else if (start_arm[c]) begin
          written <= start_written[c*16 +: 16];
        end else if (pool_hit && !stopped) begin
          written <= pool_index;
        end else if (!stopped) begin
          written <= written + {12'd0, accept_inc[c*4 +: 4]};
        end
      end

      assign written_count[c*16 +: 16] = written;

      // Step the bounds by one round
      wire [9:0] period_gap = read_round[15:6] - period;
      wire       gap_minus_one = period_gap == 10'h3ff;
      wire       gap_zero = period_gap == 10'd0;
      wire       gap_one = period_gap == 10'd1;
      wire       gap_far = period_gap[9] && !gap_minus_one;

      wire reach_zero_this      = gap_far || (gap_minus_one && round_offset <= REACH_LAST);
      wire reach_grow_this      = (gap_minus_one && round_offset > REACH_LAST) || (gap_zero && round_offset <= REACH_LAST);
      wire reach_zero_following = period_gap[9] || (gap_zero && round_offset <= REACH_LAST);
      wire reach_grow_following = (gap_zero && round_offset > REACH_LAST) || (gap_one && round_offset <= REACH_LAST);
      wire ahead_zero_this      = gap_far || (gap_minus_one && round_offset <= AHEAD_LAST);
      wire ahead_grow_this      = (gap_minus_one && round_offset > AHEAD_LAST) || (gap_zero && round_offset <= AHEAD_LAST);
      wire ahead_zero_following = period_gap[9] || (gap_zero && round_offset <= AHEAD_LAST);
      wire ahead_grow_following = (gap_zero && round_offset > AHEAD_LAST) || (gap_one && round_offset <= AHEAD_LAST);

      // Share one adder per bound, since the two periods never grow in the same round
      // A period's data count is committed before its bounds start to grow and holds while they do.
      wire [18:0] reach_sum = (reach_grow_this ? reach_this : reach_following) +
                              {6'd0, reach_grow_this ? count_this : count_following};
      wire [18:0] ahead_sum = (ahead_grow_this ? ahead_this : ahead_following) +
                              {6'd0, ahead_grow_this ? count_this : count_following};

      wire [18:0] reach_step_this = reach_zero_this ? 19'd0 : reach_grow_this ? reach_sum : reach_this;
      wire [18:0] reach_step_following = reach_zero_following ? 19'd0 :
                                         reach_grow_following ? reach_sum : reach_following;
      wire [18:0] ahead_step_this = ahead_zero_this ? 19'd0 : ahead_grow_this ? ahead_sum : ahead_this;
      wire [18:0] ahead_step_following = ahead_zero_following ? 19'd0 :
                                         ahead_grow_following ? ahead_sum : ahead_following;

      wire [18:0] reach_next_this      = round_step ? reach_step_this : reach_this;
      wire [18:0] reach_next_following = round_step ? reach_step_following : reach_following;
      wire [18:0] ahead_next_this      = round_step ? ahead_step_this : ahead_this;
      wire [18:0] ahead_next_following = round_step ? ahead_step_following : ahead_following;

      // Clear the bounds of a new start period, which lies beyond reach
      wire restart = start_arm[c] && start_period[c*10 +: 10] != period;

      // Keep the bounds, handing the following period's on when the period advances
      always @(posedge clk) begin
        if (reset || restart) begin
          reach_this <= 19'd0;
          reach_following <= 19'd0;
          lead_this <= 19'd0;
          lead_following <= 19'd0;
          ahead_this <= 19'd0;
          ahead_following <= 19'd0;
        end else if (advance_period) begin
          reach_this <= reach_next_following;
          reach_following <= 19'd0;
          lead_this <= lead_now_following;
          lead_following <= 19'd0;
          ahead_this <= ahead_next_following;
          ahead_following <= 19'd0;
        end else begin
          reach_this <= reach_next_this;
          reach_following <= reach_next_following;
          lead_this <= lead_now_this;
          lead_following <= lead_now_following;
          ahead_this <= ahead_next_this;
          ahead_following <= ahead_next_following;
        end
      end

      // Give the lanes the position of each rank and whether it lies in this period
      reg [8*13-1:0] merged;
      reg [7:0]      merged_in;
      integer shift;

      always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
          merged_in[t] = t < remaining_small;
          merged[t*13 +: 13] = position_in[t*13 +: 13];
          for (shift = 0; shift <= t; shift = shift + 1)
            if (remaining_small == shift[3:0])
              merged[t*13 +: 13] = {5'd0, position_out[(t - shift)*8 +: 8]};
        end
      end

      assign merged_position[c*104 +: 104]  = merged;
      assign merged_this[c*8 +: 8]          = merged_in;
      assign client_period[c*2 +: 2]        = period[1:0];
      assign client_slots_this[c*7 +: 7]    = slots_this;
      assign client_slots_following[c*7 +: 7] = slots_following;
      assign client_calendar_this[c]        = calendar_this;
      assign client_calendar_following[c]   = calendar_following;
      assign client_accepted[c*4 +: 4]      = accepted_in + accepted_out;
      assign client_dropped[c*4 +: 4]       = word_count - (accepted_in + accepted_out);

    end
  endgenerate

  // Accepted and dropped counts
  always @(posedge clk) begin
    if (reset) begin
      accept_inc <= {CLIENTS*4{1'b0}};
      drop_inc <= {CLIENTS*4{1'b0}};
    end else begin
      accept_inc <= client_accepted;
      drop_inc <= client_dropped;
    end
  end

  // Select each lane's position, period and slot counts from its client
  reg [8*13-1:0] lane_position;
  reg [7:0]      lane_this;
  reg [8*2-1:0]  lane_period;
  reg [8*7-1:0]  lane_slots_this;
  reg [8*7-1:0]  lane_slots_following;
  reg [7:0]      lane_calendar_this;
  reg [7:0]      lane_calendar_following;
  reg            lane_hit;
  reg            rank_hit;
  integer lane;
  integer client;
  integer rank;

  always @(*) begin
    lane_position = {8*13{1'b0}};
    lane_this = 8'd0;
    lane_period = {8*2{1'b0}};
    lane_slots_this = {8*7{1'b0}};
    lane_slots_following = {8*7{1'b0}};
    lane_calendar_this = 8'd0;
    lane_calendar_following = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1)
      for (client = 0; client < CLIENTS; client = client + 1) begin
        lane_hit = ing_client[lane*CW +: CW] == client[CW-1:0];
        for (rank = 0; rank <= lane; rank = rank + 1) begin
          rank_hit = lane_hit && ing_rank[lane*3 +: 3] == rank[2:0];
          lane_position[lane*13 +: 13] = lane_position[lane*13 +: 13] |
                                         ({13{rank_hit}} & merged_position[(client*8 + rank)*13 +: 13]);
          lane_this[lane] = lane_this[lane] | (rank_hit && merged_this[client*8 + rank]);
        end
        lane_period[lane*2 +: 2] = lane_period[lane*2 +: 2] |
                                   ({2{lane_hit}} & client_period[client*2 +: 2]);
        lane_slots_this[lane*7 +: 7] = lane_slots_this[lane*7 +: 7] |
                                       ({7{lane_hit}} & client_slots_this[client*7 +: 7]);
        lane_slots_following[lane*7 +: 7] = lane_slots_following[lane*7 +: 7] |
                                            ({7{lane_hit}} & client_slots_following[client*7 +: 7]);
        lane_calendar_this[lane] = lane_calendar_this[lane] | (lane_hit && client_calendar_this[client]);
        lane_calendar_following[lane] = lane_calendar_following[lane] | (lane_hit && client_calendar_following[client]);
      end
  end

  // Stage W3 registers
  reg  [7:0]      w3_valid;
  reg  [8*CW-1:0] w3_client;
  reg  [8*3-1:0]  w3_rank;
  reg  [8*13-1:0] w3_position;
  reg  [7:0]      w3_this;
  reg  [8*2-1:0]  w3_period;
  reg  [8*7-1:0]  w3_slots;
  reg  [7:0]      w3_calendar;
  reg  [511:0]    w3_data;

  always @(posedge clk) begin
    if (reset) begin
      w3_valid <= 8'd0;
    end else begin
      w3_valid <= ing_valid;
    end
  end

  always @(posedge clk) begin
    w3_client <= ing_client;
    w3_rank <= ing_rank;
    w3_position <= lane_position;
    w3_this <= lane_this;
    w3_period <= lane_period;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      w3_slots[lane*7 +: 7] <= lane_this[lane] ? lane_slots_this[lane*7 +: 7] : lane_slots_following[lane*7 +: 7];
      w3_calendar[lane] <= lane_this[lane] ? lane_calendar_this[lane] : lane_calendar_following[lane];
    end
    w3_data <= ing_data;
  end

  // Keep the lanes within the accepted prefix of their client
  // The written count here covers every word accepted before this lane's cycle, so adding the
  // rank gives the data index. Behind a pool drop the count is cut back and the index comes out
  // low, which is harmless because a stopped client ignores further drop reports.
  reg [7:0]      w3_accept;
  reg [8*16-1:0] w3_index;
  reg [8*2-1:0]  w3_word_period;
  reg [8*7-1:0]  w3_base;
  reg [3:0]      client_accept;
  reg [15:0]     client_written;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      client_accept = 4'd0;
      client_written = 16'd0;
      w3_base[lane*7 +: 7] = 7'd0;
      for (client = 0; client < CLIENTS; client = client + 1)
        if (w3_client[lane*CW +: CW] == client[CW-1:0]) begin
          client_accept = accept_inc[client*4 +: 4];
          client_written = written_count[client*16 +: 16];
          w3_base[lane*7 +: 7] = w3_calendar[lane] ? cal_list_base[(CLIENTS + client)*7 +: 7] :
                                                     cal_list_base[client*7 +: 7];
        end
      w3_accept[lane] = w3_valid[lane] && ({1'b0, w3_rank[lane*3 +: 3]} < client_accept);
      w3_index[lane*16 +: 16] = client_written + {13'd0, w3_rank[lane*3 +: 3]};
      w3_word_period[lane*2 +: 2] = w3_period[lane*2 +: 2] + {1'b0, !w3_this[lane]};
    end
  end

  // Three quotient bits in one step
  // The value is compared with all seven multiples of the divisor at once, and the largest
  // multiple that fits is subtracted, in place of three ripple subtractions in series.
  function [15:0] divide_three;
    input [12:0]     value;
    input [7*13-1:0] multiple;
    reg   [2:0]      quotient;
    reg   [12:0]     rest;
    integer          factor;
    begin
      quotient = 3'd0;
      rest = value;
      for (factor = 1; factor <= 7; factor = factor + 1)
        if (value >= multiple[(factor-1)*13 +: 13]) begin
          quotient = factor[2:0];
          rest = value - multiple[(factor-1)*13 +: 13];
        end
      divide_three = {quotient, rest};
    end
  endfunction

  // Divide the position by the slot count, upper quotient bits
  reg [8*13-1:0] w3_remainder;
  reg [8*3-1:0]  w3_quotient;
  reg [12:0]     remainder;
  reg [12:0]     divisor;
  integer bit_index;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      remainder = w3_position[lane*13 +: 13] - 13'd1;
      for (bit_index = 5; bit_index >= 3; bit_index = bit_index - 1) begin
        divisor = {6'd0, w3_slots[lane*7 +: 7]} << bit_index;
        w3_quotient[lane*3 + bit_index - 3] = remainder >= divisor;
        if (remainder >= divisor)
          remainder = remainder - divisor;
      end
      w3_remainder[lane*13 +: 13] = remainder;
    end
  end

  // Form three, five and seven slot counts for the next step, off its path
  reg [8*30-1:0] w3_odd_multiples;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      w3_odd_multiples[lane*30 +: 10] = {3'd0, w3_slots[lane*7 +: 7]} * 10'd3;
      w3_odd_multiples[lane*30 + 10 +: 10] = {3'd0, w3_slots[lane*7 +: 7]} * 10'd5;
      w3_odd_multiples[lane*30 + 20 +: 10] = {3'd0, w3_slots[lane*7 +: 7]} * 10'd7;
    end
  end

  // Stage W4 registers
  reg  [7:0]      w4_valid;
  reg  [8*10-1:0] w4_remainder;
  reg  [8*3-1:0]  w4_quotient;
  reg  [8*7-1:0]  w4_slots;
  reg  [8*30-1:0] w4_odd_multiples;
  reg  [8*2-1:0]  w4_period;
  reg  [7:0]      w4_calendar;
  reg  [8*7-1:0]  w4_base;
  reg  [511:0]    w4_data;
  reg  [8*CW-1:0] w4_client;
  reg  [8*16-1:0] w4_index;

  always @(posedge clk) begin
    if (reset) begin
      w4_valid <= 8'd0;
    end else begin
      w4_valid <= w3_accept;
    end
  end

  always @(posedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      w4_remainder[lane*10 +: 10] <= w3_remainder[lane*13 +: 10];
    w4_quotient <= w3_quotient;
    w4_slots <= w3_slots;
    w4_odd_multiples <= w3_odd_multiples;
    w4_period <= w3_word_period;
    w4_calendar <= w3_calendar;
    w4_base <= w3_base;
    w4_data <= w3_data;
    w4_client <= w3_client;
    w4_index <= w3_index;
  end

  // Divide on, lower quotient bits and the rank
  reg [8*7-1:0]  w4_rank;
  reg [8*3-1:0]  w4_quotient_low;
  reg [7*13-1:0] lane_multiples;
  reg [15:0]     divided_low;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_multiples = {3'd0, w4_odd_multiples[lane*30 + 20 +: 10],
                        2'd0, w4_odd_multiples[lane*30 +: 10], 1'b0,
                        3'd0, w4_odd_multiples[lane*30 + 10 +: 10],
                        4'd0, w4_slots[lane*7 +: 7], 2'd0,
                        3'd0, w4_odd_multiples[lane*30 +: 10],
                        5'd0, w4_slots[lane*7 +: 7], 1'b0,
                        6'd0, w4_slots[lane*7 +: 7]};
      divided_low = divide_three({3'd0, w4_remainder[lane*10 +: 10]}, lane_multiples);
      w4_quotient_low[lane*3 +: 3] = divided_low[15:13];
      w4_rank[lane*7 +: 7] = divided_low[6:0];
    end
  end

  // Stage W5 registers
  reg  [7:0]      w5_valid;
  reg  [8*8-1:0]  w5_round;
  reg  [8*7-1:0]  w5_rank;
  reg  [8*7-1:0]  w5_base;
  reg  [7:0]      w5_calendar;
  reg  [511:0]    w5_data;
  reg  [8*CW-1:0] w5_client;
  reg  [8*16-1:0] w5_index;

  always @(posedge clk) begin
    if (reset) begin
      w5_valid <= 8'd0;
    end else begin
      w5_valid <= w4_valid;
    end
  end

  always @(posedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      w5_round[lane*8 +: 8] <= {w4_period[lane*2 +: 2], w4_quotient[lane*3 +: 3], w4_quotient_low[lane*3 +: 3]};
    w5_rank <= w4_rank;
    w5_base <= w4_base;
    w5_calendar <= w4_calendar;
    w5_data <= w4_data;
    w5_client <= w4_client;
    w5_index <= w4_index;
  end

  // Look the slot up and map round and slot to bank and row
  reg [8*4-1:0] lane_bank;
  reg [8*8-1:0] lane_row;
  reg [6:0]     list_index;
  reg [6:0]     slot;
  reg [2:0]     slot_half;
  reg [7:0]     round;
  integer entry;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      list_index = w5_base[lane*7 +: 7] + w5_rank[lane*7 +: 7];
      slot = 7'd0;
      for (entry = 0; entry < 80; entry = entry + 1)
        if (list_index == entry[6:0])
          slot = w5_calendar[lane] ? cal_slot_list[(80 + entry)*7 +: 7] : cal_slot_list[entry*7 +: 7];
      slot_half = slot[6:4];
      round = w5_round[lane*8 +: 8];
      lane_bank[lane*4 +: 4] = slot[3:0] + round[3:0] + {round[2:0] * slot_half, 1'b0};
      lane_row[lane*8 +: 8] = {round[5:0], 2'd0} + round[7:0] + {5'd0, slot_half};
    end
  end

  // Placed words
  always @(posedge clk) begin
    if (reset) begin
      place_valid <= 8'd0;
    end else begin
      place_valid <= w5_valid;
    end
  end

  always @(posedge clk) begin
    place_bank <= lane_bank;
    place_row <= lane_row;
    place_data <= w5_data;
    place_client <= w5_client;
    place_index <= w5_index;
  end

endmodule
