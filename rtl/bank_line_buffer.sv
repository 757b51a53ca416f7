module bank_line_buffer
  import tywyn_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int REQUEST_BITS = 85
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic                    busy,
  output logic [LINE_BITS-1:0]    line,
  output logic [1:0]              way,
  output logic [2:0]              queue_count,

  // allocation and queueing from stage M
  input  logic                    allocate,
  input  logic [LINE_BITS-1:0]    allocate_line,
  input  logic [1:0]              allocate_way,
  input  logic                    allocate_dirty,
  input  logic [TAG_BITS-1:0]     allocate_victim_tag,
  input  logic                    append,
  input  logic [REQUEST_BITS-1:0] request,

  // data macro access
  output logic                    macro_request,
  output logic                    macro_write,
  output logic [7:0]              macro_address,
  output logic [LINK_BITS-1:0]    macro_write_data,
  input  logic                    macro_grant,
  input  logic [LINK_BITS-1:0]    macro_read_data,

  // fill requests and evictions
  output logic                    send_request,
  output logic                    unsent,
  output logic                    send_evict,
  output logic [LINE_BITS-1:0]    send_line,
  output logic [LINK_BITS-1:0]    send_data,
  output logic                    send_last,
  input  logic                    send_grant,

  // fill data
  output logic                    fill_wait_next,
  input  logic                    fill_valid,
  input  logic                    fill_last,
  input  logic [LINK_BITS-1:0]    fill_data,

  // fill operation and replay into the pipeline
  output logic                    replay_valid,
  output logic                    replay_fill,
  output logic [REQUEST_BITS-1:0] replay_request,
  input  logic                    replay_grant,
  input  logic                    replay_pending
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    EVICT_READ,
    SEND,
    WAIT_FILL,
    WRITE,
    FILL_OP,
    REPLAY
  } state_t;

  state_t                state;
  state_t                state_next;
  logic [1:0]            step;
  logic                  evict_pending;
  logic [TAG_BITS-1:0]   victim_tag;
  logic                  read_access;
  logic [1:0]            read_access_word;
  logic                  capture;
  logic [1:0]            capture_word;
  logic [LINK_BITS-1:0]  line_data [4];

  assign busy = (state != IDLE);
  assign unsent = (state == EVICT_READ) || (state == SEND);

  // replay queue
  logic [REQUEST_BITS-1:0] queue [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic                    push;
  logic                    pop;

  assign push = allocate || append;
  assign pop = replay_grant && (state == REPLAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        tail <= tail + POINTER_BITS'(1);
      end
      if (pop) begin
        head <= head + POINTER_BITS'(1);
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic gated_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (tail == POINTER_BITS'(q))),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic [REQUEST_BITS-1:0] request_q;

    always_ff @(posedge gated_clk) begin
      request_q <= request;
    end

    assign queue[q] = request_q;
  end

  assign replay_request = queue[head];
  assign replay_fill = (state == FILL_OP);
  assign replay_valid = (state == FILL_OP) || ((state == REPLAY) && (queue_count != '0));

  // miss state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (allocate) begin
          state_next = allocate_dirty ? EVICT_READ : SEND;
        end
      end
      EVICT_READ: begin
        if (macro_grant && (step == 2'd3)) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (send_grant && !evict_pending) begin
          state_next = WAIT_FILL;
        end
      end
      WAIT_FILL: begin
        if (fill_valid && fill_last) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        if (macro_grant && (step == 2'd3)) begin
          state_next = FILL_OP;
        end
      end
      FILL_OP: begin
        if (replay_grant) begin
          state_next = REPLAY;
        end
      end
      default: begin
        if ((queue_count == '0) && !append && !replay_pending) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  logic step_advance;

  assign step_advance = (((state == EVICT_READ) || (state == WRITE)) && macro_grant) ||
                        ((state == SEND) && send_grant && evict_pending) ||
                        ((state == WAIT_FILL) && fill_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      evict_pending <= 1'b0;
      read_access <= 1'b0;
      capture <= 1'b0;
    end else begin
      state <= state_next;
      if ((state == WAIT_FILL) && fill_valid && fill_last) begin
        step <= '0;
      end else if (step_advance) begin
        step <= step + 2'd1;
      end
      if (allocate) begin
        evict_pending <= allocate_dirty;
      end else if ((state == SEND) && send_grant && (step == 2'd3)) begin
        evict_pending <= 1'b0;
      end
      // the read-out is made in the cycle after the grant and comes out one cycle later
      read_access <= (state == EVICT_READ) && macro_grant;
      capture <= read_access;
    end
  end

  logic allocate_clk;

  clock_gate u_allocate_gate (
    .clk      (clk),
    .enable   (allocate),
    .scan_en  (scan_en),
    .gated_clk(allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    line <= allocate_line;
    way <= allocate_way;
    victim_tag <= allocate_victim_tag;
  end

  always_ff @(posedge clk) begin
    read_access_word <= step;
    capture_word <= read_access_word;
  end

  // line data: eviction read-out, then fill data
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic write_word;
    logic gated_clk;

    assign write_word = (capture && (capture_word == 2'(w))) ||
                        ((state == WAIT_FILL) && fill_valid && (step == 2'(w)));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (write_word),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic [LINK_BITS-1:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= capture ? macro_read_data : fill_data;
    end

    assign line_data[w] = data_q;
  end

  // data macro access
  assign macro_request = (state == EVICT_READ) || (state == WRITE);
  assign macro_write = (state == WRITE);
  assign macro_address = {line[SET_BITS-1:0], step};
  assign macro_write_data = line_data[step];

  // link messages: eviction beats, then the fill request
  assign send_request = (state == SEND);
  assign send_evict = evict_pending;
  assign send_line = evict_pending ? {victim_tag, line[SET_BITS-1:0]} : line;
  assign send_data = evict_pending ? line_data[step] : '0;
  assign send_last = !evict_pending || (step == 2'd3);

  assign fill_wait_next = (state_next == WAIT_FILL);

endmodule
