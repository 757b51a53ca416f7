module bank_miss
  import tywyn_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int REQUEST_BITS = 85
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // line buffer state
  output logic [1:0]                    buffer_busy,
  output logic [1:0][LINE_BITS-1:0]     buffer_line,
  output logic [1:0][1:0]               buffer_way,
  output logic [1:0][2:0]               buffer_count,

  // allocation and queueing from stage M
  input  logic                          allocate,
  input  logic [LINE_BITS-1:0]          allocate_line,
  input  logic [1:0]                    allocate_way,
  input  logic                          allocate_dirty,
  input  logic [TAG_BITS-1:0]           allocate_victim_tag,
  input  logic [1:0]                    append,
  input  logic [REQUEST_BITS-1:0]       request,

  // data macro access
  output logic                          macro_wanted,
  input  logic                          macro_allowed,
  output logic                          macro_access,
  output logic                          macro_write,
  output logic [1:0]                    macro_way,
  output logic [7:0]                    macro_address,
  output logic [LINK_BITS-1:0]          macro_write_data,
  input  logic [LINK_BITS-1:0]          macro_read_data,

  // fill operation and replay into the pipeline
  output logic                          replay_valid,
  output logic                          replay_fill,
  output logic [LINE_BITS-1:0]          replay_line,
  output logic [1:0]                    replay_way,
  output logic [REQUEST_BITS-1:0]       replay_request,
  output logic                          replay_source,
  input  logic                          replay_take,
  input  logic [1:0]                    replay_pending,

  // fill requests and evictions
  output logic                          link_out_valid,
  input  logic                          link_out_ready,
  output logic                          link_out_cmd,
  output logic [LINE_BITS-1:0]          link_out_line,
  output logic                          link_out_buf,
  output logic [LINK_BITS-1:0]          link_out_data,
  output logic                          link_out_last,

  // fill data
  input  logic                          link_in_valid,
  output logic                          link_in_ready,
  input  logic                          link_in_buf,
  input  logic [LINK_BITS-1:0]          link_in_data,
  input  logic                          link_in_last
);

  logic [1:0]                 allocate_here;
  logic [1:0]                 macro_request;
  logic [1:0]                 macro_request_write;
  logic [1:0][7:0]            macro_request_address;
  logic [1:0][LINK_BITS-1:0]  macro_request_data;
  logic [1:0]                 macro_grant;
  logic [1:0]                 send_request;
  logic [1:0]                 unsent;
  logic [1:0]                 send_evict;
  logic [1:0][LINE_BITS-1:0]  send_line;
  logic [1:0][LINK_BITS-1:0]  send_data;
  logic [1:0]                 send_last;
  logic [1:0]                 send_grant;
  logic [1:0]                 fill_wait_next;
  logic [1:0]                 fill_valid;
  logic [1:0]                 buffer_replay_valid;
  logic [1:0]                 buffer_replay_fill;
  logic [REQUEST_BITS-1:0]    buffer_replay_request [2];
  logic [1:0]                 replay_grant;

  assign allocate_here[0] = allocate && !buffer_busy[0];
  assign allocate_here[1] = allocate && buffer_busy[0];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    bank_line_buffer #(
      .DEPTH       (DEPTH),
      .REQUEST_BITS(REQUEST_BITS)
    ) u_line_buffer (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .busy               (buffer_busy[b]),
      .line               (buffer_line[b]),
      .way                (buffer_way[b]),
      .queue_count        (buffer_count[b]),
      .allocate           (allocate_here[b]),
      .allocate_line      (allocate_line),
      .allocate_way       (allocate_way),
      .allocate_dirty     (allocate_dirty),
      .allocate_victim_tag(allocate_victim_tag),
      .append             (append[b]),
      .request            (request),
      .macro_request      (macro_request[b]),
      .macro_write        (macro_request_write[b]),
      .macro_address      (macro_request_address[b]),
      .macro_write_data   (macro_request_data[b]),
      .macro_grant        (macro_grant[b]),
      .macro_read_data    (macro_read_data),
      .send_request       (send_request[b]),
      .unsent             (unsent[b]),
      .send_evict         (send_evict[b]),
      .send_line          (send_line[b]),
      .send_data          (send_data[b]),
      .send_last          (send_last[b]),
      .send_grant         (send_grant[b]),
      .fill_wait_next     (fill_wait_next[b]),
      .fill_valid         (fill_valid[b]),
      .fill_last          (link_in_last),
      .fill_data          (link_in_data),
      .replay_valid       (buffer_replay_valid[b]),
      .replay_fill        (buffer_replay_fill[b]),
      .replay_request     (buffer_replay_request[b]),
      .replay_grant       (replay_grant[b]),
      .replay_pending     (replay_pending[b])
    );
  end

  // data macro: buffer 0 first
  assign macro_wanted = |macro_request;
  assign macro_grant[0] = macro_allowed && macro_request[0];
  assign macro_grant[1] = macro_allowed && macro_request[1] && !macro_request[0];
  assign macro_access = |macro_grant;

  always_comb begin
    if (macro_request[0]) begin
      macro_write = macro_request_write[0];
      macro_way = buffer_way[0];
      macro_address = macro_request_address[0];
      macro_write_data = macro_request_data[0];
    end else begin
      macro_write = macro_request_write[1];
      macro_way = buffer_way[1];
      macro_address = macro_request_address[1];
      macro_write_data = macro_request_data[1];
    end
  end

  // replay: buffer 0 first
  logic replay_select;

  assign replay_select = !buffer_replay_valid[0];
  assign replay_valid = |buffer_replay_valid;
  assign replay_fill = buffer_replay_fill[replay_select];
  assign replay_line = buffer_line[replay_select];
  assign replay_way = buffer_way[replay_select];
  assign replay_request = buffer_replay_request[replay_select];
  assign replay_source = replay_select;
  assign replay_grant[0] = replay_take && !replay_select;
  assign replay_grant[1] = replay_take && replay_select;

  // messages leave in allocation order
  logic second_older;
  logic [1:0] send_eligible;
  logic link_load;
  logic sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_older <= 1'b0;
    end else if (allocate_here[0]) begin
      second_older <= buffer_busy[1];
    end else if (allocate_here[1]) begin
      second_older <= 1'b0;
    end
  end

  assign send_eligible[0] = send_request[0] && !(unsent[1] && second_older);
  assign send_eligible[1] = send_request[1] && !(unsent[0] && !second_older);
  assign link_load = (!link_out_valid || link_out_ready) && (|send_eligible);
  assign sender = !send_eligible[0];
  assign send_grant[0] = link_load && !sender;
  assign send_grant[1] = link_load && sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_out_valid <= 1'b0;
    end else if (link_load) begin
      link_out_valid <= 1'b1;
    end else if (link_out_ready) begin
      link_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_out_cmd <= LINK_FILL;
      link_out_line <= '0;
      link_out_buf <= 1'b0;
      link_out_last <= 1'b0;
    end else if (link_load) begin
      link_out_cmd <= send_evict[sender] ? LINK_EVICT : LINK_FILL;
      link_out_line <= send_line[sender];
      link_out_buf <= sender;
      link_out_last <= send_last[sender];
    end
  end

  always_ff @(posedge clk) begin
    if (link_load) begin
      link_out_data <= send_data[sender];
    end
  end

  // fill data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_in_ready <= 1'b0;
    end else begin
      link_in_ready <= |fill_wait_next;
    end
  end

  assign fill_valid[0] = link_in_valid && link_in_ready && !link_in_buf;
  assign fill_valid[1] = link_in_valid && link_in_ready && link_in_buf;

endmodule
