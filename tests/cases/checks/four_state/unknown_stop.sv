// core_req_stop comes from a register that no reset clears
module tywyn_l1
  import tywyn_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hclk,
  input  logic                               hresetn,

  // test
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  output logic [SCAN_CHAINS-1:0]             scan_out,

  // core requests
  input  logic [NUM_CORES-1:0]               core_req_valid,
  input  logic [NUM_CORES*2-1:0]          core_req_op,
  input  logic [NUM_CORES*4-1:0]          core_req_tag,
  input  logic [NUM_CORES*ADDR_BITS-1:0] core_req_addr,
  input  logic [NUM_CORES*8-1:0]          core_req_be,
  input  logic [NUM_CORES*64-1:0]         core_req_wdata,
  output logic [NUM_CORES-1:0]               core_req_stop,

  // core responses
  output logic [NUM_CORES-1:0]               core_rsp_valid,
  output logic [NUM_CORES*2-1:0]          core_rsp_kind,
  output logic [NUM_CORES*4-1:0]          core_rsp_tag,
  output logic [NUM_CORES*64-1:0]         core_rsp_rdata,
  input  logic [NUM_CORES-1:0]               core_rsp_stop,

  // miss unit, fill requests and evictions
  output logic                               mu_out_valid,
  input  logic                               mu_out_ready,
  output logic                               mu_out_cmd,
  output logic [LINK_ADDR_BITS-1:0]          mu_out_addr,
  output logic [LINK_ID_BITS-1:0]            mu_out_id,
  output logic [LINK_BITS-1:0]               mu_out_data,
  output logic                               mu_out_last,

  // miss unit, fill data
  input  logic                               mu_in_valid,
  output logic                               mu_in_ready,
  input  logic [LINK_ID_BITS-1:0]            mu_in_id,
  input  logic [LINK_BITS-1:0]               mu_in_data,
  input  logic                               mu_in_last,

  // AHB-Lite register slave
  input  logic                               ahb_hsel,
  input  logic [11:0]                        ahb_haddr,
  input  logic [1:0]                         ahb_htrans,
  input  logic                               ahb_hwrite,
  input  logic [2:0]                         ahb_hsize,
  input  logic [2:0]                         ahb_hburst,
  input  logic [3:0]                         ahb_hprot,
  input  logic                               ahb_hmastlock,
  input  logic [31:0]                        ahb_hwdata,
  input  logic                               ahb_hready,
  output logic                               ahb_hreadyout,
  output logic [31:0]                        ahb_hrdata,
  output logic                               ahb_hresp
);

  logic [NUM_CORES-1:0] stop_q;
  logic [NUM_CORES-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (core_req_valid[0]) begin
      stop_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= core_req_valid;
    end
  end

  assign core_req_stop = stop_q;
  assign core_rsp_valid = valid_q;
  assign core_rsp_kind = '0;
  assign core_rsp_tag = '0;
  assign core_rsp_rdata = '0;
  assign mu_out_valid = 1'b0;
  assign mu_out_cmd = 1'b0;
  assign mu_out_addr = '0;
  assign mu_out_id = '0;
  assign mu_out_data = '0;
  assign mu_out_last = 1'b0;
  assign mu_in_ready = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule
