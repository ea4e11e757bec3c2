// Ingress ranking

module ofm_ingress #(
  parameter CLIENTS = 16,
  parameter CW      = (CLIENTS > 16) ? 5 : 4
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire [7:0]           rx_valid,
  input  wire [8*CW-1:0]      rx_client,
  input  wire [511:0]         rx_data,
  output reg  [7:0]           ing_valid,
  output reg  [8*CW-1:0]      ing_client,
  output reg  [8*3-1:0]       ing_rank,
  output reg  [511:0]         ing_data,
  output reg  [CLIENTS*4-1:0] ing_count
);

  // Input flops
  reg [7:0]      input_valid;
  reg [8*CW-1:0] input_client;
  reg [511:0]    input_data;

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 8'd0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always @(posedge clk) begin
    input_client <= rx_client;
    input_data <= rx_data;
  end

  // Drop lanes whose client is out of range
  reg [7:0] lane_valid;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      lane_valid[lane] = input_valid[lane] && ({{(32-CW){1'b0}}, input_client[lane*CW +: CW]} < CLIENTS);
  end

  // Compare every pair of lanes once
  reg [63:0] same_client;
  integer other;

  always @(*) begin
    same_client = 64'd0;
    for (lane = 0; lane < 8; lane = lane + 1)
      for (other = 0; other < lane; other = other + 1)
        same_client[lane*8 + other] = lane_valid[other] &&
                                      (input_client[other*CW +: CW] == input_client[lane*CW +: CW]);
  end

  // Rank each lane among the lanes below it
  reg [8*3-1:0] lane_rank;
  reg [2:0]     rank_sum;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      rank_sum = 3'd0;
      for (other = 0; other < lane; other = other + 1)
        rank_sum = rank_sum + {2'd0, same_client[lane*8 + other]};
      lane_rank[lane*3 +: 3] = rank_sum;
    end
  end

  // Count the words of each client
  reg [CLIENTS*4-1:0] client_count;
  reg [3:0]           count_sum;
  integer client;

  always @(*) begin
    for (client = 0; client < CLIENTS; client = client + 1) begin
      count_sum = 4'd0;
      for (lane = 0; lane < 8; lane = lane + 1)
        count_sum = count_sum + {3'd0, lane_valid[lane] && (input_client[lane*CW +: CW] == client[CW-1:0])};
      client_count[client*4 +: 4] = count_sum;
    end
  end

  // Rank and count registers
  always @(posedge clk) begin
    if (reset) begin
      ing_valid <= 8'd0;
      ing_count <= {CLIENTS*4{1'b0}};
    end else begin
      ing_valid <= lane_valid;
      ing_count <= client_count;
    end
  end

  always @(posedge clk) begin
    ing_client <= input_client;
    ing_rank <= lane_rank;
    ing_data <= input_data;
  end

endmodule
