// Read transport and lane select

module ofm_read_path #(
  parameter CW = 4
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             s2_valid,
  input  wire [3:0]       s2_group,
  input  wire             s2_cal,
  input  wire [3:0]       s2_base,
  input  wire [8*3-1:0]   s2_lane_type,
  input  wire [8*CW-1:0]  s2_lane_client,
  input  wire [8*13-1:0]  s2_lane_next_count,

  input  wire [16*64-1:0] bank_read_data,

  output reg              s8_valid,
  output reg  [3:0]       s8_group,
  output reg              s8_cal,
  output reg  [8*3-1:0]   s8_lane_type,
  output reg  [8*CW-1:0]  s8_lane_client,
  output reg  [8*13-1:0]  s8_lane_next_count,
  output reg  [511:0]     s8_lane_word
);

  localparam STAGES = 5;
  localparam TYPE_DATA = 3'd2;

  // Grant fields for cycles 3 to 7, stage 0 being cycle 3, the base up to cycle 6
  reg [STAGES-1:0]        stage_valid;
  reg [STAGES*4-1:0]      stage_group;
  reg [STAGES-1:0]        stage_cal;
  reg [(STAGES-1)*4-1:0]  stage_base;
  reg [STAGES*24-1:0]     stage_lane_type;
  reg [STAGES*8*CW-1:0]   stage_lane_client;
  reg [STAGES*104-1:0]    stage_lane_next_count;

  // Transport of every bank, cycles 6 and 7
  reg [16*64-1:0]         transport_near;
  reg [16*64-1:0]         transport_far;

  // One-hot bank choice per lane for cycle 7, empty on lanes without data
  wire [3:0]              next_base;
  wire [8*3-1:0]          next_type;
  wire [8*16-1:0]         next_select;
  reg  [8*16-1:0]         lane_select;
  wire [8*3-1:0]          select_type;
  reg  [511:0]            lane_word;

  integer lane;
  integer bank;

  // Shift the control fields of the grant
  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= {STAGES{1'b0}};
      stage_group <= {STAGES*4{1'b0}};
      stage_cal <= {STAGES{1'b0}};
      stage_base <= {(STAGES-1)*4{1'b0}};
      stage_lane_type <= {STAGES*24{1'b0}};
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], s2_valid};
      stage_group <= {stage_group[(STAGES-1)*4-1:0], s2_group};
      stage_cal <= {stage_cal[STAGES-2:0], s2_cal};
      stage_base <= {stage_base[(STAGES-2)*4-1:0], s2_base};
      stage_lane_type <= {stage_lane_type[(STAGES-1)*24-1:0], s2_lane_type};
    end
  end

  // Shift the lane fields that are qualified by the type
  always @(posedge clk) begin
    stage_lane_client <= {stage_lane_client[(STAGES-1)*8*CW-1:0], s2_lane_client};
    stage_lane_next_count <= {stage_lane_next_count[(STAGES-1)*104-1:0], s2_lane_next_count};
  end

  // Move bank data toward the lane select
  always @(posedge clk) begin
    transport_near <= bank_read_data;
    transport_far <= transport_near;
  end

  assign next_base = stage_base[(STAGES-2)*4 +: 4];
  assign next_type = stage_lane_type[(STAGES-2)*24 +: 24];
  assign select_type = stage_lane_type[(STAGES-1)*24 +: 24];

  // Decode the rotation a cycle ahead to keep the wide select shallow
  genvar select_lane;
  generate
    for (select_lane = 0; select_lane < 8; select_lane = select_lane + 1) begin : g_select
      wire [3:0] bank_index;

      assign bank_index = next_base + select_lane;
      assign next_select[select_lane*16 +: 16] = (next_type[select_lane*3 +: 3] == TYPE_DATA) ? (16'd1 << bank_index) : 16'd0;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      lane_select <= {8*16{1'b0}};
    else
      lane_select <= next_select;
  end

  // Rotate banks onto lanes, leaving zero on lanes without data
  always @* begin
    lane_word = {512{1'b0}};
    for (lane = 0; lane < 8; lane = lane + 1)
      for (bank = 0; bank < 16; bank = bank + 1)
        lane_word[lane*64 +: 64] = lane_word[lane*64 +: 64] | ({64{lane_select[lane*16 + bank]}} & transport_far[bank*64 +: 64]);
  end

  // Register the grant and its lanes for cycle 8
  always @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
      s8_group <= 4'd0;
      s8_cal <= 1'b0;
      s8_lane_type <= 24'd0;
    end else begin
      s8_valid <= stage_valid[STAGES-1];
      s8_group <= stage_group[(STAGES-1)*4 +: 4];
      s8_cal <= stage_cal[STAGES-1];
      s8_lane_type <= select_type;
    end
  end

  always @(posedge clk) begin
    s8_lane_client <= stage_lane_client[(STAGES-1)*8*CW +: 8*CW];
    s8_lane_next_count <= stage_lane_next_count[(STAGES-1)*104 +: 104];
    s8_lane_word <= lane_word;
  end

endmodule
