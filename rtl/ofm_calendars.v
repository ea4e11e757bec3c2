// Calendars and slot lists

module ofm_calendars #(
  parameter CLIENTS = 16,
  parameter CW      = (CLIENTS > 16) ? 5 : 4
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_mode,

  input  wire                   cal_write,
  input  wire                   cal_write_select,
  input  wire [6:0]             cal_write_slot,
  input  wire [CW:0]            cal_write_entry,
  input  wire                   cal_read_select,
  input  wire [6:0]             cal_read_slot,
  output reg  [CW:0]            cal_read_entry,

  output wire [1:0]             cal_ready,
  output wire [2*80*(CW+1)-1:0] cal_entries,
  output wire [2*CLIENTS*7-1:0] cal_slot_count,
  output wire [2*CLIENTS*7-1:0] cal_list_base,
  output wire [2*80*7-1:0]      cal_slot_list,
  output wire [2*80*3-1:0]      cal_slot_ord
);

  localparam EW = CW + 1;

  // Build schedule, counted in cycles after the write
  localparam COUNT_LAST   = 79;
  localparam PREFIX_FIRST = 81;
  localparam PLACE_FIRST  = PREFIX_FIRST + CLIENTS - 1;
  localparam PLACE_LAST   = PLACE_FIRST + 79;
  localparam LOAD_STEP    = PLACE_LAST + 2;

  // Read one entry for the register file
  always @(*) begin : read_port
    integer s;
    cal_read_entry = {EW{1'b0}};
    for (s = 0; s < 80; s = s + 1)
      if (cal_read_slot == s[6:0])
        cal_read_entry = cal_read_select ? cal_entries[(80 + s)*EW +: EW] : cal_entries[s*EW +: EW];
  end

  genvar a;

  generate
    for (a = 0; a < 2; a = a + 1) begin : calendar

      reg  [80*EW-1:0]     entries;
      wire                 start = cal_write && cal_write_select == a;

      // Store the written entry and restart the build
      always @(posedge clk) begin : store
        integer s;
        if (reset)
          entries <= {80*EW{1'b0}};
        else if (start)
          for (s = 0; s < 80; s = s + 1)
            if (cal_write_slot == s[6:0])
              entries[s*EW +: EW] <= cal_write_entry;
      end

      assign cal_entries[a*80*EW +: 80*EW] = entries;

      // Restart from a local flop to keep the wide clears off the write path
      reg restart;

      always @(posedge clk)
        if (reset)
          restart <= 1'b0;
        else
          restart <= start;

      // Build sequence
      reg         building;
      reg         ready;
      reg  [7:0]  step;
      reg  [6:0]  scan_slot;
      wire [31:0] step_count = {24'd0, step};
      wire        load = building && step_count == LOAD_STEP && !start && !restart;

      always @(posedge clk)
        if (reset) begin
          building  <= 1'b0;
          ready     <= 1'b1;
          step      <= 8'd0;
          scan_slot <= 7'd0;
        end else if (start) begin
          ready <= 1'b0;
        end else if (restart) begin
          building  <= 1'b1;
          step      <= 8'd0;
          scan_slot <= 7'd0;
        end else if (building) begin
          step      <= step + 8'd1;
          scan_slot <= (step_count == PLACE_FIRST - 1) ? 7'd0 : scan_slot + 7'd1;
          if (load) begin
            building <= 1'b0;
            ready    <= 1'b1;
          end
        end

      assign cal_ready[a] = ready;

      // Read the scanned entry
      reg  [EW-1:0] scan_entry;
      reg           scan_in_range;

      always @(*) begin : scan_read
        integer s;
        scan_entry = {EW{1'b0}};
        for (s = 0; s < 80; s = s + 1)
          if (scan_slot == s[6:0])
            scan_entry = entries[s*EW +: EW];
      end

      // Leave out entries that name no client
      always @(*) begin : scan_range
        integer c;
        scan_in_range = 1'b0;
        for (c = 0; c < CLIENTS; c = c + 1)
          if (scan_entry[CW-1:0] == c[CW-1:0])
            scan_in_range = 1'b1;
      end

      reg           scan_count;
      reg           scan_place;
      reg  [6:0]    scan_slot_last;
      reg  [CW-1:0] scan_client;
      reg           scan_member;

      always @(posedge clk)
        if (reset || restart) begin
          scan_count     <= 1'b0;
          scan_place     <= 1'b0;
          scan_slot_last <= 7'd0;
          scan_client    <= {CW{1'b0}};
          scan_member    <= 1'b0;
        end else begin
          scan_count     <= building && step_count <= COUNT_LAST;
          scan_place     <= building && step_count >= PLACE_FIRST && step_count <= PLACE_LAST;
          scan_slot_last <= scan_slot;
          scan_client    <= scan_entry[CW-1:0];
          scan_member    <= scan_entry[CW] && scan_in_range;
        end

      // Select the scanned client
      reg [CLIENTS-1:0] client_hit;

      always @(*) begin : scan_decode
        integer c;
        for (c = 0; c < CLIENTS; c = c + 1)
          client_hit[c] = scan_member && scan_client == c[CW-1:0];
      end

      // Clock the working registers only while building
      wire work_clk;

      ofm_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (reset || restart || building),
        .test_enable (scan_mode),
        .gated_clk   (work_clk)
      );

      reg  [CLIENTS*7-1:0] count_work;
      reg  [CLIENTS*3-1:0] group_work;
      reg  [CLIENTS*7-1:0] next_work;
      reg  [6:0]           running;
      reg  [80*7-1:0]      list_work;
      reg  [80*3-1:0]      ord_work;
      reg  [2:0]           group_ordinal;
      reg  [6:0]           list_index;
      wire                 group_start = scan_slot_last[2:0] == 3'd0;

      always @(*) begin : client_select
        integer c;
        group_ordinal = 3'd0;
        list_index    = 7'd0;
        for (c = 0; c < CLIENTS; c = c + 1)
          if (client_hit[c]) begin
            group_ordinal = group_work[c*3 +: 3];
            list_index    = next_work[c*7 +: 7];
          end
        if (group_start)
          group_ordinal = 3'd0;
      end

      // Count slots per client and number them within each group
      always @(posedge work_clk) begin : count
        integer c;
        integer s;
        if (reset || restart) begin
          count_work <= {CLIENTS*7{1'b0}};
          group_work <= {CLIENTS*3{1'b0}};
          ord_work   <= {80*3{1'b0}};
        end else if (scan_count) begin
          for (c = 0; c < CLIENTS; c = c + 1) begin
            count_work[c*7 +: 7] <= count_work[c*7 +: 7] + {6'd0, client_hit[c]};
            group_work[c*3 +: 3] <= (group_start ? 3'd0 : group_work[c*3 +: 3]) + {2'd0, client_hit[c]};
          end
          for (s = 0; s < 80; s = s + 1)
            if (scan_slot_last == s[6:0])
              ord_work[s*3 +: 3] <= group_ordinal;
        end
      end

      // Turn the counts into run starts, one client per cycle
      always @(posedge work_clk) begin : prefix
        integer c;
        if (reset || restart) begin
          next_work <= {CLIENTS*7{1'b0}};
          running   <= 7'd0;
        end else if (building && step_count >= PREFIX_FIRST && step_count <= PLACE_FIRST) begin
          for (c = 0; c < CLIENTS; c = c + 1)
            if (step_count == PREFIX_FIRST + c) begin
              next_work[c*7 +: 7] <= running;
              running             <= running + count_work[c*7 +: 7];
            end
        end else if (scan_place) begin
          for (c = 0; c < CLIENTS; c = c + 1)
            next_work[c*7 +: 7] <= next_work[c*7 +: 7] + {6'd0, client_hit[c]};
        end
      end

      // Place each slot at the next free position of its client's run
      always @(posedge work_clk) begin : place
        integer s;
        if (reset || restart)
          list_work <= {80*7{1'b0}};
        else if (scan_place && scan_member)
          for (s = 0; s < 80; s = s + 1)
            if (list_index == s[6:0])
              list_work[s*7 +: 7] <= scan_slot_last;
      end

      // Keep the run starts of the finished build
      // The counts, lists and ordinals are used where they are built. Only the inactive calendar is
      // ever rebuilt, and no unit reads the inactive calendar while no switch is pending, which is
      // the only time it can be written. The run starts move on during the placement and are kept
      // apart.
      wire result_clk;

      ofm_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (reset || load),
        .test_enable (scan_mode),
        .gated_clk   (result_clk)
      );

      reg  [CLIENTS*7-1:0] list_base;

      always @(posedge result_clk)
        if (reset)
          list_base <= {CLIENTS*7{1'b0}};
        else if (load)
          list_base <= {next_work[(CLIENTS-1)*7-1:0], 7'd0};

      assign cal_slot_count[a*CLIENTS*7 +: CLIENTS*7] = count_work;
      assign cal_list_base[a*CLIENTS*7 +: CLIENTS*7]  = list_base;
      assign cal_slot_list[a*80*7 +: 80*7]             = list_work;
      assign cal_slot_ord[a*80*3 +: 80*3]              = ord_work;

    end
  endgenerate

endmodule
