module bank_tags
  import tywyn_pkg::*;
#(
  parameter int LOOKUPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // lookups leaving stage X, at most one of them
  input  logic [LOOKUPS-1:0]               lookup_fire_each,
  input  logic [LOOKUPS-1:0][SET_BITS-1:0] lookup_set_each,

  // request in stage M
  input  logic [SET_BITS-1:0]  set,
  input  logic [TAG_BITS-1:0]  tag,
  input  logic [WAYS-1:0]      inflight,
  output logic                 hit,
  output logic [1:0]           hit_way,
  output logic                 hit_locked,
  output logic [CORE_BITS-1:0] hit_owner,
  output logic                 others_locked,
  output logic [1:0]           victim_way,
  output logic                 victim_dirty,
  output logic [TAG_BITS-1:0]  victim_tag,

  // updates at the end of stage M
  input  logic                 tag_write,
  input  logic [1:0]           tag_write_way,
  input  logic                 tag_write_locked,
  input  logic [CORE_BITS-1:0] tag_write_owner,
  input  logic                 writeback,
  input  logic [LINE_BITS-1:0] writeback_line,
  input  logic [1:0]           writeback_way,
  input  logic [CORE_BITS-1:0] writeback_owner,
  input  logic                 valid_write,
  input  logic [1:0]           valid_write_way,
  input  logic                 valid_write_value,
  input  logic                 dirty_write,
  input  logic [1:0]           dirty_write_way,
  input  logic                 dirty_write_value,
  input  logic                 touch,
  input  logic [1:0]           touch_way,

  output logic [1:0]           buffer_count,
  output logic [1:0]           buffer_filled,
  output logic [1:0][SET_BITS-1:0] buffer_sets
);

  localparam int SETS = 1 << SET_BITS;
  localparam int ENTRY_BITS = 28;

  // tag entry: unused 27:26, owner 25:22, lock 21, tag 20:0
  function automatic logic [ENTRY_BITS-1:0] pack_entry(logic [TAG_BITS-1:0] entry_tag, logic locked,
                                                       logic [CORE_BITS-1:0] owner);
    return {2'b00, owner, locked, entry_tag};
  endfunction

  logic                lookup_fire;
  logic [SET_BITS-1:0] lookup_set;

  assign lookup_fire = |lookup_fire_each;

  always_comb begin
    lookup_set = '0;
    for (int i = 0; i < LOOKUPS; i++) begin
      lookup_set = lookup_set | ({SET_BITS{lookup_fire_each[i]}} & lookup_set_each[i]);
    end
  end

  // tag write buffer
  logic [1:0]            buffer_valid;
  logic [SET_BITS-1:0]   buffer_set   [2];
  logic [1:0]            buffer_way   [2];
  logic [ENTRY_BITS-1:0] buffer_data  [2];
  logic [1:0]            drain;

  // an entry drains when no lookup reads the macros, or when the lookup reads its set and so
  // takes the entry from the bypass instead of the macro
  logic [1:0] lookup_same_set;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lookup_same_set[b] = 1'b0;
      for (int i = 0; i < LOOKUPS; i++) begin
        lookup_same_set[b] = lookup_same_set[b] | (lookup_fire_each[i] && (buffer_set[b] == lookup_set_each[i]));
      end
    end
  end

  assign drain[0] = buffer_valid[0] && (!lookup_fire || lookup_same_set[0]);
  assign drain[1] = buffer_valid[1] && (!lookup_fire || lookup_same_set[1]) &&
                    !(drain[0] && (buffer_way[0] == buffer_way[1]));

  assign buffer_count = 2'(buffer_valid[0]) + 2'(buffer_valid[1]);
  assign buffer_filled = buffer_valid;
  assign buffer_sets = {buffer_set[1], buffer_set[0]};

  // an owner write-back of the lock buffer comes only while the buffer is empty and stage M writes
  // no tag
  logic [1:0] buffer_insert;
  logic       insert;

  assign insert = tag_write || writeback;
  assign buffer_insert[0] = insert && (!buffer_valid[0] || drain[0]);
  assign buffer_insert[1] = insert && !buffer_insert[0];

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

    logic [SET_BITS-1:0]   set_q;
    logic [1:0]            way_q;
    logic [ENTRY_BITS-1:0] data_q;

    always_ff @(posedge gated_clk) begin
      if (writeback) begin
        set_q <= writeback_line[SET_BITS-1:0];
        way_q <= writeback_way;
        data_q <= pack_entry(writeback_line[LINE_BITS-1:SET_BITS], 1'b1, writeback_owner);
      end else begin
        set_q <= set;
        way_q <= tag_write_way;
        data_q <= pack_entry(tag, tag_write_locked, tag_write_owner);
      end
    end

    assign buffer_set[b] = set_q;
    assign buffer_way[b] = way_q;
    assign buffer_data[b] = data_q;
  end

  // macros and bypass
  logic [ENTRY_BITS-1:0] read_entry   [WAYS];
  logic [WAYS-1:0]       bypass_valid;
  logic [ENTRY_BITS-1:0] bypass_data  [WAYS];
  logic [ENTRY_BITS-1:0] way_entry    [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                  write_0;
    logic                  write_1;
    logic                  macro_write;
    logic [SET_BITS-1:0]   macro_address;
    logic [ENTRY_BITS-1:0] macro_data;

    assign write_0 = drain[0] && (buffer_way[0] == 2'(w));
    assign write_1 = drain[1] && (buffer_way[1] == 2'(w));
    assign macro_write = write_0 || write_1;
    assign macro_data = write_0 ? buffer_data[0] : buffer_data[1];
    always_comb begin
      if (lookup_fire) begin
        macro_address = lookup_set;
      end else if (write_0) begin
        macro_address = buffer_set[0];
      end else begin
        macro_address = buffer_set[1];
      end
    end

    sram_tag u_tag (
      .clk       (clk),
      .enable    (lookup_fire || macro_write),
      .write     (macro_write),
      .address   (macro_address),
      .write_data(macro_data),
      .read_data (read_entry[w])
    );

    // A tag write from stage M enters the buffer at the edge at which a lookup behind it reads
    // the macros, so the bypass takes it too. Else that lookup would compare the way's old entry
    // against the valid bit that the write sets, and after a reset an invalid way can still hold
    // an entry of the looked-up line. An owner write-back never needs this, because it waits
    // until no lookup of its set is in stage X.
    logic stage_write;

    assign stage_write = tag_write && (tag_write_way == 2'(w)) && (set == lookup_set);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bypass_valid[w] <= 1'b0;
      end else begin
        bypass_valid[w] <= lookup_fire && (macro_write || stage_write);
      end
    end

    always_ff @(posedge clk) begin
      bypass_data[w] <= stage_write ? pack_entry(tag, tag_write_locked, tag_write_owner) : macro_data;
    end

    assign way_entry[w] = bypass_valid[w] ? bypass_data[w] : read_entry[w];
  end

  // Updates of valid, dirty and replacement bits from stage M are applied one cycle late, so that
  // their late enables reach a few flops. The read below lets a pending update win.
  logic [WAYS-1:0] valid_bits [SETS];
  logic [WAYS-1:0] dirty_bits [SETS];
  logic [2:0]      plru_bits  [SETS];

  logic                pending_valid_write;
  logic                pending_dirty_write;
  logic                pending_touch;
  logic [SET_BITS-1:0] pending_set;
  logic [1:0]          pending_valid_way;
  logic [1:0]          pending_dirty_way;
  logic [1:0]          pending_touch_way;
  logic                pending_valid_value;
  logic                pending_dirty_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_write <= 1'b0;
      pending_dirty_write <= 1'b0;
      pending_touch <= 1'b0;
    end else begin
      pending_valid_write <= valid_write;
      pending_dirty_write <= dirty_write;
      pending_touch <= touch;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= set;
    pending_valid_way <= valid_write_way;
    pending_dirty_way <= dirty_write_way;
    pending_touch_way <= touch_way;
    pending_valid_value <= valid_write_value;
    pending_dirty_value <= dirty_write_value;
  end

  function automatic logic [2:0] touched(logic [2:0] bits, logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        valid_bits[s] <= '0;
        dirty_bits[s] <= '0;
        plru_bits[s] <= '0;
      end
    end else begin
      if (pending_valid_write) begin
        valid_bits[pending_set][pending_valid_way] <= pending_valid_value;
      end
      if (pending_dirty_write) begin
        dirty_bits[pending_set][pending_dirty_way] <= pending_dirty_value;
      end
      if (pending_touch) begin
        plru_bits[pending_set] <= touched(plru_bits[pending_set], pending_touch_way);
      end
    end
  end

  // read of the set in stage M, with the pending update
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] set_dirty;
  logic [2:0]      set_plru;
  logic            pending_same_set;

  assign pending_same_set = (pending_set == set);

  always_comb begin
    set_valid = valid_bits[set];
    set_dirty = dirty_bits[set];
    set_plru = plru_bits[set];
    if (pending_same_set && pending_valid_write) begin
      set_valid[pending_valid_way] = pending_valid_value;
    end
    if (pending_same_set && pending_dirty_write) begin
      set_dirty[pending_dirty_way] = pending_dirty_value;
    end
    if (pending_same_set && pending_touch) begin
      set_plru = touched(set_plru, pending_touch_way);
    end
  end

  // compare
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_locked;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_hit[w] = set_valid[w] && (way_entry[w][TAG_BITS-1:0] == tag);
    assign way_locked[w] = set_valid[w] && way_entry[w][TAG_BITS];
  end

  assign hit = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  always_comb begin
    hit_locked = 1'b0;
    hit_owner = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_locked = hit_locked | (way_hit[w] & way_entry[w][TAG_BITS]);
      hit_owner = hit_owner | ({CORE_BITS{way_hit[w]}} & way_entry[w][TAG_BITS+4:TAG_BITS+1]);
    end
  end

  assign others_locked = &(way_locked | way_hit);

  // victim: an invalid way first, else pseudo-LRU, never a locked or in-flight way
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] empty_candidate;
  logic [1:0]      first_empty;
  logic [1:0]      first_candidate;
  logic            pair;
  logic            pair_has_candidate;
  logic            member;

  assign candidate = ~way_locked & ~inflight;
  assign empty_candidate = candidate & ~set_valid;

  always_comb begin
    first_empty = '0;
    first_candidate = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty_candidate[w]) begin
        first_empty = 2'(w);
      end
      if (candidate[w]) begin
        first_candidate = 2'(w);
      end
    end
  end

  always_comb begin
    pair_has_candidate = set_plru[0] ? (candidate[3] | candidate[2]) : (candidate[1] | candidate[0]);
    pair = pair_has_candidate ? set_plru[0] : !set_plru[0];
    member = pair ? set_plru[2] : set_plru[1];
    if (!candidate[{pair, member}]) begin
      member = !member;
    end
    if (empty_candidate != '0) begin
      victim_way = first_empty;
    end else if (candidate[{pair, member}]) begin
      victim_way = {pair, member};
    end else begin
      victim_way = first_candidate;
    end
  end

  assign victim_dirty = set_valid[victim_way] && set_dirty[victim_way];
  assign victim_tag = way_entry[victim_way][TAG_BITS-1:0];

endmodule
