module reset_sync
  import tywyn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic [NUM_CORES-1:0] port_rst_n,
  output logic                 west_rst_n
);

  localparam int COLUMNS = NUM_BANKS / 2;

  logic synced_rst_n;
  logic root_rst_n;
  logic [COLUMNS-1:0] column_rst_n;
  logic west_column_rst_n;

  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (synced_rst_n)
  );

  // In test mode a low rst_n resets the pipeline from the next edge. The
  // bypass is an AND, so that test_mode low cuts the raw rst_n off this flop.
  always_ff @(posedge clk) begin
    root_rst_n <= synced_rst_n & (rst_n | !test_mode);
  end

  // column stage, one flop for the west column and one for each bank column
  always_ff @(posedge clk) begin
    west_column_rst_n <= root_rst_n;
    for (int c = 0; c < COLUMNS; c++) begin
      column_rst_n[c] <= root_rst_n;
    end
  end

  // leaf stage, one flop for every bank, every port and the west column
  always_ff @(posedge clk) begin
    west_rst_n <= west_column_rst_n;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rst_n[b] <= column_rst_n[b % COLUMNS];
    end
    for (int i = 0; i < NUM_CORES; i++) begin
      port_rst_n[i] <= column_rst_n[(i % 8) / 2];
    end
  end

endmodule
