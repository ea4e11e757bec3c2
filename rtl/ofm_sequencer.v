// Read sequencer

module ofm_sequencer #(
  parameter FIFO_DEPTH = 14
) (
  input  wire        clk,
  input  wire        reset,

  input  wire        fifo_pop,
  input  wire        switch_request,

  output reg         s1_valid,
  output reg  [3:0]  s1_group,
  output reg  [15:0] s1_round,
  output reg         s1_cal,

  output wire [15:0] read_round,
  output reg         cal_active,
  output reg         switch_pending,
  output reg  [9:0]  switch_period
);

  reg  [4:0]  credits;
  reg         pop_seen;
  reg  [3:0]  next_group;
  reg  [15:0] next_round;
  wire        grant;
  wire        flip;
  wire        grant_cal;

  // Grant whenever the output FIFO has a free entry for it
  assign grant = !reset && credits != 5'd0;

  // Switch with the first group of the switch period
  assign flip = switch_pending && next_group == 4'd0 && next_round == {switch_period, 6'd0};
  assign grant_cal = cal_active ^ flip;

  // Count credits, taking a returned one a cycle after the transfer
  always @(posedge clk)
    if (reset) begin
      credits  <= FIFO_DEPTH[4:0];
      pop_seen <= 1'b0;
    end else begin
      credits  <= credits - {4'd0, grant} + {4'd0, pop_seen};
      pop_seen <= fifo_pop;
    end

  // Walk the slot groups
  always @(posedge clk)
    if (reset) begin
      next_group <= 4'd0;
      next_round <= 16'd0;
    end else if (grant) begin
      next_group <= (next_group == 4'd9) ? 4'd0 : next_group + 4'd1;
      if (next_group == 4'd9)
        next_round <= next_round + 16'd1;
    end

  // Register the granted group
  always @(posedge clk)
    if (reset) begin
      s1_valid <= 1'b0;
      s1_group <= 4'd0;
      s1_round <= 16'd0;
      s1_cal   <= 1'b0;
    end else begin
      s1_valid <= grant;
      if (grant) begin
        s1_group <= next_group;
        s1_round <= next_round;
        s1_cal   <= grant_cal;
      end
    end

  assign read_round = s1_round;

  // Count a request in the period of the latest grant, this cycle's included
  // The engine fixes the next period's counts from decisions loaded in the cycle of that
  // period's first grant, so a request in that cycle must already belong to the new period.
  wire [9:0]  request_period = grant ? next_round[15:6] : read_round[15:6];

  // Track a calendar switch from the request to its first grant
  always @(posedge clk)
    if (reset) begin
      cal_active     <= 1'b0;
      switch_pending <= 1'b0;
      switch_period  <= 10'd0;
    end else if (grant && flip) begin
      cal_active     <= ~cal_active;
      switch_pending <= 1'b0;
    end else if (switch_request && !switch_pending) begin
      switch_pending <= 1'b1;
      switch_period  <= request_period + 10'd2;
    end

endmodule
