package core_agent_pkg;

  import tywyn_pkg::*;
  import tb_pkg::*;
  import ref_model_pkg::*;
  import throughput_meter_pkg::*;

  typedef enum int {
    CMD_PLAIN,
    CMD_COUNTER_READ,
    CMD_COUNTER_WRITE
  } command_kind_t;

  typedef enum int {
    GEN_NONE,
    GEN_RANDOM,
    GEN_WORKLOAD,
    GEN_STREAM
  } generator_t;

  typedef struct {
    logic [1:0] op;
    word_addr_t addr;
    logic [7:0] be;
    logic [63:0] wdata;
    int tag;
    longint not_before;
    bit wait_all;
    bit second_acquire;
    command_kind_t kind;
    int id;
  } command_t;

  typedef struct {
    bit valid;
    logic [1:0] op;
    word_addr_t addr;
    longint launched;
    longint serial;
    int id;
    command_kind_t kind;
  } outstanding_t;

  typedef struct {
    logic [1:0] kind;
    logic [63:0] data;
    longint launched;
    longint answered;
  } result_t;

  class core_agent;

    int index;
    prng rng;
    ref_model model;
    throughput_meter meter;

    // values driven in the current cycle
    bit req_valid = 1'b0;
    logic [1:0] req_op = '0;
    logic [3:0] req_tag = '0;
    word_addr_t req_addr = '0;
    logic [7:0] req_be = '0;
    logic [63:0] req_wdata = '0;
    bit rsp_stop = 1'b0;

    // flow control history
    bit stop_last = 1'b1;
    bit stop_before = 1'b1;
    bit rsp_stop_at[8];

    command_t queue[$];
    outstanding_t outstanding[16];
    int outstanding_count = 0;
    int writes_outstanding = 0;
    int acquires_outstanding = 0;
    longint last_launch = -1000;
    int next_id = 1;
    result_t results[int];
    longint launch_cycle[int];
    longint launch_count = 0;
    longint response_count = 0;

    // A core that is not reset with the L1 keeps its requests through rst_n and launches by the
    // stop/go rule alone. A response after the reset to a request launched before stale_before
    // is an error.
    bit reset_blind = 1'b0;
    longint stale_before = -1;
    int reset_launches = 0;

    // core_rsp_stop behaviour
    int stop_force = -1;
    int stop_percent = 0;
    int stop_run_max = 8;
    int stop_run = 0;

    // traffic generator
    generator_t generator = GEN_NONE;
    int remaining = 0;
    int launch_percent = 100;
    int read_percent = 70;
    int lock_percent = 8;
    int release_error_percent = 1;
    int owner_acquire_percent = 10;
    word_addr_t data_lines[$];
    word_addr_t lock_lines[$];
    word_addr_t counter_words[$];
    int waiting_lock = -1;
    int holding_lock = -1;
    logic [63:0] counter_value;
    int phase = 0;
    int phase_length = 256;
    int phase_done = 0;
    int phase_count = 8;
    int stream_position = 0;
    int stream_sets = 32;

    function new(int core, int unsigned seed, ref_model reference, throughput_meter measure);
      index = core;
      rng = new(seed * 977 + core * 131 + 7);
      model = reference;
      meter = measure;
      for (int i = 0; i < 8; i++) begin
        rsp_stop_at[i] = 1'b0;
      end
      flush();
    endfunction

    function void flush();
      queue.delete();
      for (int t = 0; t < 16; t++) begin
        outstanding[t].valid = 1'b0;
      end
      outstanding_count = 0;
      writes_outstanding = 0;
      acquires_outstanding = 0;
      waiting_lock = -1;
      holding_lock = -1;
      req_valid = 1'b0;
      stop_last = 1'b1;
      stop_before = 1'b1;
    endfunction

    // directed requests

    function int push(logic [1:0] op, word_addr_t addr, logic [63:0] wdata = '0, logic [7:0] be = 8'hff,
                      int tag = -1, longint not_before = 0, bit wait_all = 1'b0, bit second_acquire = 1'b0);
      command_t c;
      c.op = op;
      c.addr = addr;
      c.be = be;
      c.wdata = wdata;
      c.tag = tag;
      c.not_before = not_before;
      c.wait_all = wait_all;
      c.second_acquire = second_acquire;
      c.kind = CMD_PLAIN;
      c.id = next_id++;
      queue.push_back(c);
      return c.id;
    endfunction

    function bit done(int id);
      return results.exists(id);
    endfunction

    function bit launched(int id);
      return launch_cycle.exists(id);
    endfunction

    function bit idle();
      return queue.size() == 0 && outstanding_count == 0 && remaining == 0;
    endfunction

    function int outstanding_before(longint limit);
      int n;
      n = 0;
      for (int t = 0; t < 16; t++) begin
        if (outstanding[t].valid && outstanding[t].launched < limit) begin
          n++;
        end
      end
      return n;
    endfunction

    function int pending_acquire_tags();
      return acquires_outstanding;
    endfunction

    // generators

    function bit may_write(word_addr_t a);
      return int'(a[2:0]) == index % 8 && int'(a[12]) == index / 8;
    endfunction

    function word_addr_t own_word(word_addr_t line);
      word_addr_t a;
      a = line;
      a[2:0] = index % 8;
      return a;
    endfunction

    function logic [7:0] random_be();
      int pick;
      pick = rng.below(10);
      if (pick == 0) begin
        return 8'h00;
      end
      if (pick < 6) begin
        return 8'hff;
      end
      return rng.next();
    endfunction

    function word_addr_t workload_line(int bank, int k);
      return make_addr(bank, (4 * index + k % 4) % 64, 1 + k / 4, 0);
    endfunction

    function int lock_index(line_addr_t line);
      foreach (lock_lines[i]) begin
        if (line_of(lock_lines[i]) == line) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void add(logic [1:0] op, word_addr_t addr, logic [63:0] wdata, logic [7:0] be, bit wait_all, command_kind_t kind);
      command_t c;
      c.op = op;
      c.addr = addr;
      c.be = be;
      c.wdata = wdata;
      c.tag = -1;
      c.not_before = 0;
      c.wait_all = wait_all;
      c.second_acquire = 1'b0;
      c.kind = kind;
      c.id = 0;
      queue.push_back(c);
    endfunction

    function void generate_random();
      int pick;
      word_addr_t a;
      pick = rng.below(100);
      if (waiting_lock < 0 && holding_lock < 0 && lock_lines.size() > 0 && pick < lock_percent) begin
        int j;
        j = rng.below(lock_lines.size());
        waiting_lock = j;
        add(OP_ACQUIRE, lock_lines[j], '0, '0, 1'b0, CMD_PLAIN);
        a = lock_lines[j];
        a[2:0] = 3'd7;
        add(OP_READ, a, '0, '0, 1'b0, CMD_PLAIN);
        return;
      end
      if (waiting_lock < 0 && holding_lock < 0 && lock_lines.size() > 0 && pick < lock_percent + release_error_percent) begin
        add(OP_RELEASE, lock_lines[rng.below(lock_lines.size())], '0, '0, 1'b0, CMD_PLAIN);
        return;
      end
      a = data_lines[rng.below(data_lines.size())];
      if (rng.chance(read_percent)) begin
        a[2:0] = rng.below(8);
        add(OP_READ, a, '0, '0, 1'b0, CMD_PLAIN);
      end else begin
        a[12] = index / 8;
        add(OP_WRITE, own_word(a), rng.word64(), random_be(), 1'b0, CMD_PLAIN);
      end
    endfunction

    function void generate_workload();
      int bank;
      word_addr_t a;
      bank = (index + phase) % NUM_BANKS;
      a = workload_line(bank, rng.below(16));
      a[2:0] = rng.below(8);
      if (rng.chance(read_percent)) begin
        add(OP_READ, a, '0, '0, 1'b0, CMD_PLAIN);
      end else begin
        add(OP_WRITE, a, rng.word64(), random_be(), 1'b0, CMD_PLAIN);
      end
      phase_done++;
      if (phase_done >= phase_length) begin
        phase_done = 0;
        phase = (phase + 1) % phase_count;
      end
    endfunction

    // cores c and c+8 share bank c%8 and split its sets, so every write to a new line evicts a dirty one
    function void generate_stream();
      int bank;
      int set;
      int tag;
      word_addr_t a;
      bank = index % NUM_BANKS;
      set = (index / NUM_BANKS) * stream_sets + stream_position % stream_sets;
      tag = 1 + stream_position / stream_sets;
      a = make_addr(bank, set, tag, rng.below(8));
      if (stream_position % 4 == 3 && stream_position >= 8 * stream_sets) begin
        a = make_addr(bank, set, tag - 6, rng.below(8));
        add(OP_READ, a, '0, '0, 1'b0, CMD_PLAIN);
      end else begin
        add(OP_WRITE, a, rng.word64(), 8'hff, 1'b0, CMD_PLAIN);
      end
      stream_position++;
    endfunction

    function void refill();
      if (queue.size() > 0 || remaining <= 0) begin
        return;
      end
      case (generator)
        GEN_RANDOM: generate_random();
        GEN_WORKLOAD: generate_workload();
        GEN_STREAM: generate_stream();
        default: begin
          remaining = 0;
          return;
        end
      endcase
      remaining--;
    endfunction

    // responses

    function void on_lock_result(line_addr_t line, bit granted);
      int j;
      j = lock_index(line);
      if (generator != GEN_RANDOM || j < 0) begin
        return;
      end
      if (holding_lock == j) begin
        // owner re-acquire, refused
        return;
      end
      waiting_lock = -1;
      if (!granted) begin
        return;
      end
      holding_lock = j;
      if (rng.chance(owner_acquire_percent)) begin
        add(OP_ACQUIRE, lock_lines[j], '0, '0, 1'b1, CMD_PLAIN);
      end
      add(OP_READ, counter_words[j], '0, '0, 1'b1, CMD_COUNTER_READ);
      add(OP_WRITE, counter_words[j], '0, 8'hff, 1'b1, CMD_COUNTER_WRITE);
      add(OP_RELEASE, lock_lines[j], '0, '0, 1'b1, CMD_PLAIN);
    endfunction

    function void receive(logic [1:0] kind, logic [3:0] tag, logic [63:0] rdata);
      outstanding_t o;
      longint now;
      now = cycle - 1;
      if (rsp_stop_at[(now - 2) & 7]) begin
        fail($sformatf("core %0d: response in cycle %0d although core_rsp_stop was high in cycle %0d", index, now, now - 2));
      end
      if (!outstanding[tag].valid) begin
        fail($sformatf("core %0d: response kind %0d with tag %0d, which has no request outstanding", index, kind, tag));
        return;
      end
      o = outstanding[tag];
      if (o.launched < stale_before) begin
        fail($sformatf("core %0d: response kind %0d after the reset to the %s of %h launched in cycle %0d, before the ports left reset",
                       index, kind, op_name(o.op), o.addr, o.launched));
      end
      if (verbose > 1) begin
        $display("cycle %0d core %0d response kind %0d tag %0d to %s of %h launched %0d", now, index, kind, tag, op_name(o.op), o.addr, o.launched);
      end
      outstanding[tag].valid = 1'b0;
      outstanding_count--;
      response_count++;
      if (kind != RSP_DATA && rdata != '0) begin
        fail($sformatf("core %0d: response kind %0d tag %0d carries nonzero rdata %h", index, kind, tag, rdata));
      end

      case (o.op)
        OP_READ: begin
          if (kind != RSP_DATA) begin
            fail($sformatf("core %0d: read of %h answered with kind %0d", index, o.addr, kind));
          end else begin
            model.check_read(index, o.addr, rdata, o.launched, now);
            model.on_probe(index, line_of(o.addr), o.launched);
            if (o.kind == CMD_COUNTER_READ) begin
              counter_value = rdata;
            end
            if (generator == GEN_WORKLOAD) begin
              meter.record(bank_of(o.addr), kind, o.launched, now);
            end
          end
        end
        OP_WRITE: begin
          writes_outstanding--;
          if (kind != RSP_ACK) begin
            fail($sformatf("core %0d: write of %h answered with kind %0d", index, o.addr, kind));
          end else begin
            model.on_write_ack(index, o.addr, o.serial);
            if (generator == GEN_WORKLOAD) begin
              meter.record(bank_of(o.addr), kind, o.launched, now);
            end
          end
        end
        OP_ACQUIRE: begin
          acquires_outstanding--;
          if (kind == RSP_GRANT) begin
            model.on_grant(index, line_of(o.addr), tag);
            on_lock_result(line_of(o.addr), 1'b1);
          end else if (kind == RSP_REFUSED) begin
            model.on_refused(index, line_of(o.addr), tag);
            on_lock_result(line_of(o.addr), 1'b0);
          end else begin
            fail($sformatf("core %0d: acquire of %h answered with kind %0d", index, o.addr, kind));
          end
        end
        default: begin
          fail($sformatf("core %0d: response to a release", index));
        end
      endcase

      if (o.id > 0) begin
        results[o.id] = '{kind: kind, data: rdata, launched: o.launched, answered: now};
      end
    endfunction

    function int free_tag(int wanted);
      if (wanted >= 0) begin
        return outstanding[wanted].valid ? -1 : wanted;
      end
      for (int k = 0; k < 16; k++) begin
        int t;
        t = (k + int'(launch_count)) % 16;
        if (!outstanding[t].valid) begin
          return t;
        end
      end
      return -1;
    endfunction

    function bit ready_for(command_t c);
      if (c.not_before > cycle) begin
        return 1'b0;
      end
      if (c.wait_all && outstanding_count > 0) begin
        return 1'b0;
      end
      if (c.op == OP_RELEASE && writes_outstanding > 0) begin
        return 1'b0;
      end
      if (c.op == OP_ACQUIRE && acquires_outstanding > 0 && !c.second_acquire) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void launch();
      command_t c;
      int tag;
      c = queue[0];
      if (c.op == OP_RELEASE) begin
        tag = (c.tag >= 0) ? c.tag : rng.below(16);
      end else begin
        tag = free_tag(c.tag);
        if (tag < 0) begin
          return;
        end
      end
      void'(queue.pop_front());

      if (c.kind == CMD_COUNTER_WRITE) begin
        c.wdata = counter_value + 1;
      end
      req_valid = 1'b1;
      req_op = c.op;
      req_tag = tag;
      req_addr = c.addr;
      req_be = c.be;
      req_wdata = c.wdata;
      if (c.op != OP_WRITE) begin
        req_be = rng.next();
        req_wdata = rng.word64();
      end

      // a request launched while rst_n is low is lost and counts nowhere
      if (in_core_reset) begin
        reset_launches++;
      end else begin
        model.on_launch(index, c.op, c.addr);
      end
      if (verbose > 1) begin
        $display("cycle %0d core %0d launch %s of %h tag %0d%s", cycle, index, op_name(c.op), c.addr, tag,
                 in_core_reset ? " in reset" : "");
      end
      if (c.op != OP_RELEASE) begin
        outstanding[tag] = '{valid: 1'b1, op: c.op, addr: c.addr, launched: cycle, serial: 0, id: c.id, kind: c.kind};
        outstanding_count++;
      end
      case (c.op)
        OP_WRITE: begin
          outstanding[tag].serial = model.on_write(index, c.addr, c.be, c.wdata);
          writes_outstanding++;
        end
        OP_ACQUIRE: begin
          model.on_acquire(index, line_of(c.addr), tag);
          acquires_outstanding++;
        end
        OP_RELEASE: begin
          model.on_release(index, line_of(c.addr), outstanding_count == 0 && cycle - last_launch >= 8);
          if (generator == GEN_RANDOM && holding_lock >= 0 && line_of(c.addr) == line_of(lock_lines[holding_lock])) begin
            holding_lock = -1;
          end
        end
        default: ;
      endcase
      if (c.id > 0) begin
        launch_cycle[c.id] = cycle;
      end
      last_launch = cycle;
      launch_count++;
    endfunction

    function void drive_rsp_stop();
      if (stop_force >= 0) begin
        rsp_stop = stop_force[0];
      end else if (rsp_stop) begin
        stop_run++;
        if (stop_run >= stop_run_max || rng.chance(30)) begin
          rsp_stop = 1'b0;
        end
      end else if (stop_percent > 0 && rng.chance(stop_percent)) begin
        rsp_stop = 1'b1;
        stop_run = 0;
      end
      rsp_stop_at[cycle & 7] = rsp_stop;
      if (verbose > 2) begin
        $display("cycle %0d core %0d rsp_stop %0d", cycle, index, rsp_stop);
      end
    endfunction

    // one rising edge of clk: the response of the cycle that ends, then the launch of the next
    function void step(bit in_reset, bit stop, bit rsp_valid, logic [1:0] rsp_kind, logic [3:0] rsp_tag, logic [63:0] rsp_rdata);
      req_valid = 1'b0;
      if (in_reset && !reset_blind) begin
        flush();
        rsp_stop = 1'b0;
        rsp_stop_at[cycle & 7] = 1'b0;
        return;
      end

      if (rsp_valid) begin
        receive(rsp_kind, rsp_tag, rsp_rdata);
      end

      for (int t = 0; t < 16; t++) begin
        if (outstanding[t].valid && cycle - outstanding[t].launched == LOST_RESPONSE_CYCLES) begin
          fail($sformatf("core %0d: %s of %h with tag %0d launched in cycle %0d has no response", index,
                         op_name(outstanding[t].op), outstanding[t].addr, t, outstanding[t].launched));
        end
      end

      stop_before = stop_last;
      stop_last = stop;
      if (verbose > 3) begin
        $display("cycle %0d core %0d core_req_stop %0d", cycle - 1, index, stop);
      end

      refill();
      if (!stop_before && queue.size() > 0 && ready_for(queue[0])) begin
        if (queue[0].id > 0 || launch_percent >= 100 || rng.chance(launch_percent)) begin
          launch();
        end
      end
      drive_rsp_stop();
    endfunction

  endclass

endpackage
