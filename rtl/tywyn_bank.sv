module tywyn_bank
  import tywyn_pkg::*;
#(
  parameter int ENTRIES = LB_ENTRIES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_CHAINS-1:0]      scan_in,
  output logic [BANK_CHAINS-1:0]      scan_out,

  // request from the request crossbar, registered at stage X
  input  logic                        req_valid,
  input  logic [CORE_BITS-1:0]        req_core,
  input  logic [1:0]                  req_op,
  input  logic [3:0]                  req_tag,
  input  logic [LINE_BITS-1:0]        req_line,
  input  logic [WORD_BITS-1:0]        req_word,
  input  logic [7:0]                  req_be,
  input  logic [63:0]                 req_wdata,
  output logic                        req_ready,

  // responses from the output queue
  output logic                        rsp_valid,
  output logic [CORE_BITS-1:0]        rsp_core,
  output logic [1:0]                  rsp_kind,
  output logic [3:0]                  rsp_tag,
  output logic [63:0]                 rsp_rdata,
  input  logic                        rsp_ready,

  // hand-off grants from the grant table
  output logic                        gnt_valid,
  output logic [CORE_BITS-1:0]        gnt_core,
  output logic [3:0]                  gnt_tag,
  input  logic                        gnt_ready,

  // fill requests and evictions
  output logic                        link_out_valid,
  input  logic                        link_out_ready,
  output logic                        link_out_cmd,
  output logic [LINE_BITS-1:0]        link_out_line,
  output logic                        link_out_buf,
  output logic [LINK_BITS-1:0]        link_out_data,
  output logic                        link_out_last,

  // fill data
  input  logic                        link_in_valid,
  output logic                        link_in_ready,
  input  logic                        link_in_buf,
  input  logic [LINK_BITS-1:0]        link_in_data,
  input  logic                        link_in_last,

  // to the register file
  output logic [NUM_EVENTS-1:0]       event_pulse,
  output logic [STATUS_BITS-1:0]      status
);

endmodule
