module tb_top;
  import tywyn_pkg::*;

  localparam logic [3:0] TAG_STALL = 4'hf;
  localparam logic [3:0] TAG_BAD_RELEASE = 4'he;
  localparam logic [3:0] TAG_FILL = 4'hd;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #425;
    clk = 1'b1;
    #426;
    clk = 1'b0;
  end

  always begin
    #1250;
    hclk = ~hclk;
  end

  // design ports
  logic                          rst_n;
  logic                          hresetn;
  logic                          scan_en;
  logic                          test_mode;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic [NUM_CORES-1:0]          core_req_valid;
  logic [NUM_CORES*2-1:0]        core_req_op;
  logic [NUM_CORES*4-1:0]        core_req_tag;
  logic [NUM_CORES*ADDR_BITS-1:0] core_req_addr;
  logic [NUM_CORES*8-1:0]        core_req_be;
  logic [NUM_CORES*64-1:0]       core_req_wdata;
  logic [NUM_CORES-1:0]          core_req_stop;
  logic [NUM_CORES-1:0]          core_rsp_valid;
  logic [NUM_CORES*2-1:0]        core_rsp_kind;
  logic [NUM_CORES*4-1:0]        core_rsp_tag;
  logic [NUM_CORES*64-1:0]       core_rsp_rdata;
  logic [NUM_CORES-1:0]          core_rsp_stop;
  logic                          mu_out_valid;
  logic                          mu_out_ready;
  logic                          mu_out_cmd;
  logic [LINK_ADDR_BITS-1:0]     mu_out_addr;
  logic [LINK_ID_BITS-1:0]       mu_out_id;
  logic [LINK_BITS-1:0]          mu_out_data;
  logic                          mu_out_last;
  logic                          mu_in_valid;
  logic                          mu_in_ready;
  logic [LINK_ID_BITS-1:0]       mu_in_id;
  logic [LINK_BITS-1:0]          mu_in_data;
  logic                          mu_in_last;
  logic                          ahb_hsel;
  logic [11:0]                   ahb_haddr;
  logic [1:0]                    ahb_htrans;
  logic                          ahb_hwrite;
  logic [2:0]                    ahb_hsize;
  logic [31:0]                   ahb_hwdata;
  logic                          ahb_hreadyout;
  logic [31:0]                   ahb_hrdata;
  logic                          ahb_hresp;

  tywyn_l1 dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .core_req_valid(core_req_valid),
    .core_req_op   (core_req_op),
    .core_req_tag  (core_req_tag),
    .core_req_addr (core_req_addr),
    .core_req_be   (core_req_be),
    .core_req_wdata(core_req_wdata),
    .core_req_stop (core_req_stop),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_kind (core_rsp_kind),
    .core_rsp_tag  (core_rsp_tag),
    .core_rsp_rdata(core_rsp_rdata),
    .core_rsp_stop (core_rsp_stop),
    .mu_out_valid  (mu_out_valid),
    .mu_out_ready  (mu_out_ready),
    .mu_out_cmd    (mu_out_cmd),
    .mu_out_addr   (mu_out_addr),
    .mu_out_id     (mu_out_id),
    .mu_out_data   (mu_out_data),
    .mu_out_last   (mu_out_last),
    .mu_in_valid   (mu_in_valid),
    .mu_in_ready   (mu_in_ready),
    .mu_in_id      (mu_in_id),
    .mu_in_data    (mu_in_data),
    .mu_in_last    (mu_in_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  int errors = 0;
  int cycle = 0;
  int reset_end = 1_000_000;
  int ahb_waits = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // core request drivers
  typedef struct {
    logic [1:0]  op;
    logic [3:0]  tag;
    logic [32:0] addr;
    logic [7:0]  be;
    logic [63:0] wdata;
  } request_t;

  typedef struct {
    logic [3:0]  tag;
    logic [1:0]  kind;
    logic [63:0] rdata;
    int          launched;
  } expect_t;

  request_t pending  [NUM_CORES][$];
  expect_t  expected [NUM_CORES][$];
  int last_latency [NUM_CORES];
  int stop_cycles [NUM_CORES];
  int launched_count [NUM_CORES];
  int skid_launches [NUM_CORES];
  int response_cycle [NUM_CORES];
  int bank_requests [NUM_BANKS];
  int launch_cycle [NUM_CORES];
  bit real_bank = $test$plusargs("real_bank");

  function automatic logic [32:0] word_address(input logic [26:0] line, input logic [2:0] bank, input logic [2:0] word);
    return {line, bank, word};
  endfunction

  function automatic logic [63:0] read_pattern(input logic [32:0] addr);
    return {31'b0, addr[32:6], addr[2:0], 3'b000};
  endfunction

  task automatic send_expect(input int core, input logic [1:0] op, input logic [3:0] tag, input logic [32:0] addr,
                             input logic [63:0] wdata, input logic [1:0] kind, input logic [63:0] rdata);
    expect_t answer;
    send(core, op, tag, addr, wdata, 0);
    answer.tag = tag;
    answer.kind = kind;
    answer.rdata = rdata;
    answer.launched = -1;
    expected[core].push_back(answer);
  endtask

  task automatic send(input int core, input logic [1:0] op, input logic [3:0] tag, input logic [32:0] addr,
                      input logic [63:0] wdata, input bit answered);
    request_t request;
    expect_t answer;
    request.op = op;
    request.tag = tag;
    request.addr = addr;
    request.be = 8'hff;
    request.wdata = wdata;
    pending[core].push_back(request);
    if (answered) begin
      answer.tag = tag;
      answer.kind = (op == OP_READ) ? RSP_DATA : (op == OP_WRITE) ? RSP_ACK : RSP_GRANT;
      answer.rdata = (op == OP_READ) ? read_pattern(addr) : 64'h0;
      answer.launched = -1;
      expected[core].push_back(answer);
    end
  endtask

  // cores: outputs are sampled at the falling edge, inputs change just after the rising edge
  logic [NUM_CORES-1:0] stop_seen [3];
  logic [NUM_CORES-1:0] rsp_stop_seen [3];

  always begin
    @(negedge clk);
    cycle++;
    stop_seen[2] = stop_seen[1];
    stop_seen[1] = stop_seen[0];
    stop_seen[0] = core_req_stop;
    rsp_stop_seen[2] = rsp_stop_seen[1];
    rsp_stop_seen[1] = rsp_stop_seen[0];
    rsp_stop_seen[0] = core_rsp_stop;
    for (int i = 0; i < NUM_CORES; i++) begin
      if (core_req_stop[i]) begin
        stop_cycles[i]++;
      end
      if (core_req_stop[i] && core_req_valid[i]) begin
        skid_launches[i]++;
      end
      if (core_rsp_valid[i] === 1'b1) begin
        check_response(i);
      end
    end
    if (rst_n && cycle > reset_end + 8 && $isunknown({core_req_stop, core_rsp_valid, mu_out_valid, mu_in_ready})) begin
      fail("unknown control output after reset");
    end

    @(posedge clk);
    #1;
    for (int i = 0; i < NUM_CORES; i++) begin
      // the next cycle may carry a launch if stop was low two cycles before it
      if (pending[i].size() > 0 && !stop_seen[1][i] && rst_n) begin
        launch(i, cycle + 1);
      end else begin
        core_req_valid[i] = 1'b0;
        core_req_op[2*i +: 2] = 2'bxx;
        core_req_addr[ADDR_BITS*i +: ADDR_BITS] = 'x;
      end
    end
  end

  task automatic launch(input int i, input int when);
    request_t request;
    request = pending[i].pop_front();
    core_req_valid[i] = 1'b1;
    core_req_op[2*i +: 2] = request.op;
    core_req_tag[4*i +: 4] = request.tag;
    core_req_addr[ADDR_BITS*i +: ADDR_BITS] = request.addr;
    core_req_be[8*i +: 8] = request.be;
    core_req_wdata[64*i +: 64] = request.wdata;
    launched_count[i]++;
    launch_cycle[i] = when;
    bank_requests[request.addr[5:3]]++;
    for (int k = 0; k < expected[i].size(); k++) begin
      if (expected[i][k].tag == request.tag && expected[i][k].launched < 0) begin
        expected[i][k].launched = when;
        break;
      end
    end
  endtask

  task automatic check_response(input int i);
    bit found;
    found = 0;
    if (rsp_stop_seen[2][i]) begin
      fail($sformatf("core %0d got a response two cycles after its stop", i));
    end
    for (int k = 0; k < expected[i].size(); k++) begin
      if (expected[i][k].tag == core_rsp_tag[4*i +: 4] && expected[i][k].launched >= 0) begin
        found = 1;
        if (expected[i][k].kind != core_rsp_kind[2*i +: 2]) begin
          fail($sformatf("core %0d tag %0h kind %0d, expected %0d", i, expected[i][k].tag, core_rsp_kind[2*i +: 2], expected[i][k].kind));
        end
        if (expected[i][k].kind == RSP_DATA && expected[i][k].rdata != core_rsp_rdata[64*i +: 64]) begin
          fail($sformatf("core %0d tag %0h data %h, expected %h", i, expected[i][k].tag, core_rsp_rdata[64*i +: 64], expected[i][k].rdata));
        end
        if (expected[i][k].kind != RSP_DATA && core_rsp_rdata[64*i +: 64] != 64'h0) begin
          fail($sformatf("core %0d tag %0h carries data %h", i, expected[i][k].tag, core_rsp_rdata[64*i +: 64]));
        end
        last_latency[i] = cycle - expected[i][k].launched;
        response_cycle[i] = cycle;
        expected[i].delete(k);
        break;
      end
    end
    if (!found) begin
      fail($sformatf("core %0d unexpected response tag %0h", i, core_rsp_tag[4*i +: 4]));
    end
  endtask

  // miss unit: takes every beat and answers a fill request with four beats
  logic [LINK_ID_BITS-1:0] fill_id_queue [$];
  logic [29:0] fill_addr_seen;
  logic [3:0] fill_id_seen;
  int fill_requests = 0;
  int fill_beat = 0;
  int evict_beats = 0;
  logic [3:0] evict_id;
  int evict_order [$];
  int evict_first_cycle = -1;
  int evict_last_cycle = 0;
  int evict_beat_count = 0;

  always begin
    bit took_out;
    bit took_in;
    @(negedge clk);
    took_out = mu_out_valid && mu_out_ready;
    took_in = mu_in_valid && mu_in_ready;
    if (took_out && mu_out_cmd == LINK_FILL) begin
      fill_requests++;
      fill_addr_seen = mu_out_addr;
      fill_id_seen = mu_out_id;
      if (!mu_out_last || evict_beats != 0) begin
        fail("fill request beat malformed or inside an eviction");
      end
      fill_id_queue.push_back(mu_out_id);
    end else if (took_out) begin
      if (evict_beats != 0 && mu_out_id != evict_id) begin
        fail("eviction beats of two banks interleaved");
      end
      if (!real_bank && mu_out_data != LINK_BITS'(evict_beats)) begin
        fail($sformatf("eviction beat %0d carries %0h", evict_beats, mu_out_data));
      end
      evict_id = mu_out_id;
      evict_beats++;
      if (evict_first_cycle < 0) begin
        evict_first_cycle = cycle;
      end
      evict_last_cycle = cycle;
      evict_beat_count++;
      if (mu_out_last) begin
        if (evict_beats != 4) fail($sformatf("eviction of %0d beats", evict_beats));
        evict_order.push_back(int'(mu_out_id[3:1]));
        evict_beats = 0;
      end
    end

    @(posedge clk);
    #1;
    mu_out_ready = rst_n;
    if (took_in && fill_beat == 3) begin
      mu_in_valid = 1'b0;
      fill_beat = 0;
      void'(fill_id_queue.pop_front());
    end else if (took_in) begin
      fill_beat++;
      mu_in_data = {96'h0, 32'h5a00_0000 + 32'(fill_beat)};
      mu_in_last = (fill_beat == 3);
    end else if (!mu_in_valid && fill_id_queue.size() > 0 && rst_n) begin
      mu_in_valid = 1'b1;
      mu_in_id = fill_id_queue[0];
      mu_in_data = {96'h0, 32'h5a00_0000};
      mu_in_last = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail("unknown AHB-Lite output");
    end
  end

  // AHB-Lite master, one transfer at a time; outputs are sampled at the falling edge of hclk and
  // inputs change just after its rising edge, so an aligned call starts right after such an edge
  task automatic ahb_transfer(input bit aligned, input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    bit first_error;
    bit ready;
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ready = ahb_hreadyout;
    @(posedge hclk);
    #1;
    if (!ready) begin
      fail("address phase not taken");
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    first_error = 0;
    ahb_waits = 0;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      resp = ahb_hresp;
      if (ready) begin
        break;
      end
      if (resp) begin
        first_error = 1;
      end
      ahb_waits++;
      @(posedge hclk);
      #1;
    end
    if (resp && !first_error) begin
      fail("ERROR response without its first cycle");
    end
    if (resp && rdata != 32'h0) begin
      fail("read data during an ERROR response");
    end
  endtask

  // two reads, the second address phase in the completion cycle of the first
  task automatic ahb_read_pair(input logic [11:0] first, input logic [11:0] second,
                               output logic [31:0] first_data, output logic [31:0] second_data);
    bit ready;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = first;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      first_data = ahb_hrdata;
      if (ready) begin
        break;
      end
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = second;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      second_data = ahb_hrdata;
      if (ready) begin
        break;
      end
    end
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_expect(input bit aligned, input logic write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                            input logic [31:0] want, input logic want_resp, input string what);
    logic [31:0] rdata;
    logic resp;
    ahb_transfer(aligned, write, addr, size, wdata, rdata, resp);
    if (resp != want_resp) begin
      fail($sformatf("%s: response %0d, expected %0d", what, resp, want_resp));
    end else if (!write && !resp && rdata != want) begin
      fail($sformatf("%s: read %h, expected %h", what, rdata, want));
    end else begin
      $display("ok  %s", what);
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 0;
      for (int i = 0; i < NUM_CORES; i++) begin
        if (pending[i].size() > 0 || expected[i].size() > 0) begin
          busy = 1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    for (int i = 0; i < NUM_CORES; i++) begin
      if (pending[i].size() > 0 || expected[i].size() > 0) begin
        fail($sformatf("core %0d still has %0d requests and %0d responses outstanding", i, pending[i].size(), expected[i].size()));
        pending[i].delete();
        expected[i].delete();
      end
    end
  endtask

  task automatic check_reset_outputs(input string when);
    if (core_req_stop !== '1) fail({when, ": core_req_stop not high"});
    if (core_rsp_valid !== '0) fail({when, ": core_rsp_valid not low"});
    if (mu_out_valid !== 1'b0) fail({when, ": mu_out_valid not low"});
    if (mu_in_ready !== 1'b0) fail({when, ": mu_in_ready not low"});
  endtask

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] ERR_ADDR = 12'h004;
  localparam logic [31:0] ID_VALUE = {16'h7431, 8'h00, 8'(LB_ENTRIES)};

  initial begin
    int rise;
    int stop_low;
    int max_stop_run;
    logic [31:0] rdata;
    logic resp;

    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_req_valid = '0;
    core_req_op = '0;
    core_req_tag = '0;
    core_req_addr = '0;
    core_req_be = '0;
    core_req_wdata = '0;
    core_rsp_stop = '0;
    for (int k = 0; k < 3; k++) begin
      stop_seen[k] = '1;
      rsp_stop_seen[k] = '0;
    end
    mu_out_ready = 1'b0;
    mu_in_valid = 1'b0;
    mu_in_id = '0;
    mu_in_data = '0;
    mu_in_last = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // fabric reset ends while the core domain is held, first transfer on the next edge
    repeat (8) @(posedge hclk);
    check_reset_outputs("rst_n held");
    #1;
    hresetn = 1'b1;
    ahb_expect(1, 0, ID_ADDR, 3'd2, 0, 0, 1, "ERROR while rst_n is held, first transfer after hresetn");
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 0, 1, "ERROR while rst_n is held, second transfer");

    // core reset ends off the clock edge
    @(posedge clk);
    #300;
    rst_n = 1'b1;
    rise = cycle;
    reset_end = cycle;
    wait (core_req_stop != '1);
    stop_low = cycle - rise;
    if (core_req_stop !== '0) fail("ports leave reset in different cycles");
    if (stop_low > 8) fail($sformatf("core_req_stop low %0d cycles after rst_n", stop_low));
    $display("ok  core_req_stop low %0d cycles after rst_n rises", stop_low);

    // registers after reset
    @(posedge hclk);
    repeat (4) @(posedge hclk);
    ahb_expect(0, 0, ID_ADDR, 3'd2, 0, ID_VALUE, 0, "read of ID");
    $display("ok  read of ID took %0d wait states", ahb_waits);
    begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      ahb_read_pair(ID_ADDR, 12'h020, first_data, second_data);
      if (first_data != ID_VALUE || second_data != (real_bank ? 32'h0 : 32'h0000_0010)) begin
        fail($sformatf("back-to-back reads gave %h and %h", first_data, second_data));
      end else begin
        $display("ok  back-to-back reads of ID and STAT");
      end
    end
    ahb_expect(0, 0, 12'h010, 3'd2, 0, 0, 0, "unmapped read");
    ahb_expect(0, 0, 12'h002, 3'd2, 0, 0, 1, "misaligned read");
    ahb_expect(0, 0, ID_ADDR, 3'd1, 0, 0, 1, "halfword read");
    ahb_expect(0, 1, 12'h104, 3'd0, 32'hff, 0, 1, "byte write");

    if (real_bank) begin
      with_real_bank();
    end else if ($test$plusargs("random_ready")) begin
      with_random_traffic();
    end else begin
      with_stand_in();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // the real bank: a store and loads through a miss, and a lock hand-off
  task automatic with_real_bank();
    logic [32:0] store_addr;
    logic [32:0] lock_addr;
    store_addr = word_address(27'h000_0055, 3'd1, 3'd2);
    lock_addr = word_address(27'h000_0123, 3'd3, 3'd0);
    send_expect(0, OP_WRITE, 4'h1, store_addr, 64'h1122_3344_5566_7788, RSP_ACK, 64'h0);
    drain(400);
    send_expect(0, OP_READ, 4'h2, store_addr, 0, RSP_DATA, 64'h1122_3344_5566_7788);
    drain(100);
    $display("ok  store and load through bank 1 after a fill, load latency %0d", last_latency[0]);
    send_expect(0, OP_READ, 4'h3, word_address(27'h000_0055, 3'd1, 3'd0), 0, RSP_DATA, 64'h5a00_0000);
    send_expect(0, OP_READ, 4'h4, word_address(27'h000_0055, 3'd1, 3'd7), 0, RSP_DATA, 64'h0);
    drain(100);
    $display("ok  fill data of beats 0 and 3 read back");
    send_expect(2, OP_ACQUIRE, 4'h5, lock_addr, 0, RSP_GRANT, 64'h0);
    drain(400);
    $display("ok  acquire of a free line through a miss");
    send(5, OP_ACQUIRE, 4'h6, lock_addr, 0, 0);
    wait_clk(20);
    if (response_cycle[5] != 0) fail("second acquire answered while the line is held");
    begin
      expect_t answer;
      answer.tag = 4'h6;
      answer.kind = RSP_GRANT;
      answer.rdata = 64'h0;
      answer.launched = 0;
      expected[5].push_back(answer);
    end
    send(2, OP_RELEASE, 4'h7, lock_addr, 0, 0);
    drain(100);
    if (response_cycle[5] - launch_cycle[2] > 6) fail($sformatf("release to grant %0d cycles", response_cycle[5] - launch_cycle[2]));
    $display("ok  release hands the lock to port 5 after %0d cycles", response_cycle[5] - launch_cycle[2]);
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd1, 3'd2, 0, 32'(bank_requests[1]), 0, "CNT accepted of bank 1");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd3 + 12'd4 * 12'd2, 3'd2, 0, 32'h1, 0, "CNT parked of bank 3");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd3 + 12'd4 * 12'd3, 3'd2, 0, 32'h1, 0, "CNT hand-off of bank 3");
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 32'h0, 0, "ERR clear");
    send(1, OP_RELEASE, 4'h8, lock_addr, 0, 0);
    wait_clk(30);
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 32'h8, 0, "ERR bit 3 after a release by a core that holds no lock");

    // releases of two held lines of one bank in consecutive cycles, each with a waiter
    for (int gap = 0; gap < 3; gap++) begin
      logic [32:0] first_line;
      logic [32:0] second_line;
      int first_release;
      int second_release;
      first_line = word_address(27'h000_0200 + 27'(gap), 3'd2, 3'd0);
      second_line = word_address(27'h000_0300 + 27'(gap), 3'd2, 3'd0);
      send_expect(6, OP_ACQUIRE, 4'h1, first_line, 0, RSP_GRANT, 64'h0);
      send_expect(7, OP_ACQUIRE, 4'h1, second_line, 0, RSP_GRANT, 64'h0);
      drain(400);
      send(8, OP_ACQUIRE, 4'h2, first_line, 0, 0);
      send(9, OP_ACQUIRE, 4'h2, second_line, 0, 0);
      wait_clk(20);
      for (int c = 8; c < 10; c++) begin
        expect_t answer;
        answer.tag = 4'h2;
        answer.kind = RSP_GRANT;
        answer.rdata = 64'h0;
        answer.launched = 0;
        expected[c].push_back(answer);
      end
      send(6, OP_RELEASE, 4'h3, first_line, 0, 0);
      wait_clk(gap);
      send(7, OP_RELEASE, 4'h3, second_line, 0, 0);
      drain(100);
      first_release = response_cycle[8] - launch_cycle[6];
      second_release = response_cycle[9] - launch_cycle[7];
      // the bound is not stated for two releases launched in the same cycle
      if (gap > 0 && (first_release > 6 || second_release > 6)) fail($sformatf("releases %0d cycles apart: grants after %0d and %0d cycles", launch_cycle[7] - launch_cycle[6], first_release, second_release));
      $display("ok  releases %0d cycles apart in bank 2: grants after %0d and %0d cycles", launch_cycle[7] - launch_cycle[6], first_release, second_release);
      send(8, OP_RELEASE, 4'h4, first_line, 0, 0);
      send(9, OP_RELEASE, 4'h4, second_line, 0, 0);
      wait_clk(20);
    end
  endtask

  function automatic logic [3:0] free_tag(input int core);
    for (int t = 0; t < 16; t++) begin
      bit used;
      used = 0;
      for (int k = 0; k < expected[core].size(); k++) begin
        if (expected[core][k].tag == 4'(t)) begin
          used = 1;
        end
      end
      if (!used) begin
        return 4'(t);
      end
    end
    return 4'hf;
  endfunction

  // random traffic from every core while the stand-in banks take requests and releases at random
  task automatic with_random_traffic();
    int requests_each;
    int answered;
    bit traffic_done;
    requests_each = 150;
    answered = 0;
    traffic_done = 0;
    fork
      begin
        for (int i = 0; i < NUM_CORES; i++) begin
          fork
            automatic int core = i;
            for (int k = 0; k < requests_each; k++) begin
              logic [1:0] op;
              logic [32:0] addr;
              while (expected[core].size() + pending[core].size() >= 12) begin
                @(posedge clk);
              end
              op = 2'($urandom % 4);
              addr = word_address(27'($urandom), 3'($urandom % 8), 3'($urandom % 8));
              send_expect(core, op, free_tag(core), addr, {$urandom, $urandom},
                          (op == OP_READ) ? RSP_DATA : (op == OP_ACQUIRE) ? RSP_GRANT : RSP_ACK,
                          (op == OP_READ) ? read_pattern(addr) : 64'h0);
              if ($urandom % 4 == 0) begin
                wait_clk($urandom % 4);
              end
            end
          join_none
        end
        wait fork;
        traffic_done = 1;
      end
      while (!traffic_done) begin
        @(posedge clk);
        #1;
        for (int i = 0; i < NUM_CORES; i++) begin
          if ($urandom % 8 == 0) begin
            core_rsp_stop[i] = !core_rsp_stop[i];
          end
        end
      end
    join
    @(posedge clk);
    #1;
    core_rsp_stop = '0;
    drain(3000);
    for (int i = 0; i < NUM_CORES; i++) begin
      answered += launched_count[i];
    end
    $display("ok  random traffic, %0d requests launched and answered", answered);
  endtask

  // the stand-in bank: ports, crossbars, link and registers in detail
  task automatic with_stand_in();
    logic [31:0] rdata;
    logic resp;

    // one request of each kind, idle system
    wait_clk(2);
    send(3, OP_READ, 4'h1, word_address(27'h123_4567, 3'd2, 3'd5), 0, 1);
    drain(40);
    if (last_latency[3] != 7) fail($sformatf("read latency %0d", last_latency[3]));
    $display("ok  read through port 3 and bank 2, latency %0d", last_latency[3]);
    send(4, OP_WRITE, 4'h2, word_address(27'h000_0042, 3'd6, 3'd1), 64'h0123_4567_89ab_cdef, 1);
    drain(40);
    if (last_latency[4] != 6) fail($sformatf("write latency %0d", last_latency[4]));
    $display("ok  write acknowledge, latency %0d", last_latency[4]);
    send(7, OP_ACQUIRE, 4'h3, word_address(27'h000_0777, 3'd1, 3'd0), 0, 1);
    drain(40);
    if (last_latency[7] != 5) fail($sformatf("grant latency %0d", last_latency[7]));
    $display("ok  grant, latency %0d", last_latency[7]);

    // protocol-error event of bank 3, then the sticky bit and its clear
    send(1, OP_RELEASE, TAG_BAD_RELEASE, word_address(27'h000_0001, 3'd3, 3'd0), 0, 0);
    wait_clk(20);
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 32'h0000_0008, 0, "ERR bit 3 set");
    ahb_expect(0, 1, ERR_ADDR, 3'd2, 32'h0000_0001, 0, 0, "ERR write of another bit");
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 32'h0000_0008, 0, "ERR bit 3 still set");
    ahb_expect(0, 1, ERR_ADDR, 3'd2, 32'hffff_ffff, 0, 0, "ERR write one to clear");
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 32'h0000_0000, 0, "ERR cleared");
    ahb_expect(0, 0, 12'h020 + 12'd4 * 12'd2, 3'd2, 0, 32'h0000_0011, 0, "STAT of bank 2");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd2, 3'd2, 0, 32'(bank_requests[2]), 0, "CNT accepted of bank 2");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd3 + 12'd4 * 12'd6, 3'd2, 0, 32'h0000_0001, 0, "CNT protocol error of bank 3");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd3 + 12'd4 * 12'd7, 3'd2, 0, 32'h0000_0000, 0, "CNT of event 7 reads zero");

    // request stop/go: bank 1 stalls, so port 0 fills its queue and its skid
    stop_cycles[0] = 0;
    launched_count[0] = 0;
    skid_launches[0] = 0;
    send(0, OP_READ, TAG_STALL, word_address(27'h000_0100, 3'd1, 3'd0), 0, 1);
    for (int k = 0; k < 12; k++) begin
      send(0, OP_READ, 4'(k), word_address(27'h000_0200 + 27'(k), 3'd1, 3'(k)), 0, 1);
    end
    drain(200);
    if (stop_cycles[0] == 0) fail("port 0 never raised core_req_stop");
    if (skid_launches[0] < 2) fail("port 0 skid entries not used");
    $display("ok  request stop/go, %0d requests, %0d into the skid, stop high for %0d cycles", launched_count[0], skid_launches[0], stop_cycles[0]);

    // a release waiting beside reads for the same bank is served first
    send(0, OP_READ, TAG_STALL, word_address(27'h000_0600, 3'd0, 3'd0), 0, 1);
    wait_clk(6);
    for (int i = 1; i < 5; i++) begin
      send(i, OP_READ, 4'h1, word_address(27'h000_0610 + 27'(i), 3'd0, 3'd1), 0, 1);
    end
    send(5, OP_RELEASE, 4'hc, word_address(27'h000_0620, 3'd0, 3'd0), 0, 0);
    begin
      expect_t answer;
      answer.tag = 4'hc;
      answer.kind = RSP_ACK;
      answer.rdata = 64'h0;
      answer.launched = -1;
      expected[5].push_back(answer);
    end
    drain(100);
    for (int i = 1; i < 5; i++) begin
      if (response_cycle[i] <= response_cycle[5]) fail($sformatf("read of port %0d served ahead of the release", i));
    end
    $display("ok  release served ahead of four waiting reads");

    // a grant leaves ahead of a waiting response of a bank that the arbiter would favour
    core_rsp_stop[9] = 1'b1;
    wait_clk(3);
    send(9, OP_READ, 4'h1, word_address(27'h000_0700, 3'd2, 3'd4), 0, 1);
    send(9, OP_ACQUIRE, 4'h2, word_address(27'h000_0701, 3'd3, 3'd0), 0, 1);
    wait_clk(15);
    @(posedge clk);
    #1;
    core_rsp_stop[9] = 1'b0;
    wait (expected[9].size() == 1);
    if (expected[9][0].tag != 4'h1) fail("read data left ahead of the grant");
    drain(50);
    $display("ok  grant served ahead of a waiting read response");

    // response stop/go: port 5 stops while six banks answer it, port 6 toggles its stop
    core_rsp_stop[5] = 1'b1;
    wait_clk(3);
    for (int b = 0; b < 6; b++) begin
      send(5, OP_READ, 4'(b), word_address(27'h000_0300 + 27'(b), 3'(b), 3'd2), 0, 1);
    end
    for (int k = 0; k < 12; k++) begin
      send(6, OP_READ, 4'(k), word_address(27'h000_0400 + 27'(k), 3'(k % 8), 3'd3), 0, 1);
    end
    for (int t = 0; t < 40; t++) begin
      @(posedge clk);
      #1;
      core_rsp_stop[6] = (t % 5 < 2);
      if (t == 30) begin
        if (expected[5].size() != 6) fail("port 5 answered while stopped");
        core_rsp_stop[5] = 1'b0;
      end
    end
    core_rsp_stop[6] = 1'b0;
    drain(100);
    $display("ok  response stop/go on ports 5 and 6");

    // fill through the link: bank 5 sends a fill request, the miss unit answers with four beats
    send(2, OP_READ, TAG_FILL, word_address(27'h02a_aaaa, 3'd5, 3'd0), 0, 0);
    begin
      expect_t answer;
      answer.tag = TAG_FILL;
      answer.kind = RSP_DATA;
      answer.rdata = 64'h5a00_0000;
      answer.launched = -1;
      expected[2].push_back(answer);
    end
    drain(100);
    if (fill_requests != 1) fail($sformatf("%0d fill requests on the link", fill_requests));
    if (fill_addr_seen != {27'h02a_aaaa, 3'd5}) fail($sformatf("mu_out_addr %h", fill_addr_seen));
    if (fill_id_seen != {3'd5, 1'b1}) fail($sformatf("mu_out_id %h", fill_id_seen));
    $display("ok  fill request and fill data through the link");

    // every bank evicts at once; each should get an eighth of the link
    for (int b = 0; b < NUM_BANKS; b++) begin
      send(8 + b, OP_WRITE, TAG_FILL, word_address(27'h000_0500, 3'(b), 3'd0), 0, 1);
    end
    drain(100);
    wait_clk(1000);
    if (evict_order.size() != 24 * NUM_BANKS) fail($sformatf("%0d evictions seen", evict_order.size()));
    begin
      int share [NUM_BANKS];
      string shares;
      for (int b = 0; b < NUM_BANKS; b++) share[b] = 0;
      for (int k = 0; k < 128 && k < evict_order.size(); k++) share[evict_order[k]]++;
      shares = "";
      for (int b = 0; b < NUM_BANKS; b++) begin
        shares = {shares, $sformatf(" %0d", share[b])};
        if (share[b] < 14 || share[b] > 18) fail($sformatf("bank %0d got %0d of the first 128 evictions", b, share[b]));
      end
      $display("ok  link shares of the first 128 evictions, banks 0 to 7:%s", shares);
      $display("ok  %0d eviction beats in %0d cycles", evict_beat_count, evict_last_cycle - evict_first_cycle + 1);
      if (evict_last_cycle - evict_first_cycle + 1 > evict_beat_count + 8) fail("the link idled during the evictions");
    end

    // fabric reset alone, then transfers in the first cycle after it
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_expect(1, 0, ID_ADDR, 3'd2, 0, ID_VALUE, 0, "read of ID in the first cycle after hresetn");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd2, 3'd2, 0, 32'(bank_requests[2]), 0, "CNT kept through hresetn");
    send(1, OP_RELEASE, TAG_BAD_RELEASE, word_address(27'h000_0001, 3'd4, 3'd0), 0, 0);
    wait_clk(20);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_expect(1, 1, ERR_ADDR, 3'd2, 32'h0000_0010, 0, 0, "ERR clear in the first cycle after hresetn");
    ahb_expect(0, 0, ERR_ADDR, 3'd2, 0, 32'h0000_0000, 0, "ERR read back");

    // core reset alone: ERROR while it is held, OKAY soon after
    @(posedge clk);
    rst_n = 1'b0;
    wait_clk(20);
    check_reset_outputs("rst_n asserted again");
    ahb_expect(0, 0, ID_ADDR, 3'd2, 0, 0, 1, "ERROR while rst_n is held again");
    wait_clk(2);
    rst_n = 1'b1;
    wait (core_req_stop == '0);
    repeat (5) @(posedge hclk);
    ahb_expect(0, 0, ID_ADDR, 3'd2, 0, ID_VALUE, 0, "read of ID after the core reset");
    ahb_expect(0, 0, 12'h100 + 12'd32 * 12'd2, 3'd2, 0, 32'h0000_0000, 0, "CNT cleared by rst_n");

    // both resets, rst_n two hclk cycles after hresetn, a transfer in the first cycle after hresetn
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_expect(1, 0, ID_ADDR, 3'd2, 0, 0, 1, "ERROR in the first transfer after hresetn, rst_n low for two hclk cycles");
    wait_clk(12);
    rst_n = 1'b1;
    wait (core_req_stop == '0);
    repeat (4) @(posedge hclk);
    ahb_expect(0, 0, ID_ADDR, 3'd2, 0, ID_VALUE, 0, "read of ID after both resets");

    // each reset at every point of a transfer, then a clean transfer
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ahb_transfer(0, offset % 2, (offset % 2) ? ERR_ADDR : ID_ADDR, 3'd2, 32'h0, rdata, resp);
        begin
          #(offset * 617);
          hresetn = 1'b0;
          repeat (4) @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      wait_clk(3);
      ahb_expect(0, 0, ID_ADDR, 3'd2, 0, ID_VALUE, 0, $sformatf("read of ID after hresetn at offset %0d", offset));
    end
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ahb_transfer(0, offset % 2, (offset % 2) ? ERR_ADDR : ID_ADDR, 3'd2, 32'h0, rdata, resp);
        begin
          #(offset * 617);
          rst_n = 1'b0;
          wait_clk(16);
          #1;
          rst_n = 1'b1;
        end
      join
      wait (core_req_stop == '0);
      repeat (5) @(posedge hclk);
      ahb_expect(0, 0, ID_ADDR, 3'd2, 0, ID_VALUE, 0, $sformatf("read of ID after rst_n at offset %0d", offset));
    end
  endtask

  // watchdog
  initial begin
    #10_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
