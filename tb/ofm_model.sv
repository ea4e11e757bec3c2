// Dorado-OFM reference model

package ofm_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLIENTS       = 16;
  localparam int CW            = 4;
  localparam int SLOTS         = 80;
  localparam int GROUPS        = 10;
  localparam int PERIOD_ROUNDS = 64;
  localparam int FIFO_DEPTH    = 14;
  localparam int POOL_DEPTH    = 80;
  localparam int LEAD          = 24;
  localparam int REACH         = 50;
  localparam int LEAD_MIN      = 14;
  localparam int GRANT_TO_TX   = 11;
  localparam int MAX_PERIODS   = 1024;
  localparam int HISTORY       = 4096;
  localparam int ROUND_LOG     = 8192;
  localparam int WRITER_DELAY  = 3;

  // Error reporting
  int error_count = 0;
  int error_limit = 20;

  function automatic void bench_error(string message);
    error_count++;
    $display("BENCH FAIL: %s", message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // Block encodings
  function automatic logic [65:0] idle_block();
    return {2'b10, 8'h1E, 56'd0};
  endfunction

  function automatic logic [65:0] fill_block();
    return {2'b10, 8'h1E, {8{7'h1E}}};
  endfunction

  function automatic logic [65:0] control_block(int client, int count);
    return {2'b10, 8'h4B, 8'(client), 3'd0, 13'(count), 4'h5, 28'd0};
  endfunction

  function automatic logic [65:0] data_block(logic [63:0] word);
    return {2'b01, word};
  endfunction

  function automatic bit is_control(logic [65:0] block);
    return block[65:64] == 2'b10 && block[63:56] == 8'h4B && block[47:45] == 3'd0 &&
           block[31:28] == 4'h5 && block[27:0] == 28'd0;
  endfunction

  function automatic string block_text(logic [65:0] block);
    if (block == idle_block()) return "idle";
    if (block == fill_block()) return "fill";
    if (is_control(block)) return $sformatf("control(c%0d,%0d)", block[55:48], block[44:32]);
    if (block[65:64] == 2'b01)
      return $sformatf("data(c%0d,#%0d)", block[63:56], block[55:32]);
    return $sformatf("bad(%h)", block);
  endfunction

  // Words carry client, sequence number and a check field
  function automatic logic [31:0] word_check(int client, int seq);
    logic [31:0] x;
    x = (32'(seq) * 32'h9E3779B1) ^ (32'(client) * 32'h85EBCA6B);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 12);
  endfunction

  function automatic logic [63:0] client_word(int client, int seq);
    return {8'(client), 24'(seq), word_check(client, seq)};
  endfunction

  function automatic bit word_valid(logic [63:0] word);
    return int'(word[63:56]) < CLIENTS && word[31:0] == word_check(int'(word[63:56]), int'(word[55:32]));
  endfunction

  function automatic int clamp_count(int count, int slots);
    if (slots == 0) return 0;
    if (count < 8 * slots) return 8 * slots;
    if (count > 64 * slots - 1) return 64 * slots - 1;
    return count;
  endfunction

  class ofm_model;

    // Calendars as software wrote them
    int cal[2][SLOTS];
    int slot_count[2][CLIENTS];
    int slot_rank[2][SLOTS];
    int period_cal[MAX_PERIODS];
    int switch_period;

    // Client setup as software wrote it
    bit enabled[CLIENTS];
    int nominal[2][CLIENTS];

    // Data counts per period, -1 while unknown
    int cn[CLIENTS][MAX_PERIODS];
    int cn_expect[CLIENTS][MAX_PERIODS];

    // Grant and output timing
    bit active;
    int cycle;
    int credit;
    int grants;
    int grant_cycle[64];
    int shown;
    bit holding;
    bit prev_valid;
    logic [527:0] held_block;
    logic [3:0] held_group;
    bit held_calendar;
    longint transfers;
    int latency_min;
    int latency_max;
    int latency_samples;
    int check_until;

    // Per-client stores
    int sent[CLIENTS];
    int base[CLIENTS];
    int expect_seq[CLIENTS];
    bit synced[CLIENTS];
    int send_round[CLIENTS][HISTORY];
    int send_cycle[CLIENTS][HISTORY];
    int round_log[ROUND_LOG];
    int data_count[CLIENTS];

    // Scoreboard counts
    int skipped[CLIENTS];
    int gaps[CLIENTS];
    int restarts[CLIENTS];
    int fill_period[CLIENTS];
    int fills[CLIENTS];
    int delivered[CLIENTS];
    int lead_min[CLIENTS];
    int lead_max[CLIENTS];
    bit allow_fill[CLIENTS];
    // Set in a phase beyond the ingress rule: the client may skip words, send fill and restart
    bit lossy[CLIENTS];
    // Set where words beyond the reach are expected: the client may skip words that DROPS counts
    bit may_skip[CLIENTS];
    int first_lead[CLIENTS];
    int words_checked;
    int corrupt_at;

    // Writer position of the latest word sent, for lead-controlled traffic
    bit writer_known[CLIENTS];
    int writer_period[CLIENTS];
    int writer_index[CLIENTS];
    int writer_pending[CLIENTS];

    function new();
      corrupt_at = -1;
      words_checked = 0;
      latency_min = 1 << 30;
      latency_max = -1;
      latency_samples = 0;
      for (int c = 0; c < CLIENTS; c++) sent[c] = 0;
      reset();
    endfunction

    // Clear everything that the core reset clears
    function void reset();
      for (int k = 0; k < 2; k++) begin
        for (int s = 0; s < SLOTS; s++) cal[k][s] = -1;
        for (int c = 0; c < CLIENTS; c++) nominal[k][c] = 0;
        rebuild(k);
      end
      for (int n = 0; n < MAX_PERIODS; n++) period_cal[n] = 0;
      switch_period = -1;
      for (int c = 0; c < CLIENTS; c++) begin
        enabled[c] = 0;
        for (int n = 0; n < MAX_PERIODS; n++) begin
          cn[c][n] = -1;
          cn_expect[c][n] = -1;
        end
        cn[c][0] = 0;
        base[c] = sent[c];
        expect_seq[c] = sent[c];
        synced[c] = 0;
        data_count[c] = 0;
        skipped[c] = 0;
        gaps[c] = 0;
        restarts[c] = 0;
        fill_period[c] = -1;
        fills[c] = 0;
        delivered[c] = 0;
        lead_min[c] = 1 << 30;
        lead_max[c] = -(1 << 30);
        first_lead[c] = 0;
        allow_fill[c] = 0;
        lossy[c] = 0;
        may_skip[c] = 0;
        writer_known[c] = 0;
        writer_period[c] = 0;
        writer_index[c] = 0;
        writer_pending[c] = 0;
      end
      active = 0;
      cycle = -1;
      credit = FIFO_DEPTH;
      grants = 0;
      for (int i = 0; i < 64; i++) grant_cycle[i] = 0;
      shown = 0;
      holding = 0;
      prev_valid = 0;
      held_block = '0;
      held_group = '0;
      held_calendar = 0;
      transfers = 0;
      check_until = 1 << 30;
    endfunction

    // Core leaves reset: words sent from now on count
    function void start();
      active = 1;
      for (int c = 0; c < CLIENTS; c++) begin
        base[c] = sent[c];
        expect_seq[c] = sent[c];
      end
    endfunction

    // Slot counts and ranks of one calendar
    function void rebuild(int k);
      for (int c = 0; c < CLIENTS; c++) slot_count[k][c] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (cal[k][s] >= 0) begin
          slot_rank[k][s] = slot_count[k][cal[k][s]];
          slot_count[k][cal[k][s]]++;
        end else begin
          slot_rank[k][s] = 0;
        end
      end
    endfunction

    function void set_cal_entry(int k, int s, int client);
      cal[k][s] = client;
      rebuild(k);
    endfunction

    function void set_setup(int c, bit enable, int nominal0, int nominal1);
      enabled[c] = enable;
      nominal[0][c] = nominal0;
      nominal[1][c] = nominal1;
    endfunction

    function int read_round();
      return grants == 0 ? 0 : (grants - 1) / GROUPS;
    endfunction

    function int shown_round();
      return shown / GROUPS;
    endfunction

    // A switch accepted in period n takes effect at period n + 2
    function void schedule_switch(int at_period);
      int old_cal;
      int new_cal;
      old_cal = period_cal[at_period - 1];
      new_cal = 1 - old_cal;
      switch_period = at_period;
      for (int n = at_period; n < MAX_PERIODS; n++) period_cal[n] = new_cal;
      for (int c = 0; c < CLIENTS; c++) begin
        int count;
        count = enabled[c] ? clamp_count(nominal[new_cal][c], slot_count[new_cal][c]) : 0;
        cn_expect[c][at_period] = count;
        cn_expect[c][at_period + 1] = count;
        if (slot_count[old_cal][c] == 0) set_cn(c, at_period, count);
      end
    endfunction

    function void set_cn(int c, int n, int count);
      if (n >= MAX_PERIODS) return;
      cn[c][n] = count;
      writer_advance(c);
    endfunction

    // Round of data position m of period n
    function int position_round(int c, int n, int m);
      int k;
      int slots;
      int count;
      int j;
      k = period_cal[n];
      slots = slot_count[k][c];
      count = cn[c][n];
      j = (m * 64 * slots + count - 1) / count;
      return PERIOD_ROUNDS * n + (j - 1) / slots;
    endfunction

    function bit next_position(int c, inout int n, inout int m);
      int count;
      if (n + 1 >= MAX_PERIODS) return 0;
      count = cn[c][n];
      if (count > 0 && m < count) begin
        m++;
        return 1;
      end
      if (count < 0) return 0;
      count = cn[c][n + 1];
      if (count <= 0) return 0;
      n++;
      m = 1;
      return 1;
    endfunction

    function void writer_advance(int c);
      while (writer_known[c] && writer_pending[c] > 0) begin
        if (!next_position(c, writer_period[c], writer_index[c])) break;
        writer_pending[c]--;
      end
    endfunction

    // Round that the client's next word would be written at, if known
    function bit next_word_round(int c, output int round);
      int n;
      int m;
      round = 0;
      if (!writer_known[c] || writer_pending[c] > 0) return 0;
      n = writer_period[c];
      m = writer_index[c];
      if (!next_position(c, n, m)) return 0;
      round = position_round(c, n, m);
      return 1;
    endfunction

    // Ingress bookkeeping
    function void word_sent(int c);
      send_round[c][sent[c] % HISTORY] = read_round();
      send_cycle[c][sent[c] % HISTORY] = cycle;
      sent[c]++;
      if (writer_known[c]) begin
        writer_pending[c]++;
        writer_advance(c);
      end
    endfunction

    function int words_since_start(int c);
      return sent[c] - base[c];
    endfunction

    // Data position seen at the output
    function void check_word(int c, int n, int round, logic [63:0] word);
      logic [63:0] expected;
      int seq;
      int lead;
      int writer_cycle;
      words_checked++;
      seq = int'(word[55:32]);
      if (synced[c]) begin
        expected = client_word(c, expect_seq[c]);
        if (words_checked == corrupt_at) expected[0] = ~expected[0];
        if (word == expected) begin
          seq = expect_seq[c];
        end else if ((lossy[c] || may_skip[c]) && word_valid(word) && int'(word[63:56]) == c &&
                     seq > expect_seq[c] && seq < sent[c]) begin
          gaps[c] += seq - expect_seq[c];
        end else begin
          bench_error($sformatf("round %0d client %0d: word #%0d expected, got %s (%h)",
                                round, c, expect_seq[c], block_text(data_block(word)), word));
          // Resume after the word shown, or after the expected one if the position held no word of the client
          if (word_valid(word) && int'(word[63:56]) == c && seq > expect_seq[c] && seq < sent[c])
            expect_seq[c] = seq + 1;
          else
            expect_seq[c]++;
          return;
        end
      end else begin
        if (!word_valid(word) || int'(word[63:56]) != c || seq < expect_seq[c] || seq >= sent[c]) begin
          bench_error($sformatf("round %0d client %0d: first word after a start is %s (%h), not #%0d to #%0d",
                                round, c, block_text(data_block(word)), word, expect_seq[c], sent[c] - 1));
          return;
        end
        if (fill_period[c] >= n)
          bench_error($sformatf("round %0d client %0d: word #%0d in period %0d, which already sent fill",
                                round, c, seq, n));
        skipped[c] += seq - expect_seq[c];
        if (fills[c] > 0) restarts[c]++;
        synced[c] = 1;
        first_lead[c] = round - send_round[c][seq % HISTORY];
        $display("[%0d] client %0d starts with word #%0d at round %0d, lead %0d, %0d words dropped before it",
                 cycle, c, seq, round, first_lead[c], seq - expect_seq[c]);
        if (!lossy[c]) begin
          writer_known[c] = 1;
          writer_period[c] = n;
          writer_index[c] = data_count[c];
          writer_pending[c] = sent[c] - 1 - seq;
          writer_advance(c);
        end
      end
      expect_seq[c] = seq + 1;
      delivered[c]++;
      lead = round - send_round[c][seq % HISTORY];
      if (lead < lead_min[c]) lead_min[c] = lead;
      if (lead > lead_max[c]) lead_max[c] = lead;
      if (lead > REACH + 1 || lead < LEAD_MIN - 1)
        bench_error($sformatf("client %0d word #%0d placed %0d rounds ahead of the read round", c, seq, lead));

      // Check the reach against the round of the latest grant when the writer took the word.
      // The writer decides three cycles after the bench drives the word, and a later grant
      // would only loosen the bound.
      writer_cycle = send_cycle[c][seq % HISTORY] + WRITER_DELAY;
      if (writer_cycle >= 0 && cycle - writer_cycle < ROUND_LOG - 64 &&
          round - round_log[writer_cycle % ROUND_LOG] > REACH)
        bench_error($sformatf("client %0d word #%0d placed in round %0d, beyond the reach of read round %0d",
                              c, seq, round, round_log[writer_cycle % ROUND_LOG]));
    endfunction

    // Position 1 of a period: control or idle block
    function void check_first(int c, int n, int count, logic [65:0] block);
      int next_slots;
      int announced;
      next_slots = slot_count[period_cal[n + 1]][c];
      if (block == idle_block()) begin
        if (count != 0)
          bench_error($sformatf("period %0d client %0d: idle at position 1 while Cn is %0d", n, c, count));
        announced = 0;
      end else if (block == control_block(c, int'(block[44:32]))) begin
        announced = int'(block[44:32]);
        if (count == 0 && announced == 0)
          bench_error($sformatf("period %0d client %0d: control block with both counts 0", n, c));
        if (announced != 0 && (next_slots == 0 || announced < 8 * next_slots || announced > 64 * next_slots - 1))
          bench_error($sformatf("period %0d client %0d: announced Cn %0d outside [P/8, P-1] for %0d slots",
                                n, c, announced, next_slots));
      end else begin
        bench_error($sformatf("period %0d client %0d: position 1 carries %s", n, c, block_text(block)));
        return;
      end
      if (cn_expect[c][n + 1] >= 0) begin
        if (announced != cn_expect[c][n + 1])
          bench_error($sformatf("period %0d client %0d: Cn %0d announced, nominal %0d expected",
                                n, c, announced, cn_expect[c][n + 1]));
      end else if (count == 0 && announced != 0) begin
        if (announced != clamp_count(nominal[period_cal[n + 1]][c], next_slots))
          bench_error($sformatf("period %0d client %0d: start with Cn %0d, nominal is %0d",
                                n, c, announced, nominal[period_cal[n + 1]][c]));
        if (n + 2 < MAX_PERIODS) cn_expect[c][n + 2] = announced;
      end
      set_cn(c, n + 1, announced);
    endfunction

    // One lane of a slot group
    function void check_lane(int round, int group, int lane, int k, logic [65:0] block);
      int s;
      int c;
      int n;
      int slots;
      int size;
      int j;
      int count;
      s = 8 * group + lane;
      c = cal[k][s];
      if (c < 0) begin
        if (block != idle_block())
          bench_error($sformatf("round %0d slot %0d: unassigned slot carries %s", round, s, block_text(block)));
        return;
      end
      n = round / PERIOD_ROUNDS;
      slots = slot_count[k][c];
      size = 64 * slots;
      j = (round % PERIOD_ROUNDS) * slots + slot_rank[k][s] + 1;
      if (cn[c][n] < 0) cn[c][n] = 0;
      count = cn[c][n];
      if (j == 1) begin
        data_count[c] = 0;
        check_first(c, n, count, block);
      end else if (count > 0 && (j * count) % size < count) begin
        data_count[c]++;
        if (block[65:64] == 2'b01) begin
          check_word(c, n, round, block[63:0]);
        end else if (block == fill_block()) begin
          fills[c]++;
          fill_period[c] = n;
          synced[c] = 0;
          writer_known[c] = 0;
          if (!allow_fill[c] && !lossy[c])
            bench_error($sformatf("cycle %0d round %0d slot %0d: client %0d underflows (fill block)",
                                  cycle, round, s, c));
        end else begin
          bench_error($sformatf("round %0d slot %0d: client %0d data position %0d carries %s",
                                round, s, c, j, block_text(block)));
        end
      end else if (block != idle_block()) begin
        bench_error($sformatf("round %0d slot %0d: client %0d stuff position %0d (Cn %0d) carries %s",
                              round, s, c, j, count, block_text(block)));
      end
      if (j == size && data_count[c] != count)
        bench_error($sformatf("period %0d client %0d: %0d data positions, %0d announced",
                              n, c, data_count[c], count));
    endfunction

    // One clock cycle of the core, from the output ports
    function void tick(int t, bit tx_valid, bit tx_ready, logic [527:0] tx_block,
                       logic [3:0] tx_group, bit tx_calendar);
      bit expect_valid;
      int round;
      int group;
      int k;
      cycle = t;
      expect_valid = shown < grants && t >= grant_cycle[shown % 64] + GRANT_TO_TX;
      if (tx_valid !== expect_valid)
        bench_error($sformatf("cycle %0d: tx_valid %0b, model expects %0b (block %0d, granted in cycle %0d)",
                              t, tx_valid, expect_valid, shown, grant_cycle[shown % 64]));
      if (tx_valid === 1'b1) begin
        round = shown / GROUPS;
        group = shown % GROUPS;
        if (!holding) begin
          if (!prev_valid && shown < grants) begin
            latency_samples++;
            if (t - grant_cycle[shown % 64] - 2 < latency_min) latency_min = t - grant_cycle[shown % 64] - 2;
            if (t - grant_cycle[shown % 64] - 2 > latency_max) latency_max = t - grant_cycle[shown % 64] - 2;
          end
          held_block = tx_block;
          held_group = tx_group;
          held_calendar = tx_calendar;
          holding = 1;
          if (shown < check_until) begin
            k = period_cal[round / PERIOD_ROUNDS];
            if (int'(tx_group) != group)
              bench_error($sformatf("cycle %0d: slot group %0d, expected %0d", t, tx_group, group));
            if (int'(tx_calendar) != k)
              bench_error($sformatf("cycle %0d round %0d: calendar %0d, expected %0d", t, round, tx_calendar, k));
            for (int i = 0; i < 8; i++) check_lane(round, group, i, k, tx_block[66 * i +: 66]);
          end
        end else if (tx_block !== held_block || tx_group !== held_group || tx_calendar !== held_calendar) begin
          bench_error($sformatf("cycle %0d: outputs changed while tx_ready was low", t));
        end
        if (tx_ready) begin
          holding = 0;
          shown++;
          transfers++;
        end
      end
      prev_valid = tx_valid;
      if (credit > 0) begin
        grant_cycle[grants % 64] = t;
        grants++;
        credit--;
      end
      if (tx_valid && tx_ready) credit++;
      if (t >= 0) round_log[t % ROUND_LOG] = read_round();
    endfunction

  endclass

endpackage
