// chain 1 takes its second flop's scan input from the first flop's D pin, not from its QN
module tywyn_bank (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire chain0_1;
  wire chain0_2;
  wire chain1_1;
  wire data;

  INVx1_ASAP7_75t_L data_inv (.A(rst_n), .Y(data));
  SDFHx1_ASAP7_75t_L chain0_0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
  SDFHx1_ASAP7_75t_SL chain0_1_reg (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
  SDFHx2_ASAP7_75t_L chain0_2_reg (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0_2), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
  SDFHx1_ASAP7_75t_L chain1_1_reg (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(scan_out[1]));
endmodule
