// Dorado-OFM reset states testbench

module reset_states_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CW = 4;

  // Depth of every reset synchronizer in ofm_reset_sync
  localparam int SYNC_DEPTH = 2;

  // Outputs take their reset values within two edges of the assertion, so
  // sampling starts one edge later and then stays on through every release.
  localparam int SETTLE_EDGES = SYNC_DEPTH + 1;

  localparam int HOLD_PCLK_CYCLES = 20;
  localparam int RUN_PCLK_CYCLES = 300;
  localparam int REPORT_LIMIT = 10;

  // Ports
  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic [7:0]      rx_valid = '0;
  logic [8*CW-1:0] rx_client = 'x;
  logic [511:0]    rx_data = 'x;
  wire             tx_valid;
  logic            tx_ready = 1'b0;
  wire  [527:0]    tx_block;
  wire  [3:0]      tx_slot_group;
  wire             tx_calendar;
  logic            pclk = 1'b0;
  logic            presetn = 1'b1;
  logic [11:0]     apb_addr = 'x;
  logic            apb_sel = 1'b0;
  logic            apb_enable = 1'bx;
  logic            apb_write = 1'bx;
  logic [31:0]     apb_wdata = 'x;
  wire  [31:0]     apb_rdata;
  wire             apb_ready;
  wire             apb_slverr;
  wire             apb_irq;
  logic            scan_en = 1'b0;
  logic            scan_mode = 1'b0;
  logic [15:0]     scan_in = 'x;
  wire  [15:0]     scan_out;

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

  // Check state
  string phase = "both in reset";
  bit    core_checking = 1'b0;
  bit    apb_checking = 1'b0;
  int    core_samples = 0;
  int    apb_samples = 0;
  int    unknown_samples = 0;
  int    phase_core_samples = 0;
  int    phase_apb_samples = 0;
  int    phase_unknowns = 0;
  int    phase_transfers = 0;

  // Clocks, with pclk offset as in the main testbench
  initial forever #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Draw tx_ready afresh every cycle so that both the hold and the transfer are seen
  always @(negedge clk)
    tx_ready <= 1'($urandom_range(0, 1));

  task automatic report_unknown(string name, logic [3:0] value);
    unknown_samples++;
    phase_unknowns++;
    if (unknown_samples <= REPORT_LIMIT)
      $error("%t, %s: %s is %b", $realtime, phase, name, value);
    else if (unknown_samples == REPORT_LIMIT + 1)
      $display("further unknown samples are counted but not printed");
  endtask

  // Count transfers to show that the core maps between resets
  always @(posedge clk)
    if (tx_valid === 1'b1 && tx_ready === 1'b1)
      phase_transfers++;

  // Sample the core outputs in the middle of each clk cycle
  always @(negedge clk)
    if (core_checking) begin
      core_samples++;
      phase_core_samples++;
      if ($isunknown(tx_valid)) report_unknown("tx_valid", 4'(tx_valid));
      if ($isunknown(tx_slot_group)) report_unknown("tx_slot_group", tx_slot_group);
      if ($isunknown(tx_calendar)) report_unknown("tx_calendar", 4'(tx_calendar));
    end

  // Sample the APB outputs in the middle of each pclk cycle
  always @(negedge pclk)
    if (apb_checking) begin
      apb_samples++;
      phase_apb_samples++;
      if ($isunknown(apb_ready)) report_unknown("apb_ready", 4'(apb_ready));
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", 4'(apb_slverr));
      if ($isunknown(apb_irq)) report_unknown("apb_irq", 4'(apb_irq));
    end

  // Start sampling once each domain has seen its reset for the settle edges
  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge pclk);
    apb_checking = 1'b1;
  end

  task automatic end_phase();
    $display("%t, %s: %0d clk and %0d pclk samples, %0d unknown, %0d transfers",
             $realtime, phase, phase_core_samples, phase_apb_samples, phase_unknowns, phase_transfers);
    phase_core_samples = 0;
    phase_transfers = 0;
    phase_apb_samples = 0;
    phase_unknowns = 0;
  endtask

  task automatic start_phase(string name);
    end_phase();
    phase = name;
  endtask

  // Wait a number of pclk cycles and move off the edges of both clocks
  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
    #0.27;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset states: clk 1.0 ns, pclk 10.0 ns, synchronizer depth %0d, sampling from edge %0d",
             SYNC_DEPTH, SETTLE_EDGES);

    // Assert both resets with a falling edge before the first clock edge. A
    // reset level held from time zero leaves the synchronizers at X for that
    // edge, and an if on X then clears flops that have no reset.
    #0.1;
    $display("%t, start: tx_valid %b, tx_slot_group %b, apb_slverr %b", $realtime, tx_valid, tx_slot_group, apb_slverr);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(HOLD_PCLK_CYCLES);
    start_phase("both released");
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(RUN_PCLK_CYCLES);

    // Reset the core while the APB domain runs
    start_phase("rst_n alone asserted");
    rst_n = 1'b0;
    wait_pclk(HOLD_PCLK_CYCLES);
    start_phase("rst_n alone released");
    rst_n = 1'b1;
    wait_pclk(RUN_PCLK_CYCLES);

    // Reset the APB domain while the core runs
    start_phase("presetn alone asserted");
    presetn = 1'b0;
    wait_pclk(HOLD_PCLK_CYCLES);
    start_phase("presetn alone released");
    presetn = 1'b1;
    wait_pclk(RUN_PCLK_CYCLES);

    end_phase();
    $display("%0d clk and %0d pclk samples, %0d unknown", core_samples, apb_samples, unknown_samples);
    if (unknown_samples == 0 && core_samples > 0 && apb_samples > 0)
      $display("RESET STATES PASS");
    else
      $fatal(1, "RESET STATES FAIL");
    $finish;
  end

endmodule
