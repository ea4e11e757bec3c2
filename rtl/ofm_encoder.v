// Block encoder

module ofm_encoder #(
  parameter CW = 4
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             s8_valid,
  input  wire [3:0]       s8_group,
  input  wire             s8_cal,
  input  wire [8*3-1:0]   s8_lane_type,
  input  wire [8*CW-1:0]  s8_lane_client,
  input  wire [8*13-1:0]  s8_lane_next_count,
  input  wire [511:0]     s8_lane_word,

  output wire             enc_valid,
  output wire [527:0]     enc_block,
  output wire [3:0]       enc_group,
  output wire             enc_cal
);

  localparam TYPE_DATA    = 3'd2;
  localparam TYPE_CONTROL = 3'd3;
  localparam TYPE_FILL    = 3'd4;

  localparam [65:0] IDLE_BLOCK = {2'b10, 8'h1E, 56'd0};
  localparam [65:0] FILL_BLOCK = {2'b10, 8'h1E, {8{7'h1E}}};

  // Encoder input register
  reg             input_valid;
  reg [3:0]       input_group;
  reg             input_cal;
  reg [8*3-1:0]   input_lane_type;
  reg [8*CW-1:0]  input_lane_client;
  reg [8*13-1:0]  input_lane_next_count;
  reg [511:0]     input_lane_word;

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_group <= 4'd0;
      input_cal <= 1'b0;
      input_lane_type <= 24'd0;
    end else begin
      input_valid <= s8_valid;
      input_group <= s8_group;
      input_cal <= s8_cal;
      input_lane_type <= s8_lane_type;
    end
  end

  always @(posedge clk) begin
    input_lane_client <= s8_lane_client;
    input_lane_next_count <= s8_lane_next_count;
    input_lane_word <= s8_lane_word;
  end

  // Build one block per lane, idle for stuff, unassigned slots and unused codes
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [2:0]  lane_type;
      wire [7:0]  client;
      wire [65:0] control_block;
      reg  [65:0] block;

      assign lane_type = input_lane_type[lane*3 +: 3];
      assign client = {{(8-CW){1'b0}}, input_lane_client[lane*CW +: CW]};
      assign control_block = {2'b10, 8'h4B, client, 3'd0, input_lane_next_count[lane*13 +: 13], 4'h5, 28'd0};

      always @* begin
        case (lane_type)
          TYPE_DATA:    block = {2'b01, input_lane_word[lane*64 +: 64]};
          TYPE_CONTROL: block = control_block;
          TYPE_FILL:    block = FILL_BLOCK;
          default:      block = IDLE_BLOCK;
        endcase
      end

      assign enc_block[lane*66 +: 66] = block;
    end
  endgenerate

  assign enc_valid = input_valid;
  assign enc_group = input_group;
  assign enc_cal = input_cal;

endmodule
