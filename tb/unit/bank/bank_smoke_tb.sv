`timescale 1ns/1ps

module bank_smoke_tb
  import tywyn_pkg::*;
#(
  parameter int ENTRIES = LB_ENTRIES
);

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   req_valid = 1'b0;
  logic [CORE_BITS-1:0]   req_core = '0;
  logic [1:0]             req_op = '0;
  logic [3:0]             req_tag = '0;
  logic [LINE_BITS-1:0]   req_line = '0;
  logic [WORD_BITS-1:0]   req_word = '0;
  logic [7:0]             req_be = '0;
  logic [63:0]            req_wdata = '0;
  logic                   req_ready;
  logic                   req_release_ready;
  logic                   rsp_valid;
  logic [CORE_BITS-1:0]   rsp_core;
  logic [1:0]             rsp_kind;
  logic [3:0]             rsp_tag;
  logic [63:0]            rsp_rdata;
  logic                   rsp_ready = 1'b1;
  logic                   gnt_valid;
  logic [CORE_BITS-1:0]   gnt_core;
  logic [3:0]             gnt_tag;
  logic                   gnt_ready = 1'b1;
  logic                   link_out_valid;
  logic                   link_out_ready = 1'b1;
  logic                   link_out_cmd;
  logic [LINE_BITS-1:0]   link_out_line;
  logic                   link_out_buf;
  logic [LINK_BITS-1:0]   link_out_data;
  logic                   link_out_last;
  logic                   link_in_valid = 1'b0;
  logic                   link_in_ready;
  logic                   link_in_buf = 1'b0;
  logic [LINK_BITS-1:0]   link_in_data = '0;
  logic                   link_in_last = 1'b0;
  logic [NUM_EVENTS-1:0]  event_pulse;
  logic [STATUS_BITS-1:0] status;
  logic [BANK_CHAINS-1:0] scan_out;

  always #0.4255 clk = !clk;

  tywyn_bank #(
    .ENTRIES(ENTRIES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_core      (req_core),
    .req_op        (req_op),
    .req_tag       (req_tag),
    .req_line      (req_line),
    .req_word      (req_word),
    .req_be        (req_be),
    .req_wdata     (req_wdata),
    .req_ready     (req_ready),
    .req_release_ready(req_release_ready),
    .rsp_valid     (rsp_valid),
    .rsp_core      (rsp_core),
    .rsp_kind      (rsp_kind),
    .rsp_tag       (rsp_tag),
    .rsp_rdata     (rsp_rdata),
    .rsp_ready     (rsp_ready),
    .gnt_valid     (gnt_valid),
    .gnt_core      (gnt_core),
    .gnt_tag       (gnt_tag),
    .gnt_ready     (gnt_ready),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .link_out_cmd  (link_out_cmd),
    .link_out_line (link_out_line),
    .link_out_buf  (link_out_buf),
    .link_out_data (link_out_data),
    .link_out_last (link_out_last),
    .link_in_valid (link_in_valid),
    .link_in_ready (link_in_ready),
    .link_in_buf   (link_in_buf),
    .link_in_data  (link_in_data),
    .link_in_last  (link_in_last),
    .event_pulse   (event_pulse),
    .status        (status)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #20000;
    $error("watchdog expired");
    $finish;
  end

  // memory behind the link and the expected view of it
  logic [511:0] memory [logic [LINE_BITS-1:0]];
  logic [63:0]  expected [logic [LINE_BITS+WORD_BITS-1:0]];

  function automatic logic [63:0] pattern(logic [LINE_BITS-1:0] line, logic [WORD_BITS-1:0] word);
    return {8'h5a, 5'd0, word, 21'd0, line};
  endfunction

  function automatic logic [511:0] memory_line(logic [LINE_BITS-1:0] line);
    logic [511:0] value;
    if (memory.exists(line)) begin
      return memory[line];
    end
    for (int w = 0; w < 8; w++) begin
      value[64*w +: 64] = pattern(line, WORD_BITS'(w));
    end
    return value;
  endfunction

  function automatic logic [63:0] expected_word(logic [LINE_BITS-1:0] line, logic [WORD_BITS-1:0] word);
    if (expected.exists({line, word})) begin
      return expected[{line, word}];
    end
    return pattern(line, word);
  endfunction

  // miss unit: evictions update the memory, fills return after a delay
  typedef struct {
    logic [LINE_BITS-1:0] line;
    logic                 buffer;
    longint               due;
  } fill_t;

  fill_t        fills [$];
  logic [511:0] evict_data;
  int           evict_beat = 0;
  int           fill_beat = 0;
  int           fill_delay = 12;
  int           fill_requests = 0;
  int           evictions = 0;
  logic [LINE_BITS-1:0] last_evicted = '0;
  logic [LINE_BITS-1:0] last_fill_line = '0;

  always @(negedge clk) begin
    if (rst_n && link_out_valid && link_out_ready) begin
      if (link_out_cmd == LINK_EVICT) begin
        evict_data[128*evict_beat +: 128] = link_out_data;
        if (link_out_last != (evict_beat == 3)) begin
          $error("eviction beat %0d has last %0b", evict_beat, link_out_last);
          errors++;
        end
        if (link_out_last) begin
          memory[link_out_line] = evict_data;
          last_evicted = link_out_line;
          evictions++;
          evict_beat = 0;
        end else begin
          evict_beat++;
        end
      end else begin
        if (!link_out_last || (link_out_data != '0) || (evict_beat != 0)) begin
          $error("malformed fill request");
          errors++;
        end
        fills.push_back('{line: link_out_line, buffer: link_out_buf, due: cycle + fill_delay});
        last_fill_line = link_out_line;
        fill_requests++;
      end
    end
  end

  bit fill_moves = 1'b0;

  always @(negedge clk) begin
    if (fill_moves) begin
      if (fill_beat == 3) begin
        void'(fills.pop_front());
        fill_beat = 0;
      end else begin
        fill_beat++;
      end
    end
    link_in_valid = 1'b0;
    link_in_last = 1'b0;
    if ((fills.size() != 0) && (fills[0].due <= cycle)) begin
      logic [511:0] line_value;
      line_value = memory_line(fills[0].line);
      link_in_valid = 1'b1;
      link_in_buf = fills[0].buffer;
      link_in_data = line_value[128*fill_beat +: 128];
      link_in_last = (fill_beat == 3);
    end
    fill_moves = link_in_valid && link_in_ready;
  end

  // responses, grants and events
  typedef struct {
    logic [CORE_BITS-1:0] core;
    logic [1:0]           kind;
    logic [3:0]           tag;
    logic [63:0]          rdata;
    longint               when;
  } response_t;

  response_t responses [$];
  response_t grants [$];
  int        event_count [NUM_EVENTS];
  longint    accepted_at = 0;

  always @(negedge clk) begin
    if (rsp_valid && rsp_ready) begin
      responses.push_back('{core: rsp_core, kind: rsp_kind, tag: rsp_tag, rdata: rsp_rdata, when: cycle});
    end
    if (gnt_valid && gnt_ready) begin
      grants.push_back('{core: gnt_core, kind: RSP_GRANT, tag: gnt_tag, rdata: '0, when: cycle});
    end
    for (int e = 0; e < NUM_EVENTS; e++) begin
      if (rst_n && event_pulse[e]) begin
        event_count[e]++;
      end
    end
  end

  // requests are driven and sampled at the falling edge
  task automatic issue(input logic [CORE_BITS-1:0] core, input logic [1:0] op, input logic [3:0] tag,
                       input logic [LINE_BITS-1:0] line, input logic [WORD_BITS-1:0] word,
                       input logic [7:0] be = 8'h00, input logic [63:0] wdata = '0);
    req_valid = 1'b1;
    req_core = core;
    req_op = op;
    req_tag = tag;
    req_line = line;
    req_word = word;
    req_be = be;
    req_wdata = wdata;
    // a release is also taken by the bank's release slot
    while (!(req_ready || ((op == OP_RELEASE) && req_release_ready))) begin
      @(negedge clk);
    end
    accepted_at = cycle;
    @(negedge clk);
    if (op == OP_WRITE) begin
      logic [63:0] value;
      value = expected_word(line, word);
      for (int b = 0; b < 8; b++) begin
        if (be[b]) begin
          value[8*b +: 8] = wdata[8*b +: 8];
        end
      end
      expected[{line, word}] = value;
    end
  endtask

  task automatic idle(input int cycles = 1);
    req_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_response(input string name, input logic [CORE_BITS-1:0] core, input logic [1:0] kind,
                                 input logic [3:0] tag, input logic [63:0] rdata = '0,
                                 input int latency = -1);
    int waited = 0;
    response_t got;
    while ((responses.size() == 0) && (waited < 400)) begin
      @(negedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      $error("%s: no response", name);
      errors++;
      return;
    end
    got = responses.pop_front();
    if ($test$plusargs("verbose")) begin
      $display("%0d %s", cycle, name);
    end
    if ((got.core != core) || (got.kind != kind) || (got.tag != tag) || (got.rdata != rdata)) begin
      $error("%s: got core %0d kind %0d tag %0d data %h, expected core %0d kind %0d tag %0d data %h", name,
             got.core, got.kind, got.tag, got.rdata, core, kind, tag, rdata);
      errors++;
    end
    if ((latency >= 0) && (got.when - accepted_at != longint'(latency))) begin
      $error("%s: latency %0d, expected %0d", name, got.when - accepted_at, latency);
      errors++;
    end
  endtask

  task automatic expect_read(input string name, input logic [CORE_BITS-1:0] core, input logic [3:0] tag,
                             input logic [LINE_BITS-1:0] line, input logic [WORD_BITS-1:0] word,
                             input int latency = -1);
    expect_response(name, core, RSP_DATA, tag, expected_word(line, word), latency);
  endtask

  task automatic expect_grant(input string name, input logic [CORE_BITS-1:0] core, input logic [3:0] tag,
                              input int latency = -1);
    int waited = 0;
    response_t got;
    while ((grants.size() == 0) && (waited < 400)) begin
      @(negedge clk);
      waited++;
    end
    if (grants.size() == 0) begin
      $error("%s: no grant", name);
      errors++;
      return;
    end
    got = grants.pop_front();
    if ($test$plusargs("verbose")) begin
      $display("%0d %s", cycle, name);
    end
    if ((got.core != core) || (got.tag != tag)) begin
      $error("%s: grant to core %0d tag %0d, expected core %0d tag %0d", name, got.core, got.tag, core, tag);
      errors++;
    end
    if ((latency >= 0) && (got.when - accepted_at != longint'(latency))) begin
      $error("%s: grant latency %0d, expected %0d", name, got.when - accepted_at, latency);
      errors++;
    end
  endtask

  task automatic expect_quiet(input string name, input int cycles = 30);
    repeat (cycles) @(negedge clk);
    if ((responses.size() != 0) || (grants.size() != 0)) begin
      $error("%s: unexpected response or grant", name);
      errors++;
      responses.delete();
      grants.delete();
    end
  endtask

  task automatic expect_event(input string name, input int index, input int count_before);
    repeat (3) @(negedge clk);
    if (event_count[index] != count_before + 1) begin
      $error("%s: event %0d counted %0d, expected %0d", name, index, event_count[index], count_before + 1);
      errors++;
    end
  endtask

  function automatic logic [LINE_BITS-1:0] line_of(int tag, int set);
    return {TAG_BITS'(tag), SET_BITS'(set)};
  endfunction

  localparam logic [CORE_BITS-1:0] C0 = 4'd0;

  initial begin
    logic [LINE_BITS-1:0] a;
    int count_before;
    int fills_before;

    a = line_of(1, 5);
    repeat (4) @(negedge clk);
    if (req_ready || rsp_valid || gnt_valid || link_out_valid || link_in_ready) begin
      $error("outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if ($isunknown({req_ready, rsp_valid, rsp_core, rsp_kind, rsp_tag, rsp_rdata, gnt_valid, gnt_core, gnt_tag,
                    link_out_valid, link_out_cmd, link_out_line, link_out_buf, link_out_last, link_in_ready,
                    event_pulse, status, scan_out})) begin
      $error("an output is unknown after reset");
      errors++;
    end

    // read miss, fill, then hits
    fills_before = fill_requests;
    issue(C0, OP_READ, 4'd1, a, 3'd0);
    idle();
    expect_read("read miss", C0, 4'd1, a, 3'd0);
    if ((fill_requests != fills_before + 1) || (last_fill_line != a)) begin
      $error("read miss: no fill request for the line");
      errors++;
    end
    issue(C0, OP_READ, 4'd2, a, 3'd1);
    idle();
    expect_read("read hit", C0, 4'd2, a, 3'd1, 5);

    // store then load of the same word
    issue(4'd3, OP_WRITE, 4'd4, a, 3'd2, 8'hff, 64'h1111_2222_3333_4444);
    issue(4'd3, OP_READ, 4'd5, a, 3'd2);
    idle();
    expect_response("store ack", 4'd3, RSP_ACK, 4'd4);
    expect_read("load after store", 4'd3, 4'd5, a, 3'd2);

    issue(4'd3, OP_WRITE, 4'd5, a, 3'd6, 8'h80, 64'h9900_0000_0000_0000);
    idle();
    expect_response("store hit ack", 4'd3, RSP_ACK, 4'd5, '0, 4);

    // stores to the two halves of one macro word, from two cores, then a partial store
    issue(4'd3, OP_WRITE, 4'd6, a, 3'd4, 8'hff, 64'haaaa_aaaa_aaaa_aaaa);
    issue(4'd7, OP_WRITE, 4'd7, a, 3'd5, 8'hff, 64'hbbbb_bbbb_bbbb_bbbb);
    issue(4'd3, OP_WRITE, 4'd8, a, 3'd4, 8'h0f, 64'h0000_0000_cccc_cccc);
    issue(4'd3, OP_READ, 4'd9, a, 3'd4);
    issue(4'd7, OP_READ, 4'd10, a, 3'd5);
    idle();
    expect_response("half store 0", 4'd3, RSP_ACK, 4'd6);
    expect_response("half store 1", 4'd7, RSP_ACK, 4'd7);
    expect_response("partial store", 4'd3, RSP_ACK, 4'd8);
    expect_read("load half 0", 4'd3, 4'd9, a, 3'd4);
    expect_read("load half 1", 4'd7, 4'd10, a, 3'd5);

    // acquire of a free line
    issue(4'd1, OP_ACQUIRE, 4'd3, a, 3'd0);
    idle();
    expect_response("acquire free", 4'd1, RSP_GRANT, 4'd3, '0, 3);

    // acquires of the held line park
    count_before = event_count[EVT_PARK];
    issue(4'd2, OP_ACQUIRE, 4'd5, a, 3'd0);
    idle();
    expect_event("park", EVT_PARK, count_before);
    count_before = event_count[EVT_PARK];
    issue(4'd4, OP_ACQUIRE, 4'd9, a, 3'd0);
    idle();
    expect_event("second park", EVT_PARK, count_before);
    expect_quiet("parked");

    // protocol errors: the owner, and a core that is parked already
    count_before = event_count[EVT_PROTOCOL];
    issue(4'd1, OP_ACQUIRE, 4'd11, a, 3'd0);
    idle();
    expect_response("acquire by owner", 4'd1, RSP_REFUSED, 4'd11, '0, 4);
    expect_event("acquire by owner", EVT_PROTOCOL, count_before);
    count_before = event_count[EVT_PROTOCOL];
    issue(4'd2, OP_ACQUIRE, 4'd12, a, 3'd0);
    idle();
    expect_response("second park", 4'd2, RSP_REFUSED, 4'd12);
    expect_event("second park", EVT_PROTOCOL, count_before);

    // release hands over round-robin after the owner
    count_before = event_count[EVT_HANDOFF];
    issue(4'd1, OP_RELEASE, 4'd0, a, 3'd0);
    idle();
    expect_grant("hand-off to 2", 4'd2, 4'd5, 3);
    expect_event("hand-off", EVT_HANDOFF, count_before);
    issue(4'd2, OP_RELEASE, 4'd0, a, 3'd0);
    idle();
    expect_grant("hand-off to 4", 4'd4, 4'd9, 3);
    issue(4'd4, OP_RELEASE, 4'd0, a, 3'd0);
    idle(3);
    count_before = event_count[EVT_PROTOCOL];
    issue(4'd4, OP_RELEASE, 4'd0, a, 3'd0);
    idle();
    expect_event("release of a free line", EVT_PROTOCOL, count_before);
    expect_quiet("releases");
    if (status[5:0] != 6'd0) begin
      $error("lock-buffer entries in use %0d after the last release", status[5:0]);
      errors++;
    end
    issue(4'd6, OP_ACQUIRE, 4'd1, a, 3'd0);
    idle();
    expect_response("acquire after free", 4'd6, RSP_GRANT, 4'd1);

    // acquire right behind a release of its line, and two acquires of one free line
    issue(4'd9, OP_ACQUIRE, 4'd2, a, 3'd0);
    issue(4'd6, OP_RELEASE, 4'd0, a, 3'd0);
    issue(4'd10, OP_ACQUIRE, 4'd3, a, 3'd0);
    idle();
    expect_grant("hand-off to 9", 4'd9, 4'd2);
    issue(4'd9, OP_RELEASE, 4'd0, a, 3'd0);
    idle();
    expect_grant("hand-off to 10", 4'd10, 4'd3);
    issue(4'd10, OP_RELEASE, 4'd0, a, 3'd0);
    issue(4'd11, OP_ACQUIRE, 4'd4, a, 3'd0);
    issue(4'd12, OP_ACQUIRE, 4'd5, a, 3'd0);
    idle();
    expect_response("first of two acquires", 4'd11, RSP_GRANT, 4'd4);
    expect_quiet("second of two acquires");
    issue(4'd11, OP_RELEASE, 4'd0, a, 3'd0);
    idle();
    expect_grant("hand-off to 12", 4'd12, 4'd5);
    issue(4'd12, OP_RELEASE, 4'd0, a, 3'd0);
    idle(3);

    // full set: three locked lines and a resident fourth
    begin
      logic [LINE_BITS-1:0] b [5];
      for (int i = 0; i < 5; i++) begin
        b[i] = line_of(100 + i, 9);
      end
      issue(C0, OP_READ, 4'd1, b[3], 3'd0);
      idle();
      expect_read("fourth line", C0, 4'd1, b[3], 3'd0);
      for (int i = 0; i < 3; i++) begin
        issue(4'(7 + i), OP_ACQUIRE, 4'(i), b[i], 3'd0);
        idle();
        expect_response("lock line of set", 4'(7 + i), RSP_GRANT, 4'(i));
      end
      count_before = event_count[EVT_REFUSE_SET];
      issue(4'd13, OP_ACQUIRE, 4'd6, b[3], 3'd0);
      idle();
      expect_response("full set", 4'd13, RSP_REFUSED, 4'd6);
      expect_event("full set", EVT_REFUSE_SET, count_before);
      issue(C0, OP_READ, 4'd2, b[4], 3'd1);
      idle();
      expect_read("fifth line of a locked set", C0, 4'd2, b[4], 3'd1);
      for (int i = 0; i < 3; i++) begin
        issue(4'(7 + i), OP_READ, 4'(i), b[i], 3'd7);
        idle();
        expect_read("locked line stays", 4'(7 + i), 4'(i), b[i], 3'd7);
        issue(4'(7 + i), OP_RELEASE, 4'd0, b[i], 3'd0);
        idle(2);
      end
    end

    // dirty eviction and refetch
    begin
      logic [LINE_BITS-1:0] c [5];
      int evictions_before;
      for (int i = 0; i < 5; i++) begin
        c[i] = line_of(200 + i, 12);
      end
      issue(4'd5, OP_WRITE, 4'd1, c[0], 3'd3, 8'hf0, 64'hdead_beef_0000_0000);
      idle();
      expect_response("store miss", 4'd5, RSP_ACK, 4'd1);
      evictions_before = evictions;
      for (int i = 1; i < 5; i++) begin
        issue(4'd5, OP_READ, 4'(i), c[i], 3'd0);
        idle();
        expect_read("fill the set", 4'd5, 4'(i), c[i], 3'd0);
      end
      if ((evictions != evictions_before + 1) || (last_evicted != c[0])) begin
        $error("dirty line not evicted");
        errors++;
      end
      issue(4'd5, OP_READ, 4'd6, c[0], 3'd3);
      idle();
      expect_read("refetch after eviction", 4'd5, 4'd6, c[0], 3'd3);
    end

    // misses under a miss, with a store queued behind the first
    begin
      logic [LINE_BITS-1:0] d0;
      logic [LINE_BITS-1:0] d1;
      logic [63:0]          old_value;
      d0 = line_of(300, 20);
      d1 = line_of(301, 21);
      fill_delay = 40;
      old_value = expected_word(d0, 3'd0);
      issue(4'd1, OP_READ, 4'd1, d0, 3'd0);
      issue(4'd2, OP_WRITE, 4'd2, d0, 3'd0, 8'h01, 64'h77);
      issue(4'd3, OP_READ, 4'd3, d1, 3'd6);
      issue(4'd2, OP_READ, 4'd4, d0, 3'd0);
      idle();
      fill_delay = 12;
      expect_response("miss 0", 4'd1, RSP_DATA, 4'd1, old_value);
      expect_response("store behind miss", 4'd2, RSP_ACK, 4'd2);
      expect_read("load behind store", 4'd2, 4'd4, d0, 3'd0);
      expect_read("miss 1", 4'd3, 4'd3, d1, 3'd6);
    end

    // output queue stopped: a release still hands over at once
    begin
      logic [LINE_BITS-1:0] e;
      e = line_of(400, 30);
      issue(4'd1, OP_ACQUIRE, 4'd1, e, 3'd0);
      idle();
      expect_response("lock e", 4'd1, RSP_GRANT, 4'd1);
      issue(4'd2, OP_ACQUIRE, 4'd2, e, 3'd0);
      idle(3);
      rsp_ready = 1'b0;
      for (int i = 0; i < 5; i++) begin
        issue(4'd5, OP_READ, 4'(i), a, 3'd1);
      end
      issue(4'd1, OP_RELEASE, 4'd0, e, 3'd0);
      idle();
      expect_grant("hand-off while stopped", 4'd2, 4'd2);
      if (grants.size() != 0) begin
        errors++;
      end
      rsp_ready = 1'b1;
      for (int i = 0; i < 5; i++) begin
        expect_read("stopped reads", 4'd5, 4'(i), a, 3'd1);
      end
      issue(4'd2, OP_RELEASE, 4'd0, e, 3'd0);
      idle(3);
    end

    // Full lock buffer. Every entry holds a waiter and a core waits at most once in a bank, so
    // the buffer can fill only with fewer entries than cores. Core 1 owns line 0 and core 0 the
    // others, and core i waits on line i.
    if (ENTRIES < NUM_CORES) begin
      logic [LINE_BITS-1:0] f [ENTRIES + 1];
      for (int i = 0; i <= ENTRIES; i++) begin
        f[i] = line_of(500 + i, 40 + i);
        issue((i == 0) ? 4'd1 : 4'd0, OP_ACQUIRE, 4'd1, f[i], 3'd0);
        idle();
        expect_response("lock for full buffer", (i == 0) ? 4'd1 : 4'd0, RSP_GRANT, 4'd1);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        issue(4'(i), OP_ACQUIRE, 4'd2, f[i], 3'd0);
        idle(2);
      end
      count_before = event_count[EVT_REFUSE_FULL];
      issue(4'(ENTRIES), OP_ACQUIRE, 4'd3, f[ENTRIES], 3'd0);
      idle();
      expect_response("full lock buffer", 4'(ENTRIES), RSP_REFUSED, 4'd3);
      expect_event("full lock buffer", EVT_REFUSE_FULL, count_before);
      if (status[5:0] != 6'(ENTRIES)) begin
        $error("status shows %0d entries in use", status[5:0]);
        errors++;
      end
    end

    // back-to-back hits are accepted and answered one a cycle
    begin
      longint first_accept;
      longint first_answer;
      for (int i = 0; i < 16; i++) begin
        issue(4'(i), OP_READ, 4'(i), a, 3'(i));
        if (i == 0) begin
          first_accept = accepted_at;
        end
      end
      idle();
      if (accepted_at - first_accept != 15) begin
        $error("16 hits took %0d cycles to be accepted", accepted_at - first_accept + 1);
        errors++;
      end
      for (int i = 0; i < 16; i++) begin
        expect_read("streamed hit", 4'(i), 4'(i), a, 3'(i), (i == 15) ? 5 : -1);
      end
    end

    expect_quiet("end", 20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
