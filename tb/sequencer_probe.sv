// Sequencer probe of the RTL bench

module sequencer_probe (
  input  logic        clk,
  input  logic        switch_request,
  input  logic        grant,
  input  logic [3:0]  next_group,
  input  logic [15:0] next_round,
  output logic        bound,
  output logic [31:0] requests,
  output logic [63:0] request_ps,
  output logic        request_grant,
  output logic [3:0]  request_group,
  output logic [15:0] request_round
);

  timeunit 1ns;
  timeprecision 1ps;

  assign bound = 1'b1;

  // Record each switch request pulse with the grant of its cycle
  // The values are taken at the falling edge of clk, where the core's values of the cycle have
  // settled, and the time through a variable, because Verilator drops the fraction of $realtime
  // when it is cast within an expression.
  realtime now;

  initial requests = '0;

  always @(negedge clk)
    if (switch_request === 1'b1) begin
      now = $realtime;
      requests      <= requests + 32'd1;
      request_ps    <= 64'(longint'(now * 1000.0));
      request_grant <= grant;
      request_group <= next_group;
      request_round <= next_round;
    end

endmodule

// Only the RTL has this hierarchy, so the probe is bound from here and never named by the bench
bind dorado_ofm_tb sequencer_probe sequencer_probe (
  .clk            (clk),
  .switch_request (dut.switch_request),
  .grant          (dut.u_sequencer.grant),
  .next_group     (dut.u_sequencer.next_group),
  .next_round     (dut.u_sequencer.next_round),
  .bound          (probe_bound),
  .requests       (probe_requests),
  .request_ps     (probe_request_ps),
  .request_grant  (probe_grant),
  .request_group  (probe_group),
  .request_round  (probe_round)
);
