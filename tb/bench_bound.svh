    // release-to-grant cases of design review findings C2 and C3

    localparam int BOUND_BANK = 6;
    localparam int BOUND_SECOND = 5;
    localparam int BOUND_STOPPED = 12;
    localparam int BOUND_STOP_CYCLES = 40;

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
    task automatic bound_grant(string what, int id_waiter, int id_release, int timeout = 200);
      longint cycles;
      await(1, id_waiter, timeout, what);
      if (!cores[1].done(id_waiter) || !cores[0].launched(id_release)) begin
        return;
      end
      if (cores[1].results[id_waiter].kind != RSP_GRANT) begin
        fail($sformatf("%s: the waiter got response kind %0d", what, cores[1].results[id_waiter].kind));
        return;
      end
      cycles = cores[1].results[id_waiter].answered - cores[0].launch_cycle[id_release];
      info($sformatf("%s: grant %0d cycles after the release", what, cycles));
      if (cycles > bound_worst) begin
        bound_worst = int'(cycles);
      end
      if (cycles > RELEASE_GRANT_BOUND) begin
        bound_misses++;
        fail($sformatf("%s: grant %0d cycles after the release, bound %0d", what, cycles, RELEASE_GRANT_BOUND));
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

    task automatic test_release_bound();
      string hold;
      string figure;
      int index;
      hold = "";
      void'($value$plusargs("hold=%s", hold));
      configure_quiet();
      index = 0;
      if (test == "slot_release") begin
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
