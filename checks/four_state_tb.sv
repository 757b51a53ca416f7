`timescale 1ns/1ps

module four_state_tb;
  import tywyn_pkg::*;

  localparam real CLK_PERIOD = 0.851;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RST_CLK_CYCLES = 16;
  localparam int RST_HCLK_CYCLES = 4;
  localparam int SETTLE_CYCLES = 120;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic [NUM_CORES-1:0] core_req_valid = '0;
  logic [NUM_CORES*2-1:0] core_req_op = '0;
  logic [NUM_CORES*4-1:0] core_req_tag = '0;
  logic [NUM_CORES*ADDR_BITS-1:0] core_req_addr = '0;
  logic [NUM_CORES*8-1:0] core_req_be = '0;
  logic [NUM_CORES*64-1:0] core_req_wdata = '0;
  logic [NUM_CORES-1:0] core_req_stop;
  logic [NUM_CORES-1:0] core_rsp_valid;
  logic [NUM_CORES*2-1:0] core_rsp_kind;
  logic [NUM_CORES*4-1:0] core_rsp_tag;
  logic [NUM_CORES*64-1:0] core_rsp_rdata;
  logic mu_out_valid;
  logic mu_out_cmd;
  logic [LINK_ADDR_BITS-1:0] mu_out_addr;
  logic [LINK_ID_BITS-1:0] mu_out_id;
  logic [LINK_BITS-1:0] mu_out_data;
  logic mu_out_last;
  logic mu_in_valid = 1'b0;
  logic mu_in_ready;
  logic [LINK_ID_BITS-1:0] mu_in_id = '0;
  logic [LINK_BITS-1:0] mu_in_data = '0;
  logic mu_in_last = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  tywyn_l1 u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .core_req_valid (core_req_valid),
    .core_req_op    (core_req_op),
    .core_req_tag   (core_req_tag),
    .core_req_addr  (core_req_addr),
    .core_req_be    (core_req_be),
    .core_req_wdata (core_req_wdata),
    .core_req_stop  (core_req_stop),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_kind  (core_rsp_kind),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_stop  ('0),
    .mu_out_valid   (mu_out_valid),
    .mu_out_ready   (1'b1),
    .mu_out_cmd     (mu_out_cmd),
    .mu_out_addr    (mu_out_addr),
    .mu_out_id      (mu_out_id),
    .mu_out_data    (mu_out_data),
    .mu_out_last    (mu_out_last),
    .mu_in_valid    (mu_in_valid),
    .mu_in_ready    (mu_in_ready),
    .mu_in_id       (mu_in_id),
    .mu_in_data     (mu_in_data),
    .mu_in_last     (mu_in_last),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (ahb_hreadyout === 1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // clocks, hclk offset so that the edges never line up
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // unknown control outputs, sampled in their own clock domain
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  string phase = "power-on";

  task automatic report_unknown(string signal, logic [NUM_CORES-1:0] value);
    unknown++;
    if (unknown <= 20) begin
      $display("unknown %s = %b at %0t ps after %s", signal, value, $time, phase);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(core_req_stop)) report_unknown("core_req_stop", core_req_stop);
      if ($isunknown(core_rsp_valid)) report_unknown("core_rsp_valid", core_rsp_valid);
      if ($isunknown(mu_out_valid)) report_unknown("mu_out_valid", NUM_CORES'(mu_out_valid));
      if ($isunknown(mu_in_ready)) report_unknown("mu_in_ready", NUM_CORES'(mu_in_ready));
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", NUM_CORES'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", NUM_CORES'(ahb_hresp));
    end
  end

  // traffic seen, so that a quiet run cannot pass unnoticed
  int responses = 0;
  int link_beats = 0;
  int ahb_done = 0;
  always @(posedge clk) begin
    if (!$isunknown(core_rsp_valid)) responses += $countones(core_rsp_valid);
    if (mu_out_valid === 1'b1) link_beats++;
  end

  // miss unit: takes every beat and answers each fill request with four beats
  logic [LINK_ID_BITS-1:0] fills[$];
  always @(posedge clk) begin
    if (!rst_n) begin
      fills.delete();
    end else if (mu_out_valid === 1'b1 && mu_out_cmd === LINK_FILL) begin
      fills.push_back(mu_out_id);
    end
  end

  initial begin
    int beat;
    forever begin
      @(posedge clk);
      if (rst_n && fills.size() > 0) begin
        mu_in_id <= fills.pop_front();
        for (beat = 0; beat < 4; beat++) begin
          mu_in_valid <= 1'b1;
          mu_in_data <= {4{32'h5a00_0000 | beat}};
          mu_in_last <= (beat == 3);
          do @(posedge clk); while (mu_in_ready !== 1'b1 && rst_n);
          if (!rst_n) break;
        end
        mu_in_valid <= 1'b0;
        mu_in_last <= 1'b0;
      end
    end
  end

  // core traffic: a read and an acquire once stop has been low for two cycles
  task automatic core_requests();
    int core;
    int waited = 0;
    while (core_req_stop !== '0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    for (core = 0; core < NUM_CORES; core++) begin
      core_req_valid[core] <= 1'b1;
      core_req_op[2*core +: 2] <= (core % 2) ? OP_ACQUIRE : OP_READ;
      core_req_tag[4*core +: 4] <= core[3:0];
      core_req_addr[ADDR_BITS*core +: ADDR_BITS] <= ADDR_BITS'(core * 8 + 64 * (core % 4));
    end
    @(posedge clk);
    core_req_valid <= '0;
  endtask

  // one AHB-Lite read of the identification register
  task automatic ahb_read();
    int waited = 0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= 12'h000;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && ++waited < 100);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    waited = 0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && ++waited < 100);
    if (waited < 100) ahb_done++;
  endtask

  task automatic traffic();
    fork
      core_requests();
      ahb_read();
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // resets at their minimum lengths, the core one released off its clock edge
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CLK_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    repeat (RST_HCLK_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
  endtask

  initial begin
    repeat (RST_CLK_CYCLES) @(posedge clk);
    checking = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    #0.4 rst_n = 1'b1;
    traffic();

    // each reset lands while requests, fills or a register transfer are in flight
    phase = "rst_n alone";
    core_requests();
    core_reset();
    traffic();

    phase = "hresetn alone";
    fork
      ahb_read();
      begin
        repeat (2) @(posedge hclk);
        fabric_reset();
      end
    join
    traffic();

    phase = "both resets";
    core_requests();
    fork
      ahb_read();
      core_reset();
      fabric_reset();
    join
    traffic();

    if (unknown == 0 && (responses == 0 || ahb_done == 0)) begin
      $display("FAIL four-state: no traffic (%0d core responses, %0d AHB transfers), so the outputs were not exercised", responses, ahb_done);
      $error("no traffic");
    end else if (unknown == 0) begin
      $display("PASS four-state: no control output unknown in %0d samples after each reset (power-on, rst_n alone, hresetn alone, both), with %0d core responses, %0d link beats and %0d AHB transfers", samples, responses, link_beats, ahb_done);
    end else begin
      $display("FAIL four-state: %0d unknown control outputs in %0d samples", unknown, samples);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL four-state: bench did not finish");
    $error("time-out");
    $finish;
  end

endmodule
