// Core register file

module ofm_core_regs #(
  parameter CLIENTS    = 16,
  parameter CW         = (CLIENTS > 16) ? 5 : 4,
  parameter POOL_DEPTH = 80,
  parameter FIFO_DEPTH = 14
) (
  input  wire                  clk,
  input  wire                  reset,

  input  wire                  reg_access,
  input  wire [11:0]           reg_addr,
  input  wire                  reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0]           reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [31:0]           reg_rdata,
  output reg                   reg_err,
  output reg                   core_irq,

  output reg  [CLIENTS-1:0]    client_enable,
  output reg  [CLIENTS*13-1:0] nominal_count0,
  output reg  [CLIENTS*13-1:0] nominal_count1,
  output reg                   switch_request,
  input  wire                  cal_active,
  input  wire                  switch_pending,
  input  wire [1:0]            cal_ready,
  input  wire [15:0]           read_round,

  output reg                   cal_write,
  output reg                   cal_write_select,
  output reg  [6:0]            cal_write_slot,
  output reg  [CW:0]           cal_write_entry,
  output wire                  cal_read_select,
  output wire [6:0]            cal_read_slot,
  input  wire [CW:0]           cal_read_entry,

  input  wire [CLIENTS*13-1:0] count_current,
  input  wire [CLIENTS*13-1:0] count_next,
  input  wire [CLIENTS*4-1:0]  accept_inc,
  input  wire [CLIENTS*4-1:0]  drop_inc,
  input  wire [CLIENTS*4-1:0]  underflow_inc,
  input  wire [3:0]            pool_drop_inc,
  input  wire [7:0]            pool_peak,
  output reg                   pool_peak_clear
);

  localparam [31:0] ID_VALUE     = 32'h4F464D01;
  localparam [31:0] CONFIG_VALUE = (FIFO_DEPTH << 16) | (POOL_DEPTH << 8) | CLIENTS;

  // Address decode
  wire [9:0] word = reg_addr[11:2];
  wire       aligned = reg_addr[1:0] == 2'd0;
  wire [4:0] index = word[4:0];
  reg        index_valid;

  // Accept client numbers below CLIENTS
  always @(*) begin : index_check
    integer c;
    index_valid = 1'b0;
    for (c = 0; c < CLIENTS; c = c + 1)
      if (index == c[4:0])
        index_valid = 1'b1;
  end

  wire hit_id          = aligned && word == 10'h000;
  wire hit_config      = aligned && word == 10'h001;
  wire hit_control     = aligned && word == 10'h002;
  wire hit_status      = aligned && word == 10'h003;
  wire hit_irq_status  = aligned && word == 10'h004;
  wire hit_irq_enable  = aligned && word == 10'h005;
  wire hit_pool_peak   = aligned && word == 10'h006;
  wire hit_round       = aligned && word == 10'h007;
  wire hit_setup       = aligned && word[9:5] == 5'h02 && index_valid;
  wire hit_count       = aligned && word[9:5] == 5'h03 && index_valid;
  wire hit_words       = aligned && word[9:5] == 5'h0C && index_valid;
  wire hit_drops       = aligned && word[9:5] == 5'h0D && index_valid;
  wire hit_underflows  = aligned && word[9:5] == 5'h0E && index_valid;
  wire hit_pool_drops  = aligned && word == 10'h1E0;

  // Calendar window: 0x200 to 0x33C and 0x400 to 0x53C
  wire       calendar_area = reg_addr[11:9] == 3'b001 || reg_addr[11:9] == 3'b010;
  wire       hit_calendar  = aligned && calendar_area && reg_addr[8:2] < 7'd80;
  wire       calendar      = reg_addr[10];

  wire hit_any = hit_id || hit_config || hit_control || hit_status ||
                 hit_irq_status || hit_irq_enable || hit_pool_peak || hit_round ||
                 hit_setup || hit_count || hit_words || hit_drops ||
                 hit_underflows || hit_pool_drops || hit_calendar;

  // Refusals
  wire switch_allowed   = !switch_pending && cal_ready[~cal_active];
  wire calendar_allowed = !switch_pending && calendar != cal_active;
  wire refuse_switch    = hit_control && reg_write && reg_wdata[0] && !switch_allowed;
  wire refuse_calendar  = hit_calendar && reg_write && !calendar_allowed;

  always @(*)
    reg_err = !hit_any || refuse_switch || refuse_calendar;

  wire write_ok = reg_access && reg_write && !reg_err;

  // Calendar read port
  assign cal_read_select = calendar;
  assign cal_read_slot   = reg_addr[8:2];

  // Client setup

  always @(posedge clk) begin : setup
    integer c;
    if (reset) begin
      client_enable  <= {CLIENTS{1'b0}};
      nominal_count0 <= {CLIENTS*13{1'b0}};
      nominal_count1 <= {CLIENTS*13{1'b0}};
    end else if (write_ok && hit_setup) begin
      for (c = 0; c < CLIENTS; c = c + 1)
        if (index == c[4:0]) begin
          client_enable[c]         <= reg_wdata[31];
          nominal_count0[c*13 +: 13] <= reg_wdata[12:0];
          nominal_count1[c*13 +: 13] <= reg_wdata[25:13];
        end
    end
  end

  // Register the command pulses
  always @(posedge clk)
    if (reset) begin
      switch_request   <= 1'b0;
      cal_write        <= 1'b0;
      cal_write_select <= 1'b0;
      cal_write_slot   <= 7'd0;
      cal_write_entry  <= {CW+1{1'b0}};
      pool_peak_clear  <= 1'b0;
    end else begin
      switch_request  <= write_ok && hit_control && reg_wdata[0];
      cal_write       <= write_ok && hit_calendar;
      pool_peak_clear <= write_ok && hit_pool_peak;
      if (write_ok && hit_calendar) begin
        cal_write_select <= calendar;
        cal_write_slot   <= reg_addr[8:2];
        cal_write_entry  <= {reg_wdata[7], reg_wdata[CW-1:0]};
      end
    end

  // Register the counter increments
  reg  [CLIENTS*4-1:0] accept_step;
  reg  [CLIENTS*4-1:0] drop_step;
  reg  [CLIENTS*4-1:0] underflow_step;
  reg  [3:0]           pool_drop_step;
  reg                  switch_pending_last;

  always @(posedge clk)
    if (reset) begin
      accept_step         <= {CLIENTS*4{1'b0}};
      drop_step           <= {CLIENTS*4{1'b0}};
      underflow_step      <= {CLIENTS*4{1'b0}};
      pool_drop_step      <= 4'd0;
      switch_pending_last <= 1'b0;
    end else begin
      accept_step         <= accept_inc;
      drop_step           <= drop_inc;
      underflow_step      <= underflow_inc;
      pool_drop_step      <= pool_drop_inc;
      switch_pending_last <= switch_pending;
    end

  // Count, wrapping at 32 bits
  reg [CLIENTS*32-1:0] words;
  reg [CLIENTS*32-1:0] drops;
  reg [CLIENTS*32-1:0] underflows;
  reg [31:0]           pool_drops;

  always @(posedge clk) begin : count
    integer c;
    if (reset) begin
      words      <= {CLIENTS*32{1'b0}};
      drops      <= {CLIENTS*32{1'b0}};
      underflows <= {CLIENTS*32{1'b0}};
      pool_drops <= 32'd0;
    end else begin
      for (c = 0; c < CLIENTS; c = c + 1) begin
        words[c*32 +: 32]      <= words[c*32 +: 32] + {28'd0, accept_step[c*4 +: 4]};
        drops[c*32 +: 32]      <= drops[c*32 +: 32] + {28'd0, drop_step[c*4 +: 4]};
        underflows[c*32 +: 32] <= underflows[c*32 +: 32] + {28'd0, underflow_step[c*4 +: 4]};
      end
      pool_drops <= pool_drops + {28'd0, pool_drop_step};
    end
  end

  // Interrupt status and enable
  reg  [3:0] irq_status;
  reg  [3:0] irq_enable;
  wire [3:0] irq_event;

  assign irq_event[0] = |drop_step;
  assign irq_event[1] = |underflow_step;
  assign irq_event[2] = |pool_drop_step;
  assign irq_event[3] = switch_pending_last && !switch_pending;

  // Let an event win over a clear in the same cycle
  wire [3:0] irq_clear = (write_ok && hit_irq_status) ? reg_wdata[3:0] : 4'd0;

  always @(posedge clk)
    if (reset) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      core_irq   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_ok && hit_irq_enable)
        irq_enable <= reg_wdata[3:0];
      core_irq <= |(irq_status & irq_enable);
    end

  // Read multiplexer
  always @(*) begin : read_mux
    integer c;
    reg_rdata = 32'd0;
    if (hit_id)
      reg_rdata = ID_VALUE;
    if (hit_config)
      reg_rdata = CONFIG_VALUE;
    if (hit_status)
      reg_rdata = {28'd0, cal_ready, switch_pending, cal_active};
    if (hit_irq_status)
      reg_rdata = {28'd0, irq_status};
    if (hit_irq_enable)
      reg_rdata = {28'd0, irq_enable};
    if (hit_pool_peak)
      reg_rdata = {24'd0, pool_peak};
    if (hit_round)
      reg_rdata = {16'd0, read_round};
    if (hit_pool_drops)
      reg_rdata = pool_drops;
    if (hit_calendar)
      reg_rdata = {24'd0, cal_read_entry[CW], {7-CW{1'b0}}, cal_read_entry[CW-1:0]};
    for (c = 0; c < CLIENTS; c = c + 1)
      if (index == c[4:0]) begin
        if (hit_setup)
          reg_rdata = {client_enable[c], 5'd0, nominal_count1[c*13 +: 13], nominal_count0[c*13 +: 13]};
        if (hit_count)
          reg_rdata = {3'd0, count_next[c*13 +: 13], 3'd0, count_current[c*13 +: 13]};
        if (hit_words)
          reg_rdata = words[c*32 +: 32];
        if (hit_drops)
          reg_rdata = drops[c*32 +: 32];
        if (hit_underflows)
          reg_rdata = underflows[c*32 +: 32];
      end
  end

endmodule
