// APB slave and register crossing

module ofm_apb (
  input  wire        pclk,
  input  wire        apb_reset,
  input  wire        core_reset_pclk,
  input  wire [11:0] apb_addr,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [31:0] apb_wdata,
  output wire [31:0] apb_rdata,
  output wire        apb_ready,
  output wire        apb_slverr,
  output wire        apb_irq,

  input  wire        clk,
  input  wire        core_reset,
  input  wire        apb_reset_clk,
  output reg         reg_access,
  output wire [11:0] reg_addr,
  output wire        reg_write,
  output wire [31:0] reg_wdata,
  input  wire [31:0] reg_rdata,
  input  wire        reg_err,
  input  wire        core_irq
);

  localparam IDLE    = 2'd0;
  localparam HOLD    = 2'd1;
  localparam REQUEST = 2'd2;

  // APB side state
  reg  [1:0]  state;
  reg         request;
  reg         ready;
  reg         slave_error;
  reg  [31:0] read_data;
  reg  [11:0] hold_addr;
  reg         hold_write;
  reg  [31:0] hold_wdata;
  wire        ack_pclk;
  wire        irq_pclk;
  wire        core_down;

  // Core side state
  wire        request_clk;
  wire        apb_down;
  reg         sync_settle1;
  reg         sync_settle2;
  reg         armed;
  reg         ack;
  reg  [31:0] return_rdata;
  reg         return_err;

  wire access_phase = apb_sel && apb_enable && !ready;

  // Bring the acknowledge and the interrupt into the APB domain
  ofm_sync u_ack_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (ack),
    .q     (ack_pclk)
  );

  ofm_sync u_irq_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (core_irq),
    .q     (irq_pclk)
  );

  // Take the core reset through two pclk flops
  // The core reset is asserted asynchronously, so the flops that complete an access must not each
  // sample it. They see this copy, which changes only at a pclk edge. The raw reset only holds back
  // the request: a core that leaves a short reset before this copy rises must not take an access
  // begun before it. Where state and request disagree at that edge, request stays low in REQUEST
  // or is cleared in HOLD and IDLE, and the access ends with the copy.
  ofm_sync u_core_down_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (core_reset_pclk),
    .q     (core_down)
  );

  // Sequence one access through the crossing
  always @(posedge pclk)
    if (apb_reset) begin
      state       <= IDLE;
      request     <= 1'b0;
      ready       <= 1'b0;
      slave_error <= 1'b0;
      read_data   <= 32'd0;
    end else begin
      ready       <= 1'b0;
      slave_error <= 1'b0;
      read_data   <= 32'd0;
      case (state)
        IDLE: begin
          request <= 1'b0;
          if (access_phase && core_down) begin
            ready       <= 1'b1;
            slave_error <= 1'b1;
          end else if (access_phase && !ack_pclk) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          request <= !core_down && !core_reset_pclk;
          if (core_down) begin
            state       <= IDLE;
            ready       <= 1'b1;
            slave_error <= 1'b1;
          end else if (!core_reset_pclk) begin
            state <= REQUEST;
          end
        end
        default:
          if (core_down) begin
            state       <= IDLE;
            request     <= 1'b0;
            ready       <= 1'b1;
            slave_error <= 1'b1;
          end else if (ack_pclk) begin
            state       <= IDLE;
            request     <= 1'b0;
            ready       <= 1'b1;
            slave_error <= return_err;
            read_data   <= return_rdata;
          end
      endcase
    end

  // Capture the access one cycle ahead of the request
  always @(posedge pclk)
    if (state == IDLE && access_phase && !core_down && !ack_pclk) begin
      hold_addr  <= apb_addr;
      hold_write <= apb_write;
      hold_wdata <= apb_wdata;
    end

  // Keep the outputs low while the APB domain is in reset
  assign apb_ready  = ready && !apb_reset;
  assign apb_slverr = slave_error;
  assign apb_rdata  = read_data;
  assign apb_irq    = irq_pclk && !apb_reset;

  // Bring the request into the core domain
  ofm_sync u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_clk)
  );

  // Take the APB reset through two clk flops, for the same reason
  ofm_sync u_apb_down_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (apb_reset_clk),
    .q     (apb_down)
  );

  // Mark when the synchronizer output follows the request line again
  always @(posedge clk)
    if (core_reset) begin
      sync_settle1 <= 1'b0;
      sync_settle2 <= 1'b0;
    end else begin
      sync_settle1 <= 1'b1;
      sync_settle2 <= sync_settle1;
    end

  // Arm only after the request line has been seen low, so that a request
  // left over from before either reset is never taken
  always @(posedge clk)
    if (core_reset || apb_down)
      armed <= 1'b0;
    else if (sync_settle2 && !request_clk)
      armed <= 1'b1;

  // Run the access for one cycle and acknowledge it
  always @(posedge clk)
    if (core_reset || apb_down) begin
      reg_access <= 1'b0;
      ack        <= 1'b0;
    end else begin
      reg_access <= armed && request_clk && !ack && !reg_access;
      if (reg_access)
        ack <= 1'b1;
      else if (!request_clk)
        ack <= 1'b0;
    end

  // Hold the result for the APB side while the acknowledge is high
  always @(posedge clk)
    if (reg_access) begin
      return_rdata <= reg_rdata;
      return_err   <= reg_err;
    end

  // Drive the register bus straight from the APB domain. The holding registers
  // are stable from before the request rises until the acknowledge is seen,
  // and they are used only in the reg_access cycle.
  assign reg_addr  = hold_addr;
  assign reg_write = hold_write;
  assign reg_wdata = hold_wdata;

endmodule
