// Two-flop synchronizer

module ofm_sync (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output wire q
);

  reg first_stage;
  reg second_stage;

  // Sample into the first stage only
  always @(posedge clk)
    if (reset) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end

  assign q = second_stage;

endmodule
