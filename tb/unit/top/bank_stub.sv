// stand-in for the bank partition in the top smoke test
module tywyn_bank
  import tywyn_pkg::*;
#(
  parameter int ENTRIES = LB_ENTRIES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_CHAINS-1:0]      scan_in,
  output logic [BANK_CHAINS-1:0]      scan_out,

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

  output logic                        rsp_valid,
  output logic [CORE_BITS-1:0]        rsp_core,
  output logic [1:0]                  rsp_kind,
  output logic [3:0]                  rsp_tag,
  output logic [63:0]                 rsp_rdata,
  input  logic                        rsp_ready,

  output logic                        gnt_valid,
  output logic [CORE_BITS-1:0]        gnt_core,
  output logic [3:0]                  gnt_tag,
  input  logic                        gnt_ready,

  output logic                        link_out_valid,
  input  logic                        link_out_ready,
  output logic                        link_out_cmd,
  output logic [LINE_BITS-1:0]        link_out_line,
  output logic                        link_out_buf,
  output logic [LINK_BITS-1:0]        link_out_data,
  output logic                        link_out_last,

  input  logic                        link_in_valid,
  output logic                        link_in_ready,
  input  logic                        link_in_buf,
  input  logic [LINK_BITS-1:0]        link_in_data,
  input  logic                        link_in_last,

  output logic [NUM_EVENTS-1:0]       event_pulse,
  output logic [STATUS_BITS-1:0]      status
);

  // tags with a meaning to the stub
  localparam logic [3:0] TAG_STALL = 4'hf;
  localparam logic [3:0] TAG_BAD_RELEASE = 4'he;
  localparam logic [3:0] TAG_FILL = 4'hd;
  localparam logic [3:0] TAG_MARKED_RELEASE = 4'hc;

  // random ready and a response to every request, for the random run of the top
  bit random_mode = $test$plusargs("random_ready");

  assign scan_out = '0;

  // request acceptance and stall
  int   stall;
  logic [2:0] req_ready_count;
  logic accept;

  assign status = {5'h02, req_ready_count};

  // a release is also taken through its own slot while req_ready is low
  assign accept = req_valid && (req_ready || (req_release_ready && req_op == OP_RELEASE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b1;
      req_release_ready <= 1'b0;
      stall <= 0;
      req_ready_count <= '0;
    end else if (random_mode) begin
      req_ready <= ($urandom % 8) < 5;
      req_release_ready <= ($urandom % 2) == 0;
      if (accept) begin
        req_ready_count <= req_ready_count + 3'd1;
      end
    end else begin
      req_release_ready <= 1'b1;
      if (accept && req_tag == TAG_STALL && req_op == OP_READ) begin
        stall <= 20;
        req_ready <= 1'b0;
      end else if (stall > 1) begin
        stall <= stall - 1;
      end else begin
        stall <= 0;
        req_ready <= 1'b1;
      end
      if (accept) begin
        req_ready_count <= req_ready_count + 3'd1;
      end
    end
  end

  // four stages, as X, T, M and E
  typedef struct packed {
    logic        valid;
    logic [3:0]  core;
    logic [1:0]  op;
    logic [3:0]  tag;
    logic [26:0] line;
    logic [2:0]  word;
    logic [63:0] wdata;
  } stage_t;

  stage_t stage_x;
  stage_t stage_t1;
  stage_t stage_m;
  stage_t stage_e;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_x <= '0;
      stage_t1 <= '0;
      stage_m <= '0;
      stage_e <= '0;
      event_pulse <= '0;
    end else begin
      stage_x <= '{accept, req_core, req_op, req_tag, req_line, req_word, req_wdata};
      stage_t1 <= stage_x;
      stage_m <= stage_t1;
      stage_e <= stage_m;
      event_pulse <= '0;
      event_pulse[EVT_ACCEPT] <= accept;
      event_pulse[EVT_PROTOCOL] <= accept && req_op == OP_RELEASE && req_tag == TAG_BAD_RELEASE;
    end
  end

  // response queue, acks from stage E and read data from stage D
  logic [3:0]  queue_core  [$];
  logic [1:0]  queue_kind  [$];
  logic [3:0]  queue_tag   [$];
  logic [63:0] queue_rdata [$];
  logic [3:0]  grant_core  [$];
  logic [3:0]  grant_tag   [$];

  logic [63:0] fill_word;
  logic [3:0] fill_core;
  logic [3:0] fill_tag;
  logic fill_pending;
  int fill_beats;
  int flood_left;
  int flood_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_core.delete();
      grant_tag.delete();
      link_out_valid <= 1'b0;
      link_in_ready <= 1'b0;
      fill_pending <= 1'b0;
      fill_beats <= 0;
      flood_left <= 0;
      flood_beat <= 0;
      queue_core.delete();
      queue_kind.delete();
      queue_tag.delete();
      queue_rdata.delete();
    end else begin
      link_in_ready <= 1'b1;

      // grants leave from stage M
      if (gnt_valid && gnt_ready) begin
        void'(grant_core.pop_front());
        void'(grant_tag.pop_front());
      end
      if (stage_t1.valid && stage_t1.op == OP_ACQUIRE) begin
        grant_core.push_back(stage_t1.core);
        grant_tag.push_back(stage_t1.tag);
      end

      // read data one stage behind the acks, ahead of an ack queued at the same edge
      if (stage_e.valid && stage_e.op == OP_READ && (random_mode || stage_e.tag != TAG_FILL)) begin
        queue_core.push_back(stage_e.core);
        queue_kind.push_back(RSP_DATA);
        queue_tag.push_back(stage_e.tag);
        queue_rdata.push_back({31'b0, stage_e.line, stage_e.word, 3'b000});
      end

      if (stage_m.valid && random_mode && stage_m.op != OP_ACQUIRE && stage_m.op != OP_READ) begin
        queue_core.push_back(stage_m.core);
        queue_kind.push_back(RSP_ACK);
        queue_tag.push_back(stage_m.tag);
        queue_rdata.push_back(64'hdead_beef_dead_beef);
      end else if (stage_m.valid && !random_mode && stage_m.op == OP_READ && stage_m.tag == TAG_FILL) begin
        link_out_valid <= 1'b1;
        link_out_cmd <= LINK_FILL;
        link_out_line <= stage_m.line;
        link_out_buf <= 1'b1;
        link_out_data <= '0;
        link_out_last <= 1'b1;
        fill_core <= stage_m.core;
        fill_tag <= stage_m.tag;
        fill_pending <= 1'b1;
        fill_beats <= 0;
      end else if (stage_m.valid && stage_m.op == OP_RELEASE && stage_m.tag == TAG_MARKED_RELEASE) begin
        // not a bank behaviour: lets the test see when the release was accepted
        queue_core.push_back(stage_m.core);
        queue_kind.push_back(RSP_ACK);
        queue_tag.push_back(stage_m.tag);
        queue_rdata.push_back(64'h0);
      end else if (stage_m.valid && stage_m.op == OP_WRITE) begin
        // a write with the fill tag starts a run of evictions
        if (stage_m.tag == TAG_FILL) begin
          flood_left <= 24;
        end
        queue_core.push_back(stage_m.core);
        queue_kind.push_back(RSP_ACK);
        queue_tag.push_back(stage_m.tag);
        queue_rdata.push_back(64'hdead_beef_dead_beef);
      end

      if (link_out_valid && link_out_ready && flood_left > 0) begin
        if (link_out_last) begin
          flood_left <= flood_left - 1;
          link_out_valid <= (flood_left > 1);
          flood_beat <= 0;
          link_out_data <= '0;
          link_out_line <= link_out_line + 27'd1;
        end else begin
          flood_beat <= flood_beat + 1;
          link_out_data <= LINK_BITS'(flood_beat + 1);
        end
        link_out_last <= (flood_beat == 2) && !link_out_last;
      end else if (link_out_valid && link_out_ready) begin
        link_out_valid <= 1'b0;
      end else if (!link_out_valid && flood_left > 0) begin
        link_out_valid <= 1'b1;
        link_out_cmd <= LINK_EVICT;
        link_out_line <= 27'h100;
        link_out_buf <= 1'b0;
        link_out_data <= '0;
        link_out_last <= 1'b0;
        flood_beat <= 0;
      end

      // fill beats come back through the top
      if (link_in_valid && link_in_ready && fill_pending) begin
        if (fill_beats == 0) begin
          fill_word <= link_in_data[63:0];
        end
        fill_beats <= fill_beats + 1;
        if (link_in_last) begin
          fill_pending <= 1'b0;
          queue_core.push_back(fill_core);
          queue_kind.push_back(RSP_DATA);
          queue_tag.push_back(fill_tag);
          queue_rdata.push_back((fill_beats == 0) ? link_in_data[63:0] : fill_word);
        end
      end

      // output register
      if (rsp_valid && rsp_ready) begin
        void'(queue_core.pop_front());
        void'(queue_kind.pop_front());
        void'(queue_tag.pop_front());
        void'(queue_rdata.pop_front());
      end
    end
  end

  always_comb begin
    gnt_valid = (grant_core.size() > 0);
    gnt_core = gnt_valid ? grant_core[0] : '0;
    gnt_tag = gnt_valid ? grant_tag[0] : '0;
    rsp_valid = (queue_core.size() > 0);
    rsp_core = rsp_valid ? queue_core[0] : '0;
    rsp_kind = rsp_valid ? queue_kind[0] : '0;
    rsp_tag = rsp_valid ? queue_tag[0] : '0;
    rsp_rdata = rsp_valid ? queue_rdata[0] : '0;
  end

endmodule
