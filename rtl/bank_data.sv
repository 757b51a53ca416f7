module bank_data
  import tywyn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // hit of stage M, which reads its way in stage E
  input  logic                 lookup_read,
  input  logic [1:0]           lookup_way,
  input  logic [7:0]           lookup_address,

  // store in stage E, which merges into the buffer at the next edge
  input  logic                 reading_store,
  input  logic [1:0]           reading_way,
  input  logic [7:0]           reading_address,

  // data out and store merge in stage D
  input  logic                 merge_valid,
  input  logic [1:0]           merge_way,
  input  logic [7:0]           merge_address,
  input  logic                 merge_half,
  input  logic                 merge_write,
  input  logic [7:0]           merge_enable,
  input  logic [63:0]          merge_data,
  output logic [63:0]          read_data,

  // fill write-back and eviction read-out, granted in stage M and made in stage E
  input  logic                 miss_access,
  input  logic                 miss_write,
  input  logic [1:0]           miss_way,
  input  logic [7:0]           miss_address,
  input  logic [LINK_BITS-1:0] miss_write_data,
  output logic [LINK_BITS-1:0] miss_read_data,

  output logic [1:0]           buffer_count
);

  localparam int WORD = 128;
  localparam int ENTRIES = 3;

  // data write buffer
  logic [ENTRIES-1:0] buffer_valid;
  logic [1:0]         buffer_way     [ENTRIES];
  logic [7:0]         buffer_address [ENTRIES];
  logic [WORD-1:0]    buffer_data    [ENTRIES];
  logic [ENTRIES-1:0] drain;

  assign buffer_count = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) + 2'(buffer_valid[2]);

  // bypass of pending stores
  logic [ENTRIES-1:0] buffer_match;
  logic [WORD-1:0]    macro_read [WAYS];
  logic [WORD-1:0]    base_word;

  for (genvar b = 0; b < ENTRIES; b++) begin : g_match
    assign buffer_match[b] = buffer_valid[b] && (buffer_way[b] == merge_way) &&
                             (buffer_address[b] == merge_address);
  end

  always_comb begin
    if (buffer_match[0]) begin
      base_word = buffer_data[0];
    end else if (buffer_match[1]) begin
      base_word = buffer_data[1];
    end else if (buffer_match[2]) begin
      base_word = buffer_data[2];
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

  // insert into the matching entry, else into the first free one
  logic               store;
  logic               any_match;
  logic [1:0]         buffer_free;
  logic [ENTRIES-1:0] buffer_insert;

  assign store = merge_valid && merge_write;
  assign any_match = |buffer_match;
  assign buffer_free[0] = !buffer_valid[0] || drain[0];
  assign buffer_free[1] = !buffer_valid[1] || drain[1];

  assign buffer_insert[0] = store && (buffer_match[0] || (!any_match && buffer_free[0]));
  assign buffer_insert[1] = store && (buffer_match[1] || (!any_match && !buffer_free[0] && buffer_free[1]));
  assign buffer_insert[2] = store && !buffer_insert[0] && !buffer_insert[1];

  for (genvar b = 0; b < ENTRIES; b++) begin : g_buffer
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

  // entries after this edge, with the one that stage D merges
  logic [ENTRIES-1:0] next_valid;
  logic [1:0]         next_way     [ENTRIES];
  logic [7:0]         next_address [ENTRIES];
  logic [WORD-1:0]    next_data    [ENTRIES];

  for (genvar b = 0; b < ENTRIES; b++) begin : g_next
    assign next_valid[b] = buffer_insert[b] || (buffer_valid[b] && !drain[b]);
    assign next_way[b] = buffer_insert[b] ? merge_way : buffer_way[b];
    assign next_address[b] = buffer_insert[b] ? merge_address : buffer_address[b];
    assign next_data[b] = buffer_insert[b] ? merged_word : buffer_data[b];
  end

  // The first entry in buffer order is loaded into the write port whether or not it can write,
  // so that the port is loaded from registers alone. The hit way reaches only the flags, which
  // drop the write for a cycle when the lookup reads the same macro. An entry that the store in
  // stage E merges into at the next edge is passed over, so that no entry is written out at the
  // edge at which it takes a merge.
  logic               merge_reading;
  logic [ENTRIES-1:0] buffer_reading;
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_select;
  logic               entry_write;
  logic [1:0]         write_way;
  logic [7:0]         write_address;
  logic [WORD-1:0]    write_data;

  // both sides of the insert mux are compared, so that the compare starts at registers
  assign merge_reading = (merge_way == reading_way) && (merge_address == reading_address);

  for (genvar b = 0; b < ENTRIES; b++) begin : g_ready
    assign buffer_reading[b] = (buffer_way[b] == reading_way) && (buffer_address[b] == reading_address);
    assign entry_ready[b] = next_valid[b] &&
                            !(reading_store && (buffer_insert[b] ? merge_reading : buffer_reading[b]));
  end

  assign entry_select[0] = entry_ready[0];
  assign entry_select[1] = entry_ready[1] && !entry_ready[0];
  assign entry_select[2] = entry_ready[2] && !entry_ready[0] && !entry_ready[1];
  assign entry_write = |entry_ready;

  always_comb begin
    write_way = next_way[2];
    write_address = next_address[2];
    write_data = next_data[2];
    if (entry_select[0]) begin
      write_way = next_way[0];
      write_address = next_address[0];
      write_data = next_data[0];
    end else if (entry_select[1]) begin
      write_way = next_way[1];
      write_address = next_address[1];
      write_data = next_data[1];
    end
  end

  // owner flags of each macro for the next cycle
  logic [WAYS-1:0] own_lookup;
  logic [WAYS-1:0] own_evict;
  logic [WAYS-1:0] own_fill;
  logic [WAYS-1:0] own_entry;
  logic [WAYS-1:0] lookup_use;

  for (genvar w = 0; w < WAYS; w++) begin : g_use
    assign lookup_use[w] = lookup_read && (lookup_way == 2'(w));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_lookup <= '0;
      own_evict <= '0;
      own_fill <= '0;
      own_entry <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        own_lookup[w] <= lookup_use[w];
        own_evict[w] <= miss_access && !miss_write && (miss_way == 2'(w));
        own_fill[w] <= miss_access && miss_write && (miss_way == 2'(w));
        own_entry[w] <= entry_write && (write_way == 2'(w)) && !lookup_use[w];
      end
    end
  end

  // the entry in the write port leaves the buffer only if its write was not dropped
  logic [ENTRIES-1:0] write_entry;

  always_ff @(posedge clk) begin
    write_entry <= entry_select;
  end

  assign drain = write_entry & {ENTRIES{|own_entry}};

  // write port, one for all four macros
  logic [WORD-1:0] write_data_q;

  always_ff @(posedge clk) begin
    write_data_q <= miss_access ? miss_write_data : write_data;
  end

  // one copy of both addresses for each macro pair, for the logic column between its macros
  logic [7:0] lookup_address_q [2];
  logic [7:0] access_address_q [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      lookup_address_q[p] <= lookup_address;
      access_address_q[p] <= miss_access ? miss_address : write_address;
    end
  end

  // macros
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_data u_data (
      .clk       (clk),
      .enable    (own_lookup[w] || own_evict[w] || own_fill[w] || own_entry[w]),
      .write     (own_fill[w] || own_entry[w]),
      .address   (own_lookup[w] ? lookup_address_q[w / 2] : access_address_q[w / 2]),
      .write_data(write_data_q),
      .read_data (macro_read[w])
    );
  end

  // eviction read-out comes out of the macro in the cycle after the access
  logic [1:0] access_way;
  logic [1:0] miss_read_way;

  always_ff @(posedge clk) begin
    access_way <= miss_way;
    miss_read_way <= access_way;
  end

  assign miss_read_data = macro_read[miss_read_way];

endmodule
