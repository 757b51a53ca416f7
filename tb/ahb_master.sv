module ahb_master
  import tb_pkg::*;
  import tb_env_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(ahb_changed) begin
    hsel = ahb_sel;
    haddr = ahb_addr;
    htrans = ahb_trans;
    hwrite = ahb_write;
    hsize = ahb_size;
    hwdata = ahb_wdata;
  end

  assign hburst = 3'd0;
  assign hprot = 4'd3;
  assign hmastlock = 1'b0;

  // the only slave on this bus
  assign hready = hreadyout;

  always @(posedge hclk) begin
    hclk_edges = hclk_edges + 1;
    ahb_readyout_seen = (hreadyout === 1'b1);
    ahb_resp_seen = (hresp === 1'b1);
    ahb_rdata_seen = hrdata;
    hclk_view = 1'b1;
  end

  always @(negedge hclk) begin
    hclk_view = 1'b0;
  end

  // protocol monitor
  bit data_phase = 1'b0;
  bit data_read = 1'b0;
  bit error_first = 1'b0;
  int reset_edges = 0;
  int complaints = 0;

  // one broken rule repeats on every transfer, so each monitor reports a few times and counts the rest
  function automatic void protocol_fail(string text);
    complaints++;
    if (complaints <= 8) begin
      fail(text);
    end else begin
      errors++;
    end
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && ahb_armed && hreadyout !== 1'b1) begin
        protocol_fail("ahb: ahb_hreadyout low while hresetn is low");
      end
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      reset_edges <= 0;
      if (verbose > 1) begin
        $display("%t hclk: sel %b addr %h trans %0d write %b size %0d wdata %h | readyout %b resp %b rdata %h | dphase %b",
                 $realtime, hsel, haddr, htrans, hwrite, hsize, hwdata, hreadyout, hresp, hrdata, data_phase);
      end
      if (ahb_armed) begin
        if (hrdata !== '0 && !(data_phase && data_read && hreadyout && !hresp)) begin
          protocol_fail($sformatf("ahb: ahb_hrdata %h in a cycle that completes no read with OKAY", hrdata));
        end
        if (error_first && !(hresp && hreadyout)) begin
          protocol_fail("ahb: ERROR response without its second cycle");
        end
        if (hresp && hreadyout && !error_first) begin
          protocol_fail("ahb: ERROR response without its first cycle");
        end
        if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          protocol_fail($sformatf("ahb: no transfer in its data phase, yet hreadyout %b hresp %b", hreadyout, hresp));
        end
      end
      error_first <= hresp && !hreadyout && data_phase;
      if (hreadyout) begin
        data_phase <= hsel && htrans[1];
        data_read <= !hwrite;
      end
    end
  end

endmodule
