package throughput_meter_pkg;

  import tywyn_pkg::*;
  import tb_pkg::*;

  // a hit is accepted in cycle launch+1 and answered after the idle-bank latency of its kind, read data
  // or acknowledge, so acceptance is inferred from the answer. a request waits for its bank from cycle
  // launch+1 to its acceptance, and a bank is busy in a cycle in which at least one request waits for it.
  class throughput_meter;
    longint window_start = 0;
    longint window_end = 0;
    bit open = 1'b0;
    int accepted[NUM_BANKS];
    bit busy[NUM_BANKS][];

    function new();
      for (int b = 0; b < NUM_BANKS; b++) begin
        accepted[b] = 0;
      end
    endfunction

    function void start(longint from, longint length);
      window_start = from;
      window_end = from + length;
      open = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        accepted[b] = 0;
        busy[b] = new[length];
        foreach (busy[b][i]) begin
          busy[b][i] = 1'b0;
        end
      end
    endfunction

    function void record(int bank, logic [1:0] kind, longint launched, longint answered);
      longint accept;
      longint first;
      longint last;
      if (!open) begin
        return;
      end
      accept = answered - ((kind == RSP_DATA) ? READ_HIT_CYCLES - 1 : WRITE_HIT_CYCLES - 1);
      if (accept < launched + 1) begin
        accept = launched + 1;
      end
      if (accept >= window_start && accept < window_end) begin
        accepted[bank]++;
      end
      first = (launched + 1 > window_start) ? launched + 1 : window_start;
      last = (accept < window_end - 1) ? accept : window_end - 1;
      for (longint c = first; c <= last; c++) begin
        busy[bank][c - window_start] = 1'b1;
      end
    endfunction

    function real figure(output longint total_accepted, output longint total_busy);
      total_accepted = 0;
      total_busy = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        total_accepted += accepted[b];
        foreach (busy[b][i]) begin
          total_busy += busy[b][i];
        end
      end
      if (total_busy == 0) begin
        return 0.0;
      end
      return real'(total_accepted) / real'(total_busy);
    endfunction

    function real bank_figure(int b);
      longint n;
      n = 0;
      foreach (busy[b][i]) begin
        n += busy[b][i];
      end
      return n == 0 ? 0.0 : real'(accepted[b]) / real'(n);
    endfunction
  endclass

endpackage
