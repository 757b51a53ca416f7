module tywyn_bank
  import tywyn_pkg::*;
#(
  parameter int ENTRIES = LB_ENTRIES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_CHAINS-1:0]      scan_in,
  output logic [BANK_CHAINS-1:0]      scan_out,

  // request from the request crossbar, registered at stage X
  input  logic                        req_valid,
  input  logic [CORE_BITS-1:0]        req_core,
  input  logic [1:0]                  req_op,
  input  logic [3:0]                  req_tag,
  input  logic [LINE_BITS-1:0]        req_line,
  input  logic [WORD_BITS-1:0]        req_word,
  input  logic [7:0]                  req_be,
  input  logic [63:0]                 req_wdata,
  output logic                        req_ready,
  output logic                        req_release_ready,

  // responses from the output queue
  output logic                        rsp_valid,
  output logic [CORE_BITS-1:0]        rsp_core,
  output logic [1:0]                  rsp_kind,
  output logic [3:0]                  rsp_tag,
  output logic [63:0]                 rsp_rdata,
  input  logic                        rsp_ready,

  // hand-off grants from the grant table
  output logic                        gnt_valid,
  output logic [CORE_BITS-1:0]        gnt_core,
  output logic [3:0]                  gnt_tag,
  input  logic                        gnt_ready,

  // fill requests and evictions
  output logic                        link_out_valid,
  input  logic                        link_out_ready,
  output logic                        link_out_cmd,
  output logic [LINE_BITS-1:0]        link_out_line,
  output logic                        link_out_buf,
  output logic [LINK_BITS-1:0]        link_out_data,
  output logic                        link_out_last,

  // fill data
  input  logic                        link_in_valid,
  output logic                        link_in_ready,
  input  logic                        link_in_buf,
  input  logic [LINK_BITS-1:0]        link_in_data,
  input  logic                        link_in_last,

  // to the register file
  output logic [NUM_EVENTS-1:0]       event_pulse,
  output logic [STATUS_BITS-1:0]      status
);

  localparam int DEPTH = 4;
  localparam int REQUEST_BITS = CORE_BITS + 2 + 4 + WORD_BITS + 8 + 64;

  // local reset tree
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // stage X
  logic [4:0]                lookup_fire;
  logic [4:0][SET_BITS-1:0]  lookup_set;

  // request in stage M
  logic [SET_BITS-1:0]  stage_set;
  logic [TAG_BITS-1:0]  stage_tag;
  logic [CORE_BITS-1:0] stage_core;
  logic [LINE_BITS-1:0] stage_line;
  logic [WAYS-1:0]      inflight;

  // tags
  logic                 hit;
  logic [1:0]           hit_way;
  logic                 hit_locked;
  logic [CORE_BITS-1:0] hit_owner;
  logic                 others_locked;
  logic [1:0]           victim_way;
  logic                 victim_dirty;
  logic [TAG_BITS-1:0]  victim_tag;
  logic [1:0]           tag_buffer_count;
  logic [1:0]           tag_buffer_filled;
  logic [1:0][SET_BITS-1:0] tag_buffer_sets;
  logic                 tag_write;
  logic [1:0]           tag_write_way;
  logic                 tag_write_locked;
  logic [CORE_BITS-1:0] tag_write_owner;
  logic                 valid_write;
  logic [1:0]           valid_write_way;
  logic                 valid_write_value;
  logic                 dirty_write;
  logic [1:0]           dirty_write_way;
  logic                 dirty_write_value;
  logic                 touch;
  logic [1:0]           touch_way;

  // lock buffer
  logic                 acquire_valid;
  logic                 unlock_valid;
  logic [NUM_CORES-1:0] parked;
  logic                 held_only;
  logic [3:0][LINE_BITS-1:0] query_line;
  logic [3:0]           query_held;
  logic [3:0]           query_waiting;
  logic                 writeback_valid;
  logic [LINE_BITS-1:0] writeback_line;
  logic [1:0]           writeback_way;
  logic [CORE_BITS-1:0] writeback_owner;
  logic                 writeback_take;
  logic                 line_match;
  logic                 grant_free;
  logic                 park;
  logic                 refuse_full;
  logic                 refuse_set;
  logic                 protocol_error;
  logic                 handoff;
  logic [CORE_BITS-1:0] handoff_core;
  logic [NUM_CORES-1:0] handoff_select;
  logic                 lock_tag_write;
  logic                 lock_tag_write_locked;
  logic [CORE_BITS-1:0] lock_tag_write_owner;
  logic [5:0]           entries_used;

  // data
  logic                 lookup_read;
  logic [1:0]           lookup_way;
  logic [7:0]           lookup_address;
  logic                 reading_store;
  logic [1:0]           reading_way;
  logic [7:0]           reading_address;
  logic                 merge_valid;
  logic [1:0]           merge_way;
  logic [7:0]           merge_address;
  logic                 merge_half;
  logic                 merge_write;
  logic [7:0]           merge_enable;
  logic [63:0]          merge_data;
  logic [63:0]          read_data;
  logic [1:0]           data_buffer_count;

  // line buffers
  logic [1:0]                buffer_busy;
  logic [1:0][LINE_BITS-1:0] buffer_line;
  logic [1:0][1:0]           buffer_way;
  logic [1:0][2:0]           buffer_count;
  logic                      allocate;
  logic [LINE_BITS-1:0]      allocate_line;
  logic [1:0]                allocate_way;
  logic                      allocate_dirty;
  logic [TAG_BITS-1:0]       allocate_victim_tag;
  logic [1:0]                append;
  logic [REQUEST_BITS-1:0]   request;
  logic                      macro_wanted;
  logic                      macro_allowed;
  logic                      macro_access;
  logic                      macro_write;
  logic [1:0]                macro_way;
  logic [7:0]                macro_address;
  logic [LINK_BITS-1:0]      macro_write_data;
  logic [LINK_BITS-1:0]      macro_read_data;
  logic                      replay_valid;
  logic                      replay_fill;
  logic [LINE_BITS-1:0]      replay_line;
  logic [1:0]                replay_way;
  logic [REQUEST_BITS-1:0]   replay_request;
  logic                      replay_source;
  logic                      replay_take;
  logic [1:0]                replay_pending;

  bank_pipe #(
    .DEPTH       (DEPTH),
    .REQUEST_BITS(REQUEST_BITS)
  ) u_pipe (
    .clk                  (clk),
    .rst_n                (reset_n),
    .req_valid            (req_valid),
    .req_core             (req_core),
    .req_op               (req_op),
    .req_tag              (req_tag),
    .req_line             (req_line),
    .req_word             (req_word),
    .req_be               (req_be),
    .req_wdata            (req_wdata),
    .req_ready            (req_ready),
    .req_release_ready    (req_release_ready),
    .rsp_valid            (rsp_valid),
    .rsp_core             (rsp_core),
    .rsp_kind             (rsp_kind),
    .rsp_tag              (rsp_tag),
    .rsp_rdata            (rsp_rdata),
    .rsp_ready            (rsp_ready),
    .gnt_valid            (gnt_valid),
    .gnt_core             (gnt_core),
    .gnt_tag              (gnt_tag),
    .gnt_ready            (gnt_ready),
    .event_pulse          (event_pulse),
    .lookup_fire          (lookup_fire),
    .lookup_set           (lookup_set),
    .stage_set            (stage_set),
    .stage_tag            (stage_tag),
    .stage_core           (stage_core),
    .stage_line           (stage_line),
    .inflight             (inflight),
    .hit                  (hit),
    .hit_way              (hit_way),
    .victim_way           (victim_way),
    .victim_dirty         (victim_dirty),
    .victim_tag           (victim_tag),
    .tag_buffer_count     (tag_buffer_count),
    .tag_buffer_filled    (tag_buffer_filled),
    .tag_buffer_sets      (tag_buffer_sets),
    .tag_write            (tag_write),
    .tag_write_way        (tag_write_way),
    .tag_write_locked     (tag_write_locked),
    .tag_write_owner      (tag_write_owner),
    .valid_write          (valid_write),
    .valid_write_way      (valid_write_way),
    .valid_write_value    (valid_write_value),
    .dirty_write          (dirty_write),
    .dirty_write_way      (dirty_write_way),
    .dirty_write_value    (dirty_write_value),
    .touch                (touch),
    .touch_way            (touch_way),
    .acquire_valid        (acquire_valid),
    .unlock_valid         (unlock_valid),
    .parked               (parked),
    .held_only            (held_only),
    .query_line           (query_line),
    .query_held           (query_held),
    .query_waiting        (query_waiting),
    .writeback_valid      (writeback_valid),
    .writeback_set        (writeback_line[SET_BITS-1:0]),
    .writeback_take       (writeback_take),
    .line_match           (line_match),
    .grant_free           (grant_free),
    .park                 (park),
    .refuse_full          (refuse_full),
    .refuse_set           (refuse_set),
    .protocol_error       (protocol_error),
    .handoff              (handoff),
    .handoff_core         (handoff_core),
    .handoff_select       (handoff_select),
    .lock_tag_write       (lock_tag_write),
    .lock_tag_write_locked(lock_tag_write_locked),
    .lock_tag_write_owner (lock_tag_write_owner),
    .lookup_read          (lookup_read),
    .lookup_way           (lookup_way),
    .lookup_address       (lookup_address),
    .reading_store        (reading_store),
    .reading_way          (reading_way),
    .reading_address      (reading_address),
    .merge_valid          (merge_valid),
    .merge_way            (merge_way),
    .merge_address        (merge_address),
    .merge_half           (merge_half),
    .merge_write          (merge_write),
    .merge_enable         (merge_enable),
    .merge_data           (merge_data),
    .read_data            (read_data),
    .data_buffer_count    (data_buffer_count),
    .buffer_busy          (buffer_busy),
    .buffer_line          (buffer_line),
    .buffer_way           (buffer_way),
    .buffer_count         (buffer_count),
    .allocate             (allocate),
    .allocate_line        (allocate_line),
    .allocate_way         (allocate_way),
    .allocate_dirty       (allocate_dirty),
    .allocate_victim_tag  (allocate_victim_tag),
    .append               (append),
    .request              (request),
    .macro_wanted         (macro_wanted),
    .macro_allowed        (macro_allowed),
    .replay_valid         (replay_valid),
    .replay_fill          (replay_fill),
    .replay_line          (replay_line),
    .replay_way           (replay_way),
    .replay_request       (replay_request),
    .replay_source        (replay_source),
    .replay_take          (replay_take),
    .replay_pending       (replay_pending)
  );

  bank_tags #(
    .LOOKUPS(5)
  ) u_tags (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .lookup_fire_each (lookup_fire),
    .lookup_set_each  (lookup_set),
    .set              (stage_set),
    .tag              (stage_tag),
    .inflight         (inflight),
    .hit              (hit),
    .hit_way          (hit_way),
    .hit_locked       (hit_locked),
    .hit_owner        (hit_owner),
    .others_locked    (others_locked),
    .victim_way       (victim_way),
    .victim_dirty     (victim_dirty),
    .victim_tag       (victim_tag),
    .tag_write        (tag_write),
    .tag_write_way    (tag_write_way),
    .tag_write_locked (tag_write_locked),
    .tag_write_owner  (tag_write_owner),
    .writeback        (writeback_take),
    .writeback_line   (writeback_line),
    .writeback_way    (writeback_way),
    .writeback_owner  (writeback_owner),
    .valid_write      (valid_write),
    .valid_write_way  (valid_write_way),
    .valid_write_value(valid_write_value),
    .dirty_write      (dirty_write),
    .dirty_write_way  (dirty_write_way),
    .dirty_write_value(dirty_write_value),
    .touch            (touch),
    .touch_way        (touch_way),
    .buffer_count     (tag_buffer_count),
    .buffer_filled    (tag_buffer_filled),
    .buffer_sets      (tag_buffer_sets)
  );

  bank_lock_buffer #(
    .ENTRIES(ENTRIES)
  ) u_lock_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .acquire_valid   (acquire_valid),
    .unlock_valid    (unlock_valid),
    .core            (stage_core),
    .line            (stage_line),
    .parked          (parked),
    .held_only       (held_only),
    .query_line      (query_line),
    .query_held      (query_held),
    .query_waiting   (query_waiting),
    .tag_hit         (hit),
    .tag_way         (hit_way),
    .tag_locked      (hit_locked),
    .tag_owner       (hit_owner),
    .others_locked   (others_locked),
    .line_match      (line_match),
    .grant_free      (grant_free),
    .park            (park),
    .refuse_full     (refuse_full),
    .refuse_set      (refuse_set),
    .protocol_error  (protocol_error),
    .handoff         (handoff),
    .handoff_core    (handoff_core),
    .handoff_select  (handoff_select),
    .tag_write       (lock_tag_write),
    .tag_write_locked(lock_tag_write_locked),
    .tag_write_owner (lock_tag_write_owner),
    .writeback_valid (writeback_valid),
    .writeback_line  (writeback_line),
    .writeback_way   (writeback_way),
    .writeback_owner (writeback_owner),
    .writeback_take  (writeback_take),
    .entries_used    (entries_used)
  );

  bank_data u_data (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lookup_read    (lookup_read),
    .lookup_way     (lookup_way),
    .lookup_address (lookup_address),
    .reading_store  (reading_store),
    .reading_way    (reading_way),
    .reading_address(reading_address),
    .merge_valid    (merge_valid),
    .merge_way      (merge_way),
    .merge_address  (merge_address),
    .merge_half     (merge_half),
    .merge_write    (merge_write),
    .merge_enable   (merge_enable),
    .merge_data     (merge_data),
    .read_data      (read_data),
    .miss_access    (macro_access),
    .miss_write     (macro_write),
    .miss_way       (macro_way),
    .miss_address   (macro_address),
    .miss_write_data(macro_write_data),
    .miss_read_data (macro_read_data),
    .buffer_count   (data_buffer_count)
  );

  bank_miss #(
    .DEPTH       (DEPTH),
    .REQUEST_BITS(REQUEST_BITS)
  ) u_miss (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .buffer_busy        (buffer_busy),
    .buffer_line        (buffer_line),
    .buffer_way         (buffer_way),
    .buffer_count       (buffer_count),
    .allocate           (allocate),
    .allocate_line      (allocate_line),
    .allocate_way       (allocate_way),
    .allocate_dirty     (allocate_dirty),
    .allocate_victim_tag(allocate_victim_tag),
    .append             (append),
    .request            (request),
    .macro_wanted       (macro_wanted),
    .macro_allowed      (macro_allowed),
    .macro_access       (macro_access),
    .macro_write        (macro_write),
    .macro_way          (macro_way),
    .macro_address      (macro_address),
    .macro_write_data   (macro_write_data),
    .macro_read_data    (macro_read_data),
    .replay_valid       (replay_valid),
    .replay_fill        (replay_fill),
    .replay_line        (replay_line),
    .replay_way         (replay_way),
    .replay_request     (replay_request),
    .replay_source      (replay_source),
    .replay_take        (replay_take),
    .replay_pending     (replay_pending),
    .link_out_valid     (link_out_valid),
    .link_out_ready     (link_out_ready),
    .link_out_cmd       (link_out_cmd),
    .link_out_line      (link_out_line),
    .link_out_buf       (link_out_buf),
    .link_out_data      (link_out_data),
    .link_out_last      (link_out_last),
    .link_in_valid      (link_in_valid),
    .link_in_ready      (link_in_ready),
    .link_in_buf        (link_in_buf),
    .link_in_data       (link_in_data),
    .link_in_last       (link_in_last)
  );

  // status word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= {buffer_busy, entries_used};
    end
  end

endmodule
