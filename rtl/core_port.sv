module core_port
  import tywyn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // core request side
  input  logic                 req_valid,
  input  logic [1:0]           req_op,
  input  logic [3:0]           req_tag,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [7:0]           req_be,
  input  logic [63:0]          req_wdata,
  output logic                 req_stop,

  // core response side
  output logic                 rsp_valid,
  output logic [1:0]           rsp_kind,
  output logic [3:0]           rsp_tag,
  output logic [63:0]          rsp_rdata,
  input  logic                 rsp_stop,

  // head of the queue, to the request crossbar
  output logic [NUM_BANKS-1:0] head_request,
  output logic [NUM_BANKS-1:0] head_release,
  output logic [1:0]           head_op,
  output logic [3:0]           head_tag,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [7:0]           head_be,
  output logic [63:0]          head_wdata,
  input  logic [NUM_BANKS-1:0] head_grant,

  // next response, from the response crossbar
  output logic                 out_room,
  input  logic                 out_valid,
  input  logic [1:0]           out_kind,
  input  logic [3:0]           out_tag,
  input  logic [63:0]          out_rdata
);

  localparam int DEPTH = 4;

  logic [1:0]           entry_op    [DEPTH];
  logic [3:0]           entry_tag   [DEPTH];
  logic [ADDR_BITS-1:0] entry_addr  [DEPTH];
  logic [7:0]           entry_be    [DEPTH];
  logic [63:0]          entry_wdata [DEPTH];

  logic [DEPTH-1:0]     write_slot;
  logic [DEPTH-1:0]     read_slot;
  logic [DEPTH-1:0]     next_slot;
  logic [DEPTH-1:0]     filled;  // bit k set while more than k entries are in use
  logic                 pop;

  // queue entries, each on its own gated clock
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (req_valid & write_slot[k]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [1:0]           op;
    logic [3:0]           tag;
    logic [ADDR_BITS-1:0] addr;
    logic [7:0]           be;
    logic [63:0]          wdata;

    always_ff @(posedge entry_clk) begin
      op <= req_op;
      tag <= req_tag;
      addr <= req_addr;
      be <= req_be;
      wdata <= req_wdata;
    end

    assign entry_op[k] = op;
    assign entry_tag[k] = tag;
    assign entry_addr[k] = addr;
    assign entry_be[k] = be;
    assign entry_wdata[k] = wdata;
  end

  // head read-out
  always_comb begin
    head_op = '0;
    head_tag = '0;
    head_addr = '0;
    head_be = '0;
    head_wdata = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_op = head_op | (entry_op[k] & {2{read_slot[k]}});
      head_tag = head_tag | (entry_tag[k] & {4{read_slot[k]}});
      head_addr = head_addr | (entry_addr[k] & {ADDR_BITS{read_slot[k]}});
      head_be = head_be | (entry_be[k] & {8{read_slot[k]}});
      head_wdata = head_wdata | (entry_wdata[k] & {64{read_slot[k]}});
    end
  end

  // bank and kind of the entry behind the head and of the arriving request
  logic [BANK_BITS-1:0] next_bank;
  logic [1:0]           next_op;
  logic [NUM_BANKS-1:0] next_request;
  logic [NUM_BANKS-1:0] arriving_request;
  logic [NUM_BANKS-1:0] pop_request;
  logic [NUM_BANKS-1:0] pop_release;
  logic                 next_release;
  logic                 arriving_release;

  assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    next_bank = '0;
    next_op = '0;
    for (int k = 0; k < DEPTH; k++) begin
      next_bank = next_bank | (entry_addr[k][5:3] & {BANK_BITS{next_slot[k]}});
      next_op = next_op | (entry_op[k] & {2{next_slot[k]}});
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_request[b] = (next_bank == BANK_BITS'(b));
      arriving_request[b] = req_valid && (req_addr[5:3] == BANK_BITS'(b));
    end
  end

  assign next_release = (next_op == OP_RELEASE);
  assign arriving_release = (req_op == OP_RELEASE);

  // the next head, ready before the grant arrives
  assign pop_request = filled[1] ? next_request : arriving_request;
  assign pop_release = filled[1] ? next_request & {NUM_BANKS{next_release}} : arriving_request & {NUM_BANKS{arriving_release}};

  // The head's bank vectors and read slot load whenever the head pops or is empty. They are
  // plain enabled registers, since a gate's enable would be captured at the gate's own clock
  // pin, about 100 ps ahead of the registers, on a path that already crosses the die.
  logic head_load;

  assign pop = |head_grant;
  assign head_load = pop | !filled[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= DEPTH'(1);
      head_request <= '0;
      head_release <= '0;
    end else if (head_load) begin
      if (filled[0]) begin
        read_slot <= next_slot;
      end
      head_request <= pop_request;
      head_release <= pop_release;
    end
  end

  // queue control, the grant picking between two values formed before it
  logic [DEPTH-1:0] filled_stay;
  logic [DEPTH-1:0] filled_pop;
  logic             stop_stay;
  logic             stop_pop;

  assign filled_stay = req_valid ? {filled[DEPTH-2:0], 1'b1} : filled;
  assign filled_pop = req_valid ? filled : {1'b0, filled[DEPTH-1:1]};

  // two entries stay free for the requests launched before the core sees stop
  assign stop_stay = req_valid ? filled[0] : filled[1];
  assign stop_pop = req_valid ? filled[1] : filled[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      filled <= '0;
      req_stop <= 1'b1;
    end else begin
      if (req_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      filled <= pop ? filled_pop : filled_stay;
      req_stop <= pop ? stop_pop : stop_stay;
    end
  end

  // response output register
  logic rsp_stop_q;

  always_ff @(posedge clk) begin
    rsp_stop_q <= rsp_stop;
    rsp_kind <= out_kind;
    rsp_tag <= out_tag;
    rsp_rdata <= out_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= out_valid;
    end
  end

  // the stop of cycle c-2 is held here in cycle c-1, when the crossbar loads the register
  assign out_room = !rsp_stop_q;

endmodule
