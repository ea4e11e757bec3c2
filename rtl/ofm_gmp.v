// GMP engine

module ofm_gmp #(
  parameter CLIENTS = 16,
  parameter CW      = (CLIENTS > 16) ? 5 : 4
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire                       scan_mode,

  input  wire                       s1_valid,
  input  wire [3:0]                 s1_group,
  input  wire [15:0]                s1_round,
  input  wire                       s1_cal,
  input  wire                       switch_pending,
  input  wire [9:0]                 switch_period,

  input  wire [2*80*(CW+1)-1:0]     cal_entries,
  input  wire [2*CLIENTS*7-1:0]     cal_slot_count,
  input  wire [2*80*3-1:0]          cal_slot_ord,

  input  wire [CLIENTS-1:0]         client_enable,
  input  wire [CLIENTS*13-1:0]      nominal_count0,
  input  wire [CLIENTS*13-1:0]      nominal_count1,
  input  wire [CLIENTS*16-1:0]      written_count,

  output reg                        s2_valid,
  output reg  [3:0]                 s2_group,
  output reg                        s2_cal,
  output reg  [3:0]                 s2_base,
  output reg  [7:0]                 s2_row,
  output reg  [8*3-1:0]             s2_lane_type,
  output reg  [8*CW-1:0]            s2_lane_client,
  output reg  [8*13-1:0]            s2_lane_next_count,

  output reg  [2*CLIENTS*13-1:0]    table_count,
  output wire [2*CLIENTS*8*7-1:0]   table_q,
  output wire [2*CLIENTS*8*13-1:0]  table_u,
  output reg                        table_newer,
  output reg  [2*10-1:0]            table_period,
  output reg  [1:0]                 table_ready,
  output wire [CLIENTS-1:0]         start_arm,
  output reg  [CLIENTS*10-1:0]      start_period,
  output reg  [CLIENTS*16-1:0]      start_written,
  output reg  [CLIENTS*13-1:0]      count_current,
  output reg  [CLIENTS*13-1:0]      count_next,
  output reg  [CLIENTS*4-1:0]       underflow_inc
);

  localparam EW = CW + 1;
  localparam [31:0] CLIENT_LIMIT = CLIENTS;
  localparam [31:0] CLIENT_LAST = CLIENTS - 1;

  // Read table entry: step bound, data count before the step, data flag of the step
  localparam RW = 17;

  localparam [2:0] TYPE_IDLE    = 3'd0;
  localparam [2:0] TYPE_STUFF   = 3'd1;
  localparam [2:0] TYPE_DATA    = 3'd2;
  localparam [2:0] TYPE_CONTROL = 3'd3;
  localparam [2:0] TYPE_FILL    = 3'd4;

  // Builder schedule in cycles after the start of a phase
  localparam BUILD_SPLIT = 9;
  localparam BUILD_LAST  = 18;

  // Builders, each taking its clients one phase after another
  // Four phases of 19 cycles end well before the writer can reach the period, 14 rounds after
  // the commit at the earliest.
  localparam BUILDERS = 4;
  localparam PHASES   = (CLIENTS + BUILDERS - 1) / BUILDERS;

  integer i;
  integer g;
  integer c;

  genvar client;
  genvar set;

  // Lookahead of the slot groups
  // The lanes of each group are read from the calendar ahead of the grant, so that stage 1
  // only selects and the per-client loops stay within one cycle.
  // Group walk three grants ahead of stage 1
  reg  [3:0]  look_group;
  reg  [15:0] look_round;
  reg         look_cal;
  wire [15:0] look_round_next = (look_group == 4'd9) ? look_round + 16'd1 : look_round;
  wire [3:0]  look_group_next = (look_group == 4'd9) ? 4'd0 : look_group + 4'd1;
  wire        look_flip = switch_pending && look_group == 4'd9 && look_round_next == {switch_period, 6'd0};

  always @(posedge clk)
    if (reset) begin
      look_group <= 4'd3;
      look_round <= 16'd0;
      look_cal   <= 1'b0;
    end else if (s1_valid) begin
      look_group <= look_group_next;
      look_round <= look_round_next;
      look_cal   <= look_cal ^ look_flip;
    end

  // Read the lanes of the looked-ahead group
  reg  [8*CW-1:0]      look_lane_client;
  reg  [7:0]           look_lane_valid;
  reg  [8*3-1:0]       look_lane_ord;
  reg  [CLIENTS*4-1:0] look_count;
  reg  [EW-1:0]        look_entry;

  always @(*) begin
    look_lane_client = {8*CW{1'b0}};
    look_lane_valid  = 8'd0;
    look_lane_ord    = 24'd0;
    for (i = 0; i < 8; i = i + 1) begin
      look_entry = {EW{1'b0}};
      for (g = 0; g < 10; g = g + 1)
        if (look_group == g[3:0]) begin
          look_entry = cal_entries[({31'd0, look_cal} * 80 + g * 8 + i) * EW +: EW];
          look_lane_ord[i*3 +: 3] = cal_slot_ord[({31'd0, look_cal} * 80 + g * 8 + i) * 3 +: 3];
        end
      look_lane_client[i*CW +: CW] = look_entry[CW-1:0];
      look_lane_valid[i] = look_entry[CW] && {1'b0, look_entry[CW-1:0]} < CLIENT_LIMIT[CW:0];
    end
  end

  // Group two grants after the one in stage 1
  reg  [8*CW-1:0]      far_lane_client;
  reg  [7:0]           far_lane_valid;
  reg  [8*3-1:0]       far_lane_ord;
  reg                  far_set;
  reg                  far_start;
  reg                  far_cal;

  always @(posedge clk)
    if (reset) begin
      far_lane_client <= {8*CW{1'b0}};
      far_lane_valid  <= 8'd0;
      far_lane_ord    <= 24'd0;
      far_set         <= 1'b0;
      far_start       <= 1'b0;
      far_cal         <= 1'b0;
    end else if (s1_valid) begin
      far_lane_client <= look_lane_client;
      far_lane_valid  <= look_lane_valid;
      far_lane_ord    <= look_lane_ord;
      far_set         <= look_round[6];
      far_start       <= look_group == 4'd0 && look_round[5:0] == 6'd0;
      far_cal         <= look_cal;
    end

  // Count each client's lanes in that group
  always @(*)
    for (c = 0; c < CLIENTS; c = c + 1) begin
      look_count[c*4 +: 4] = 4'd0;
      for (i = 0; i < 8; i = i + 1)
        if (far_lane_valid[i] && far_lane_client[i*CW +: CW] == c[CW-1:0])
          look_count[c*4 +: 4] = look_count[c*4 +: 4] + 4'd1;
    end

  // Group after the one in stage 1
  reg  [8*CW-1:0]      next_lane_client;
  reg  [7:0]           next_lane_valid;
  reg  [8*3-1:0]       next_lane_ord;
  reg  [CLIENTS*4-1:0] next_count;
  reg                  next_set;
  reg                  next_start;
  reg                  next_cal;

  always @(posedge clk)
    if (reset) begin
      next_lane_client <= {8*CW{1'b0}};
      next_lane_valid  <= 8'd0;
      next_lane_ord    <= 24'd0;
      next_count       <= {CLIENTS*4{1'b0}};
      next_set         <= 1'b0;
      next_start       <= 1'b0;
      next_cal         <= 1'b0;
    end else if (s1_valid) begin
      next_lane_client <= far_lane_client;
      next_lane_valid  <= far_lane_valid;
      next_lane_ord    <= far_lane_ord;
      next_count       <= look_count;
      next_set         <= far_set;
      next_start       <= far_start;
      next_cal         <= far_cal;
    end

  // Group in stage 1
  reg  [8*CW-1:0]      cur_lane_client;
  reg  [7:0]           cur_lane_valid;
  reg  [8*3-1:0]       cur_lane_ord;
  reg  [CLIENTS*4-1:0] cur_count;
  reg                  cur_set;
  reg                  cur_start;

  always @(posedge clk)
    if (reset) begin
      cur_lane_client <= {8*CW{1'b0}};
      cur_lane_valid  <= 8'd0;
      cur_lane_ord    <= 24'd0;
      cur_count       <= {CLIENTS*4{1'b0}};
      cur_set         <= 1'b0;
      cur_start       <= 1'b1;
    end else if (s1_valid) begin
      cur_lane_client <= next_lane_client;
      cur_lane_valid  <= next_lane_valid;
      cur_lane_ord    <= next_lane_ord;
      cur_count       <= next_count;
      cur_set         <= next_set;
      cur_start       <= next_start;
    end

  // The grant after this cycle, seen from the accumulators
  wire following_start = s1_valid ? next_start : cur_start;
  wire following_set   = s1_valid ? next_set : cur_set;

  // Tables, two sets indexed by the period's lowest bit
  wire [CLIENTS*8*RW-1:0] read_table [0:1];

  // Period counts, commit and decisions
  wire        commit = s1_valid && s1_group == 4'd0 && s1_round[5:0] == 6'd0;
  wire [9:0]  read_period_next = s1_round[15:6] + 10'd1;
  wire        late_round = s1_round[5:0] >= 6'd40;
  wire        sample = s1_valid && s1_group == 4'd0 && s1_round[5:0] == 6'd60;

  // Period whose count the next commit sets, and the one before it
  reg  [9:0]  commit_period;
  reg  [9:0]  commit_previous;

  always @(posedge clk)
    if (reset) begin
      commit_period   <= 10'd1;
      commit_previous <= 10'd0;
    end else if (commit) begin
      commit_period   <= commit_period + 10'd1;
      commit_previous <= commit_period;
    end

  // Calendar of that period
  wire [9:0]  switch_distance = commit_period - switch_period;
  wire        commit_cal = s1_cal ^ (switch_pending && !switch_distance[9]);
  wire        switch_near = switch_pending && (switch_distance == 10'd0 || switch_distance == 10'd1);

  // Client states
  reg  [CLIENTS-1:0]    armed;
  reg  [CLIENTS-1:0]    start_valid;
  reg  [CLIENTS*13-1:0] law_count;

  // Decision registers for the next commit
  reg  [CLIENTS*13-1:0] decide_count;
  reg  [CLIENTS-1:0]    decide_choose;
  reg  [CLIENTS-1:0]    decide_rearm;
  reg  [CLIENTS-1:0]    decide_second;
  reg  [CLIENTS-1:0]    decide_lose;
  reg  [9:0]            decide_period;
  reg                   decide_cal;

  always @(posedge clk)
    if (reset) begin
      decide_period <= 10'd1;
      decide_cal    <= 1'b0;
    end else begin
      decide_period <= commit_period;
      decide_cal    <= commit_cal;
    end

  // Underflow events from stage 2
  wire [CLIENTS-1:0] underflow_event;

  // Per-client state
  wire [CLIENTS*8-1:0]  client_data;
  wire [CLIENTS*8-1:0]  client_fill;
  wire [CLIENTS-1:0]    client_seen;
  wire [CLIENTS-1:0]    client_waiting;
  wire [CLIENTS-1:0]    client_current_live;
  wire [CLIENTS*13-1:0] client_next_count;
  wire [CLIENTS*16-1:0] client_available;
  wire [CLIENTS*16-1:0] client_read;

  generate
    for (client = 0; client < CLIENTS; client = client + 1) begin : g_client

      wire [3:0]     lanes = cur_count[client*4 +: 4];
      wire           present = lanes != 4'd0;

      // Current period's table row
      wire [8*RW-1:0] row_now  = read_table[cur_set][client*8*RW +: 8*RW];
      wire [8*RW-1:0] row_next = read_table[following_set][client*8*RW +: 8*RW];

      // Step of the group, looked up one cycle ahead
      reg  [12:0]    step_bound;
      reg  [12:0]    step_add;
      reg  [2:0]     step_count;
      reg  [2:0]     step_last;

      wire [2:0]     last_ahead = next_count[client*4 +: 3] - 3'd1;
      wire [12:0]    positions_ahead = {cal_slot_count[({31'd0, next_cal} * CLIENTS + client) * 7 +: 7], 6'd0};
      wire           empty_ahead = table_count[({31'd0, next_set} * CLIENTS + client) * 13 +: 13] == 13'd0;
      wire [8*RW-1:0] row_even = read_table[0][client*8*RW +: 8*RW];
      wire [8*RW-1:0] row_odd = read_table[1][client*8*RW +: 8*RW];
      wire [12:0]    bound_even = row_even[last_ahead*RW + 4 +: 13];
      wire [12:0]    bound_odd = row_odd[last_ahead*RW + 4 +: 13];
      wire [2:0]     count_even = row_even[last_ahead*RW + 1 +: 3];
      wire [2:0]     count_odd = row_odd[last_ahead*RW + 1 +: 3];
      wire [12:0]    bound_ahead = next_set ? bound_odd : bound_even;
      wire [2:0]     count_ahead = next_set ? count_odd : count_even;
      wire [12:0]    add_even = positions_ahead - bound_even;
      wire [12:0]    add_odd = positions_ahead - bound_odd;

      always @(posedge clk)
        if (s1_valid) begin
          step_bound <= bound_ahead;
          step_add   <= empty_ahead ? 13'd0 : next_set ? add_odd : add_even;
          step_count <= count_ahead;
          step_last  <= last_ahead;
        end

      // Accumulator, positions read and step flags
      reg  [12:0]    accumulator;
      reg  [15:0]    read_count;
      reg  [15:0]    available;
      reg  [7:0]     step_wrap;
      reg            seen;

      wire           wrap_last = step_wrap[step_last];
      wire [12:0]    take = accumulator - step_bound;
      wire [12:0]    keep = accumulator + step_add;
      wire [12:0]    accumulator_step = wrap_last ? take : keep;
      wire [3:0]     data_step = {1'b0, step_count} + {3'd0, wrap_last};
      wire           advance = s1_valid && present;
      wire [12:0]    accumulator_new = advance ? accumulator_step : accumulator;
      wire [15:0]    read_step = read_count + {12'd0, data_step};
      wire [15:0]    read_new = advance ? read_step : read_count;
      wire [15:0]    gap_keep = written_count[client*16 +: 16] - read_count;
      wire [15:0]    gap_count = written_count[client*16 +: 16] - read_count - {13'd0, step_count};
      wire [15:0]    gap_more = written_count[client*16 +: 16] + ~read_count + ~{13'd0, step_count} + 16'd1;

      reg  [7:0]     wrap_new;

      always @(*)
        for (i = 0; i < 8; i = i + 1)
          wrap_new[i] = !following_start && accumulator_new >= row_next[i*RW + 4 +: 13];

      // Advance the per-client loops
      always @(posedge clk)
        if (reset) begin
          accumulator <= 13'd0;
          read_count  <= 16'd0;
          available   <= 16'd0;
          step_wrap   <= 8'd0;
          seen        <= 1'b0;
        end else begin
          accumulator <= following_start ? 13'd0 : accumulator_new;
          read_count  <= read_new;
          available   <= !advance ? gap_keep : wrap_last ? gap_more : gap_count;
          step_wrap   <= wrap_new;
          if (s1_valid)
            seen <= (s1_group == 4'd0 ? 1'b0 : seen) | present;
        end

      // Send fill while the client is disabled or armed, and from the writer's start until the
      // start period begins, because the writer places no words for those positions and holds its
      // written count at the start value
      reg            waiting;
      wire           silent = waiting || armed[client] || !client_enable[client];

      always @(posedge clk)
        if (reset)
          waiting <= 1'b0;
        else
          waiting <= !following_start && start_valid[client] && start_period[client*10 +: 10] == read_period_next;

      // Data and fill flags of the client's lanes in this group
      reg  [7:0]     data_flag;
      reg  [7:0]     fill_flag;
      reg  [3:0]     data_number;
      reg            previous_wrap;

      always @(*) begin
        previous_wrap = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
          if (row_now[i*RW])
            data_flag[i] = step_wrap[i] || !previous_wrap;
          else
            data_flag[i] = step_wrap[i] && !previous_wrap;
          data_number = {1'b0, row_now[i*RW + 1 +: 3]} + {3'd0, step_wrap[i]};
          fill_flag[i] = data_flag[i] && (silent || available[15] || (available[14:4] == 11'd0 && data_number > available[3:0]));
          previous_wrap = step_wrap[i];
        end
      end

      assign client_data[client*8 +: 8] = data_flag;
      assign client_fill[client*8 +: 8] = fill_flag;
      assign client_seen[client] = seen && s1_group != 4'd0;
      assign client_waiting[client] = start_valid[client] && start_period[client*10 +: 10] == read_period_next;
      assign client_available[client*16 +: 16] = available;
      assign client_read[client*16 +: 16] = read_count;

      // Counts of the period in stage 1 and of the one after it
      wire [12:0] count_now  = cur_start ? count_next[client*13 +: 13] : count_current[client*13 +: 13];
      wire [12:0] count_then = cur_start ? decide_count[client*13 +: 13] : count_next[client*13 +: 13];

      assign client_current_live[client] = count_now != 13'd0;
      assign client_next_count[client*13 +: 13] = count_then;

      // Decide the count of the next committed period
      wire [6:0]  slots = cal_slot_count[({31'd0, commit_cal} * CLIENTS + client) * 7 +: 7];
      wire [12:0] nominal = commit_cal ? nominal_count1[client*13 +: 13] : nominal_count0[client*13 +: 13];
      wire [12:0] nominal_low = {3'd0, slots, 3'd0};
      wire        nominal_high = nominal[12:6] >= slots;
      wire [12:0] nominal_clamped = (nominal < nominal_low) ? nominal_low : nominal_high ? {slots - 7'd1, 6'h3f} : nominal;
      wire        second = start_valid[client] && start_period[client*10 +: 10] == commit_previous;

      always @(posedge clk)
        if (reset) begin
          decide_count[client*13 +: 13] <= 13'd0;
          decide_choose[client] <= 1'b0;
          decide_rearm[client] <= 1'b0;
          decide_second[client] <= 1'b0;
          decide_lose[client] <= 1'b0;
        end else begin
          decide_choose[client] <= 1'b0;
          decide_rearm[client] <= 1'b0;
          decide_second[client] <= second && !armed[client];
          decide_lose[client] <= 1'b0;
          if (!client_enable[client]) begin
            decide_count[client*13 +: 13] <= 13'd0;
          end else if (slots == 7'd0) begin
            decide_count[client*13 +: 13] <= 13'd0;
            decide_lose[client] <= !armed[client];
          end else if (armed[client] && !start_valid[client]) begin
            decide_count[client*13 +: 13] <= nominal_clamped;
            decide_choose[client] <= 1'b1;
          end else if (second || (!armed[client] && switch_near)) begin
            decide_count[client*13 +: 13] <= nominal_clamped;
          end else if (armed[client]) begin
            decide_count[client*13 +: 13] <= 13'd0;
            decide_rearm[client] <= 1'b1;
          end else begin
            decide_count[client*13 +: 13] <= law_count[client*13 +: 13];
          end
        end

      // Commit the counts at the first grant of each period
      reg [15:0] read_at_start;

      always @(posedge clk)
        if (reset) begin
          count_current[client*13 +: 13] <= 13'd0;
          count_next[client*13 +: 13] <= 13'd0;
          read_at_start <= 16'd0;
        end else if (commit) begin
          count_current[client*13 +: 13] <= count_next[client*13 +: 13];
          count_next[client*13 +: 13] <= decide_count[client*13 +: 13];
          read_at_start <= read_count;
        end

      // Value the written count takes when the writer starts
      always @(posedge clk)
        if (reset)
          start_written[client*16 +: 16] <= 16'd0;
        else
          start_written[client*16 +: 16] <= read_at_start + {3'd0, count_current[client*13 +: 13]};

      // Start once the start period is in reach and its tables are built
      wire [9:0]  start_at = start_period[client*10 +: 10];
      wire        reached = (start_at == read_period_next && late_round) || start_at == s1_round[15:6];
      wire        tables_built = table_ready[start_at[0]] && table_period[start_at[0]*10 +: 10] == start_at;

      // Hold a loss of slots until the client's last period with slots ends
      // The count of that period was committed a period earlier and its words
      // are still in the store, so the client is armed only at the commit that
      // starts its first period without slots.
      reg lose_pending;

      always @(posedge clk)
        if (reset || !client_enable[client])
          lose_pending <= 1'b0;
        else if (commit)
          lose_pending <= decide_lose[client];

      always @(posedge clk)
        if (reset) begin
          armed[client] <= 1'b1;
          start_valid[client] <= 1'b0;
          start_period[client*10 +: 10] <= 10'd0;
        end else if (!client_enable[client]) begin
          armed[client] <= 1'b1;
          start_valid[client] <= 1'b0;
        end else if (underflow_event[client] && !armed[client]) begin
          armed[client] <= 1'b1;
          start_valid[client] <= 1'b0;
        end else if (commit && decide_choose[client]) begin
          start_valid[client] <= 1'b1;
          start_period[client*10 +: 10] <= decide_period;
        end else if (commit && (decide_rearm[client] || lose_pending)) begin
          armed[client] <= 1'b1;
          start_valid[client] <= 1'b0;
        end else if (commit && decide_second[client]) begin
          start_valid[client] <= 1'b0;
        end else if (armed[client] && start_valid[client] && reached && tables_built) begin
          armed[client] <= 1'b0;
        end

      assign start_arm[client] = armed[client] || !client_enable[client];

    end
  endgenerate

  // Stage 2 outputs
  reg [8*3-1:0]  lane_type;
  reg [8*13-1:0] lane_next_count;
  reg [CW-1:0]   lane_client;
  reg [2:0]      lane_ord;
  reg            lane_data;
  reg            lane_fill;
  reg            lane_seen;
  reg            lane_live;
  reg [12:0]     lane_then;

  always @(*)
    for (i = 0; i < 8; i = i + 1) begin
      lane_client = cur_lane_client[i*CW +: CW];
      lane_ord    = cur_lane_ord[i*3 +: 3];
      lane_data   = 1'b0;
      lane_fill   = 1'b0;
      lane_seen   = 1'b0;
      lane_live   = 1'b0;
      lane_then   = 13'd0;
      for (c = 0; c < CLIENTS; c = c + 1)
        if (lane_client == c[CW-1:0]) begin
          lane_data = client_data[c*8 + {29'd0, lane_ord}];
          lane_fill = client_fill[c*8 + {29'd0, lane_ord}];
          lane_seen = client_seen[c];
          lane_live = client_current_live[c];
          lane_then = client_next_count[c*13 +: 13];
        end
      lane_next_count[i*13 +: 13] = 13'd0;
      if (!cur_lane_valid[i])
        lane_type[i*3 +: 3] = TYPE_IDLE;
      else if (s1_round[5:0] == 6'd0 && lane_ord == 3'd0 && !lane_seen) begin
        if (lane_live || lane_then != 13'd0) begin
          lane_type[i*3 +: 3] = TYPE_CONTROL;
          lane_next_count[i*13 +: 13] = lane_then;
        end else
          lane_type[i*3 +: 3] = TYPE_IDLE;
      end else if (!lane_live)
        lane_type[i*3 +: 3] = TYPE_IDLE;
      else if (!lane_data)
        lane_type[i*3 +: 3] = TYPE_STUFF;
      else if (lane_fill)
        lane_type[i*3 +: 3] = TYPE_FILL;
      else
        lane_type[i*3 +: 3] = TYPE_DATA;
    end

  // Bank base and row of the group
  wire [2:0] half = s1_group[3:1];
  wire [3:0] rotation = s1_round[3:0] * {half, 1'b1};

  always @(posedge clk)
    if (reset) begin
      s2_valid     <= 1'b0;
      s2_group     <= 4'd0;
      s2_cal       <= 1'b0;
      s2_lane_type <= 24'd0;
    end else begin
      s2_valid     <= s1_valid;
      s2_group     <= s1_group;
      s2_cal       <= s1_cal;
      s2_lane_type <= s1_valid ? lane_type : 24'd0;
    end

  always @(posedge clk) begin
    s2_base            <= {s1_group[0], 3'd0} + rotation;
    s2_row             <= {s1_round[5:0], 2'd0} + s1_round[7:0] + {5'd0, half};
    s2_lane_client     <= cur_lane_client;
    s2_lane_next_count <= lane_next_count;
  end

  // Underflow counts, one cycle after stage 2
  reg [CLIENTS*8-1:0] fill_seen;
  reg [CLIENTS-1:0]   fill_waiting;

  always @(posedge clk)
    if (reset)
      fill_waiting <= {CLIENTS{1'b0}};
    else
      fill_waiting <= client_waiting;

  always @(posedge clk)
    if (reset)
      fill_seen <= {CLIENTS*8{1'b0}};
    else
      for (c = 0; c < CLIENTS; c = c + 1)
        for (i = 0; i < 8; i = i + 1)
          fill_seen[c*8 + i] <= s1_valid && client_fill[c*8 + i] && i < cur_count[c*4 +: 4];

  reg [CLIENTS*4-1:0] fill_total;

  always @(*)
    for (c = 0; c < CLIENTS; c = c + 1) begin
      fill_total[c*4 +: 4] = 4'd0;
      for (i = 0; i < 8; i = i + 1)
        fill_total[c*4 +: 4] = fill_total[c*4 +: 4] + {3'd0, fill_seen[c*8 + i]};
    end

  always @(posedge clk)
    if (reset)
      underflow_inc <= {CLIENTS*4{1'b0}};
    else
      underflow_inc <= fill_total;

  generate
    for (client = 0; client < CLIENTS; client = client + 1) begin : g_underflow
      // Fill sent before the start period arms no client
      assign underflow_event[client] = |fill_seen[client*8 +: 8] && !fill_waiting[client];
    end
  endgenerate

  // Data count law, one client per cycle after the sample
  reg [CLIENTS*16-1:0] sample_fill;
  reg [CLIENTS*16-1:0] sample_read;
  reg [CLIENTS*16-1:0] written_before;
  reg                  law_cal;
  reg                  law_busy;
  reg [4:0]            law_index;

  // Take the samples under their own clock gate
  wire sample_clk;

  ofm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_mode),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    sample_fill <= client_available;
    sample_read <= client_read;
  end

  always @(posedge clk)
    if (reset) begin
      law_busy  <= 1'b0;
      law_index <= 5'd0;
      law_cal   <= 1'b0;
    end else if (sample) begin
      law_busy  <= 1'b1;
      law_index <= 5'd0;
      law_cal   <= commit_cal;
    end else if (law_busy) begin
      law_index <= law_index + 5'd1;
      if (law_index == CLIENT_LAST[4:0])
        law_busy <= 1'b0;
    end

  // Fetch one client's samples
  reg         fetch_valid;
  reg  [4:0]  fetch_index;
  reg  [15:0] fetch_fill;
  reg  [15:0] fetch_written;
  reg  [12:0] fetch_count;
  reg  [6:0]  fetch_slots;
  reg  [15:0] pick_fill;
  reg  [15:0] pick_read;
  reg  [12:0] pick_count;
  reg  [6:0]  pick_slots;

  always @(*) begin
    pick_fill  = 16'd0;
    pick_read  = 16'd0;
    pick_count = 13'd0;
    pick_slots = 7'd0;
    for (c = 0; c < CLIENTS; c = c + 1)
      if (law_index == c[4:0]) begin
        pick_fill  = sample_fill[c*16 +: 16];
        pick_read  = sample_read[c*16 +: 16];
        pick_count = count_current[c*13 +: 13];
        pick_slots = cal_slot_count[({31'd0, law_cal} * CLIENTS + c) * 7 +: 7];
      end
  end

  always @(posedge clk)
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= law_busy;

  always @(posedge clk) begin
    fetch_index   <= law_index;
    fetch_fill    <= pick_fill;
    fetch_written <= pick_fill + pick_read;
    fetch_count   <= pick_count;
    fetch_slots   <= pick_slots;
  end

  // Arrivals since the last sample and the fill target
  reg         arrive_valid;
  reg  [4:0]  arrive_index;
  reg  [15:0] arrive_words;
  reg  [15:0] arrive_fill;
  reg  [14:0] arrive_target;
  reg  [6:0]  arrive_slots;
  reg  [15:0] pick_before;

  always @(*) begin
    pick_before = 16'd0;
    for (c = 0; c < CLIENTS; c = c + 1)
      if (fetch_index == c[4:0])
        pick_before = written_before[c*16 +: 16];
  end

  wire [14:0] triple = {2'd0, fetch_count} + {1'b0, fetch_count, 1'b0};
  wire [2:0]  unused_triple = triple[2:0];

  always @(posedge clk)
    if (reset)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= fetch_valid;

  always @(posedge clk) begin
    arrive_index  <= fetch_index;
    arrive_words  <= fetch_written - pick_before;
    arrive_fill   <= fetch_fill;
    arrive_target <= {3'd0, triple[14:3]};
    arrive_slots  <= fetch_slots;
  end

  always @(posedge clk)
    if (reset)
      written_before <= {CLIENTS*16{1'b0}};
    else if (fetch_valid)
      for (c = 0; c < CLIENTS; c = c + 1)
        if (fetch_index == c[4:0])
          written_before[c*16 +: 16] <= fetch_written;

  // Fill error over four
  reg         error_valid;
  reg  [4:0]  error_index;
  reg  [15:0] error_words;
  reg  [14:0] error_quarter;
  reg  [6:0]  error_slots;
  wire [16:0] error_full = {arrive_fill[15], arrive_fill} - {2'd0, arrive_target};
  wire [1:0]  unused_error = error_full[1:0];

  always @(posedge clk)
    if (reset)
      error_valid <= 1'b0;
    else
      error_valid <= arrive_valid;

  always @(posedge clk) begin
    error_index   <= arrive_index;
    error_words   <= arrive_words;
    error_quarter <= error_full[16:2];
    error_slots   <= arrive_slots;
  end

  // Sum of arrivals and correction
  reg         sum_valid;
  reg  [4:0]  sum_index;
  reg  [17:0] sum_value;
  reg  [6:0]  sum_slots;

  always @(posedge clk)
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= error_valid;

  always @(posedge clk) begin
    sum_index <= error_index;
    sum_value <= {2'd0, error_words} + {{3{error_quarter[14]}}, error_quarter};
    sum_slots <= error_slots;
  end

  // Clamp into the period's range
  wire [17:0] sum_low  = {8'd0, sum_slots, 3'd0};
  wire [17:0] sum_top  = {5'd0, sum_slots, 6'd0};
  wire        sum_under = sum_value[17] || sum_value < sum_low;
  wire        sum_over  = !sum_value[17] && sum_value >= sum_top;
  wire [12:0] sum_clamped = sum_under ? sum_low[12:0] : sum_over ? sum_top[12:0] - 13'd1 : sum_value[12:0];

  always @(posedge clk)
    if (reset)
      law_count <= {CLIENTS*13{1'b0}};
    else if (sum_valid)
      for (c = 0; c < CLIENTS; c = c + 1)
        if (sum_index == c[4:0])
          law_count[c*13 +: 13] <= (sum_slots == 7'd0) ? 13'd0 : sum_clamped;

  // Table builders, a phase of clients at a time after each commit
  reg        building;
  reg        build_set;
  reg        build_cal;
  reg  [4:0] build_step;
  reg  [2:0] build_phase;
  wire       build_first = building && build_step >= 5'd1 && build_step <= 5'd8;
  wire       build_second = building && build_step >= BUILD_SPLIT + 1 && build_step <= BUILD_LAST - 1;

  always @(posedge clk)
    if (reset) begin
      building     <= 1'b0;
      build_set    <= 1'b0;
      build_cal    <= 1'b0;
      build_step   <= 5'd0;
      build_phase  <= 3'd0;
      table_ready  <= 2'b11;
      table_newer  <= 1'b1;
      table_period <= {10'd1, 10'd0};
      table_count  <= {2*CLIENTS*13{1'b0}};
    end else if (commit) begin
      building   <= 1'b1;
      build_set  <= decide_period[0];
      build_cal  <= decide_cal;
      build_step <= 5'd0;
      build_phase <= 3'd0;
      table_newer <= decide_period[0];
      // Select the set by a branch rather than a variable part-select, which
      // some simulators misread once the RTL is flattened to a netlist
      if (decide_period[0]) begin
        table_ready[1] <= 1'b0;
        table_period[19:10] <= decide_period;
        table_count[CLIENTS*13 +: CLIENTS*13] <= decide_count;
      end else begin
        table_ready[0] <= 1'b0;
        table_period[9:0] <= decide_period;
        table_count[0 +: CLIENTS*13] <= decide_count;
      end
    end else if (building) begin
      build_step <= build_step + 5'd1;
      if (build_step == BUILD_LAST) begin
        build_step <= 5'd0;
        build_phase <= build_phase + 3'd1;
        if ({29'd0, build_phase} == PHASES - 1) begin
          building <= 1'b0;
          table_ready[build_set] <= 1'b1;
        end
      end
    end

  wire [BUILDERS*RW-1:0] build_read_entry;
  wire [BUILDERS*13-1:0] build_u_entry;
  wire [BUILDERS*7-1:0]  build_q_entry;

  genvar builder;

  generate
    for (builder = 0; builder < BUILDERS; builder = builder + 1) begin : g_builder

      reg  [12:0] positions_less;
      reg  [12:0] bound;
      reg  [2:0]  wraps;
      reg  [12:0] remainder;
      reg  [3:0]  quotient;
      reg  [12:0] count_less;
      reg  [12:0] error;
      reg  [6:0]  stride;

      // Select the client of the phase
      reg  [12:0] count;
      reg  [6:0]  slots;

      always @(*) begin
        count = 13'd0;
        slots = 7'd0;
        for (c = builder; c < CLIENTS; c = c + BUILDERS)
          if ({29'd0, build_phase} == c / BUILDERS) begin
            count = table_count[({31'd0, build_set} * CLIENTS + c) * 13 +: 13];
            slots = cal_slot_count[({31'd0, build_cal} * CLIENTS + c) * 7 +: 7];
          end
      end

      wire [12:0] positions = {slots, 6'd0};
      wire        empty = count == 13'd0;

      // Bound and wrap count of the next multiple of the count
      wire        bound_wrap = count >= bound;
      wire [12:0] bound_next = bound_wrap ? bound + positions_less : bound - count;
      wire [2:0]  wraps_next = wraps + {2'd0, bound_wrap};

      // Restoring division of the positions by the count
      wire [13:0] remainder_try = {1'b0, remainder} - {1'b0, count};

      // Next remainder multiple and its carry
      wire        error_carry = error >= count_less;
      wire [12:0] error_sum = error + remainder;
      wire [12:0] error_less = error - count_less;
      wire [12:0] error_next = error_carry ? error_less : error_sum;
      wire [6:0]  stride_step = stride + {3'd0, quotient};
      wire [6:0]  stride_next = error_carry ? stride_step + 7'd1 : stride_step;

      always @(posedge clk)
        if (building) begin
          if (build_step == 5'd0) begin
            positions_less <= positions - count;
            bound          <= positions;
            wraps          <= 3'd0;
            remainder      <= positions;
            quotient       <= 4'd0;
          end
          if (build_first) begin
            bound <= bound_next;
            wraps <= wraps_next;
            if (!remainder_try[13]) begin
              remainder <= remainder_try[12:0];
              quotient  <= quotient + 4'd1;
            end
          end
          if (build_step == BUILD_SPLIT) begin
            count_less     <= count - remainder;
            error          <= 13'd0;
            stride         <= 7'd0;
          end
          if (build_second) begin
            error  <= error_next;
            stride <= stride_next;
          end
        end

      // An empty count gets a bound that the accumulator never reaches
      assign build_read_entry[builder*RW +: RW] = empty ? {13'h1fff, 4'd0} : {bound_next, wraps_next, bound_wrap};
      assign build_u_entry[builder*13 +: 13] = empty ? 13'd0 : error_next;
      assign build_q_entry[builder*7 +: 7] = empty ? 7'd0 : stride_next;

    end
  endgenerate

  // Shift the entries into the set being built, each table and phase under its own clock gate
  genvar phase;

  generate
    for (set = 0; set < 2; set = set + 1) begin : g_set

      wire [CLIENTS*8*RW-1:0] read_entries;

      for (phase = 0; phase < PHASES; phase = phase + 1) begin : g_phase

        localparam FIRST = phase * BUILDERS;
        localparam SHARE = (CLIENTS - FIRST < BUILDERS) ? CLIENTS - FIRST : BUILDERS;

        wire read_clk;

        ofm_clock_gate u_read_gate (
          .clk         (clk),
          .enable      (reset || (build_first && build_set == set && build_phase == phase)),
          .test_enable (scan_mode),
          .gated_clk   (read_clk)
        );

        reg [SHARE*8*RW-1:0] read_part;

        always @(posedge read_clk)
          for (c = 0; c < SHARE; c = c + 1)
            if (reset)
              read_part[c*8*RW +: 8*RW] <= {8{13'h1fff, 4'd0}};
            else
              read_part[c*8*RW +: 8*RW] <= {build_read_entry[c*RW +: RW], read_part[c*8*RW + RW +: 7*RW]};

        assign read_entries[FIRST*8*RW +: SHARE*8*RW] = read_part;

      end

      assign read_table[set] = read_entries;

    end
  endgenerate

  // Keep the writer's tables as the newer period's and the older period's
  // The writer steps beyond its own period only into the newer one, so it needs no select there.
  // The newer tables move to the older ones at each commit, before the builders overwrite them.
  // Neither has a reset. The writer takes no word of a period whose data count is 0, and every
  // count other than 0 comes with a build, so the tables are never used before they are written.
  wire [CLIENTS*8*13-1:0] u_newer;
  wire [CLIENTS*8*7-1:0]  q_newer;

  generate
    for (phase = 0; phase < PHASES; phase = phase + 1) begin : g_writer_phase

      localparam FIRST = phase * BUILDERS;
      localparam SHARE = (CLIENTS - FIRST < BUILDERS) ? CLIENTS - FIRST : BUILDERS;

      wire writer_clk;

      ofm_clock_gate u_writer_gate (
        .clk         (clk),
        .enable      (build_second && build_phase == phase),
        .test_enable (scan_mode),
        .gated_clk   (writer_clk)
      );

      reg [SHARE*8*13-1:0] u_part;
      reg [SHARE*8*7-1:0]  q_part;

      always @(posedge writer_clk)
        for (c = 0; c < SHARE; c = c + 1) begin
          u_part[c*8*13 +: 8*13] <= {build_u_entry[c*13 +: 13], u_part[c*8*13 + 13 +: 7*13]};
          q_part[c*8*7 +: 8*7] <= {build_q_entry[c*7 +: 7], q_part[c*8*7 + 7 +: 7*7]};
        end

      assign u_newer[FIRST*8*13 +: SHARE*8*13] = u_part;
      assign q_newer[FIRST*8*7 +: SHARE*8*7]   = q_part;

    end
  endgenerate

  wire older_clk;

  ofm_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_mode),
    .gated_clk   (older_clk)
  );

  reg [CLIENTS*8*13-1:0] u_older;
  reg [CLIENTS*8*7-1:0]  q_older;

  always @(posedge older_clk) begin
    u_older <= u_newer;
    q_older <= q_newer;
  end

  assign table_u = {u_older, u_newer};
  assign table_q = {q_older, q_newer};

endmodule
