module bank_data
  import tywyn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // read of the hit way in stage M
  input  logic                 lookup_read,
  input  logic [1:0]           lookup_way,
  input  logic [7:0]           lookup_address,

  // data out and store merge in stage D
  input  logic                 merge_valid,
  input  logic [1:0]           merge_way,
  input  logic [7:0]           merge_address,
  input  logic                 merge_half,
  input  logic                 merge_write,
  input  logic [7:0]           merge_enable,
  input  logic [63:0]          merge_data,
  output logic [63:0]          read_data,

  // fill write-back and eviction read-out
  input  logic                 miss_access,
  input  logic                 miss_write,
  input  logic [1:0]           miss_way,
  input  logic [7:0]           miss_address,
  input  logic [LINK_BITS-1:0] miss_write_data,
  output logic [LINK_BITS-1:0] miss_read_data,

  output logic [1:0]           buffer_count
);

  localparam int WORD = 128;

  // data write buffer
  logic [1:0]      buffer_valid;
  logic [1:0]      buffer_way     [2];
  logic [7:0]      buffer_address [2];
  logic [WORD-1:0] buffer_data    [2];
  logic [1:0]      drain;
  logic [WAYS-1:0] lookup_use;
  logic [WAYS-1:0] miss_use;

  for (genvar w = 0; w < WAYS; w++) begin : g_use
    assign lookup_use[w] = lookup_read && (lookup_way == 2'(w));
    assign miss_use[w] = miss_access && (miss_way == 2'(w));
  end

  // an entry drains in any cycle in which its macro is not read
  assign drain[0] = buffer_valid[0] && !lookup_use[buffer_way[0]] && !miss_use[buffer_way[0]];
  assign drain[1] = buffer_valid[1] && !lookup_use[buffer_way[1]] && !miss_use[buffer_way[1]] &&
                    !(drain[0] && (buffer_way[0] == buffer_way[1]));

  assign buffer_count = 2'(buffer_valid[0]) + 2'(buffer_valid[1]);

  // bypass of pending stores
  logic [1:0]      buffer_match;
  logic [WORD-1:0] macro_read [WAYS];
  logic [WORD-1:0] base_word;

  assign buffer_match[0] = buffer_valid[0] && (buffer_way[0] == merge_way) &&
                           (buffer_address[0] == merge_address);
  assign buffer_match[1] = buffer_valid[1] && (buffer_way[1] == merge_way) &&
                           (buffer_address[1] == merge_address);

  always_comb begin
    if (buffer_match[0]) begin
      base_word = buffer_data[0];
    end else if (buffer_match[1]) begin
      base_word = buffer_data[1];
    end else begin
      base_word = macro_read[merge_way];
    end
  end

  // word select and merge
  logic [63:0]     base_half;
  logic [63:0]     merged_half;
  logic [WORD-1:0] merged_word;

  assign base_half = merge_half ? base_word[127:64] : base_word[63:0];
  assign read_data = base_half;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged_half[8*b +: 8] = merge_enable[b] ? merge_data[8*b +: 8] : base_half[8*b +: 8];
    end
  end

  assign merged_word = merge_half ? {merged_half, base_word[63:0]} : {base_word[127:64], merged_half};

  // insert into the matching entry, else into a free one
  logic       store;
  logic [1:0] buffer_insert;

  assign store = merge_valid && merge_write;
  assign buffer_insert[0] = store && (buffer_match[0] || (!buffer_match[1] && (!buffer_valid[0] || drain[0])));
  assign buffer_insert[1] = store && !buffer_insert[0];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
      end else begin
        buffer_valid[b] <= buffer_insert[b] || (buffer_valid[b] && !drain[b]);
      end
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (buffer_insert[b]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic [1:0]      way_q;
    logic [7:0]      address_q;
    logic [WORD-1:0] data_q;

    always_ff @(posedge gated_clk) begin
      way_q <= merge_way;
      address_q <= merge_address;
      data_q <= merged_word;
    end

    assign buffer_way[b] = way_q;
    assign buffer_address[b] = address_q;
    assign buffer_data[b] = data_q;
  end

  // macros
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic            write_0;
    logic            write_1;
    logic            from_0;
    logic            macro_write;
    logic [7:0]      macro_address;
    logic [WORD-1:0] macro_data;

    assign write_0 = drain[0] && (buffer_way[0] == 2'(w));
    assign write_1 = drain[1] && (buffer_way[1] == 2'(w));
    // entry 0 owns the port whenever it holds a word of this way, since it either drains now or
    // the macro is read, so the data select does not wait for the hit way
    assign from_0 = buffer_valid[0] && (buffer_way[0] == 2'(w));
    assign macro_write = miss_use[w] ? miss_write : (write_0 || write_1);
    assign macro_data = miss_use[w] ? miss_write_data : (from_0 ? buffer_data[0] : buffer_data[1]);

    always_comb begin
      if (lookup_use[w]) begin
        macro_address = lookup_address;
      end else if (miss_use[w]) begin
        macro_address = miss_address;
      end else if (from_0) begin
        macro_address = buffer_address[0];
      end else begin
        macro_address = buffer_address[1];
      end
    end

    sram_data u_data (
      .clk       (clk),
      .enable    (lookup_use[w] || miss_use[w] || write_0 || write_1),
      .write     (macro_write && !lookup_use[w]),
      .address   (macro_address),
      .write_data(macro_data),
      .read_data (macro_read[w])
    );
  end

  // eviction read-out returns in the next cycle
  logic [1:0] miss_read_way;

  always_ff @(posedge clk) begin
    miss_read_way <= miss_way;
  end

  assign miss_read_data = macro_read[miss_read_way];

endmodule
