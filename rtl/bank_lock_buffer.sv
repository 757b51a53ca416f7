module bank_lock_buffer
  import tywyn_pkg::*;
#(
  parameter int ENTRIES = LB_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // request in stage M
  input  logic                 acquire_valid,
  input  logic                 unlock_valid,
  input  logic [CORE_BITS-1:0] core,
  input  logic [LINE_BITS-1:0] line,
  input  logic [NUM_CORES-1:0] parked,
  input  logic                 held_only,

  // lines waiting in stage X: input register, skid, release slot
  input  logic [3:0][LINE_BITS-1:0] query_line,
  output logic [3:0]                query_held,
  output logic [3:0]                query_waiting,

  // tag of the requested line
  input  logic                 tag_hit,
  input  logic [1:0]           tag_way,
  input  logic                 tag_locked,
  input  logic [CORE_BITS-1:0] tag_owner,
  input  logic                 others_locked,

  // outcome
  output logic                 line_match,
  output logic                 grant_free,
  output logic                 park,
  output logic                 refuse_full,
  output logic                 refuse_set,
  output logic                 protocol_error,
  output logic                 handoff,
  output logic [CORE_BITS-1:0] handoff_core,
  output logic [NUM_CORES-1:0] handoff_select,
  output logic                 tag_write,
  output logic                 tag_write_locked,
  output logic [CORE_BITS-1:0] tag_write_owner,

  // owner write-back of an entry whose last waiter has taken the line
  output logic                 writeback_valid,
  output logic [LINE_BITS-1:0] writeback_line,
  output logic [1:0]           writeback_way,
  output logic [CORE_BITS-1:0] writeback_owner,
  input  logic                 writeback_take,

  output logic [5:0]           entries_used
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]                 entry_valid;
  logic [LINE_BITS-1:0]               entry_line    [ENTRIES];
  logic [CORE_BITS-1:0]               entry_owner   [ENTRIES];
  logic [NUM_CORES-1:0]               entry_waiters [ENTRIES];
  logic [CORE_BITS:0]                 entry_count   [ENTRIES];
  logic [1:0]                         entry_way     [ENTRIES];

  logic [ENTRIES-1:0]                 match;
  logic [ENTRIES-1:0]                 owner_is_core;
  logic [ENTRIES-1:0]                 entry_empty;
  logic [NUM_CORES-1:0]               next_select   [ENTRIES];
  logic [CORE_BITS-1:0]               next_core     [ENTRIES];
  logic [ENTRIES-1:0]                 first_free;
  logic                               any_free;
  logic [NUM_CORES-1:0]               core_select;

  assign core_select = NUM_CORES'(1) << core;

  // per-entry match and next owner
  for (genvar e = 0; e < ENTRIES; e++) begin : g_next
    logic [NUM_CORES-1:0] above_owner;
    logic [NUM_CORES-1:0] waiters_above;
    logic [NUM_CORES-1:0] lowest_above;
    logic [NUM_CORES-1:0] lowest_any;

    assign match[e] = entry_valid[e] && (entry_line[e] == line);
    assign owner_is_core[e] = (entry_owner[e] == core);

    always_comb begin
      for (int c = 0; c < NUM_CORES; c++) begin
        above_owner[c] = (c > int'(entry_owner[e]));
      end
    end

    assign waiters_above = entry_waiters[e] & above_owner;
    assign lowest_above = waiters_above & (~waiters_above + NUM_CORES'(1));
    assign lowest_any = entry_waiters[e] & (~entry_waiters[e] + NUM_CORES'(1));
    assign next_select[e] = (waiters_above != '0) ? lowest_above : lowest_any;
    assign entry_empty[e] = (entry_count[e] == '0);

    always_comb begin
      next_core[e] = '0;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (next_select[e][c]) begin
          next_core[e] = CORE_BITS'(c);
        end
      end
    end
  end

  // first free entry
  always_comb begin
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  assign any_free = !(&entry_valid);

  // read out the matching entry
  logic                 matched_owner_is_core;
  logic                 matched_empty;
  logic [CORE_BITS-1:0] matched_next_core;
  logic [NUM_CORES-1:0] matched_next_select;

  always_comb begin
    matched_owner_is_core = 1'b0;
    matched_empty = 1'b0;
    matched_next_core = '0;
    matched_next_select = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      matched_owner_is_core = matched_owner_is_core | (match[e] & owner_is_core[e]);
      matched_empty = matched_empty | (match[e] & entry_empty[e]);
      matched_next_core = matched_next_core | ({CORE_BITS{match[e]}} & next_core[e]);
      matched_next_select = matched_next_select | ({NUM_CORES{match[e]}} & next_select[e]);
    end
  end

  assign line_match = |match;

  // A line with an entry has a parked core, so it is held and stays resident, and a lookup of it
  // needs no line buffer.
  for (genvar q = 0; q < 4; q++) begin : g_query
    logic [ENTRIES-1:0] query_match;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign query_match[e] = entry_valid[e] && (entry_line[e] == query_line[q]);
    end

    assign query_held[q] = |query_match;
    assign query_waiting[q] = |(query_match & ~entry_empty);
  end

  // An entry whose last waiter has taken the line stays until its owner is written to the tag,
  // so that a release which hands a line over never writes a tag. The pipeline takes one such
  // write-back when the tag write buffer is empty and no lookup of its set is in flight.
  logic [ENTRIES-1:0] writeback_ready;
  logic [ENTRIES-1:0] writeback_select;

  assign writeback_ready = entry_valid & entry_empty;

  always_comb begin
    writeback_select = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (writeback_ready[e]) begin
        writeback_select = '0;
        writeback_select[e] = 1'b1;
      end
    end
  end

  always_comb begin
    writeback_line = '0;
    writeback_way = '0;
    writeback_owner = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_line = writeback_line | ({LINE_BITS{writeback_select[e]}} & entry_line[e]);
      writeback_way = writeback_way | ({2{writeback_select[e]}} & entry_way[e]);
      writeback_owner = writeback_owner | ({CORE_BITS{writeback_select[e]}} & entry_owner[e]);
    end
  end

  assign writeback_valid = |writeback_ready;

  // acquire and release cases
  logic held;
  logic owned_by_core;
  logic acquire_performed;
  logic case_a1;
  logic case_a2;
  logic case_a3;
  logic case_a4;
  logic case_a5;
  logic case_a6;
  logic case_r1;
  logic case_r2;
  logic release_entry;

  assign held = line_match || (tag_hit && tag_locked);
  assign owned_by_core = line_match ? matched_owner_is_core : (tag_owner == core);
  assign acquire_performed = acquire_valid && (line_match || tag_hit);

  assign case_a1 = held && owned_by_core;
  assign case_a2 = held && !owned_by_core && parked[core];
  assign case_a5 = held && !owned_by_core && !parked[core] && (line_match || any_free);
  assign case_a6 = held && !owned_by_core && !parked[core] && !line_match && !any_free;
  assign case_a3 = !held && others_locked;
  assign case_a4 = !held && !others_locked;

  assign case_r1 = line_match && matched_owner_is_core;
  assign case_r2 = !line_match && tag_hit && tag_locked && (tag_owner == core);

  // A held-only trial is performed only when it parks, so it never takes a free line, counts the
  // set's locks ahead of a request it passed or answers without a credit. The flag is registered
  // and enters the last gate.
  assign grant_free = acquire_performed && case_a4 && !held_only;
  assign park = acquire_performed && case_a5;
  assign refuse_full = acquire_performed && case_a6 && !held_only;
  assign refuse_set = acquire_performed && case_a3 && !held_only;
  assign handoff = unlock_valid && case_r1 && !matched_empty;
  assign release_entry = unlock_valid && case_r1 && matched_empty;
  assign protocol_error = (acquire_performed && (case_a1 || case_a2) && !held_only) ||
                          (unlock_valid && !case_r1 && !case_r2);

  assign handoff_core = matched_next_core;
  assign handoff_select = matched_next_select;

  assign tag_write = grant_free || (unlock_valid && case_r2) || release_entry;
  assign tag_write_locked = !unlock_valid;
  assign tag_write_owner = unlock_valid ? '0 : core;

  // entry storage
  logic park_allocate;

  assign park_allocate = park && !line_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic add_waiter;
    logic allocate;
    logic hand_over;
    logic release_free;
    logic entry_enable;
    logic gated_clk;

    assign add_waiter = park && match[e];
    assign allocate = park_allocate && first_free[e];
    assign hand_over = handoff && match[e];
    assign release_free = (release_entry && match[e]) || (writeback_take && writeback_select[e]);
    assign entry_enable = add_waiter || allocate || hand_over;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate) begin
        entry_valid[e] <= 1'b1;
      end else if (release_free) begin
        entry_valid[e] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_enable),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic [LINE_BITS-1:0] line_q;
    logic [CORE_BITS-1:0] owner_q;
    logic [NUM_CORES-1:0] waiters_q;
    logic [CORE_BITS:0]   count_q;
    logic [1:0]           way_q;

    // the gated clock ticks only for the entry that changes, so the data selects need only the
    // early operation and match, and the late outcome reaches the clock gate alone
    always_ff @(posedge gated_clk) begin
      line_q <= line;
      if (unlock_valid) begin
        owner_q <= next_core[e];
        waiters_q <= waiters_q & ~next_select[e];
        count_q <= count_q - (CORE_BITS + 1)'(1);
      end else if (match[e]) begin
        waiters_q <= waiters_q | core_select;
        count_q <= count_q + (CORE_BITS + 1)'(1);
      end else begin
        owner_q <= tag_owner;
        waiters_q <= core_select;
        count_q <= (CORE_BITS + 1)'(1);
        way_q <= tag_way;
      end
    end

    assign entry_line[e] = line_q;
    assign entry_owner[e] = owner_q;
    assign entry_waiters[e] = waiters_q;
    assign entry_count[e] = count_q;
    assign entry_way[e] = way_q;
  end

  // entries in use, for the status word
  logic [COUNT_BITS-1:0] used_count;

  always_comb begin
    used_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used_count = used_count + COUNT_BITS'(entry_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_used <= '0;
    end else begin
      entries_used <= 6'(used_count);
    end
  end

endmodule
