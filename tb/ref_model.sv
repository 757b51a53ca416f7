package ref_model_pkg;

  import tywyn_pkg::*;
  import tb_pkg::*;
  import miss_unit_pkg::*;

  typedef struct {
    logic [63:0] value;
    int core;
    longint serial;
    longint launched;
    longint acked;
  } write_t;

  // writes of one word in launch order; the bench never lets two cores have writes of one word in flight
  class word_history;
    logic [63:0] base;
    write_t writes[$];

    function new(logic [63:0] start);
      base = start;
    endfunction

    function logic [63:0] latest();
      if (writes.size() == 0) begin
        return base;
      end
      return writes[writes.size()-1].value;
    endfunction

    function void prune(longint bound);
      while (writes.size() > 1 && writes[1].acked >= 0 && writes[1].acked < bound) begin
        base = writes[0].value;
        void'(writes.pop_front());
      end
    endfunction
  endclass

  typedef struct {
    int core;
    int tag;
    line_addr_t line;
    longint launched;
    longint parked_seen;
    bit stop_free;
  } acquire_t;

  typedef struct {
    line_addr_t line;
    int releaser;
    longint launched;
    bit qualified;
    bit late;
  } handoff_t;

  class ref_model;

    miss_unit_model mu;

    // B0 changes that the design is expected to have
    bit forwarding = 1'b0;
    bit refusal_bit = 1'b0;

    word_history words[word_addr_t];
    longint write_serial = 0;

    // lock state as observed at the ports
    int owner[line_addr_t];
    int last_releaser[line_addr_t];
    longint release_launch[line_addr_t];
    longint grant_seen[line_addr_t];
    acquire_t acquires[$];
    handoff_t handoffs[$];

    // expected event counts since the last core reset
    int launches[NUM_BANKS];
    int protocol_events[NUM_BANKS];
    int full_set_events[NUM_BANKS];
    int full_buffer_events[NUM_BANKS];
    bit full_buffer_sticky;
    int grants[NUM_BANKS];
    int parked_known[NUM_BANKS];
    bit err_expected[NUM_BANKS];

    // figures
    int release_grant_max = -1;
    int release_grant_count = 0;
    int handoff_grants = 0;
    int grant_count = 0;
    int refusal_count = 0;

    // releases launched in this cycle, for the same-bank rule
    int releases_this_cycle[NUM_BANKS];
    longint recent_releases[NUM_BANKS][$];
    longint recent_queued[NUM_BANKS][$];

    // Most other releases for the bank, one a cycle, in the 2N cycles before a hand-off that the
    // bound allows (+release_train_limit). 0 keeps the older window rule of end_cycle instead.
    int release_train_limit = 20;

    function new(miss_unit_model unit);
      mu = unit;
      reset();
    endfunction

    function void reset();
      words.delete();
      owner.delete();
      last_releaser.delete();
      release_launch.delete();
      grant_seen.delete();
      acquires.delete();
      handoffs.delete();
      full_buffer_sticky = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        launches[b] = 0;
        protocol_events[b] = 0;
        full_set_events[b] = 0;
        full_buffer_events[b] = 0;
        grants[b] = 0;
        parked_known[b] = 0;
        err_expected[b] = 1'b0;
        releases_this_cycle[b] = 0;
        recent_releases[b].delete();
        recent_queued[b].delete();
      end
    endfunction

    // An acquire that reaches its bank one cycle behind a release that frees its line waits two
    // cycles in stage X in A0, one behind the release in stage M and one while the release's tag
    // write leaves the tag write buffer. B0 lets it leave at once, for its own line and while the
    // buffer is empty (forwarded). Behind a release that hands the line over it waits one cycle in
    // A0, none in B0, and parks. A read launched behind a free-line acquire waits one more cycle
    // for the acquire in stage M, and none behind an acquire that parks.
    function int acquire_after_release_cycles(bit forwarded);
      return ACQUIRE_HIT_CYCLES + ((forwarding && forwarded) ? 0 : 2);
    endfunction

    function int probe_after_release_cycles(bit handed_over);
      if (handed_over) begin
        return READ_HIT_CYCLES + (forwarding ? 0 : 1);
      end
      return READ_HIT_CYCLES + (forwarding ? 1 : 3);
    endfunction

    // ERR: bits 7:0 in both revisions, bit 8 in B0 only
    function logic [31:0] expected_err();
      logic [31:0] bits;
      bits = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bits[b] = err_expected[b];
      end
      bits[NUM_BANKS] = refusal_bit && full_buffer_sticky;
      return bits;
    endfunction

    function void on_err_write(logic [31:0] bits);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bits[b]) begin
          err_expected[b] = 1'b0;
        end
      end
      if (bits[NUM_BANKS]) begin
        full_buffer_sticky = 1'b0;
      end
    endfunction

    // takes the value read where the bench cannot order an event against its clear
    function void set_err(logic [31:0] bits);
      for (int b = 0; b < NUM_BANKS; b++) begin
        err_expected[b] = bits[b];
      end
      if (refusal_bit) begin
        full_buffer_sticky = bits[NUM_BANKS];
      end
    endfunction

    function word_history history(word_addr_t a);
      if (!words.exists(a)) begin
        words[a] = new(mu.word_value(a));
      end
      return words[a];
    endfunction

    function void on_launch(int core, logic [1:0] op, word_addr_t a);
      launches[bank_of(a)]++;
    endfunction

    // data

    function longint on_write(int core, word_addr_t a, logic [7:0] be, logic [63:0] wdata);
      word_history h;
      write_t w;
      h = history(a);
      if (h.writes.size() > 0) begin
        write_t previous;
        previous = h.writes[h.writes.size()-1];
        if (previous.core != core && previous.acked < 0) begin
          fail($sformatf("bench: core %0d writes word %h while core %0d has a write of it in flight", core, a, previous.core));
        end
      end
      h.prune(cycle - LOST_RESPONSE_CYCLES);
      write_serial++;
      w.value = merge_bytes(h.latest(), wdata, be);
      w.core = core;
      w.serial = write_serial;
      w.launched = cycle;
      w.acked = -1;
      h.writes.push_back(w);
      return write_serial;
    endfunction

    function void on_write_ack(int core, word_addr_t a, longint serial);
      word_history h;
      h = history(a);
      for (int i = h.writes.size() - 1; i >= 0; i--) begin
        if (h.writes[i].serial == serial) begin
          h.writes[i].acked = cycle - 1;
          return;
        end
      end
    endfunction

    // a read may return the value of any write that can have been performed last before it
    function void check_read(int core, word_addr_t a, logic [63:0] value, longint launched, longint answered);
      word_history h;
      int first;
      logic [63:0] allowed[$];
      string text;
      h = history(a);
      first = -1;
      for (int i = h.writes.size() - 1; i >= 0; i--) begin
        if ((h.writes[i].acked >= 0 && h.writes[i].acked < launched) || (h.writes[i].core == core && h.writes[i].launched < launched)) begin
          first = i;
          break;
        end
      end
      allowed.push_back(first < 0 ? h.base : h.writes[first].value);
      for (int i = first + 1; i < h.writes.size(); i++) begin
        if (h.writes[i].launched <= answered && !(h.writes[i].core == core && h.writes[i].launched > launched)) begin
          allowed.push_back(h.writes[i].value);
        end
      end
      foreach (allowed[i]) begin
        if (allowed[i] === value) begin
          return;
        end
      end
      text = "";
      foreach (allowed[i]) begin
        text = {text, $sformatf(" %h", allowed[i])};
      end
      fail($sformatf("core %0d read of word %h (launched %0d) returned %h, expected one of%s", core, a, launched, value, text));
    endfunction

    // locks

    function bit held_by(line_addr_t line, int core);
      return owner.exists(line) && owner[line] == core;
    endfunction

    function int owner_of(line_addr_t line);
      return owner.exists(line) ? owner[line] : -1;
    endfunction

    function int find_acquire(int core, line_addr_t line, int tag);
      foreach (acquires[i]) begin
        if (acquires[i].core == core && acquires[i].line == line && acquires[i].tag == tag) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void on_acquire(int core, line_addr_t line, int tag);
      note($sformatf("acquire line %h by core %0d tag %0d", line, core, tag));
      acquires.push_back('{core: core, tag: tag, line: line, launched: cycle, parked_seen: -1, stop_free: 1'b1});
    endfunction

    // a later read of the same line from the same core is performed after the acquire, so its response
    // with the acquire still unanswered shows that the acquire was parked
    function void on_probe(int core, line_addr_t line, longint read_launched);
      foreach (acquires[i]) begin
        if (acquires[i].core == core && acquires[i].line == line && acquires[i].launched < read_launched && acquires[i].parked_seen < 0) begin
          acquires[i].parked_seen = cycle - 1;
          note($sformatf("core %0d parked on line %h", core, line));
          parked_known[line_bank(line)]++;
        end
      end
    endfunction

    function bit certainly_parked(int index, longint limit);
      return acquires[index].parked_seen >= 0 && acquires[index].parked_seen < limit;
    endfunction

    function void on_grant(int core, line_addr_t line, int tag);
      int index;
      int previous;
      longint now;
      now = cycle - 1;
      index = find_acquire(core, line, tag);
      if (index < 0) begin
        fail($sformatf("grant to core %0d for line %h tag %0d without an acquire", core, line, tag));
        return;
      end
      grant_count++;
      grants[line_bank(line)]++;
      note($sformatf("grant line %h to core %0d tag %0d", line, core, tag));

      if (owner.exists(line)) begin
        if (owner[line] == core) begin
          fail($sformatf("core %0d granted line %h that it already owns (case A1 refuses)", core, line));
        end else begin
          fail($sformatf("core %0d granted line %h while core %0d owns it", core, line, owner[line]));
        end
      end

      // no parked core may be passed over in round-robin order after the releaser
      if (last_releaser.exists(line)) begin
        previous = last_releaser[line];
        for (int offset = 1; offset < NUM_CORES; offset++) begin
          int c;
          c = (previous + offset) % NUM_CORES;
          if (c == core) begin
            break;
          end
          foreach (acquires[i]) begin
            if (acquires[i].core == c && acquires[i].line == line && certainly_parked(i, release_launch[line])) begin
              fail($sformatf("line %h handed to core %0d after release by core %0d, but core %0d was parked and comes first", line, core, previous, c));
            end
          end
        end
      end

      // hand-off latency
      for (int i = 0; i < handoffs.size(); i++) begin
        if (handoffs[i].line == line) begin
          int latency;
          latency = int'(now - handoffs[i].launched);
          handoff_grants++;
          if (handoffs[i].qualified || handoffs[i].late) begin
            release_grant_count++;
            if (latency > release_grant_max) begin
              release_grant_max = latency;
            end
            if (handoffs[i].late) begin
              info($sformatf("late grant of line %h to core %0d, %0d cycles after the release by core %0d", line, core, latency, handoffs[i].releaser));
            end else if (latency > RELEASE_GRANT_BOUND) begin
              fail($sformatf("release of line %h by core %0d took %0d cycles to the grant of core %0d", line, handoffs[i].releaser, latency, core));
            end
          end
          handoffs.delete(i);
          break;
        end
      end

      owner[line] = core;
      grant_seen[line] = now;
      acquires.delete(index);
    endfunction

    function int held_in_set(line_addr_t line, longint from, bit certain);
      int count;
      line_addr_t other[$];
      count = 0;
      foreach (owner[l]) begin
        if (l != line && l[8:0] == line[8:0]) begin
          other.push_back(l);
        end
      end
      if (!certain) begin
        foreach (release_launch[l]) begin
          if (l != line && l[8:0] == line[8:0] && !owner.exists(l) && release_launch[l] >= from) begin
            other.push_back(l);
          end
        end
        foreach (acquires[i]) begin
          if (acquires[i].line != line && acquires[i].line[8:0] == line[8:0] && !owner.exists(acquires[i].line)) begin
            other.push_back(acquires[i].line);
          end
        end
        other = other.unique();
      end
      return other.size();
    endfunction

    // lines of the bank that are held and have another core's acquire outstanding, each of which may hold
    // a lock-buffer entry
    function int contended_lines(int bank, line_addr_t except);
      line_addr_t lines[$];
      foreach (acquires[i]) begin
        if (line_bank(acquires[i].line) == bank && acquires[i].line != except && owner.exists(acquires[i].line) &&
            owner[acquires[i].line] != acquires[i].core) begin
          lines.push_back(acquires[i].line);
        end
      end
      lines = lines.unique();
      return lines.size();
    endfunction

    function bit has_waiter(line_addr_t line, int index);
      foreach (acquires[i]) begin
        if (i != index && acquires[i].line == line && !(owner.exists(line) && owner[line] == acquires[i].core)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void on_refused(int core, line_addr_t line, int tag);
      int index;
      int bank;
      bit possible;
      longint launched;
      index = find_acquire(core, line, tag);
      if (index < 0) begin
        fail($sformatf("refusal to core %0d for line %h tag %0d without an acquire", core, line, tag));
        return;
      end
      refusal_count++;
      bank = line_bank(line);
      launched = acquires[index].launched;
      possible = 1'b0;

      if (held_by(line, core)) begin
        // A1
        possible = 1'b1;
        protocol_events[bank]++;
        err_expected[bank] = 1'b1;
      end else begin
        bit other_parked;
        bit maybe_free;
        other_parked = 1'b0;
        foreach (acquires[i]) begin
          if (i != index && acquires[i].core == core && line_bank(acquires[i].line) == bank) begin
            other_parked = 1'b1;
          end
        end
        maybe_free = !owner.exists(line) || (grant_seen.exists(line) && grant_seen[line] >= launched);
        if (other_parked) begin
          // A2
          possible = 1'b1;
          protocol_events[bank]++;
          err_expected[bank] = 1'b1;
        end else if (maybe_free && held_in_set(line, launched, 1'b0) >= WAYS - 1) begin
          // A3
          possible = 1'b1;
          full_set_events[bank]++;
        end else if (owner.exists(line) && !has_waiter(line, index) && contended_lines(bank, line) >= LB_ENTRIES) begin
          // A6
          possible = 1'b1;
          full_buffer_events[bank]++;
          full_buffer_sticky = 1'b1;
        end
      end
      if (!possible) begin
        fail($sformatf("refusal to core %0d for line %h (owner %0d) fits none of A1, A2, A3 and A6", core, line, owner_of(line)));
      end
      acquires.delete(index);
    endfunction

    function void on_release(int core, line_addr_t line, bit queue_empty);
      int bank;
      bank = line_bank(line);
      releases_this_cycle[bank]++;
      recent_releases[bank].push_back(cycle);
      if (!queue_empty) begin
        recent_queued[bank].push_back(cycle);
      end
      note($sformatf("release line %h by core %0d, owner %0d, queue empty %0d", line, core, owner_of(line), queue_empty));
      if (!held_by(line, core)) begin
        // R3
        protocol_events[bank]++;
        err_expected[bank] = 1'b1;
        return;
      end
      owner.delete(line);
      last_releaser[line] = core;
      release_launch[line] = cycle;

      // a parked waiter must get its grant within the bound
      foreach (acquires[i]) begin
        if (acquires[i].line == line && certainly_parked(i, cycle)) begin
          handoffs.push_back('{line: line, releaser: core, launched: cycle, qualified: queue_empty, late: 1'b0});
          break;
        end
      end
    endfunction

    // Other releases for the bank launched from 2 * release_train_limit cycles before the hand-off up
    // to its own cycle count. There may be at most release_train_limit of them, at most one in each
    // cycle and at most one in the hand-off's cycle and the cycle before together. Each must have
    // found its port queue empty, because one that did not can still wait there. Releases launched
    // later do not count, because from empty port queues they reach the arbiter in launch order.
    function bit within_train(int bank, longint launched);
      int count[longint];
      int adjacent;
      int others;
      foreach (recent_releases[bank][k]) begin
        count[recent_releases[bank][k]]++;
      end
      count[launched]--;
      adjacent = 0;
      others = 0;
      foreach (count[c]) begin
        if (c >= launched - 2 * release_train_limit && c <= launched) begin
          others += count[c];
          if (c >= launched - 1) begin
            adjacent += count[c];
          end else if (count[c] > 1) begin
            return 1'b0;
          end
        end
      end
      foreach (recent_queued[bank][k]) begin
        if (recent_queued[bank][k] >= launched - 2 * release_train_limit && recent_queued[bank][k] < launched) begin
          return 1'b0;
        end
      end
      return adjacent <= 1 && others <= release_train_limit;
    endfunction

    // called once a cycle after all launches, with the core_rsp_stop values driven in that cycle
    function void end_cycle(bit rsp_stop[NUM_CORES]);
      for (int i = 0; i < handoffs.size(); i++) begin
        if (handoffs[i].launched == cycle - 1 && release_train_limit > 0) begin
          if (!within_train(line_bank(handoffs[i].line), handoffs[i].launched)) begin
            handoffs[i].qualified = 1'b0;
          end
        end else if (handoffs[i].launched == cycle - 1) begin
          // the bound allows one other release for the bank that reaches it in the same cycle or the
          // cycle before; arrival is not visible, so releases launched from 3 cycles before to 1 after count
          int others;
          others = 0;
          foreach (recent_releases[line_bank(handoffs[i].line)][k]) begin
            longint t;
            t = recent_releases[line_bank(handoffs[i].line)][k];
            if (t >= handoffs[i].launched - 3 && t <= handoffs[i].launched + 1) begin
              others++;
            end
          end
          if (others - 1 > 1) begin
            handoffs[i].qualified = 1'b0;
          end
        end
        foreach (acquires[j]) begin
          if (acquires[j].line == handoffs[i].line && rsp_stop[acquires[j].core]) begin
            handoffs[i].qualified = 1'b0;
          end
        end
        if (handoffs[i].qualified && cycle - handoffs[i].launched >= RELEASE_GRANT_BOUND + 1) begin
          fail($sformatf("release of line %h by core %0d in cycle %0d: no grant within %0d cycles", handoffs[i].line, handoffs[i].releaser, handoffs[i].launched, RELEASE_GRANT_BOUND));
          handoffs[i].qualified = 1'b0;
          handoffs[i].late = 1'b1;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        releases_this_cycle[b] = 0;
        while (recent_releases[b].size() > 0 && recent_releases[b][0] < cycle - 8 - 2 * release_train_limit) begin
          void'(recent_releases[b].pop_front());
        end
        while (recent_queued[b].size() > 0 && recent_queued[b][0] < cycle - 8 - 2 * release_train_limit) begin
          void'(recent_queued[b].pop_front());
        end
      end
    endfunction

    // a held line is never evicted
    function void on_eviction(line_addr_t line, longint start);
      if (owner.exists(line) && grant_seen[line] < start) begin
        fail($sformatf("held line %h (owner %0d) evicted", line, owner[line]));
      end
    endfunction

    function int acquires_outstanding();
      return acquires.size();
    endfunction

  endclass

endpackage
