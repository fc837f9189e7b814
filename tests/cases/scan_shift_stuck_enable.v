// Scan shift case: the second flop of chain 5 has its scan enable tied low

module transport_switch (core_clk, mgmt_clk, core_rst_n, mgmt_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input mgmt_clk;
  input core_rst_n;
  input mgmt_rst_n;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire low;
  wire gated_clk;
  wire head_q0;
  wire head_q1;
  wire lockup_q;
  wire chain1_q0;
  wire chain5_q0;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  ICGx2_ASAP7_75t_L gate (.ENA(low), .SE(scan_en), .CLK(core_clk), .GCLK(gated_clk));

  // Chain 0: two management flops, the lockup latch, one core flop
  SDFHx1_ASAP7_75t_L head_0 (.CLK(mgmt_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(head_q0));
  SDFHx1_ASAP7_75t_L head_1 (.CLK(mgmt_clk), .D(low), .SE(scan_en), .SI(head_q0), .QN(head_q1));
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(mgmt_clk), .D(head_q1), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L body_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(lockup_q), .QN(scan_out[0]));

  // Chain 1: two flops behind the clock gate
  SDFHx1_ASAP7_75t_L chain1_0 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx2_ASAP7_75t_SL chain1_1 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain1_q0), .QN(scan_out[1]));

  // Chain 5: the defect
  SDFHx1_ASAP7_75t_L chain5_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_1 (.CLK(core_clk), .D(low), .SE(low), .SI(chain5_q0), .QN(scan_out[5]));

  // One flop on each other chain
  SDFHx1_ASAP7_75t_R chain2 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain6 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain12 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain13 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain14 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R chain15 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
