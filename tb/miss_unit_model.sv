package miss_unit_pkg;

  import tywyn_pkg::*;
  import tb_pkg::*;

  typedef struct {
    line_addr_t line;
    logic [3:0] id;
    longint start;
    longint finish;
    bit complete;
  } eviction_t;

  typedef struct {
    line_addr_t line;
    logic [3:0] id;
    longint due;
  } fill_t;

  class miss_unit_model;

    prng rng;

    // backing memory, lines never written hold initial_word
    line_data_t memory[line_addr_t];

    // behaviour
    int ready_percent = 100;
    int delay_min = 2;
    int delay_max = 8;

    // values driven in the current cycle
    bit out_ready = 1'b0;
    bit in_valid = 1'b0;
    logic [3:0] in_id = '0;
    logic [127:0] in_data = '0;
    bit in_last = 1'b0;

    // link state seen in the previous cycle
    bit last_valid = 1'b0;
    bit last_taken = 1'b0;
    logic last_cmd;
    line_addr_t last_addr;
    logic [3:0] last_id;
    logic [127:0] last_data;
    logic last_last;

    // eviction being received
    bit evict_open = 1'b0;
    int evict_beat = 0;
    line_addr_t evict_line;
    logic [3:0] evict_id;
    line_data_t evict_buffer;
    longint evict_start;

    // fills waiting and the one being sent
    fill_t pending[$];
    bit id_busy[16];
    bit sending = 1'b0;
    fill_t current;
    int send_beat = 0;
    line_data_t send_buffer;

    // statistics, cleared by the tests
    eviction_t evictions[$];
    int fill_requests[NUM_BANKS];
    int evict_messages[NUM_BANKS];
    int window_beats[NUM_BANKS];
    bit window_open = 1'b0;
    longint out_beats = 0;
    longint in_beats = 0;
    int line_fills[line_addr_t];

    // cycle of the last beat of the latest fill, numbered as the cores number their launches
    longint last_fill_beat = -1;

    function new(int unsigned seed);
      rng = new(seed);
      clear_counts();
    endfunction

    function void clear_counts();
      for (int b = 0; b < NUM_BANKS; b++) begin
        fill_requests[b] = 0;
        evict_messages[b] = 0;
        window_beats[b] = 0;
      end
      line_fills.delete();
    endfunction

    function line_data_t line_value(line_addr_t line);
      line_data_t v;
      if (memory.exists(line)) begin
        return memory[line];
      end
      for (int w = 0; w < 8; w++) begin
        v[64*w +: 64] = initial_word({line, w[2:0]});
      end
      return v;
    endfunction

    function logic [63:0] word_value(word_addr_t a);
      line_data_t v;
      v = line_value(line_of(a));
      return v[64*int'(a[2:0]) +: 64];
    endfunction

    function bit idle();
      return !evict_open && !sending && pending.size() == 0;
    endfunction

    function int fills_outstanding(int bank);
      int n;
      n = 0;
      for (int b = 0; b < 2; b++) begin
        if (id_busy[2*bank+b]) begin
          n++;
        end
      end
      return n;
    endfunction

    // rst_n resets this end of the link together with the L1
    function void reset();
      evict_open = 1'b0;
      evict_beat = 0;
      pending.delete();
      for (int i = 0; i < 16; i++) begin
        id_busy[i] = 1'b0;
      end
      sending = 1'b0;
      send_beat = 0;
      last_valid = 1'b0;
      last_taken = 1'b0;
      out_ready = 1'b0;
      in_valid = 1'b0;
      in_last = 1'b0;
      in_data = '0;
      in_id = '0;
    endfunction

    function void receive(logic cmd, line_addr_t addr, logic [3:0] id, logic [127:0] data, logic last);
      int bank;
      bank = int'(id[3:1]);
      if (verbose > 2) begin
        $display("cycle %0d link out: cmd %0d line %h id %0d last %0d", cycle - 1, cmd, addr, id, last);
      end
      if (window_open) begin
        window_beats[bank]++;
      end
      out_beats++;

      if (id[3:1] != addr[2:0]) begin
        fail($sformatf("link: mu_out_id %0d names bank %0d but line %h is in bank %0d", id, id[3:1], addr, addr[2:0]));
      end

      if (evict_open) begin
        if (cmd != LINK_EVICT || addr != evict_line || id != evict_id) begin
          fail($sformatf("link: eviction of line %h broken by cmd %0d line %h id %0d at beat %0d", evict_line, cmd, addr, id, evict_beat));
          evict_open = 1'b0;
          return;
        end
        evict_buffer[128*evict_beat +: 128] = data;
        if (evict_beat == 3) begin
          if (!last) begin
            fail($sformatf("link: fourth eviction beat of line %h without mu_out_last", addr));
          end
          memory[evict_line] = evict_buffer;
          evictions.push_back('{line: evict_line, id: evict_id, start: evict_start, finish: cycle, complete: 1'b1});
          evict_messages[bank]++;
          evict_open = 1'b0;
        end else begin
          if (last) begin
            fail($sformatf("link: mu_out_last on eviction beat %0d of line %h", evict_beat, addr));
          end
          evict_beat++;
        end
        return;
      end

      if (cmd == LINK_FILL) begin
        if (!last) begin
          fail($sformatf("link: fill request for line %h is not one beat", addr));
        end
        if (data != '0) begin
          fail($sformatf("link: fill request for line %h carries nonzero data", addr));
        end
        if (id_busy[id]) begin
          fail($sformatf("link: fill request id %0d for line %h while that line buffer has a fill outstanding", id, addr));
        end
        id_busy[id] = 1'b1;
        fill_requests[bank]++;
        line_fills[addr] = line_fills.exists(addr) ? line_fills[addr] + 1 : 1;
        pending.push_back('{line: addr, id: id, due: cycle + longint'(rng.range(delay_min, delay_max))});
      end else begin
        if (last) begin
          fail($sformatf("link: eviction of line %h ends after one beat", addr));
        end
        evict_open = 1'b1;
        evict_beat = 1;
        evict_line = addr;
        evict_id = id;
        evict_start = cycle;
        evict_buffer = '0;
        evict_buffer[127:0] = data;
      end
    endfunction

    // called at each rising edge of clk with the link as it was in the cycle that ends there
    function void step(bit reset_low, bit out_valid, logic out_cmd, line_addr_t out_addr, logic [3:0] out_id,
                       logic [127:0] out_data, logic out_last, bit l1_in_ready);
      bit taken;
      if (reset_low) begin
        reset();
        return;
      end

      // sender holds valid and fields until taken
      if (last_valid && !last_taken) begin
        if (!out_valid) begin
          fail("link: mu_out_valid dropped before the beat was taken");
        end else if (out_cmd != last_cmd || out_addr != last_addr || out_id != last_id || out_data != last_data || out_last != last_last) begin
          fail($sformatf("link: mu_out fields changed while valid waited, line %h", last_addr));
        end
      end

      taken = out_valid && out_ready;
      if (taken) begin
        receive(out_cmd, out_addr, out_id, out_data, out_last);
      end
      last_valid = out_valid;
      last_taken = taken;
      last_cmd = out_cmd;
      last_addr = out_addr;
      last_id = out_id;
      last_data = out_data;
      last_last = out_last;

      // fill data
      if (in_valid && l1_in_ready) begin
        in_beats++;
        if (verbose > 2) begin
          $display("cycle %0d link in: id %0d beat %0d", cycle - 1, in_id, send_beat);
        end
        if (send_beat == 3) begin
          sending = 1'b0;
          id_busy[current.id] = 1'b0;
          last_fill_beat = cycle - 1;
        end else begin
          send_beat++;
        end
      end

      if (!sending && pending.size() > 0) begin
        int due[$];
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due <= cycle) begin
            due.push_back(i);
          end
        end
        if (due.size() > 0) begin
          int pick;
          pick = due[rng.below(due.size())];
          current = pending[pick];
          pending.delete(pick);
          sending = 1'b1;
          send_beat = 0;
          send_buffer = line_value(current.line);
        end
      end

      if (sending) begin
        in_valid = 1'b1;
        in_id = current.id;
        in_data = send_buffer[128*send_beat +: 128];
        in_last = (send_beat == 3);
      end else begin
        in_valid = 1'b0;
        in_id = '0;
        in_data = '0;
        in_last = 1'b0;
      end

      out_ready = (ready_percent >= 100) ? 1'b1 : rng.chance(ready_percent);
    endfunction

  endclass

endpackage
