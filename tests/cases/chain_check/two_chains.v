module two_chains (clk, scan_in, scan_out);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, q3;

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_L out0 (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L out1 (.A(q3), .Y(scan_out[1]));
endmodule
