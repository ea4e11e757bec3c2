// Reset synchronizer

module ofm_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire reset
);

  reg first_stage;
  reg second_stage;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end

  // Bypass the flops in test mode so that the tester drives reset directly
  assign reset = scan_mode ? !rst_n : !second_stage;

endmodule
