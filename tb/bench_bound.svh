    // release-to-grant cases

    localparam int BOUND_BANK = 6;
    localparam int BOUND_SECOND = 5;
    localparam int BOUND_STOPPED = 12;
    localparam int BOUND_STOP_CYCLES = 40;
    localparam int QUEUED_TRAIN = 16;
    localparam int QUEUED_TRAIN_LONG = 26;

    int bound_worst = -1;
    int bound_misses = 0;

    // core 0 owns the line and core 1 is known to be parked on it
    task automatic bound_owner_and_waiter(word_addr_t line, output int id_waiter);
      int id;
      id = acquire(0, line);
      expect_kind(0, id, RSP_GRANT, 2000, "bound owner");
      id_waiter = acquire(1, line);
      wait_idle(3000, 1'b1, "bound waiter");
      if (cores[1].done(id_waiter)) begin
        fail("bound: the waiter was answered although the line is held");
      end
    endtask

    // an acquire that should stand ahead of the release must be launched two or more cycles before it
    task automatic bound_check_lead(string what, int id_acquire, int id_release);
      if (cores[BOUND_SECOND].launched(id_acquire) && cores[0].launched(id_release) &&
          cores[0].launch_cycle[id_release] - cores[BOUND_SECOND].launch_cycle[id_acquire] < 2) begin
        fail($sformatf("%s: acquire launched %0d cycles before the release, outside the conditions of the bound", what,
                       cores[0].launch_cycle[id_release] - cores[BOUND_SECOND].launch_cycle[id_acquire]));
      end
    endtask

    // measured as the bench measures release_grant_cycles, from the release's launch to the grant at the port
    task automatic bound_handoff(string what, int waiter, int id_waiter, int releaser, int id_release, int timeout,
                                 output bit missed);
      longint cycles;
      missed = 1'b0;
      await(waiter, id_waiter, timeout, what);
      if (!cores[waiter].done(id_waiter) || !cores[releaser].launched(id_release)) begin
        return;
      end
      if (cores[waiter].results[id_waiter].kind != RSP_GRANT) begin
        fail($sformatf("%s: the waiter got response kind %0d", what, cores[waiter].results[id_waiter].kind));
        return;
      end
      cycles = cores[waiter].results[id_waiter].answered - cores[releaser].launch_cycle[id_release];
      info($sformatf("%s: grant %0d cycles after the release", what, cycles));
      if (cycles > bound_worst) begin
        bound_worst = int'(cycles);
      end
      if (cycles > RELEASE_GRANT_BOUND) begin
        missed = 1'b1;
        fail($sformatf("%s: grant %0d cycles after the release, bound %0d", what, cycles, RELEASE_GRANT_BOUND));
      end
    endtask

    task automatic bound_grant(string what, int id_waiter, int id_release, int timeout = 200);
      bit missed;
      bound_handoff(what, 1, id_waiter, 0, id_release, timeout, missed);
      if (missed) begin
        bound_misses++;
      end
    endtask

    // core 1 hands the line on to the second acquirer, which releases it
    task automatic bound_hand_back(word_addr_t line, int id_second, string what);
      tick(10);
      void'(release_lock(1, line));
      expect_kind(BOUND_SECOND, id_second, RSP_GRANT, 200, what);
      void'(release_lock(BOUND_SECOND, line));
      wait_idle(3000, 1'b0, what);
    endtask

    // waits for the next four fill beats on the link
    task automatic bound_await_fill(longint beats, string what);
      int n;
      n = 0;
      while (mu.in_beats < beats + 4 && n < 1000) begin
        tick();
        n++;
      end
      if (mu.in_beats < beats + 4) begin
        fail($sformatf("%s: no fill arrived within %0d cycles", what, n));
      end
    endtask

    // C2: an acquire of the released line from core 5 waits in stage X behind the tag write of a
    // release that frees another line, and the release of the line follows the acquire
    task automatic bound_held_tag_buffer(int acquire_lead, int free_lead, int index);
      word_addr_t line;
      word_addr_t free_line;
      int id;
      int id_waiter;
      int id_second;
      int id_release;
      longint start;
      string what;
      what = $sformatf("C2 tag write buffer: acquire %0d and freeing release %0d cycles ahead of the release",
                       acquire_lead, free_lead);
      line = make_addr(BOUND_BANK, 10 + index, 7000 + index, 0);
      free_line = make_addr(BOUND_BANK, 40 + index, 7100 + index, 0);
      bound_owner_and_waiter(line, id_waiter);
      id = acquire(4, free_line);
      expect_kind(4, id, RSP_GRANT, 2000, what);
      wait_idle(3000, 1'b1, what);
      tick(12);

      start = cycle + 6;
      void'(release_lock(4, free_line, start - free_lead));
      id_second = cores[BOUND_SECOND].push(OP_ACQUIRE, line, '0, 8'h00, -1, start - acquire_lead);
      id_release = release_lock(0, line, start);
      bound_grant(what, id_waiter, id_release);
      bound_check_lead(what, id_second, id_release);
      bound_hand_back(line, id_second, what);
    endtask

    // C2: the acquire waits in stage X while a fill operation and the four requests of its replay
    // queue pass from the replay register; gap sweeps the acquire over the cycles after the fill data
    task automatic bound_held_fill(int gap, int index);
      word_addr_t line;
      word_addr_t miss_line;
      int id_waiter;
      int id_second;
      int id_release;
      longint start;
      longint beats;
      string what;
      what = $sformatf("C2 fill operation: acquire %0d cycles after the fill data, release 2 cycles behind it", gap);
      line = make_addr(BOUND_BANK, 12, 7200 + index, 0);
      miss_line = make_addr(BOUND_BANK, 13, 7300 + index, 0);
      bound_owner_and_waiter(line, id_waiter);
      mu.delay_min = 12;
      mu.delay_max = 12;
      tick(12);

      beats = mu.in_beats;
      start = cycle + 4;
      for (int k = 0; k < 4; k++) begin
        word_addr_t word;
        word = miss_line;
        word[2:0] = 3'(k);
        void'(cores[8 + k].push(OP_READ, word, '0, '0, -1, start));
      end
      bound_await_fill(beats, what);

      start = cycle;
      id_second = cores[BOUND_SECOND].push(OP_ACQUIRE, line, '0, 8'h00, -1, start + gap);
      id_release = release_lock(0, line, start + gap + 2);
      bound_grant(what, id_waiter, id_release);
      bound_check_lead(what, id_second, id_release);
      wait_idle(3000, 1'b1, what);
      mu.delay_min = 2;
      mu.delay_max = 6;
      bound_hand_back(line, id_second, what);
    endtask

    // C2: core 12 stops its responses with five read hits of the bank in the output queue, which
    // hold every credit, and the acquire waits in stage X for a credit until the stop ends
    task automatic bound_held_credit(int index);
      word_addr_t line;
      word_addr_t reads[5];
      int id_waiter;
      int id_second;
      int id_release;
      int id_last;
      int n;
      longint start;
      string what;
      what = $sformatf("C2 output-queue credit: core %0d stopped for %0d cycles", BOUND_STOPPED, BOUND_STOP_CYCLES);
      line = make_addr(BOUND_BANK, 14, 7400 + index, 0);
      bound_owner_and_waiter(line, id_waiter);
      foreach (reads[k]) begin
        reads[k] = make_addr(BOUND_BANK, 50 + k, 7500, k);
        warm_line(BOUND_STOPPED, reads[k]);
      end
      wait_idle(3000, 1'b1, what);
      tick(12);

      start = cycle + 4;
      cores[BOUND_STOPPED].stop_force = 1;
      foreach (reads[k]) begin
        id_last = cores[BOUND_STOPPED].push(OP_READ, reads[k], '0, '0, -1, start);
      end
      n = 0;
      while (!cores[BOUND_STOPPED].launched(id_last) && n < 100) begin
        tick();
        n++;
      end
      id_second = cores[BOUND_SECOND].push(OP_ACQUIRE, line, '0, 8'h00, -1, cycle + 2);
      id_release = release_lock(0, line, cycle + 4);
      while (cycle < start + BOUND_STOP_CYCLES) begin
        tick();
      end
      cores[BOUND_STOPPED].stop_force = 0;
      bound_grant(what, id_waiter, id_release);
      bound_check_lead(what, id_second, id_release);
      wait_idle(3000, 1'b1, what);
      bound_hand_back(line, id_second, what);
    endtask

    // C3: two misses take both line buffers and two reads of other lines wait for a line buffer in
    // the input and skid registers, so that releases enter the release slot. A hand-off release and
    // one release that frees another line, launched in the same cycle or one cycle apart, reach the
    // slot around the first fill operation, which writes a tag.
    task automatic bound_slot_release(int gap, int free_lead, int index);
      word_addr_t line;
      word_addr_t free_line;
      int id;
      int id_waiter;
      int id_release;
      longint start;
      longint beats;
      string what;
      what = $sformatf("C3 release slot: release %0d cycles after the fill data, freeing release %0d cycles ahead",
                       gap, free_lead);
      line = make_addr(BOUND_BANK, 20, 7600 + index, 0);
      free_line = make_addr(BOUND_BANK, 21, 7700 + index, 0);

      // core 4 uses the bank's arbiter before core 0, so that it wins when both release in one cycle
      id = acquire(4, free_line);
      expect_kind(4, id, RSP_GRANT, 2000, what);
      bound_owner_and_waiter(line, id_waiter);
      mu.delay_min = 30;
      mu.delay_max = 30;
      tick(12);

      beats = mu.in_beats;
      start = cycle + 4;
      for (int k = 0; k < 4; k++) begin
        void'(cores[8 + k].push(OP_READ, make_addr(BOUND_BANK, 22 + k, 7800 + 4 * index + k, 1), '0, '0, -1, start + k));
      end
      bound_await_fill(beats, what);

      start = cycle;
      void'(release_lock(4, free_line, start + gap - free_lead));
      id_release = release_lock(0, line, start + gap);
      bound_grant(what, id_waiter, id_release);
      wait_idle(3000, 1'b1, what);
      mu.delay_min = 2;
      mu.delay_max = 6;
      tick(10);
      void'(release_lock(1, line));
      wait_idle(3000, 1'b0, what);
    endtask

    // a case proves nothing once a launch leaves its planned cycle
    function automatic void bound_check_launch(string what, int core, int id, longint planned);
      if (!cores[core].launched(id)) begin
        fail($sformatf("%s: core %0d never launched its request planned for cycle %0d", what, core, planned));
      end else if (cores[core].launch_cycle[id] != planned) begin
        fail($sformatf("%s: core %0d launched in cycle %0d, planned %0d, outside the conditions of the case", what, core,
                       cores[core].launch_cycle[id], planned));
      end
    endfunction

    // Core 0 holds a line of set 10 that core 1 has read, and cores 6 to 9 hold lines of sets 16 to
    // 19 without waiters. Cores 6 to 9 release, one a cycle, in cycles t-lead-4 to t-lead-1, core 1
    // acquires the line in t-lead and core 0 releases it in t. The acquire reaches the bank behind
    // the tag writes of the four releases, and core 1 must be granted within the bound from core 0's
    // release.
    task automatic bound_acquire_ahead(int lead, int index);
      word_addr_t line;
      word_addr_t frees[4];
      int releases[4];
      int id;
      int id_acquire;
      int id_release;
      longint start;
      string what;
      what = $sformatf("acquire %0d cycles ahead of the release, behind four freeing releases", lead);
      line = make_addr(3, 10, 8000 + index, 0);
      foreach (frees[k]) begin
        frees[k] = make_addr(3, 16 + k, 8100 + index, 0);
        id = acquire(6 + k, frees[k]);
        expect_kind(6 + k, id, RSP_GRANT, 2000, what);
      end
      id = acquire(0, line);
      expect_kind(0, id, RSP_GRANT, 2000, what);
      warm_line(1, line);
      wait_idle(3000, 1'b0, what);
      tick(12);

      start = cycle + 8 + lead;
      foreach (frees[k]) begin
        releases[k] = release_lock(6 + k, frees[k], start - lead - 4 + k);
      end
      id_acquire = cores[1].push(OP_ACQUIRE, line, '0, 8'h00, -1, start - lead);
      id_release = release_lock(0, line, start);
      bound_grant(what, id_acquire, id_release);
      foreach (frees[k]) begin
        bound_check_launch(what, 6 + k, releases[k], start - lead - 4 + k);
      end
      bound_check_launch(what, 1, id_acquire, start - lead);
      bound_check_launch(what, 0, id_release, start);

      tick(10);
      void'(release_lock(1, line));
      wait_idle(3000, 1'b0, what);
    endtask

    // Core 0 holds a line of set 40 with core 1 parked on it, and cores 4, 5, 6 and 10 hold lines of
    // sets 2, 7, 12 and 33 without waiters. Cores 4, 5 and 6 release in cycles t-4 to t-2, core 10
    // in t-1 and core 0 in t. Only core 10's release falls in the cycle before core 0's, and the
    // hand-off must keep the bound behind the tag writes of the other four.
    task automatic bound_release_train(int bank, int index);
      word_addr_t line;
      word_addr_t frees[4];
      int owners[4] = '{4, 5, 6, 10};
      int sets[4] = '{2, 7, 12, 33};
      int releases[4];
      int id;
      int id_waiter;
      int id_release;
      longint start;
      string what;
      what = $sformatf("hand-off in bank %0d behind four freeing releases", bank);
      line = make_addr(bank, 40, 8200 + index, 0);
      foreach (frees[k]) begin
        frees[k] = make_addr(bank, sets[k], 8300 + index, 0);
        id = acquire(owners[k], frees[k]);
        expect_kind(owners[k], id, RSP_GRANT, 2000, what);
      end
      bound_owner_and_waiter(line, id_waiter);
      tick(12);

      start = cycle + 8;
      foreach (frees[k]) begin
        releases[k] = release_lock(owners[k], frees[k], start - 4 + k);
      end
      id_release = release_lock(0, line, start);
      bound_grant(what, id_waiter, id_release);
      foreach (frees[k]) begin
        bound_check_launch(what, owners[k], releases[k], start - 4 + k);
      end
      bound_check_launch(what, 0, id_release, start);

      tick(10);
      void'(release_lock(1, line));
      wait_idle(3000, 1'b0, what);
    endtask

    // Cores 4, 7 and 6 hold lines of bank 6, each with one parked waiter (cores 12, 15 and 14).
    // Reads of the bank by core 4 and then by the other two, in the order given by first, leave
    // core 4 as the one that won the bank's arbiter longest ago. Cores 7 and 6 release in cycle t
    // and core 4 in t+1. The releases of cores 7 and 6 each have one other release in their cycle
    // and must keep the bound. Core 4's release has two in the cycle before, so its grant is only
    // awaited and printed.
    task automatic bound_release_age(int first, int index);
      word_addr_t lines[3];
      int owners[3] = '{4, 7, 6};
      int waiters[3] = '{12, 15, 14};
      int history[3];
      int ids[3];
      int releases[3];
      longint planned[3];
      longint start;
      int id;
      string what;
      history = '{4, first, (first == 7) ? 6 : 7};
      what = $sformatf("releases of cores 7 and 6 with core %0d ahead at the arbiter, then core 4", first);
      foreach (lines[k]) begin
        lines[k] = make_addr(6, 3 + k, 8400 + index, 0);
        id = acquire(owners[k], lines[k]);
        expect_kind(owners[k], id, RSP_GRANT, 2000, what);
        ids[k] = acquire(waiters[k], lines[k]);
      end
      wait_idle(3000, 1'b1, what);

      // arbiter history
      start = cycle + 4;
      foreach (history[k]) begin
        void'(cores[history[k]].push(OP_READ, make_addr(6, 8, 8450, k), '0, '0, -1, start + 2 * k));
      end
      wait_idle(3000, 1'b1, what);
      tick(12);

      start = cycle + 4;
      planned = '{start + 1, start, start};
      foreach (lines[k]) begin
        releases[k] = release_lock(owners[k], lines[k], planned[k]);
      end
      foreach (lines[k]) begin
        await(waiters[k], ids[k], 200, what);
      end
      foreach (lines[k]) begin
        bound_check_launch(what, owners[k], releases[k], planned[k]);
        if (cores[waiters[k]].done(ids[k]) && cores[owners[k]].launched(releases[k])) begin
          longint cycles;
          cycles = cores[waiters[k]].results[ids[k]].answered - cores[owners[k]].launch_cycle[releases[k]];
          info($sformatf("%s: grant to core %0d %0d cycles after the release of core %0d", what, waiters[k], cycles, owners[k]));
          if (cores[waiters[k]].results[ids[k]].kind != RSP_GRANT) begin
            fail($sformatf("%s: core %0d got response kind %0d", what, waiters[k], cores[waiters[k]].results[ids[k]].kind));
          end else if (k > 0) begin
            if (cycles > bound_worst) begin
              bound_worst = int'(cycles);
            end
            if (cycles > RELEASE_GRANT_BOUND) begin
              bound_misses++;
              fail($sformatf("%s: grant to core %0d %0d cycles after the release of core %0d, bound %0d", what, waiters[k],
                             cycles, owners[k], RELEASE_GRANT_BOUND));
            end
          end
        end
      end

      tick(10);
      foreach (lines[k]) begin
        void'(release_lock(waiters[k], lines[k]));
      end
      wait_idle(3000, 1'b0, what);
    endtask

    // Core 0 holds a line of set 40 with core 1 parked on it. A train of releases of other sets of
    // the bank is launched one a cycle in cycles t-length to t-1, and core 0 releases in t. Bit k of
    // handoffs gives the k-th release of the train a parked waiter. The waiters are the highest
    // cores, and the others from core 2 up own the train in turn, so that a core with two lines
    // releases them many cycles apart. Core 1 and every waiter of the train must be granted within
    // the bound.
    task automatic bound_long_train(int bank, int length, bit [15:0] handoffs, int index);
      word_addr_t line;
      word_addr_t lines[16];
      int sets[16] = '{2, 7, 12, 17, 22, 27, 32, 37, 3, 8, 13, 18, 23, 28, 33, 38};
      int owners[16];
      int waiters[16];
      int waits[16];
      int releases[16];
      int ids[16];
      int id_waiter;
      int id_release;
      int owner_cores;
      int next_waiter;
      bit missed;
      bit missed_train;
      longint start;
      string what;
      what = $sformatf("hand-off in bank %0d behind a train of %0d releases", bank, length);
      if (handoffs != '0) begin
        what = {what, ", hand-offs at"};
        for (int k = 0; k < length; k++) begin
          if (handoffs[k]) begin
            what = {what, $sformatf(" t-%0d", length - k)};
          end
        end
      end
      line = make_addr(bank, 40, 11800 + index, 0);
      owner_cores = 14 - $countones(handoffs);
      for (int k = 0; k < length; k++) begin
        owners[k] = 2 + k % owner_cores;
        lines[k] = make_addr(bank, sets[k], 12000 + 16 * index + k, 0);
        ids[k] = acquire(owners[k], lines[k]);
      end
      for (int k = 0; k < length; k++) begin
        expect_kind(owners[k], ids[k], RSP_GRANT, 2000, what);
      end

      // parked waiters of the train
      next_waiter = 2 + owner_cores;
      for (int k = 0; k < length; k++) begin
        waiters[k] = -1;
        if (handoffs[k]) begin
          waiters[k] = next_waiter++;
          waits[k] = acquire(waiters[k], lines[k]);
        end
      end
      bound_owner_and_waiter(line, id_waiter);
      tick(12);

      start = cycle + 4 + length;
      for (int k = 0; k < length; k++) begin
        releases[k] = release_lock(owners[k], lines[k], start - length + k);
      end
      id_release = release_lock(0, line, start);
      bound_handoff(what, 1, id_waiter, 0, id_release, 200, missed);
      for (int k = 0; k < length; k++) begin
        if (waiters[k] >= 0) begin
          bound_handoff($sformatf("%s, core %0d to core %0d", what, owners[k], waiters[k]), waiters[k], waits[k],
                        owners[k], releases[k], 200, missed_train);
          missed |= missed_train;
        end
      end
      if (missed) begin
        bound_misses++;
      end
      for (int k = 0; k < length; k++) begin
        bound_check_launch(what, owners[k], releases[k], start - length + k);
      end
      bound_check_launch(what, 0, id_release, start);

      tick(10);
      void'(release_lock(1, line));
      for (int k = 0; k < length; k++) begin
        if (waiters[k] >= 0) begin
          void'(release_lock(waiters[k], lines[k]));
        end
      end
      wait_idle(3000, 1'b0, what);
    endtask

    // Cores 2 to 14 own the lines of a train of length releases of other sets of the bank, and
    // release them one a cycle in cycles t-length to t-1. Cores 1, 0 and 15 in turn acquire the
    // line of the release at each position of targets, lag cycles after that release, while the
    // release still waits in the bank. Every acquire must be granted, and no release of the train
    // may raise a protocol error.
    task automatic bound_queued_waiter(int bank, int length, int targets[$], int lag, int tag_base);
      word_addr_t lines[QUEUED_TRAIN_LONG];
      int sets[16] = '{2, 7, 12, 17, 22, 27, 32, 37, 3, 8, 13, 18, 23, 28, 33, 38};
      int waiters[3] = '{1, 0, 15};
      int owners[QUEUED_TRAIN_LONG];
      int ids[QUEUED_TRAIN_LONG];
      int releases[QUEUED_TRAIN_LONG];
      int acquires[3];
      longint start;
      longint planned[3];
      string what;
      what = $sformatf("acquire in bank %0d of the line of release", bank);
      foreach (targets[n]) begin
        what = {what, $sformatf(" %0d", targets[n])};
      end
      what = $sformatf("%s of a train of %0d, %0d cycles behind it", what, length, lag);
      for (int k = 0; k < length; k++) begin
        owners[k] = 2 + k % 13;
        lines[k] = make_addr(bank, sets[k % 16], tag_base + k, 0);
        ids[k] = acquire(owners[k], lines[k]);
      end
      for (int k = 0; k < length; k++) begin
        expect_kind(owners[k], ids[k], RSP_GRANT, 2000, what);
      end
      wait_idle(3000, 1'b0, what);
      tick(12);

      start = cycle + 4 + length;
      for (int k = 0; k < length; k++) begin
        releases[k] = release_lock(owners[k], lines[k], start - length + k);
      end
      foreach (targets[n]) begin
        planned[n] = start - length + targets[n] + lag;
        acquires[n] = cores[waiters[n]].push(OP_ACQUIRE, lines[targets[n]], '0, 8'h00, -1, planned[n]);
      end
      foreach (targets[n]) begin
        expect_kind(waiters[n], acquires[n], RSP_GRANT, 200, what);
        if (cores[waiters[n]].done(acquires[n])) begin
          info($sformatf("%s: core %0d granted %0d cycles after the acquire", what, waiters[n],
                         latency(waiters[n], acquires[n])));
        end
      end
      for (int k = 0; k < length; k++) begin
        bound_check_launch(what, owners[k], releases[k], start - length + k);
      end
      foreach (targets[n]) begin
        bound_check_launch(what, waiters[n], acquires[n], planned[n]);
      end

      tick(10);
      foreach (targets[n]) begin
        void'(release_lock(waiters[n], lines[targets[n]]));
      end
      wait_idle(3000, 1'b0, what);
    endtask

    // one kind of release-bound case, with its own worst latency
    task automatic release_bound_cases(string kind, string hold);
      string figure;
      int index;
      bound_worst = -1;
      bound_misses = 0;
      configure_quiet();
      index = 0;
      if (kind == "acquire_ahead") begin
        figure = kind;
        for (int lead = 2; lead <= 8; lead++) begin
          bound_acquire_ahead(lead, index);
          index++;
        end
      end else if (kind == "release_train") begin
        figure = kind;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          bound_release_train(bank, index);
          index++;
        end
      end else if (kind == "long_train") begin
        int lengths[3] = '{9, 13, 16};
        int mix_lengths[4] = '{10, 11, 11, 11};
        bit [15:0] mixes[4] = '{16'h0200, 16'h0600, 16'h0403, 16'h0603};
        figure = kind;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          foreach (lengths[k]) begin
            bound_long_train(bank, lengths[k], '0, index);
            index++;
          end
        end
        foreach (mixes[k]) begin
          bound_long_train(k, mix_lengths[k], mixes[k], index);
          index++;
          bound_long_train(k + 4, mix_lengths[k], mixes[k], index);
          index++;
        end
      end else if (kind == "queued_waiter") begin
        int groups[3][3] = '{'{6, 12, 18}, '{8, 14, 20}, '{10, 16, -1}};
        figure = kind;
        for (int target = 8; target <= 14; target += 6) begin
          for (int lag = 1; lag <= 4; lag++) begin
            bound_queued_waiter((target + lag) % NUM_BANKS, QUEUED_TRAIN, '{target}, lag, 12800 + 16 * index);
            index++;
          end
        end
        // Trains of 26 fill the queue in entry order, with the release at position 6 + 2e in entry e,
        // and keep releases waiting at the crossbar while the queue and the slot are full.
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          foreach (groups[g]) begin
            int targets[$];
            targets.delete();
            foreach (groups[g][n]) begin
              if (groups[g][n] >= 0) begin
                targets.push_back(groups[g][n]);
              end
            end
            bound_queued_waiter(bank, QUEUED_TRAIN_LONG, targets, 1, 14000 + 32 * index);
            index++;
          end
        end
      end else if (kind == "release_age") begin
        figure = kind;
        bound_release_age(7, 0);
        bound_release_age(6, 1);
        index = 2;
      end else if (kind == "slot_release") begin
        figure = "slot_release";
        for (int gap = 1; gap <= 16; gap++) begin
          for (int free_lead = 0; free_lead <= 1; free_lead++) begin
            bound_slot_release(gap, free_lead, index);
            index++;
          end
        end
      end else begin
        figure = $sformatf("held_acquire_%s", hold);
        case (hold)
          "tag_buffer": begin
            for (int acquire_lead = 2; acquire_lead <= 3; acquire_lead++) begin
              for (int free_lead = acquire_lead; free_lead <= acquire_lead + 2; free_lead++) begin
                bound_held_tag_buffer(acquire_lead, free_lead, index);
                index++;
              end
            end
          end
          "fill": begin
            for (int gap = 1; gap <= 16; gap++) begin
              bound_held_fill(gap, index);
              index++;
            end
          end
          "credit": begin
            bound_held_credit(0);
            index = 1;
          end
          default: fail($sformatf("held_acquire: unknown hold %s, expected tag_buffer, fill or credit", hold));
        endcase
      end
      check_registers(figure);
      info($sformatf("%s: %0d of %0d cases missed the bound of %0d cycles", figure, bound_misses, index,
                     RELEASE_GRANT_BOUND));
      if (bound_worst >= 0) begin
        $display("FIGURE %s_cycles %0d", figure, bound_worst);
      end
    endtask

    task automatic test_release_bound();
      string hold;
      hold = "";
      void'($value$plusargs("hold=%s", hold));
      release_bound_cases(test, hold);
    endtask

    // every kind, as the locks run ends
    task automatic all_release_bound_cases();
      release_bound_cases("held_acquire", "tag_buffer");
      release_bound_cases("held_acquire", "fill");
      release_bound_cases("held_acquire", "credit");
      release_bound_cases("slot_release", "");
      release_bound_cases("acquire_ahead", "");
      release_bound_cases("release_train", "");
      release_bound_cases("release_age", "");
      release_bound_cases("long_train", "");
      release_bound_cases("queued_waiter", "");
    endtask
