`timescale 1ns/1ps

module bank_random_tb
  import tywyn_pkg::*;
#(
  parameter int ENTRIES = LB_ENTRIES
);

  localparam int SETS_USED = 3;
  localparam int TAGS_USED = 6;
  localparam int LINES_USED = SETS_USED * TAGS_USED;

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

  int     errors = 0;
  longint cycle = 0;
  int     seed = 1;
  int     requests = 3000;
  int     pool = LINES_USED;
  bit     stall = 1'b0;
  int     stall_left = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

  function automatic logic [LINE_BITS-1:0] line_of(int index);
    return {TAG_BITS'(index / SETS_USED + 1), SET_BITS'(index % SETS_USED)};
  endfunction

  function automatic int index_of(logic [LINE_BITS-1:0] line);
    return (int'(line[LINE_BITS-1:SET_BITS]) - 1) * SETS_USED + int'(line[SET_BITS-1:0]);
  endfunction

  // memory behind the link, and the value each word must read in accept order
  logic [511:0] memory [LINES_USED];
  logic [63:0]  golden [LINES_USED][8];

  initial begin
    for (int l = 0; l < LINES_USED; l++) begin
      for (int w = 0; w < 8; w++) begin
        memory[l][64*w +: 64] = {8'hc3, 8'(l), 8'(w), 40'(l * 977 + w * 131)};
        golden[l][w] = memory[l][64*w +: 64];
      end
    end
  end

  // miss unit with random delays
  typedef struct {
    int     index;
    logic   buffer;
    longint due;
  } fill_t;

  fill_t        fills [$];
  logic [511:0] evict_data;
  int           evict_beat = 0;
  int           fill_beat = 0;
  int           outstanding_fills [2] = '{0, 0};

  always @(negedge clk) begin
    link_out_ready = ($urandom_range(0, 3) != 0);
    if (rst_n && link_out_valid && link_out_ready) begin
      if (link_out_cmd == LINK_EVICT) begin
        evict_data[128*evict_beat +: 128] = link_out_data;
        if (link_out_last) begin
          memory[index_of(link_out_line)] = evict_data;
          evict_beat = 0;
        end else begin
          evict_beat++;
        end
      end else begin
        if (outstanding_fills[link_out_buf] != 0) begin
          $error("second fill for line buffer %0d", link_out_buf);
          errors++;
        end
        outstanding_fills[link_out_buf]++;
        fills.push_back('{index: index_of(link_out_line), buffer: link_out_buf,
                          due: cycle + 2 + $urandom_range(0, 40)});
      end
    end
  end

  // fills may return out of order: pick the first one that is due
  int fill_pick = -1;
  bit fill_moves = 1'b0;

  always @(negedge clk) begin
    if (fill_moves) begin
      if (fill_beat == 3) begin
        outstanding_fills[fills[fill_pick].buffer]--;
        fills.delete(fill_pick);
        fill_pick = -1;
        fill_beat = 0;
      end else begin
        fill_beat++;
      end
    end
    if (fill_pick < 0) begin
      for (int f = fills.size() - 1; f >= 0; f--) begin
        if (fills[f].due <= cycle) begin
          fill_pick = f;
        end
      end
    end
    link_in_valid = 1'b0;
    link_in_last = 1'b0;
    if (fill_pick >= 0) begin
      link_in_valid = 1'b1;
      link_in_buf = fills[fill_pick].buffer;
      link_in_data = memory[fills[fill_pick].index][128*fill_beat +: 128];
      link_in_last = (fill_beat == 3);
    end
    fill_moves = link_in_valid && link_in_ready;
  end

  // cores
  typedef struct {
    logic [1:0]  kind;
    logic [3:0]  tag;
    logic [63:0] rdata;
  } expect_t;

  expect_t expected [NUM_CORES][$];
  logic [3:0] next_tag [NUM_CORES];
  int  acquire_line [NUM_CORES];
  int  owned_line [NUM_CORES];
  int  owner [LINES_USED];
  int  grants = 0;
  int  refusals = 0;
  int  parks = 0;
  int  resets = 0;
  int  max_entries = 0;
  int  release_wait = 0;
  int  reset_cycles = 0;

  initial begin
    for (int c = 0; c < NUM_CORES; c++) begin
      acquire_line[c] = -1;
      owned_line[c] = -1;
      next_tag[c] = '0;
    end
    for (int l = 0; l < LINES_USED; l++) begin
      owner[l] = -1;
    end
  end

  task automatic take_grant(input int core, input string how);
    int l;
    l = acquire_line[core];
    if (l < 0) begin
      $error("%s to core %0d, which has no acquire outstanding", how, core);
      errors++;
      return;
    end
    if (owner[l] >= 0) begin
      $error("%s of line %0d to core %0d while core %0d holds it", how, l, core, owner[l]);
      errors++;
    end
    owner[l] = core;
    owned_line[core] = l;
    acquire_line[core] = -1;
    grants++;
  endtask

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
    end else if (stall && ($urandom_range(0, 499) == 0)) begin
      stall_left = $urandom_range(50, 200);
    end
    rsp_ready = (stall_left == 0) && ($urandom_range(0, 7) != 0);
    gnt_ready = ($urandom_range(0, 3) != 0);
    if (rst_n && rsp_valid && rsp_ready) begin
      int c;
      c = rsp_core;
      if (expected[c].size() == 0) begin
        $error("core %0d: unexpected response kind %0d tag %0d", c, rsp_kind, rsp_tag);
        errors++;
      end else begin
        expect_t e;
        int      found;
        // a miss may be overtaken by later requests to other lines, so answers match by tag
        found = 0;
        for (int i = 0; i < expected[c].size(); i++) begin
          if (expected[c][i].tag == rsp_tag) begin
            found = i;
          end
        end
        e = expected[c][found];
        expected[c].delete(found);
        if (e.kind == 2'd3) begin
          if (rsp_kind == RSP_GRANT) begin
            take_grant(c, "grant");
          end else if (rsp_kind == RSP_REFUSED) begin
            acquire_line[c] = -1;
            refusals++;
          end else begin
            $error("core %0d: acquire answered with kind %0d", c, rsp_kind);
            errors++;
          end
          if ((e.tag != rsp_tag) || (rsp_rdata != '0)) begin
            $error("core %0d: acquire answer tag %0d, expected %0d", c, rsp_tag, e.tag);
            errors++;
          end
        end else if ((e.kind != rsp_kind) || (e.tag != rsp_tag) || (e.rdata != rsp_rdata)) begin
          $error("core %0d: got kind %0d tag %0d data %h, expected kind %0d tag %0d data %h", c, rsp_kind,
                 rsp_tag, rsp_rdata, e.kind, e.tag, e.rdata);
          errors++;
        end
      end
    end
    if (rst_n && gnt_valid && gnt_ready) begin
      int c;
      c = gnt_core;
      if ((expected[c].size() == 0) || (expected[c][0].kind != 2'd3) || (expected[c][0].tag != gnt_tag)) begin
        $error("core %0d: hand-off grant tag %0d not expected", c, gnt_tag);
        errors++;
      end else begin
        void'(expected[c].pop_front());
      end
      take_grant(c, "hand-off");
    end
    if (rst_n && event_pulse[EVT_PARK]) begin
      parks++;
    end
    if (status[5:0] > max_entries) begin
      max_entries = status[5:0];
    end
    if (status[5:0] > 6'(NUM_CORES)) begin
      $error("%0d lock-buffer entries in use, more than the cores that can wait", status[5:0]);
      errors++;
    end
    if (rst_n && event_pulse[EVT_PROTOCOL]) begin
      $error("protocol-error event from well-behaved cores");
      errors++;
    end
  end

  // an acquire waits in the expected list as kind 3 until its grant or refusal arrives
  task automatic issue_one(input bit draining);
    int          c;
    int          l;
    int          w;
    int          choice;
    logic [1:0]  op;
    logic [7:0]  be;
    logic [63:0] data;
    int          waited;
    c = $urandom_range(0, NUM_CORES - 1);
    l = $urandom_range(0, pool - 1);
    w = $urandom_range(0, 7);
    choice = $urandom_range(0, 99);
    if (acquire_line[c] >= 0) begin
      return;
    end
    if (owned_line[c] >= 0 && (draining || (choice < 8))) begin
      op = OP_RELEASE;
      l = owned_line[c];
    end else if (draining) begin
      return;
    end else if (choice < 45) begin
      op = OP_READ;
    end else if (choice < 85) begin
      op = OP_WRITE;
    end else if ((owned_line[c] < 0) && (expected[c].size() == 0)) begin
      op = OP_ACQUIRE;
    end else begin
      op = OP_READ;
    end
    if ((op != OP_RELEASE) && (expected[c].size() >= 4)) begin
      return;
    end
    be = 8'($urandom());
    data = {$urandom(), $urandom()};
    req_valid = 1'b1;
    req_core = 4'(c);
    req_op = op;
    req_tag = next_tag[c];
    req_line = line_of(l);
    req_word = 3'(w);
    req_be = be;
    req_wdata = data;
    waited = 0;
    // a release is also taken by the bank's release slot
    while (!(req_ready || ((op == OP_RELEASE) && req_release_ready))) begin
      @(negedge clk);
      waited++;
    end
    if ((op == OP_RELEASE) && (waited > release_wait)) begin
      release_wait = waited;
    end
    case (op)
      OP_READ: begin
        expected[c].push_back('{kind: RSP_DATA, tag: next_tag[c], rdata: golden[l][w]});
      end
      OP_WRITE: begin
        for (int b = 0; b < 8; b++) begin
          if (be[b]) begin
            golden[l][w][8*b +: 8] = data[8*b +: 8];
          end
        end
        expected[c].push_back('{kind: RSP_ACK, tag: next_tag[c], rdata: '0});
      end
      OP_ACQUIRE: begin
        acquire_line[c] = l;
        expected[c].push_back('{kind: 2'd3, tag: next_tag[c], rdata: '0});
      end
      default: begin
        owner[l] = -1;
        owned_line[c] = -1;
      end
    endcase
    next_tag[c] = next_tag[c] + 4'd1;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // reset in mid-traffic: everything in flight is abandoned and the cache is empty after it
  task automatic mid_reset();
    repeat ($urandom_range(0, 5)) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) begin
      @(negedge clk);
      if (rst_n == 1'b0 && (cycle > 0) && (req_ready || rsp_valid || gnt_valid || link_out_valid || link_in_ready) &&
          (reset_cycles >= 2)) begin
        $error("outputs active in reset");
        errors++;
      end
      reset_cycles++;
    end
    fills.delete();
    fill_pick = -1;
    fill_moves = 1'b0;
    fill_beat = 0;
    evict_beat = 0;
    outstanding_fills = '{0, 0};
    link_in_valid = 1'b0;
    for (int c = 0; c < NUM_CORES; c++) begin
      expected[c].delete();
      acquire_line[c] = -1;
      owned_line[c] = -1;
    end
    for (int l = 0; l < LINES_USED; l++) begin
      owner[l] = -1;
      for (int w = 0; w < 8; w++) begin
        golden[l][w] = memory[l][64*w +: 64];
      end
    end
    reset_cycles = 0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (status != '0) begin
      $error("status %h after reset", status);
      errors++;
    end
    resets++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("requests=%d", requests));
    void'($value$plusargs("pool=%d", pool));
    stall = $test$plusargs("stall");
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int r = 0; r < requests; r++) begin
      if ($test$plusargs("reset") && (r % 1000 == 500)) begin
        req_valid = 1'b0;
        mid_reset();
      end
      issue_one(1'b0);
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
    end
    for (int r = 0; r < 4000; r++) begin
      int busy;
      issue_one(1'b1);
      @(negedge clk);
      busy = 0;
      for (int c = 0; c < NUM_CORES; c++) begin
        busy += expected[c].size() + ((owned_line[c] >= 0) ? 1 : 0);
      end
      if (busy == 0) begin
        break;
      end
    end
    repeat (50) @(negedge clk);
    for (int c = 0; c < NUM_CORES; c++) begin
      if ((expected[c].size() != 0) || (owned_line[c] >= 0) || (acquire_line[c] >= 0)) begin
        $error("core %0d left with %0d answers missing", c, expected[c].size());
        errors++;
      end
    end
    if (status != '0) begin
      $error("status %h after the drain", status);
      errors++;
    end
    $display("random: %0d grants, %0d refusals, %0d parks, %0d resets, %0d cycles, at most %0d entries, %0d cycles of the longest wait of a release at the pins",
             grants, refusals, parks, resets, cycle, max_entries, release_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
