module rsp_xbar
  import tywyn_pkg::*;
(
  input  logic                                clk,
  input  logic [NUM_CORES-1:0]                port_rst_n,

  // bank response channels
  input  logic [NUM_BANKS-1:0]                rsp_valid,
  input  logic [NUM_BANKS-1:0][CORE_BITS-1:0] rsp_core,
  input  logic [NUM_BANKS-1:0][1:0]           rsp_kind,
  input  logic [NUM_BANKS-1:0][3:0]           rsp_tag,
  input  logic [NUM_BANKS-1:0][63:0]          rsp_rdata,
  output logic [NUM_BANKS-1:0]                rsp_ready,

  // bank grant channels
  input  logic [NUM_BANKS-1:0]                gnt_valid,
  input  logic [NUM_BANKS-1:0][CORE_BITS-1:0] gnt_core,
  input  logic [NUM_BANKS-1:0][3:0]           gnt_tag,
  output logic [NUM_BANKS-1:0]                gnt_ready,

  // port output registers
  input  logic [NUM_CORES-1:0]                out_room,
  output logic [NUM_CORES-1:0]                out_valid,
  output logic [NUM_CORES-1:0][1:0]           out_kind,
  output logic [NUM_CORES-1:0][3:0]           out_tag,
  output logic [NUM_CORES-1:0][63:0]          out_rdata
);

  logic [NUM_CORES-1:0][NUM_BANKS-1:0] take_rsp;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0] take_gnt;

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_core
    logic [NUM_BANKS-1:0] gnt_request;
    logic [NUM_BANKS-1:0] rsp_request;
    logic [NUM_BANKS-1:0] take_data;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        gnt_request[b] = gnt_valid[b] && (gnt_core[b] == CORE_BITS'(c));
        rsp_request[b] = rsp_valid[b] && (rsp_core[b] == CORE_BITS'(c));
      end
    end

    // A stopped port takes nothing, and its register enters the last AND of each grant, after
    // the decode of the bank channels. A bank that offers a grant and a response to the same
    // core has its grant taken first.
    rr_matrix_arbiter #(
      .INPUTS(NUM_BANKS)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (port_rst_n[c]),
      .request     (rsp_request),
      .urgent      (gnt_request),
      .plain_ready (out_room[c]),
      .urgent_ready(out_room[c]),
      .plain_grant (take_rsp[c]),
      .urgent_grant(take_gnt[c]),
      .choice      ()
    );

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        take_data[b] = take_rsp[c][b] && (rsp_kind[b] == RSP_DATA);
      end
    end

    assign out_valid[c] = |{take_rsp[c], take_gnt[c]};

    always_comb begin
      out_kind[c] = '0;
      out_tag[c] = '0;
      out_rdata[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        out_kind[c] = out_kind[c] | (rsp_kind[b] & {2{take_rsp[c][b]}}) | (RSP_GRANT & {2{take_gnt[c][b]}});
        out_tag[c] = out_tag[c] | (rsp_tag[b] & {4{take_rsp[c][b]}}) | (gnt_tag[b] & {4{take_gnt[c][b]}});
        out_rdata[c] = out_rdata[c] | (rsp_rdata[b] & {64{take_data[b]}});
      end
    end
  end

  // ready back to the banks
  always_comb begin
    rsp_ready = '0;
    gnt_ready = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      rsp_ready = rsp_ready | take_rsp[c];
      gnt_ready = gnt_ready | take_gnt[c];
    end
  end

endmodule
