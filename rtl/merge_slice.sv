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

  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int UPSTREAM = 2;

  logic [2:0]       valid;
  logic [2:0]       last;
  logic [2:0]       choice;
  logic [2:0]       pick;
  logic [2:0]       turn;
  logic [2:0]       locked_source;
  logic             locked;
  logic [2:0]       upstream_count;
  logic             slot_valid;
  logic             slot_ready;
  logic             slot_last;
  logic [WIDTH-1:0] slot_data;
  logic             beat;
  logic             message_end;

  assign valid = {upstream_valid & (UPSTREAM_SHARE > 0), south_valid, north_valid};
  // bit 0 of every beat is its last flag
  assign last = {upstream_data[0], south_data[0], north_data[0]};

  // first valid source at or after the turn
  always_comb begin
    pick = '0;
    if (turn[NORTH]) begin
      pick = valid[NORTH] ? 3'b001 : valid[SOUTH] ? 3'b010 : valid[UPSTREAM] ? 3'b100 : 3'b000;
    end else if (turn[SOUTH]) begin
      pick = valid[SOUTH] ? 3'b010 : valid[UPSTREAM] ? 3'b100 : valid[NORTH] ? 3'b001 : 3'b000;
    end else begin
      pick = valid[UPSTREAM] ? 3'b100 : valid[NORTH] ? 3'b001 : valid[SOUTH] ? 3'b010 : 3'b000;
    end
  end

  // the beats of one message stay together
  assign choice = locked ? locked_source : pick;

  assign slot_valid = |(choice & valid);
  assign slot_last = |(choice & last);
  assign slot_data = (north_data & {WIDTH{choice[NORTH]}})
                   | (south_data & {WIDTH{choice[SOUTH]}})
                   | (upstream_data & {WIDTH{choice[UPSTREAM]}});

  assign north_ready = choice[NORTH] & slot_ready;
  assign south_ready = choice[SOUTH] & slot_ready;
  assign upstream_ready = choice[UPSTREAM] & slot_ready;

  assign beat = slot_valid & slot_ready;
  assign message_end = beat & slot_last;

  // the upstream input keeps the turn for as many messages as banks stand behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_source <= 3'b001;
      turn <= 3'b001;
      upstream_count <= '0;
    end else begin
      if (beat) begin
        locked <= !slot_last;
        locked_source <= choice;
      end
      if (message_end && choice[UPSTREAM]) begin
        if (upstream_count < 3'(UPSTREAM_SHARE - 1)) begin
          upstream_count <= upstream_count + 3'd1;
        end else begin
          upstream_count <= '0;
          turn <= 3'b001;
        end
      end else if (message_end && choice[SOUTH]) begin
        upstream_count <= '0;
        turn <= (UPSTREAM_SHARE > 0) ? 3'b100 : 3'b001;
      end else if (message_end) begin
        upstream_count <= '0;
        turn <= 3'b010;
      end
    end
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
