module merge_slice #(
  parameter int WIDTH = 8,
  parameter int UPSTREAM_SHARE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sources: the column's north bank, its south bank, the slice upstream
  input  logic             north_valid,
  output logic             north_ready,
  input  logic [WIDTH-1:0] north_data,
  input  logic             south_valid,
  output logic             south_ready,
  input  logic [WIDTH-1:0] south_data,
  input  logic             upstream_valid,
  output logic             upstream_ready,
  input  logic [WIDTH-1:0] upstream_data,

  // towards the west column
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the easternmost slice has no upstream input
  localparam int SOURCES = (UPSTREAM_SHARE > 0) ? 3 : 2;
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int UPSTREAM = 2;

  logic [SOURCES-1:0]            valid;
  logic [SOURCES-1:0]            ready;
  logic [SOURCES-1:0][WIDTH-1:0] data;
  logic [SOURCES-1:0]            pick;
  logic [SOURCES-1:0]            choice;
  logic [SOURCES-1:0]            turn;
  logic [SOURCES-1:0]            next_turn;
  logic [SOURCES-1:0]            locked_source;
  logic                          locked;
  logic                          upstream_turn_ends;
  logic                          slot_valid;
  logic                          slot_ready;
  logic                          slot_last;
  logic [WIDTH-1:0]              slot_data;
  logic                          beat;
  logic                          message_end;

  assign valid[NORTH] = north_valid;
  assign valid[SOUTH] = south_valid;
  assign data[NORTH] = north_data;
  assign data[SOUTH] = south_data;
  assign north_ready = ready[NORTH];
  assign south_ready = ready[SOUTH];

  if (SOURCES > UPSTREAM) begin : g_upstream
    assign valid[UPSTREAM] = upstream_valid;
    assign data[UPSTREAM] = upstream_data;
    assign upstream_ready = ready[UPSTREAM];
  end else begin : g_no_upstream
    assign upstream_ready = 1'b0;
  end

  // first valid source at or after the turn
  always_comb begin
    pick = '0;
    for (int offset = SOURCES - 1; offset >= 0; offset--) begin
      for (int k = 0; k < SOURCES; k++) begin
        if (turn[k] && valid[(k + offset) % SOURCES]) begin
          pick = '0;
          pick[(k + offset) % SOURCES] = 1'b1;
        end
      end
    end
  end

  // the beats of one message stay together
  assign choice = locked ? locked_source : pick;

  // bit 0 of every beat is its last flag
  always_comb begin
    slot_data = '0;
    for (int k = 0; k < SOURCES; k++) begin
      slot_data = slot_data | (data[k] & {WIDTH{choice[k]}});
    end
  end

  assign slot_valid = |(choice & valid);
  assign slot_last = slot_data[0];
  assign ready = choice & {SOURCES{slot_ready}};
  assign beat = slot_valid & slot_ready;
  assign message_end = beat & slot_last;

  // north, south, then the upstream input for as many messages as banks stand behind it
  always_comb begin
    next_turn = turn;
    if (choice[NORTH]) begin
      next_turn = SOURCES'(1) << SOUTH;
    end else if (choice[SOUTH]) begin
      next_turn = SOURCES'(1) << ((SOURCES > UPSTREAM) ? UPSTREAM : NORTH);
    end else if (upstream_turn_ends) begin
      next_turn = SOURCES'(1) << NORTH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      turn <= SOURCES'(1) << NORTH;
    end else begin
      if (beat) begin
        locked <= !slot_last;
      end
      if (message_end) begin
        turn <= next_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      locked_source <= choice;
    end
  end

  if (UPSTREAM_SHARE > 1) begin : g_share
    localparam int COUNT_BITS = $clog2(UPSTREAM_SHARE);

    logic [COUNT_BITS-1:0] upstream_count;

    assign upstream_turn_ends = (upstream_count == COUNT_BITS'(UPSTREAM_SHARE - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upstream_count <= '0;
      end else if (message_end && choice[UPSTREAM]) begin
        upstream_count <= upstream_turn_ends ? '0 : upstream_count + 1'b1;
      end else if (message_end) begin
        upstream_count <= '0;
      end
    end
  end else begin : g_single
    assign upstream_turn_ends = 1'b1;
  end

  register_slice #(
    .WIDTH(WIDTH)
  ) u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (slot_valid),
    .in_ready (slot_ready),
    .in_data  (slot_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

endmodule
