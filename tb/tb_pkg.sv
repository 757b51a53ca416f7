package tb_pkg;

  import tywyn_pkg::*;

  typedef logic [ADDR_BITS-1:0] word_addr_t;
  typedef logic [LINK_ADDR_BITS-1:0] line_addr_t;
  typedef logic [4*LINK_BITS-1:0] line_data_t;

  // spec numbers the bench checks against
  localparam int RELEASE_GRANT_BOUND = 6;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int RESET_EXIT_CYCLES = 8;
  localparam int AHB_EXIT_HCLK_CYCLES = 4;
  localparam int READ_HIT_CYCLES = 7;
  localparam int WRITE_HIT_CYCLES = 6;
  localparam int ACQUIRE_HIT_CYCLES = 5;
  localparam int REFUSAL_CYCLES = 6;

  // outputs are judged only this many cycles after rst_n falls, while the reset travels its synchronizer
  localparam int RESET_ENTRY_GRACE = 8;

  // a response outstanding longer than this is taken as lost
  localparam int LOST_RESPONSE_CYCLES = 20000;

  longint cycle = 0;
  int errors = 0;
  int verbose = 0;
  bit in_core_reset = 1'b1;

  // only the first messages are printed, every failure is counted
  int max_messages = 60;

  function automatic void fail(string text);
    errors++;
    if (errors == max_messages + 1) begin
      $display("BENCH ERROR cycle %0d: further errors are counted and not printed", cycle);
    end
    if (errors > max_messages) begin
      return;
    end
    $display("BENCH ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    if (verbose > 0) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void info(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // address fields
  function automatic word_addr_t make_addr(int bank, int set, int tag, int word);
    word_addr_t a;
    a = '0;
    a[2:0] = word[2:0];
    a[5:3] = bank[2:0];
    a[11:6] = set[5:0];
    a[32:12] = tag[20:0];
    return a;
  endfunction

  function automatic int bank_of(word_addr_t a);
    return int'(a[5:3]);
  endfunction

  function automatic int set_of(word_addr_t a);
    return int'(a[11:6]);
  endfunction

  function automatic line_addr_t line_of(word_addr_t a);
    return a[32:3];
  endfunction

  function automatic int line_bank(line_addr_t l);
    return int'(l[2:0]);
  endfunction

  function automatic int line_set(line_addr_t l);
    return int'(l[8:3]);
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_value, logic [63:0] wdata, logic [7:0] be);
    logic [63:0] v;
    v = old_value;
    for (int k = 0; k < 8; k++) begin
      if (be[k]) begin
        v[8*k +: 8] = wdata[8*k +: 8];
      end
    end
    return v;
  endfunction

  // backing memory contents of a word that was never written
  function automatic logic [63:0] initial_word(word_addr_t a);
    logic [63:0] h;
    h = {31'd0, a} * 64'h9e37_79b9_7f4a_7c15;
    h = h ^ (h >> 29);
    h = h * 64'hbf58_476d_1ce4_e5b9;
    h = h ^ (h >> 32);
    return h;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      2'd0: return "read";
      2'd1: return "write";
      2'd2: return "acquire";
      default: return "release";
    endcase
  endfunction

  // xorshift, so that every simulator draws the same sequence
  class prng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0) begin
        state = 32'h1234_5678;
      end
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) begin
        return 0;
      end
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word64();
      return {next(), next()};
    endfunction
  endclass

endpackage
