`timescale 1ns/1ps

module bench_control
  import tywyn_pkg::*;
  import tb_pkg::*;
  import tb_env_pkg::*;
  import bench_tests_pkg::*;
(
  input  logic                 clk,
  input  logic                 hclk,
  output logic                 rst_n,
  output logic                 hresetn,
  input  logic [NUM_CORES-1:0] core_req_stop,
  input  logic [NUM_CORES-1:0] core_rsp_valid,
  input  logic                 mu_out_valid,
  input  logic                 mu_in_ready,
  output logic                 ahb_hsel,
  output logic [11:0]          ahb_haddr,
  output logic [1:0]           ahb_htrans,
  output logic                 ahb_hwrite,
  output logic [2:0]           ahb_hsize,
  output logic [2:0]           ahb_hburst,
  output logic [3:0]           ahb_hprot,
  output logic                 ahb_hmastlock,
  output logic [31:0]          ahb_hwdata,
  output logic                 ahb_hready,
  input  logic                 ahb_hreadyout,
  input  logic [31:0]          ahb_hrdata,
  input  logic                 ahb_hresp
);

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  always @(reset_changed) begin
    rst_n = rst_n_drive;
    hresetn = hresetn_drive;
  end

  // reset monitor at the ports
  int low_cycles = 0;
  int exit_cycles = 0;
  bit exit_reported = 1'b0;
  int core_resets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles <= low_cycles + 1;
      exit_cycles <= 0;
      released = 1'b0;
      exit_reported <= 1'b0;
      if (low_cycles >= RESET_ENTRY_GRACE) begin
        judge = 1'b1;
        if (core_req_stop !== '1) begin
          fail($sformatf("reset: core_req_stop %h not all high while rst_n is low", core_req_stop));
        end
        if (core_rsp_valid !== '0) begin
          fail($sformatf("reset: core_rsp_valid %h while rst_n is low", core_rsp_valid));
        end
        if (mu_out_valid !== 1'b0 || mu_in_ready !== 1'b0) begin
          fail($sformatf("reset: mu_out_valid %b mu_in_ready %b while rst_n is low", mu_out_valid, mu_in_ready));
        end
      end
    end else begin
      low_cycles <= 0;
      if (judge && low_cycles == 0 && $isunknown({core_req_stop, core_rsp_valid, mu_out_valid, mu_in_ready})) begin
        fail($sformatf("reset: unknown control output after reset, core_req_stop %b core_rsp_valid %b mu_out_valid %b mu_in_ready %b",
                       core_req_stop, core_rsp_valid, mu_out_valid, mu_in_ready));
      end
      if (judge && !released) begin
        exit_cycles <= exit_cycles + 1;
        if (core_req_stop === '1) begin
          if (core_rsp_valid !== '0 || mu_out_valid !== 1'b0 || mu_in_ready !== 1'b0) begin
            fail($sformatf("reset: outputs active before core_req_stop falls, rsp_valid %h mu_out_valid %b mu_in_ready %b",
                           core_rsp_valid, mu_out_valid, mu_in_ready));
          end
          if (exit_cycles > RESET_EXIT_CYCLES && !exit_reported) begin
            fail($sformatf("reset: core_req_stop still high %0d cycles after rst_n rose", exit_cycles + 1));
            exit_reported <= 1'b1;
          end
        end else begin
          if (core_req_stop !== '0) begin
            fail($sformatf("reset: ports leave reset in different cycles, core_req_stop %h", core_req_stop));
          end
          released = 1'b1;
          release_cycle = cycle - 1;
          note($sformatf("reset: ports left reset in cycle %0d", cycle - 1));
          core_resets <= core_resets + 1;
        end
      end
    end
  end

  string test = "random";
  int unsigned seed = 1;
  int scale = 100;
  int revision = 0;
  int forwarding = -1;
  int refusal_bit = -1;
  int id_revision = 0;
  int release_train_limit = 20;
  longint watchdog = 400000;
  real period_ns = 0.851;
  bench_tests tests;

  always @(posedge clk) begin
    if (cycle == watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog));
      $error("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("forwarding=%d", forwarding));
    void'($value$plusargs("refusal_bit=%d", refusal_bit));
    void'($value$plusargs("id_revision=%d", id_revision));
    void'($value$plusargs("release_train_limit=%d", release_train_limit));
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("max_messages=%d", max_messages));
    void'($value$plusargs("period_ns=%f", period_ns));
    build(seed);

    // +revision=1 expects both B0 changes, and each switch overrides its own
    reference.forwarding = (forwarding < 0) ? (revision != 0) : (forwarding != 0);
    reference.refusal_bit = (refusal_bit < 0) ? (revision != 0) : (refusal_bit != 0);
    reference.release_train_limit = release_train_limit;
    tests = new(test, seed, scale, id_revision, period_ns);
    tests.run();
  end

endmodule
