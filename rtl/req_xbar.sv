module req_xbar
  import tywyn_pkg::*;
(
  input  logic                                    clk,
  input  logic [NUM_BANKS-1:0]                    bank_rst_n,

  // port heads
  input  logic [NUM_CORES-1:0][NUM_BANKS-1:0]     head_request,
  input  logic [NUM_CORES-1:0][NUM_BANKS-1:0]     head_release,
  input  logic [NUM_CORES-1:0][1:0]               head_op,
  input  logic [NUM_CORES-1:0][3:0]               head_tag,
  input  logic [NUM_CORES-1:0][ADDR_BITS-1:0]     head_addr,
  input  logic [NUM_CORES-1:0][7:0]               head_be,
  input  logic [NUM_CORES-1:0][63:0]              head_wdata,
  output logic [NUM_CORES-1:0][NUM_BANKS-1:0]     head_grant,

  // bank inputs
  output logic [NUM_BANKS-1:0]                    req_valid,
  output logic [NUM_BANKS-1:0][CORE_BITS-1:0]     req_core,
  output logic [NUM_BANKS-1:0][1:0]               req_op,
  output logic [NUM_BANKS-1:0][3:0]               req_tag,
  output logic [NUM_BANKS-1:0][LINE_BITS-1:0]     req_line,
  output logic [NUM_BANKS-1:0][WORD_BITS-1:0]     req_word,
  output logic [NUM_BANKS-1:0][7:0]               req_be,
  output logic [NUM_BANKS-1:0][63:0]              req_wdata,
  input  logic [NUM_BANKS-1:0]                    req_ready,
  input  logic [NUM_BANKS-1:0]                    req_release_ready
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_CORES-1:0] request;
    logic [NUM_CORES-1:0] release_request;
    logic [NUM_CORES-1:0] plain_grant;
    logic [NUM_CORES-1:0] urgent_grant;
    logic [NUM_CORES-1:0] grant;
    logic [NUM_CORES-1:0] choice;

    always_comb begin
      for (int i = 0; i < NUM_CORES; i++) begin
        request[i] = head_request[i][b];
        release_request[i] = head_release[i][b];
      end
    end

    // A grant is given only when the bank takes it, so it goes back to the port as it is. A
    // release also passes through the bank's own release slot while its input stage is full.
    rr_matrix_arbiter #(
      .INPUTS  (NUM_CORES),
      .IN_ORDER(1'b1)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (bank_rst_n[b]),
      .request     (request),
      .urgent      (release_request),
      .plain_ready (req_ready[b]),
      .urgent_ready(req_ready[b] | req_release_ready[b]),
      .plain_grant (plain_grant),
      .urgent_grant(urgent_grant),
      .choice      (choice)
    );

    assign grant = plain_grant | urgent_grant;
    assign req_valid[b] = |request;

    // The payload follows the choice made without the bank's ready, which is the grant in every
    // cycle in which the bank takes it, so the grant back to the port has a net of its own.
    always_comb begin
      req_core[b] = '0;
      req_op[b] = '0;
      req_tag[b] = '0;
      req_line[b] = '0;
      req_word[b] = '0;
      req_be[b] = '0;
      req_wdata[b] = '0;
      for (int i = 0; i < NUM_CORES; i++) begin
        req_core[b] = req_core[b] | (CORE_BITS'(i) & {CORE_BITS{choice[i]}});
        req_op[b] = req_op[b] | (head_op[i] & {2{choice[i]}});
        req_tag[b] = req_tag[b] | (head_tag[i] & {4{choice[i]}});
        req_line[b] = req_line[b] | (head_addr[i][ADDR_BITS-1:6] & {LINE_BITS{choice[i]}});
        req_word[b] = req_word[b] | (head_addr[i][WORD_BITS-1:0] & {WORD_BITS{choice[i]}});
        req_be[b] = req_be[b] | (head_be[i] & {8{choice[i]}});
        req_wdata[b] = req_wdata[b] | (head_wdata[i] & {64{choice[i]}});
      end
    end

    for (genvar i = 0; i < NUM_CORES; i++) begin : g_port
      assign head_grant[i][b] = grant[i];
    end
  end

endmodule
