module ahb_regs
  import tywyn_pkg::*;
(
  input  logic                                  hclk,
  input  logic                                  hresetn,
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pin_rst_n,
  input  logic                                  scan_en,

  // AHB-Lite slave
  input  logic                                  hsel,
  input  logic [11:0]                           haddr,
  input  logic [1:0]                            htrans,
  input  logic                                  hwrite,
  input  logic [2:0]                            hsize,
  input  logic [31:0]                           hwdata,
  input  logic                                  hready,
  output logic                                  hreadyout,
  output logic [31:0]                           hrdata,
  output logic                                  hresp,

  // banks
  input  logic [NUM_BANKS-1:0][NUM_EVENTS-1:0]  event_pulse,
  input  logic [NUM_BANKS-1:0][STATUS_BITS-1:0] status
);

  // crossing signals
  logic        request;
  logic        request_clk;
  logic        acknowledge;
  logic        acknowledge_hclk;
  logic        core_running_hclk;
  logic        core_reset_released;
  logic        pin_reset_released;
  logic        hresetn_clk;
  logic [9:0]  word;
  logic        write;
  logic [NUM_BANKS-1:0] wdata;
  logic [31:0] read_data;

  // synchronizers
  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_clk)
  );

  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (acknowledge),
    .q    (acknowledge_hclk)
  );

  // the rst_n pin is seen first when it falls, the core-domain reset when it rises
  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_reset_released)
  );

  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_pin_reset_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (pin_rst_n),
    .q    (pin_reset_released)
  );

  assign core_running_hclk = core_reset_released & pin_reset_released;

  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_hresetn_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (hresetn),
    .q    (hresetn_clk)
  );

  // slave states
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   take;
  logic   refuse;
  logic   raise;
  logic   done;
  logic   abort;
  logic   wdata_clk;

  assign take = hsel && htrans[1] && hready;
  assign refuse = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !core_running_hclk;
  assign raise = (state == WAIT) && !request && !acknowledge_hclk && core_running_hclk;
  assign abort = (state == WAIT) && !core_running_hclk;
  assign done = (state == WAIT) && request && acknowledge_hclk && !abort;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      case (state)
        IDLE: begin
          hreadyout <= !take;
          hresp <= take && refuse;
          if (take) begin
            state <= refuse ? ERROR : WAIT;
          end
        end
        WAIT: begin
          if (raise) begin
            request <= 1'b1;
          end
          if (done) begin
            request <= 1'b0;
            state <= IDLE;
            hreadyout <= 1'b1;
            hrdata <= write ? '0 : read_data;
          end else if (abort) begin
            request <= 1'b0;
            state <= ERROR;
            hresp <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
      endcase
    end
  end

  // address phase, held for the crossing
  always_ff @(posedge hclk) begin
    if (state == IDLE && take) begin
      word <= haddr[11:2];
      write <= hwrite;
    end
  end

  // write data of the data phase, of which only the error register's bits are writable
  clock_gate u_wdata_gate (
    .clk      (hclk),
    .enable   (raise & write),
    .scan_en  (scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= hwdata[NUM_BANKS-1:0];
  end

  // core side of the handshake
  logic armed;
  logic access;

  assign access = request_clk && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (!hresetn_clk) begin
      acknowledge <= 1'b0;
      armed <= 1'b1;
    end else if (!rst_n) begin
      // a request left over from before the reset must fall before the next one counts
      acknowledge <= 1'b0;
      armed <= !request_clk;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
      armed <= armed | !request_clk;
    end
  end

  reg_file u_reg_file (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .access     (access & rst_n & hresetn_clk),
    .write      (write),
    .word       (word),
    .wdata      (wdata),
    .read_data  (read_data),
    .event_pulse(event_pulse),
    .status     (status)
  );

endmodule
