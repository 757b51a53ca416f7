package tywyn_pkg;

  // cluster size
  localparam int NUM_CORES = 16;
  localparam int NUM_BANKS = 8;
  localparam int CORE_BITS = 4;
  localparam int BANK_BITS = 3;

  // lock-buffer entries per bank. Every entry holds at least one parked
  // core and a core parks at most once in a bank, so no more than 16 can be
  // in use; 15 is the largest size at which every entry and the refusal by
  // a full lock buffer can both be reached.
  localparam int LB_ENTRIES = 15;

  // address fields of the 33-bit word address (physical bits 35:3)
  localparam int ADDR_BITS = 33;
  localparam int LINE_BITS = 27;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 21;
  localparam int WORD_BITS = 3;
  localparam int WAYS = 4;

  // miss-unit link
  localparam int LINK_BITS = 128;
  localparam int LINK_ADDR_BITS = 30;
  localparam int LINK_ID_BITS = 4;

  // scan chains: two a bank, then the top's clk chains, then its hclk chain
  localparam int BANK_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // request operations
  typedef enum logic [1:0] {
    OP_READ    = 2'd0,
    OP_WRITE   = 2'd1,
    OP_ACQUIRE = 2'd2,
    OP_RELEASE = 2'd3
  } op_t;

  // response kinds
  typedef enum logic [1:0] {
    RSP_DATA    = 2'd0,
    RSP_ACK     = 2'd1,
    RSP_GRANT   = 2'd2,
    RSP_REFUSED = 2'd3
  } rsp_kind_t;

  // link commands
  localparam logic LINK_FILL = 1'b0;
  localparam logic LINK_EVICT = 1'b1;

  // bank event pulses
  localparam int EVT_ACCEPT = 0;
  localparam int EVT_MISS = 1;
  localparam int EVT_PARK = 2;
  localparam int EVT_HANDOFF = 3;
  localparam int EVT_REFUSE_FULL = 4;
  localparam int EVT_REFUSE_SET = 5;
  localparam int EVT_PROTOCOL = 6;
  localparam int NUM_EVENTS = 7;

  // bank status word
  localparam int STATUS_BITS = 8;

endpackage
