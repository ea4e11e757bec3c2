// APB slave probe of the RTL bench

module apb_probe (
  input  logic [1:0] slave_state,
  input  logic       request,
  input  logic       acknowledge,
  input  logic       armed,
  input  logic       set_request,
  output logic       bound,
  output logic [1:0] state_seen,
  output logic       request_seen,
  output logic       acknowledge_seen,
  output logic       armed_seen
);

  timeunit 1ns;
  timeprecision 1ps;

  assign bound            = 1'b1;
  assign state_seen       = slave_state;
  assign request_seen     = request;
  assign acknowledge_seen = acknowledge;
  assign armed_seen       = armed;

  // Set the slave's request flop when the bench asks
  // The flop is written between pclk edges, so the slave's next edge starts from the new value.
  always @(posedge set_request)
    dorado_ofm_tb.dut.u_apb.request = 1'b1;

endmodule

// Only the RTL has this hierarchy, so the probe is bound from here and never named by the bench
bind dorado_ofm_tb apb_probe apb_probe (
  .slave_state      (dut.u_apb.state),
  .request          (dut.u_apb.request),
  .acknowledge      (dut.u_apb.ack_pclk),
  .armed            (dut.u_apb.armed),
  .set_request      (apb_set_request),
  .bound            (apb_probe_bound),
  .state_seen       (apb_probe_state),
  .request_seen     (apb_probe_request),
  .acknowledge_seen (apb_probe_acknowledge),
  .armed_seen       (apb_probe_armed)
);
