module fill_evict_merge
  import tywyn_pkg::*;
(
  input  logic                                clk,
  input  logic [NUM_BANKS/2-1:0]              column_rst_n,
  input  logic                                west_rst_n,
  input  logic                                scan_en,

  // bank fill requests and evictions
  input  logic [NUM_BANKS-1:0]                link_out_valid,
  output logic [NUM_BANKS-1:0]                link_out_ready,
  input  logic [NUM_BANKS-1:0]                link_out_cmd,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0] link_out_line,
  input  logic [NUM_BANKS-1:0]                link_out_buf,
  input  logic [NUM_BANKS-1:0][LINK_BITS-1:0] link_out_data,
  input  logic [NUM_BANKS-1:0]                link_out_last,

  // bank fill data
  output logic [NUM_BANKS-1:0]                link_in_valid,
  input  logic [NUM_BANKS-1:0]                link_in_ready,
  output logic                                link_in_buf,
  output logic [LINK_BITS-1:0]                link_in_data,
  output logic                                link_in_last,

  // miss unit
  output logic                                mu_out_valid,
  input  logic                                mu_out_ready,
  output logic                                mu_out_cmd,
  output logic [LINK_ADDR_BITS-1:0]           mu_out_addr,
  output logic [LINK_ID_BITS-1:0]             mu_out_id,
  output logic [LINK_BITS-1:0]                mu_out_data,
  output logic                                mu_out_last,
  input  logic                                mu_in_valid,
  output logic                                mu_in_ready,
  input  logic [LINK_ID_BITS-1:0]             mu_in_id,
  input  logic [LINK_BITS-1:0]                mu_in_data,
  input  logic                                mu_in_last
);

  localparam int COLUMNS = NUM_BANKS / 2;

  // beat layout: cmd, line, bank, line buffer, data, last in bit 0
  localparam int OUT_BITS = 1 + LINE_BITS + BANK_BITS + 1 + LINK_BITS + 1;
  localparam int IN_BITS = LINK_ID_BITS + LINK_BITS + 1;

  logic [NUM_BANKS-1:0][OUT_BITS-1:0] bank_beat;
  logic [COLUMNS:0]                   chain_valid;
  logic [COLUMNS:0]                   chain_ready;
  logic [COLUMNS:0][OUT_BITS-1:0]     chain_beat;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_beat
    assign bank_beat[b] = {link_out_cmd[b], link_out_line[b], BANK_BITS'(b), link_out_buf[b], link_out_data[b], link_out_last[b]};
  end

  // chain from the east end
  assign chain_valid[COLUMNS] = 1'b0;
  assign chain_beat[COLUMNS] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    merge_slice #(
      .WIDTH         (OUT_BITS),
      .UPSTREAM_SHARE(2 * (COLUMNS - 1 - c))
    ) u_slice (
      .clk           (clk),
      .rst_n         (column_rst_n[c]),
      .scan_en       (scan_en),
      .north_valid   (link_out_valid[c]),
      .north_ready   (link_out_ready[c]),
      .north_data    (bank_beat[c]),
      .south_valid   (link_out_valid[c + COLUMNS]),
      .south_ready   (link_out_ready[c + COLUMNS]),
      .south_data    (bank_beat[c + COLUMNS]),
      .upstream_valid(chain_valid[c + 1]),
      .upstream_ready(chain_ready[c + 1]),
      .upstream_data (chain_beat[c + 1]),
      .out_valid     (chain_valid[c]),
      .out_ready     (chain_ready[c]),
      .out_data      (chain_beat[c])
    );
  end

  // west column output register
  logic [OUT_BITS-1:0] mu_out_beat;
  logic [BANK_BITS-1:0] mu_out_bank;
  logic [LINE_BITS-1:0] mu_out_line;
  logic                 mu_out_buf;

  register_slice #(
    .WIDTH(OUT_BITS)
  ) u_out_slice (
    .clk      (clk),
    .rst_n    (west_rst_n),
    .scan_en  (scan_en),
    .in_valid (chain_valid[0]),
    .in_ready (chain_ready[0]),
    .in_data  (chain_beat[0]),
    .out_valid(mu_out_valid),
    .out_ready(mu_out_ready),
    .out_data (mu_out_beat)
  );

  assign {mu_out_cmd, mu_out_line, mu_out_bank, mu_out_buf, mu_out_data, mu_out_last} = mu_out_beat;
  assign mu_out_addr = {mu_out_line, mu_out_bank};
  assign mu_out_id = {mu_out_bank, mu_out_buf};

  // fill data, held in the west column and offered to the bank it names
  logic               fill_valid;
  logic               fill_ready;
  logic [IN_BITS-1:0] fill_beat;
  logic [BANK_BITS-1:0] fill_bank;

  register_slice #(
    .WIDTH(IN_BITS)
  ) u_in_slice (
    .clk      (clk),
    .rst_n    (west_rst_n),
    .scan_en  (scan_en),
    .in_valid (mu_in_valid),
    .in_ready (mu_in_ready),
    .in_data  ({mu_in_id, mu_in_data, mu_in_last}),
    .out_valid(fill_valid),
    .out_ready(fill_ready),
    .out_data (fill_beat)
  );

  assign {fill_bank, link_in_buf, link_in_data, link_in_last} = fill_beat;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      link_in_valid[b] = fill_valid && (fill_bank == BANK_BITS'(b));
    end
  end

  assign fill_ready = |(link_in_valid & link_in_ready);

endmodule
