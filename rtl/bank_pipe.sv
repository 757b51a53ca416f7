module bank_pipe
  import tywyn_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int REQUEST_BITS = 85
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // bank input
  input  logic                          req_valid,
  input  logic [CORE_BITS-1:0]          req_core,
  input  logic [1:0]                    req_op,
  input  logic [3:0]                    req_tag,
  input  logic [LINE_BITS-1:0]          req_line,
  input  logic [WORD_BITS-1:0]          req_word,
  input  logic [7:0]                    req_be,
  input  logic [63:0]                   req_wdata,
  output logic                          req_ready,
  output logic                          req_release_ready,

  // responses and grants
  output logic                          rsp_valid,
  output logic [CORE_BITS-1:0]          rsp_core,
  output logic [1:0]                    rsp_kind,
  output logic [3:0]                    rsp_tag,
  output logic [63:0]                   rsp_rdata,
  input  logic                          rsp_ready,
  output logic                          gnt_valid,
  output logic [CORE_BITS-1:0]          gnt_core,
  output logic [3:0]                    gnt_tag,
  input  logic                          gnt_ready,
  output logic [NUM_EVENTS-1:0]         event_pulse,

  // lookups leaving stage X: input register, skid, replay register
  output logic [4:0]                    lookup_fire,
  output logic [4:0][SET_BITS-1:0]      lookup_set,

  // request in stage M
  output logic [SET_BITS-1:0]           stage_set,
  output logic [TAG_BITS-1:0]           stage_tag,
  output logic [CORE_BITS-1:0]          stage_core,
  output logic [LINE_BITS-1:0]          stage_line,
  output logic [WAYS-1:0]               inflight,

  // tags
  input  logic                          hit,
  input  logic [1:0]                    hit_way,
  input  logic [1:0]                    victim_way,
  input  logic                          victim_dirty,
  input  logic [TAG_BITS-1:0]           victim_tag,
  input  logic [1:0]                    tag_buffer_count,
  input  logic [1:0]                    tag_buffer_filled,
  input  logic [1:0][SET_BITS-1:0]      tag_buffer_sets,
  output logic                          tag_write,
  output logic [1:0]                    tag_write_way,
  output logic                          tag_write_locked,
  output logic [CORE_BITS-1:0]          tag_write_owner,
  output logic                          valid_write,
  output logic [1:0]                    valid_write_way,
  output logic                          valid_write_value,
  output logic                          dirty_write,
  output logic [1:0]                    dirty_write_way,
  output logic                          dirty_write_value,
  output logic                          touch,
  output logic [1:0]                    touch_way,

  // lock buffer
  output logic                          acquire_valid,
  output logic                          unlock_valid,
  output logic [NUM_CORES-1:0]          parked,
  output logic                          held_only,
  output logic [3:0][LINE_BITS-1:0]     query_line,
  input  logic [3:0]                    query_held,
  input  logic [3:0]                    query_waiting,
  input  logic                          writeback_valid,
  input  logic [SET_BITS-1:0]           writeback_set,
  output logic                          writeback_take,
  input  logic                          line_match,
  input  logic                          grant_free,
  input  logic                          park,
  input  logic                          refuse_full,
  input  logic                          refuse_set,
  input  logic                          protocol_error,
  input  logic                          handoff,
  input  logic [CORE_BITS-1:0]          handoff_core,
  input  logic [NUM_CORES-1:0]          handoff_select,
  input  logic                          lock_tag_write,
  input  logic                          lock_tag_write_locked,
  input  logic [CORE_BITS-1:0]          lock_tag_write_owner,

  // data
  output logic                          lookup_read,
  output logic [1:0]                    lookup_way,
  output logic [7:0]                    lookup_address,
  output logic                          reading_store,
  output logic [1:0]                    reading_way,
  output logic [7:0]                    reading_address,
  output logic                          merge_valid,
  output logic [1:0]                    merge_way,
  output logic [7:0]                    merge_address,
  output logic                          merge_half,
  output logic                          merge_write,
  output logic [7:0]                    merge_enable,
  output logic [63:0]                   merge_data,
  input  logic [63:0]                   read_data,
  input  logic [1:0]                    data_buffer_count,

  // line buffers
  input  logic [1:0]                    buffer_busy,
  input  logic [1:0][LINE_BITS-1:0]     buffer_line,
  input  logic [1:0][1:0]               buffer_way,
  input  logic [1:0][2:0]               buffer_count,
  output logic                          allocate,
  output logic [LINE_BITS-1:0]          allocate_line,
  output logic [1:0]                    allocate_way,
  output logic                          allocate_dirty,
  output logic [TAG_BITS-1:0]           allocate_victim_tag,
  output logic [1:0]                    append,
  output logic [REQUEST_BITS-1:0]       request,
  input  logic                          macro_wanted,
  output logic                          macro_allowed,
  input  logic                          replay_valid,
  input  logic                          replay_fill,
  input  logic [LINE_BITS-1:0]          replay_line,
  input  logic [1:0]                    replay_way,
  input  logic [REQUEST_BITS-1:0]       replay_request,
  input  logic                          replay_source,
  output logic                          replay_take,
  output logic [1:0]                    replay_pending
);

  localparam int CREDITS = 5;
  localparam int RELEASE_QUEUE = 8;

  typedef struct packed {
    logic [CORE_BITS-1:0] core;
    logic [1:0]           op;
    logic [3:0]           tag;
    logic [WORD_BITS-1:0] word;
    logic [7:0]           be;
    logic [63:0]          wdata;
  } request_t;

  typedef struct packed {
    request_t             request;
    logic [LINE_BITS-1:0] line;
    logic                 replay;
    logic                 fill;
    logic [1:0]           fill_way;
  } lookup_t;

  typedef struct packed {
    request_t             request;
    logic [LINE_BITS-1:0] line;
  } input_t;

  typedef struct packed {
    logic [CORE_BITS-1:0] core;
    logic [LINE_BITS-1:0] line;
  } release_t;

  // stage X: input register, one skid entry and the replay register
  logic    x_valid;
  input_t  x_input;
  logic    skid_valid;
  input_t  skid_input;
  input_t  pin_input;
  lookup_t x_lookup;
  lookup_t skid_lookup;
  logic    accept;
  logic    accept_release;
  logic [1:0] slot_valid;
  release_t slot_entry [2];
  lookup_t slot_lookup [2];

  // release queue behind the slot
  logic [RELEASE_QUEUE-1:0]                    release_queue_valid;
  release_t                                    release_queue [RELEASE_QUEUE];
  logic [RELEASE_QUEUE-1:0]                    release_queue_waiters;
  logic [RELEASE_QUEUE-1:0]                    release_queue_after_input;
  logic [RELEASE_QUEUE-1:0]                    release_queue_after_skid;
  logic [RELEASE_QUEUE-1:0][RELEASE_QUEUE-1:0] release_queue_older;

  // trial state of the input and skid registers: a trial in stage M, a trial that returned on a
  // miss, and a trial that was performed, whose register is freed in this cycle. A passing trial
  // of the skid can also return on a line that is free or in a line buffer.
  logic    x_trial;
  logic    x_tried;
  logic    x_passed;
  logic    x_vacate;
  logic    skid_trial;
  logic    skid_tried;
  logic    skid_passed;
  logic    skid_vacate;

  // a release that finds both input registers full enters entry 0 of the release slot
  assign accept = req_valid && req_ready;
  assign accept_release = req_valid && !req_ready && req_release_ready && (req_op == OP_RELEASE);

  always_comb begin
    pin_input.request.core = req_core;
    pin_input.request.op = req_op;
    pin_input.request.tag = req_tag;
    pin_input.request.word = req_word;
    pin_input.request.be = req_be;
    pin_input.request.wdata = req_wdata;
    pin_input.line = req_line;
  end

  always_comb begin
    x_lookup.request = x_input.request;
    x_lookup.line = x_input.line;
    x_lookup.replay = 1'b0;
    x_lookup.fill = 1'b0;
    x_lookup.fill_way = '0;
    skid_lookup.request = skid_input.request;
    skid_lookup.line = skid_input.line;
    skid_lookup.replay = 1'b0;
    skid_lookup.fill = 1'b0;
    skid_lookup.fill_way = '0;
    for (int e = 0; e < 2; e++) begin
      slot_lookup[e] = '0;
      slot_lookup[e].request.core = slot_entry[e].core;
      slot_lookup[e].request.op = OP_RELEASE;
      slot_lookup[e].line = slot_entry[e].line;
    end
  end

  lookup_t candidate       [5];
  logic    candidate_valid [5];

  // the replay register holds the next fill operation or replay, so that its holds start at flops
  logic    r_valid;
  lookup_t r_lookup;
  logic    r_source;
  lookup_t replay_lookup;

  always_comb begin
    replay_lookup.request = request_t'(replay_request);
    replay_lookup.line = replay_line;
    replay_lookup.replay = 1'b1;
    replay_lookup.fill = replay_fill;
    replay_lookup.fill_way = replay_way;
  end

  assign candidate[0] = x_lookup;
  assign candidate[1] = skid_lookup;
  assign candidate[2] = r_lookup;
  assign candidate_valid[0] = x_valid && !x_trial && !x_vacate;
  assign candidate_valid[1] = skid_valid && !skid_trial && !skid_vacate;
  assign candidate_valid[2] = r_valid;
  assign candidate[3] = slot_lookup[0];
  assign candidate[4] = slot_lookup[1];
  assign candidate_valid[3] = slot_valid[0];
  assign candidate_valid[4] = slot_valid[1];

  // registers T, M and E
  logic    t_valid;
  lookup_t t_lookup;
  logic    t_trial;
  logic    t_trial_in_skid;
  logic    t_held_only;
  logic    m_read;
  logic    m_store;
  logic    m_answer;
  logic    m_grant;
  logic [1:0] m_kind;
  logic [CORE_BITS-1:0] m_core;
  logic [3:0] m_tag;
  logic [1:0] m_way;
  logic [7:0] m_address;
  logic m_half;
  logic [7:0] m_be;
  logic [63:0] m_wdata;
  logic e_lookup;
  logic e_read;
  logic e_store;
  logic [CORE_BITS-1:0] e_core;
  logic [3:0] e_tag;
  logic [1:0] e_way;
  logic [7:0] e_address;
  logic e_half;
  logic [7:0] e_be;
  logic [63:0] e_wdata;

  logic t_read;
  logic t_write;
  logic t_acquire;
  logic t_release;
  logic t_rw;
  logic t_needs_credit;
  logic t_tag_writer;
  logic t_lock_change;
  logic [1:0] t_append;
  logic t_appending;
  logic t_might_allocate;

  assign t_read = t_valid && !t_lookup.fill && (t_lookup.request.op == OP_READ);
  assign t_write = t_valid && !t_lookup.fill && (t_lookup.request.op == OP_WRITE);
  assign t_acquire = t_valid && !t_lookup.fill && (t_lookup.request.op == OP_ACQUIRE);
  assign t_release = t_valid && !t_lookup.fill && (t_lookup.request.op == OP_RELEASE);
  assign t_rw = t_read || t_write;
  assign t_needs_credit = t_rw || t_acquire;

  for (genvar b = 0; b < 2; b++) begin : g_append
    assign t_append[b] = t_needs_credit && !t_lookup.replay && buffer_busy[b] &&
                         (buffer_line[b] == t_lookup.line);
  end

  assign t_appending = |t_append;
  assign t_might_allocate = t_needs_credit && !t_lookup.replay && !t_appending && !t_trial;

  // holds of a lookup in stage X
  logic [2:0] credits;
  logic       popped;
  logic [1:0] free_buffers;
  logic [4:0] can_fire;
  logic [4:0] same_set;
  logic [4:0] known_hit;
  logic [4:0] trial_allowed;

  assign free_buffers = 2'(!buffer_busy[0]) + 2'(!buffer_busy[1]);

  // The input register's acquire decode, emptiness and its holds for a change of its line or set
  // and for the tag write buffer are nets of their own, which the B0 forward cuts and reads with
  // spares.
  (* keep *) logic x_acquire;
  (* keep *) logic input_idle;
  (* keep *) logic input_hold;
  (* keep *) logic input_line_in_stage;

  assign input_line_in_stage = (t_lookup.line == x_input.line);

  for (genvar i = 0; i < 5; i++) begin : g_hold
    logic is_read;
    logic is_write;
    logic is_acquire;
    logic is_release;
    logic needs_credit;
    logic [1:0] buffer_match;
    logic [1:0] buffer_same_set;
    logic queue_full;
    logic miss_blocked;
    logic other_allocate;
    logic allocate_blocked;
    logic hazard_hold;
    logic credit_hold;
    logic tag_buffer_hold;
    logic data_buffer_hold;
    logic macro_hold;
    logic queue_hold;
    logic wants_trial;
    logic buffer_hold;
    logic can_try;

    assign is_read = !candidate[i].fill && (candidate[i].request.op == OP_READ);
    assign is_write = !candidate[i].fill && (candidate[i].request.op == OP_WRITE);
    assign is_acquire = !candidate[i].fill && (candidate[i].request.op == OP_ACQUIRE);
    assign is_release = !candidate[i].fill && (candidate[i].request.op == OP_RELEASE);
    assign needs_credit = is_read || is_write || is_acquire;

    // A lookup is held one cycle behind a change of its set's lock bit, owner or tag in stage M.
    // A release reads only its own way and the lock buffer, so it waits only behind its own line.
    logic line_in_stage;

    assign same_set[i] = t_valid && (t_lookup.line[SET_BITS-1:0] == candidate[i].line[SET_BITS-1:0]);
    assign line_in_stage = (i == 0) ? input_line_in_stage : (t_lookup.line == candidate[i].line);
    assign hazard_hold = t_lock_change && (is_release ? (t_valid && line_in_stage) : same_set[i]);

    assign credit_hold = needs_credit && (credits == '0) && !popped;

    // Two tag writes can follow an acquire, so it waits for an empty buffer. A release waits only
    // when the buffer would overflow, and a release of a line with waiters, which hands the line
    // over and writes no tag, never waits.
    logic hands_over;

    assign hands_over = is_release && (((i == 0) && query_waiting[0]) || ((i == 1) && query_waiting[1]) ||
                                       ((i == 3) && query_waiting[2]) || ((i == 4) && query_waiting[3]));
    logic acquire_buffer_hold;
    logic release_buffer_hold;

    assign acquire_buffer_hold = (is_acquire || candidate[i].fill) && ((tag_buffer_count != '0) || t_tag_writer);
    assign release_buffer_hold = is_release && !hands_over && ((3'(tag_buffer_count) + 3'(t_tag_writer)) >= 3'd2);
    assign tag_buffer_hold = acquire_buffer_hold || release_buffer_hold;

    assign data_buffer_hold = is_write &&
                              ((3'(data_buffer_count) + 3'(t_write) + 3'(m_store) + 3'(e_store)) >= 3'd3);

    assign macro_hold = (is_read || is_write) && macro_wanted;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign buffer_match[b] = buffer_busy[b] && (buffer_line[b] == candidate[i].line);
      assign buffer_same_set[b] = buffer_busy[b] &&
                                  (buffer_line[b][SET_BITS-1:0] == candidate[i].line[SET_BITS-1:0]);
    end

    assign queue_full = (buffer_match[0] && ((buffer_count[0] + 3'(t_append[0])) >= 3'(DEPTH))) ||
                        (buffer_match[1] && ((buffer_count[1] + 3'(t_append[1])) >= 3'(DEPTH)));

    // One miss per set is allowed, so that a victim is always found and replays always hit. A
    // lookup of the line in stage M is not held, since it either hits or joins that line's buffer.
    assign other_allocate = t_might_allocate && (t_lookup.line != candidate[i].line);
    assign allocate_blocked = (free_buffers <= 2'(other_allocate)) || (|buffer_same_set) ||
                              (other_allocate && same_set[i]);

    // a lookup not known to hit leaves once on trial in place of waiting for a line buffer
    assign miss_blocked = needs_credit && !candidate[i].replay && !(|buffer_match) && allocate_blocked;
    assign wants_trial = miss_blocked && !known_hit[i];
    assign queue_hold = needs_credit && !candidate[i].replay && (|buffer_match) && queue_full;
    assign buffer_hold = queue_hold || (wants_trial && !trial_allowed[i]);

    // an acquire that passes the input register is tried whatever line buffer it waits for
    if (i == 0) begin : g_input
      assign can_try = !input_hold && !x_trial && !credit_hold && !release_buffer_hold &&
                       !data_buffer_hold && !macro_hold && !queue_hold;
    end else begin : g_other
      assign can_try = candidate_valid[i] && !hazard_hold && !credit_hold && !tag_buffer_hold &&
                       !data_buffer_hold && !macro_hold && !queue_hold;
    end
    assign can_fire[i] = can_try && !buffer_hold;
  end

  assign x_acquire = (x_lookup.request.op == OP_ACQUIRE);
  assign input_idle = !x_valid || x_vacate;
  assign input_hold = input_idle || g_hold[0].hazard_hold || (x_acquire && ((tag_buffer_count != '0) || t_tag_writer));

  // releases and held-only trials first, then the replay register, then the input register
  logic x_release;
  logic skid_release;
  logic release_waits;
  logic [4:0] fire;

  assign x_release = x_valid && (x_lookup.request.op == OP_RELEASE);
  // A release may pass a held read or write, which no lock affects, and an acquire or a held
  // release of another line, since a miss in the set can hold that acquire for a whole fill and a
  // full tag write buffer that release. It waits behind an acquire or release of its own line.
  assign skid_release = skid_valid && (skid_lookup.request.op == OP_RELEASE) &&
                        (x_vacate || (x_valid && ((skid_lookup.line != x_lookup.line) ||
                                                  (x_lookup.request.op == OP_READ) ||
                                                  (x_lookup.request.op == OP_WRITE))));

  // A slot entry waits behind an earlier acquire or release of its own line in the input register
  // or skid, and entry 0 also behind entry 1, which is always the older one, when both hold one
  // line. The entries taken before a slot entry stay in the first places of the two registers, so
  // a flag for each place tells whether it still holds an earlier request. An acquire whose trial
  // was performed no longer counts.
  logic [1:0] slot_after_input;
  logic [1:0] slot_after_skid;
  logic [1:0] slot_free;

  for (genvar e = 0; e < 2; e++) begin : g_slot_free
    logic lock_ahead;
    logic release_ahead;

    assign lock_ahead = (slot_after_input[e] && !x_vacate && (x_lookup.request.op inside {OP_ACQUIRE, OP_RELEASE}) &&
                         (slot_entry[e].line == x_input.line)) ||
                        (slot_after_skid[e] && !skid_vacate && (skid_lookup.request.op inside {OP_ACQUIRE, OP_RELEASE}) &&
                         (slot_entry[e].line == skid_input.line));
    assign release_ahead = (e == 0) && slot_valid[1] && (slot_entry[0].line == slot_entry[1].line);
    assign slot_free[e] = slot_valid[e] && !lock_ahead && !release_ahead;
  end

  // Entry 1 holds a release whenever the queue does, so queued releases need no term of their own.
  assign release_waits = x_release || skid_release || (slot_free != '0);

  // An acquire in the skid may pass a read, write or acquire that has left on trial or waits
  // known to miss, or a read or write held for the data macro or the data write buffer, since a
  // release of its line can wait behind the acquire for a whole fill or for the line buffers'
  // accesses. A lookup that hits is passed only while it is held so. The
  // acquire leaves normally if its line has a lock-buffer entry and on trial otherwise, and the
  // passing trial is performed only on a held line, so that it parks or is refused and changes no
  // lock bit of the set. Once it has returned it does not pass on trial again, but it is tried
  // again when it is first in line.
  logic x_waits;
  logic skid_acquire;
  logic trial_chosen;
  logic held_only_chosen;

  assign x_waits = x_valid && !x_vacate && (x_lookup.request.op != OP_RELEASE) &&
                   (x_trial || (g_hold[0].wants_trial && x_tried) ||
                    (((x_lookup.request.op == OP_READ) || (x_lookup.request.op == OP_WRITE)) &&
                     (g_hold[0].macro_hold || g_hold[0].data_buffer_hold)));
  assign skid_acquire = candidate_valid[1] && (skid_lookup.request.op == OP_ACQUIRE) && x_waits &&
                        (query_held[1] || (!skid_tried && !skid_passed));

  // An acquire that cannot leave normally, behind a held release or the replay register, or held
  // for credits or for tag writes of other sets, leaves once on a held-only trial. That trial is
  // performed only when the acquire parks, so it writes no tag and needs no credit, and a release
  // of the line behind the acquire then hands the line over without waiting for what held the
  // acquire. Tag writes of its own set drain in the cycle in which the acquire reads the set, so
  // an acquire held only for them is not tried, since a trial that returns would leave a cycle
  // later than the acquire itself.
  logic [1:0] writes_elsewhere;
  logic x_probe;
  logic skid_probe;

  for (genvar i = 0; i < 2; i++) begin : g_elsewhere
    logic [SET_BITS-1:0] set;

    assign set = candidate[i].line[SET_BITS-1:0];
    assign writes_elsewhere[i] = (tag_buffer_filled[0] && (tag_buffer_sets[0] != set)) ||
                                 (tag_buffer_filled[1] && (tag_buffer_sets[1] != set)) ||
                                 (t_tag_writer && (t_lookup.line[SET_BITS-1:0] != set));
  end

  assign x_probe = candidate_valid[0] && (x_lookup.request.op == OP_ACQUIRE) && !x_tried && !x_passed &&
                   !g_hold[0].hazard_hold;
  assign skid_probe = candidate_valid[1] && (skid_lookup.request.op == OP_ACQUIRE) && !skid_tried && !skid_passed &&
                      !g_hold[1].hazard_hold && !(x_release && (skid_lookup.line == x_lookup.line));

  // the skid is tried in its own turn only once the input register has left
  assign trial_allowed = {3'b000, !skid_tried && x_vacate, !x_tried};

  // Of the releases free to leave and not held, one that hands its line over goes first, then a
  // held-only trial, then any other, each in the order input register, skid, slot entry 1 and
  // slot entry 0.
  logic [4:0] release_ready;
  logic [4:0] handing;
  logic [4:0] release_pick;
  logic [4:0] handing_pick;

  assign release_ready = {slot_free[1] && can_fire[4], slot_free[0] && can_fire[3], 1'b0,
                          skid_release && can_fire[1], x_release && can_fire[0]};

  for (genvar i = 0; i < 5; i++) begin : g_handing
    assign handing[i] = release_ready[i] && g_hold[i].hands_over;
  end

  function automatic logic [4:0] first_release(logic [4:0] ready);
    logic [4:0] pick;
    pick = '0;
    if (ready[0]) begin
      pick[0] = 1'b1;
    end else if (ready[1]) begin
      pick[1] = 1'b1;
    end else if (ready[4]) begin
      pick[4] = 1'b1;
    end else if (ready[3]) begin
      pick[3] = 1'b1;
    end
    return pick;
  endfunction

  assign release_pick = first_release(release_ready);
  assign handing_pick = first_release(handing);

  always_comb begin
    fire = '0;
    trial_chosen = 1'b0;
    held_only_chosen = 1'b0;
    if (handing != '0) begin
      fire = handing_pick;
    end else if ((release_waits || r_valid) && x_probe) begin
      fire[0] = 1'b1;
      trial_chosen = 1'b1;
      held_only_chosen = 1'b1;
    end else if (release_waits && skid_probe) begin
      fire[1] = 1'b1;
      trial_chosen = 1'b1;
      held_only_chosen = 1'b1;
    end else if (release_ready != '0) begin
      fire = release_pick;
    end else if (release_waits) begin
      fire = '0;
    end else if (r_valid) begin
      fire[2] = can_fire[2];
    end else if (skid_acquire) begin
      fire[1] = query_held[1] ? can_fire[1] : skid_probe;
      trial_chosen = !query_held[1];
      held_only_chosen = !query_held[1];
    end else if (x_vacate) begin
      fire[1] = can_fire[1];
      trial_chosen = g_hold[1].wants_trial;
    end else if (can_fire[0]) begin
      fire[0] = 1'b1;
      trial_chosen = g_hold[0].wants_trial;
    end else if (x_probe && (g_hold[0].credit_hold || (g_hold[0].tag_buffer_hold && writes_elsewhere[0]))) begin
      fire[0] = 1'b1;
      trial_chosen = 1'b1;
      held_only_chosen = 1'b1;
    end else if (skid_probe && !x_probe &&
                 (g_hold[1].credit_hold || (g_hold[1].tag_buffer_hold && writes_elsewhere[1]))) begin
      fire[1] = 1'b1;
      trial_chosen = 1'b1;
      held_only_chosen = 1'b1;
    end
  end

  lookup_t chosen;

  always_comb begin
    if (fire[4]) begin
      chosen = candidate[4];
    end else if (fire[3]) begin
      chosen = candidate[3];
    end else if (fire[2]) begin
      chosen = candidate[2];
    end else if (fire[1]) begin
      chosen = candidate[1];
    end else begin
      chosen = candidate[0];
    end
  end

  logic any_fire;

  assign any_fire = |fire;
  assign lookup_fire = fire;

  for (genvar i = 0; i < 5; i++) begin : g_lookup_set
    assign lookup_set[i] = candidate[i].line[SET_BITS-1:0];
  end

  // replay register
  assign replay_take = replay_valid && (!r_valid || fire[2]);
  assign replay_pending[0] = r_valid && !r_source;
  assign replay_pending[1] = r_valid && r_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (replay_take) begin
      r_valid <= 1'b1;
    end else if (fire[2]) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      r_lookup <= replay_lookup;
      r_source <= replay_source;
    end
  end

  assign query_line[0] = x_input.line;
  assign query_line[1] = skid_input.line;
  assign query_line[2] = slot_entry[0].line;
  assign query_line[3] = slot_entry[1].line;
  assign known_hit = {3'b000, query_held[1:0]};

  // A trial leaves its request in its register. A register is freed when its lookup leaves
  // normally or in the cycle after its trial was performed, so the input register and the skid
  // can both be freed in one cycle.
  logic x_tries;
  logic skid_tries;
  logic x_leave;
  logic skid_leave;
  logic skid_moves;

  assign x_tries = fire[0] && trial_chosen;
  assign skid_tries = fire[1] && trial_chosen;
  assign x_leave = (fire[0] && !x_tries) || x_vacate;
  assign skid_leave = (fire[1] && !skid_tries) || skid_vacate;
  assign skid_moves = skid_valid && !skid_leave;

  // trial results from stage M
  logic trial_return;
  logic trial_miss;
  logic x_result;
  logic skid_result;
  logic x_tried_next;
  logic x_passed_next;
  logic x_vacate_next;
  logic skid_tried_next;
  logic skid_passed_next;
  logic skid_vacate_next;

  assign x_result = t_trial && !t_trial_in_skid;
  assign skid_result = t_trial && t_trial_in_skid;
  assign x_tried_next = x_tried || (x_result && trial_miss);
  assign x_passed_next = x_passed || (x_result && trial_return && !trial_miss);
  assign x_vacate_next = x_result && !trial_return;
  assign skid_tried_next = skid_tried || (skid_result && trial_miss);
  assign skid_passed_next = skid_passed || (skid_result && trial_return && !trial_miss);
  assign skid_vacate_next = skid_result && !trial_return;

  // the trial state moves with a request from the skid to the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_trial <= 1'b0;
      x_tried <= 1'b0;
      x_passed <= 1'b0;
      x_vacate <= 1'b0;
      skid_trial <= 1'b0;
      skid_tried <= 1'b0;
      skid_passed <= 1'b0;
      skid_vacate <= 1'b0;
    end else if (x_leave) begin
      x_trial <= skid_moves && skid_tries;
      x_tried <= skid_moves && skid_tried_next;
      x_passed <= skid_moves && skid_passed_next;
      x_vacate <= skid_moves && skid_vacate_next;
      skid_trial <= 1'b0;
      skid_tried <= 1'b0;
      skid_passed <= 1'b0;
      skid_vacate <= 1'b0;
    end else begin
      x_trial <= x_tries;
      x_tried <= x_valid && x_tried_next;
      x_passed <= x_valid && x_passed_next;
      x_vacate <= x_vacate_next;
      skid_trial <= skid_tries;
      skid_tried <= skid_moves && skid_tried_next;
      skid_passed <= skid_moves && skid_passed_next;
      skid_vacate <= skid_vacate_next;
    end
  end

  // input register and skid
  logic skid_next;

  always_comb begin
    skid_next = skid_valid;
    if (x_leave || skid_leave) begin
      skid_next = 1'b0;
    end else if (x_valid && accept) begin
      skid_next = 1'b1;
    end
  end

  // Entry 0 of the release slot keeps a release for one cycle only, in which the lock buffer tells
  // whether it hands its line over. If it does not leave, it moves to entry 1 or to the release
  // queue, so that entry 0 is free at every edge and a hand-off release behind a train of releases
  // held for the tag write buffer is looked up as soon as it arrives.
  logic [1:0] slot_hands;
  logic       landing_left;
  logic       resident_stays;
  logic       releases_queued;
  logic       release_queue_full;

  assign slot_hands = {g_hold[4].hands_over, g_hold[3].hands_over};
  assign landing_left = slot_valid[0] && !fire[3];
  assign resident_stays = slot_valid[1] && !fire[4];
  assign releases_queued = (release_queue_valid != '0);
  assign release_queue_full = (&release_queue_valid);

  // earlier requests still in the input register and skid after the edge
  function automatic logic [1:0] aged(logic after_input, logic after_skid, logic input_leaves, logic skid_leaves);
    return {after_input && !(input_leaves && (!after_skid || skid_leaves)),
            after_skid && !(input_leaves || skid_leaves)};
  endfunction

  // Queue entries stay in place, and a matrix keeps their order. Every selection and data enable
  // of the queue comes from registers, and only the valid flops see a release leave stage X.
  logic [RELEASE_QUEUE-1:0] release_queue_flagged;
  logic [RELEASE_QUEUE-1:0] oldest;
  logic [RELEASE_QUEUE-1:0] oldest_flagged;
  logic [RELEASE_QUEUE-1:0] release_queue_pick;
  logic [RELEASE_QUEUE-1:0] release_queue_target;
  logic                     pick_waiters;

  function automatic logic [RELEASE_QUEUE-1:0] first_in_age(logic [RELEASE_QUEUE-1:0] members,
                                                            logic [RELEASE_QUEUE-1:0][RELEASE_QUEUE-1:0] older);
    logic [RELEASE_QUEUE-1:0] first;
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      first[i] = members[i];
      for (int j = 0; j < RELEASE_QUEUE; j++) begin
        if (j < i) begin
          first[i] = first[i] && !(members[j] && older[j][i]);
        end else if (j > i) begin
          first[i] = first[i] && !(members[j] && !older[i][j]);
        end
      end
    end
    return first;
  endfunction

  assign release_queue_flagged = release_queue_valid & release_queue_waiters;
  assign pick_waiters = (release_queue_flagged != '0);
  assign oldest = first_in_age(release_queue_valid, release_queue_older);
  assign oldest_flagged = first_in_age(release_queue_flagged, release_queue_older);
  assign release_queue_pick = pick_waiters ? oldest_flagged : oldest;
  assign release_queue_target = ~release_queue_valid & (release_queue_valid + RELEASE_QUEUE'(1));

  release_t picked_release;
  logic     picked_after_input;
  logic     picked_after_skid;

  always_comb begin
    picked_release = '0;
    picked_after_input = 1'b0;
    picked_after_skid = 1'b0;
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      picked_release = picked_release | ({$bits(release_t){release_queue_pick[i]}} & release_queue[i]);
      picked_after_input = picked_after_input | (release_queue_pick[i] & release_queue_after_input[i]);
      picked_after_skid = picked_after_skid | (release_queue_pick[i] & release_queue_after_skid[i]);
    end
  end

  // Entry 1 keeps its release unless one with waiters comes up from entry 0 or the queue while its
  // own has none. At most one release enters the queue and one leaves it in a cycle, and none
  // enters a full queue. A release in entry 0 that can move nowhere stays, and req_release_ready
  // is low in that cycle.
  logic from_landing;
  logic from_queue;
  logic push_landing;
  logic push_resident;

  always_comb begin
    from_landing = 1'b0;
    from_queue = 1'b0;
    push_landing = 1'b0;
    push_resident = 1'b0;
    if (resident_stays) begin
      if (landing_left && slot_hands[0] && !slot_hands[1]) begin
        from_landing = !release_queue_full;
        push_resident = !release_queue_full;
      end else if (landing_left) begin
        push_landing = !release_queue_full;
      end else if (pick_waiters && !slot_hands[1] && (!slot_valid[0] || slot_hands[0])) begin
        from_queue = !release_queue_full;
        push_resident = !release_queue_full;
      end
    end else if (landing_left && (slot_hands[0] || !releases_queued)) begin
      from_landing = 1'b1;
    end else if (releases_queued) begin
      from_queue = 1'b1;
      push_landing = landing_left && !release_queue_full;
    end
  end

  logic       landing_stays;
  logic [1:0] landing_aged;
  logic [1:0] resident_aged;
  logic [1:0] picked_aged;

  assign landing_stays = landing_left && !from_landing && !push_landing;
  assign landing_aged = aged(slot_after_input[0], slot_after_skid[0], x_leave, skid_leave);
  assign resident_aged = aged(slot_after_input[1], slot_after_skid[1], x_leave, skid_leave);
  assign picked_aged = aged(picked_after_input, picked_after_skid, x_leave, skid_leave);

  // The entry that a release would enter the queue from is known from registers and the lock
  // buffer, before the cycle's lookup is chosen.
  logic       push_from_resident;
  release_t   push_entry;
  logic       push_waiters;
  logic [1:0] push_after;

  assign push_from_resident = slot_valid[1] && !slot_hands[1] && (slot_valid[0] ? slot_hands[0] : pick_waiters);
  assign push_entry = push_from_resident ? slot_entry[1] : slot_entry[0];
  assign push_waiters = push_from_resident ? slot_hands[1] : slot_hands[0];
  assign push_after = push_from_resident ? resident_aged : landing_aged;

  // An acquire that parks in stage M marks the queued releases of its line one cycle later. A
  // release that enters the queue in that cycle has the lock buffer's answer already.
  logic                 park_seen;
  logic [LINE_BITS-1:0] park_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_seen <= 1'b0;
    end else begin
      park_seen <= park;
    end
  end

  always_ff @(posedge clk) begin
    if (t_acquire) begin
      park_line <= t_lookup.line;
    end
  end

  // release queue
  logic [RELEASE_QUEUE-1:0] release_queue_next;

  assign release_queue_next = (release_queue_valid & ~({RELEASE_QUEUE{from_queue}} & release_queue_pick)) |
                              ({RELEASE_QUEUE{push_landing || push_resident}} & release_queue_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_queue_valid <= '0;
    end else begin
      release_queue_valid <= release_queue_next;
    end
  end

  // a free entry counts as younger than every entry in use
  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      for (int j = i + 1; j < RELEASE_QUEUE; j++) begin
        if (release_queue_valid[i] && !release_queue_valid[j]) begin
          release_queue_older[i][j] <= 1'b1;
        end else if (!release_queue_valid[i] && release_queue_valid[j]) begin
          release_queue_older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      if (release_queue_target[i]) begin
        release_queue[i] <= push_entry;
        release_queue_waiters[i] <= push_waiters;
        release_queue_after_input[i] <= push_after[1];
        release_queue_after_skid[i] <= push_after[0];
      end else begin
        {release_queue_after_input[i], release_queue_after_skid[i]} <=
          aged(release_queue_after_input[i], release_queue_after_skid[i], x_leave, skid_leave);
        release_queue_waiters[i] <= release_queue_waiters[i] ||
                                    (park_seen && (release_queue[i].line == park_line));
      end
    end
  end

  // release slot, ready while entry 0 is free at the next edge or the queue has room
  logic [1:0] slot_next;

  assign slot_next[0] = accept_release || landing_stays;
  assign slot_next[1] = from_landing || from_queue || (resident_stays && !push_resident);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      req_release_ready <= 1'b0;
    end else begin
      slot_valid <= slot_next;
      req_release_ready <= !slot_next[0] || !(&release_queue_next);
    end
  end

  // Entry 0 loads the pins in every cycle in which it may take a release, so req_valid reaches
  // only the valid flops. Both input registers are full when a release enters it.
  release_t pin_release;

  assign pin_release = '{core: req_core, line: req_line};

  always_ff @(posedge clk) begin
    if (req_release_ready) begin
      slot_entry[0] <= pin_release;
    end
    if (landing_stays) begin
      {slot_after_input[0], slot_after_skid[0]} <= landing_aged;
    end else begin
      slot_after_input[0] <= !(x_leave && skid_leave);
      slot_after_skid[0] <= !(x_leave || skid_leave);
    end
    if (from_landing) begin
      slot_entry[1] <= slot_entry[0];
      {slot_after_input[1], slot_after_skid[1]} <= landing_aged;
    end else if (from_queue) begin
      slot_entry[1] <= picked_release;
      {slot_after_input[1], slot_after_skid[1]} <= picked_aged;
    end else begin
      {slot_after_input[1], slot_after_skid[1]} <= resident_aged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      req_ready <= !skid_next;
      if (x_leave) begin
        x_valid <= skid_moves || accept;
      end else if (!x_valid) begin
        x_valid <= accept;
      end
    end
  end

  // the data registers load the pins whenever they could take a request, so req_valid reaches
  // only the valid flops
  always_ff @(posedge clk) begin
    if (x_leave && skid_moves) begin
      x_input <= skid_input;
    end else if (x_leave || !x_valid) begin
      x_input <= pin_input;
    end
    if (x_valid && !x_leave && !skid_valid) begin
      skid_input <= pin_input;
    end
  end

  // register T
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_trial <= 1'b0;
      t_trial_in_skid <= 1'b0;
      t_held_only <= 1'b0;
    end else begin
      t_valid <= any_fire;
      t_trial <= any_fire && trial_chosen;
      t_trial_in_skid <= fire[1] && !x_leave;
      t_held_only <= any_fire && held_only_chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (any_fire) begin
      t_lookup <= chosen;
    end
  end

  // An acquire of a line with a lock-buffer entry finds the line held, so it parks or is refused
  // and writes no tag, as does a held-only trial, and the lookups behind it need not wait for one.
  // The flag is registered, so that the holds in stage X start at a flop.
  // A release of a line with waiters hands it over in the lock buffer and writes no tag either,
  // but it still holds lookups of its set for one cycle, as every release does.
  logic chosen_parks;
  logic chosen_hands_over;

  assign chosen_parks = (fire[0] && query_held[0]) || (fire[1] && query_held[1]) || held_only_chosen;
  assign chosen_hands_over = (fire[0] && query_waiting[0]) || (fire[1] && query_waiting[1]) ||
                             (fire[3] && query_waiting[2]) || (fire[4] && query_waiting[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_tag_writer <= 1'b0;
      t_lock_change <= 1'b0;
    end else begin
      t_tag_writer <= any_fire && (chosen.fill || ((chosen.request.op == OP_RELEASE) && !chosen_hands_over) ||
                                   ((chosen.request.op == OP_ACQUIRE) && !chosen_parks));
      t_lock_change <= any_fire && (chosen.fill || (chosen.request.op == OP_RELEASE) ||
                                    ((chosen.request.op == OP_ACQUIRE) && !chosen_parks));
    end
  end

  // The owner write-back of a lock-buffer entry enters the empty tag write buffer in a cycle
  // with no tag write from stage M, while no lookup of its set waits in stage X or is in stage M,
  // because such a lookup could read the old owner from the macro after the entry is gone.
  logic [4:0] writeback_set_waits;

  // a request on trial still waits in its register
  for (genvar i = 0; i < 5; i++) begin : g_writeback_set
    logic waits;

    assign waits = (i == 0) ? x_valid : ((i == 1) ? skid_valid : candidate_valid[i]);
    assign writeback_set_waits[i] = waits && (candidate[i].line[SET_BITS-1:0] == writeback_set);
  end

  assign writeback_take = writeback_valid && (tag_buffer_count == '0) && !t_tag_writer && !(|writeback_set_waits) &&
                          !(t_valid && (t_lookup.line[SET_BITS-1:0] == writeback_set));

  assign stage_set = t_lookup.line[SET_BITS-1:0];
  assign stage_tag = t_lookup.line[LINE_BITS-1:SET_BITS];
  assign stage_core = t_lookup.request.core;
  assign stage_line = t_lookup.line;

  for (genvar w = 0; w < WAYS; w++) begin : g_inflight
    assign inflight[w] = (buffer_busy[0] && (buffer_way[0] == 2'(w)) &&
                          (buffer_line[0][SET_BITS-1:0] == stage_set)) ||
                         (buffer_busy[1] && (buffer_way[1] == 2'(w)) &&
                          (buffer_line[1][SET_BITS-1:0] == stage_set));
  end

  // outcome in stage M
  logic rw_hit;
  logic rw_miss;
  logic acquire_miss;
  logic store;
  logic refuse;
  logic fill_op;
  logic trial_perform;

  assign acquire_valid = t_acquire && !t_appending;
  assign unlock_valid = t_release;
  assign fill_op = t_valid && t_lookup.fill;
  assign rw_hit = t_rw && !t_appending && hit;
  assign rw_miss = t_rw && !t_appending && !hit;
  assign acquire_miss = acquire_valid && !hit && !line_match;
  assign allocate = (rw_miss || acquire_miss) && !t_trial;
  assign store = rw_hit && t_write && (t_lookup.request.be != '0);
  assign refuse = acquire_valid && (refuse_full || refuse_set || protocol_error);

  // A trial is performed when it hits or joins a replay queue, and a held-only one only when it
  // parks. Else it returns, and only flops see the result.
  assign trial_perform = t_held_only ? park : (hit || t_appending);
  assign trial_return = t_trial && !trial_perform;
  assign trial_miss = t_trial && !hit && !t_appending;
  assign held_only = t_held_only;

  assign append = t_held_only ? '0 : t_append;
  assign request = REQUEST_BITS'(t_lookup.request);
  assign allocate_line = t_lookup.line;
  assign allocate_way = victim_way;
  assign allocate_dirty = victim_dirty;
  assign allocate_victim_tag = victim_tag;

  assign lookup_read = rw_hit;
  assign lookup_way = hit_way;
  assign lookup_address = {stage_set, t_lookup.request.word[WORD_BITS-1:1]};

  assign tag_write = lock_tag_write || fill_op;
  assign tag_write_way = fill_op ? t_lookup.fill_way : hit_way;
  assign tag_write_locked = !fill_op && lock_tag_write_locked;
  assign tag_write_owner = fill_op ? '0 : lock_tag_write_owner;

  assign valid_write = allocate || fill_op;
  assign valid_write_way = fill_op ? t_lookup.fill_way : victim_way;
  assign valid_write_value = fill_op;

  assign dirty_write = allocate || fill_op || store;
  assign dirty_write_way = fill_op ? t_lookup.fill_way : (allocate ? victim_way : hit_way);
  assign dirty_write_value = store;

  assign touch = rw_hit || (acquire_valid && hit && !trial_return) || fill_op;
  assign touch_way = fill_op ? t_lookup.fill_way : hit_way;

  // a line-buffer access granted now is made in the next cycle, when the data macros are free
  assign macro_allowed = (data_buffer_count == '0) && !m_store && !e_store && !t_rw;

  // A free-line grant waits a cycle in stage E while a hit, an ack, a refusal or another grant is
  // there, so that it stays behind their responses.
  logic e_busy;
  logic grant_now;

  assign e_busy = m_read || m_answer || m_grant;
  assign grant_now = grant_free && !e_busy;

  // register M
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_read <= 1'b0;
      m_store <= 1'b0;
      m_answer <= 1'b0;
      m_grant <= 1'b0;
    end else begin
      m_read <= rw_hit;
      m_store <= store;
      m_answer <= (rw_hit && t_write) || refuse;
      m_grant <= grant_free && e_busy;
    end
  end

  always_ff @(posedge clk) begin
    m_kind <= refuse ? RSP_REFUSED : (grant_free ? RSP_GRANT : (t_write ? RSP_ACK : RSP_DATA));
    m_core <= t_lookup.request.core;
    m_tag <= t_lookup.request.tag;
    m_way <= hit_way;
    m_address <= lookup_address;
    m_half <= t_lookup.request.word[0];
    m_be <= t_lookup.request.be;
    m_wdata <= t_lookup.request.wdata;
  end

  // register E
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_lookup <= 1'b0;
      e_read <= 1'b0;
      e_store <= 1'b0;
    end else begin
      e_lookup <= m_read;
      e_read <= m_read && (m_kind == RSP_DATA);
      e_store <= m_store;
    end
  end

  always_ff @(posedge clk) begin
    e_core <= m_core;
    e_tag <= m_tag;
    e_way <= m_way;
    e_address <= m_address;
    e_half <= m_half;
    e_be <= m_be;
    e_wdata <= m_wdata;
  end

  assign reading_store = m_store;
  assign reading_way = m_way;
  assign reading_address = m_address;

  assign merge_valid = e_lookup;
  assign merge_way = e_way;
  assign merge_address = e_address;
  assign merge_half = e_half;
  assign merge_write = e_store;
  assign merge_enable = e_be;
  assign merge_data = e_wdata;

  // Read data enters the output queue from stage D. Acks, refusals and grants that waited in
  // stage E enter behind it, and otherwise a free-line grant from stage M.
  typedef struct packed {
    logic                 valid;
    logic [CORE_BITS-1:0] core;
    logic [1:0]           kind;
    logic [3:0]           tag;
    logic [63:0]          rdata;
  } response_t;

  response_t  queue       [CREDITS];
  response_t  queue_stay  [CREDITS];
  response_t  queue_shift [CREDITS];
  response_t  shown;
  response_t  d_response;
  response_t  answer_response;
  logic [2:0] queue_count;
  logic       d_write;
  logic       answer_write;
  logic       answer_waited;

  // Only the popped flop reads rsp_ready. The entry taken in one cycle leaves the queue at the
  // end of the next, and until then the pins show the entry behind it, so the count and the
  // write positions include the taken entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= rsp_valid && rsp_ready;
    end
  end

  assign d_write = e_read;
  assign answer_waited = m_answer || m_grant;
  assign answer_write = answer_waited || grant_now;

  always_comb begin
    d_response.valid = 1'b1;
    d_response.core = e_core;
    d_response.kind = RSP_DATA;
    d_response.tag = e_tag;
    d_response.rdata = read_data;
    answer_response.valid = 1'b1;
    answer_response.core = answer_waited ? m_core : t_lookup.request.core;
    answer_response.kind = answer_waited ? m_kind : RSP_GRANT;
    answer_response.tag = answer_waited ? m_tag : t_lookup.request.tag;
    answer_response.rdata = '0;
  end

  // both outcomes are formed from registers, and popped picks one
  always_comb begin
    for (int q = 0; q < CREDITS; q++) begin
      if (d_write && (queue_count == 3'(q))) begin
        queue_stay[q] = d_response;
      end else if (answer_write && ((queue_count + 3'(d_write)) == 3'(q))) begin
        queue_stay[q] = answer_response;
      end else begin
        queue_stay[q] = queue[q];
      end
      if (d_write && (queue_count == 3'(q + 1))) begin
        queue_shift[q] = d_response;
      end else if (answer_write && ((queue_count + 3'(d_write)) == 3'(q + 1))) begin
        queue_shift[q] = answer_response;
      end else if (q < CREDITS - 1) begin
        queue_shift[q] = queue[(q + 1) % CREDITS];
      end else begin
        queue_shift[q] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int q = 0; q < CREDITS; q++) begin
        queue[q] <= '0;
      end
    end else begin
      queue_count <= queue_count + 3'(d_write) + 3'(answer_write) - 3'(popped);
      for (int q = 0; q < CREDITS; q++) begin
        queue[q] <= popped ? queue_shift[q] : queue_stay[q];
      end
    end
  end

  assign shown = popped ? queue[1] : queue[0];
  assign rsp_valid = shown.valid;
  assign rsp_core = shown.core;
  assign rsp_kind = shown.kind;
  assign rsp_tag = shown.tag;
  assign rsp_rdata = shown.rdata;

  // A credit is taken when a lookup that can answer leaves stage X, also on trial, and given back
  // when its answer leaves the queue or when stage M finds that it has none yet. The hold in
  // stage X counts the credit of a taken entry as free in the cycle before it returns, so that
  // credits are free in the same cycles as with the pop at the pins.
  logic take;
  logic give_back;

  assign take = any_fire && !chosen.fill && (chosen.request.op != OP_RELEASE) && !held_only_chosen;
  assign give_back = (t_appending || allocate || park || trial_return) && !t_held_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(take) + 3'(popped) + 3'(give_back);
    end
  end

  // grant table
  logic [NUM_CORES-1:0] table_valid;
  logic [NUM_CORES-1:0] table_ready;
  logic [3:0]           table_tag [NUM_CORES];
  logic [NUM_CORES-1:0] cleared;
  logic [NUM_CORES-1:0] ready_entries;
  logic                 taken;
  logic [CORE_BITS-1:0] taken_core;
  logic                 offer_valid;
  logic                 offer_held;

  // Only the taken flop reads gnt_ready. A take clears its entry one edge later, and until then
  // the entry is hidden from every reader of the table, so a park of that core still wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= gnt_valid && gnt_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_core <= gnt_core;
  end

  assign cleared = {NUM_CORES{taken}} & (NUM_CORES'(1) << taken_core);
  assign ready_entries = table_ready & ~cleared;
  assign parked = table_valid & ~cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_ready <= '0;
    end else begin
      for (int c = 0; c < NUM_CORES; c++) begin
        if (park && (stage_core == CORE_BITS'(c))) begin
          table_valid[c] <= 1'b1;
          table_ready[c] <= 1'b0;
        end else if (cleared[c]) begin
          table_valid[c] <= 1'b0;
          table_ready[c] <= 1'b0;
        end else if (handoff && handoff_select[c]) begin
          table_ready[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CORES; c++) begin
      if (park && (stage_core == CORE_BITS'(c))) begin
        table_tag[c] <= t_lookup.request.tag;
      end
    end
  end

  // grant output, a new hand-off first, else the next ready entry after the one offered
  logic [NUM_CORES-1:0] others_ready;
  logic [NUM_CORES-1:0] above_offered;
  logic [NUM_CORES-1:0] ready_above;
  logic [NUM_CORES-1:0] pick_select;
  logic [CORE_BITS-1:0] pick_core;
  logic [3:0]           handoff_tag;

  always_comb begin
    for (int c = 0; c < NUM_CORES; c++) begin
      above_offered[c] = (c > int'(gnt_core));
    end
  end

  assign others_ready = ready_entries & ~({NUM_CORES{gnt_valid}} & (NUM_CORES'(1) << gnt_core));
  assign ready_above = others_ready & above_offered;
  assign pick_select = (ready_above != '0) ? (ready_above & (~ready_above + NUM_CORES'(1))) :
                                             (others_ready & (~others_ready + NUM_CORES'(1)));

  logic [3:0] pick_tag;

  always_comb begin
    pick_core = '0;
    pick_tag = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      pick_core = pick_core | ({CORE_BITS{pick_select[c]}} & CORE_BITS'(c));
      pick_tag = pick_tag | ({4{pick_select[c]}} & table_tag[c]);
    end
  end

  always_comb begin
    handoff_tag = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      handoff_tag = handoff_tag | ({4{handoff_select[c]}} & table_tag[c]);
    end
  end

  // An offer taken while no other entry was ready stays in the register for one more cycle,
  // with gnt_valid low, and is dropped at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      gnt_core <= '0;
      gnt_tag <= '0;
    end else if (handoff) begin
      offer_valid <= 1'b1;
      gnt_core <= handoff_core;
      gnt_tag <= handoff_tag;
    end else if (others_ready != '0) begin
      offer_valid <= 1'b1;
      gnt_core <= pick_core;
      gnt_tag <= pick_tag;
    end else if (taken && offer_held) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_held <= 1'b0;
    end else begin
      offer_held <= !handoff && (others_ready == '0);
    end
  end

  assign gnt_valid = offer_valid && !(taken && offer_held);

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse[EVT_ACCEPT] <= accept || accept_release;
      event_pulse[EVT_MISS] <= allocate;
      event_pulse[EVT_PARK] <= park;
      event_pulse[EVT_HANDOFF] <= handoff;
      event_pulse[EVT_REFUSE_FULL] <= refuse_full;
      event_pulse[EVT_REFUSE_SET] <= refuse_set;
      event_pulse[EVT_PROTOCOL] <= protocol_error;
    end
  end

endmodule
