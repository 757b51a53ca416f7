package bench_tests_pkg;

  import tywyn_pkg::*;
  import tb_pkg::*;
  import miss_unit_pkg::*;
  import core_agent_pkg::*;
  import tb_env_pkg::*;
  import ahb_master_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ERR = 12'h004;
  localparam logic [11:0] REG_STAT = 12'h020;
  localparam logic [11:0] REG_CNT = 12'h100;

  // launch cycles of the refusal against its clear, from the write's address phase, and runs of each
  localparam int CLEAR_SWEEP_FIRST = -3;
  localparam int CLEAR_SWEEP_LAST = 3;
  localparam int CLEAR_SWEEP_RUNS = 3;

  class bench_tests;

    string test = "random";
    int unsigned seed = 1;
    int scale = 100;
    int id_revision = 0;
    real period_ns = 0.851;
    prng rng;
    ahb_master_model ahb;
    longint reset_fall_edge = 0;

    // latencies of the same-set store case, for which the interface specification states no bound
    int same_set_store_cycles = 0;
    int same_set_load_cycles = 0;

    // largest grant latency of a free-line acquire one cycle behind a release of its line
    int acquire_after_release_cycles = -1;

    function new(string name, int unsigned run_seed, int run_scale, int run_id_revision, real clock_period);
      test = name;
      seed = run_seed;
      scale = run_scale;
      id_revision = run_id_revision;
      period_ns = clock_period;
      rng = new(seed * 7 + 3);
      ahb = new();
    endfunction

    task automatic tick(int n = 1);
      repeat (n) @(negedge clk_view);
    endtask

    task automatic htick(int n = 1);
      repeat (n) @(negedge hclk_view);
    endtask

    // resets

    task automatic assert_core_reset();
      #(real'($rtoi(period_ns * (100.0 + 0.8 * real'(rng.below(1000))))) / 1000.0);
      rst_n_drive = 1'b0;
      -> reset_changed;
      reset_fall_edge = hclk_edges;
      in_core_reset = 1'b1;
      reference.reset();
      mu.clear_counts();
    endtask

    task automatic release_core_reset();
      #(real'($rtoi(period_ns * (100.0 + 0.8 * real'(rng.below(1000))))) / 1000.0);
      rst_n_drive = 1'b1;
      -> reset_changed;
      in_core_reset = 1'b0;
    endtask

    task automatic hold_reset_length(int clk_cycles, int hclk_cycles);
      longint c0;
      longint h0;
      c0 = clk_edges;
      h0 = hclk_edges;
      while (clk_edges - c0 < clk_cycles || hclk_edges - h0 < hclk_cycles) begin
        @(posedge clk_view or posedge hclk_view);
      end
    endtask

    task automatic wait_core_ready();
      int n;
      n = 0;
      @(posedge clk_view);
      while (!released && n < 200) begin
        @(posedge clk_view);
        n++;
      end
      if (!released) begin
        fail("reset: the ports never left reset");
      end
      tick();
    endtask

    task automatic core_reset(int clk_cycles = RESET_CLK_CYCLES, int hclk_cycles = RESET_HCLK_CYCLES, bit wait_ready = 1'b1);
      assert_core_reset();
      hold_reset_length(clk_cycles, hclk_cycles);
      release_core_reset();
      if (wait_ready) begin
        wait_core_ready();
      end
    endtask

    task automatic fabric_reset(int hclk_cycles = RESET_HCLK_CYCLES);
      @(negedge hclk_view);
      hresetn_drive = 1'b0;
      -> reset_changed;
      htick(hclk_cycles);
      hresetn_drive = 1'b1;
      -> reset_changed;
    endtask

    // core requests

    task automatic configure_quiet();
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].generator = GEN_NONE;
        cores[i].remaining = 0;
        cores[i].stop_force = 0;
        cores[i].stop_percent = 0;
        cores[i].launch_percent = 100;
      end
      mu.ready_percent = 100;
      mu.delay_min = 2;
      mu.delay_max = 6;
    endtask

    function automatic bit all_idle(bit allow_parked);
      for (int i = 0; i < NUM_CORES; i++) begin
        if (cores[i].queue.size() > 0 || cores[i].remaining > 0) begin
          return 1'b0;
        end
        if (cores[i].outstanding_count > cores[i].acquires_outstanding) begin
          return 1'b0;
        end
        if (!allow_parked && cores[i].acquires_outstanding > 0) begin
          return 1'b0;
        end
      end
      return mu.idle();
    endfunction

    task automatic wait_idle(int timeout = 20000, bit allow_parked = 1'b0, string what = "");
      int n;
      n = 0;
      while (!all_idle(allow_parked) && n < timeout) begin
        tick();
        n++;
      end
      if (!all_idle(allow_parked)) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles", what, timeout));
        for (int i = 0; i < NUM_CORES; i++) begin
          if (!cores[i].idle()) begin
            info($sformatf("core %0d: %0d queued, %0d outstanding, %0d generated left", i, cores[i].queue.size(),
                           cores[i].outstanding_count, cores[i].remaining));
          end
        end
      end
      tick(2);
    endtask

    task automatic await(int core, int id, int timeout, string what);
      int n;
      n = 0;
      while (!cores[core].done(id) && n < timeout) begin
        tick();
        n++;
      end
      if (!cores[core].done(id)) begin
        fail($sformatf("%s: core %0d has no response after %0d cycles", what, core, timeout));
      end
    endtask

    task automatic expect_kind(int core, int id, logic [1:0] kind, int timeout, string what);
      await(core, id, timeout, what);
      if (cores[core].done(id) && cores[core].results[id].kind != kind) begin
        fail($sformatf("%s: core %0d got response kind %0d, expected %0d", what, core, cores[core].results[id].kind, kind));
      end
    endtask

    function automatic int latency(int core, int id);
      if (!cores[core].done(id)) begin
        return -1;
      end
      return int'(cores[core].results[id].answered - cores[core].results[id].launched);
    endfunction

    // acquire with a read of the same line behind it, which shows the bench when the acquire is parked
    function automatic int acquire(int core, word_addr_t line, int tag = -1, longint not_before = 0, bit second = 1'b0);
      int id;
      word_addr_t probe;
      probe = line;
      probe[2:0] = 3'd7;
      id = cores[core].push(OP_ACQUIRE, line, '0, 8'h00, tag, not_before, 1'b0, second);
      void'(cores[core].push(OP_READ, probe, '0, 8'h00, -1, not_before));
      return id;
    endfunction

    function automatic int release_lock(int core, word_addr_t line, longint not_before = 0);
      return cores[core].push(OP_RELEASE, line, '0, 8'h00, -1, not_before, 1'b1);
    endfunction

    task automatic warm_line(int core, word_addr_t line);
      int id;
      id = cores[core].push(OP_READ, line);
      await(core, id, 3000, "warm line");
    endtask

    // registers

      task automatic reg_read(logic [11:0] addr, output logic [31:0] value, output bit error);
      ahb.read(addr, value, error);
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] value, output bit error);
      ahb.write(addr, value, error);
    endtask

    function automatic logic [11:0] cnt_addr(int bank, int event_number);
      return REG_CNT + 12'(32 * bank + 4 * event_number);
    endfunction

    logic [31:0] counts[NUM_BANKS][NUM_EVENTS];
    logic [31:0] status[NUM_BANKS];
    logic [31:0] err_value;
    logic [31:0] id_value;

    task automatic read_all_registers(output bit ok);
      ok = 1'b1;
      ahb.clear();
      void'(ahb.add(REG_ID, 1'b0, '0));
      void'(ahb.add(REG_ERR, 1'b0, '0));
      for (int b = 0; b < NUM_BANKS; b++) begin
        void'(ahb.add(REG_STAT + 12'(4 * b), 1'b0, '0, 3'd2, (b == 0) ? 2'd2 : 2'd3));
      end
      ahb.run();
      id_value = ahb.item_rdata[0];
      err_value = ahb.item_rdata[1];
      for (int b = 0; b < NUM_BANKS; b++) begin
        status[b] = ahb.item_rdata[2 + b];
      end
      for (int i = 0; i < 2 + NUM_BANKS; i++) begin
        if (!ahb.item_done[i] || ahb.item_resp[i]) begin
          ok = 1'b0;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        ahb.clear();
        for (int e = 0; e < NUM_EVENTS; e++) begin
          void'(ahb.add(cnt_addr(b, e), 1'b0, '0, 3'd2, (e == 0) ? 2'd2 : 2'd3));
        end
        ahb.run();
        for (int e = 0; e < NUM_EVENTS; e++) begin
          counts[b][e] = ahb.item_rdata[e];
          if (!ahb.item_done[e] || ahb.item_resp[e]) begin
            ok = 1'b0;
          end
        end
      end
      if (!ok) begin
        fail("registers: a register read did not complete with OKAY");
      end
    endtask

    function automatic logic [31:0] expected_id();
      return {16'h7431, 8'(id_revision), 8'(LB_ENTRIES)};
    endfunction

    // compares every register with the events the bench counted since the last core reset; call when quiet
    task automatic check_registers(string where, bit locks_free = 1'b1);
      bit ok;
      logic [31:0] expected_err;
      tick(40);
      read_all_registers(ok);
      if (id_value !== expected_id()) begin
        fail($sformatf("%s: ID reads %h, expected %h", where, id_value, expected_id()));
      end
      expected_err = reference.expected_err();
      if (err_value !== expected_err) begin
        fail($sformatf("%s: ERR reads %h, expected %h", where, err_value, expected_err));
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (status[b][31:8] !== '0 || status[b][7:6] !== 2'b00 || (locks_free && status[b][5:0] !== '0)) begin
          fail($sformatf("%s: STAT of bank %0d reads %h with the bank quiet", where, b, status[b]));
        end
        if (counts[b][EVT_ACCEPT] !== 32'(reference.launches[b])) begin
          fail($sformatf("%s: bank %0d accepted count %0d, requests launched %0d", where, b, counts[b][EVT_ACCEPT], reference.launches[b]));
        end
        if (counts[b][EVT_MISS] !== 32'(mu.fill_requests[b])) begin
          fail($sformatf("%s: bank %0d miss count %0d, fill requests seen %0d", where, b, counts[b][EVT_MISS], mu.fill_requests[b]));
        end
        if (counts[b][EVT_PARK] !== counts[b][EVT_HANDOFF]) begin
          fail($sformatf("%s: bank %0d parked %0d but handed off %0d with no core waiting", where, b, counts[b][EVT_PARK], counts[b][EVT_HANDOFF]));
        end
        if (counts[b][EVT_PARK] < 32'(reference.parked_known[b]) || counts[b][EVT_HANDOFF] > 32'(reference.grants[b])) begin
          fail($sformatf("%s: bank %0d parked %0d hand-off %0d against %0d acquires seen parked and %0d grants", where, b,
                         counts[b][EVT_PARK], counts[b][EVT_HANDOFF], reference.parked_known[b], reference.grants[b]));
        end
        if (counts[b][EVT_REFUSE_FULL] !== 32'(reference.full_buffer_events[b])) begin
          fail($sformatf("%s: bank %0d full-lock-buffer count %0d, expected %0d", where, b, counts[b][EVT_REFUSE_FULL], reference.full_buffer_events[b]));
        end
        if (counts[b][EVT_REFUSE_SET] !== 32'(reference.full_set_events[b])) begin
          fail($sformatf("%s: bank %0d full-set count %0d, expected %0d", where, b, counts[b][EVT_REFUSE_SET], reference.full_set_events[b]));
        end
        if (counts[b][EVT_PROTOCOL] !== 32'(reference.protocol_events[b])) begin
          fail($sformatf("%s: bank %0d protocol-error count %0d, expected %0d", where, b, counts[b][EVT_PROTOCOL], reference.protocol_events[b]));
        end
      end
      info($sformatf("%s: registers checked, ERR %h", where, err_value));
    endtask

    task automatic clear_err(logic [31:0] bits);
      bit error;
      reg_write(REG_ERR, bits, error);
      if (error) begin
        fail("ERR write answered ERROR");
      end else begin
        reference.on_err_write(bits);
      end
    endtask

    // address pools for mixed traffic: five sets a bank with eight lines each, so that sets overflow
    task automatic build_pools(int lock_mode);
      word_addr_t locks[$];
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].data_lines.delete();
        cores[i].lock_lines.delete();
        cores[i].counter_words.delete();
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < 5; s++) begin
          for (int t = 0; t < 8; t++) begin
            for (int i = 0; i < NUM_CORES; i++) begin
              cores[i].data_lines.push_back(make_addr(b, (s == 4) ? 8 : s, 64 + t, 0));
            end
          end
        end
      end
      for (int t = 0; t < 4; t++) begin
        locks.push_back(make_addr(1, 8, 64 + 8 + t, 0));
      end
      locks.push_back(make_addr(4, 9, 90, 0));
      locks.push_back(make_addr(6, 10, 91, 0));
      if (lock_mode > 1) begin
        locks.push_back(make_addr(1, 8, 64 + 12, 0));
        locks.push_back(make_addr(3, 8, 92, 0));
      end
      foreach (locks[j]) begin
        for (int i = 0; i < NUM_CORES; i++) begin
          cores[i].lock_lines.push_back(locks[j]);
          cores[i].counter_words.push_back(make_addr((bank_of(locks[j]) + 1) % NUM_BANKS, 40 + j, 30, 0));
        end
      end
    endtask

    // tests

    task automatic test_random();
      int ops;
      int lock_mode;
      logic [31:0] last_count;
      bit error;
      logic [31:0] value;
      int rounds;
      lock_mode = 1 + int'(seed % 2);
      ops = 6 * scale;
      build_pools(lock_mode);
      mu.ready_percent = 50 + rng.below(51);
      mu.delay_min = 0;
      mu.delay_max = (seed % 3 == 0) ? 50 : 12 + rng.below(20);
      info($sformatf("random: %0d operations a core, miss unit ready %0d%%, delay %0d..%0d", ops, mu.ready_percent, mu.delay_min, mu.delay_max));
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].generator = GEN_RANDOM;
        cores[i].remaining = ops;
        cores[i].launch_percent = 30 + rng.below(70);
        cores[i].read_percent = 60;
        cores[i].lock_percent = (seed % 2 == 0) ? 15 : 6;
        cores[i].release_error_percent = 1;
        cores[i].owner_acquire_percent = 10;
        cores[i].stop_force = -1;
        cores[i].stop_percent = (i % 3 == 0) ? 0 : 2 + rng.below(10);
        cores[i].stop_run_max = 2 + rng.below(12);
      end

      // counters read while traffic runs must move forward and never pass what was launched
      last_count = '0;
      rounds = 0;
      while (rounds < 400) begin
        bit busy;
        busy = 1'b0;
        for (int i = 0; i < NUM_CORES; i++) begin
          if (cores[i].remaining > 0) begin
            busy = 1'b1;
          end
        end
        if (!busy) begin
          break;
        end
        reg_read(cnt_addr(1, EVT_ACCEPT), value, error);
        if (error) begin
          fail("random: CNT read answered ERROR");
        end else if (value < last_count || value > 32'(reference.launches[1])) begin
          fail($sformatf("random: bank 1 accepted count %0d after %0d, with %0d launched", value, last_count, reference.launches[1]));
        end
        last_count = value;
        rounds++;
        tick(20);
      end
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].stop_force = 0;
      end
      wait_idle(40000, 1'b0, "random");
      info($sformatf("random: %0d grants, %0d refusals, %0d hand-offs", reference.grant_count, reference.refusal_count, reference.handoff_grants));
      check_registers("random");
    endtask

    task automatic test_workload();
      int window;
      int phases;
      real figure;
      longint accepted;
      longint busy;
      real start_ns;
      phases = 2;
      window = 40 * scale;
      mu.delay_min = 2;
      mu.delay_max = 6;
      for (int i = 0; i < NUM_CORES; i++) begin
        for (int p = 0; p < phases; p++) begin
          for (int k = 0; k < 16; k++) begin
            void'(cores[i].push(OP_READ, cores[i].workload_line((i + p) % NUM_BANKS, k)));
          end
        end
      end
      wait_idle(20000, 1'b0, "workload warm-up");

      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].generator = GEN_WORKLOAD;
        cores[i].remaining = 1000000;
        cores[i].phase = 0;
        cores[i].phase_done = 0;
        cores[i].phase_count = phases;
        cores[i].phase_length = window / 4;
        cores[i].read_percent = 75;
        cores[i].launch_percent = 100;
      end
      tick(30);
      start_ns = $realtime;
      meter.start(cycle, window);
      tick(window);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].remaining = 0;
      end
      wait_idle(5000, 1'b0, "workload");
      meter.open = 1'b0;
      figure = meter.figure(accepted, busy);
      for (int b = 0; b < NUM_BANKS; b++) begin
        info($sformatf("workload: bank %0d accepted %0d, throughput %0.3f", b, meter.accepted[b], meter.bank_figure(b)));
      end
      info($sformatf("workload: %0d accepted in %0d busy bank cycles", accepted, busy));
      $display("FIGURE bank_throughput %0.3f", figure);
      check_registers("workload");
    endtask

    task automatic test_link();
      int window;
      int total;
      int n;
      real low;
      real high;
      bit warm;
      mu.ready_percent = 100;
      mu.delay_min = 0;
      mu.delay_max = 2;
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].generator = GEN_STREAM;
        cores[i].remaining = 1000000;
        cores[i].stream_position = 0;
        cores[i].stream_sets = 4;
        cores[i].launch_percent = 100;
      end

      // the window opens once every set of the streams holds four dirty lines
      warm = 1'b0;
      n = 0;
      while (!warm && n < 40000) begin
        tick(10);
        n += 10;
        warm = 1'b1;
        for (int i = 0; i < NUM_CORES; i++) begin
          if (cores[i].stream_position < 6 * cores[i].stream_sets) begin
            warm = 1'b0;
          end
        end
      end
      window = 20 * scale;
      for (int b = 0; b < NUM_BANKS; b++) begin
        mu.window_beats[b] = 0;
      end
      mu.window_open = 1'b1;
      tick(window);
      mu.window_open = 1'b0;
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].remaining = 0;
      end
      total = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        total += mu.window_beats[b];
      end
      low = 1.0;
      high = 0.0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        real share;
        share = (total == 0) ? 0.0 : real'(mu.window_beats[b]) / real'(total);
        info($sformatf("link: bank %0d sent %0d of %0d beats, share %0.4f", b, mu.window_beats[b], total, share));
        if (share < low) low = share;
        if (share > high) high = share;
      end
      $display("FIGURE link_out_beats_per_cycle %0.3f", real'(total) / real'(window));
      $display("FIGURE link_share_min %0.4f", low);
      $display("FIGURE link_share_max %0.4f", high);
      if (low < 0.125 * 0.95 || high > 0.125 * 1.05) begin
        fail($sformatf("link: bank shares %0.4f..%0.4f under sustained dirty misses, not within 5%% of one eighth", low, high));
      end
      wait_idle(40000, 1'b0, "link");
      check_registers("link");
    endtask

    // locks

    task automatic lock_basics();
      word_addr_t line;
      int id;
      line = make_addr(2, 5, 100, 0);
      id = acquire(0, line);
      expect_kind(0, id, RSP_GRANT, 2000, "acquire of a free line");
      id = cores[0].push(OP_ACQUIRE, line, '0, '0, -1, 0, 1'b1);
      expect_kind(0, id, RSP_REFUSED, 200, "m2 owner re-acquire");
      void'(release_lock(0, line));
      void'(release_lock(1, line));
      tick(20);
      id = acquire(1, line);
      expect_kind(1, id, RSP_GRANT, 200, "acquire after release");
      void'(release_lock(1, line));
      wait_idle(2000, 1'b0, "lock basics");
    endtask

    // R1: acquires of one free line a few cycles apart give exactly one grant
    task automatic lock_race(int spacing, bit resident, int index);
      word_addr_t line;
      int first;
      int second;
      int winner;
      int loser;
      int id_first;
      int id_second;
      int id_loser;
      longint start;
      first = 3;
      second = 9;
      line = make_addr(1, 12 + index, 120 + index, 0);
      if (resident) begin
        warm_line(first, line);
      end
      tick(10);
      start = cycle + 4;
      id_first = acquire(first, line, -1, start);
      id_second = acquire(second, line, -1, start + spacing);
      tick(spacing + 60);
      if (cores[first].launched(id_first) && cores[second].launched(id_second)) begin
        longint gap;
        gap = cores[second].launch_cycle[id_second] - cores[first].launch_cycle[id_first];
        if (gap != spacing) begin
          info($sformatf("R1: spacing %0d launched %0d apart", spacing, gap));
        end
      end
      if (cores[first].done(id_first) == cores[second].done(id_second)) begin
        fail($sformatf("R1 spacing %0d resident %0d: %0d grants for two acquires of a free line", spacing, resident,
                       cores[first].done(id_first) + cores[second].done(id_second)));
        wait_idle(2000, 1'b1, "R1");
        return;
      end
      winner = cores[first].done(id_first) ? first : second;
      loser = (winner == first) ? second : first;
      id_loser = (winner == first) ? id_second : id_first;
      if (cores[winner].results[(winner == first) ? id_first : id_second].kind != RSP_GRANT) begin
        fail($sformatf("R1 spacing %0d: the first answer is not a grant", spacing));
      end
      void'(release_lock(winner, line));
      expect_kind(loser, id_loser, RSP_GRANT, 100, "R1 hand-off to the second acquire");
      void'(release_lock(loser, line));
      wait_idle(2000, 1'b0, "R1");
    endtask

    // R1: a miss in the set one cycle behind the acquire that locks its third way must evict the fourth
    task automatic lock_same_set_miss();
      word_addr_t lines[4];
      word_addr_t fresh;
      int ids[3];
      int first_eviction;
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(5, 30, 140 + w, 5);
        void'(cores[5].push(OP_WRITE, lines[w], rng.word64()));
      end
      wait_idle(3000, 1'b0, "same-set setup");
      for (int w = 0; w < 2; w++) begin
        ids[w] = acquire(5, lines[w]);
        expect_kind(5, ids[w], RSP_GRANT, 200, "same-set lock");
      end
      first_eviction = mu.evictions.size();
      ids[2] = acquire(6, lines[2], -1, cycle + 4);
      fresh = make_addr(5, 30, 150, 5);
      void'(cores[7].push(OP_READ, fresh, '0, '0, -1, cycle + 5));
      expect_kind(6, ids[2], RSP_GRANT, 300, "same-set third lock");
      wait_idle(3000, 1'b0, "same-set miss");
      for (int e = first_eviction; e < mu.evictions.size(); e++) begin
        if (mu.evictions[e].line == line_of(lines[0]) || mu.evictions[e].line == line_of(lines[1]) ||
            mu.evictions[e].line == line_of(lines[2])) begin
          fail($sformatf("same-set miss evicted locked line %h", mu.evictions[e].line));
        end
      end
      void'(release_lock(5, lines[0]));
      void'(release_lock(5, lines[1]));
      void'(release_lock(6, lines[2]));
      wait_idle(2000, 1'b0, "same-set release");
    endtask

    // R2: a chain of hand-offs must follow round-robin order and carry each waiter's tag
    task automatic lock_chain(int owner, int waiters[$], int bank);
      word_addr_t line;
      int ids[NUM_CORES];
      int order[$];
      int current;
      bit ok;
      line = make_addr(bank, 33, 160 + owner, 0);
      ids[owner] = acquire(owner, line);
      expect_kind(owner, ids[owner], RSP_GRANT, 2000, "R2 owner");
      foreach (waiters[k]) begin
        ids[waiters[k]] = acquire(waiters[k], line, waiters[k] % 16);
      end
      wait_idle(3000, 1'b1, "R2 parking");
      foreach (waiters[k]) begin
        if (cores[waiters[k]].done(ids[waiters[k]])) begin
          fail($sformatf("R2: core %0d answered although the line is held", waiters[k]));
        end
      end
      if (waiters.size() > 0) begin
        logic [31:0] value;
        bit error;
        reg_read(REG_STAT + 12'(4 * bank), value, error);
        if (error || value[5:0] != 6'd1) begin
          fail($sformatf("R2: STAT of bank %0d reads %h with one contended line", bank, value));
        end
      end
      for (int offset = 1; offset < NUM_CORES; offset++) begin
        int c;
        c = (owner + offset) % NUM_CORES;
        foreach (waiters[k]) begin
          if (waiters[k] == c) begin
            order.push_back(c);
          end
        end
      end
      current = owner;
      foreach (order[k]) begin
        int next;
        next = order[k];
        tick(10);
        void'(release_lock(current, line));
        await(next, ids[next], 40, "R2 chain");
        for (int c = 0; c < NUM_CORES; c++) begin
          foreach (order[m]) begin
            if (m > k && order[m] == c && cores[c].done(ids[c])) begin
              fail($sformatf("R2: core %0d granted before core %0d", c, next));
            end
          end
        end
        current = next;
      end
      tick(10);
      void'(release_lock(current, line));
      wait_idle(2000, 1'b0, "R2 chain end");
    endtask

    // A2: a core parked in a bank acquires again in that bank
    task automatic lock_park_twice();
      word_addr_t line;
      word_addr_t other;
      int id_owner;
      int id_other;
      int id_parked;
      int id;
      line = make_addr(6, 34, 170, 0);
      other = make_addr(6, 35, 171, 0);
      id_owner = acquire(0, line);
      id_other = acquire(4, other);
      expect_kind(0, id_owner, RSP_GRANT, 2000, "A2 owner");
      expect_kind(4, id_other, RSP_GRANT, 2000, "A2 other owner");
      id_parked = acquire(3, line);
      wait_idle(2000, 1'b1, "A2 park");
      id = cores[3].push(OP_ACQUIRE, other, '0, '0, -1, 0, 1'b0, 1'b1);
      expect_kind(3, id, RSP_REFUSED, 200, "A2 second park, other line");
      id = cores[3].push(OP_ACQUIRE, line, '0, '0, -1, 0, 1'b0, 1'b1);
      expect_kind(3, id, RSP_REFUSED, 200, "A2 second park, same line");
      tick(10);
      void'(release_lock(0, line));
      expect_kind(3, id_parked, RSP_GRANT, 40, "A2 hand-off");
      tick(10);
      void'(release_lock(3, line));
      void'(release_lock(4, other));
      wait_idle(2000, 1'b0, "A2");
    endtask

    // Every lock-buffer entry of a bank in use: core 0 owns one line for each entry, each with one
    // waiter, and core 1 owns one more line that no core waits on.
    word_addr_t full_lines[NUM_CORES];
    int full_ids[NUM_CORES];

    task automatic fill_lock_buffer(int bank, int tag_base);
      int id;
      logic [31:0] value;
      bit error;
      for (int k = 0; k < NUM_CORES; k++) begin
        full_lines[k] = make_addr(bank, 44 + k / 3, tag_base + k, 0);
      end
      for (int k = 0; k <= LB_ENTRIES; k++) begin
        int holder;
        holder = (k == LB_ENTRIES) ? 1 : 0;
        id = acquire(holder, full_lines[k]);
        expect_kind(holder, id, RSP_GRANT, 2000, "A6 owner");
      end
      for (int c = 1; c <= LB_ENTRIES; c++) begin
        full_ids[c] = acquire(c % NUM_CORES, full_lines[c - 1]);
      end
      wait_idle(4000, 1'b1, "A6 parking");
      reg_read(REG_STAT + 12'(4 * bank), value, error);
      if (error || value[5:0] != 6'(LB_ENTRIES)) begin
        fail($sformatf("A6: STAT of bank %0d reads %h with %0d contended lines", bank, value, LB_ENTRIES));
      end
    endtask

    // the acquire of the line without waiters, refused in case A6
    function automatic int refuse_full(longint not_before = 0);
      return cores[0].push(OP_ACQUIRE, full_lines[LB_ENTRIES], '0, '0, -1, not_before, 1'b0, 1'b0);
    endfunction

    task automatic drain_lock_buffer();
      for (int k = 0; k < LB_ENTRIES; k++) begin
        void'(release_lock(0, full_lines[k]));
        expect_kind((k + 1) % NUM_CORES, full_ids[k + 1], RSP_GRANT, 100, "A6 hand-off");
        tick(10);
        void'(release_lock((k + 1) % NUM_CORES, full_lines[k]));
      end
      void'(release_lock(1, full_lines[LB_ENTRIES]));
      wait_idle(4000, 1'b0, "A6");
    endtask

    // A6: every lock-buffer entry of a bank in use, then an acquire of another held line
    task automatic lock_full_buffer();
      int id;
      if (LB_ENTRIES >= NUM_CORES) begin
        info("A6: more lock-buffer entries than cores, so no acquire can find the buffer full");
        return;
      end
      fill_lock_buffer(2, 1500);
      id = refuse_full();
      expect_kind(0, id, RSP_REFUSED, 200, "A6 full lock buffer");
      drain_lock_buffer();
      check_registers("A6");
      clear_err(32'h0000_0100);
      check_registers("A6 after clearing ERR bit 8");
    endtask

    // R3: a core that holds core_rsp_stop does not delay another core's grant
    task automatic lock_stopped_core();
      word_addr_t line;
      int id_owner;
      int id_waiter;
      int ids[$];
      int release_id;
      line = make_addr(2, 36, 180, 0);
      for (int k = 0; k < 6; k++) begin
        warm_line(5, make_addr(2, 37 + k, 181, k));
      end
      id_owner = acquire(0, line);
      expect_kind(0, id_owner, RSP_GRANT, 2000, "R3 owner");
      id_waiter = acquire(7, line);
      wait_idle(2000, 1'b1, "R3 park");
      cores[5].stop_force = 1;
      tick(3);
      for (int k = 0; k < 6; k++) begin
        ids.push_back(cores[5].push(OP_READ, make_addr(2, 37 + k, 181, k)));
      end
      tick(30);
      release_id = release_lock(0, line);
      await(7, id_waiter, 20, "R3 grant behind a stopped core");
      if (cores[7].done(id_waiter) && cores[0].launched(release_id)) begin
        longint gap;
        gap = cores[7].results[id_waiter].answered - cores[0].launch_cycle[release_id];
        info($sformatf("R3: grant %0d cycles after the release with core 5 stopped", gap));
        if (gap > RELEASE_GRANT_BOUND) begin
          fail($sformatf("R3: grant took %0d cycles behind a stopped core", gap));
        end
      end
      tick(170);
      cores[5].stop_force = 0;
      foreach (ids[k]) begin
        await(5, ids[k], 200, "R3 stopped reads");
      end
      void'(release_lock(7, line));
      wait_idle(2000, 1'b0, "R3");
    endtask

    // R4: three locked ways, the fourth acquire refused and a fifth line still readable
    task automatic lock_full_set();
      word_addr_t lines[5];
      int ids[5];
      for (int k = 0; k < 5; k++) begin
        lines[k] = make_addr(0, 0, 190 + k, 2);
      end
      for (int k = 0; k < 3; k++) begin
        ids[k] = acquire(0, lines[k]);
        expect_kind(0, ids[k], RSP_GRANT, 2000, "R4 lock");
      end
      ids[3] = acquire(0, lines[3]);
      expect_kind(0, ids[3], RSP_REFUSED, 2000, "R4 fourth way");
      ids[4] = cores[0].push(OP_READ, lines[4]);
      await(0, ids[4], 2000, "R4 read of a fifth line");
      ids[4] = cores[1].push(OP_WRITE, lines[4], rng.word64(), 8'h0f);
      await(1, ids[4], 2000, "R4 write of a fifth line");
      ids[3] = cores[2].push(OP_READ, lines[3]);
      await(2, ids[3], 2000, "R4 read of the refused line");
      for (int k = 0; k < 3; k++) begin
        void'(release_lock(0, lines[k]));
      end
      ids[3] = acquire(1, lines[3]);
      expect_kind(1, ids[3], RSP_GRANT, 2000, "R4 acquire after release");
      void'(release_lock(1, lines[3]));
      wait_idle(2000, 1'b0, "R4");
    endtask

    // m8: the next owner reads what the last owner wrote in another bank before its release
    task automatic lock_release_after_ack();
      word_addr_t line;
      word_addr_t data;
      int holder;
      int next;
      int id_hold;
      int id_next;
      line = make_addr(0, 38, 200, 0);
      holder = 1;
      id_hold = acquire(holder, line);
      expect_kind(holder, id_hold, RSP_GRANT, 2000, "m8 first owner");
      for (int round = 0; round < 6; round++) begin
        next = (holder + 5) % NUM_CORES;
        data = make_addr(1 + round % 7, 39, 201, round % 8);
        id_next = acquire(next, line);
        wait_idle(2000, 1'b1, "m8 park");
        void'(cores[holder].push(OP_WRITE, data, rng.word64(), 8'hff));
        void'(release_lock(holder, line));
        expect_kind(next, id_next, RSP_GRANT, 2000, "m8 hand-off");
        void'(cores[next].push(OP_READ, data));
        holder = next;
      end
      void'(release_lock(holder, line));
      wait_idle(2000, 1'b0, "m8");
    endtask

    // R10: causes that must not delay a release
    task automatic lock_release_cause(int cause, int offset, int index);
      word_addr_t line;
      word_addr_t second_line;
      int id_owner;
      int id_waiter;
      int id_second;
      int id_release;
      longint release_at;
      line = make_addr(3, 20, 400 + index, 0);
      second_line = make_addr(3, 21, 400 + index, 0);
      for (int k = 0; k < 4; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(3, 22 + k, 401, 4 + k)));
      end
      void'(cores[4].push(OP_READ, make_addr(3, 26, 402 + index, 0)));
      void'(cores[5].push(OP_READ, make_addr(3, 27, 402 + index, 0)));
      for (int b = 0; b < NUM_BANKS; b++) begin
        void'(cores[2].push(OP_READ, make_addr(b, 50, 403, 3)));
      end
      id_owner = acquire(0, line);
      expect_kind(0, id_owner, RSP_GRANT, 2000, "R10 owner");
      id_waiter = acquire(1, line);
      if (cause == 6 || cause == 8 || cause == 14) begin
        id_second = acquire(2, second_line);
        expect_kind(2, id_second, RSP_GRANT, 2000, "R10 second owner");
        if (cause != 14) begin
          void'(acquire(8, second_line));
        end
      end
      wait_idle(3000, 1'b1, "R10 setup");
      tick(12);
      release_at = cycle + 20;
      id_release = release_lock(0, line, release_at);
      case (cause)
        0: begin
          for (int c = 4; c < NUM_CORES; c++) begin
            if (c == 8) continue;
            for (int k = 0; k < 4; k++) begin
              void'(cores[c].push(OP_READ, make_addr(3, 22 + k % 4, 401, 4 + k % 4), '0, '0, -1, release_at - 3 + offset));
            end
          end
        end
        1: begin
          void'(acquire(4, make_addr(3, 26, 402 + index, 0), -1, release_at - 2 + offset));
          void'(acquire(5, make_addr(3, 27, 402 + index, 0), -1, release_at - 1 + offset));
        end
        2: begin
          mu.delay_min = 10;
          mu.delay_max = 10;
          for (int k = 0; k < 2; k++) begin
            void'(cores[4 + k].push(OP_READ, make_addr(3, 28 + k, 500 + index, 1), '0, '0, -1, release_at - 16 + offset));
          end
        end
        3: begin
          for (int c = 4; c < 8; c++) begin
            for (int k = 0; k < 4; k++) begin
              void'(cores[c].push(OP_WRITE, make_addr(3, 22 + k, 401, c % 8), rng.word64(), 8'hff, -1, release_at - 4 + offset));
            end
          end
        end
        4: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (b == 3) continue;
            void'(cores[1].push(OP_READ, make_addr(b, 50, 403, 3), '0, '0, -1, release_at - 1 + offset));
          end
        end
        5: begin
          mu.delay_min = 50;
          mu.delay_max = 50;
          void'(cores[4].push(OP_READ, make_addr(3, 29, 600 + index, 1), '0, '0, -1, release_at - 10 + offset));
        end
        6: begin
          // another hand-off release for the bank in the cycle after, the same cycle or the cycle before
          void'(release_lock(2, second_line, release_at + 1 - offset));
        end
        8: begin
          // the releaser parks on another held line of the bank right after its release
          void'(acquire(0, second_line, -1, release_at + 1 + offset));
        end
        9: begin
          // the releaser acquires the released line again right after its release
          void'(acquire(0, line, -1, release_at + 1 + offset));
        end
        10: begin
          // a second waiter's acquire reaches the line with the release
          void'(acquire(9, line, -1, release_at - 1 + offset));
        end
        11: begin
          void'(acquire(9, line, -1, release_at - 4 + offset));
        end
        15: begin
          // a backlog of misses in the bank behind a slow miss unit, both line buffers busy throughout
          mu.ready_percent = 40;
          mu.delay_min = 20;
          mu.delay_max = 20;
          for (int c = 4; c < NUM_CORES; c++) begin
            if (c == 8 || c == 9) continue;
            for (int k = 0; k < 6; k++) begin
              void'(cores[c].push(OP_READ, make_addr(3, 36 + c % 12, 2000 + 64 * index + 8 * k + c % 8, k), '0, '0, -1,
                                  release_at - 60 + 20 * offset + k));
            end
          end
        end
        14: begin
          // one other release for the bank, without a waiter, in the same cycle or just before
          void'(release_lock(2, second_line, release_at - offset));
        end
        13: begin
          // a fill with requests of several cores queued behind it, replayed around the release
          mu.delay_min = 10;
          mu.delay_max = 10;
          for (int c = 4; c < 12; c++) begin
            if (c == 8 || c == 9) continue;
            void'(cores[c].push(OP_READ, make_addr(3, 35, 800 + index, c % 8), '0, '0, -1, release_at - 16 + offset + (c % 2)));
            void'(cores[c].push(OP_READ, make_addr(3, 35, 800 + index, (c + 1) % 8), '0, '0, -1, release_at - 16 + offset + (c % 2)));
          end
        end
        12: begin
          // misses in every bank behind a slow miss unit, so that the link is busy
          mu.ready_percent = 25;
          mu.delay_min = 16;
          mu.delay_max = 16;
          for (int c = 4; c < NUM_CORES; c++) begin
            if (c == 8 || c == 9) continue;
            for (int k = 0; k < 3; k++) begin
              void'(cores[c].push(OP_WRITE, make_addr((c + k) % NUM_BANKS, 34 + k, 1400 + 16 * index + c, c % 8), rng.word64(), 8'hff, -1,
                                  release_at - 30 + 10 * offset + k));
            end
          end
        end
        default: begin
          // more misses than line buffers, so that the bank holds a third miss
          mu.delay_min = 50;
          mu.delay_max = 50;
          for (int k = 0; k < 4; k++) begin
            void'(cores[4 + k].push(OP_READ, make_addr(3, 30 + k, 700 + index, 1), '0, '0, -1, release_at - 12 + offset));
          end
        end
      endcase
      await(1, id_waiter, 60, "R10 grant");
      if (cores[1].done(id_waiter) && cores[0].launched(id_release)) begin
        longint gap;
        gap = cores[1].results[id_waiter].answered - cores[0].launch_cycle[id_release];
        note($sformatf("R10 cause %0d offset %0d: %0d cycles", cause, offset, gap));
        if (gap > RELEASE_GRANT_BOUND) begin
          fail($sformatf("R10 cause %0d offset %0d: grant %0d cycles after the release", cause, offset, gap));
        end
      end
      wait_idle(3000, 1'b1, "R10 traffic");
      tick(10);
      void'(release_lock(1, line));
      if (cause == 1) begin
        void'(release_lock(4, make_addr(3, 26, 402 + index, 0)));
        void'(release_lock(5, make_addr(3, 27, 402 + index, 0)));
      end
      if (cause == 6) begin
        tick(10);
        void'(release_lock(8, second_line));
      end
      if (cause == 8) begin
        void'(release_lock(2, second_line));
        wait_idle(3000, 1'b1, "R10 second line");
        tick(10);
        void'(release_lock(8, second_line));
        wait_idle(3000, 1'b1, "R10 second line");
        tick(10);
        void'(release_lock(0, second_line));
      end
      if (cause == 9 || cause == 10 || cause == 11) begin
        wait_idle(3000, 1'b1, "R10 second waiter");
        tick(10);
        void'(release_lock((cause == 9) ? 0 : 9, line));
      end
      wait_idle(3000, 1'b0, "R10");
      mu.ready_percent = 100;
      mu.delay_min = 2;
      mu.delay_max = 6;
    endtask

    // A5, R1: one waiter on every lock-buffer entry, each hand-off wrapping past the owner
    task automatic lock_entries_single(int bank);
      word_addr_t lines[LB_ENTRIES];
      int ids[LB_ENTRIES];
      int id;
      logic [31:0] value;
      bit error;
      longint start;
      for (int e = 0; e < LB_ENTRIES; e++) begin
        lines[e] = make_addr(bank, 56 + e / 3, 3100 + 16 * bank + e, 0);
        void'(acquire(15, lines[e]));
      end
      wait_idle(4000, 1'b0, "entries owner");
      start = cycle + 4;
      for (int e = 0; e < LB_ENTRIES; e++) begin
        ids[e] = acquire(e, lines[e], -1, start + 4 * e);
      end
      wait_idle(4000, 1'b1, "entries parking");
      reg_read(REG_STAT + 12'(4 * bank), value, error);
      if (error || value[5:0] != 6'(LB_ENTRIES)) begin
        fail($sformatf("entries: STAT of bank %0d reads %h with %0d contended lines", bank, value, LB_ENTRIES));
      end
      for (int e = 0; e < LB_ENTRIES; e++) begin
        tick(10);
        void'(release_lock(15, lines[e]));
        expect_kind(e, ids[e], RSP_GRANT, 60, "entries hand-off");
        tick(10);
        void'(release_lock(e, lines[e]));
      end
      wait_idle(2000, 1'b0, "entries releases");
      reg_read(REG_STAT + 12'(4 * bank), value, error);
      if (error || value[5:0] != 6'd0) begin
        fail($sformatf("entries: STAT of bank %0d reads %h after the last hand-off", bank, value));
      end
      for (int e = 0; e < LB_ENTRIES; e++) begin
        id = acquire(15, lines[e]);
        expect_kind(15, id, RSP_GRANT, 200, "entries line free again");
        void'(release_lock(15, lines[e]));
      end
      wait_idle(2000, 1'b0, "entries");
    endtask

    // A5, R1: two waiters on each of the first eight entries
    task automatic lock_entries_double(int bank);
      word_addr_t lines[8];
      int ids[NUM_CORES];
      int owners[8];
      int id;
      longint start;
      for (int e = 0; e < 8; e++) begin
        lines[e] = make_addr(bank, 56 + e / 3, 3400 + 16 * bank + e, 0);
        owners[e] = (e == 7) ? 0 : 15;
        void'(acquire(owners[e], lines[e]));
      end
      wait_idle(4000, 1'b0, "double entries owner");
      start = cycle + 4;
      for (int c = 0; c < NUM_CORES; c++) begin
        ids[c] = acquire(c, lines[c / 2], -1, start + 3 * c);
      end
      wait_idle(4000, 1'b1, "double entries parking");
      for (int e = 0; e < 8; e++) begin
        // core 15 is parked on line 7 meanwhile, so its releases must not wait for all its requests
        tick(10);
        void'(cores[owners[e]].push(OP_RELEASE, lines[e], '0, 8'h00, -1, 0, 1'b0));
        expect_kind(2 * e, ids[2 * e], RSP_GRANT, 60, "double entries first hand-off");
        tick(10);
        void'(release_lock(2 * e, lines[e]));
        expect_kind(2 * e + 1, ids[2 * e + 1], RSP_GRANT, 60, "double entries second hand-off");
        tick(10);
        void'(release_lock(2 * e + 1, lines[e]));
      end
      wait_idle(2000, 1'b0, "double entries releases");
      for (int e = 0; e < 8; e++) begin
        id = acquire(15, lines[e]);
        expect_kind(15, id, RSP_GRANT, 200, "double entries line free again");
        void'(release_lock(15, lines[e]));
      end
      wait_idle(2000, 1'b0, "double entries");
    endtask

    // a release from every core to one bank in one cycle, with neighbouring lines in one set or
    // not. In the third layout four written lines fill each set, three of them locked, and half
    // of the cores read their own lines while the others release.
    task automatic lock_release_burst(int bank, int layout);
      word_addr_t lines[NUM_CORES];
      bit locked[NUM_CORES];
      int id;
      longint start;
      for (int c = 0; c < NUM_CORES; c++) begin
        lines[c] = make_addr(bank, 40 + ((layout == 0) ? c / 3 : (layout == 1) ? c % 6 : c / 4),
                             3600 + 48 * bank + 16 * layout + c, 0);
        locked[c] = layout < 2 || c % 4 != 3;
        if (locked[c]) begin
          void'(acquire(c, lines[c]));
        end
        void'(cores[c].push(OP_WRITE, {lines[c][32:3], 3'(c % 8)}, rng.word64(), 8'hff));
      end
      wait_idle(4000, 1'b0, "release burst setup");
      if (layout < 2) begin
        start = cycle + 4;
        for (int c = 0; c < NUM_CORES; c++) begin
          void'(release_lock(c, lines[c], start));
        end
      end else begin
        for (int half = 0; half < 2; half++) begin
          start = cycle + 4;
          for (int c = 0; c < NUM_CORES; c++) begin
            if (c / 8 == half) begin
              if (locked[c]) begin
                void'(release_lock(c, lines[c], start + 2));
              end
            end else begin
              for (int k = 0; k < 6; k++) begin
                void'(cores[c].push(OP_READ, {lines[c][32:3], 3'(k)}, '0, '0, -1, start));
              end
            end
          end
          wait_idle(2000, 1'b0, "release burst with reads");
        end
      end
      wait_idle(2000, 1'b0, "release burst");
      for (int c = 0; c < NUM_CORES; c++) begin
        int k;
        k = (c + 5) % NUM_CORES;
        void'(cores[k].push(OP_READ, {lines[c][32:3], 3'(c % 8)}));
        id = acquire(k, lines[c]);
        expect_kind(k, id, RSP_GRANT, 400, "release burst line free again");
        void'(release_lock(k, lines[c]));
      end
      wait_idle(4000, 1'b0, "release burst check");
    endtask

    // a release while both line buffers fill slowly and a miss waits, whose line has the tag of
    // the released line in a full set
    task automatic lock_release_past_miss(int bank);
      word_addr_t held;
      int id;
      longint start;
      held = make_addr(bank, 50, 4000, 0);
      id = acquire(1, held);
      expect_kind(1, id, RSP_GRANT, 2000, "release past miss owner");
      for (int w = 0; w < 4; w++) begin
        void'(cores[5].push(OP_WRITE, make_addr(bank, 51, 4001 + w, 5), rng.word64(), 8'hff));
      end
      wait_idle(4000, 1'b0, "release past miss setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      start = cycle + 4;
      void'(cores[2].push(OP_READ, make_addr(bank, 52, 4005, 2), '0, '0, -1, start));
      void'(cores[3].push(OP_READ, make_addr(bank, 53, 4006, 3), '0, '0, -1, start));
      void'(cores[4].push(OP_READ, make_addr(bank, 51, 4000, 4), '0, '0, -1, start + 4));
      void'(release_lock(1, held, start + 12));
      wait_idle(4000, 1'b0, "release past miss");
      mu.delay_min = 2;
      mu.delay_max = 6;
      id = acquire(6, held);
      expect_kind(6, id, RSP_GRANT, 400, "release past miss line free again");
      void'(release_lock(6, held));
      wait_idle(2000, 1'b0, "release past miss check");
    endtask

    // first requests of every core to each bank, in one cycle
    // A5, R1: owners below and between their waiters, a second waiter joining an entry, and
    // lines that differ in their upper tag bits
    task automatic lock_entries_mixed(int bank);
      word_addr_t lines[10];
      int owners[10];
      int first[10];
      int second[10];
      int ids[NUM_CORES];
      longint start;
      int id;
      owners = '{15, 15, 15, 10, 15, 15, 15, 15, 15, 4};
      first = '{0, 1, 2, 12, 3, 6, 7, 8, 9, 5};
      second = '{-1, -1, -1, 13, -1, -1, -1, -1, -1, -1};
      for (int e = 0; e < 10; e++) begin
        lines[e] = make_addr(bank, 56 + e / 3, (3200 + 16 * bank + e) | ((e + 1) << 12), 0);
        void'(acquire(owners[e], lines[e]));
      end
      wait_idle(4000, 1'b0, "mixed entries owner");

      // parks in entry order, the second waiter of entry 3 last
      start = cycle + 4;
      for (int e = 0; e < 10; e++) begin
        ids[first[e]] = acquire(first[e], lines[e], -1, start + 4 * e);
      end
      ids[second[3]] = acquire(second[3], lines[3], -1, start + 44);
      wait_idle(4000, 1'b1, "mixed entries parking");

      for (int e = 0; e < 10; e++) begin
        tick(10);
        void'(release_lock(owners[e], lines[e]));
        expect_kind(first[e], ids[first[e]], RSP_GRANT, 60, "mixed entries first hand-off");
        tick(10);
        void'(release_lock(first[e], lines[e]));
        if (second[e] >= 0) begin
          expect_kind(second[e], ids[second[e]], RSP_GRANT, 60, "mixed entries second hand-off");
          tick(10);
          void'(release_lock(second[e], lines[e]));
        end
      end
      wait_idle(2000, 1'b0, "mixed entries releases");
      for (int e = 0; e < 10; e++) begin
        id = acquire(11, lines[e]);
        expect_kind(11, id, RSP_GRANT, 200, "mixed entries line free again");
        void'(release_lock(11, lines[e]));
      end
      wait_idle(2000, 1'b0, "mixed entries");
    endtask

    // R3: grants ready for stopped cores must not hold back the grant of a core that goes again
    task automatic lock_stopped_grants(int bank, int waiter, int stopped[$]);
      word_addr_t lines[$];
      int cores_used[$];
      int ids[NUM_CORES];
      cores_used = stopped;
      cores_used.push_back(waiter);
      foreach (cores_used[k]) begin
        lines.push_back(make_addr(bank, 48 + k, 4300 + 16 * bank + 4 * waiter + k, 0));
        void'(acquire(12 + k, lines[k]));
      end
      wait_idle(4000, 1'b0, "stopped grants owner");
      foreach (cores_used[k]) begin
        ids[cores_used[k]] = acquire(cores_used[k], lines[k]);
      end
      wait_idle(4000, 1'b1, "stopped grants parking");
      foreach (cores_used[k]) begin
        cores[cores_used[k]].stop_force = 1;
      end
      tick(3);
      foreach (cores_used[k]) begin
        void'(release_lock(12 + k, lines[k]));
        tick(4);
      end
      tick(20);
      cores[waiter].stop_force = 0;
      expect_kind(waiter, ids[waiter], RSP_GRANT, 40, "grant behind stopped grants");
      foreach (stopped[k]) begin
        cores[stopped[k]].stop_force = 0;
      end
      foreach (cores_used[k]) begin
        expect_kind(cores_used[k], ids[cores_used[k]], RSP_GRANT, 100, "stopped grants taken");
        void'(release_lock(cores_used[k], lines[k]));
      end
      wait_idle(2000, 1'b0, "stopped grants");
    endtask

    // R14: releases of uncontended lines in different sets of one bank, launched in one cycle, so
    // that each needs a tag write while the macros are read in every cycle. Every fourth line has
    // a waiter when waiters is set. Each line must then be free or handed on.
    task automatic lock_release_sets(int bank, int count, bit waiters, int index);
      word_addr_t lines[NUM_CORES];
      int waiter_of[NUM_CORES];
      int ids[NUM_CORES];
      int id;
      int waiter;
      longint start;
      waiter = 12;
      for (int c = 0; c < count; c++) begin
        lines[c] = make_addr(bank, 1 + c, 5400 + 32 * index + c, 0);
        waiter_of[c] = -1;
        void'(acquire(c, lines[c]));
      end
      wait_idle(4000, 1'b0, "release sets owner");
      if (waiters) begin
        for (int c = 0; c < count && waiter < NUM_CORES; c += 4) begin
          waiter_of[c] = waiter;
          ids[waiter] = acquire(waiter, lines[c]);
          waiter++;
        end
        wait_idle(4000, 1'b1, "release sets parking");
      end
      tick(12);
      start = cycle + 4;
      for (int c = 0; c < count; c++) begin
        void'(release_lock(c, lines[c], start));
      end
      for (int c = 0; c < count; c++) begin
        if (waiter_of[c] >= 0) begin
          expect_kind(waiter_of[c], ids[waiter_of[c]], RSP_GRANT, 60, "release sets hand-off");
          if (cores[waiter_of[c]].done(ids[waiter_of[c]])) begin
            info($sformatf("release sets %0d: %0d releases in one cycle, grant of line %0d to core %0d %0d cycles after them",
                           index, count, c, waiter_of[c], cores[waiter_of[c]].results[ids[waiter_of[c]]].answered - start));
          end
        end
      end
      wait_idle(2000, 1'b1, "release sets");
      for (int c = 0; c < count; c++) begin
        if (waiter_of[c] >= 0) begin
          void'(release_lock(waiter_of[c], lines[c]));
        end
      end
      wait_idle(2000, 1'b0, "release sets hand-off releases");

      // a lost unlock parks this acquire for good
      for (int c = 0; c < count; c++) begin
        int k;
        k = (c + 7) % NUM_CORES;
        void'(cores[k].push(OP_READ, {lines[c][32:3], 3'(c % 8)}));
        id = acquire(k, lines[c]);
        expect_kind(k, id, RSP_GRANT, 200, $sformatf("release sets %0d: line %0d free again", index, c));
        void'(release_lock(k, lines[c]));
      end
      wait_idle(4000, 1'b0, "release sets check");
    endtask

    // R14: releases of one bank from eight cores launched one a cycle, each into an empty port
    // queue, so that every release has at most one other in its cycle or the cycle before and is
    // within the conditions of the bound. Every line, or every other line, has one waiter, whose
    // grant writes the new owner into the tag. Each waiter must be granted within the bound.
    task automatic lock_release_chain(int bank, bit every_line, int index);
      word_addr_t lines[8];
      int ids[8];
      int releases[8];
      int id;
      longint start;
      for (int c = 0; c < 8; c++) begin
        lines[c] = make_addr(bank, 16 + c, 5500 + 16 * index + c, 0);
        id = acquire(c, lines[c]);
        expect_kind(c, id, RSP_GRANT, 2000, "release chain owner");
        ids[c] = -1;
        if (every_line || c % 2 == 0) begin
          ids[c] = acquire(8 + c, lines[c]);
        end
      end
      wait_idle(4000, 1'b1, "release chain parking");
      tick(12);
      start = cycle + 4;
      for (int c = 0; c < 8; c++) begin
        releases[c] = release_lock(c, lines[c], start + c);
      end
      for (int c = 0; c < 8; c++) begin
        if (ids[c] >= 0) begin
          expect_kind(8 + c, ids[c], RSP_GRANT, 60, "release chain hand-off");
          if (cores[8 + c].done(ids[c]) && cores[c].launched(releases[c])) begin
            longint gap;
            gap = cores[8 + c].results[ids[c]].answered - cores[c].launch_cycle[releases[c]];
            info($sformatf("release chain %0d: release %0d of 8, one a cycle, grant %0d cycles after it", index, c, gap));
            if (gap > RELEASE_GRANT_BOUND) begin
              fail($sformatf("release chain %0d: release %0d of 8 launched one a cycle, grant %0d cycles after it", index, c, gap));
            end
          end
        end
      end
      wait_idle(2000, 1'b1, "release chain");
      for (int c = 0; c < 8; c++) begin
        if (ids[c] >= 0) begin
          void'(release_lock(8 + c, lines[c]));
        end
      end
      wait_idle(2000, 1'b0, "release chain waiter releases");
      for (int c = 0; c < 8; c++) begin
        int k;
        k = (c + 5) % NUM_CORES;
        id = acquire(k, lines[c]);
        expect_kind(k, id, RSP_GRANT, 200, $sformatf("release chain %0d: line %0d free again", index, c));
        void'(release_lock(k, lines[c]));
      end
      wait_idle(2000, 1'b0, "release chain check");
    endtask

    // R14: an acquire of a free resident line, then two hand-off releases of one bank. The acquire's
    // tag write and the release ahead in stage M fill the tag write buffer, and the release that
    // lost the arbiter waits one more cycle in stage X. Both releases are within the conditions of
    // the bound.
    task automatic lock_release_after_tag_write(int acquire_lead, int release_gap, int index);
      word_addr_t free_line;
      word_addr_t lines[2];
      int ids[2];
      int releases[2];
      int id;
      longint start;
      free_line = make_addr(5, 20 + index, 5700 + index, 0);
      for (int k = 0; k < 2; k++) begin
        lines[k] = make_addr(5, 28 + 2 * index + k, 5720 + 2 * index + k, 0);
        id = acquire(k, lines[k]);
        expect_kind(k, id, RSP_GRANT, 2000, "R14 owner");
        ids[k] = acquire(2 + k, lines[k]);
      end
      warm_line(4, free_line);
      wait_idle(3000, 1'b1, "R14 setup");
      tick(12);
      start = cycle + 6;
      id = cores[4].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start - acquire_lead);
      releases[0] = release_lock(0, lines[0], start - release_gap);
      releases[1] = release_lock(1, lines[1], start);
      for (int k = 0; k < 2; k++) begin
        expect_kind(2 + k, ids[k], RSP_GRANT, 60, "R14 hand-off");
      end
      expect_kind(4, id, RSP_GRANT, 60, "R14 free-line acquire");
      for (int k = 0; k < 2; k++) begin
        if (cores[2 + k].done(ids[k]) && cores[k].launched(releases[k])) begin
          longint gap;
          gap = cores[2 + k].results[ids[k]].answered - cores[k].launch_cycle[releases[k]];
          info($sformatf("R14 acquire %0d cycles ahead, releases %0d apart: grant to core %0d %0d cycles after the release",
                         acquire_lead, release_gap, 2 + k, gap));
          if (gap > RELEASE_GRANT_BOUND) begin
            fail($sformatf("R14 acquire %0d cycles ahead, releases %0d apart: grant %0d cycles after the release of core %0d",
                           acquire_lead, release_gap, gap, k));
          end
        end
      end
      tick(10);
      void'(release_lock(2, lines[0]));
      void'(release_lock(3, lines[1]));
      void'(release_lock(4, free_line));
      wait_idle(2000, 1'b0, "R14");
    endtask

    // a release of a contended line while both line buffers of its bank wait for slow fills and one
    // or two reads of other lines wait in stage X for a line buffer
    task automatic lock_release_behind_waiting_miss(int waiting, int offset, int index);
      word_addr_t line;
      int id_owner;
      int id_waiter;
      int id_release;
      longint start;
      line = make_addr(3, 2, 5800 + index, 0);
      id_owner = acquire(0, line);
      expect_kind(0, id_owner, RSP_GRANT, 2000, "release behind miss owner");
      id_waiter = acquire(1, line);
      wait_idle(3000, 1'b1, "release behind miss setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;
      for (int k = 0; k < 2 + waiting; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(3, 3 + k, 5810 + 8 * index + k, 1), '0, '0, -1, start + k));
      end
      id_release = release_lock(0, line, start + 2 + waiting + offset);
      await(1, id_waiter, 200, "release behind miss grant");
      if (cores[1].done(id_waiter) && cores[0].launched(id_release)) begin
        longint gap;
        gap = cores[1].results[id_waiter].answered - cores[0].launch_cycle[id_release];
        info($sformatf("release behind %0d waiting misses, offset %0d: grant %0d cycles after the release", waiting, offset, gap));
        if (gap > RELEASE_GRANT_BOUND) begin
          fail($sformatf("release behind %0d waiting misses, offset %0d: grant %0d cycles after the release", waiting, offset, gap));
        end
      end
      wait_idle(3000, 1'b1, "release behind miss reads");
      mu.delay_min = 2;
      mu.delay_max = 6;
      tick(10);
      void'(release_lock(1, line));
      wait_idle(2000, 1'b0, "release behind miss");
    endtask

    // The releaser's own read to a bank that cannot accept it (both line buffers busy with slow
    // fills, input and skid registers full) stands ahead of its release in the port queue. The
    // release is then not launched into an empty port queue, so the bound does not apply, and the
    // latency is printed for the record. The grant must still arrive.
    task automatic lock_release_behind_port_read(int index);
      word_addr_t line;
      int id_owner;
      int id_waiter;
      int id_read;
      int id_release;
      longint start;
      line = make_addr(3, 10, 5900 + index, 0);
      id_owner = acquire(0, line);
      expect_kind(0, id_owner, RSP_GRANT, 2000, "release behind port read owner");
      id_waiter = acquire(1, line);
      wait_idle(3000, 1'b1, "release behind port read setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;
      for (int k = 0; k < 4; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(4, 3 + k, 5910 + 8 * index + k, 2), '0, '0, -1, start + k));
      end
      id_read = cores[0].push(OP_READ, make_addr(4, 8, 5930 + index, 0), '0, '0, -1, start + 8 + index);
      id_release = cores[0].push(OP_RELEASE, line, '0, 8'h00, -1, start + 9 + index, 1'b0);
      await(1, id_waiter, 400, "release behind port read grant");
      wait_idle(3000, 1'b1, "release behind port read reads");
      if (cores[1].done(id_waiter) && cores[0].launched(id_release)) begin
        info($sformatf("release behind a read to a busy bank in its port queue: grant %0d cycles after the release, read answered after %0d cycles",
                       cores[1].results[id_waiter].answered - cores[0].launch_cycle[id_release], latency(0, id_read)));
      end
      mu.delay_min = 2;
      mu.delay_max = 6;
      tick(10);
      void'(release_lock(1, line));
      wait_idle(2000, 1'b0, "release behind port read");
    endtask

    // A5, R1: one waiter on each of the first seven entries and eight on the eighth, whose waiter
    // count so passes 7 on its way up and down. Once the last waiter has the line and releases it,
    // every line must be free again.
    task automatic lock_wide_entry(int bank);
      word_addr_t lines[8];
      int ids[NUM_CORES];
      int id;
      int current;
      logic [31:0] value;
      bit error;
      longint start;
      for (int e = 0; e < 8; e++) begin
        lines[e] = make_addr(bank, 56 + e / 3, 6000 + 16 * bank + e, 0);
        void'(acquire(15, lines[e]));
      end
      wait_idle(4000, 1'b0, "wide entry owner");

      // parks in entry order, then the eight waiters of the last line
      start = cycle + 4;
      for (int e = 0; e < 7; e++) begin
        ids[e] = acquire(e, lines[e], -1, start + 4 * e);
      end
      for (int c = 7; c < 15; c++) begin
        ids[c] = acquire(c, lines[7], -1, start + 4 * c);
      end
      wait_idle(4000, 1'b1, "wide entry parking");
      reg_read(REG_STAT + 12'(4 * bank), value, error);
      if (error || value[5:0] != 6'd8) begin
        fail($sformatf("wide entry: STAT of bank %0d reads %h with eight contended lines", bank, value));
      end

      // the long chain first
      current = 15;
      for (int c = 7; c < 15; c++) begin
        tick(10);
        void'(release_lock(current, lines[7]));
        expect_kind(c, ids[c], RSP_GRANT, 60, "wide entry chain");
        current = c;
      end
      tick(10);
      void'(release_lock(current, lines[7]));
      for (int e = 0; e < 7; e++) begin
        tick(10);
        void'(release_lock(15, lines[e]));
        expect_kind(e, ids[e], RSP_GRANT, 60, "wide entry hand-off");
        tick(10);
        void'(release_lock(e, lines[e]));
      end
      wait_idle(2000, 1'b0, "wide entry releases");
      reg_read(REG_STAT + 12'(4 * bank), value, error);
      if (error || value[5:0] != 6'd0) begin
        fail($sformatf("wide entry: STAT of bank %0d reads %h after the last release", bank, value));
      end
      for (int e = 7; e >= 0; e--) begin
        id = acquire(13, lines[e]);
        expect_kind(13, id, RSP_GRANT, 200, "wide entry line free again");
        void'(release_lock(13, lines[e]));
      end
      wait_idle(2000, 1'b0, "wide entry");
    endtask

    // Two hand-off releases of one bank in one cycle, launched two cycles after a release that frees
    // its line, while a read waits in the input register for a line buffer. The releases pass through
    // the skid register and the release slot with the tag write of the first release still
    // buffered, and both grants must keep the bound.
    task automatic lock_release_pair_behind_free(int bank, int offset, int index);
      word_addr_t free_line;
      word_addr_t lines[2];
      int ids[2];
      int releases[2];
      int id;
      longint start;
      free_line = make_addr(bank, 12, 6200 + index, 0);
      id = acquire(4, free_line);
      expect_kind(4, id, RSP_GRANT, 2000, "release pair free owner");
      for (int k = 0; k < 2; k++) begin
        lines[k] = make_addr(bank, 13 + k, 6220 + 2 * index + k, 0);
        id = acquire(2 * k, lines[k]);
        expect_kind(2 * k, id, RSP_GRANT, 2000, "release pair owner");
        ids[k] = acquire(2 * k + 1, lines[k]);
      end
      wait_idle(3000, 1'b1, "release pair setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;
      for (int k = 0; k < 3; k++) begin
        void'(cores[5 + k].push(OP_READ, make_addr(bank, 3 + k, 6240 + 4 * index + k, 1), '0, '0, -1, start + k));
      end
      void'(release_lock(4, free_line, start + 4 + offset));
      for (int k = 0; k < 2; k++) begin
        releases[k] = release_lock(2 * k, lines[k], start + 6 + offset);
      end
      for (int k = 0; k < 2; k++) begin
        await(2 * k + 1, ids[k], 200, "release pair grant");
        if (cores[2 * k + 1].done(ids[k]) && cores[2 * k].launched(releases[k])) begin
          longint gap;
          gap = cores[2 * k + 1].results[ids[k]].answered - cores[2 * k].launch_cycle[releases[k]];
          info($sformatf("release pair %0d in bank %0d, offset %0d: grant to core %0d %0d cycles after the release",
                         index, bank, offset, 2 * k + 1, gap));
          if (gap > RELEASE_GRANT_BOUND) begin
            fail($sformatf("release pair %0d in bank %0d, offset %0d: grant to core %0d %0d cycles after the release",
                           index, bank, offset, 2 * k + 1, gap));
          end
        end
      end
      wait_idle(3000, 1'b1, "release pair reads");
      mu.delay_min = 2;
      mu.delay_max = 6;
      tick(10);
      for (int k = 0; k < 2; k++) begin
        void'(release_lock(2 * k + 1, lines[k]));
      end
      wait_idle(2000, 1'b0, "release pair");
      id = acquire(9, free_line);
      expect_kind(9, id, RSP_GRANT, 200, "release pair line free again");
      void'(release_lock(9, free_line));
      wait_idle(2000, 1'b0, "release pair check");
    endtask

    // An acquire of a held line without waiters waits in stage X for a line buffer while both line
    // buffers wait for slow fills, and the owner releases the line gap cycles after the acquire. The
    // acquire must leave on trial, so that the release hands the line over within the bound. Layouts:
    // 0 in the skid register behind a read that waits in the input register, 1 alone in the input
    // register, 2 behind a read launched one cycle before it, 3 behind an acquire of a line that is
    // not resident, and 4 and 5 as 0 with a hand-off release of another line of the bank launched in
    // the same cycle or the cycle before. Every release is within the conditions of the bound.
    task automatic lock_release_behind_waiting_acquire(int bank, int layout, int gap, int index);
      word_addr_t line;
      word_addr_t other_line;
      word_addr_t missing_line;
      int id;
      int id_waiter;
      int id_release;
      int id_other_waiter;
      int id_other_release;
      int id_missing;
      longint start;
      string what;
      what = $sformatf("waiting acquire %0d in bank %0d, layout %0d, release %0d cycles behind", index, bank, layout, gap);
      line = make_addr(bank, 7, 6300 + index, 0);
      other_line = make_addr(bank, 11, 6300 + index, 0);
      missing_line = make_addr(bank, 12, 6400 + index, 0);
      id = acquire(0, line);
      expect_kind(0, id, RSP_GRANT, 2000, "waiting acquire owner");
      if (layout >= 4) begin
        id = acquire(2, other_line);
        expect_kind(2, id, RSP_GRANT, 2000, "waiting acquire second owner");
        id_other_waiter = acquire(3, other_line);
        wait_idle(3000, 1'b1, "waiting acquire second waiter");
      end
      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;

      // two misses take both line buffers
      for (int k = 0; k < 2; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(bank, 8 + k, 6320 + 4 * index + k, 1), '0, '0, -1, start + k));
      end
      case (layout)
        0, 4, 5: void'(cores[6].push(OP_READ, make_addr(bank, 10, 6320 + 4 * index + 2, 1), '0, '0, -1, start + 2));
        2: void'(cores[6].push(OP_READ, make_addr(bank, 10, 6320 + 4 * index + 2, 1), '0, '0, -1, start + 7));
        3: id_missing = cores[6].push(OP_ACQUIRE, missing_line, '0, 8'h00, -1, start + 2);
        default: ;
      endcase
      id_waiter = cores[1].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 8);
      id_release = release_lock(0, line, start + 8 + gap);
      if (layout >= 4) begin
        id_other_release = release_lock(2, other_line, start + 8 + gap - (layout - 4));
      end

      await(1, id_waiter, 200, what);
      if (cores[1].done(id_waiter) && cores[0].launched(id_release)) begin
        longint cycles;
        cycles = cores[1].results[id_waiter].answered - cores[0].launch_cycle[id_release];
        info($sformatf("%s: grant %0d cycles after the release", what, cycles));
        if (cycles > RELEASE_GRANT_BOUND) begin
          fail($sformatf("%s: grant %0d cycles after the release", what, cycles));
        end
      end
      if (layout >= 4) begin
        await(3, id_other_waiter, 200, what);
        if (cores[3].done(id_other_waiter) && cores[2].launched(id_other_release)) begin
          longint cycles;
          cycles = cores[3].results[id_other_waiter].answered - cores[2].launch_cycle[id_other_release];
          info($sformatf("%s: grant of the other release %0d cycles after it", what, cycles));
          if (cycles > RELEASE_GRANT_BOUND) begin
            fail($sformatf("%s: grant of the other release %0d cycles after it", what, cycles));
          end
        end
      end
      if (layout == 3) begin
        expect_kind(6, id_missing, RSP_GRANT, 400, "waiting acquire of a missing line");
      end
      wait_idle(3000, 1'b1, "waiting acquire reads");
      mu.delay_min = 2;
      mu.delay_max = 6;
      tick(10);
      void'(release_lock(1, line));
      if (layout == 3) begin
        void'(release_lock(6, missing_line));
      end
      if (layout >= 4) begin
        void'(release_lock(3, other_line));
      end
      wait_idle(2000, 1'b0, "waiting acquire");
    endtask

    // An acquire of a free line in the skid register passes a read that waits for a line buffer in
    // the cycle in which the owner write-back of another line's entry enters the tag write buffer.
    // A release that frees its line and a hand-off release follow. The buffer then holds the
    // write-back and the acquire's tag while both releases wait to leave stage X, and the acquired
    // line must stay locked. The lead sweeps the hand-off that makes the write-back ready.
    task automatic lock_writeback_behind_skid_grant(int bank, int lead, int index);
      word_addr_t free_line;
      word_addr_t handed;
      word_addr_t owned;
      word_addr_t contended;
      int id_free;
      int id_handed;
      int id_contended;
      int id_check;
      int id;
      longint start;
      free_line = make_addr(bank, 30, 6500 + index, 0);
      handed = make_addr(bank, 31, 6520 + index, 0);
      owned = make_addr(bank, 32, 6540 + index, 0);
      contended = make_addr(bank, 33, 6560 + index, 0);
      warm_line(7, free_line);
      id = acquire(0, handed);
      expect_kind(0, id, RSP_GRANT, 2000, "write-back owner");
      id_handed = acquire(1, handed);
      id = acquire(2, owned);
      expect_kind(2, id, RSP_GRANT, 2000, "write-back free owner");
      id = acquire(3, contended);
      expect_kind(3, id, RSP_GRANT, 2000, "write-back second owner");
      id_contended = acquire(8, contended);
      wait_idle(3000, 1'b1, "write-back setup");

      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;
      for (int k = 0; k < 3; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(bank, 34 + k, 6580 + 4 * index + k, 1), '0, '0, -1, start + k));
      end
      id_free = cores[7].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + 8);
      void'(release_lock(0, handed, start + 8 + lead));
      void'(release_lock(2, owned, start + 11 + lead));
      void'(release_lock(3, contended, start + 12 + lead));
      expect_kind(7, id_free, RSP_GRANT, 200, "write-back free-line acquire");
      expect_kind(1, id_handed, RSP_GRANT, 200, "write-back hand-off");
      expect_kind(8, id_contended, RSP_GRANT, 200, "write-back second hand-off");
      wait_idle(3000, 1'b1, "write-back reads");
      mu.delay_min = 2;
      mu.delay_max = 6;

      // a lost tag write leaves the acquired line free
      id_check = acquire(9, free_line);
      wait_idle(2000, 1'b1, "write-back check");
      if (cores[9].done(id_check)) begin
        fail($sformatf("write-back %0d in bank %0d, lead %0d: the lock of the line acquired from the skid register was lost",
                       index, bank, lead));
      end
      tick(10);
      void'(release_lock(7, free_line));
      expect_kind(9, id_check, RSP_GRANT, 100, "write-back check hand-off");
      tick(10);
      void'(release_lock(9, free_line));
      void'(release_lock(1, handed));
      void'(release_lock(8, contended));
      wait_idle(2000, 1'b0, "write-back");
    endtask

    // C8: both line buffers of the bank wait for slow fills, and core 6 acquires a line that core 0
    // holds without waiters. That acquire waits for a line buffer, leaves on trial and parks. Core 7
    // acquires a free resident line gap cycles later, which waits in the skid register behind it.
    // The free-line acquire needs no line buffer and must be granted before the first fill of the
    // bank returns.
    task automatic lock_free_behind_trial_park(int bank, int gap, int index);
      word_addr_t held;
      word_addr_t free_line;
      int id;
      int id_parked;
      int id_free;
      int id_release;
      int n;
      longint beats;
      longint first_fill;
      longint start;
      string what;
      what = $sformatf("free-line acquire %0d cycles behind a parking trial in bank %0d", gap, bank);
      held = make_addr(bank, 42, 8500 + index, 0);
      free_line = make_addr(bank, 43, 8500 + index, 0);
      id = acquire(0, held);
      expect_kind(0, id, RSP_GRANT, 2000, "parking trial owner");
      warm_line(7, free_line);
      wait_idle(3000, 1'b0, "parking trial setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;
      beats = mu.in_beats;

      // two misses take both line buffers
      for (int k = 0; k < 2; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(bank, 44 + k, 8520 + 2 * index + k, 1), '0, '0, -1, start + k));
      end
      id_parked = cores[6].push(OP_ACQUIRE, held, '0, 8'h00, -1, start + 8);
      id_free = cores[7].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + 8 + gap);
      first_fill = -1;
      n = 0;
      while (!cores[7].done(id_free) && n < 300) begin
        tick();
        n++;
        if (first_fill < 0 && mu.in_beats != beats) begin
          first_fill = cycle;
        end
      end
      expect_kind(7, id_free, RSP_GRANT, 1, what);
      if (cores[7].done(id_free)) begin
        note($sformatf("%s: grant after %0d cycles", what, latency(7, id_free)));
        if (first_fill >= 0 && cores[7].results[id_free].answered >= first_fill) begin
          fail($sformatf("%s: grant after %0d cycles, in cycle %0d, after the first fill data of cycle %0d", what,
                         latency(7, id_free), cores[7].results[id_free].answered, first_fill));
        end
      end
      wait_idle(3000, 1'b1, what);
      mu.delay_min = 2;
      mu.delay_max = 6;
      if (cores[6].done(id_parked)) begin
        fail($sformatf("%s: the acquire of the held line was answered before the release", what));
      end

      // the parked acquire gets the line from the release
      tick(10);
      id_release = release_lock(0, held);
      expect_kind(6, id_parked, RSP_GRANT, 60, what);
      if (cores[6].done(id_parked) && cores[0].launched(id_release)) begin
        longint cycles;
        cycles = cores[6].results[id_parked].answered - cores[0].launch_cycle[id_release];
        if (cycles > RELEASE_GRANT_BOUND) begin
          fail($sformatf("%s: hand-off %0d cycles after the release", what, cycles));
        end
      end
      tick(10);
      void'(release_lock(6, held));
      void'(release_lock(7, free_line));
      wait_idle(2000, 1'b0, what);
    endtask

    // C10: a read hit and, one cycle behind it, an acquire of a free resident line from the same
    // core to the same bank. The bank performs the read first, so its data must reach the core
    // ahead of the grant.
    task automatic lock_grant_behind_read(int bank, int index);
      word_addr_t read_line;
      word_addr_t free_line;
      int id_read;
      int id_acquire;
      int peer_cores[$];
      int peer_ids[$];
      longint start;
      string what;
      what = $sformatf("free-line acquire one cycle behind a read hit in bank %0d", bank);
      read_line = make_addr(bank, 40, 8400 + index, 3);
      free_line = make_addr(bank, 41, 8400 + index, 0);
      warm_line(0, read_line);
      warm_line(0, free_line);
      tick(10);
      start = cycle + 4;
      id_read = cores[0].push(OP_READ, read_line, '0, '0, -1, start);
      id_acquire = cores[0].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + 1);
      peer_cores = '{0, 0};
      peer_ids = '{id_read, id_acquire};
      expect_kind(0, id_read, RSP_DATA, 200, what);
      expect_kind(0, id_acquire, RSP_GRANT, 200, what);
      check_hit(0, id_read, READ_HIT_CYCLES, peer_cores, peer_ids, {what, ", read"});
      if (cores[0].done(id_read) && cores[0].done(id_acquire)) begin
        note($sformatf("%s: read data after %0d cycles, grant after %0d", what, latency(0, id_read), latency(0, id_acquire)));
        if (cores[0].results[id_acquire].answered <= cores[0].results[id_read].answered) begin
          fail($sformatf("%s: grant in cycle %0d, read data of the earlier read in cycle %0d", what,
                         cores[0].results[id_acquire].answered, cores[0].results[id_read].answered));
        end
      end
      void'(release_lock(0, free_line));
      wait_idle(2000, 1'b0, what);

      // A read that misses writes no tag, so a free-line acquire of another set one cycle behind it
      // leaves stage X at once and is granted as at an idle bank.
      what = $sformatf("free-line acquire one cycle behind a read miss in bank %0d", bank);
      read_line = make_addr(bank, 42, 8500 + index, 1);
      tick(10);
      start = cycle + 4;
      id_read = cores[0].push(OP_READ, read_line, '0, '0, -1, start);
      id_acquire = cores[0].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + 1);
      expect_kind(0, id_acquire, RSP_GRANT, 200, what);
      expect_kind(0, id_read, RSP_DATA, 2000, what);
      if (cores[0].done(id_acquire) && latency(0, id_acquire) != ACQUIRE_HIT_CYCLES) begin
        fail($sformatf("%s: grant after %0d cycles, expected %0d", what, latency(0, id_acquire), ACQUIRE_HIT_CYCLES));
      end
      void'(release_lock(0, free_line));
      wait_idle(2000, 1'b0, what);
    endtask

    // A release that hands its line over writes no tag, so a free-line acquire of another set one
    // cycle behind it leaves stage X at once and is granted as at an idle bank.
    task automatic lock_acquire_behind_handoff(int bank, int index);
      word_addr_t held_line;
      word_addr_t free_line;
      int id_owner;
      int id_waiter;
      int id_acquire;
      longint start;
      string what;
      what = $sformatf("free-line acquire one cycle behind a hand-off release in bank %0d", bank);
      held_line = make_addr(bank, 45, 8600 + index, 0);
      free_line = make_addr(bank, 46, 8600 + index, 0);
      warm_line(5, free_line);
      id_owner = acquire(2, held_line);
      expect_kind(2, id_owner, RSP_GRANT, 2000, what);
      id_waiter = acquire(3, held_line);
      wait_idle(3000, 1'b1, what);
      tick(10);
      start = cycle + 4;
      void'(release_lock(2, held_line, start));
      id_acquire = cores[5].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + 1);
      expect_kind(3, id_waiter, RSP_GRANT, 200, what);
      expect_kind(5, id_acquire, RSP_GRANT, 200, what);
      if (cores[5].done(id_acquire) && latency(5, id_acquire) != ACQUIRE_HIT_CYCLES) begin
        fail($sformatf("%s: grant after %0d cycles, expected %0d", what, latency(5, id_acquire), ACQUIRE_HIT_CYCLES));
      end
      void'(release_lock(3, held_line));
      void'(release_lock(5, free_line));
      wait_idle(2000, 1'b0, what);
    endtask

    // Core 4 releases a line and acquires it again while the input and skid registers are full,
    // so that the release enters the release slot as the input register empties. Core 2 acquires
    // the same line just before, behind a free-line acquire whose tag write holds it. Core 4's
    // acquire follows its own release in program order, so whatever the bank's order, it is parked
    // or granted and never refused.
    task automatic lock_acquire_after_own_release(int bank, int offset, int gap, int index);
      word_addr_t line;
      word_addr_t free_line;
      word_addr_t read_line;
      int id;
      int id_other;
      int id_own;
      int n;
      bit other_done;
      bit own_done;
      longint start;
      string what;
      what = $sformatf("acquire %0d cycles behind its own release in bank %0d, release at %0d", gap, bank, offset);
      line = make_addr(bank, 25, 9100 + index, 0);
      free_line = make_addr(bank, 24, 9100 + index, 0);
      read_line = make_addr(bank, 26, 9100 + index, 2);
      warm_line(1, free_line);
      warm_line(3, read_line);
      id = acquire(4, line);
      expect_kind(4, id, RSP_GRANT, 2000, "own release owner");
      wait_idle(2000, 1'b0, "own release setup");
      tick(20);
      start = cycle + 4;

      void'(cores[1].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start));
      id_other = cores[2].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 1);
      void'(cores[3].push(OP_READ, read_line, '0, '0, -1, start + 2));
      void'(release_lock(4, line, start + 3 + offset));
      id_own = cores[4].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 3 + offset + gap);

      // the first of the two acquires to be granted releases, and the other must follow
      other_done = 1'b0;
      own_done = 1'b0;
      for (int round = 0; round < 2; round++) begin
        n = 0;
        while (n < 400 && !(cores[2].done(id_other) && !other_done) && !(cores[4].done(id_own) && !own_done)) begin
          tick();
          n++;
        end
        if (cores[4].done(id_own) && !own_done) begin
          own_done = 1'b1;
          if (cores[4].results[id_own].kind != RSP_GRANT) begin
            fail($sformatf("%s: the acquire got response kind %0d", what, cores[4].results[id_own].kind));
          end else begin
            tick(6);
            void'(release_lock(4, line));
          end
        end else if (cores[2].done(id_other) && !other_done) begin
          other_done = 1'b1;
          if (cores[2].results[id_other].kind == RSP_GRANT) begin
            tick(6);
            void'(release_lock(2, line));
          end
        end else begin
          fail($sformatf("%s: %0d of two acquires answered", what, round));
        end
      end
      void'(release_lock(1, free_line));
      wait_idle(2000, 1'b0, what);
    endtask

    // Both line buffers wait for slow fills, core 0 hands a line to its only waiter, and a read of
    // that line's set, which leaves on trial, holds back the owner write-back of the entry. A
    // free-line acquire of another set enters the skid register behind the read and leaves on
    // trial as the read's register is freed. Its lock must hold, so a later acquire of the line
    // by another core parks until the owner releases.
    task automatic lock_skid_acquire_beside_writeback(int bank, int read_gap, int acquire_gap, int index);
      word_addr_t handed;
      word_addr_t free_line;
      word_addr_t read_line;
      int id;
      int id_waiter;
      int id_free;
      int id_late;
      longint start;
      string what;
      what = $sformatf("skid acquire %0d cycles behind a hand-off in bank %0d, read at %0d", acquire_gap, bank, read_gap);
      handed = make_addr(bank, 30, 9200 + index, 0);
      free_line = make_addr(bank, 31, 9200 + index, 0);
      read_line = make_addr(bank, 30, 9300 + index, 1);
      id = acquire(0, handed);
      expect_kind(0, id, RSP_GRANT, 2000, "write-back owner");
      id_waiter = acquire(1, handed);
      warm_line(6, free_line);
      warm_line(3, read_line);
      wait_idle(3000, 1'b1, "write-back setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      tick(12);
      start = cycle + 4;

      // two misses take both line buffers
      for (int k = 0; k < 2; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(bank, 32 + k, 9400 + 2 * index + k, 1), '0, '0, -1, start + k));
      end
      void'(release_lock(0, handed, start + 8));
      void'(cores[3].push(OP_READ, read_line, '0, '0, -1, start + 8 + read_gap));
      id_free = cores[6].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + 8 + acquire_gap);
      expect_kind(1, id_waiter, RSP_GRANT, 200, what);
      expect_kind(6, id_free, RSP_GRANT, 200, what);
      wait_idle(3000, 1'b1, what);
      mu.delay_min = 2;
      mu.delay_max = 6;

      // the line stays held by core 6
      id_late = cores[2].push(OP_ACQUIRE, free_line);
      tick(40);
      if (cores[2].done(id_late)) begin
        fail($sformatf("%s: a later acquire of the held line was answered before its release", what));
      end
      void'(release_lock(6, free_line));
      expect_kind(2, id_late, RSP_GRANT, 60, what);
      tick(6);
      void'(release_lock(2, free_line));
      void'(release_lock(1, handed));
      wait_idle(2000, 1'b0, what);
    endtask

    // the first core after core in round-robin order among the cores given
    function automatic int next_waiter(int core, int among[$]);
      for (int offset = 1; offset <= NUM_CORES; offset++) begin
        int c;
        c = (core + offset) % NUM_CORES;
        foreach (among[k]) begin
          if (among[k] == c) begin
            return c;
          end
        end
      end
      return -1;
    endfunction

    // An acquire that reaches its bank one cycle behind a release of its line by the owner, launched
    // one cycle behind the release (lead 1) or with it from another core (lead 0), since the release
    // takes the bank's arbiter first. Without waiters the acquire is granted, and its latency and
    // that of the read behind it are those of the reference model's revision. A later acquire of
    // another core must then park. With waiters the release hands the line to the first waiter
    // after the owner, the acquire parks, and every later release hands over in round-robin order
    // with the acquirer in its place. With beside set, a read of another set takes the place of the
    // read behind the acquire and reads the tag macros while the acquire is in stage M, so that the
    // release's tag write still waits in the buffer when the acquire writes its own.
    task automatic lock_acquire_behind_release(int bank, int owner, int waiters[$], int acquirer, int lead, int index,
                                               bit beside = 1'b0);
      word_addr_t line;
      word_addr_t probe;
      int ids[NUM_CORES];
      int waiting[$];
      int id_release;
      int id_acquire;
      int id_probe;
      int current;
      int expected;
      longint start;
      string what;
      what = $sformatf("acquire by core %0d %0d cycles behind the release by core %0d in bank %0d with %0d waiters",
                       acquirer, lead, owner, bank, waiters.size());
      line = make_addr(bank, 40 + index % 4, 9600 + index, 0);
      probe = line;
      probe[2:0] = 3'd7;
      if (beside) begin
        probe = make_addr(bank, 44 + index % 4, 9600 + index, 7);
        warm_line((acquirer + 2) % NUM_CORES, probe);
      end
      ids[owner] = acquire(owner, line);
      expect_kind(owner, ids[owner], RSP_GRANT, 2000, what);
      foreach (waiters[k]) begin
        ids[waiters[k]] = acquire(waiters[k], line);
      end
      wait_idle(3000, 1'b1, what);
      tick(12);
      start = cycle + 4;

      id_release = release_lock(owner, line, start);
      id_acquire = cores[acquirer].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + lead);
      if (beside) begin
        id_probe = cores[(acquirer + 2) % NUM_CORES].push(OP_READ, probe, '0, 8'h00, -1, start + lead + 1);
      end else begin
        id_probe = cores[acquirer].push(OP_READ, probe, '0, 8'h00, -1, start + lead);
      end
      tick(8);
      if (!cores[owner].launched(id_release) || cores[owner].launch_cycle[id_release] != start ||
          !cores[acquirer].launched(id_acquire) || cores[acquirer].launch_cycle[id_acquire] != start + lead) begin
        fail($sformatf("%s: the release and the acquire were not launched %0d cycles apart from cycle %0d", what, lead, start));
      end

      if (waiters.size() == 0) begin
        int late;
        int id_late;
        expect_kind(acquirer, id_acquire, RSP_GRANT, 100, what);
        expected = reference.acquire_after_release_cycles(1'b1) + ((lead == 0) ? 1 : 0);
        if (cores[acquirer].done(id_acquire) && latency(acquirer, id_acquire) != expected) begin
          fail($sformatf("%s: granted after %0d cycles, expected %0d", what, latency(acquirer, id_acquire), expected));
        end
        if (lead == 1 && latency(acquirer, id_acquire) > acquire_after_release_cycles) begin
          acquire_after_release_cycles = latency(acquirer, id_acquire);
        end
        if (beside) begin
          await((acquirer + 2) % NUM_CORES, id_probe, 100, what);
        end else begin
          await(acquirer, id_probe, 100, what);
          expected = reference.probe_after_release_cycles(1'b0) + ((lead == 0) ? 1 : 0);
          if (cores[acquirer].done(id_probe) && latency(acquirer, id_probe) != expected) begin
            fail($sformatf("%s: the read behind it answered after %0d cycles, expected %0d", what, latency(acquirer, id_probe), expected));
          end
        end

        // the lock holds against an acquire close behind
        late = (acquirer + 5 + index % 3) % NUM_CORES;
        id_late = acquire(late, line, -1, start + lead + 1 + index % 3);
        tick(40);
        if (cores[late].done(id_late)) begin
          fail($sformatf("%s: an acquire of core %0d was answered while core %0d holds the line", what, late, acquirer));
        end
        void'(release_lock(acquirer, line));
        expect_kind(late, id_late, RSP_GRANT, 60, what);
        tick(6);
        void'(release_lock(late, line));
        wait_idle(2000, 1'b0, what);
        return;
      end

      current = next_waiter(owner, waiters);
      await(current, ids[current], 40, what);
      await(acquirer, id_probe, 100, what);
      expected = reference.probe_after_release_cycles(waiters.size() > 0) + ((lead == 0) ? 1 : 0);
      if (cores[acquirer].done(id_probe) && latency(acquirer, id_probe) != expected) begin
        fail($sformatf("%s: the read behind it answered after %0d cycles, expected %0d", what, latency(acquirer, id_probe), expected));
      end
      if (cores[acquirer].done(id_acquire)) begin
        fail($sformatf("%s: answered although core %0d got the line", what, current));
      end
      ids[acquirer] = id_acquire;
      foreach (waiters[k]) begin
        if (waiters[k] != current) begin
          waiting.push_back(waiters[k]);
        end
      end
      waiting.push_back(acquirer);
      while (waiting.size() > 0) begin
        int next;
        next = next_waiter(current, waiting);
        tick(10);
        void'(release_lock(current, line));
        await(next, ids[next], 40, what);
        foreach (waiting[k]) begin
          if (waiting[k] != next && cores[waiting[k]].done(ids[waiting[k]])) begin
            fail($sformatf("%s: core %0d granted before core %0d", what, waiting[k], next));
          end
        end
        foreach (waiting[k]) begin
          if (waiting[k] == next) begin
            waiting.delete(k);
            break;
          end
        end
        current = next;
      end
      tick(10);
      void'(release_lock(current, line));
      wait_idle(2000, 1'b0, what);
    endtask

    // A read or a write of the line one cycle behind a release that frees it is held by the same-set
    // stall in both revisions, because B0 lets only an acquire pass.
    task automatic lock_access_behind_release(int bank, bit write, int index);
      word_addr_t line;
      int id;
      int expected;
      longint start;
      string what;
      string kind;
      kind = write ? "write" : "read";
      what = $sformatf("%s one cycle behind a release of its line in bank %0d", kind, bank);
      line = make_addr(bank, 42, 9750 + index, 0);
      id = acquire(7, line);
      expect_kind(7, id, RSP_GRANT, 2000, what);
      wait_idle(2000, 1'b0, what);
      tick(12);
      start = cycle + 4;
      void'(release_lock(7, line, start));
      line[2:0] = 3'd6;
      if (write) begin
        id = cores[6].push(OP_WRITE, line, rng.word64(), 8'hff, -1, start + 1);
      end else begin
        id = cores[6].push(OP_READ, line, '0, 8'h00, -1, start + 1);
      end
      await(6, id, 100, what);
      expected = (write ? WRITE_HIT_CYCLES : READ_HIT_CYCLES) + 1;
      if (cores[6].done(id) && latency(6, id) != expected) begin
        fail($sformatf("%s: answered after %0d cycles, expected %0d", what, latency(6, id), expected));
      end
      wait_idle(2000, 1'b0, what);
    endtask

    // An acquire of another line of the set, one cycle behind a release that frees its line. The
    // forward serves only the released line, so the acquire waits as in A0 in both revisions, and it
    // parks where another core holds its line.
    task automatic lock_acquire_behind_set_release(int bank, bit held, int index);
      word_addr_t line;
      word_addr_t other;
      word_addr_t probe;
      int id;
      int id_probe;
      int id_holder;
      longint start;
      string what;
      what = $sformatf("acquire of a %s line one cycle behind a release in its set in bank %0d", held ? "held" : "free", bank);
      line = make_addr(bank, 45, 9800 + index, 0);
      other = make_addr(bank, 45, 9900 + index, 0);
      probe = other;
      probe[2:0] = 3'd7;
      warm_line(6, other);
      id = acquire(7, line);
      expect_kind(7, id, RSP_GRANT, 2000, what);
      if (held) begin
        id_holder = acquire(4, other);
        expect_kind(4, id_holder, RSP_GRANT, 2000, what);
      end
      wait_idle(2000, 1'b0, what);
      tick(12);
      start = cycle + 4;
      void'(release_lock(7, line, start));
      id = cores[6].push(OP_ACQUIRE, other, '0, 8'h00, -1, start + 1);
      id_probe = cores[6].push(OP_READ, probe, '0, 8'h00, -1, start + 1);
      if (held) begin
        await(6, id_probe, 100, what);
        tick(30);
        if (cores[6].done(id)) begin
          fail($sformatf("%s: answered while core 4 holds the line", what));
        end
        void'(release_lock(4, other));
      end
      expect_kind(6, id, RSP_GRANT, 100, what);
      if (!held && cores[6].done(id) && latency(6, id) != reference.acquire_after_release_cycles(1'b0)) begin
        fail($sformatf("%s: granted after %0d cycles, expected %0d", what, latency(6, id), reference.acquire_after_release_cycles(1'b0)));
      end
      tick(6);
      void'(release_lock(6, other));
      wait_idle(2000, 1'b0, what);
    endtask

    // An acquire one cycle behind a release of its line, while the tag write of a free-line acquire of
    // another set, launched one or two cycles before the release, still waits in the tag write
    // buffer. The forward needs an empty buffer, so the acquire waits as in A0 in both revisions.
    task automatic lock_acquire_behind_buffered_release(int bank, int lead, int index);
      word_addr_t line;
      word_addr_t free_line;
      int id;
      int id_free;
      int id_late;
      longint start;
      string what;
      what = $sformatf("acquire behind a release %0d cycles after a free-line acquire in bank %0d", lead, bank);
      line = make_addr(bank, 46, 9950 + index, 0);
      free_line = make_addr(bank, 47, 9950 + index, 0);
      warm_line(2, free_line);
      id = acquire(3, line);
      expect_kind(3, id, RSP_GRANT, 2000, what);
      wait_idle(2000, 1'b0, what);
      tick(12);
      start = cycle + 4;
      id_free = cores[2].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start - lead);
      void'(release_lock(3, line, start));
      id = cores[5].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 1);
      expect_kind(2, id_free, RSP_GRANT, 100, what);
      expect_kind(5, id, RSP_GRANT, 100, what);
      if (cores[5].done(id) && latency(5, id) != reference.acquire_after_release_cycles(1'b0)) begin
        fail($sformatf("%s: granted after %0d cycles, expected %0d", what, latency(5, id), reference.acquire_after_release_cycles(1'b0)));
      end

      // both locks hold
      id_late = acquire(8, line);
      id = acquire(9, free_line);
      tick(40);
      if (cores[8].done(id_late) || cores[9].done(id)) begin
        fail($sformatf("%s: a later acquire was answered while both lines are held", what));
      end
      void'(release_lock(5, line));
      void'(release_lock(2, free_line));
      expect_kind(8, id_late, RSP_GRANT, 60, what);
      expect_kind(9, id, RSP_GRANT, 60, what);
      tick(6);
      void'(release_lock(8, line));
      void'(release_lock(9, free_line));
      wait_idle(2000, 1'b0, what);
    endtask

    // An acquire from another core one cycle behind a free-line acquire of the same line. B0 lifts
    // the same-set stall only behind a release, so the second acquire waits two cycles in stage X
    // and parks in both revisions, and the read behind it waits one more cycle.
    task automatic lock_acquire_behind_acquire(int bank, int index);
      word_addr_t line;
      word_addr_t probe;
      int id_first;
      int id_second;
      int id_probe;
      longint start;
      string what;
      what = $sformatf("acquire one cycle behind a free-line acquire of its line in bank %0d", bank);
      line = make_addr(bank, 48 + index, 10100 + index, 0);
      probe = line;
      probe[2:0] = 3'd7;
      warm_line(9, line);
      wait_idle(2000, 1'b0, what);
      tick(12);
      start = cycle + 4;
      id_first = cores[8].push(OP_ACQUIRE, line, '0, 8'h00, -1, start);
      id_second = cores[9].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 1);
      id_probe = cores[9].push(OP_READ, probe, '0, 8'h00, -1, start + 1);
      expect_kind(8, id_first, RSP_GRANT, 100, what);
      await(9, id_probe, 100, what);
      if (!cores[8].launched(id_first) || cores[8].launch_cycle[id_first] != start ||
          !cores[9].launched(id_second) || cores[9].launch_cycle[id_second] != start + 1) begin
        fail($sformatf("%s: the acquires were not launched in cycles %0d and %0d", what, start, start + 1));
      end
      if (cores[9].done(id_probe) && latency(9, id_probe) != READ_HIT_CYCLES + 3) begin
        fail($sformatf("%s: the read behind it answered after %0d cycles, expected %0d", what, latency(9, id_probe),
                       READ_HIT_CYCLES + 3));
      end
      if (cores[9].done(id_second)) begin
        fail($sformatf("%s: answered while core 8 holds the line", what));
      end
      void'(release_lock(8, line));
      expect_kind(9, id_second, RSP_GRANT, 60, what);
      tick(6);
      void'(release_lock(9, line));
      wait_idle(2000, 1'b0, what);
    endtask

    // An acquire that waits at the bank's input while the input register and the skid register are
    // freed in one cycle, the first after a held-only trial that parks and the second by a release
    // of the acquire's line. The input register is then empty while the release is in stage M, and
    // the acquire must be performed once, after it has entered the register.
    task automatic lock_acquire_into_freed_input(int bank, int index);
      word_addr_t written;
      word_addr_t held;
      word_addr_t line;
      int id;
      int id_waiter;
      int id_acquire;
      int releases[2];
      longint start;
      string what;
      what = $sformatf("acquire into the freed input register behind a release of its line in bank %0d", bank);
      written = make_addr(bank, 52, 10200 + index, 0);
      held = make_addr(bank, 53, 10200 + index, 0);
      line = make_addr(bank, 54, 10200 + index, 0);
      id = acquire(1, written);
      expect_kind(1, id, RSP_GRANT, 2000, what);
      id = acquire(2, held);
      expect_kind(2, id, RSP_GRANT, 2000, what);
      id = acquire(4, line);
      expect_kind(4, id, RSP_GRANT, 2000, what);
      wait_idle(2000, 1'b0, what);
      tick(12);
      start = cycle + 4;

      // the release of another set makes the waiter's acquire leave on a held-only trial
      releases[0] = release_lock(1, written, start);
      id_waiter = cores[3].push(OP_ACQUIRE, held, '0, 8'h00, -1, start + 1);
      releases[1] = release_lock(4, line, start + 3);
      id_acquire = cores[5].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 4);
      tick(10);
      if (cores[1].launch_cycle[releases[0]] != start || cores[3].launch_cycle[id_waiter] != start + 1 ||
          cores[4].launch_cycle[releases[1]] != start + 3 || cores[5].launch_cycle[id_acquire] != start + 4) begin
        fail($sformatf("%s: the requests left their planned cycles from cycle %0d", what, start));
      end
      expect_kind(5, id_acquire, RSP_GRANT, 100, what);
      tick(20);
      if (cores[3].done(id_waiter)) begin
        fail($sformatf("%s: the waiter's acquire was answered while core 2 holds its line", what));
      end
      void'(release_lock(2, held));
      expect_kind(3, id_waiter, RSP_GRANT, 60, what);
      tick(6);
      void'(release_lock(3, held));
      void'(release_lock(5, line));
      wait_idle(2000, 1'b0, what);
    endtask

    // A free-line acquire one cycle behind a release of its line, then five reads of another set
    // from a core whose responses are stopped, one a cycle, and an acquire of the line by a third
    // core. In B0 the reads keep the tag macros busy from the cycle in which the acquire is in stage
    // M, so the acquire's tag write meets the release's in the tag write buffer, and the last read
    // takes the last output-queue credit. The third acquire then leaves on a held-only trial, which
    // must find the line held and park, so that the owner's release hands the line over while the
    // stopped core holds every credit.
    task automatic lock_trial_behind_forward(int bank, int index);
      word_addr_t line;
      word_addr_t other;
      int id;
      int id_acquire;
      int id_third;
      int reads[5];
      longint start;
      string what;
      what = $sformatf("held-only trial behind a forwarded acquire in bank %0d", bank);
      line = make_addr(bank, 55, 10300 + index, 0);
      other = make_addr(bank, 56, 10300 + index, 0);
      id = acquire(10, line);
      expect_kind(10, id, RSP_GRANT, 2000, what);
      warm_line(12, other);
      wait_idle(2000, 1'b0, what);
      cores[12].stop_force = 1;
      tick(12);
      start = cycle + 4;

      void'(release_lock(10, line, start));
      id_acquire = cores[11].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 1);
      for (int k = 0; k < 5; k++) begin
        other[2:0] = 3'(k);
        reads[k] = cores[12].push(OP_READ, other, '0, 8'h00, -1, start + 2 + k);
      end
      id_third = cores[13].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + 7);
      expect_kind(11, id_acquire, RSP_GRANT, 100, what);
      void'(release_lock(11, line));
      expect_kind(13, id_third, RSP_GRANT, 60, what);
      if (cores[11].launch_cycle[id_acquire] != start + 1 || cores[13].launch_cycle[id_third] != start + 7) begin
        fail($sformatf("%s: the acquires left their planned cycles from cycle %0d", what, start));
      end
      for (int k = 0; k < 5; k++) begin
        if (cores[12].launch_cycle[reads[k]] != start + 2 + k) begin
          fail($sformatf("%s: read %0d of core 12 left its planned cycle %0d", what, k, start + 2 + k));
        end
        if (cores[12].done(reads[k])) begin
          fail($sformatf("%s: core 12 got a response while it was stopped", what));
        end
      end
      cores[12].stop_force = 0;
      for (int k = 0; k < 5; k++) begin
        await(12, reads[k], 100, what);
      end
      tick(6);
      void'(release_lock(13, line));
      wait_idle(2000, 1'b0, what);
    endtask

    task automatic arbiter_start();
      longint start;
      for (int b = 0; b < NUM_BANKS; b++) begin
        start = cycle + 4;
        for (int c = 0; c < NUM_CORES; c++) begin
          for (int k = 0; k < 3; k++) begin
            void'(cores[c].push(OP_READ, make_addr(b, 62, 3800, (c + k) % 8), '0, '0, -1, start));
          end
        end
        wait_idle(4000, 1'b0, "arbiter start");
      end
    endtask

    task automatic test_locks();
      int waiters[$];
      int index;
      int writeback_banks[2] = '{4, 1};
      int offsets[3] = '{3, 7, 11};
      int places[5] = '{0, 1, 5, 9, 13};
      configure_quiet();
      arbiter_start();
      lock_basics();
      index = 0;
      for (int resident = 1; resident >= 0; resident--) begin
        for (int spacing = 0; spacing < 4; spacing++) begin
          lock_race(spacing, resident[0], index);
          index++;
        end
      end
      lock_same_set_miss();

      waiters.delete();
      for (int c = 1; c < NUM_CORES; c++) begin
        waiters.push_back(c);
      end
      lock_chain(0, waiters, 2);
      waiters.delete();
      for (int c = 0; c < NUM_CORES; c++) begin
        if (c != 7) waiters.push_back(c);
      end
      lock_chain(7, waiters, 5);
      waiters.delete();
      waiters.push_back(2);
      waiters.push_back(5);
      waiters.push_back(12);
      lock_chain(10, waiters, 7);
      lock_park_twice();
      lock_full_buffer();
      lock_stopped_core();
      lock_full_set();
      lock_release_after_ack();
      index = 0;
      for (int cause = 0; cause < 16; cause++) begin
        for (int offset = 0; offset < ((cause == 13) ? 8 : (cause == 14) ? 2 : 3); offset++) begin
          lock_release_cause(cause, offset, index);
          index++;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        lock_entries_single(b);
        lock_entries_double(b);
        for (int layout = 0; layout < 3; layout++) begin
          lock_release_burst(b, layout);
        end
        lock_release_past_miss(b);
        lock_wide_entry(b);
        lock_release_pair_behind_free(b, b % 3, b);
        for (int gap = 2; gap <= 4; gap++) begin
          lock_release_behind_waiting_acquire(b, 0, gap, 3 * b + gap - 2);
        end
      end
      index = 3 * NUM_BANKS;
      for (int layout = 1; layout < 6; layout++) begin
        for (int gap = 2; gap <= 4; gap++) begin
          lock_release_behind_waiting_acquire((layout + gap) % NUM_BANKS, layout, gap, index);
          index++;
        end
      end
      lock_entries_mixed(6);
      waiters.delete();
      waiters.push_back(2);
      waiters.push_back(3);
      lock_stopped_grants(1, 7, waiters);
      waiters.delete();
      waiters.push_back(1);
      waiters.push_back(2);
      lock_stopped_grants(4, 3, waiters);
      waiters.delete();
      waiters.push_back(0);
      waiters.push_back(2);
      lock_stopped_grants(0, 1, waiters);
      lock_release_sets(5, 6, 1'b0, 0);
      lock_release_sets(5, 15, 1'b0, 1);
      lock_release_sets(5, 12, 1'b1, 2);
      lock_release_chain(5, 1'b1, 0);
      lock_release_chain(5, 1'b0, 1);
      index = 0;
      for (int lead = 1; lead <= 3; lead++) begin
        for (int gap = 0; gap < 2; gap++) begin
          lock_release_after_tag_write(lead, gap, index);
          index++;
        end
      end
      index = 0;
      for (int waiting = 1; waiting <= 2; waiting++) begin
        for (int offset = 0; offset < 4; offset++) begin
          lock_release_behind_waiting_miss(waiting, offset, index);
          index++;
        end
      end
      for (int k = 0; k < 2; k++) begin
        lock_release_behind_port_read(k);
      end
      index = 0;
      foreach (writeback_banks[j]) begin
        for (int lead = 2; lead <= 5; lead++) begin
          lock_writeback_behind_skid_grant(writeback_banks[j], lead, index);
          index++;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        lock_grant_behind_read(b, b);
        lock_acquire_behind_handoff(b, b);
      end
      index = 0;
      for (int gap = 1; gap <= 3; gap++) begin
        for (int k = 0; k < 2; k++) begin
          lock_free_behind_trial_park((2 * gap + 3 * k) % NUM_BANKS, gap, index);
          index++;
        end
      end
      index = 0;
      for (int offset = 0; offset < 3; offset++) begin
        for (int gap = 1; gap <= 2; gap++) begin
          lock_acquire_after_own_release(0, offset, gap, index);
          index++;
        end
      end
      index = 0;
      for (int read_gap = 1; read_gap <= 2; read_gap++) begin
        for (int acquire_gap = 3; acquire_gap <= 6; acquire_gap++) begin
          lock_skid_acquire_beside_writeback(4, read_gap, acquire_gap, index);
          index++;
        end
      end

      // B0 forwarding: acquires one cycle behind a release of their line, by the releaser and by
      // another core without waiters in every bank, four beside a read of another set, and with one
      // to three waiters after every owner, the acquirer taking each place in round-robin order
      // among them; then what B0 still holds, and the cases at the edges of the forward
      index = 0;
      waiters.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        lock_acquire_behind_release(b, 2 * b, waiters, 2 * b, 1, index++);
        lock_acquire_behind_release(b, 2 * b, waiters, (2 * b + 9) % NUM_CORES, 1, index++);
      end
      lock_acquire_behind_release(3, 4, waiters, 11, 0, index++);
      lock_acquire_behind_release(6, 15, waiters, 0, 0, index++);
      for (int b = 0; b < 4; b++) begin
        lock_acquire_behind_release(2 * b + 1, 3 * b, waiters, 3 * b + 1, 1, index++, 1'b1);
      end
      for (int owner = 0; owner < NUM_CORES; owner++) begin
        int count;
        count = 1 + owner % 3;
        waiters.delete();
        for (int k = 0; k < count; k++) begin
          waiters.push_back((owner + offsets[k]) % NUM_CORES);
        end
        lock_acquire_behind_release(owner % NUM_BANKS, owner, waiters, (owner + places[owner % 5]) % NUM_CORES, 1, index++);
      end
      waiters.delete();
      waiters.push_back(6);
      lock_acquire_behind_release(5, 2, waiters, 12, 0, index++);
      for (int b = 0; b < 2; b++) begin
        lock_access_behind_release(3 + 4 * b, 1'b0, 2 * b);
        lock_access_behind_release(4 * b, 1'b1, 2 * b + 1);
        lock_acquire_behind_set_release(1 + 4 * b, 1'b0, 2 * b);
        lock_acquire_behind_set_release(2 + 4 * b, 1'b1, 2 * b + 1);
      end
      for (int lead = 1; lead <= 2; lead++) begin
        lock_acquire_behind_buffered_release(lead + 3, lead, lead);
      end
      lock_acquire_behind_acquire(2, 0);
      lock_acquire_into_freed_input(3, 0);
      lock_trial_behind_forward(5, 0);
      $display("FIGURE acquire_after_release_cycles %0d", acquire_after_release_cycles);
      check_registers("locks");
      test_stale_tags();
      all_release_bound_cases();
    endtask

    // data

    task automatic data_latency();
      word_addr_t a;
      int id;
      a = make_addr(0, 60, 700, 1);
      warm_line(0, a);
      tick(20);
      id = cores[0].push(OP_READ, a);
      await(0, id, 100, "read hit");
      $display("FIGURE read_hit_cycles %0d", latency(0, id));
      if (latency(0, id) > READ_HIT_CYCLES) begin
        fail($sformatf("read hit of an idle bank took %0d cycles", latency(0, id)));
      end else if (latency(0, id) != READ_HIT_CYCLES) begin
        fail($sformatf("read hit of an idle bank answered after %0d cycles, not the pipeline's %0d that the throughput meter assumes",
                       latency(0, id), READ_HIT_CYCLES));
      end
      tick(20);
      id = cores[0].push(OP_WRITE, a, 64'h0123_4567_89ab_cdef, 8'h3c);
      await(0, id, 100, "write hit");
      $display("FIGURE write_hit_cycles %0d", latency(0, id));
      if (latency(0, id) > WRITE_HIT_CYCLES) begin
        fail($sformatf("write hit of an idle bank took %0d cycles", latency(0, id)));
      end else if (latency(0, id) != WRITE_HIT_CYCLES) begin
        fail($sformatf("write hit of an idle bank acknowledged after %0d cycles, not the pipeline's %0d that the throughput meter assumes",
                       latency(0, id), WRITE_HIT_CYCLES));
      end
      tick(20);
      id = cores[0].push(OP_ACQUIRE, a);
      expect_kind(0, id, RSP_GRANT, 100, "acquire hit");
      $display("FIGURE acquire_hit_cycles %0d", latency(0, id));
      if (latency(0, id) > ACQUIRE_HIT_CYCLES) begin
        fail($sformatf("acquire of a free resident line took %0d cycles", latency(0, id)));
      end
      tick(20);
      id = cores[0].push(OP_ACQUIRE, a);
      expect_kind(0, id, RSP_REFUSED, 100, "refusal");
      $display("FIGURE refusal_cycles %0d", latency(0, id));
      if (latency(0, id) > REFUSAL_CYCLES) begin
        fail($sformatf("refusal took %0d cycles", latency(0, id)));
      end
      void'(release_lock(0, a));
      id = cores[0].push(OP_WRITE, a, 64'hffff_ffff_ffff_ffff, 8'h00);
      void'(cores[0].push(OP_READ, a));
      wait_idle(2000, 1'b0, "latency");
      begin
        word_addr_t stream[$];
        stream.push_back(a);
        read_stream(stream, "read stream");
      end
    endtask

    // R9: stores to the two words of one 128-bit entry, back to back, from one core and from two
    task automatic data_store_pairs();
      for (int round = 0; round < 24; round++) begin
        word_addr_t even;
        word_addr_t odd;
        int a;
        int b;
        longint start;
        even = make_addr(round % 8, 10 + round / 8, 710, 2 * (round % 4));
        odd = even;
        odd[0] = 1'b1;
        warm_line(0, even);
        a = round % NUM_CORES;
        b = (round % 3 == 0) ? a : (a + 1 + round) % NUM_CORES;
        start = cycle + 4;
        void'(cores[a].push(OP_WRITE, even, rng.word64(), (round % 2) ? 8'hff : rng.next(), -1, start));
        void'(cores[b].push(OP_WRITE, odd, rng.word64(), (round % 5) ? 8'hff : rng.next(), -1, start + (round % 2)));
        void'(cores[a].push(OP_READ, even));
        void'(cores[b].push(OP_READ, odd));
        void'(cores[a].push(OP_WRITE, even, rng.word64(), 8'hf0));
        void'(cores[a].push(OP_READ, even));
        void'(cores[a].push(OP_READ, odd));
        wait_idle(2000, 1'b0, "R9");
        void'(cores[b].push(OP_READ, even));
        void'(cores[b].push(OP_READ, odd));
        wait_idle(2000, 1'b0, "R9");
      end
      // store then load of one word, and a store burst through the write buffer
      for (int round = 0; round < 8; round++) begin
        word_addr_t a;
        a = make_addr(round, 13, 711, round);
        warm_line(round, a);
        for (int k = 0; k < 6; k++) begin
          void'(cores[round].push(OP_WRITE, a, rng.word64(), rng.next()));
          void'(cores[round].push(OP_READ, a));
        end
        for (int k = 0; k < 8; k++) begin
          void'(cores[round + 8].push(OP_WRITE, {a[32:12], 6'd14, a[5:3], 3'(k)}, rng.word64(), 8'hff));
        end
        for (int k = 0; k < 8; k++) begin
          void'(cores[round + 8].push(OP_READ, {a[32:12], 6'd14, a[5:3], 3'(k)}));
        end
      end
      wait_idle(4000, 1'b0, "R9 bursts");
    endtask

    // R11: a store and an acquire to the victim while its eviction and the new fill are in flight
    task automatic data_victim(int offset, int index);
      word_addr_t lines[4];
      word_addr_t fresh;
      word_addr_t victim;
      int first_eviction;
      int n;
      int id_lock;
      int id_other;
      int bank;
      int set;
      bank = 4;
      set = 40 + index;
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(bank, set, 800 + w, 0);
        for (int k = 0; k < 8; k++) begin
          word_addr_t a;
          a = lines[w];
          a[2:0] = k;
          void'(cores[4].push(OP_WRITE, a, rng.word64(), 8'hff));
        end
      end
      wait_idle(4000, 1'b0, "R11 setup");
      mu.delay_min = 50;
      mu.delay_max = 50;
      first_eviction = mu.evictions.size();
      fresh = make_addr(bank, set, 810, 3);
      void'(cores[4].push(OP_READ, fresh));
      n = 0;
      while (mu.evictions.size() == first_eviction && !mu.evict_open && n < 400) begin
        tick();
        n++;
      end
      if (mu.evict_open) begin
        victim = {mu.evict_line, 3'd1};
      end else if (mu.evictions.size() > first_eviction) begin
        victim = {mu.evictions[first_eviction].line, 3'd1};
      end else begin
        fail("R11: the miss into a set of four dirty lines evicted nothing");
        wait_idle(4000, 1'b0, "R11");
        return;
      end
      tick(offset);
      void'(cores[9].push(OP_WRITE, victim, rng.word64(), 8'hff));
      id_lock = acquire(10, {victim[32:3], 3'd0});
      expect_kind(10, id_lock, RSP_GRANT, 1000, "R11 acquire of the victim");
      wait_idle(4000, 1'b0, "R11 fill");
      mu.delay_min = 2;
      mu.delay_max = 6;
      void'(cores[9].push(OP_READ, victim));
      id_other = acquire(11, {victim[32:3], 3'd0});
      wait_idle(4000, 1'b1, "R11 check");
      if (cores[11].done(id_other)) begin
        fail($sformatf("R11 offset %0d: the lock of the victim line was lost", offset));
      end
      tick(10);
      void'(release_lock(10, {victim[32:3], 3'd0}));
      expect_kind(11, id_other, RSP_GRANT, 100, "R11 hand-off");
      tick(10);
      void'(release_lock(11, {victim[32:3], 3'd0}));
      // refetch the other lines of the set
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 8; k += 3) begin
          word_addr_t a;
          a = lines[w];
          a[2:0] = k;
          void'(cores[12].push(OP_READ, a));
        end
      end
      wait_idle(4000, 1'b0, "R11 refetch");
    endtask

    // sets overflow: two cores write their own words of ten lines each in one set, and others read them back
    task automatic data_overflow();
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < NUM_CORES; i++) begin
          for (int t = 0; t < 10; t++) begin
            word_addr_t a;
            a = make_addr((i + round) % NUM_BANKS, 50 + i % 8, 900 + t * 2 + i / 8, i % 8);
            void'(cores[i].push(OP_WRITE, a, rng.word64(), rng.chance(50) ? 8'hff : rng.next()));
          end
        end
        for (int i = 0; i < NUM_CORES; i++) begin
          for (int t = 0; t < 10; t++) begin
            word_addr_t a;
            int j;
            j = NUM_CORES - 1 - i;
            a = make_addr((j + round) % NUM_BANKS, 50 + j % 8, 900 + t * 2 + j / 8, j % 8);
            void'(cores[i].push(OP_READ, a));
          end
        end
        wait_idle(20000, 1'b0, "overflow");
      end
    endtask

    // more requests behind a slow fill than a line buffer queues
    task automatic data_queue_depth();
      longint start;
      mu.delay_min = 30;
      mu.delay_max = 30;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          start = cycle + 4;
          // a lone miss just before takes the first line buffer
          if (buffer == 1) begin
            void'(cores[0].push(OP_READ, make_addr(b, 45, 3700 + b, 0), '0, '0, -1, start - 2));
          end
          for (int c = 0; c < NUM_CORES; c++) begin
            word_addr_t a;
            a = make_addr(b, 46 + buffer, 3700 + b, c % 8);
            if (c < 8) begin
              void'(cores[c].push(OP_WRITE, a, rng.word64(), 8'hff, -1, start));
            end
            void'(cores[c].push(OP_READ, a, '0, '0, -1, start));
          end
          wait_idle(4000, 1'b0, "queue depth");
        end
      end
      mu.delay_min = 2;
      mu.delay_max = 6;
    endtask

    // replacement: a miss just behind the release of the least recently used line must evict
    // that line. Lines written into an empty set take its ways in order, so the pseudo-LRU
    // choice after touches in the same order is the first line.
    task automatic data_release_victim(int offset, int index);
      word_addr_t lines[4];
      word_addr_t fresh;
      int id;
      int first_eviction;
      longint start;
      int bank;
      int set;
      bank = 5;
      set = 20 + index;
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(bank, set, 950 + w, w);
        id = cores[4].push(OP_WRITE, lines[w], rng.word64(), 8'hff);
        await(4, id, 2000, "release victim setup");
      end
      id = acquire(6, lines[0]);
      expect_kind(6, id, RSP_GRANT, 200, "release victim lock");
      wait_idle(2000, 1'b0, "release victim lock");
      for (int w = 1; w < 4; w++) begin
        warm_line(4, lines[w]);
      end
      tick(10);
      first_eviction = mu.evictions.size();
      start = cycle + 4;
      void'(release_lock(6, lines[0], start));
      fresh = make_addr(bank, set, 960, 1);
      void'(cores[7].push(OP_READ, fresh, '0, '0, -1, start + offset));
      wait_idle(2000, 1'b0, "release victim miss");
      if (mu.evictions.size() == first_eviction) begin
        fail($sformatf("release victim offset %0d: the miss into a set of four dirty lines evicted nothing", offset));
      end else if (mu.evictions[first_eviction].line != line_of(lines[0])) begin
        fail($sformatf("release victim offset %0d: the miss evicted %h, not the released line %h", offset,
                       mu.evictions[first_eviction].line, line_of(lines[0])));
      end
      for (int w = 0; w < 4; w++) begin
        void'(cores[8].push(OP_READ, lines[w]));
      end
      wait_idle(2000, 1'b0, "release victim refetch");
    endtask

    // a store to the only way of its set that is not locked, then a read miss in the set that must
    // evict that way. A store that hit must be in the eviction, and it must not reach the new line.
    task automatic data_store_evicted(int spacing, int word, int index);
      word_addr_t lines[5];
      word_addr_t target;
      int id;
      int id_store;
      int id_miss;
      int first_eviction;
      int found;
      longint start;
      for (int w = 0; w < 5; w++) begin
        lines[w] = make_addr(7, 20 + index, 5000 + 8 * index + w, 0);
      end
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 8; k++) begin
          void'(cores[4].push(OP_WRITE, {lines[w][32:3], 3'(k)}, rng.word64(), 8'hff));
        end
      end
      wait_idle(4000, 1'b0, "store evicted setup");
      for (int w = 0; w < 3; w++) begin
        id = acquire(1, lines[w]);
        expect_kind(1, id, RSP_GRANT, 200, "store evicted lock");
      end
      wait_idle(2000, 1'b0, "store evicted locks");
      mu.delay_min = 20;
      mu.delay_max = 20;
      target = {lines[3][32:3], 3'(word)};
      first_eviction = mu.evictions.size();
      tick(10);
      start = cycle + 4;
      id_store = cores[2].push(OP_WRITE, target, rng.word64(), (index % 2) ? 8'hff : 8'h5a, -1, start);
      id_miss = cores[3].push(OP_READ, {lines[4][32:3], 3'(word ^ 1)}, '0, '0, -1, start + spacing);
      await(2, id_store, 400, "store evicted store");
      await(3, id_miss, 400, "store evicted miss");
      wait_idle(2000, 1'b0, "store evicted miss");
      found = -1;
      for (int e = first_eviction; e < mu.evictions.size(); e++) begin
        if (mu.evictions[e].line == line_of(target)) begin
          found = e;
        end
      end
      if (cores[2].done(id_store) && latency(2, id_store) <= WRITE_HIT_CYCLES + 4) begin
        if (found < 0) begin
          fail($sformatf("store evicted spacing %0d word %0d: the miss did not evict the only unlocked line %h", spacing, word, line_of(target)));
        end else if (mu.word_value(target) !== reference.history(target).latest()) begin
          fail($sformatf("store evicted spacing %0d word %0d: eviction of %h carries %h, the acknowledged store left %h", spacing, word,
                         line_of(target), mu.word_value(target), reference.history(target).latest()));
        end
      end else begin
        info($sformatf("store evicted spacing %0d word %0d: the store missed, %0d cycles", spacing, word, latency(2, id_store)));
      end
      mu.delay_min = 2;
      mu.delay_max = 6;

      // the new line first, then the evicted line, which evicts the new one again
      for (int k = 0; k < 8; k++) begin
        void'(cores[5].push(OP_READ, {lines[4][32:3], 3'(k)}));
      end
      wait_idle(2000, 1'b0, "store evicted new line");
      for (int k = 0; k < 8; k++) begin
        void'(cores[5].push(OP_READ, {lines[3][32:3], 3'(k)}));
      end
      wait_idle(2000, 1'b0, "store evicted refetch");
      for (int w = 0; w < 3; w++) begin
        void'(release_lock(1, lines[w]));
      end
      for (int k = 0; k < 8; k++) begin
        void'(cores[6].push(OP_READ, {lines[4][32:3], 3'(k)}));
      end
      wait_idle(2000, 1'b0, "store evicted");
    endtask

    // A write with no byte enabled changes nothing, so the line stays clean. Four clean lines of a
    // set get such writes and are then replaced by four others, and none of them may be evicted.
    task automatic data_zero_enable(int bank);
      word_addr_t lines[4];
      int first_eviction;
      int set;
      set = 20 + bank;
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(bank, set, 6400 + w, w);
        void'(cores[w].push(OP_READ, lines[w]));
      end
      wait_idle(4000, 1'b0, "zero enable fill");
      first_eviction = mu.evictions.size();
      for (int w = 0; w < 4; w++) begin
        void'(cores[w].push(OP_WRITE, lines[w], rng.word64(), 8'h00));
        void'(cores[w].push(OP_READ, lines[w]));
      end
      wait_idle(4000, 1'b0, "zero enable writes");
      for (int w = 0; w < 4; w++) begin
        void'(cores[8 + w].push(OP_READ, make_addr(bank, set, 6410 + w, 0)));
      end
      wait_idle(4000, 1'b0, "zero enable replace");
      for (int e = first_eviction; e < mu.evictions.size(); e++) begin
        for (int w = 0; w < 4; w++) begin
          if (mu.evictions[e].line == line_of(lines[w])) begin
            fail($sformatf("zero enable: bank %0d evicted line %h, whose only write enabled no byte", bank, mu.evictions[e].line));
          end
        end
      end
    endtask

    // A hit checked against its bound. Requests of a case launched one a cycle, with no read just
    // ahead of a write, never wait in the bank. Where two share a launch cycle, each other request
    // launched within two cycles of the hit adds two cycles, one for the bank's arbiter and one for
    // the output queue, which passes one response a cycle.
    task automatic check_hit(int core, int id, int bound, int peer_cores[$], int peer_ids[$], string what);
      longint launched[$];
      int peers;
      if (!cores[core].done(id)) begin
        fail($sformatf("%s: core %0d has no response", what, core));
        return;
      end
      foreach (peer_cores[k]) begin
        if (cores[peer_cores[k]].launched(peer_ids[k])) begin
          launched.push_back(cores[peer_cores[k]].launch_cycle[peer_ids[k]]);
        end
      end
      peers = 0;
      if (launched.unique().size() < launched.size()) begin
        foreach (launched[k]) begin
          if (launched[k] >= cores[core].results[id].launched - 2 && launched[k] <= cores[core].results[id].launched + 2) begin
            peers++;
          end
        end
        peers--;
      end
      if (latency(core, id) > bound + 2 * peers) begin
        fail($sformatf("%s: core %0d answered after %0d cycles, bound %0d with %0d requests launched near it",
                       what, core, latency(core, id), bound + 2 * peers, peers));
      end
    endtask

    // every eviction since first must carry the latest acknowledged data of its line
    function automatic void check_evictions(int first, string what);
      for (int e = first; e < mu.evictions.size(); e++) begin
        for (int k = 0; k < 8; k++) begin
          word_addr_t a;
          a = {mu.evictions[e].line, 3'(k)};
          if (mu.word_value(a) !== reference.history(a).latest()) begin
            fail($sformatf("%s: eviction of line %h carries %h in word %0d, the acknowledged writes left %h", what,
                           mu.evictions[e].line, mu.word_value(a), k, reference.history(a).latest()));
          end
        end
      end
    endfunction

    // Reads from ten cores to one bank, one a cycle, each of which must be answered within the hit
    // latency, since five output-queue credits let a bank answer a read in every cycle. Reads next
    // to each other hit the same line or lines of different sets.
    task automatic read_stream(word_addr_t lines[$], string what);
      int ids[10];
      longint start;
      tick(10);
      start = cycle + 4;
      for (int k = 0; k < 10; k++) begin
        ids[k] = cores[k].push(OP_READ, {lines[k % lines.size()][32:3], 3'(k)}, '0, '0, -1, start + k);
      end
      for (int k = 0; k < 10; k++) begin
        await(k, ids[k], 200, what);
        if (cores[k].done(ids[k]) && latency(k, ids[k]) > READ_HIT_CYCLES) begin
          fail($sformatf("%s: read %0d of a stream of ten, one a cycle, answered after %0d cycles", what, k, latency(k, ids[k])));
        end
      end
      wait_idle(2000, 1'b0, what);
    endtask

    // Stores from three cores to three ways, launched one a cycle, which the data write buffer takes
    // while its first entries drain through the write port. The ways hold one entry of one set, or
    // the last lines written into sets of one, two and three lines. Each core then loads its word,
    // the first load lead cycles after the last store. In one set only the first store reaches an
    // idle bank, and the later stores and the loads are held to no bound. Their latencies are
    // recorded as figures of the run.
    task automatic data_store_ways(int lead, bit spread, int index);
      word_addr_t lines[$];
      int stores[3];
      int loads[3];
      int peer_cores[$];
      int peer_ids[$];
      int bank;
      int word;
      longint start;
      string what;
      bank = index % NUM_BANKS;
      word = (3 * index) % 8;
      what = $sformatf("store ways %0d in one set, loads %0d cycles behind", index, lead);
      if (spread) begin
        what = $sformatf("store ways %0d in three sets, loads %0d cycles behind", index, lead);
      end
      for (int k = 0; k < 4; k++) begin
        if (!spread) begin
          lines.push_back(make_addr(bank, 30, 7000 + 8 * index + k, word));
          void'(cores[8].push(OP_WRITE, lines[k], rng.word64(), 8'hff));
        end else if (k < 3) begin
          for (int j = 0; j <= k; j++) begin
            void'(cores[8].push(OP_WRITE, make_addr(bank, 31 + k, 7000 + 8 * index + j, word), rng.word64(), 8'hff));
          end
          lines.push_back(make_addr(bank, 31 + k, 7000 + 8 * index + k, word));
        end
      end
      wait_idle(4000, 1'b0, "store ways setup");
      tick(10);
      start = cycle + 4;
      for (int k = 0; k < 3; k++) begin
        stores[k] = cores[k].push(OP_WRITE, lines[k], rng.word64(), 8'(rng.next()) | (8'h01 << k), -1, start + k);
        peer_cores.push_back(k);
        peer_ids.push_back(stores[k]);
      end
      for (int k = 0; k < 3; k++) begin
        loads[k] = cores[k].push(OP_READ, lines[k], '0, '0, -1, start + 2 + lead + k);
        peer_cores.push_back(k);
        peer_ids.push_back(loads[k]);
      end
      for (int k = 0; k < 3; k++) begin
        await(k, stores[k], 200, what);
        await(k, loads[k], 200, what);
        if (spread || k == 0) begin
          check_hit(k, stores[k], WRITE_HIT_CYCLES, peer_cores, peer_ids, {what, ", store"});
        end else if (latency(k, stores[k]) > same_set_store_cycles) begin
          same_set_store_cycles = latency(k, stores[k]);
        end
        if (spread) begin
          check_hit(k, loads[k], READ_HIT_CYCLES, peer_cores, peer_ids, {what, ", load"});
        end else if (latency(k, loads[k]) > same_set_load_cycles) begin
          same_set_load_cycles = latency(k, loads[k]);
        end
      end
      info($sformatf("%s: stores answered after %0d, %0d and %0d cycles, loads after %0d, %0d and %0d", what,
                     latency(0, stores[0]), latency(1, stores[1]), latency(2, stores[2]),
                     latency(0, loads[0]), latency(1, loads[1]), latency(2, loads[2])));
      wait_idle(2000, 1'b0, what);

      // both halves of each entry from the macros
      foreach (lines[k]) begin
        void'(cores[9].push(OP_READ, lines[k]));
        void'(cores[9].push(OP_READ, {lines[k][32:1], ~lines[k][0]}));
      end
      wait_idle(2000, 1'b0, what);
    endtask

    // A load of the same entry distance cycles behind a store, from the storing core, or from
    // another core at distance 0, while a read of another entry of the line, and so of the store's
    // way, is launched other cycles behind the store. The buffered entry is not written in a cycle
    // in which a lookup reads its macro, and the load must see the merged data.
    task automatic data_load_behind_store(int distance, int other, bit half, int index);
      word_addr_t line;
      word_addr_t target;
      word_addr_t loaded;
      word_addr_t other_entry;
      int id_store;
      int id_load;
      int id_other;
      int loader;
      int peer_cores[$];
      int peer_ids[$];
      longint start;
      string what;
      what = $sformatf("load of the same word %0d cycles behind a store, other read %0d behind", distance, other);
      if (half) begin
        what = $sformatf("load of the other half %0d cycles behind a store, other read %0d behind", distance, other);
      end
      line = make_addr(index % NUM_BANKS, 1 + index / NUM_BANKS, 7200 + index, 0);
      target = {line[32:3], 3'((3 * index) % 8)};
      loaded = half ? {target[32:1], ~target[0]} : target;
      other_entry = {target[32:3], target[2:0] ^ 3'd4};
      warm_line(5, line);
      tick(10);
      start = cycle + 4;
      loader = (distance == 0) ? 1 : 0;
      id_store = cores[0].push(OP_WRITE, target, rng.word64(), 8'(rng.next()) | 8'h10, -1, start);
      id_load = cores[loader].push(OP_READ, loaded, '0, '0, -1, start + distance);
      id_other = cores[2].push(OP_READ, other_entry, '0, '0, -1, start + other);
      peer_cores = '{0, loader, 2};
      peer_ids = '{id_store, id_load, id_other};
      await(loader, id_load, 200, what);
      await(2, id_other, 200, what);
      await(0, id_store, 200, what);
      check_hit(0, id_store, WRITE_HIT_CYCLES, peer_cores, peer_ids, {what, ", store"});
      check_hit(loader, id_load, READ_HIT_CYCLES, peer_cores, peer_ids, {what, ", load"});
      check_hit(2, id_other, READ_HIT_CYCLES, peer_cores, peer_ids, {what, ", other read"});
      wait_idle(2000, 1'b0, what);
      void'(cores[9].push(OP_READ, target));
      void'(cores[9].push(OP_READ, {target[32:1], ~target[0]}));
      void'(cores[9].push(OP_READ, other_entry));
      wait_idle(2000, 1'b0, what);
    endtask

    // A store, then offset cycles later a read miss whose victim is the first of four dirty lines
    // written in order into another set, so that the eviction read-out follows the store through
    // the data macros. A second store is launched lead cycles into the window in which the fill is
    // written back. The eviction and the lines read back afterwards must carry the acknowledged data.
    task automatic data_miss_after_store(int offset, int lead, int index);
      word_addr_t stored;
      word_addr_t lines[4];
      word_addr_t fresh;
      int bank;
      int first_eviction;
      int fills;
      int id_store;
      int id_miss;
      int id_second;
      int n;
      int peer_cores[$];
      int peer_ids[$];
      longint start;
      string what;
      bank = index % NUM_BANKS;
      what = $sformatf("miss %0d cycles after a store, second store %0d into the fill", offset, lead);
      stored = make_addr(bank, 36 + index / NUM_BANKS, 7400 + index, (5 * index) % 8);
      void'(cores[8].push(OP_WRITE, stored, rng.word64(), 8'hff));
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(bank, 16 + index / NUM_BANKS, 7440 + 8 * index + w, w);
        void'(cores[8].push(OP_WRITE, lines[w], rng.word64(), 8'hff));
      end
      fresh = make_addr(bank, 16 + index / NUM_BANKS, 7440 + 8 * index + 4, 6);
      wait_idle(4000, 1'b0, "miss after store setup");
      mu.delay_min = 12;
      mu.delay_max = 12;
      first_eviction = mu.evictions.size();
      fills = mu.fill_requests[bank];
      tick(10);
      start = cycle + 4;
      id_store = cores[0].push(OP_WRITE, stored, rng.word64(), 8'(rng.next()) | 8'h02, -1, start);
      id_miss = cores[1].push(OP_READ, fresh, '0, '0, -1, start + offset);
      peer_cores = '{0, 1};
      peer_ids = '{id_store, id_miss};

      // the fill data follows its request by the miss unit's delay
      n = 0;
      while (mu.fill_requests[bank] == fills && n < 400) begin
        tick();
        n++;
      end
      if (mu.fill_requests[bank] == fills) begin
        fail($sformatf("%s: no fill request", what));
      end
      id_second = cores[0].push(OP_WRITE, {stored[32:3], stored[2:0] ^ 3'd2}, rng.word64(), 8'(rng.next()), -1,
                                cycle + mu.delay_min + lead);
      await(0, id_store, 200, what);
      check_hit(0, id_store, WRITE_HIT_CYCLES, peer_cores, peer_ids, {what, ", store"});
      expect_kind(1, id_miss, RSP_DATA, 400, what);
      expect_kind(0, id_second, RSP_ACK, 400, what);
      wait_idle(2000, 1'b0, what);
      mu.delay_min = 2;
      mu.delay_max = 6;
      if (mu.evictions.size() != first_eviction + 1) begin
        fail($sformatf("%s: %0d evictions for one miss into a set of four dirty lines", what, mu.evictions.size() - first_eviction));
      end else if (mu.evictions[first_eviction].line != line_of(lines[0])) begin
        fail($sformatf("%s: the miss evicted %h, not the first line %h of its set", what, mu.evictions[first_eviction].line,
                       line_of(lines[0])));
      end
      check_evictions(first_eviction, what);

      // the evicted line comes back from the backing memory
      void'(cores[0].push(OP_READ, stored));
      void'(cores[0].push(OP_READ, {stored[32:3], stored[2:0] ^ 3'd2}));
      for (int w = 0; w < 4; w++) begin
        void'(cores[9].push(OP_READ, lines[w]));
      end
      for (int k = 0; k < 8; k++) begin
        void'(cores[10].push(OP_READ, {fresh[32:3], 3'(k)}));
      end
      wait_idle(2000, 1'b0, what);
    endtask

    // Both line buffers of the bank wait for slow fills, and a read, write or acquire that misses
    // into a set of four dirty lines written in order waits for a line buffer. It leaves on trial,
    // returns and allocates once a line buffer is free. The returned trial must leave no trace: one
    // fill request for the line, the first line of the set as the victim, and every credit back.
    task automatic data_trial_return(int kind, int index);
      word_addr_t lines[4];
      word_addr_t fresh;
      word_addr_t resident[$];
      int bank;
      int first_eviction;
      int fills;
      int id;
      logic [1:0] expected;
      longint start;
      string what;
      bank = (2 + 3 * index) % NUM_BANKS;
      what = $sformatf("trial return, %s", op_name(2'(kind)));
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(bank, 61 + index, 7600 + 8 * index + w, w);
        void'(cores[8].push(OP_WRITE, lines[w], rng.word64(), 8'hff));
      end
      fresh = make_addr(bank, 61 + index, 7600 + 8 * index + 4, 6);
      wait_idle(4000, 1'b0, "trial return setup");
      mu.delay_min = 60;
      mu.delay_max = 60;
      first_eviction = mu.evictions.size();
      fills = mu.fill_requests[bank];
      tick(10);
      start = cycle + 4;
      for (int k = 0; k < 2; k++) begin
        void'(cores[4 + k].push(OP_READ, make_addr(bank, 6 + k, 7650 + 8 * index + k, 1), '0, '0, -1, start + k));
      end
      case (kind)
        OP_READ: begin
          id = cores[6].push(OP_READ, fresh, '0, '0, -1, start + 6);
          expected = RSP_DATA;
        end
        OP_WRITE: begin
          id = cores[6].push(OP_WRITE, fresh, rng.word64(), 8'(rng.next()), -1, start + 6);
          expected = RSP_ACK;
        end
        default: begin
          id = cores[6].push(OP_ACQUIRE, fresh, '0, 8'h00, -1, start + 6);
          expected = RSP_GRANT;
        end
      endcase
      expect_kind(6, id, expected, 600, what);
      if (cores[6].done(id)) begin
        info($sformatf("%s: answered after %0d cycles", what, latency(6, id)));
        if (latency(6, id) < 2 * mu.delay_min - 10) begin
          fail($sformatf("%s: answered after %0d cycles, too early to have waited for a line buffer", what, latency(6, id)));
        end
      end
      wait_idle(3000, 1'b0, what);
      mu.delay_min = 2;
      mu.delay_max = 6;
      if (mu.fill_requests[bank] - fills != 3) begin
        fail($sformatf("%s: %0d fill requests for three misses", what, mu.fill_requests[bank] - fills));
      end
      if (mu.evictions.size() != first_eviction + 1) begin
        fail($sformatf("%s: %0d evictions for one miss into a set of four dirty lines", what, mu.evictions.size() - first_eviction));
      end else if (mu.evictions[first_eviction].line != line_of(lines[0])) begin
        fail($sformatf("%s: the miss evicted %h, not the first line %h of its set", what, mu.evictions[first_eviction].line,
                       line_of(lines[0])));
      end
      check_evictions(first_eviction, what);
      if (kind == OP_ACQUIRE) begin
        void'(release_lock(6, fresh));
      end
      void'(cores[6].push(OP_READ, fresh));
      wait_idle(2000, 1'b0, what);
      resident.push_back(fresh);
      for (int k = 0; k < 2; k++) begin
        resident.push_back(make_addr(bank, 6 + k, 7650 + 8 * index + k, 0));
      end
      read_stream(resident, what);
      void'(cores[9].push(OP_READ, lines[0]));
      wait_idle(2000, 1'b0, what);
    endtask

    // C1: stores to the two halves (address bit 3) of one 128-bit entry, launched gap cycles apart.
    // The cycle after the second store carries a bubble (behind below zero) or a read of line behind
    // of a full set, and with a gap of two the cycle between the stores carries a bubble or a read of
    // that set too. The full set fills all four ways, so in three of the four runs with a read
    // behind, that read hits another way than the entry. Both halves are loaded right behind the
    // stores and again once the bank is quiet.
    task automatic data_entry_halves(int gap, bit middle, int behind, int index);
      word_addr_t line;
      word_addr_t first;
      word_addr_t second;
      word_addr_t full[4];
      int bank;
      int first_core;
      int second_core;
      int id_first;
      int id_second;
      int loads[2];
      int peer_cores[$];
      int peer_ids[$];
      longint start;
      string what;
      bank = index % NUM_BANKS;
      first_core = 0;
      second_core = (index % 2 == 0) ? 0 : 1;
      what = $sformatf("entry halves %0d, stores %0d cycles apart", index, gap);
      if (middle) begin
        what = {what, " with a read between"};
      end
      if (behind >= 0) begin
        what = $sformatf("%s, read of full-set line %0d behind", what, behind);
      end else begin
        what = {what, ", bubble behind"};
      end
      line = make_addr(bank, 48, 8000 + index, 0);
      first = {line[32:3], 3'(2 * (index % 4) + (index / 4) % 2)};
      second = {first[32:1], ~first[0]};
      for (int k = 0; k < 4; k++) begin
        full[k] = make_addr(bank, 49, 8100 + k, k);
        void'(cores[8].push(OP_READ, full[k]));
      end
      void'(cores[8].push(OP_READ, line));
      wait_idle(4000, 1'b0, "entry halves setup");
      tick(10);
      start = cycle + 4;
      id_first = cores[first_core].push(OP_WRITE, first, rng.word64(), 8'(rng.next()) | 8'h01, -1, start);
      if (middle) begin
        void'(cores[2].push(OP_READ, full[index % 4], '0, '0, -1, start + 1));
      end
      id_second = cores[second_core].push(OP_WRITE, second, rng.word64(), 8'(rng.next()) | 8'h80, -1, start + gap);
      if (behind >= 0) begin
        void'(cores[3].push(OP_READ, full[behind], '0, '0, -1, start + gap + 1));
      end
      loads[0] = cores[first_core].push(OP_READ, first, '0, '0, -1, start + gap + 2);
      loads[1] = cores[second_core].push(OP_READ, second, '0, '0, -1, start + gap + 3);
      peer_cores = '{first_core, second_core};
      peer_ids = '{id_first, id_second};
      expect_kind(first_core, id_first, RSP_ACK, 200, what);
      expect_kind(second_core, id_second, RSP_ACK, 200, what);
      expect_kind(first_core, loads[0], RSP_DATA, 200, what);
      expect_kind(second_core, loads[1], RSP_DATA, 200, what);
      check_hit(first_core, id_first, WRITE_HIT_CYCLES, peer_cores, peer_ids, {what, ", first store"});
      note($sformatf("%s: stores answered after %0d and %0d cycles, loads after %0d and %0d", what,
                     latency(first_core, id_first), latency(second_core, id_second),
                     latency(first_core, loads[0]), latency(second_core, loads[1])));
      wait_idle(2000, 1'b0, what);

      // both halves from the macros
      void'(cores[9].push(OP_READ, first));
      void'(cores[9].push(OP_READ, second));
      wait_idle(2000, 1'b0, what);
    endtask

    // C7: stores from lead other cores to distinct entries, one a cycle, fill the data write buffer.
    // Core 0 launches a write behind them and, gap cycles later, an acquire of a free resident line
    // of the same bank. The acquire may pass only a request that left on trial or waits known to
    // miss, so core 0 must see the ack of its write before the grant. held tells whether the write
    // waited in the bank, which shows as an ack later than the write hit latency.
    task automatic data_acquire_behind_held_write(int lead, int gap, int index, output bit held);
      word_addr_t stored[$];
      word_addr_t own;
      word_addr_t free_line;
      int bank;
      int id_first;
      int id_write;
      int id_acquire;
      int peer_cores[$];
      int peer_ids[$];
      longint start;
      string what;
      held = 1'b0;
      bank = (index + 3) % NUM_BANKS;
      what = $sformatf("acquire %0d cycles behind a write held by %0d stores, run %0d", gap, lead, index);
      for (int k = 0; k < lead; k++) begin
        stored.push_back(make_addr(bank, 50 + k, 8200 + index, (k + index) % 8));
        void'(cores[8].push(OP_READ, stored[k]));
      end
      own = make_addr(bank, 56, 8200 + index, index % 8);
      free_line = make_addr(bank, 57, 8200 + index, 0);
      void'(cores[8].push(OP_READ, own));
      void'(cores[8].push(OP_READ, free_line));
      wait_idle(4000, 1'b0, "held write setup");
      tick(10);
      start = cycle + 4;
      for (int k = 0; k < lead; k++) begin
        int id;
        id = cores[1 + k].push(OP_WRITE, stored[k], rng.word64(), 8'hff, -1, start + k);
        if (k == 0) begin
          id_first = id;
        end
      end
      id_write = cores[0].push(OP_WRITE, own, rng.word64(), 8'(rng.next()) | 8'h04, -1, start + lead);
      id_acquire = cores[0].push(OP_ACQUIRE, free_line, '0, 8'h00, -1, start + lead + gap);
      peer_cores = '{1};
      peer_ids = '{id_first};
      expect_kind(0, id_write, RSP_ACK, 200, what);
      expect_kind(0, id_acquire, RSP_GRANT, 200, what);
      expect_kind(1, id_first, RSP_ACK, 200, what);
      check_hit(1, id_first, WRITE_HIT_CYCLES, peer_cores, peer_ids, {what, ", first store"});
      if (cores[0].done(id_write) && cores[0].done(id_acquire)) begin
        note($sformatf("%s: ack after %0d cycles, grant after %0d", what, latency(0, id_write), latency(0, id_acquire)));
        held = latency(0, id_write) > WRITE_HIT_CYCLES;
        if (cores[0].results[id_acquire].answered <= cores[0].results[id_write].answered) begin
          fail($sformatf("%s: grant in cycle %0d ahead of the ack of the earlier write in cycle %0d", what,
                         cores[0].results[id_acquire].answered, cores[0].results[id_write].answered));
        end
      end
      wait_idle(2000, 1'b0, what);
      void'(release_lock(0, free_line));

      // the stored words from the macros
      foreach (stored[k]) begin
        void'(cores[9].push(OP_READ, stored[k]));
      end
      void'(cores[9].push(OP_READ, own));
      wait_idle(2000, 1'b0, what);
    endtask

    task automatic test_data();
      int index;
      int held_runs;
      bit held;
      configure_quiet();
      data_latency();
      data_store_pairs();
      for (int k = 0; k < 6; k++) begin
        data_victim((k == 5) ? 45 : 4 * k, k);
      end
      mu.ready_percent = 40;
      mu.delay_min = 0;
      mu.delay_max = 40;
      data_overflow();
      configure_quiet();
      data_queue_depth();
      for (int k = 0; k < 4; k++) begin
        data_release_victim(k, k);
      end
      for (int k = 0; k < 8; k++) begin
        data_store_evicted(k % 4, (3 * k) % 8, k);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        data_zero_enable(b);
      end
      for (int k = 0; k < 6; k++) begin
        data_store_ways(1 + k / 2, k[0], k);
      end
      index = 0;
      for (int distance = 0; distance < 4; distance++) begin
        for (int other = 0; other < 4; other++) begin
          for (int half = 0; half < 2; half++) begin
            data_load_behind_store(distance, other, half[0], index);
            index++;
          end
        end
      end
      for (int k = 0; k < 20; k++) begin
        data_miss_after_store(k % 4, k % 5, k);
      end
      data_trial_return(OP_READ, 0);
      data_trial_return(OP_WRITE, 1);
      data_trial_return(OP_ACQUIRE, 2);
      index = 0;
      for (int gap = 1; gap <= 2; gap++) begin
        for (int middle = 0; middle < gap; middle++) begin
          for (int behind = -1; behind < 4; behind++) begin
            data_entry_halves(gap, middle[0], behind, index);
            index++;
          end
        end
      end

      // the case proves nothing unless the write waited in the bank at least once
      index = 0;
      held_runs = 0;
      for (int lead = 2; lead <= 5; lead++) begin
        for (int gap = 1; gap <= 2; gap++) begin
          data_acquire_behind_held_write(lead, gap, index, held);
          held_runs += held;
          index++;
        end
      end
      info($sformatf("acquire behind a held write: the write waited in the bank in %0d of %0d runs", held_runs, index));
      if (held_runs == 0) begin
        fail("acquire behind a held write: no run held the write in the bank");
      end
      $display("FIGURE same_set_store_cycles %0d", same_set_store_cycles);
      $display("FIGURE same_set_load_cycles %0d", same_set_load_cycles);
      check_registers("data");
    endtask

    // registers

    // ERR bit 8 as read over AHB-Lite, against the reference model's revision
    int refusal_bit_set = -1;
    int refusal_bit_cleared = -1;

    task automatic check_err(string what, output logic [31:0] value);
      bit error;
      reg_read(REG_ERR, value, error);
      if (error || value !== reference.expected_err()) begin
        fail($sformatf("%s: ERR reads %h resp %0d, expected %h", what, value, error, reference.expected_err()));
      end
    endtask

    function automatic bit full_buffer_reachable(string what);
      if (LB_ENTRIES >= NUM_CORES) begin
        fail($sformatf("%s: with %0d lock-buffer entries no acquire can find the buffer full", what, LB_ENTRIES));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A refusal for a full lock buffer of the bank sets ERR bit 8 in B0 and leaves it clear in A0.
    // With other_writes set, writes that do not write 1 to bit 8 in ERR must leave it set.
    task automatic ahb_refusal_bit(int bank, bit other_writes);
      int id;
      logic [31:0] value;
      bit error;
      string what;
      what = $sformatf("refusal bit from bank %0d", bank);
      if (!full_buffer_reachable(what)) begin
        return;
      end
      fill_lock_buffer(bank, 1700 + 16 * bank);
      id = refuse_full();
      expect_kind(0, id, RSP_REFUSED, 200, what);
      tick(10);
      check_err(what, value);
      refusal_bit_set = (refusal_bit_set < 0) ? int'(value[8]) : ((value[8] === 1'b1) ? refusal_bit_set : 0);

      if (other_writes) begin
        logic [31:0] values[$];
        logic [11:0] places[$];
        values = '{32'h0000_0000, 32'h0000_00ff, 32'hffff_feff};
        foreach (values[i]) begin
          clear_err(values[i]);
          check_err($sformatf("%s, ERR written %h", what, values[i]), value);
        end
        places = '{REG_ID, 12'h008, REG_STAT + 12'(4 * bank), cnt_addr(bank, EVT_REFUSE_FULL)};
        foreach (places[i]) begin
          reg_write(places[i], 32'h0000_0100, error);
          if (error) begin
            fail($sformatf("%s: a write of %h answered ERROR", what, places[i]));
          end
          check_err($sformatf("%s, %h written 0x100", what, places[i]), value);
        end
        ahb.clear();
        void'(ahb.add(REG_ERR, 1'b1, 32'h0000_0100, 3'd1));
        void'(ahb.add(REG_ERR + 12'd2, 1'b1, 32'h0000_0100));
        ahb.run();
        for (int i = 0; i < 2; i++) begin
          if (!ahb.item_done[i] || !ahb.item_resp[i]) begin
            fail($sformatf("%s: unsupported write %0d of ERR not answered ERROR", what, i));
          end
        end
        check_err($sformatf("%s, after unsupported writes of ERR", what), value);
      end

      clear_err(32'h0000_0100);
      check_err($sformatf("%s, after clearing it", what), value);
      refusal_bit_cleared = (refusal_bit_cleared < 0) ? int'(value[8]) : ((value[8] === 1'b0) ? refusal_bit_cleared : 1);
      drain_lock_buffer();
    endtask

    // A refusal for a full lock buffer and a protocol error in another bank, launched in one cycle,
    // raise their events in one cycle. Swept over the cycles around a write that clears both bits,
    // every run must leave the two bits equal, because each keeps an event of the cycle of its
    // clear, and the sweep must see both kept and both cleared.
    task automatic ahb_refusal_against_clear(int bank, int other_bank);
      word_addr_t free_line;
      logic [31:0] both;
      int kept;
      int cleared;
      string what;
      what = $sformatf("refusal in bank %0d and protocol error in bank %0d against their clear", bank, other_bank);
      if (!full_buffer_reachable(what)) begin
        return;
      end
      free_line = make_addr(other_bank, 5, 1990, 0);
      both = 32'h0000_0100 | (32'd1 << other_bank);
      fill_lock_buffer(bank, 1950);
      kept = 0;
      cleared = 0;
      for (int k = 0; k < CLEAR_SWEEP_RUNS * (CLEAR_SWEEP_LAST - CLEAR_SWEEP_FIRST + 1); k++) begin
        int id;
        int offset;
        logic [31:0] value;
        bit error;

        // both bits set, as far as the revision has them
        id = refuse_full();
        void'(cores[5].push(OP_RELEASE, free_line, '0, 8'h00, -1, 0, 1'b0));
        expect_kind(0, id, RSP_REFUSED, 200, what);
        tick(10);

        // The write's address phase comes three hclk edges after a chosen edge, and the launches
        // are counted in clk cycles from the same edge, with the phase between the clocks
        // different in every run.
        offset = CLEAR_SWEEP_FIRST + k / CLEAR_SWEEP_RUNS;
        htick(1 + k % CLEAR_SWEEP_RUNS);
        id = refuse_full(cycle + $rtoi(3.0 * 2.5 / period_ns) + offset);
        void'(cores[5].push(OP_RELEASE, free_line, '0, 8'h00, -1, cycle + $rtoi(3.0 * 2.5 / period_ns) + offset, 1'b0));
        htick(3);
        ahb.clear();
        void'(ahb.add(REG_ERR, 1'b1, both));
        ahb.run(1'b1);
        expect_kind(0, id, RSP_REFUSED, 200, what);
        tick(10);
        reg_read(REG_ERR, value, error);
        if (error || (value & ~both) !== (reference.expected_err() & ~both)) begin
          fail($sformatf("%s: ERR reads %h resp %0d, expected %h outside bits %h", what, value, error, reference.expected_err(), both));
        end
        if (reference.refusal_bit ? (value[8] !== value[other_bank]) : (value[8] !== 1'b0)) begin
          fail($sformatf("%s: ERR reads %h with the events launched %0d cycles from the write", what, value, offset));
        end
        note($sformatf("%s: launched %0d cycles from the write, ERR %h", what, offset, value));
        reference.set_err(value);
        if (value[other_bank]) begin
          kept++;
        end else begin
          cleared++;
        end
      end
      info($sformatf("%s: both kept in %0d runs and cleared in %0d", what, kept, cleared));
      if (kept == 0 || cleared == 0) begin
        fail($sformatf("%s: the sweep did not cross the clear", what));
      end
      drain_lock_buffer();
    endtask

    // ERR bit 8 across each reset alone: hresetn leaves it as it is, rst_n clears it
    task automatic ahb_refusal_bit_resets();
      int id;
      logic [31:0] value;
      string what;
      what = "refusal bit across resets";
      if (!full_buffer_reachable(what)) begin
        return;
      end
      fill_lock_buffer(3, 1900);
      id = refuse_full();
      expect_kind(0, id, RSP_REFUSED, 200, what);
      drain_lock_buffer();
      check_err($sformatf("%s, before hresetn", what), value);
      fabric_reset();
      htick(2);
      check_err($sformatf("%s, after hresetn", what), value);
      core_reset();
      htick(AHB_EXIT_HCLK_CYCLES + 1);
      check_err($sformatf("%s, after rst_n", what), value);
    endtask

    task automatic test_ahb();
      logic [31:0] value;
      bit error;
      logic [11:0] unmapped[$];
      configure_quiet();

      reg_read(REG_ID, value, error);
      if (error || value !== expected_id()) begin
        fail($sformatf("ahb: ID reads %h resp %0d, expected %h", value, error, expected_id()));
      end
      reg_write(REG_ID, 32'hffff_ffff, error);
      reg_read(REG_ID, value, error);
      if (value !== expected_id()) begin
        fail("ahb: a write changed ID");
      end

      // protocol errors in banks 1 and 5
      void'(release_lock(2, make_addr(1, 3, 1000, 0)));
      void'(release_lock(3, make_addr(5, 3, 1000, 0)));
      void'(release_lock(3, make_addr(5, 4, 1000, 0)));
      wait_idle(2000, 1'b0, "ahb setup");
      check_registers("ahb errors");
      clear_err(32'h0000_0000);
      clear_err(32'hffff_ff00);
      check_registers("ahb ERR writes of zero and of bits 31:8");
      clear_err(32'h0000_0002);
      check_registers("ahb ERR bit 1 cleared");

      // unsupported size and misaligned address change nothing
      ahb.clear();
      void'(ahb.add(REG_ERR, 1'b1, 32'hffff_ffff, 3'd1));
      void'(ahb.add(REG_ERR, 1'b1, 32'hffff_ffff, 3'd0));
      void'(ahb.add(REG_ERR, 1'b1, 32'hffff_ffff, 3'd3));
      void'(ahb.add(REG_ERR + 12'd1, 1'b1, 32'hffff_ffff));
      void'(ahb.add(REG_ERR + 12'd2, 1'b1, 32'hffff_ffff));
      void'(ahb.add(REG_ID + 12'd3, 1'b0, '0));
      void'(ahb.add(REG_ID, 1'b0, '0, 3'd1));
      void'(ahb.add(REG_ID, 1'b0, '0, 3'd0));
      ahb.run();
      for (int i = 0; i < 8; i++) begin
        if (!ahb.item_done[i] || !ahb.item_resp[i]) begin
          fail($sformatf("ahb: unsupported transfer %0d (addr %h size %0d) not answered ERROR", i, ahb.item_addr[i], ahb.item_size[i]));
        end
      end
      check_registers("ahb after unsupported transfers");

      // unmapped addresses read zero and ignore writes
      unmapped = '{12'h008, 12'h01c, 12'h040, 12'h0fc, 12'h11c, 12'h1fc, 12'h200, 12'h800, 12'hffc};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hffff_ffff, error);
        if (error) begin
          fail($sformatf("ahb: write to unmapped %h answered ERROR", unmapped[i]));
        end
        reg_read(unmapped[i], value, error);
        if (error || value !== '0) begin
          fail($sformatf("ahb: unmapped %h reads %h resp %0d", unmapped[i], value, error));
        end
      end

      // writes to STAT and CNT are ignored
      reg_write(REG_STAT + 12'd4, 32'hffff_ffff, error);
      reg_write(cnt_addr(2, EVT_ACCEPT), 32'h1234_5678, error);
      reg_write(cnt_addr(5, EVT_PROTOCOL), 32'h0, error);
      check_registers("ahb after writes to read-only registers");

      // a pipelined burst with BUSY cycles and a deselected transfer between
      ahb.clear();
      void'(ahb.add(cnt_addr(5, EVT_ACCEPT), 1'b0, '0, 3'd2, 2'd2));
      void'(ahb.add(cnt_addr(5, EVT_MISS), 1'b0, '0, 3'd2, 2'd3, 1'b1, 2));
      void'(ahb.add(REG_ERR, 1'b1, 32'hffff_ffff, 3'd2, 2'd2, 1'b0));
      void'(ahb.add(REG_ID, 1'b0, '0, 3'd2, 2'd0));
      void'(ahb.add(cnt_addr(5, EVT_PROTOCOL), 1'b0, '0, 3'd2, 2'd2));
      void'(ahb.add(REG_ID, 1'b0, '0, 3'd2, 2'd3, 1'b1, 1));
      ahb.run();
      if (ahb.item_rdata[0] !== 32'(reference.launches[5]) || ahb.item_rdata[4] !== 32'(reference.protocol_events[5]) ||
          ahb.item_rdata[5] !== expected_id()) begin
        fail($sformatf("ahb: burst read %h %h %h", ahb.item_rdata[0], ahb.item_rdata[4], ahb.item_rdata[5]));
      end
      check_registers("ahb after a burst");

      // counters track core traffic
      for (int i = 0; i < NUM_CORES; i++) begin
        for (int k = 0; k < 8; k++) begin
          void'(cores[i].push(OP_READ, make_addr(k, i, 1001, k)));
        end
      end
      wait_idle(4000, 1'b0, "ahb traffic");
      check_registers("ahb after traffic");

      // B0 refusal bit from every bank, against its clear, and across the resets
      for (int b = 0; b < NUM_BANKS; b++) begin
        ahb_refusal_bit(b, b == 1);
      end
      ahb_refusal_against_clear(6, 2);
      check_registers("ahb after refusals");
      ahb_refusal_bit_resets();
      $display("FIGURE refusal_bit_set %0d", refusal_bit_set);
      $display("FIGURE refusal_bit_cleared %0d", refusal_bit_cleared);
      clear_err(32'hffff_ffff);
      check_registers("ahb after clearing ERR");
    endtask

    // resets

    task automatic start_random_traffic(int ops);
      build_pools(1);
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].generator = GEN_RANDOM;
        cores[i].remaining = ops;
        cores[i].launch_percent = 60;
        cores[i].lock_percent = 6;
        cores[i].stop_force = -1;
        cores[i].stop_percent = 3;
      end
    endtask

    task automatic stop_traffic();
      // the generator stays on, so that a core granted later still runs its critical section and releases
      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].remaining = 0;
        cores[i].stop_force = 0;
      end
    endtask

    // a read launched in the first allowed cycle after the ports leave reset
    task automatic first_access_after_reset(string what);
      int ids[NUM_CORES];
      for (int i = 0; i < NUM_CORES; i++) begin
        ids[i] = cores[i].push(OP_READ, make_addr(i % 8, 1, 64 + i % 8, i % 8));
      end
      wait_core_ready();
      for (int i = 0; i < NUM_CORES; i++) begin
        await(i, ids[i], 2000, what);
        if (cores[i].launched(ids[i]) && cores[i].launch_cycle[ids[i]] != release_cycle + 2) begin
          fail($sformatf("%s: core %0d launched in cycle %0d, ports left reset in cycle %0d", what, i, cores[i].launch_cycle[ids[i]], release_cycle));
        end
      end
    endtask

    // with_fabric set: both resets asserted and released together at their minimum lengths;
    // otherwise rst_n alone, held long enough for a register read inside it
    task automatic reset_core_mid_traffic(string what, bit with_fabric);
      bit error;
      logic [31:0] value;
      start_random_traffic(1000000);
      tick(300 + rng.below(200));
      if (with_fabric) begin
        @(negedge hclk_view);
        hresetn_drive = 1'b0;
        -> reset_changed;
        assert_core_reset();
        hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
        stop_traffic();
        @(negedge hclk_view);
        hresetn_drive = 1'b1;
        -> reset_changed;
        release_core_reset();
      end else begin
        assert_core_reset();
        htick(RESET_HCLK_CYCLES);
        reg_read(REG_ID, value, error);
        if (!error || value !== '0) begin
          fail($sformatf("%s: AHB read gave %h resp %0d while the core domain is in reset", what, value, error));
        end
        hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
        stop_traffic();
        release_core_reset();
      end
      first_access_after_reset(what);
      wait_idle(4000, 1'b0, what);
      htick(AHB_EXIT_HCLK_CYCLES + 2);
      check_registers(what);
    endtask

    task automatic reset_fabric_mid_traffic();
      bit error;
      logic [31:0] value;
      start_random_traffic(1000000);
      tick(200);
      fork
        begin
          ahb.clear();
          for (int i = 0; i < 8; i++) begin
            void'(ahb.add(cnt_addr(i, EVT_ACCEPT), 1'b0, '0));
          end
          ahb.run();
        end
        begin
          htick(6);
          fabric_reset();
        end
      join
      // a write-one-to-clear cut by hresetn either takes effect or is lost, and changes nothing else
      stop_traffic();
      wait_idle(10000, 1'b0, "hresetn write setup");
      for (int k = 1; k < 10; k++) begin
        logic [31:0] earlier;
        logic [31:0] later;
        void'(release_lock(3, make_addr(7, 2, 1110, 0)));
        wait_idle(1000, 1'b0, "hresetn write setup");
        tick(20);
        reg_read(REG_ERR, earlier, error);
        fork
          begin
            ahb.clear();
            void'(ahb.add(REG_ERR, 1'b1, 32'h0000_0080));
            ahb.run();
          end
          begin
            htick(k);
            @(negedge hclk_view);
            hresetn_drive = 1'b0;
            -> reset_changed;
            htick(RESET_HCLK_CYCLES);
            hresetn_drive = 1'b1;
            -> reset_changed;
          end
        join
        htick(2);
        reg_read(REG_ERR, later, error);
        if (error || earlier[7] !== 1'b1 || (later & ~32'h80) !== (earlier & ~32'h80)) begin
          fail($sformatf("hresetn %0d cycles into a write of ERR: ERR %h earlier and %h later", k, earlier, later));
        end
        reference.err_expected[7] = later[7];
        note($sformatf("hresetn %0d cycles into a write of ERR: bit 7 %s", k, later[7] ? "kept" : "cleared"));
      end
      start_random_traffic(1000000);
      tick(100);

      // first address phase later hresetn rises
      @(negedge hclk_view);
      hresetn_drive = 1'b0;
      -> reset_changed;
      htick(RESET_HCLK_CYCLES);
      @(negedge hclk_view);
      hresetn_drive = 1'b1;
      -> reset_changed;
      ahb.clear();
      void'(ahb.add(REG_ID, 1'b0, '0));
      ahb.run(1'b1);
      if (ahb.item_resp[0] || ahb.item_rdata[0] !== expected_id()) begin
        fail($sformatf("hresetn: first read after reset gave %h resp %0d", ahb.item_rdata[0], ahb.item_resp[0]));
      end
      stop_traffic();
      wait_idle(10000, 1'b0, "hresetn mid-traffic");
      check_registers("hresetn mid-traffic");

      // a write-one-to-clear in the first address phase, then its read-back
      void'(release_lock(0, make_addr(2, 1, 1100, 0)));
      wait_idle(1000, 1'b0, "hresetn ERR setup");
      @(negedge hclk_view);
      hresetn_drive = 1'b0;
      -> reset_changed;
      htick(RESET_HCLK_CYCLES);
      @(negedge hclk_view);
      hresetn_drive = 1'b1;
      -> reset_changed;
      ahb.clear();
      void'(ahb.add(REG_ERR, 1'b1, 32'h0000_0004));
      void'(ahb.add(REG_ERR, 1'b0, '0));
      ahb.run(1'b1);
      reference.err_expected[2] = 1'b0;
      if (ahb.item_resp[0] || ahb.item_resp[1] || ahb.item_rdata[1] !== reference.expected_err()) begin
        fail($sformatf("hresetn: first W1C after reset gave resp %0d, ERR reads %h, expected %h", ahb.item_resp[0], ahb.item_rdata[1],
                       reference.expected_err()));
      end
      check_registers("hresetn first transfer");

      // the same with rst_n held: ERROR
      assert_core_reset();
      @(negedge hclk_view);
      hresetn_drive = 1'b0;
      -> reset_changed;
      htick(RESET_HCLK_CYCLES);
      @(negedge hclk_view);
      hresetn_drive = 1'b1;
      -> reset_changed;
      ahb.clear();
      void'(ahb.add(REG_ID, 1'b0, '0));
      void'(ahb.add(REG_ERR, 1'b1, 32'h0000_00ff));
      ahb.run(1'b1);
      if (!ahb.item_resp[0] || !ahb.item_resp[1] || ahb.item_rdata[0] !== '0) begin
        fail($sformatf("hresetn with rst_n held: responses %0d %0d, data %h", ahb.item_resp[0], ahb.item_resp[1], ahb.item_rdata[0]));
      end
      hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      release_core_reset();
      wait_core_ready();
      htick(AHB_EXIT_HCLK_CYCLES + 1);
      reg_read(REG_ID, value, error);
      if (error || value !== expected_id()) begin
        fail($sformatf("rst_n: ID read %0d hclk cycles after the core domain left reset gave %h resp %0d", AHB_EXIT_HCLK_CYCLES + 1, value, error));
      end
    endtask

    // rst_n asserted in each clk cycle of a register transfer while it crosses between the clocks
    task automatic reset_during_crossing();
      longint start;
      int duration;
      logic [31:0] value;
      bit error;
      start = clk_edges;
      reg_read(REG_ID, value, error);
      duration = int'(clk_edges - start) + 4;
      info($sformatf("crossing: a register read takes %0d clk cycles", duration - 4));
      for (int k = 0; k < duration; k++) begin
        bit write;
        write = k % 2;
        fork
          begin
            ahb.clear();
            if (write) begin
              void'(ahb.add(REG_ERR, 1'b1, 32'h0000_00ff));
            end else begin
              void'(ahb.add(REG_ID, 1'b0, '0));
            end
            ahb.run();
          end
          begin
            @(posedge hclk_view);
            tick(k);
            assert_core_reset();
            hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
            release_core_reset();
          end
        join
        if (!ahb.item_done[0]) begin
          fail($sformatf("crossing: transfer with rst_n asserted %0d cycles in did not complete", k));
        end else if (!ahb.item_resp[0] && ahb.item_edge[0] > reset_fall_edge + RESET_HCLK_CYCLES + 1) begin
          fail($sformatf("crossing: transfer with rst_n asserted %0d cycles in ended with OKAY %0d hclk edges after rst_n fell", k,
                         ahb.item_edge[0] - reset_fall_edge));
        end else if (!write && !ahb.item_resp[0] && ahb.item_rdata[0] !== expected_id()) begin
          fail($sformatf("crossing: read with rst_n asserted %0d cycles in returned %h with OKAY", k, ahb.item_rdata[0]));
        end
        wait_core_ready();
        htick(AHB_EXIT_HCLK_CYCLES + 1);
        check_registers($sformatf("crossing %0d", k));
      end
    endtask

    // m3: rst_n at its minimum length in each beat of an eviction and between a fill request and its data
    task automatic reset_on_link(int beat);
      word_addr_t lines[5];
      int n;
      mu.ready_percent = 100;
      mu.delay_min = (beat == 4) ? 30 : 2;
      mu.delay_max = mu.delay_min;
      for (int w = 0; w < 4; w++) begin
        lines[w] = make_addr(6, 20 + beat, 1200 + w, 0);
        void'(cores[6].push(OP_WRITE, lines[w], rng.word64()));
      end
      wait_idle(4000, 1'b0, "m3 setup");
      lines[4] = make_addr(6, 20 + beat, 1210, 0);
      if (beat == 4) begin
        lines[4] = make_addr(6, 30 + beat, 1210, 0);
      end
      void'(cores[6].push(OP_READ, lines[4]));
      n = 0;
      if (beat < 4) begin
        mu.ready_percent = 30;
        while (!(mu_out_valid_seen && mu.evict_open && mu.evict_beat == beat) && !(beat == 0 && mu_out_valid_seen) && n < 2000) begin
          @(posedge clk_view);
          n++;
        end
      end else begin
        while (mu.pending.size() == 0 && n < 2000) begin
          @(posedge clk_view);
          n++;
        end
        tick(10);
      end
      if (n >= 2000) begin
        fail($sformatf("m3: beat %0d never seen", beat));
      end
      note($sformatf("m3: rst_n asserted at beat %0d", beat));
      assert_core_reset();
      hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      release_core_reset();
      mu.ready_percent = 100;
      mu.delay_min = 2;
      mu.delay_max = 6;
      wait_core_ready();
      for (int w = 0; w < 5; w++) begin
        void'(cores[7].push(OP_READ, lines[w]));
        void'(cores[7].push(OP_READ, {lines[w][32:3], 3'd5}));
      end
      wait_idle(4000, 1'b0, "m3");
      check_registers($sformatf("m3 beat %0d", beat));
    endtask

    // a dirty line in every set of every bank, read back, then lost by rst_n
    task automatic reset_every_set();
      word_addr_t words[$];
      int writers[$];
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < 64; s++) begin
          int c;
          c = b + NUM_BANKS * (s % 2);
          words.push_back(make_addr(b, s, 3900, c % 8));
          writers.push_back(c);
          void'(cores[c].push(OP_WRITE, words[$], rng.word64(), 8'hff));
        end
      end
      foreach (words[k]) begin
        void'(cores[writers[k]].push(OP_READ, words[k]));
      end
      wait_idle(20000, 1'b0, "every set before reset");
      core_reset();
      foreach (words[k]) begin
        void'(cores[writers[k]].push(OP_READ, words[k]));
      end
      wait_idle(20000, 1'b0, "every set after reset");
      check_registers("every set after reset");
    endtask

    // rst_n alone while core 3 is parked and core 4 reads, with both cores not reset with the L1:
    // they keep their requests and launch through the reset by the stop/go rule alone. No request
    // launched before the ports leave reset may be answered after it, the counters count only what
    // follows, and the first access of each core works once the core drops what it lost.
    task automatic reset_with_cores_running();
      word_addr_t line;
      word_addr_t warm[2];
      int id;
      int reads[$];
      int lost[2];
      int first;
      int n;
      configure_quiet();
      line = make_addr(3, 5, 5200, 0);
      id = acquire(0, line);
      expect_kind(0, id, RSP_GRANT, 2000, "reset with cores running owner");
      void'(acquire(3, line));
      for (int k = 0; k < 2; k++) begin
        warm[k] = make_addr(2, 8 + k, 5210, 0);
        warm_line(4, warm[k]);
      end
      wait_idle(2000, 1'b1, "reset with cores running park");

      // reads that hit, so that core 4 launches in every cycle that the stop/go rule allows
      for (int c = 3; c <= 4; c++) begin
        cores[c].reset_blind = 1'b1;
        cores[c].reset_launches = 0;
      end
      for (int k = 0; k < 40; k++) begin
        reads.push_back(cores[4].push(OP_READ, {warm[k % 2][32:3], 3'(k % 8)}));
      end
      tick(14 + rng.below(16));
      assert_core_reset();
      hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      cores[3].stale_before = cycle + 1000000;
      cores[4].stale_before = cycle + 1000000;
      release_core_reset();
      wait_core_ready();
      for (int c = 3; c <= 4; c++) begin
        cores[c].stale_before = release_cycle + 2;
        lost[c - 3] = cores[c].outstanding_before(release_cycle + 2);
      end
      info($sformatf("reset with cores running: cores 3 and 4 launched %0d and %0d requests while rst_n was low, %0d and %0d requests lost",
                     cores[3].reset_launches, cores[4].reset_launches, lost[0], lost[1]));
      if (lost[0] != 1) begin
        fail($sformatf("reset with cores running: core 3 has %0d requests outstanding from before the reset, expected its parked acquire", lost[0]));
      end

      // core 4 goes on with its queue from the first cycle that the stop/go rule allows
      tick(4);
      first = -1;
      foreach (reads[k]) begin
        if (first < 0 && cores[4].launched(reads[k]) && cores[4].launch_cycle[reads[k]] > release_cycle) begin
          first = k;
        end
      end
      if (first < 0) begin
        fail("reset with cores running: core 4 launched nothing after the reset");
      end else if (cores[4].launch_cycle[reads[first]] != release_cycle + 2) begin
        fail($sformatf("reset with cores running: core 4 launched first in cycle %0d, ports left reset in cycle %0d",
                       cores[4].launch_cycle[reads[first]], release_cycle));
      end
      n = 0;
      while ((cores[4].queue.size() != 0 || cores[4].outstanding_count > lost[1]) && n < 2000) begin
        tick();
        n++;
      end
      if (n >= 2000) begin
        fail($sformatf("reset with cores running: core 4 has %0d queued and %0d outstanding long after the reset",
                       cores[4].queue.size(), cores[4].outstanding_count));
      end
      tick(200);

      // the cores drop what the reset lost, as their own reset would
      for (int c = 3; c <= 4; c++) begin
        cores[c].flush();
        cores[c].reset_blind = 1'b0;
        cores[c].stale_before = -1;
      end
      id = acquire(3, line);
      expect_kind(3, id, RSP_GRANT, 200, "reset with cores running: lock freed by the reset");
      void'(release_lock(3, line));
      void'(cores[4].push(OP_READ, line));
      wait_idle(2000, 1'b0, "reset with cores running");
      check_registers("reset with cores running");
    endtask

    // After a reset every line of the case must miss once and return what the backing memory holds.
    task automatic reads_after_reset(int bank, word_addr_t lines[$], string what);
      wait_core_ready();
      foreach (lines[k]) begin
        void'(cores[k % 8].push(OP_READ, lines[k]));
      end
      wait_idle(4000, 1'b0, what);
      if (mu.fill_requests[bank] != lines.size()) begin
        fail($sformatf("%s: %0d fill requests for the first reads of %0d lines after the reset", what, mu.fill_requests[bank], lines.size()));
      end
      check_registers(what);
    endtask

    // Three stores to one word of three ways of a set, one a cycle, and rst_n falling offset cycles
    // after the first, so that the reset reaches the bank while the data write buffer holds or
    // writes them.
    task automatic reset_in_buffer_write(int offset, int index);
      word_addr_t lines[$];
      int bank;
      longint start;
      string what;
      bank = index % NUM_BANKS;
      what = $sformatf("rst_n %0d cycles after three stores", offset);
      for (int w = 0; w < 3; w++) begin
        lines.push_back(make_addr(bank, 30 + index, 7800 + 4 * index + w, (3 * index) % 8));
        void'(cores[8].push(OP_WRITE, lines[w], rng.word64(), 8'hff));
      end
      wait_idle(4000, 1'b0, "buffer write setup");
      tick(10);
      start = cycle + 4;
      for (int k = 0; k < 3; k++) begin
        void'(cores[k].push(OP_WRITE, lines[k], rng.word64(), 8'(rng.next()) | 8'h01, -1, start + k));
      end
      while (cycle < start + offset) begin
        tick();
      end
      assert_core_reset();
      hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      release_core_reset();
      reads_after_reset(bank, lines, what);
    endtask

    // rst_n falling offset cycles into a line buffer's data-macro accesses: the read-out of a dirty
    // victim, which follows the miss, or the write-back of a fill into an empty set, which follows
    // the fill data.
    task automatic reset_in_line_buffer_access(bit write_back, int offset, int index);
      word_addr_t lines[$];
      word_addr_t fresh;
      int bank;
      int n;
      longint start;
      string what;
      bank = (index + 3) % NUM_BANKS;
      what = $sformatf("rst_n %0d cycles into the eviction read-out", offset);
      if (write_back) begin
        what = $sformatf("rst_n %0d cycles into the fill write-back", offset);
      end
      if (!write_back) begin
        for (int w = 0; w < 4; w++) begin
          lines.push_back(make_addr(bank, 44 + index, 7900 + 8 * index + w, w));
          void'(cores[8].push(OP_WRITE, lines[w], rng.word64(), 8'hff));
        end
        wait_idle(4000, 1'b0, "read-out setup");
      end
      fresh = make_addr(bank, 44 + index, 7900 + 8 * index + 4, 2);
      lines.push_back(fresh);
      mu.delay_min = 12;
      mu.delay_max = 12;
      tick(10);
      start = cycle + 4;
      void'(cores[9].push(OP_READ, fresh, '0, '0, -1, start));
      if (write_back) begin
        n = 0;
        while (mu.pending.size() == 0 && n < 400) begin
          tick();
          n++;
        end
        if (mu.pending.size() == 0) begin
          fail($sformatf("%s: no fill request", what));
        end
        start = cycle + mu.delay_min - 4;
      end
      while (cycle < start + offset) begin
        tick();
      end
      assert_core_reset();
      hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      release_core_reset();
      mu.delay_min = 2;
      mu.delay_max = 6;
      reads_after_reset(bank, lines, what);
    endtask

    task automatic test_reset();
      configure_quiet();
      reset_core_mid_traffic("rst_n mid-traffic", 1'b0);
      reset_core_mid_traffic("both resets mid-traffic", 1'b1);
      reset_fabric_mid_traffic();
      configure_quiet();
      reset_during_crossing();
      for (int beat = 0; beat < 5; beat++) begin
        reset_on_link(beat);
      end
      // the first request after a reset, and locks freed by it
      begin
        int id;
        word_addr_t line;
        line = make_addr(3, 2, 1300, 0);
        id = acquire(0, line);
        expect_kind(0, id, RSP_GRANT, 2000, "lock before reset");
        wait_idle(1000, 1'b0, "lock before reset");
        assert_core_reset();
        hold_reset_length(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
        release_core_reset();
        id = acquire(1, line);
        wait_core_ready();
        expect_kind(1, id, RSP_GRANT, 2000, "lock freed by reset");
        void'(release_lock(1, line));
        wait_idle(1000, 1'b0, "lock after reset");
        check_registers("lock after reset");
      end
      for (int offset = 0; offset < 12; offset++) begin
        reset_in_buffer_write(offset, offset);
      end
      for (int offset = 0; offset < 10; offset++) begin
        reset_in_line_buffer_access(1'b0, offset, offset);
        reset_in_line_buffer_access(1'b1, offset, 10 + offset);
      end
      reset_every_set();
      reset_with_cores_running();
    endtask

    // stale tags

    // one request of a stale-tag case, answered before the next so that lines take the ways of an
    // empty set in order
    task automatic stale_step(int core, logic [1:0] op, word_addr_t line, string what);
      int id;
      logic [1:0] kind;
      kind = (op == OP_READ) ? RSP_DATA : (op == OP_WRITE) ? RSP_ACK : RSP_GRANT;
      id = cores[core].push(op, line, rng.word64(), 8'hff);
      expect_kind(core, id, kind, 2000, what);
    endtask

    // rst_n clears the valid bits of a set and leaves its tag macros as they were. Before the reset
    // way 2 takes an entry of the lock line, locked by core 12 in layout 0 and written but free in
    // layout 1. After it the lock line is acquired into way 0, another line goes to way 1, and a
    // read fills a third line into way 2 over the old entry. The owner releases the lock line offset
    // cycles after the last beat of that fill, which must free it (case R2) whatever the old entry
    // holds. With offset below zero the release follows long after the fill, and lead returns the
    // distance from the read's launch to the last fill beat.
    task automatic stale_tag_case(int layout, int offset, inout int lead);
      word_addr_t old_lines[3];
      int old_cores[3];
      logic [1:0] old_ops[3];
      word_addr_t lock_line;
      word_addr_t second;
      word_addr_t third;
      word_addr_t lines[3];
      int owner;
      int second_core;
      logic [1:0] second_op;
      int third_core;
      int bank;
      int id;
      int id_read;
      int id_release;
      longint start;
      longint planned;
      longint beat;
      logic [31:0] err;
      bit error;
      int n;
      string what;

      if (layout == 0) begin
        bank = 3;
        lock_line = {30'h3353_9953, 3'd0};
        old_lines = '{{30'h1d94_9753, 3'd0}, {30'h2000_0153, 3'd0}, lock_line};
        old_cores = '{3, 7, 12};
        old_ops = '{OP_WRITE, OP_READ, OP_ACQUIRE};
        owner = 3;
        second = {30'h3fff_ff53, 3'd0};
        second_core = 5;
        second_op = OP_WRITE;
        third = old_lines[1];
        third_core = 10;
      end else begin
        bank = 4;
        lock_line = make_addr(4, 58, 8400, 0);
        old_lines[0] = make_addr(4, 58, 8401, 0);
        old_lines[1] = make_addr(4, 58, 8402, 0);
        old_lines[2] = lock_line;
        old_cores = '{6, 7, 1};
        old_ops = '{OP_READ, OP_READ, OP_WRITE};
        owner = 10;
        second = make_addr(4, 58, 8403, 0);
        second_core = 3;
        second_op = OP_READ;
        third = make_addr(4, 58, 8404, 0);
        third_core = 5;
      end
      lines = '{lock_line, second, third};
      what = (offset < 0) ? $sformatf("stale tags in bank %0d, release after the fill", bank)
                          : $sformatf("stale tags in bank %0d, release %0d cycles after the last fill beat", bank, offset);

      // before the reset
      core_reset();
      foreach (old_lines[k]) begin
        stale_step(old_cores[k], old_ops[k], old_lines[k], what);
      end
      wait_idle(2000, 1'b0, what);
      core_reset(RESET_CLK_CYCLES + 1);

      // after it, the release close behind the fill of way 2
      stale_step(owner, OP_ACQUIRE, lock_line, what);
      stale_step(second_core, second_op, second, what);
      wait_idle(2000, 1'b0, what);
      mu.delay_min = 12;
      mu.delay_max = 12;
      tick(12);
      start = cycle + 4;
      planned = (offset < 0) ? start + 80 : start + lead + offset;
      id_read = cores[third_core].push(OP_READ, third, '0, '0, -1, start);
      id_release = release_lock(owner, lock_line, planned);
      n = 0;
      while (mu.last_fill_beat <= start && n < 400) begin
        tick();
        n++;
      end
      beat = mu.last_fill_beat;
      wait_idle(3000, 1'b0, what);
      mu.delay_min = 2;
      mu.delay_max = 6;

      // where the release fell
      if (!cores[third_core].launched(id_read) || cores[third_core].launch_cycle[id_read] != start || beat <= start) begin
        fail($sformatf("%s: the read of way 2 was not launched in cycle %0d or no fill followed it", what, start));
        return;
      end
      if (!cores[owner].launched(id_release) || cores[owner].launch_cycle[id_release] != planned) begin
        fail($sformatf("%s: the release was not launched in its planned cycle %0d", what, planned));
        return;
      end
      if (offset < 0) begin
        lead = int'(beat - start);
        info($sformatf("%s: last fill beat %0d cycles after the read", what, lead));
      end else if (planned - beat != offset) begin
        fail($sformatf("%s: release launched %0d cycles after the last fill beat", what, planned - beat));
      end

      // no protocol error, and each line filled once
      reg_read(REG_ERR, err, error);
      if (error || err !== reference.expected_err()) begin
        fail($sformatf("%s: ERR reads %h (resp %0d), expected %h", what, err, error, reference.expected_err()));
      end
      foreach (lines[k]) begin
        if (!mu.line_fills.exists(line_of(lines[k])) || mu.line_fills[line_of(lines[k])] != 1) begin
          fail($sformatf("%s: line %h requested %0d times from the miss unit", what, line_of(lines[k]),
                         mu.line_fills.exists(line_of(lines[k])) ? mu.line_fills[line_of(lines[k])] : 0));
        end
      end

      // every word of the three lines reads back from the cache
      foreach (lines[k]) begin
        for (int w = 0; w < 8; w++) begin
          void'(cores[8 + k].push(OP_READ, {lines[k][32:3], 3'(w)}));
        end
      end
      wait_idle(2000, 1'b0, what);
      if (mu.fill_requests[bank] != 3) begin
        fail($sformatf("%s: %0d fill requests in bank %0d after the reset, expected 3", what, mu.fill_requests[bank], bank));
      end

      // the lock line is free
      id = cores[9].push(OP_ACQUIRE, lock_line, '0, 8'h00);
      expect_kind(9, id, RSP_GRANT, 200, $sformatf("%s: acquire of the released line", what));
      if (cores[9].done(id) && cores[9].results[id].kind == RSP_GRANT) begin
        void'(release_lock(9, lock_line));
      end
      wait_idle(2000, 1'b1, what);
      check_registers(what);
    endtask

    task automatic test_stale_tags();
      int lead;
      configure_quiet();
      for (int layout = 0; layout < 2; layout++) begin
        lead = -1;
        stale_tag_case(layout, -1, lead);
        if (lead < 0) begin
          fail($sformatf("stale tags, layout %0d: no fill to place the releases against", layout));
          continue;
        end
        for (int offset = 0; offset <= 8; offset++) begin
          stale_tag_case(layout, offset, lead);
        end
      end
    endtask

    // run control

    `include "tb/bench_bound.svh"

    task automatic run();
      rst_n_drive = 1'b0;
      -> reset_changed;
      hresetn_drive = 1'b0;
      -> reset_changed;
      in_core_reset = 1'b1;
      info($sformatf("test %s seed %0d scale %0d clk %0.3f ns", test, seed, scale, period_ns));

      // power-up, both resets from whatever state the design starts in
      hold_reset_length(RESET_CLK_CYCLES + 4, RESET_HCLK_CYCLES + 2);
      @(negedge hclk_view);
      hresetn_drive = 1'b1;
      -> reset_changed;
      ahb_armed = 1'b1;
      release_core_reset();
      wait_core_ready();
      htick(AHB_EXIT_HCLK_CYCLES + 1);

      case (test)
        "random": test_random();
        "workload": test_workload();
        "link": test_link();
        "locks": test_locks();
        "data": test_data();
        "ahb": test_ahb();
        "reset": test_reset();
        "stale_tags": test_stale_tags();
        "held_acquire", "slot_release", "acquire_ahead", "release_train", "release_age", "long_train",
        "queued_waiter": test_release_bound();
        default: fail($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask

    task automatic finish_run();
      if (reference.handoff_grants > 0 && reference.release_grant_count > 0) begin
        $display("FIGURE release_grant_cycles %0d", reference.release_grant_max);
      end
      info($sformatf("%0d hand-offs within the stated conditions, %0d hand-offs in all", reference.release_grant_count, reference.handoff_grants));
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $error("bench checks failed");
        $display("BENCH FAIL");
      end
      $finish;
    endtask

  endclass

endpackage
