// Dorado-OFM top-level testbench

module dorado_ofm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ofm_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONFIG       = 12'h004;
  localparam logic [11:0] REG_CONTROL      = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] REG_POOL_PEAK    = 12'h018;
  localparam logic [11:0] REG_ROUND        = 12'h01C;
  localparam logic [11:0] REG_CLIENT_SETUP = 12'h100;
  localparam logic [11:0] REG_CLIENT_COUNT = 12'h180;
  localparam logic [11:0] REG_CAL0         = 12'h200;
  localparam logic [11:0] REG_CAL1         = 12'h400;
  localparam logic [11:0] REG_WORDS        = 12'h600;
  localparam logic [11:0] REG_DROPS        = 12'h680;
  localparam logic [11:0] REG_UNDERFLOWS   = 12'h700;
  localparam logic [11:0] REG_POOL_DROPS   = 12'h780;

  localparam logic [31:0] ID_VALUE = 32'h4F464D01;

  localparam int READY_HIGH    = 0;
  localparam int READY_PATTERN = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_LOW     = 3;

  localparam int FLOW_OFF  = 0;
  localparam int FLOW_RATE = 1;

  // Core reset as seen by the APB side, in pclk edges after rst_n changes.
  // An access cut by the reset completes at the third edge after rst_n falls,
  // and the release is taken at the fourth or fifth edge after rst_n rises.
  localparam int CORE_RESET_EDGES   = 3;
  localparam int CORE_RELEASE_EDGES = 5;

  // States of the APB slave, for the split run
  localparam logic [1:0] APB_IDLE    = 2'd0;
  localparam logic [1:0] APB_REQUEST = 2'd2;

  // Plusargs
  real   period_ns = 1.0;
  string test_name = "workload";
  int    seed = 1;
  int    corrupt = -1;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   rx_valid = '0;
  logic [8*CW-1:0] rx_client = '0;
  logic [511:0] rx_data = '0;
  wire          tx_valid;
  logic         tx_ready = 1'b0;
  wire  [527:0] tx_block;
  wire  [3:0]   tx_slot_group;
  wire          tx_calendar;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire          apb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dorado_ofm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_client     (rx_client),
    .rx_data       (rx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_block      (tx_block),
    .tx_slot_group (tx_slot_group),
    .tx_calendar   (tx_calendar),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ofm_model model = new();

  // Bench state
  int   bench_cycle = 0;
  int   high_edges = 0;
  int   low_edges = 0;
  int   ready_mode = READY_HIGH;
  int   ready_percent = 100;
  int   stall_every = 0;
  int   stall_length = 0;
  bit   apb_abort = 1'b0;
  int   apb_waits = 0;
  int   apb_ready_edge = 0;
  int   pclk_edges = 0;
  int   ready_cycles = 0;
  realtime apb_start_time = 0.0;
  logic [31:0] random_state = 32'h1;

  int      flow_mode[CLIENTS];
  longint  flow_num[CLIENTS];
  longint  flow_den[CLIENTS];
  longint  flow_acc[CLIENTS];
  int      flow_extra[CLIENTS];
  int      burst_width[CLIENTS];
  int      lane_words[CLIENTS];

  bit   irq_cleared = 1'b0;
  bit   pool_peak_written = 1'b0;
  int   pace_num = 1;
  int   pace_den = 1;
  int   line_num = 1;
  int   line_den = 1;

  // Sequencer view of the switch_edge run, from a probe that only the RTL bench binds
  wire        probe_bound;
  wire [31:0] probe_requests;
  wire [63:0] probe_request_ps;
  wire        probe_grant;
  wire [3:0]  probe_group;
  wire [15:0] probe_round;

  bit         pulse_watch = 1'b0;
  bit         pulse_caught = 1'b0;
  int         pulse_requests = 0;
  int         pulse_grants = 0;
  int         pulse_credit = 0;
  int         pulse_latest = 0;
  int         pulse_period = 0;

  // APB slave view of the reset_split run, from a probe that only the RTL bench binds
  wire        apb_probe_bound;
  wire [1:0]  apb_probe_state;
  wire        apb_probe_request;
  wire        apb_probe_acknowledge;
  wire        apb_probe_armed;
  bit         apb_set_request = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A run may stretch one low phase of pclk to move its edges against clk
  localparam longint PCLK_PERIOD_PS = 10000;
  realtime pclk_stretch = 0.0;

  initial begin
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
      if (!pclk && pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  // Count pclk edges and the cycles with apb_ready high
  always @(posedge pclk) pclk_edges++;

  always @(negedge pclk)
    if (apb_ready === 1'b1) ready_cycles++;

  function automatic int random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7FFF_FFFF);
  endfunction

  // Output pace of the shim
  function automatic bit ready_for(int t);
    case (ready_mode)
      READY_HIGH:    return 1'b1;
      READY_PATTERN: return ((t * 7) % 32) >= 7;
      READY_RANDOM: begin
        if (stall_every > 0 && (t % stall_every) < stall_length) return 1'b0;
        return (random_next() % 100) < ready_percent;
      end
      default:       return 1'b0;
    endcase
  endfunction

  // Whether a client may send one more word this cycle
  function automatic bit flow_can_send(int c);
    if (lane_words[c] >= burst_width[c]) return 1'b0;
    if (flow_extra[c] > 0) return 1'b1;
    return flow_mode[c] == FLOW_RATE && flow_acc[c] >= flow_den[c];
  endfunction

  // Ingress words for the next cycle, clients interleaved over random lanes.
  // Burst words go first so that a burst arrives at once.
  task automatic drive_ingress();
    int lane_client[8];
    int lane_seq[8];
    int candidates[CLIENTS];
    int count;
    int total;
    int pick;
    int chosen[8];
    bit used[8];
    logic [7:0] valid;
    logic [8*CW-1:0] clients;
    logic [511:0] data;
    for (int c = 0; c < CLIENTS; c++) begin
      if (flow_mode[c] == FLOW_RATE) flow_acc[c] += flow_num[c];
      lane_words[c] = 0;
    end
    total = 0;
    while (total < 8) begin
      count = 0;
      for (int c = 0; c < CLIENTS; c++)
        if (flow_extra[c] > 0 && lane_words[c] < burst_width[c]) candidates[count++] = c;
      if (count == 0)
        for (int c = 0; c < CLIENTS; c++)
          if (flow_can_send(c)) candidates[count++] = c;
      if (count == 0) break;
      pick = candidates[random_next() % count];
      if (flow_extra[pick] > 0) flow_extra[pick]--;
      else if (flow_mode[pick] == FLOW_RATE) flow_acc[pick] -= flow_den[pick];
      lane_words[pick]++;
      lane_client[total] = pick;
      lane_seq[total] = model.sent[pick];
      model.word_sent(pick);
      total++;
    end
    for (int i = 0; i < 8; i++) used[i] = 1'b0;
    for (int i = 0; i < total; i++) begin
      pick = random_next() % 8;
      while (used[pick]) pick = (pick + 1) % 8;
      used[pick] = 1'b1;
    end
    count = 0;
    for (int i = 0; i < 8; i++) if (used[i]) chosen[count++] = i;
    valid = '0;
    for (int i = 0; i < 8; i++) begin
      clients[CW*i +: CW] = CW'(random_next());
      data[64*i +: 64] = {32'(random_next()), 32'(random_next())};
    end
    for (int i = 0; i < total; i++) begin
      valid[chosen[i]] = 1'b1;
      clients[CW*chosen[i] +: CW] = CW'(lane_client[i]);
      data[64*chosen[i] +: 64] = client_word(lane_client[i], lane_seq[i]);
    end
    rx_valid <= valid;
    rx_client <= clients;
    rx_data <= data;
  endtask

  // Core clock: reset tracking, scoreboard and stimulus
  always @(posedge clk) begin
    bench_cycle++;
    if (rst_n !== 1'b1) begin
      high_edges = 0;
      low_edges++;
      if (low_edges == 1) model.reset();
      if (low_edges >= 3 && (tx_valid !== 1'b0 || tx_block !== '0 || tx_slot_group !== '0 || tx_calendar !== 1'b0))
        bench_error($sformatf("tx outputs %b %h %h %b while the core is in reset",
                              tx_valid, tx_block, tx_slot_group, tx_calendar));
    end else begin
      low_edges = 0;
      high_edges++;
      if (high_edges == 2) model.start();
      if (high_edges >= 3)
        model.tick(high_edges - 3, tx_valid, tx_ready, tx_block, tx_slot_group, tx_calendar);
      else if (tx_valid !== 1'b0 || tx_block !== '0 || tx_slot_group !== '0 || tx_calendar !== 1'b0)
        bench_error($sformatf("tx outputs %b %h %h %b before the core leaves reset",
                              tx_valid, tx_block, tx_slot_group, tx_calendar));
    end
    tx_ready <= ready_for(bench_cycle);
    if (model.active) drive_ingress();
    else rx_valid <= '0;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit done);
    int waited;
    rdata = '0;
    err = 1'b0;
    done = 1'b0;
    @(negedge pclk);
    apb_start_time = $realtime;
    apb_addr = addr;
    apb_write = write;
    apb_wdata = wdata;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      #0.2;
      if (apb_abort) break;
      if (apb_ready === 1'b1) begin
        apb_waits = waited;
        apb_ready_edge = pclk_edges;
        done = 1'b1;
        rdata = apb_rdata;
        err = apb_slverr;
        break;
      end
      waited++;
      if (waited > 100) begin
        bench_error($sformatf("APB access to %h did not complete", addr));
        break;
      end
      @(negedge pclk);
    end
    if (done) @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // An access to the running core has five wait states at the nominal clocks
  task automatic check_waits(input logic [11:0] addr);
    if (period_ns <= 1.0 && apb_waits != 5)
      bench_error($sformatf("access to %h took %0d wait states", addr, apb_waits));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb_access(1'b1, addr, data, rdata, err, done);
    if (done && err !== expect_err)
      bench_error($sformatf("write %h to %h: apb_slverr %b, expected %b", data, addr, err, expect_err));
    if (done) check_waits(addr);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    bit done;
    apb_access(1'b0, addr, '0, data, err, done);
    if (done && err !== expect_err)
      bench_error($sformatf("read of %h: apb_slverr %b, expected %b", addr, err, expect_err));
    if (done) check_waits(addr);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) bench_error($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_shown_round(int round);
    while (model.shown_round() < round) @(posedge clk);
  endtask

  task automatic wait_read_round(int round);
    while (model.read_round() < round) @(posedge clk);
  endtask

  // Pace of the shim: 25 transfers in 32 cycles, every cycle, or random with stalls
  task automatic set_pace(int mode);
    ready_mode = mode;
    case (mode)
      READY_PATTERN: begin
        pace_num = 25;
        pace_den = 32;
      end
      READY_RANDOM: begin
        ready_percent = 70;
        stall_every = 512;
        stall_length = 30;
        pace_num = 7 * (512 - 30);
        pace_den = 10 * 512;
      end
      default: begin
        pace_num = 1;
        pace_den = 1;
      end
    endcase
    line_num = pace_num;
    line_den = pace_den;
  endtask

  // Wait for a part of the period where the read period cannot change during one access
  task automatic wait_mid_period();
    while (model.read_round() % PERIOD_ROUNDS < 4 || model.read_round() % PERIOD_ROUNDS > 36)
      @(posedge clk);
  endtask

  // Software steps
  task automatic setup_client(int c, bit enable, int nominal0, int nominal1, bit expect_err = 1'b0);
    reg_write(REG_CLIENT_SETUP + 12'(4 * c), {enable, 5'd0, 13'(nominal1), 13'(nominal0)}, expect_err);
    if (!expect_err) model.set_setup(c, enable, nominal0, nominal1);
  endtask

  task automatic write_calendar(int k, int entries[SLOTS]);
    logic [11:0] base_addr;
    base_addr = k == 0 ? REG_CAL0 : REG_CAL1;
    for (int s = 0; s < SLOTS; s++) begin
      if (entries[s] != model.cal[k][s]) begin
        reg_write(base_addr + 12'(4 * s), entries[s] < 0 ? 32'd0 : 32'h80 | 32'(entries[s]));
        model.set_cal_entry(k, s, entries[s]);
      end
    end
  endtask

  task automatic wait_list_built(int k);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (!status[2 + k] && tries < 50);
    if (!status[2 + k]) bench_error($sformatf("calendar %0d list never built", k));
  endtask

  // A late request waits for round 44 of a period, so that the stores of the clients reach into the
  // last period before the switch
  task automatic request_switch(output int at_period, input bit late = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit done;
    int round_before;
    int round_after;
    if (late)
      wait_read_round((model.read_round() / PERIOD_ROUNDS + (model.read_round() % PERIOD_ROUNDS >= 44)) *
                      PERIOD_ROUNDS + 44);
    else
      wait_mid_period();
    round_before = model.read_round();
    apb_access(1'b1, REG_CONTROL, 32'd1, rdata, err, done);
    round_after = model.read_round();
    at_period = -1;
    if (!done || err) begin
      bench_error($sformatf("switch request at round %0d refused", round_before));
    end else begin
      if (round_before / PERIOD_ROUNDS != round_after / PERIOD_ROUNDS)
        bench_error("switch request crossed a period boundary");
      at_period = round_before / PERIOD_ROUNDS + 2;
      model.schedule_switch(at_period);
      $display("[%0d] switch requested in round %0d, expected at period %0d (round %0d)",
               model.cycle, round_before, at_period, PERIOD_ROUNDS * at_period);
    end
  endtask

  // Calendar with each client's slots spread round robin
  function automatic void spread_calendar(int counts[CLIENTS], output int entries[SLOTS]);
    int need[CLIENTS];
    int next;
    int placed;
    for (int c = 0; c < CLIENTS; c++) need[c] = counts[c];
    next = 0;
    for (int s = 0; s < SLOTS; s++) begin
      entries[s] = -1;
      for (int step = 0; step < CLIENTS; step++) begin
        placed = (next + step) % CLIENTS;
        if (need[placed] > 0) begin
          entries[s] = placed;
          need[placed]--;
          next = (placed + 1) % CLIENTS;
          break;
        end
      end
    end
  endfunction

  // Flow rate of count words per period at the line pace (line_num / line_den transfers a cycle)
  function automatic void set_rate(int c, int count);
    flow_num[c] = longint'(count) * line_num;
    flow_den[c] = 640 * longint'(line_den);
    flow_acc[c] = (flow_den[c] * c) / longint'(CLIENTS);
    flow_mode[c] = FLOW_RATE;
  endfunction

  function automatic void stop_flows();
    for (int c = 0; c < CLIENTS; c++) begin
      flow_mode[c] = FLOW_OFF;
      flow_extra[c] = 0;
      burst_width[c] = 8;
    end
  endfunction

  // Test mode may be held through the reset, where it only bypasses the synchronizers
  task automatic reset_both(bit test_mode = 1'b0);
    stop_flows();
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_mode = test_mode;
    #40;
    scan_mode = 1'b0;
    presetn = 1'b1;
    #20;
    release_core();
  endtask

  // Release the core and wait until the APB side has taken the release as well
  task automatic release_core();
    int released;
    @(negedge clk);
    rst_n = 1'b1;
    released = pclk_edges;
    while (!model.active) @(posedge clk);
    wait_cycles(20);
    while (pclk_edges < released + CORE_RELEASE_EDGES) @(posedge pclk);
  endtask

  // Reset, program calendar 1 and the clients, start the flows and switch
  task automatic bring_up(int counts[CLIENTS], int nominal[CLIENTS], bit enable[CLIENTS],
                          output int at_period);
    reset_both();
    $display("[%0d] core out of reset, programming", model.cycle);
    reg_expect(REG_ID, ID_VALUE, "ID");
    program_and_switch(counts, nominal, enable, at_period);
  endtask

  task automatic program_and_switch(int counts[CLIENTS], int nominal[CLIENTS], bit enable[CLIENTS],
                                    output int at_period);
    int entries[SLOTS];
    for (int c = 0; c < CLIENTS; c++)
      if (enable[c] || nominal[c] != 0) setup_client(c, enable[c], nominal[c], nominal[c]);
    spread_calendar(counts, entries);
    write_calendar(1, entries);
    wait_list_built(1);
    for (int c = 0; c < CLIENTS; c++)
      if (enable[c]) set_rate(c, nominal[c]);
    request_switch(at_period);
  endtask

  // Freeze the output, compare the counters with the scoreboard, then drain
  task automatic final_checks(bit exact = 1'b1);
    logic [31:0] words[CLIENTS];
    logic [31:0] drops[CLIENTS];
    logic [31:0] underflows[CLIENTS];
    logic [31:0] pool_drops;
    logic [31:0] irq_status;
    logic [31:0] pool_peak;
    int lossy_fills;
    bit any_lossy;
    int drop_total;
    int underflow_total;
    $display("[%0d] stopping traffic for the counter checks", model.cycle);
    stop_flows();
    wait_cycles(40);
    ready_mode = READY_LOW;
    while (model.credit > 0) @(posedge clk);
    wait_cycles(40);
    for (int c = 0; c < CLIENTS; c++) begin
      reg_read(REG_WORDS + 12'(4 * c), words[c]);
      reg_read(REG_DROPS + 12'(4 * c), drops[c]);
      reg_read(REG_UNDERFLOWS + 12'(4 * c), underflows[c]);
    end
    reg_read(REG_POOL_DROPS, pool_drops);
    reg_read(REG_IRQ_STATUS, irq_status);
    reg_read(REG_POOL_PEAK, pool_peak);
    model.check_until = model.grants;
    ready_mode = READY_HIGH;
    while (model.shown < model.check_until) @(posedge clk);
    wait_cycles(4);

    lossy_fills = 0;
    any_lossy = 1'b0;
    drop_total = 0;
    underflow_total = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (model.lossy[c] && !model.allow_fill[c]) lossy_fills += model.fills[c];
      if (model.lossy[c]) any_lossy = 1'b1;
      drop_total += int'(drops[c]);
      underflow_total += int'(underflows[c]);
      if (int'(underflows[c]) != model.fills[c])
        bench_error($sformatf("UNDERFLOWS[%0d] is %0d, %0d fill blocks seen", c, underflows[c], model.fills[c]));
      if (exact && !model.lossy[c]) begin
        if (model.synced[c] ? int'(drops[c]) != model.skipped[c] + model.gaps[c]
                            : int'(drops[c]) < model.skipped[c] + model.gaps[c])
          bench_error($sformatf("DROPS[%0d] is %0d, %0d words missing at the output",
                                c, drops[c], model.skipped[c] + model.gaps[c]));
        if (int'(words[c]) + int'(drops[c]) != model.words_since_start(c))
          bench_error($sformatf("WORDS[%0d] %0d + DROPS %0d differ from %0d words sent",
                                c, words[c], drops[c], model.words_since_start(c)));
      end else begin
        if (int'(drops[c]) + int'(pool_drops) < model.skipped[c] + model.gaps[c])
          bench_error($sformatf("DROPS[%0d] %0d and POOL_DROPS %0d do not cover %0d words missing at the output",
                                c, drops[c], pool_drops, model.skipped[c] + model.gaps[c]));
        if (int'(words[c]) + int'(drops[c]) > model.words_since_start(c) ||
            int'(words[c]) + int'(drops[c]) + int'(pool_drops) < model.words_since_start(c))
          bench_error($sformatf("WORDS[%0d] %0d + DROPS %0d do not account for %0d words sent",
                                c, words[c], drops[c], model.words_since_start(c)));
      end
    end
    if (lossy_fills != 0 && pool_drops == 0)
      bench_error($sformatf("%0d fill blocks beyond the rule with no word dropped by the pool", lossy_fills));
    if (exact && !any_lossy && pool_drops != 0)
      bench_error($sformatf("POOL_DROPS is %0d", pool_drops));
    // A word is dropped only in a cycle that starts with fewer free entries than the up to eight
    // placed words, so the peak then reads at least POOL_DEPTH - 7
    if (pool_drops != 0 && !pool_peak_written && int'(pool_peak[7:0]) < POOL_DEPTH - 7)
      bench_error($sformatf("POOL_PEAK is %0d after %0d words found the pool full", pool_peak[7:0], pool_drops));
    if (!irq_cleared) begin
      if (irq_status[0] !== (drop_total != 0))
        bench_error($sformatf("IRQ_STATUS %h with %0d drops", irq_status, drop_total));
      if (irq_status[1] !== (underflow_total != 0))
        bench_error($sformatf("IRQ_STATUS %h with %0d underflows", irq_status, underflow_total));
      if (pool_drops != 0 && !irq_status[2])
        bench_error($sformatf("IRQ_STATUS %h with %0d pool drops", irq_status, pool_drops));
    end
    $display("[%0d] counters: drops %0d, underflows %0d, pool drops %0d, pool peak %0d of %0d",
             model.cycle, drop_total, underflow_total, pool_drops, pool_peak[7:0], POOL_DEPTH);
    for (int c = 0; c < CLIENTS; c++)
      if (model.delivered[c] > 0)
        $display("client %0d: %0d words checked, leads %0d to %0d rounds, %0d dropped, %0d skipped, %0d fill blocks, %0d restarts",
                 c, model.delivered[c], model.lead_min[c], model.lead_max[c], drops[c],
                 model.skipped[c] + model.gaps[c], model.fills[c], model.restarts[c]);
  endtask

  task automatic figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic finish_run();
    if (model.latency_samples == 0) bench_error("no block passed an empty FIFO");
    else if (model.latency_min != model.latency_max)
      bench_error($sformatf("grant latency varies from %0d to %0d cycles", model.latency_min, model.latency_max));
    figure("grant_latency_cycles", model.latency_max);
    figure("cycles", bench_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Throughput over a window of whole tx_ready patterns
  task automatic measure_throughput(string name, int window, int minimum);
    longint transfers_before;
    int per_kcycle;
    transfers_before = model.transfers;
    wait_cycles(window);
    per_kcycle = int'(8 * 1000 * (model.transfers - transfers_before) / longint'(window));
    figure(name, per_kcycle);
    if (per_kcycle < minimum) bench_error($sformatf("%s is %0d, below %0d", name, per_kcycle, minimum));
  endtask

  task automatic check_client_counts();
    logic [31:0] data;
    int n;
    for (int c = 0; c < CLIENTS; c++) begin
      wait_mid_period();
      n = model.read_round() / PERIOD_ROUNDS;
      reg_read(REG_CLIENT_COUNT + 12'(4 * c), data);
      if (int'(data[12:0]) != (model.cn[c][n] < 0 ? 0 : model.cn[c][n]) ||
          int'(data[28:16]) != (model.cn[c][n + 1] < 0 ? 0 : model.cn[c][n + 1]))
        bench_error($sformatf("CLIENT_COUNT[%0d] is %h in period %0d, model has %0d and %0d",
                              c, data, n, model.cn[c][n], model.cn[c][n + 1]));
    end
  endtask

  // Settled counts follow the arrivals per period of the shim's pace
  task automatic check_settled(int n, int rates[CLIENTS]);
    int arrivals;
    for (int c = 0; c < CLIENTS; c++) begin
      if (!model.enabled[c]) continue;
      arrivals = (rates[c] * line_num * pace_den + line_den * pace_num / 2) / (line_den * pace_num);
      $display("client %0d: Cn %0d in period %0d, %0d words arrive per period", c, model.cn[c][n], n, arrivals);
      if (model.cn[c][n] < arrivals - 8 || model.cn[c][n] > arrivals + 8)
        bench_error($sformatf("client %0d: Cn %0d in period %0d, far from %0d words arriving per period",
                              c, model.cn[c][n], n, arrivals));
    end
  endtask

  // Full calendar of sixteen five-slot clients
  task automatic uniform_setup(output int counts[CLIENTS], output int nominal[CLIENTS],
                               output bit enable[CLIENTS]);
    for (int c = 0; c < CLIENTS; c++) begin
      counts[c] = 5;
      nominal[c] = 310 + c % 8;
      enable[c] = 1'b1;
    end
  endtask

  // Data positions left in the writer's period of client c, or -1 while unknown
  function automatic int writer_room(int c);
    int count;
    if (!model.writer_known[c] || model.writer_pending[c] > 0) return -1;
    count = model.cn[c][model.writer_period[c]];
    if (count <= 0 || model.cn[c][model.writer_period[c] + 1] <= 0) return -1;
    return count - model.writer_index[c];
  endfunction

  // Send one burst per client in a single cycle once its writer has exactly room[c] positions left
  // in its period. A room below the burst size makes the burst cross into the following period,
  // which traffic at the flow rates never does, because a client then sends one word a cycle.
  task automatic writer_bursts(int size[CLIENTS], int room[CLIENTS]);
    bit pending[CLIENTS];
    int left;
    int waited;
    left = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      pending[c] = size[c] > 0;
      if (pending[c]) left++;
    end
    waited = 0;
    while (left > 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
      for (int c = 0; c < CLIENTS; c++)
        if (pending[c] && writer_room(c) == room[c]) begin
          flow_extra[c] = size[c];
          pending[c] = 1'b0;
          left--;
          $display("[%0d] burst of %0d words on client %0d with %0d positions left in its period %0d",
                   model.cycle, size[c], c, room[c], model.writer_period[c]);
          wait_cycles(2);
          break;
        end
    end
    if (left > 0) bench_error($sformatf("%0d writer bursts never found their position", left));
  endtask

  // Tests
  task automatic test_throughput(bit peak);
    int counts[CLIENTS];
    int nominal[CLIENTS];
    int rates[CLIENTS];
    bit enable[CLIENTS];
    int at_period;
    uniform_setup(counts, nominal, enable);
    rates = nominal;

    // The FlexE line sets the clients' rates, so a shim that takes every block only adds stuff
    if (peak) begin
      line_num = 25;
      line_den = 32;
      for (int c = 0; c < CLIENTS; c++) nominal[c] = (rates[c] * line_num + line_den / 2) / line_den;
    end
    bring_up(counts, nominal, enable, at_period);
    for (int c = 0; c < CLIENTS; c++) set_rate(c, rates[c]);
    wait_shown_round(PERIOD_ROUNDS * (at_period + 2));
    $display("[%0d] measuring", model.cycle);
    if (peak) measure_throughput("tx_peak_blocks_per_kcycle", 2048, 8000);
    else measure_throughput("tx_blocks_per_kcycle", 2048, 6250);
    check_client_counts();
    wait_shown_round(PERIOD_ROUNDS * (at_period + 4));
    check_settled(at_period + 4, rates);

    // Bursts that cross into the following period at each room from 1 to 7, then bursts of two
    // and four words inside a period
    begin
      int size[CLIENTS];
      int room[CLIENTS];
      for (int c = 0; c < CLIENTS; c++) begin
        size[c] = 8;
        room[c] = 1 + (c + (peak ? 3 : 0)) % 7;
      end
      writer_bursts(size, room);
      for (int c = 0; c < CLIENTS; c++) room[c] = 7 - room[c] % 7;
      writer_bursts(size, room);
      for (int round = 0; round < 3; round++) begin
        for (int c = 0; c < CLIENTS; c++) begin
          size[c] = c % 4 < 2 ? 4 : 2;
          room[c] = 40 + c - 9 * round;
        end
        writer_bursts(size, room);
      end
    end
    wait_shown_round(PERIOD_ROUNDS * (model.read_round() / PERIOD_ROUNDS + 2));
    final_checks();
  endtask

  task automatic test_switch();
    int counts[CLIENTS];
    int nominal[CLIENTS];
    bit enable[CLIENTS];
    int entries[SLOTS];
    int first_switch;
    int second_switch;
    int round;
    logic [31:0] data;
    for (int c = 0; c < CLIENTS; c++) begin
      counts[c] = c <= 12 || c == 15 ? 5 : 0;
      nominal[c] = 300;
      enable[c] = c <= 12 || c == 14;
    end
    bring_up(counts, nominal, enable, first_switch);
    setup_client(0, 1'b1, 600, 300);
    // Client 14 starts in calendar 0 with a nominal count above the 319 of its five slots
    setup_client(14, 1'b1, 400, 0);
    setup_client(15, 1'b0, 300, 300);
    set_rate(15, 300);
    wait_shown_round(PERIOD_ROUNDS * first_switch + 8);

    $display("[%0d] enabling client 15 in mid-traffic", model.cycle);
    setup_client(15, 1'b1, 300, 300);
    counts[0] = 10;
    counts[14] = 5;
    spread_calendar(counts, entries);
    write_calendar(0, entries);
    wait_list_built(0);
    reg_write(REG_IRQ_ENABLE, 32'h8);
    request_switch(second_switch);

    $display("[%0d] requests during the pending switch", model.cycle);
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b11) bench_error($sformatf("STATUS %h during a pending switch", data));
    reg_write(REG_CONTROL, 32'd1, 1'b1);
    reg_write(REG_CAL0 + 12'd12, 32'h8F, 1'b1);
    reg_write(REG_CAL1 + 12'd12, 32'h8F, 1'b1);
    reg_expect(REG_CAL0 + 12'd12, entries[3] < 0 ? 32'd0 : 32'h80 | 32'(entries[3]), "CAL0[3]");
    reg_expect(REG_CAL1 + 12'd12, model.cal[1][3] < 0 ? 32'd0 : 32'h80 | 32'(model.cal[1][3]), "CAL1[3]");

    // Double client 0's rate once its writer is in the new calendar's first period
    do begin
      @(posedge clk);
    end while (!model.next_word_round(0, round) || round < PERIOD_ROUNDS * second_switch);
    $display("[%0d] client 0 writer at round %0d, read round %0d: rate doubled",
             model.cycle, round, model.read_round());
    set_rate(0, 600);

    wait_shown_round(PERIOD_ROUNDS * second_switch + 2);
    #300;
    if (apb_irq !== 1'b1) bench_error("apb_irq low after the switch with its interrupt enabled");
    reg_read(REG_IRQ_STATUS, data);
    if (!data[3]) bench_error($sformatf("IRQ_STATUS %h after the switch", data));
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b00) bench_error($sformatf("STATUS %h after the switch", data));
    reg_read(REG_CLIENT_COUNT + 12'd56, data);
    if (data !== {3'd0, 13'd319, 3'd0, 13'd319})
      bench_error($sformatf("CLIENT_COUNT[14] %h in its start period, expected the clamped 319 twice", data));
    reg_write(REG_IRQ_STATUS, 32'h8);
    #100;
    if (apb_irq !== 1'b0) bench_error("apb_irq still high after its status bit was cleared");
    reg_write(REG_CAL0 + 12'd12, 32'h80, 1'b1);
    wait_shown_round(PERIOD_ROUNDS * (second_switch + 3));
    final_checks();
  endtask

  task automatic test_reach();
    int counts[CLIENTS];
    int nominal[CLIENTS];
    int rates[CLIENTS];
    bit enable[CLIENTS];
    int at_period;
    for (int c = 0; c < CLIENTS; c++) begin
      counts[c] = 5;
      nominal[c] = 300;
      enable[c] = 1'b1;
    end
    counts[0] = 1; nominal[0] = 16;
    counts[1] = 1; nominal[1] = 32;
    counts[2] = 1; nominal[2] = 16;
    counts[3] = 1; nominal[3] = 63;
    counts[4] = 5; nominal[4] = 319;
    counts[5] = 10; nominal[5] = 160;
    rates = nominal;

    // Set the nominal counts of clients 0 and 1 a fifth below their rates.
    // Their writers then gain about 15 rounds in each nominal period and meet the reach within the rule.
    nominal[0] = 13;
    nominal[1] = 26;
    bring_up(counts, nominal, enable, at_period);
    model.may_skip[0] = 1'b1;
    model.may_skip[1] = 1'b1;
    for (int c = 0; c < CLIENTS; c++) set_rate(c, rates[c]);
    for (int p = 0; p < 3; p++) begin
      flow_extra[2] += 1;
      wait_shown_round(PERIOD_ROUNDS * (at_period + p) + 40);
    end
    wait_shown_round(PERIOD_ROUNDS * (at_period + 3));
    $display("[%0d] clients 0 and 1 reached leads of %0d and %0d rounds, %0d and %0d words beyond the reach",
             model.cycle, model.lead_max[0], model.lead_max[1], model.gaps[0], model.gaps[1]);
    figure("reach_lead_rounds", model.lead_max[0] < model.lead_max[1] ? model.lead_max[0] : model.lead_max[1]);
    if (model.lead_max[0] < REACH - 2 || model.lead_max[1] < REACH - 2)
      bench_error($sformatf("reach not reached: leads up to %0d and %0d rounds", model.lead_max[0], model.lead_max[1]));
    wait_shown_round(PERIOD_ROUNDS * (at_period + 5));

    // Client 12 meets its reach with bursts of eight words, so that its reach bounds, rather than
    // its lead, decide which words it takes
    $display("[%0d] client 12 bursts up to its reach", model.cycle);
    model.may_skip[12] = 1'b1;
    flow_extra[12] += 160;
    wait_shown_round(PERIOD_ROUNDS * (at_period + 6));
    if (model.lead_max[12] < REACH - 2)
      bench_error($sformatf("client 12 reached a lead of only %0d rounds", model.lead_max[12]));

    // Three words a cycle leave client 12 one or two positions short of its reach bound right
    // after most round steps, where the writer must take only the words that still fit
    $display("[%0d] client 12 sends three words a cycle at its reach", model.cycle);
    burst_width[12] = 3;
    flow_extra[12] += 600;
    while (flow_extra[12] > 0) @(posedge clk);
    burst_width[12] = 8;

    $display("[%0d] client 1 beyond the rule and the reach", model.cycle);
    model.lossy[1] = 1'b1;
    flow_extra[1] += 40;
    wait_shown_round(PERIOD_ROUNDS * (at_period + 8));
    final_checks();
    if (model.gaps[1] == 0) bench_error("no word of client 1 was dropped beyond the reach");
  endtask

  // Lead of client 4a+i in the aligned test, three rounds apart over the four values of i.
  // In the pile-up, client c starts c rounds above the lowest lead, 15 rounds apart in all.
  function automatic int aligned_lead(int c, bit pileup);
    return pileup ? LEAD - 8 + c : LEAD - 3 + c % 4;
  endfunction

  // Bank on which the next word of client c falls at its lead: 4a in the aligned test,
  // bank 0 for every client in the pile-up
  function automatic int aligned_bank(int c, bit pileup);
    return pileup ? 0 : 4 * (c / 4);
  endfunction

  // Within the rule (pileup 0): 16 clients lined up on four banks with leads three rounds apart.
  // Beyond the rule (pileup 1): 16 clients lined up on one bank with leads 15 rounds apart, so
  // that 80 words meet on bank 0 and the pool must fill, drop words and restart their clients.
  // Clients of the aligned test send this many words per period at the line pace, or 318 in aligned_full
  int aligned_rate = 319;

  // The aligned_line run ends before the bursts beyond the rule. At full pace those bursts hold
  // the other clients' words back for more rounds than their lead, so they fall to LEAD_MIN and
  // restart after late words, where this test asks for restarts after pool drops alone.
  bit aligned_bursts = 1'b1;

  // Nominal count of the aligned test's clients, in words per period at the read pace
  function automatic int aligned_nominal();
    return (aligned_rate * line_num * pace_den + line_den * pace_num / 2) / (line_den * pace_num);
  endfunction

  task automatic test_aligned(bit pileup);
    int entries[SLOTS];
    int at_period;
    int start_lead[CLIENTS];
    int group_low[4];
    int group_high[4];
    int spread;
    int restarted;
    bit started[CLIENTS];
    bit all_started;
    logic [31:0] pool_peak;
    logic [31:0] pool_drops;
    logic [31:0] drops;
    int drops_before;
    int drops_after;
    reset_both();
    reg_expect(REG_ID, ID_VALUE, "ID");
    for (int c = 0; c < CLIENTS; c++) setup_client(c, 1'b1, aligned_nominal(), aligned_nominal());

    // Place each client so that at its lead its next word falls on its bank plus the read rotation
    for (int k = 0; k < 5; k++)
      for (int c = 0; c < CLIENTS; c++)
        entries[16 * k + ((aligned_bank(c, pileup) - (2 * k + 1) * aligned_lead(c, pileup)) % 16 + 16) % 16] = c;
    write_calendar(1, entries);
    wait_list_built(1);
    request_switch(at_period);
    reg_write(REG_POOL_PEAK, 32'd0);
    pool_peak_written = 1'b1;

    // Start each client as late as its lead is short of the target, at its full rate from then on.
    // The nominal count equals the rate, so the leads hold through the two nominal periods.
    if (pileup) begin
      $display("[%0d] clients start at leads %0d to %0d, lined up on bank 0, beyond the rule",
               model.cycle, aligned_lead(0, pileup), aligned_lead(CLIENTS - 1, pileup));
      for (int c = 0; c < CLIENTS; c++) begin
        model.lossy[c] = 1'b1;
        model.writer_known[c] = 1'b0;
      end
    end else begin
      $display("[%0d] clients start at leads %0d to %0d, lined up on banks 0, 4, 8 and 12",
               model.cycle, aligned_lead(0, pileup), aligned_lead(3, pileup));
    end
    for (int c = 0; c < CLIENTS; c++) started[c] = 1'b0;
    do begin
      @(posedge clk);
      all_started = 1'b1;
      for (int c = 0; c < CLIENTS; c++) begin
        if (!started[c] && model.read_round() >= PERIOD_ROUNDS * at_period - aligned_lead(c, pileup)) begin
          set_rate(c, aligned_rate);
          started[c] = 1'b1;
        end
        all_started &= started[c];
      end
    end while (!all_started);
    wait_shown_round(PERIOD_ROUNDS * at_period + 4);
    for (int c = 0; c < CLIENTS; c++) start_lead[c] = model.first_lead[c];
    wait_shown_round(PERIOD_ROUNDS * (at_period + 2));
    reg_read(REG_POOL_PEAK, pool_peak);
    reg_read(REG_POOL_DROPS, pool_drops);

    // Beyond the rule: the pool fills, drops words and stops their clients, which send fill
    // blocks for the positions from the dropped word on and then restart
    if (pileup) begin
      figure("pileup_pool_peak_words", int'(pool_peak[7:0]));
      $display("pile-up: pool peak %0d of %0d entries, %0d pool drops", pool_peak[7:0], POOL_DEPTH, pool_drops);
      if (pool_drops == 0) bench_error("80 words lined up on one bank found the pool never full");
      if (int'(pool_peak[7:0]) < POOL_DEPTH - 7)
        bench_error($sformatf("POOL_PEAK %0d although %0d words found the pool full", pool_peak[7:0], pool_drops));
      wait_shown_round(PERIOD_ROUNDS * (at_period + 6));
      restarted = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (model.fills[c] > 0 && !model.synced[c])
          bench_error($sformatf("client %0d sent %0d fill blocks and never restarted", c, model.fills[c]));
        restarted += model.restarts[c];
      end
      $display("pile-up: %0d client restarts", restarted);
      if (restarted == 0) bench_error("no client restarted after the pool dropped its words");
      final_checks(1'b0);
      return;
    end

    // Spread of the leads over the nominal periods
    for (int i = 0; i < 4; i++) begin
      group_low[i] = 1 << 30;
      group_high[i] = -(1 << 30);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      $display("client %0d: first word at a lead of %0d, leads %0d to %0d rounds",
               c, start_lead[c], model.lead_min[c], model.lead_max[c]);
      if (start_lead[c] < group_low[c % 4]) group_low[c % 4] = start_lead[c];
      if (start_lead[c] > group_high[c % 4]) group_high[c % 4] = start_lead[c];
    end
    spread = 0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        if (group_high[i] - group_low[j] > spread) spread = group_high[i] - group_low[j];
    figure("lead_spread_rounds", spread);
    figure("pool_peak_words", int'(pool_peak[7:0]));
    $display("pool peak %0d of %0d entries, %0d pool drops", pool_peak[7:0], POOL_DEPTH, pool_drops);
    for (int i = 0; i < 3; i++)
      if (group_low[i + 1] - group_high[i] != 1)
        bench_error($sformatf("leads of clients 4a+%0d (%0d to %0d) not one round below those of 4a+%0d (%0d to %0d)",
                              i, group_low[i], group_high[i], i + 1, group_low[i + 1], group_high[i + 1]));
    if (pool_drops != 0) bench_error($sformatf("the pool dropped %0d words within the rule", pool_drops));
    if (int'(pool_peak[7:0]) > POOL_DEPTH)
      bench_error($sformatf("POOL_PEAK %0d above the pool depth", pool_peak[7:0]));
    if (pool_drops != 0 && int'(pool_peak[7:0]) < POOL_DEPTH - 7)
      bench_error($sformatf("POOL_PEAK %0d although %0d words found the pool full", pool_peak[7:0], pool_drops));

    // The law takes over and the leads close up, still within the rule
    wait_shown_round(PERIOD_ROUNDS * (at_period + 4));
    reg_read(REG_POOL_DROPS, pool_drops);
    if (pool_drops != 0) bench_error($sformatf("the pool dropped %0d words once the law took over", pool_drops));
    if (!aligned_bursts) begin
      final_checks();
      return;
    end

    // Pool drops hit every client whose word finds the pool full, so every client may restart from here.
    // Mark every client before the first burst, because the register reads take about 1,300 cycles.
    drops_before = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      reg_read(REG_DROPS + 12'(4 * c), drops);
      drops_before += int'(drops);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      model.lossy[c] = 1'b1;
      model.writer_known[c] = 1'b0;
    end
    $display("[%0d] bursts beyond the rule on clients 3, 7, 11 and 15, on banks 0, 4, 8 and 12", model.cycle);
    for (int c = 3; c < CLIENTS; c += 4) flow_extra[c] = 200;
    wait_shown_round(PERIOD_ROUNDS * (at_period + 8));
    drops_after = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      reg_read(REG_DROPS + 12'(4 * c), drops);
      drops_after += int'(drops);
    end
    reg_read(REG_POOL_DROPS, pool_drops);
    restarted = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (model.fills[c] > 0 && !model.synced[c])
        bench_error($sformatf("client %0d sent %0d fill blocks and never restarted", c, model.fills[c]));
      restarted += model.restarts[c];
    end
    $display("words dropped beyond the rule: %0d at the writer, %0d in the pool, %0d client restarts",
             drops_after - drops_before, pool_drops, restarted);
    if (drops_after == drops_before) bench_error("bursts beyond the rule and the reach dropped no word");
    final_checks(1'b0);
  endtask

  // Calendar, leads and rate of the busy run
  // The five slots of each client are placed so that at these leads the writes keep single banks
  // backlogged for hundreds of cycles at full pace.
  localparam int BUSY_CALENDAR[SLOTS] = '{
    0, 15, 5, 7, 5, 12, 8, 7, 6, 11, 1, 15, 5, 10, 8, 5,
    2, 2, 14, 10, 13, 9, 15, 11, 11, 8, 4, 0, 3, 15, 15, 0,
    11, 8, 9, 14, 13, 7, 6, 2, 0, 2, 12, 14, 11, 13, 1, 9,
    8, 6, 3, 10, 1, 7, 2, 6, 12, 9, 1, 13, 0, 9, 4, 10,
    10, 4, 1, 12, 7, 6, 3, 12, 4, 5, 3, 13, 3, 4, 14, 14};
  localparam int BUSY_LEAD[CLIENTS] = '{15, 18, 18, 18, 18, 15, 17, 18, 17, 16, 17, 15, 15, 16, 17, 16};
  localparam int BUSY_RATE = 315;

  // Full pace with leads of 15 to 18 rounds, and clients above the line rate. A word that waits in
  // the pool for longer than its lead leaves as a stale block.
  task automatic test_busy();
    int entries[SLOTS];
    int at_period;
    bit started[CLIENTS];
    bit all_started;
    logic [31:0] pool_peak;
    reset_both();

    // Program the clients and the busy calendar, then switch to it
    for (int c = 0; c < CLIENTS; c++) setup_client(c, 1'b1, BUSY_RATE, BUSY_RATE);
    entries = BUSY_CALENDAR;
    write_calendar(1, entries);
    wait_list_built(1);
    request_switch(at_period);
    reg_write(REG_POOL_PEAK, 32'd0);
    pool_peak_written = 1'b1;

    // Start each client at its lead, at the nominal rate
    $display("[%0d] clients start at leads of 15 to 18 rounds at full pace", model.cycle);
    for (int c = 0; c < CLIENTS; c++) started[c] = 1'b0;
    do begin
      @(posedge clk);
      all_started = 1'b1;
      for (int c = 0; c < CLIENTS; c++) begin
        if (!started[c] && model.read_round() >= PERIOD_ROUNDS * at_period - BUSY_LEAD[c]) begin
          set_rate(c, BUSY_RATE);
          started[c] = 1'b1;
        end
        all_started &= started[c];
      end
    end while (!all_started);

    // Hold the leads through the two nominal periods
    wait_shown_round(PERIOD_ROUNDS * (at_period + 2));
    reg_read(REG_POOL_PEAK, pool_peak);
    figure("busy_pool_peak_words", int'(pool_peak[7:0]));
    for (int c = 0; c < CLIENTS; c++) begin
      $display("client %0d: first word at a lead of %0d, leads %0d to %0d rounds",
               c, model.first_lead[c], model.lead_min[c], model.lead_max[c]);
      if (model.first_lead[c] != BUSY_LEAD[c])
        bench_error($sformatf("client %0d started at a lead of %0d, not %0d", c, model.first_lead[c], BUSY_LEAD[c]));
    end
    final_checks();
  endtask

  task automatic test_stop();
    int counts[CLIENTS];
    int nominal[CLIENTS];
    bit enable[CLIENTS];
    int entries[SLOTS];
    int first_switch;
    int second_switch;
    int third_switch;
    int fills_before;
    logic [31:0] drops;
    uniform_setup(counts, nominal, enable);
    bring_up(counts, nominal, enable, first_switch);
    wait_shown_round(PERIOD_ROUNDS * (first_switch + 1) + 8);

    // Stop client 5 at the ingress late in a period and switch to a calendar without it. The switch
    // comes at the start of the period after next, so every word in the store leaves first and the
    // client underflows only once the store is empty.
    for (int s = 0; s < SLOTS; s++) entries[s] = model.cal[1][s] == 5 ? -1 : model.cal[1][s];
    write_calendar(0, entries);
    wait_list_built(0);
    wait_read_round((model.read_round() / PERIOD_ROUNDS + 1) * PERIOD_ROUNDS + 43);
    $display("[%0d] client 5 stopped at the ingress in round %0d, losing its slots at the next switch",
             model.cycle, model.read_round());
    flow_mode[5] = FLOW_OFF;
    model.allow_fill[5] = 1'b1;
    request_switch(second_switch, 1'b1);
    wait_shown_round(PERIOD_ROUNDS * second_switch);
    $display("[%0d] switch: client 5 sent %0d words, %0d left as data, %0d fill blocks",
             model.cycle, model.sent[5], model.delivered[5], model.fills[5]);
    reg_read(REG_DROPS + 12'd20, drops);
    if (model.delivered[5] + int'(drops) != model.sent[5])
      bench_error($sformatf("client 5 lost %0d of its stored words before losing its slots",
                            model.sent[5] - int'(drops) - model.delivered[5]));
    if (model.fills[5] == 0) bench_error("client 5 sent no fill block after its ingress stopped");
    setup_client(5, 1'b0, 0, nominal[5]);
    wait_shown_round(PERIOD_ROUNDS * second_switch + 8);
    fills_before = model.fills[5];
    model.allow_fill[5] = 1'b0;

    $display("[%0d] client 5 re-enabled, %0d fill blocks so far", model.cycle, fills_before);
    setup_client(5, 1'b1, nominal[5], nominal[5]);
    reg_write(REG_CAL1, model.cal[1][0] < 0 ? 32'd0 : 32'h80 | 32'(model.cal[1][0]));
    wait_list_built(1);
    request_switch(third_switch);
    wait_read_round(PERIOD_ROUNDS * third_switch - LEAD + 1);
    set_rate(5, nominal[5]);
    wait_shown_round(PERIOD_ROUNDS * third_switch + 8);
    if (model.first_lead[5] < LEAD - 2 || model.first_lead[5] > LEAD + 1)
      bench_error($sformatf("client 5 restarted at a lead of %0d rounds", model.first_lead[5]));

    // Disabled in its start period, the client keeps both derived counts and sends fill for their
    // remaining data positions, then goes idle without a restart
    fills_before = model.fills[5];
    flow_mode[5] = FLOW_OFF;
    model.allow_fill[5] = 1'b1;
    setup_client(5, 1'b0, nominal[5], nominal[5]);
    $display("[%0d] client 5 disabled in its start period, read round %0d", model.cycle, model.read_round());
    wait_shown_round(PERIOD_ROUNDS * (third_switch + 2) + 8);
    if (model.fills[5] == fills_before) bench_error("client 5 sent no fill block after it was disabled");
    fills_before = model.fills[5];
    wait_mid_period();
    reg_expect(REG_CLIENT_COUNT + 12'd20, 32'h0, "CLIENT_COUNT[5] two periods after its disable");
    wait_shown_round(PERIOD_ROUNDS * (third_switch + 3));
    if (model.fills[5] != fills_before || model.restarts[5] != 1)
      bench_error($sformatf("disabled client 5: %0d fill blocks after its derived periods, %0d restarts",
                            model.fills[5] - fills_before, model.restarts[5]));
    final_checks();
  endtask

  task automatic test_pace();
    int counts[CLIENTS];
    int nominal[CLIENTS];
    bit enable[CLIENTS];
    int at_period;
    for (int c = 0; c < CLIENTS; c++) begin
      counts[c] = 5;
      nominal[c] = 260 + 3 * c;
      enable[c] = 1'b1;
    end
    bring_up(counts, nominal, enable, at_period);
    wait_shown_round(PERIOD_ROUNDS * (at_period + 5));
    final_checks();
  endtask

  // Write in flight when the core reset is asserted, the given number of pclk edges into the access.
  // It must end with apb_slverr at the third pclk edge after rst_n falls. A write that the core has
  // already acknowledged may instead complete as normal at the first or second edge.
  task automatic reset_during_write(logic [11:0] addr, logic [31:0] value, realtime pulse, int edges = 1,
                                    bit acknowledged = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit done;
    int asserted;
    int ready_after;
    bit expected;
    string outcomes;
    asserted = 0;
    fork
      apb_access(1'b1, addr, value, rdata, err, done);
      begin
        wait (apb_enable === 1'b1);
        repeat (edges) @(posedge pclk);
        #2;
        stop_flows();
        rst_n = 1'b0;
        asserted = pclk_edges;
        if (pulse > 0.0) begin
          #(pulse);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    ready_after = apb_ready_edge - asserted;
    if (err)
      expected = ready_after == CORE_RESET_EDGES;
    else
      expected = acknowledged && ready_after >= 1 && ready_after <= 2;
    if (acknowledged)
      outcomes = "apb_slverr at edge 3 or a normal end at edge 1 or 2";
    else
      outcomes = "apb_slverr at edge 3";
    if (!done)
      bench_error("write in flight at the core reset never completed");
    else if (!expected)
      bench_error($sformatf("write in flight at the core reset: apb_ready at pclk edge %0d after the fall with apb_slverr %b, expected %s",
                            ready_after, err, outcomes));
    else
      $display("write in flight at the core reset: apb_ready at pclk edge %0d after the fall with apb_slverr %b",
               ready_after, err);
  endtask

  task automatic test_reset_core();
    int counts[CLIENTS];
    int nominal[CLIENTS];
    bit enable[CLIENTS];
    int at_period;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] setup_value;
    bit err;
    bit done;
    int released;
    uniform_setup(counts, nominal, enable);
    bring_up(counts, nominal, enable, at_period);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    wait_shown_round(PERIOD_ROUNDS * (at_period + 1) + 20);
    if (apb_irq !== 1'b1) bench_error("apb_irq low with drops counted and their interrupt enabled");

    $display("[%0d] core reset with a write in flight", model.cycle);
    fork
      reset_during_write(REG_CLIENT_SETUP + 12'd36, 32'h8000_004D, 0.0);
      begin
        wait (rst_n === 1'b0);
        #30;
        if (apb_irq !== 1'b0) bench_error("apb_irq still high three pclk cycles into the core reset");
      end
    join
    #200;
    apb_access(1'b0, REG_ID, '0, rdata, err, done);
    if (!done || !err || rdata !== '0 || apb_waits != 1)
      bench_error($sformatf("read in the core reset: completed %b, apb_slverr %b, data %h, %0d wait states",
                            done, err, rdata, apb_waits));

    // Release, with an access in the first APB cycle after it. The access is sampled by the third
    // pclk edge after rst_n rises, before the APB side sees the release, so it is refused.
    setup_value = 32'h8000_0000 | (32'd300 << 13) | 32'd300;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        released = pclk_edges;
      end
      apb_access(1'b1, REG_CLIENT_SETUP + 12'd12, setup_value, rdata, err, done);
    join
    if (!done) bench_error("access after the core reset never completed");
    $display("access in the first cycle after the core reset: apb_ready at pclk edge %0d after the release, apb_slverr %b",
             apb_ready_edge - released, err);
    if (done && (!err || apb_waits != 1 || apb_ready_edge - released > 3))
      bench_error($sformatf("access at the core release: apb_ready at pclk edge %0d with apb_slverr %b after %0d wait states, expected apb_slverr after 1 by edge 3",
                            apb_ready_edge - released, err, apb_waits));
    while (!model.active) @(posedge clk);
    wait_cycles(300);
    reg_read(REG_CLIENT_SETUP + 12'd12, data);
    if (data !== (err ? 32'd0 : setup_value))
      bench_error($sformatf("CLIENT_SETUP[3] %h after an access with apb_slverr %b", data, err));
    if (!err) model.set_setup(3, 1'b1, 300, 300);
    reg_expect(REG_CLIENT_SETUP + 12'd36, 32'h0, "CLIENT_SETUP[9] written as the core reset came");
    reg_expect(REG_STATUS, 32'hC, "STATUS after the core reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset");
    reg_expect(REG_CLIENT_SETUP + 12'd20, 32'h0, "CLIENT_SETUP[5] after the core reset");
    reg_expect(REG_CAL1 + 12'd40, 32'h0, "CAL1[10] after the core reset");
    reg_expect(REG_DROPS, 32'h0, "DROPS[0] after the core reset");
    reg_expect(REG_WORDS + 12'd4, 32'h0, "WORDS[1] after the core reset");

    // A short core reset must not let the cut write through afterwards
    $display("[%0d] short core reset with a write in flight", model.cycle);
    reset_during_write(REG_CLIENT_SETUP + 12'd40, 32'h8000_0037, 3.0);
    while (!model.active) @(posedge clk);
    wait_cycles(300);
    reg_expect(REG_CLIENT_SETUP + 12'd40, 32'h0, "CLIENT_SETUP[10] written as a short core reset came");

    // The core has made the write and raised the acknowledge when the reset comes
    $display("[%0d] short core reset with the acknowledge of a write on its way", model.cycle);
    reset_during_write(REG_CLIENT_SETUP + 12'd44, 32'h8000_0041, 3.0, 3, 1'b1);
    while (!model.active) @(posedge clk);
    wait_cycles(300);
    reg_expect(REG_CLIENT_SETUP + 12'd44, 32'h0, "CLIENT_SETUP[11] written before a short core reset");

    $display("[%0d] traffic after the core resets", model.cycle);
    program_and_switch(counts, nominal, enable, at_period);
    wait_shown_round(PERIOD_ROUNDS * (at_period + 2));
    final_checks();
  endtask

  task automatic test_reset_apb();
    int counts[CLIENTS];
    int nominal[CLIENTS];
    bit enable[CLIENTS];
    int at_period;
    int round_before;
    logic [31:0] rdata;
    logic [31:0] data;
    bit err;
    bit done;
    uniform_setup(counts, nominal, enable);
    bring_up(counts, nominal, enable, at_period);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    wait_shown_round(PERIOD_ROUNDS * (at_period + 1) + 20);
    if (apb_irq !== 1'b1) bench_error("apb_irq low with drops counted and their interrupt enabled");

    $display("[%0d] APB reset with an access in flight", model.cycle);
    round_before = model.shown_round();
    fork
      apb_access(1'b1, REG_IRQ_ENABLE, 32'h5, rdata, err, done);
      begin
        wait (apb_enable === 1'b1);
        #1;
        presetn = 1'b0;
        apb_abort = 1'b1;
      end
    join
    apb_abort = 1'b0;

    // An access held through the APB reset never completes
    @(negedge pclk);
    apb_addr = REG_ID;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    repeat (20) begin
      @(negedge pclk);
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0 || apb_irq !== 1'b0)
        bench_error($sformatf("apb_ready %b apb_slverr %b apb_rdata %h apb_irq %b in the APB reset",
                              apb_ready, apb_slverr, apb_rdata, apb_irq));
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (model.shown_round() <= round_before) bench_error("the core stopped mapping during the APB reset");

    // Release, with an access in the first APB cycle after it
    @(negedge pclk);
    presetn = 1'b1;
    reg_read(REG_IRQ_ENABLE, data);
    if (data !== 32'h1 && data !== 32'h5)
      bench_error($sformatf("IRQ_ENABLE %h after a write cut by the APB reset", data));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int c = 0; c < CLIENTS; c++)
      reg_expect(REG_CLIENT_SETUP + 12'(4 * c), {1'b1, 5'd0, 13'(nominal[c]), 13'(nominal[c])}, "CLIENT_SETUP");
    for (int s = 0; s < SLOTS; s += 7)
      reg_expect(REG_CAL1 + 12'(4 * s), 32'h80 | 32'(model.cal[1][s]), "CAL1");
    reg_expect(REG_STATUS, 32'hD, "STATUS after the APB reset");
    #100;
    if (apb_irq !== 1'b1) bench_error("apb_irq did not return after the APB reset");
    wait_shown_round(PERIOD_ROUNDS * (at_period + 3));
    final_checks();
  endtask

  // Drop rst_n alone 0.1 ns before a pclk edge while a read waits in REQUEST.
  // Where the APB side leaves REQUEST on the core reset, the probe sets request again,
  // as if its flop had missed the reset at that edge while the state flops took it.
  task automatic split_at_core_reset();
    int asserted;
    wait (apb_probe_state == APB_REQUEST);
    @(negedge pclk);
    #4.9;
    if (apb_probe_state != APB_REQUEST || apb_probe_acknowledge !== 1'b0)
      bench_error($sformatf("read not waiting in REQUEST as rst_n falls: state %0d, acknowledge %b",
                            apb_probe_state, apb_probe_acknowledge));
    rst_n = 1'b0;
    asserted = pclk_edges;
    wait (apb_probe_state == APB_IDLE);

    // Set request after the edge's own updates
    #0.1;
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b1)
      bench_error("the read left REQUEST without the core reset");
    apb_set_request = 1'b1;
    #0.1;
    apb_set_request = 1'b0;
    if (apb_probe_request !== 1'b1)
      bench_error("request still low after it was set at the core reset");
    else
      $display("request set again as the APB side went idle, pclk edge %0d after rst_n fell",
               pclk_edges - asserted);
  endtask

  task automatic test_reset_split();
    logic [31:0] rdata;
    bit err;
    bit done;
    int cycles_before;
    reset_both();
    if (apb_probe_bound !== 1'b1) begin
      bench_error("reset_split needs the APB probe of the RTL bench");
      return;
    end
    reg_expect(REG_ID, ID_VALUE, "ID");

    $display("[%0d] core reset with a read waiting for its acknowledge", model.cycle);
    cycles_before = ready_cycles;
    fork
      apb_access(1'b0, REG_ID, '0, rdata, err, done);
      split_at_core_reset();
    join
    if (!done || !err)
      bench_error($sformatf("read in flight at the core reset: completed %b, apb_slverr %b", done, err));

    // Both reads must run as on a core that was never reset
    #200;
    release_core();
    $display("[%0d] two reads after the release", model.cycle);
    for (int i = 1; i <= 2; i++) begin
      apb_access(1'b0, REG_ID, '0, rdata, err, done);
      if (!done || err || rdata !== ID_VALUE) begin
        bench_error($sformatf("read %0d after the core reset: completed %b, apb_slverr %b, data %h",
                              i, done, err, rdata));
        $display("APB side in state %0d with request %b, core side armed %b",
                 apb_probe_state, apb_probe_request, apb_probe_armed);
      end else begin
        check_waits(REG_ID);
      end
    end
    if (ready_cycles - cycles_before != 3)
      bench_error($sformatf("apb_ready high in %0d pclk cycles for three accesses", ready_cycles - cycles_before));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    int at_period;
    logic [11:0] unlisted[12] = '{12'h020, 12'h0FC, 12'h140, 12'h1C0, 12'h340, 12'h540,
                                  12'h640, 12'h6C0, 12'h740, 12'h784, 12'h800, 12'hFFC};
    reset_both(1'b1);
    $display("[%0d] register map", model.cycle);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, {8'd0, 8'(FIFO_DEPTH), 8'(POOL_DEPTH), 8'(CLIENTS)}, "CONFIG");
    wait_cycles(300);
    reg_expect(REG_STATUS, 32'hC, "STATUS");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_expect(REG_POOL_DROPS, 32'h0, "POOL_DROPS");
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], data, 1'b1);
      reg_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CLIENT_SETUP + 12'd8, 32'hFFFF_FFFF);
    reg_expect(REG_CLIENT_SETUP + 12'd8, 32'h83FF_FFFF, "CLIENT_SETUP[2]");
    reg_write(REG_CLIENT_SETUP + 12'd8, 32'h0);
    reg_write(REG_CAL1 + 12'd316, 32'hFFFF_FFFF);
    reg_expect(REG_CAL1 + 12'd316, 32'h8F, "CAL1[79]");
    reg_write(REG_CAL1 + 12'd316, 32'h0);
    reg_write(REG_CAL0 + 12'd316, 32'h81, 1'b1);
    reg_expect(REG_CAL0 + 12'd316, 32'h0, "CAL0[79] after a refused write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");

    // Words for a disabled client are dropped and counted
    set_rate(7, 320);
    wait_cycles(100);
    flow_mode[7] = FLOW_OFF;
    wait_cycles(20);
    reg_expect(REG_DROPS + 12'd28, 32'(model.words_since_start(7)), "DROPS[7]");
    reg_expect(REG_WORDS + 12'd28, 32'h0, "WORDS[7]");
    reg_read(REG_IRQ_STATUS, data);
    if (data !== 32'h1) bench_error($sformatf("IRQ_STATUS %h after drops", data));
    if (apb_irq !== 1'b1) bench_error("apb_irq low with a dropped word");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    if (apb_irq !== 1'b0) bench_error("apb_irq high after its status was cleared");
    irq_cleared = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_POOL_PEAK, 32'h0);
    pool_peak_written = 1'b1;
    reg_expect(REG_POOL_PEAK, 32'h0, "POOL_PEAK");

    // Round counter follows the grants
    begin
      int round_first;
      int round_last;
      round_first = model.read_round();
      reg_read(REG_ROUND, data);
      round_last = model.read_round();
      if (int'(data[15:0]) < round_first || int'(data[15:0]) > round_last || data[31:16] != 0)
        bench_error($sformatf("ROUND %h, grants were in rounds %0d to %0d", data, round_first, round_last));
    end

    // A request right after a calendar write may find its list still being built
    begin
      logic [31:0] rdata;
      bit err;
      bit done;
      int round_first;
      wait_mid_period();
      reg_write(REG_CAL1 + 12'd20, 32'h0);
      round_first = model.read_round();
      apb_access(1'b1, REG_CONTROL, 32'd1, rdata, err, done);
      $display("[%0d] request right after a calendar write: apb_slverr %b", model.cycle, err);
      if (!err) begin
        if (round_first / PERIOD_ROUNDS != model.read_round() / PERIOD_ROUNDS)
          bench_error("switch request crossed a period boundary");
        model.schedule_switch(round_first / PERIOD_ROUNDS + 2);
        at_period = round_first / PERIOD_ROUNDS + 2;
      end
    end

    // Switch to the empty calendar 1
    if (model.switch_period < 0) begin
      wait_list_built(1);
      request_switch(at_period);
    end
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b10) bench_error($sformatf("STATUS %h during a pending switch", data));
    reg_write(REG_CONTROL, 32'd1, 1'b1);
    reg_write(REG_CAL1, 32'h80, 1'b1);
    wait_shown_round(PERIOD_ROUNDS * at_period + 4);
    reg_expect(REG_STATUS, 32'hD, "STATUS after the switch");
    reg_write(REG_CAL1, 32'h80, 1'b1);
    reg_write(REG_CAL0, 32'h83);
    model.set_cal_entry(0, 0, 3);
    reg_expect(REG_CAL0, 32'h83, "CAL0[0]");
    reg_expect(REG_CLIENT_COUNT, 32'h0, "CLIENT_COUNT[0]");

    // A nominal count below P/8 starts the client at P/8, which is 8 for one slot.
    // Client 3 sends no words, so it underflows and restarts in every period.
    $display("[%0d] client 3 starts on one slot with a nominal count of 0", model.cycle);
    setup_client(3, 1'b1, 0, 0);
    model.allow_fill[3] = 1'b1;
    wait_list_built(0);
    request_switch(at_period);
    wait_shown_round(PERIOD_ROUNDS * at_period + 4);
    wait_mid_period();
    reg_expect(REG_CLIENT_COUNT + 12'd12, {3'd0, 13'd8, 3'd0, 13'd8}, "CLIENT_COUNT[3] in its start period");
    wait_shown_round(PERIOD_ROUNDS * (at_period + 2));
    if (model.fills[3] == 0) bench_error("client 3 sent no fill block without words");

    // A client on 68 slots carries a data count above 4095, over periods of both parities.
    // Client 6 takes lane 1 of four groups.
    begin
      int entries[SLOTS];
      for (int s = 0; s < SLOTS; s++) entries[s] = s % 10 == 9 ? 1 : s % 16 == 1 ? 6 : 12;
      $display("[%0d] client 12 on 68 slots with 4300 words a period, client 1 on 8, client 6 on 4", model.cycle);
      setup_client(12, 1'b1, 4300, 4300);
      setup_client(1, 1'b1, 480, 480);
      setup_client(6, 1'b1, 250, 250);
      write_calendar(1, entries);
      wait_list_built(1);
      set_rate(12, 4300);
      set_rate(1, 480);
      set_rate(6, 250);
      request_switch(at_period);
      wait_shown_round(PERIOD_ROUNDS * (at_period + 4));
      if (model.delivered[12] < 3 * 4000)
        bench_error($sformatf("client 12 delivered only %0d words on 68 slots", model.delivered[12]));
    end
    final_checks();
  endtask

  // Line rates of clients 8 and 9 in calendar 0 (B) and calendar 1 (A), half of their slots' capacity
  localparam int EDGE_RATE[2][2] = '{'{64, 576}, '{448, 192}};

  function automatic int edge_nominal(int k, int i);
    return (EDGE_RATE[k][i] * line_num + line_den / 2) / line_den;
  endfunction

  // Time in ps. Verilator drops the fraction of $realtime when it is cast within an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Request a switch whose pulse reaches the sequencer with the grant offset cycles from the first
  // grant of period boundary. With tx_ready high the core grants in every cycle.
  task automatic request_on_grant(int boundary, int offset, longint latency_ps, output int at_period);
    logic [31:0] rdata;
    bit err;
    bit done;
    longint target_ps;
    longint start_ps;
    longint pclk_edge_ps;
    int wanted;
    at_period = -1;
    wanted = PERIOD_ROUNDS * GROUPS * boundary + offset;

    // Time the access from the grant count in this cycle
    @(negedge clk);
    target_ps = now_ps() + longint'(wanted - model.grants) * longint'(period_ns * 1000.0);
    start_ps = target_ps - latency_ps;

    // Stretch one low phase of pclk so that a falling edge of pclk comes exactly at start_ps.
    // The APB clock is asynchronous to clk, and the crossing's delay in clk cycles is fixed for a
    // given phase, so a stretch of whole clk periods moves the pulse by as many cycles.
    @(negedge pclk);
    pclk_edge_ps = now_ps();
    pclk_stretch = real'(((start_ps - pclk_edge_ps) % PCLK_PERIOD_PS + PCLK_PERIOD_PS) % PCLK_PERIOD_PS) / 1000.0;
    wait (pclk_stretch == 0.0);
    while (now_ps() < start_ps - PCLK_PERIOD_PS) @(negedge pclk);

    // Schedule the switch in the falling clk edge at which the probe takes the pulse. A request
    // just before a boundary changes the counts that the control blocks of the new period announce,
    // and those blocks leave before the access completes.
    pulse_requests = int'(probe_requests);
    pulse_caught = 1'b0;
    pulse_watch = 1'b1;
    fork
      begin
        wait (int'(probe_requests) != pulse_requests || !pulse_watch);
        if (pulse_watch) begin
          pulse_caught = 1'b1;
          pulse_grants = model.grants;
          pulse_credit = model.credit;
          pulse_latest = model.credit > 0 ? model.grants : model.grants - 1;
          pulse_period = pulse_latest / (PERIOD_ROUNDS * GROUPS) + 2;
          model.schedule_switch(pulse_period);
        end
      end
    join_none
    apb_access(1'b1, REG_CONTROL, 32'd1, rdata, err, done);
    pulse_watch = 1'b0;

    if (!done || err) begin
      bench_error($sformatf("switch request at offset %0d from period %0d refused", offset, boundary));
      return;
    end
    if (longint'(apb_start_time * 1000.0) != start_ps)
      bench_error($sformatf("switch request started at %0.1f ns, not at %0.1f ns", apb_start_time, real'(start_ps) / 1000.0));
    if (!pulse_caught || int'(probe_requests) != pulse_requests + 1) begin
      bench_error($sformatf("%0d switch request pulses seen for one request", int'(probe_requests) - pulse_requests));
      return;
    end

    // The model and the sequencer must agree on the grant of the pulse's cycle
    if (probe_grant !== (pulse_credit > 0) ||
        (probe_grant && int'(probe_round) * GROUPS + int'(probe_group) != pulse_grants))
      bench_error($sformatf("sequencer grant %b of round %0d group %0d with the request, model grant %0d with %0d credits",
                            probe_grant, probe_round, probe_group, pulse_grants, pulse_credit));

    // The request counts in the period of the latest grant, the grant of its own cycle included
    if (pulse_latest != wanted)
      bench_error($sformatf("switch request reached the sequencer with grant %0d, %0d from the first grant of period %0d, not %0d",
                            pulse_latest, pulse_latest - wanted + offset, boundary, offset));
    at_period = pulse_period;
    $display("[%0d] switch request with grant %0d (round %0d group %0d), %0d from the first grant of period %0d, expected at period %0d",
             model.cycle, pulse_latest, pulse_latest / GROUPS, pulse_latest % GROUPS, pulse_latest - wanted + offset, boundary, at_period);
  endtask

  // Move clients 8 and 9 to their rates in the new calendar as their writers cross into the
  // switch period, then wait for the switch
  task automatic follow_switch(int at_period);
    bit moved[2];
    int round;
    int waited;
    int k;
    k = model.period_cal[at_period];
    moved = '{1'b0, 1'b0};
    waited = 0;
    while (!(moved[0] && moved[1]) && waited < 4 * PERIOD_ROUNDS * GROUPS) begin
      @(posedge clk);
      waited++;
      for (int i = 0; i < 2; i++)
        if (!moved[i] && model.next_word_round(8 + i, round) && round >= PERIOD_ROUNDS * at_period) begin
          set_rate(8 + i, EDGE_RATE[k][i]);
          moved[i] = 1'b1;
          $display("[%0d] client %0d writer at round %0d, read round %0d: rate %0d for calendar %0d",
                   model.cycle, 8 + i, round, model.read_round(), EDGE_RATE[k][i], k);
        end
    end
    if (!(moved[0] && moved[1])) bench_error($sformatf("writers of clients 8 and 9 never reached period %0d", at_period));
    wait_read_round(PERIOD_ROUNDS * at_period);
  endtask

  // Switch requests on the grants around a period boundary, each from one calendar to the other.
  // The first comes with the first grant of a period and switches from A to B.
  task automatic test_switch_edge();
    int counts[CLIENTS];
    int entries[SLOTS];
    int offsets[7] = '{0, -3, -2, -1, 1, 2, 3};
    int at_period;
    int boundary;
    longint latency_ps;
    reset_both();
    line_num = 25;
    line_den = 32;

    // Calendar A (client 8 on 14 slots, client 9 on 6) in calendar 1, then switch to it
    for (int i = 0; i < 2; i++) setup_client(8 + i, 1'b1, edge_nominal(0, i), edge_nominal(1, i));
    for (int c = 0; c < CLIENTS; c++) counts[c] = 0;
    counts[8] = 14;
    counts[9] = 6;
    spread_calendar(counts, entries);
    write_calendar(1, entries);
    wait_list_built(1);
    for (int i = 0; i < 2; i++) set_rate(8 + i, EDGE_RATE[1][i]);
    request_switch(at_period);

    // Measure the request's delay from the start of its access to its pulse at the sequencer
    if (probe_bound !== 1'b1 || int'(probe_requests) != 1) begin
      bench_error("switch_edge needs the sequencer probe of the RTL bench");
      return;
    end
    latency_ps = longint'(probe_request_ps) - longint'(apb_start_time * 1000.0);
    $display("[%0d] switch request pulse %0.1f ns after the start of its access", model.cycle, real'(latency_ps) / 1000.0);

    // Calendar B (client 8 on 2 slots, client 9 on 18) in calendar 0 once A is active
    wait_shown_round(PERIOD_ROUNDS * at_period + 2);
    counts[8] = 2;
    counts[9] = 18;
    spread_calendar(counts, entries);
    write_calendar(0, entries);
    wait_list_built(0);

    foreach (offsets[i]) begin
      boundary = (model.read_round() + 20) / PERIOD_ROUNDS + 1;
      wait_read_round(PERIOD_ROUNDS * boundary - 15);
      request_on_grant(boundary, offsets[i], latency_ps, at_period);
      if (at_period < 0) break;
      follow_switch(at_period);
    end
    wait_shown_round(PERIOD_ROUNDS * (model.read_round() / PERIOD_ROUNDS + 2));
    final_checks();
  endtask

  // Watchdog
  initial begin
    #(150us);
    bench_error("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("max_errors=%d", error_limit));
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h1234567;
    if (random_state == 0) random_state = 32'h1;
    model.corrupt_at = corrupt;
    for (int c = 0; c < CLIENTS; c++) begin
      flow_mode[c] = FLOW_OFF;
      flow_num[c] = 0;
      flow_den[c] = 1;
      flow_acc[c] = 0;
      flow_extra[c] = 0;
      burst_width[c] = 8;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    set_pace(test_name == "peak" || test_name == "busy" || test_name == "aligned_full" || test_name == "aligned_line" || test_name == "switch_edge" ? READY_HIGH : test_name == "pace" ? READY_RANDOM : READY_PATTERN);
    case (test_name)
      "workload":   test_throughput(1'b0);
      "peak":       test_throughput(1'b1);
      "switch":     test_switch();
      "reach":      test_reach();
      "aligned":    test_aligned(1'b0);
      "aligned_full": begin
        aligned_rate = 318;
        test_aligned(1'b0);
      end
      "aligned_line": begin
        line_num = 25;
        line_den = 32;
        aligned_bursts = 1'b0;
        test_aligned(1'b0);
      end
      "pileup":     test_aligned(1'b1);
      "stop":       test_stop();
      "pace":       test_pace();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "regs":       test_regs();
      "reset_split": test_reset_split();
      "busy":       test_busy();
      "switch_edge": test_switch_edge();
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
