module reg_file
  import tywyn_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // one access a crossing
  input  logic                                  access,
  input  logic                                  write,
  input  logic [9:0]                            word,
  input  logic [NUM_BANKS-1:0]                  wdata,
  output logic [31:0]                           read_data,

  // banks
  input  logic [NUM_BANKS-1:0][NUM_EVENTS-1:0]  event_pulse,
  input  logic [NUM_BANKS-1:0][STATUS_BITS-1:0] status
);

  localparam logic [15:0] ID_CODE = 16'h7431;
  localparam logic [7:0] REVISION = 8'h00;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] ERR_WORD = 10'h001;

  // event pulses are registered here, next to their counters
  logic [NUM_BANKS-1:0][NUM_EVENTS-1:0] event_seen;

  always_ff @(posedge clk) begin
    event_seen <= event_pulse;
  end

  // error register, a new event wins over its clear
  logic [NUM_BANKS-1:0] error;
  logic [NUM_BANKS-1:0] error_clear;

  assign error_clear = (access && write && word == ERR_WORD) ? wdata : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        error[b] <= event_seen[b][EVT_PROTOCOL] | (error[b] & !error_clear[b]);
      end
    end
  end

  // event counters, each clocked only when it counts or is reset
  logic [NUM_BANKS-1:0][7:0][31:0] count;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar e = 0; e < NUM_EVENTS; e++) begin : g_event
      logic count_clk;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (event_seen[b][e] | !rst_n),
        .scan_en  (scan_en),
        .gated_clk(count_clk)
      );

      logic [31:0] value;
      logic [31:0] value_next;

      // carries by byte, to keep the increment shallow
      for (genvar g = 0; g < 4; g++) begin : g_byte
        logic carry;

        if (g == 0) begin : g_first
          assign carry = 1'b1;
        end else begin : g_upper
          assign carry = &value[8*g-1:0];
        end

        assign value_next[8*g +: 8] = value[8*g +: 8] + {7'd0, carry};
      end

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= value_next;
        end
      end

      assign count[b][e] = value;
    end
  end

  // event 7 has no counter and reads zero
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_spare_event
    for (genvar e = NUM_EVENTS; e < 8; e++) begin : g_event
      assign count[b][e] = '0;
    end
  end

  // read multiplexer
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    if (word == ID_WORD) begin
      selected = {ID_CODE, REVISION, 8'(LB_ENTRIES)};
    end else if (word == ERR_WORD) begin
      selected = {{(32 - NUM_BANKS){1'b0}}, error};
    end else if (word[9:3] == 7'h01) begin
      selected = {{(32 - STATUS_BITS){1'b0}}, status[word[2:0]]};
    end else if (word[9:6] == 4'h1) begin
      selected = count[word[5:3]][word[2:0]];
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (access & !write),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

endmodule
