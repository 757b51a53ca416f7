`timescale 1ns/1ps

module tywyn_tb;

  import tywyn_pkg::*;
  import tb_pkg::*;
  import miss_unit_pkg::*;
  import tb_env_pkg::*;

  // clocks
  real period_ns = 0.851;
  real hclk_offset_ns = 0.37;
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // clock edges fall on whole picoseconds, so that every simulator rounds them alike
  int high_ps;
  int low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    hclk_offset_ns = real'($rtoi(1000.0 * (0.1 + 2.3 * ((real'(seed) * 0.6180339887) - $floor(real'(seed) * 0.6180339887))))) / 1000.0;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) - low_ps;
  end

  initial begin
    #1;
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  initial begin
    #(hclk_offset_ns);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // design
  logic                            rst_n;
  logic                            hresetn;
  logic [SCAN_CHAINS-1:0]          scan_out;
  logic [NUM_CORES-1:0]            core_req_valid = '0;
  logic [NUM_CORES*2-1:0]          core_req_op = '0;
  logic [NUM_CORES*4-1:0]          core_req_tag = '0;
  logic [NUM_CORES*ADDR_BITS-1:0]  core_req_addr = '0;
  logic [NUM_CORES*8-1:0]          core_req_be = '0;
  logic [NUM_CORES*64-1:0]         core_req_wdata = '0;
  logic [NUM_CORES-1:0]            core_req_stop;
  logic [NUM_CORES-1:0]            core_rsp_valid;
  logic [NUM_CORES*2-1:0]          core_rsp_kind;
  logic [NUM_CORES*4-1:0]          core_rsp_tag;
  logic [NUM_CORES*64-1:0]         core_rsp_rdata;
  logic [NUM_CORES-1:0]            core_rsp_stop = '0;
  logic                            mu_out_valid;
  logic                            mu_out_ready = 1'b0;
  logic                            mu_out_cmd;
  logic [LINK_ADDR_BITS-1:0]       mu_out_addr;
  logic [LINK_ID_BITS-1:0]         mu_out_id;
  logic [LINK_BITS-1:0]            mu_out_data;
  logic                            mu_out_last;
  logic                            mu_in_valid = 1'b0;
  logic                            mu_in_ready;
  logic [LINK_ID_BITS-1:0]         mu_in_id = '0;
  logic [LINK_BITS-1:0]            mu_in_data = '0;
  logic                            mu_in_last = 1'b0;
  logic                            ahb_hsel;
  logic [11:0]                     ahb_haddr;
  logic [1:0]                      ahb_htrans;
  logic                            ahb_hwrite;
  logic [2:0]                      ahb_hsize;
  logic [2:0]                      ahb_hburst;
  logic [3:0]                      ahb_hprot;
  logic                            ahb_hmastlock;
  logic [31:0]                     ahb_hwdata;
  logic                            ahb_hready;
  logic                            ahb_hreadyout;
  logic [31:0]                     ahb_hrdata;
  logic                            ahb_hresp;

  tywyn_l1 dut (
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
    .core_rsp_stop  (core_rsp_stop),
    .mu_out_valid   (mu_out_valid),
    .mu_out_ready   (mu_out_ready),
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
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  bench_control control (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .core_req_stop  (core_req_stop),
    .core_rsp_valid (core_rsp_valid),
    .mu_out_valid   (mu_out_valid),
    .mu_in_ready    (mu_in_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // models step at the rising edge and drive at the falling edge
  logic [NUM_CORES-1:0]            next_valid = '0;
  logic [NUM_CORES*2-1:0]          next_op = '0;
  logic [NUM_CORES*4-1:0]          next_tag = '0;
  logic [NUM_CORES*ADDR_BITS-1:0]  next_addr = '0;
  logic [NUM_CORES*8-1:0]          next_be = '0;
  logic [NUM_CORES*64-1:0]         next_wdata = '0;
  logic [NUM_CORES-1:0]            next_rsp_stop = '0;
  int evictions_seen = 0;

  always @(posedge clk) begin
    if (tb_env_pkg::ready) begin
      bit stops[NUM_CORES];

      mu.step(!rst_n, mu_out_valid === 1'b1, mu_out_cmd, mu_out_addr, mu_out_id, mu_out_data, mu_out_last,
              mu_in_ready === 1'b1);
      while (evictions_seen < mu.evictions.size()) begin
        reference.on_eviction(mu.evictions[evictions_seen].line, mu.evictions[evictions_seen].start);
        evictions_seen++;
      end

      for (int i = 0; i < NUM_CORES; i++) begin
        cores[i].step(in_core_reset, core_req_stop[i] !== 1'b0, core_rsp_valid[i] === 1'b1,
                      core_rsp_kind[2*i +: 2], core_rsp_tag[4*i +: 4], core_rsp_rdata[64*i +: 64]);
        stops[i] = cores[i].rsp_stop;
        next_valid[i] = cores[i].req_valid;
        next_op[2*i +: 2] = cores[i].req_op;
        next_tag[4*i +: 4] = cores[i].req_tag;
        next_addr[ADDR_BITS*i +: ADDR_BITS] = cores[i].req_addr;
        next_be[8*i +: 8] = cores[i].req_be;
        next_wdata[64*i +: 64] = cores[i].req_wdata;
        next_rsp_stop[i] = cores[i].rsp_stop;
      end
      reference.end_cycle(stops);
    end
    clk_edges = clk_edges + 1;
    clk_view = 1'b1;
  end

  // the cycle count moves at the falling edge, so that every block sees one value at the rising edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (tb_env_pkg::ready) begin
      core_req_valid <= next_valid;
      core_req_op <= next_op;
      core_req_tag <= next_tag;
      core_req_addr <= next_addr;
      core_req_be <= next_be;
      core_req_wdata <= next_wdata;
      core_rsp_stop <= next_rsp_stop;
      mu_out_ready <= mu.out_ready;
      mu_in_valid <= mu.in_valid;
      mu_in_id <= mu.in_id;
      mu_in_data <= mu.in_data;
      mu_in_last <= mu.in_last;
    end
    mu_out_valid_seen = (mu_out_valid === 1'b1);
    clk_view = 1'b0;
  end

endmodule
