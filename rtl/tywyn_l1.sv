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

  // reset tree
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic [NUM_CORES-1:0] port_rst_n;
  logic                 west_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .bank_rst_n(bank_rst_n),
    .port_rst_n(port_rst_n),
    .west_rst_n(west_rst_n)
  );

  // port heads and output registers
  logic [NUM_CORES-1:0][NUM_BANKS-1:0] head_request;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0] head_release;
  logic [NUM_CORES-1:0][1:0]           head_op;
  logic [NUM_CORES-1:0][3:0]           head_tag;
  logic [NUM_CORES-1:0][ADDR_BITS-1:0] head_addr;
  logic [NUM_CORES-1:0][7:0]           head_be;
  logic [NUM_CORES-1:0][63:0]          head_wdata;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0] head_grant;
  logic [NUM_CORES-1:0]                out_room;
  logic [NUM_CORES-1:0]                out_valid;
  logic [NUM_CORES-1:0][1:0]           out_kind;
  logic [NUM_CORES-1:0][3:0]           out_tag;
  logic [NUM_CORES-1:0][63:0]          out_rdata;

  for (genvar i = 0; i < NUM_CORES; i++) begin : g_port
    core_port u_port (
      .clk         (clk),
      .rst_n       (port_rst_n[i]),
      .scan_en     (scan_en),
      .req_valid   (core_req_valid[i]),
      .req_op      (core_req_op[2*i +: 2]),
      .req_tag     (core_req_tag[4*i +: 4]),
      .req_addr    (core_req_addr[ADDR_BITS*i +: ADDR_BITS]),
      .req_be      (core_req_be[8*i +: 8]),
      .req_wdata   (core_req_wdata[64*i +: 64]),
      .req_stop    (core_req_stop[i]),
      .rsp_valid   (core_rsp_valid[i]),
      .rsp_kind    (core_rsp_kind[2*i +: 2]),
      .rsp_tag     (core_rsp_tag[4*i +: 4]),
      .rsp_rdata   (core_rsp_rdata[64*i +: 64]),
      .rsp_stop    (core_rsp_stop[i]),
      .head_request(head_request[i]),
      .head_release (head_release[i]),
      .head_op     (head_op[i]),
      .head_tag    (head_tag[i]),
      .head_addr   (head_addr[i]),
      .head_be     (head_be[i]),
      .head_wdata  (head_wdata[i]),
      .head_grant  (head_grant[i]),
      .out_room    (out_room[i]),
      .out_valid   (out_valid[i]),
      .out_kind    (out_kind[i]),
      .out_tag     (out_tag[i]),
      .out_rdata   (out_rdata[i])
    );
  end

  // bank channels
  logic [NUM_BANKS-1:0]                bank_req_valid;
  logic [NUM_BANKS-1:0][CORE_BITS-1:0] bank_req_core;
  logic [NUM_BANKS-1:0][1:0]           bank_req_op;
  logic [NUM_BANKS-1:0][3:0]           bank_req_tag;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_req_line;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0] bank_req_word;
  logic [NUM_BANKS-1:0][7:0]           bank_req_be;
  logic [NUM_BANKS-1:0][63:0]          bank_req_wdata;
  logic [NUM_BANKS-1:0]                bank_req_ready;
  logic [NUM_BANKS-1:0]                bank_req_release_ready;
  logic [NUM_BANKS-1:0]                bank_rsp_valid;
  logic [NUM_BANKS-1:0][CORE_BITS-1:0] bank_rsp_core;
  logic [NUM_BANKS-1:0][1:0]           bank_rsp_kind;
  logic [NUM_BANKS-1:0][3:0]           bank_rsp_tag;
  logic [NUM_BANKS-1:0][63:0]          bank_rsp_rdata;
  logic [NUM_BANKS-1:0]                bank_rsp_ready;
  logic [NUM_BANKS-1:0]                bank_gnt_valid;
  logic [NUM_BANKS-1:0][CORE_BITS-1:0] bank_gnt_core;
  logic [NUM_BANKS-1:0][3:0]           bank_gnt_tag;
  logic [NUM_BANKS-1:0]                bank_gnt_ready;
  logic [NUM_BANKS-1:0]                bank_link_out_valid;
  logic [NUM_BANKS-1:0]                bank_link_out_ready;
  logic [NUM_BANKS-1:0]                bank_link_out_cmd;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_link_out_line;
  logic [NUM_BANKS-1:0]                bank_link_out_buf;
  logic [NUM_BANKS-1:0][LINK_BITS-1:0] bank_link_out_data;
  logic [NUM_BANKS-1:0]                bank_link_out_last;
  logic [NUM_BANKS-1:0]                bank_link_in_valid;
  logic [NUM_BANKS-1:0]                bank_link_in_ready;
  logic                                link_in_buf;
  logic [LINK_BITS-1:0]                link_in_data;
  logic                                link_in_last;
  logic [NUM_BANKS-1:0][NUM_EVENTS-1:0]  bank_event_pulse;
  logic [NUM_BANKS-1:0][STATUS_BITS-1:0] bank_status;

  // request crossbar
  req_xbar u_req_xbar (
    .clk              (clk),
    .bank_rst_n       (bank_rst_n),
    .head_request     (head_request),
    .head_release     (head_release),
    .head_op          (head_op),
    .head_tag         (head_tag),
    .head_addr        (head_addr),
    .head_be          (head_be),
    .head_wdata       (head_wdata),
    .head_grant       (head_grant),
    .req_valid        (bank_req_valid),
    .req_core         (bank_req_core),
    .req_op           (bank_req_op),
    .req_tag          (bank_req_tag),
    .req_line         (bank_req_line),
    .req_word         (bank_req_word),
    .req_be           (bank_req_be),
    .req_wdata        (bank_req_wdata),
    .req_ready        (bank_req_ready),
    .req_release_ready(bank_req_release_ready)
  );

  // response crossbar
  rsp_xbar u_rsp_xbar (
    .clk       (clk),
    .port_rst_n(port_rst_n),
    .rsp_valid (bank_rsp_valid),
    .rsp_core  (bank_rsp_core),
    .rsp_kind  (bank_rsp_kind),
    .rsp_tag   (bank_rsp_tag),
    .rsp_rdata (bank_rsp_rdata),
    .rsp_ready (bank_rsp_ready),
    .gnt_valid (bank_gnt_valid),
    .gnt_core  (bank_gnt_core),
    .gnt_tag   (bank_gnt_tag),
    .gnt_ready (bank_gnt_ready),
    .out_room  (out_room),
    .out_valid (out_valid),
    .out_kind  (out_kind),
    .out_tag   (out_tag),
    .out_rdata (out_rdata)
  );

  // banks, 0 to 3 in the north row and 4 to 7 in the south row
  tywyn_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .req_valid        (bank_req_valid[0]),
    .req_core         (bank_req_core[0]),
    .req_op           (bank_req_op[0]),
    .req_tag          (bank_req_tag[0]),
    .req_line         (bank_req_line[0]),
    .req_word         (bank_req_word[0]),
    .req_be           (bank_req_be[0]),
    .req_wdata        (bank_req_wdata[0]),
    .req_ready        (bank_req_ready[0]),
    .req_release_ready(bank_req_release_ready[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_core         (bank_rsp_core[0]),
    .rsp_kind         (bank_rsp_kind[0]),
    .rsp_tag          (bank_rsp_tag[0]),
    .rsp_rdata        (bank_rsp_rdata[0]),
    .rsp_ready        (bank_rsp_ready[0]),
    .gnt_valid        (bank_gnt_valid[0]),
    .gnt_core         (bank_gnt_core[0]),
    .gnt_tag          (bank_gnt_tag[0]),
    .gnt_ready        (bank_gnt_ready[0]),
    .link_out_valid   (bank_link_out_valid[0]),
    .link_out_ready   (bank_link_out_ready[0]),
    .link_out_cmd     (bank_link_out_cmd[0]),
    .link_out_line    (bank_link_out_line[0]),
    .link_out_buf     (bank_link_out_buf[0]),
    .link_out_data    (bank_link_out_data[0]),
    .link_out_last    (bank_link_out_last[0]),
    .link_in_valid    (bank_link_in_valid[0]),
    .link_in_ready    (bank_link_in_ready[0]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[0]),
    .status           (bank_status[0])
  );

  tywyn_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .req_valid        (bank_req_valid[1]),
    .req_core         (bank_req_core[1]),
    .req_op           (bank_req_op[1]),
    .req_tag          (bank_req_tag[1]),
    .req_line         (bank_req_line[1]),
    .req_word         (bank_req_word[1]),
    .req_be           (bank_req_be[1]),
    .req_wdata        (bank_req_wdata[1]),
    .req_ready        (bank_req_ready[1]),
    .req_release_ready(bank_req_release_ready[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_core         (bank_rsp_core[1]),
    .rsp_kind         (bank_rsp_kind[1]),
    .rsp_tag          (bank_rsp_tag[1]),
    .rsp_rdata        (bank_rsp_rdata[1]),
    .rsp_ready        (bank_rsp_ready[1]),
    .gnt_valid        (bank_gnt_valid[1]),
    .gnt_core         (bank_gnt_core[1]),
    .gnt_tag          (bank_gnt_tag[1]),
    .gnt_ready        (bank_gnt_ready[1]),
    .link_out_valid   (bank_link_out_valid[1]),
    .link_out_ready   (bank_link_out_ready[1]),
    .link_out_cmd     (bank_link_out_cmd[1]),
    .link_out_line    (bank_link_out_line[1]),
    .link_out_buf     (bank_link_out_buf[1]),
    .link_out_data    (bank_link_out_data[1]),
    .link_out_last    (bank_link_out_last[1]),
    .link_in_valid    (bank_link_in_valid[1]),
    .link_in_ready    (bank_link_in_ready[1]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[1]),
    .status           (bank_status[1])
  );

  tywyn_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .req_valid        (bank_req_valid[2]),
    .req_core         (bank_req_core[2]),
    .req_op           (bank_req_op[2]),
    .req_tag          (bank_req_tag[2]),
    .req_line         (bank_req_line[2]),
    .req_word         (bank_req_word[2]),
    .req_be           (bank_req_be[2]),
    .req_wdata        (bank_req_wdata[2]),
    .req_ready        (bank_req_ready[2]),
    .req_release_ready(bank_req_release_ready[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_core         (bank_rsp_core[2]),
    .rsp_kind         (bank_rsp_kind[2]),
    .rsp_tag          (bank_rsp_tag[2]),
    .rsp_rdata        (bank_rsp_rdata[2]),
    .rsp_ready        (bank_rsp_ready[2]),
    .gnt_valid        (bank_gnt_valid[2]),
    .gnt_core         (bank_gnt_core[2]),
    .gnt_tag          (bank_gnt_tag[2]),
    .gnt_ready        (bank_gnt_ready[2]),
    .link_out_valid   (bank_link_out_valid[2]),
    .link_out_ready   (bank_link_out_ready[2]),
    .link_out_cmd     (bank_link_out_cmd[2]),
    .link_out_line    (bank_link_out_line[2]),
    .link_out_buf     (bank_link_out_buf[2]),
    .link_out_data    (bank_link_out_data[2]),
    .link_out_last    (bank_link_out_last[2]),
    .link_in_valid    (bank_link_in_valid[2]),
    .link_in_ready    (bank_link_in_ready[2]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[2]),
    .status           (bank_status[2])
  );

  tywyn_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .req_valid        (bank_req_valid[3]),
    .req_core         (bank_req_core[3]),
    .req_op           (bank_req_op[3]),
    .req_tag          (bank_req_tag[3]),
    .req_line         (bank_req_line[3]),
    .req_word         (bank_req_word[3]),
    .req_be           (bank_req_be[3]),
    .req_wdata        (bank_req_wdata[3]),
    .req_ready        (bank_req_ready[3]),
    .req_release_ready(bank_req_release_ready[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_core         (bank_rsp_core[3]),
    .rsp_kind         (bank_rsp_kind[3]),
    .rsp_tag          (bank_rsp_tag[3]),
    .rsp_rdata        (bank_rsp_rdata[3]),
    .rsp_ready        (bank_rsp_ready[3]),
    .gnt_valid        (bank_gnt_valid[3]),
    .gnt_core         (bank_gnt_core[3]),
    .gnt_tag          (bank_gnt_tag[3]),
    .gnt_ready        (bank_gnt_ready[3]),
    .link_out_valid   (bank_link_out_valid[3]),
    .link_out_ready   (bank_link_out_ready[3]),
    .link_out_cmd     (bank_link_out_cmd[3]),
    .link_out_line    (bank_link_out_line[3]),
    .link_out_buf     (bank_link_out_buf[3]),
    .link_out_data    (bank_link_out_data[3]),
    .link_out_last    (bank_link_out_last[3]),
    .link_in_valid    (bank_link_in_valid[3]),
    .link_in_ready    (bank_link_in_ready[3]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[3]),
    .status           (bank_status[3])
  );

  tywyn_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_rst_n[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .req_valid        (bank_req_valid[4]),
    .req_core         (bank_req_core[4]),
    .req_op           (bank_req_op[4]),
    .req_tag          (bank_req_tag[4]),
    .req_line         (bank_req_line[4]),
    .req_word         (bank_req_word[4]),
    .req_be           (bank_req_be[4]),
    .req_wdata        (bank_req_wdata[4]),
    .req_ready        (bank_req_ready[4]),
    .req_release_ready(bank_req_release_ready[4]),
    .rsp_valid        (bank_rsp_valid[4]),
    .rsp_core         (bank_rsp_core[4]),
    .rsp_kind         (bank_rsp_kind[4]),
    .rsp_tag          (bank_rsp_tag[4]),
    .rsp_rdata        (bank_rsp_rdata[4]),
    .rsp_ready        (bank_rsp_ready[4]),
    .gnt_valid        (bank_gnt_valid[4]),
    .gnt_core         (bank_gnt_core[4]),
    .gnt_tag          (bank_gnt_tag[4]),
    .gnt_ready        (bank_gnt_ready[4]),
    .link_out_valid   (bank_link_out_valid[4]),
    .link_out_ready   (bank_link_out_ready[4]),
    .link_out_cmd     (bank_link_out_cmd[4]),
    .link_out_line    (bank_link_out_line[4]),
    .link_out_buf     (bank_link_out_buf[4]),
    .link_out_data    (bank_link_out_data[4]),
    .link_out_last    (bank_link_out_last[4]),
    .link_in_valid    (bank_link_in_valid[4]),
    .link_in_ready    (bank_link_in_ready[4]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[4]),
    .status           (bank_status[4])
  );

  tywyn_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_rst_n[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .req_valid        (bank_req_valid[5]),
    .req_core         (bank_req_core[5]),
    .req_op           (bank_req_op[5]),
    .req_tag          (bank_req_tag[5]),
    .req_line         (bank_req_line[5]),
    .req_word         (bank_req_word[5]),
    .req_be           (bank_req_be[5]),
    .req_wdata        (bank_req_wdata[5]),
    .req_ready        (bank_req_ready[5]),
    .req_release_ready(bank_req_release_ready[5]),
    .rsp_valid        (bank_rsp_valid[5]),
    .rsp_core         (bank_rsp_core[5]),
    .rsp_kind         (bank_rsp_kind[5]),
    .rsp_tag          (bank_rsp_tag[5]),
    .rsp_rdata        (bank_rsp_rdata[5]),
    .rsp_ready        (bank_rsp_ready[5]),
    .gnt_valid        (bank_gnt_valid[5]),
    .gnt_core         (bank_gnt_core[5]),
    .gnt_tag          (bank_gnt_tag[5]),
    .gnt_ready        (bank_gnt_ready[5]),
    .link_out_valid   (bank_link_out_valid[5]),
    .link_out_ready   (bank_link_out_ready[5]),
    .link_out_cmd     (bank_link_out_cmd[5]),
    .link_out_line    (bank_link_out_line[5]),
    .link_out_buf     (bank_link_out_buf[5]),
    .link_out_data    (bank_link_out_data[5]),
    .link_out_last    (bank_link_out_last[5]),
    .link_in_valid    (bank_link_in_valid[5]),
    .link_in_ready    (bank_link_in_ready[5]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[5]),
    .status           (bank_status[5])
  );

  tywyn_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_rst_n[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .req_valid        (bank_req_valid[6]),
    .req_core         (bank_req_core[6]),
    .req_op           (bank_req_op[6]),
    .req_tag          (bank_req_tag[6]),
    .req_line         (bank_req_line[6]),
    .req_word         (bank_req_word[6]),
    .req_be           (bank_req_be[6]),
    .req_wdata        (bank_req_wdata[6]),
    .req_ready        (bank_req_ready[6]),
    .req_release_ready(bank_req_release_ready[6]),
    .rsp_valid        (bank_rsp_valid[6]),
    .rsp_core         (bank_rsp_core[6]),
    .rsp_kind         (bank_rsp_kind[6]),
    .rsp_tag          (bank_rsp_tag[6]),
    .rsp_rdata        (bank_rsp_rdata[6]),
    .rsp_ready        (bank_rsp_ready[6]),
    .gnt_valid        (bank_gnt_valid[6]),
    .gnt_core         (bank_gnt_core[6]),
    .gnt_tag          (bank_gnt_tag[6]),
    .gnt_ready        (bank_gnt_ready[6]),
    .link_out_valid   (bank_link_out_valid[6]),
    .link_out_ready   (bank_link_out_ready[6]),
    .link_out_cmd     (bank_link_out_cmd[6]),
    .link_out_line    (bank_link_out_line[6]),
    .link_out_buf     (bank_link_out_buf[6]),
    .link_out_data    (bank_link_out_data[6]),
    .link_out_last    (bank_link_out_last[6]),
    .link_in_valid    (bank_link_in_valid[6]),
    .link_in_ready    (bank_link_in_ready[6]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[6]),
    .status           (bank_status[6])
  );

  tywyn_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_rst_n[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .req_valid        (bank_req_valid[7]),
    .req_core         (bank_req_core[7]),
    .req_op           (bank_req_op[7]),
    .req_tag          (bank_req_tag[7]),
    .req_line         (bank_req_line[7]),
    .req_word         (bank_req_word[7]),
    .req_be           (bank_req_be[7]),
    .req_wdata        (bank_req_wdata[7]),
    .req_ready        (bank_req_ready[7]),
    .req_release_ready(bank_req_release_ready[7]),
    .rsp_valid        (bank_rsp_valid[7]),
    .rsp_core         (bank_rsp_core[7]),
    .rsp_kind         (bank_rsp_kind[7]),
    .rsp_tag          (bank_rsp_tag[7]),
    .rsp_rdata        (bank_rsp_rdata[7]),
    .rsp_ready        (bank_rsp_ready[7]),
    .gnt_valid        (bank_gnt_valid[7]),
    .gnt_core         (bank_gnt_core[7]),
    .gnt_tag          (bank_gnt_tag[7]),
    .gnt_ready        (bank_gnt_ready[7]),
    .link_out_valid   (bank_link_out_valid[7]),
    .link_out_ready   (bank_link_out_ready[7]),
    .link_out_cmd     (bank_link_out_cmd[7]),
    .link_out_line    (bank_link_out_line[7]),
    .link_out_buf     (bank_link_out_buf[7]),
    .link_out_data    (bank_link_out_data[7]),
    .link_out_last    (bank_link_out_last[7]),
    .link_in_valid    (bank_link_in_valid[7]),
    .link_in_ready    (bank_link_in_ready[7]),
    .link_in_buf      (link_in_buf),
    .link_in_data     (link_in_data),
    .link_in_last     (link_in_last),
    .event_pulse      (bank_event_pulse[7]),
    .status           (bank_status[7])
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:NUM_BANKS*BANK_CHAINS] = '0;

  // miss-unit link
  fill_evict_merge u_fill_evict_merge (
    .clk           (clk),
    .column_rst_n  (bank_rst_n[NUM_BANKS/2-1:0]),
    .west_rst_n    (west_rst_n),
    .scan_en       (scan_en),
    .link_out_valid(bank_link_out_valid),
    .link_out_ready(bank_link_out_ready),
    .link_out_cmd  (bank_link_out_cmd),
    .link_out_line (bank_link_out_line),
    .link_out_buf  (bank_link_out_buf),
    .link_out_data (bank_link_out_data),
    .link_out_last (bank_link_out_last),
    .link_in_valid (bank_link_in_valid),
    .link_in_ready (bank_link_in_ready),
    .link_in_buf   (link_in_buf),
    .link_in_data  (link_in_data),
    .link_in_last  (link_in_last),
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
    .mu_in_last    (mu_in_last)
  );

  // register interface
  ahb_regs u_ahb_regs (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk        (clk),
    .rst_n      (west_rst_n),
    .pin_rst_n  (rst_n),
    .scan_en    (scan_en),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hrdata     (ahb_hrdata),
    .hresp      (ahb_hresp),
    .event_pulse(bank_event_pulse),
    .status     (bank_status)
  );

endmodule
