// Dorado-OFM scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAIN_COUNT = 16;
  localparam int EXTRA_BITS  = 512;
  localparam int WINDOW      = 64;
  localparam int REPORT_STEP = 1000;
  localparam int PRINT_LIMIT = 5;

  // Plusargs
  string chains_file = "chains.txt";
  int    seed = 1;
  real   period_ns = 10.0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   rx_valid = '0;
  logic [31:0]  rx_client = '0;
  logic [511:0] rx_data = '0;
  wire          tx_valid;
  logic         tx_ready = 1'b0;
  wire  [527:0] tx_block;
  wire  [3:0]   tx_slot_group;
  wire          tx_calendar;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire          apb_irq;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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

  // Clocks
  // Both clocks run in phase because no chain crosses from one to the other.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // Chain table
  int    length [CHAIN_COUNT];
  string clock_name [CHAIN_COUNT];
  bit    inverted [CHAIN_COUNT];
  int    longest;
  int    total_flops;

  task automatic read_chains(output bit ok);
    int file;
    int index;
    int flops;
    string clock;
    bit seen [CHAIN_COUNT];

    ok = 1'b1;
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("Scan shift: cannot open chain table %s", chains_file);
      ok = 1'b0;
      return;
    end
    while ($fscanf(file, "%d %s %d\n", index, clock, flops) == 3) begin
      if (index < 0 || index >= CHAIN_COUNT || seen[index] || flops < 1) begin
        $display("Scan shift: bad chain table row %0d %s %0d", index, clock, flops);
        ok = 1'b0;
      end else begin
        seen[index] = 1'b1;
        length[index] = flops;
        clock_name[index] = clock;
      end
    end
    $fclose(file);
    foreach (seen[index])
      if (!seen[index]) begin
        $display("Scan shift: chain %0d is missing from %s", index, chains_file);
        ok = 1'b0;
      end
  endtask

  // Pattern source
  // Each chain draws from its own xorshift generator, so that a chain whose
  // output carries another chain's input shows up as a mismatch.
  bit [31:0] state [CHAIN_COUNT];

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Records
  bit   sent [CHAIN_COUNT][$];
  logic seen_out [CHAIN_COUNT][$];
  int   checked [CHAIN_COUNT];
  int   mismatches [CHAIN_COUNT];

  // Find which input and depth a failing output follows
  task automatic diagnose(int chain, int shifts);
    bit unknown = 1'b1;
    bit constant = 1'b1;
    for (int shift = shifts - WINDOW + 1; shift <= shifts; shift++) begin
      unknown &= $isunknown(seen_out[chain][shift]);
      constant &= seen_out[chain][shift] === seen_out[chain][shifts];
    end
    if (unknown) begin
      $display("Scan shift:   scan_out[%0d] is still unknown after %0d shifts", chain, shifts);
      return;
    end
    if (constant) begin
      $display("Scan shift:   scan_out[%0d] holds %b through its last %0d bits", chain, seen_out[chain][shifts], WINDOW);
      return;
    end
    for (int source = 0; source < CHAIN_COUNT; source++)
      for (int depth = 1; depth + WINDOW <= shifts; depth++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int shift = shifts - WINDOW + 1; shift <= shifts && match; shift++)
            match = seen_out[chain][shift] === (sent[source][shift - depth] ^ polarity[0]);
          if (match) begin
            $display("Scan shift:   scan_out[%0d] follows scan_in[%0d] through %0d flops, %s",
                     chain, source, depth, polarity ? "inverted" : "true");
            return;
          end
        end
    $display("Scan shift:   scan_out[%0d] follows no scan input in its last %0d bits", chain, WINDOW);
  endtask

  // Shift
  initial begin
    bit ok;
    int shifts;
    int failures;

    void'($value$plusargs("chains=%s", chains_file));
    void'($value$plusargs("seed=%d", seed));

    // Load the chain lengths
    read_chains(ok);
    if (!ok) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    // Set each chain's polarity and seed
    // The kit's scan flop has an inverting output alone, so a chain of odd
    // length returns the complement of its input.
    longest = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      inverted[chain] = length[chain][0];
      if (length[chain] > longest)
        longest = length[chain];
      total_flops += length[chain];
      state[chain] = 32'h9E3779B9 * (chain + 1) ^ seed;
      if (state[chain] == 0)
        state[chain] = 32'h1;
    end
    shifts = longest + EXTRA_BITS;
    $display("Scan shift: %0d chains, %0d flops, %0d shifts at %0.1f ns, seed %0d",
             CHAIN_COUNT, total_flops, shifts, period_ns, seed);

    // Drive the first bit before the first rising edge
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      sent[chain].push_back(next_bit(chain));
      seen_out[chain].push_back(1'bx);
      scan_in[chain] = sent[chain][0];
    end

    // Compare each output with the input bit one chain length earlier
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen_out[chain].push_back(scan_out[chain]);
        if (shift >= length[chain]) begin
          automatic logic expected = sent[chain][shift - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= PRINT_LIMIT)
              $display("Scan shift: chain %0d shift %0d: scan_out is %b, expected %b",
                       chain, shift, scan_out[chain], expected);
          end
        end
        if (shift < shifts) begin
          sent[chain].push_back(next_bit(chain));
          scan_in[chain] = sent[chain][shift];
        end
      end
      if (shift % REPORT_STEP == 0 || shift == shifts) begin
        failures = 0;
        foreach (mismatches[chain])
          failures += mismatches[chain];
        $display("Scan shift: %0d of %0d shifts, %0d mismatches", shift, shifts, failures);
      end
    end

    // Summary
    failures = 0;
    $display("Scan shift: chain  clock  flops  polarity  checked  mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("Scan shift: %5d  %5s  %5d  %8s  %7d  %10d", chain, clock_name[chain], length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
      if (mismatches[chain] || checked[chain] < EXTRA_BITS)
        failures++;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (mismatches[chain])
        diagnose(chain, shifts);
    if (failures) begin
      $display("Scan shift: %0d of %0d chains failed", failures, CHAIN_COUNT);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
