package tb_env_pkg;

  import tywyn_pkg::*;
  import tb_pkg::*;
  import miss_unit_pkg::*;
  import ref_model_pkg::*;
  import throughput_meter_pkg::*;
  import core_agent_pkg::*;

  bit ready = 1'b0;

  // copies of the clocks for the test sequences, set after the models have stepped; class code waits on
  // their edges because a class process that waits on one named event after another was seen to wake early
  bit clk_view = 1'b0;
  bit hclk_view = 1'b0;
  longint clk_edges = 0;
  longint hclk_edges = 0;

  // resets as the bench drives them; the class code fires the event after each change, because a
  // continuous assignment from a package variable written by class code was seen to update late
  bit rst_n_drive = 1'b0;
  bit hresetn_drive = 1'b0;
  event reset_changed;

  // the reset monitor's view of the ports
  bit judge = 1'b0;
  bit released = 1'b0;
  longint release_cycle = 0;
  bit mu_out_valid_seen = 1'b0;

  // AHB-Lite master, driven half a cycle after the edge and sampled at the edge
  event ahb_changed;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout_seen = 1'b1;
  logic ahb_resp_seen = 1'b0;
  logic [31:0] ahb_rdata_seen = '0;
  bit ahb_armed = 1'b0;
  miss_unit_model mu;
  ref_model reference;
  throughput_meter meter;
  core_agent cores[NUM_CORES];

  function automatic void build(int unsigned seed);
    mu = new(seed * 31 + 5);
    reference = new(mu);
    meter = new();
    for (int i = 0; i < NUM_CORES; i++) begin
      cores[i] = new(i, seed, reference, meter);
    end
    ready = 1'b1;
  endfunction

endpackage
