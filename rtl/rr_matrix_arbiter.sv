module rr_matrix_arbiter #(
  parameter int INPUTS = 16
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
  logic [INPUTS-1:0]             grant;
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

  // Urgent requests are served in the order in which they came, so that one which came later
  // never passes one that waits. An input waits while its urgent request was not granted in the
  // last cycle. Waiting inputs go first, in the order registered among them, and inputs that are
  // new in the cycle follow in round-robin order. The order is formed from registers alone, so
  // the late requests meet it only in the last gates.
  logic [INPUTS-1:0]             waiting;
  logic [INPUTS-1:0][INPUTS-1:0] waited_longer;
  logic [INPUTS-1:0][INPUTS-1:0] urgent_beats;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = 0; j < INPUTS; j++) begin
        if (i == j) begin
          urgent_beats[i][j] = 1'b0;
        end else if (waiting[i] && waiting[j]) begin
          urgent_beats[i][j] = (i < j) ? waited_longer[i][j] : !waited_longer[j][i];
        end else if (waiting[i] || waiting[j]) begin
          urgent_beats[i][j] = waiting[i];
        end else begin
          urgent_beats[i][j] = beats[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= urgent & ~urgent_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = i + 1; j < INPUTS; j++) begin
        waited_longer[i][j] <= urgent_beats[i][j];
      end
    end
  end

  // The ready inputs come from local registers, so they are folded into the last AND of each
  // grant rather than gating the requests, which arrive late over the channel.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      urgent_blocked[i] = 1'b0;
      plain_blocked[i] = 1'b0;
      for (int j = 0; j < INPUTS; j++) begin
        urgent_blocked[i] = urgent_blocked[i] | (urgent[j] & urgent_beats[j][i]);
        plain_blocked[i] = plain_blocked[i] | (request[j] & beats[j][i]);
      end
      urgent_grant[i] = urgent[i] & urgent_ready & !urgent_blocked[i];
      plain_grant[i] = request[i] & plain_ready & !any_urgent & !plain_blocked[i];
      choice[i] = urgent[i] ? !urgent_blocked[i] : request[i] & !any_urgent & !plain_blocked[i];
    end
  end

  assign grant = plain_grant | urgent_grant;

  // the winner drops below every other input
  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = i + 1; j < INPUTS; j++) begin
        if (!rst_n) begin
          older[i][j] <= 1'b1;
        end else if (grant[i]) begin
          older[i][j] <= 1'b0;
        end else if (grant[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

endmodule
