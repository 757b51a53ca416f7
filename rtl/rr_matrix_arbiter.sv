module rr_matrix_arbiter #(
  parameter int INPUTS = 16,
  parameter bit IN_ORDER = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] request,
  input  logic [INPUTS-1:0] urgent,
  input  logic              plain_ready,
  input  logic              urgent_ready,
  output logic [INPUTS-1:0] plain_grant,
  output logic [INPUTS-1:0] urgent_grant,
  output logic [INPUTS-1:0] choice
);

  // older[i][j] for i < j is set while i wins over j
  logic [INPUTS-1:0][INPUTS-1:0] older;
  logic [INPUTS-1:0][INPUTS-1:0] beats;
  logic [INPUTS-1:0]             urgent_blocked;
  logic [INPUTS-1:0]             plain_blocked;
  logic                          any_urgent;

  // any urgent input holds back every plain request
  assign any_urgent = |urgent;

  // priority matrix view
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = 0; j < INPUTS; j++) begin
        if (i < j) begin
          beats[i][j] = older[i][j];
        end else if (i > j) begin
          beats[i][j] = !older[j][i];
        end else begin
          beats[i][j] = 1'b0;
        end
      end
    end
  end

  // With IN_ORDER, urgent requests are served in the order in which they came. While an urgent
  // request waits from an earlier cycle, only waiting ones compete, and the matrix orders those by
  // arrival, since an input drops below every other when its urgent request arrives. Those that
  // came in the same cycle keep the matrix's order. The mask is formed from registers, so the late
  // requests meet it only in the gates that they passed before.
  logic [INPUTS-1:0] competing;
  logic [INPUTS-1:0] drop;

  if (IN_ORDER) begin : g_in_order
    logic [INPUTS-1:0] waiting;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
      end else begin
        waiting <= urgent & ~urgent_grant;
      end
    end

    assign competing = waiting | {INPUTS{!(|waiting)}};
    assign drop = plain_grant | (urgent & ~waiting);
  end else begin : g_by_grant
    assign competing = '1;
    assign drop = plain_grant | urgent_grant;
  end

  // The ready inputs come from local registers, so they are folded into the last AND of each
  // grant rather than gating the requests, which arrive late over the channel.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      urgent_blocked[i] = 1'b0;
      plain_blocked[i] = 1'b0;
      for (int j = 0; j < INPUTS; j++) begin
        urgent_blocked[i] = urgent_blocked[i] | (urgent[j] & competing[j] & beats[j][i]);
        plain_blocked[i] = plain_blocked[i] | (request[j] & beats[j][i]);
      end
      urgent_grant[i] = urgent[i] & competing[i] & urgent_ready & !urgent_blocked[i];
      plain_grant[i] = request[i] & plain_ready & !any_urgent & !plain_blocked[i];
      choice[i] = urgent[i] ? competing[i] & !urgent_blocked[i] : request[i] & !any_urgent & !plain_blocked[i];
    end
  end

  // the input that drops goes below every other, and inputs that drop together keep their order
  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = i + 1; j < INPUTS; j++) begin
        if (!rst_n) begin
          older[i][j] <= 1'b1;
        end else if (drop[i] && !drop[j]) begin
          older[i][j] <= 1'b0;
        end else if (drop[j] && !drop[i]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

endmodule
