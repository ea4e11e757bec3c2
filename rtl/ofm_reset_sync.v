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

  // Bypass the flops in test mode so that the tester drives reset directly.
  // The choice is written as two kept terms, so that the layout can hold the
  // gates of the raw reset as they are: where its repair rebuilt the choice
  // into the logic behind, the raw reset reached the data inputs of the
  // registers past the synchronizer even with scan_mode held at 0.
  (* keep *) wire test_reset = scan_mode & !rst_n;
  (* keep *) wire func_reset = !scan_mode & !second_stage;
  assign reset = test_reset | func_reset;

endmodule
