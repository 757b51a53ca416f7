package ahb_master_pkg;

  import tb_pkg::*;
  import tb_env_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  class ahb_master_model;

    localparam int WAIT_LIMIT = 400;

    int count = 0;
    logic [11:0] item_addr[64];
    bit item_write[64];
    logic [2:0] item_size[64];
    logic [31:0] item_wdata[64];
    logic [1:0] item_trans[64];
    bit item_select[64];
    logic [31:0] item_rdata[64];
    bit item_resp[64];
    bit item_done[64];
    longint item_edge[64];
    int busy_before[64];
    bit aborted = 1'b0;

    function void clear();
      count = 0;
    endfunction

    function int add(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2,
                     logic [1:0] trans = NONSEQ, bit select = 1'b1, int busy = 0);
      item_addr[count] = addr;
      item_write[count] = write;
      item_size[count] = size;
      item_wdata[count] = wdata;
      item_trans[count] = trans;
      item_select[count] = select;
      item_done[count] = 1'b0;
      item_rdata[count] = '0;
      item_resp[count] = 1'b0;
      busy_before[count] = busy;
      count++;
      return count - 1;
    endfunction

    function bit taken_kind(int i);
      return item_select[i] && item_trans[i][1];
    endfunction

    function void drive_idle();
      ahb_sel = 1'b0;
      ahb_trans = IDLE;
      ahb_addr = '0;
      ahb_write = 1'b0;
      ahb_size = 3'd2;
      -> ahb_changed;
    endfunction

    function void drive_item(int i, int busy_left);
      if (busy_left > 0) begin
        ahb_sel = 1'b1;
        ahb_trans = BUSY;
        ahb_addr = item_addr[i];
      end else begin
        ahb_sel = item_select[i];
        ahb_addr = item_addr[i];
        ahb_trans = item_trans[i];
        ahb_write = item_write[i];
        ahb_size = item_size[i];
      end
      -> ahb_changed;
    endfunction

    // transfers run pipelined, each address phase over the previous data phase; with start_now set
    // the first address phase is driven at once, for a test that places it on an exact edge
    task automatic run(input bit start_now = 1'b0);
      int next;
      int data_item;
      int busy_left;
      int waits;
      next = 0;
      data_item = -1;
      aborted = 1'b0;
      busy_left = (count > 0) ? busy_before[0] : 0;
      if (!start_now) begin
        @(negedge hclk_view);
      end
      if (count > 0) begin
        drive_item(0, busy_left);
      end
      waits = 0;
      forever begin
        @(posedge hclk_view);
        if (verbose > 1) begin
          $display("%t master: readyout %b resp %b rdata %h data item %0d next %0d", $realtime, ahb_readyout_seen, ahb_resp_seen, ahb_rdata_seen, data_item, next);
        end
        if (!hresetn_drive) begin
          aborted = 1'b1;
          @(negedge hclk_view);
          drive_idle();
          break;
        end
        if (ahb_readyout_seen) begin
          waits = 0;
          if (data_item >= 0) begin
            item_rdata[data_item] = ahb_rdata_seen;
            item_resp[data_item] = ahb_resp_seen;
            item_done[data_item] = 1'b1;
            item_edge[data_item] = hclk_edges;
          end
          data_item = -1;
          if (next < count) begin
            if (busy_left > 0) begin
              busy_left--;
            end else begin
              if (taken_kind(next)) begin
                data_item = next;
              end else begin
                item_done[next] = 1'b1;
              end
              next++;
              if (next < count) begin
                busy_left = busy_before[next];
              end
            end
          end
          if (data_item < 0 && next >= count) begin
            @(negedge hclk_view);
            drive_idle();
            break;
          end
        end else begin
          waits++;
          if (waits > WAIT_LIMIT) begin
            fail($sformatf("ahb: transfer at %h held in wait states for %0d cycles", item_addr[data_item >= 0 ? data_item : 0], waits));
            aborted = 1'b1;
            @(negedge hclk_view);
            drive_idle();
            break;
          end
        end
        @(negedge hclk_view);
        if (data_item >= 0) begin
          ahb_wdata = item_wdata[data_item];
          -> ahb_changed;
        end
        if (next < count) begin
          drive_item(next, busy_left);
        end else begin
          drive_idle();
        end
      end
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit resp);
      clear();
      void'(add(addr, 1'b0, '0));
      run();
      data = item_rdata[0];
      resp = item_resp[0];
      if (!item_done[0] && !aborted) begin
        fail($sformatf("ahb: read of %h did not complete", addr));
      end
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit resp);
      clear();
      void'(add(addr, 1'b1, data));
      run();
      resp = item_resp[0];
      if (!item_done[0] && !aborted) begin
        fail($sformatf("ahb: write of %h did not complete", addr));
      end
    endtask

  endclass

endpackage
