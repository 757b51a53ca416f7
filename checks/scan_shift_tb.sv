`timescale 1ns/1ps

module scan_shift_tb;

  // the bank alone, or the top with its banks when TOP is defined
`ifdef TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP
  tywyn_l1 u_dut (
    .clk       (clk),
    .hclk      (clk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tywyn_bank u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Each chain is found by the cycle at which its scan_out first turns
  // known, since every scan flop starts unknown. The rest of the pattern
  // must then come out with that lag, inverted or not.
  int max_cycles;
  int scan_flops;
  bit pattern[CHAINS][$];
  int lag[CHAINS];
  int checked[CHAINS];
  bit inverted[CHAINS];
  bit broken[CHAINS];
  int cycle = 0;

  initial begin
    int chain;
    int total;
    int failures;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 20000;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = -1;
    for (chain = 0; chain < CHAINS; chain++) begin
      lag[chain] = -1;
    end

    forever begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        if (broken[chain] || checked[chain] >= CHECKED_BITS) continue;
        if (lag[chain] < 0 && !$isunknown(scan_out[chain])) begin
          lag[chain] = cycle;
          if (cycle == 0) begin
            broken[chain] = 1'b1;
            $display("chain %0d: scan_out is known before any bit was shifted in", chain);
            continue;
          end
          inverted[chain] = scan_out[chain] ^ pattern[chain][0];
        end
        if (lag[chain] > 0) begin
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== (pattern[chain][cycle - lag[chain]] ^ inverted[chain])) begin
            broken[chain] = 1'b1;
            $display("chain %0d: bit %0d of the pattern came out wrong (%b) at cycle %0d, lag %0d", chain,
              cycle - lag[chain], scan_out[chain], cycle, lag[chain]);
          end else begin
            checked[chain]++;
          end
        end
      end

      total = 0;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (!broken[chain] && checked[chain] < CHECKED_BITS) total++;
      end
      if (total == 0 || cycle >= max_cycles) break;

      for (chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] <= pattern[chain][cycle];
      end
      cycle++;
    end

    // verdict
    failures = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (broken[chain] || checked[chain] < CHECKED_BITS) begin
        failures++;
        $display("FAIL scan chain %0d: %s after %0d shift cycles", chain,
          broken[chain] ? "pattern corrupted" : (lag[chain] < 0 ? "scan_out never known" : "pattern not through"), cycle);
      end else begin
        total += lag[chain];
        $display("chain %0d: %0d flops, %s", chain, lag[chain], inverted[chain] ? "inverting" : "not inverting");
      end
    end
    if (failures == 0 && scan_flops >= 0 && total != scan_flops) begin
      failures++;
      $display("FAIL scan chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    end
    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops in all, %0d pattern bits checked on each, in %0d cycles",
        CHAINS, total, CHECKED_BITS, cycle);
    end else begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
