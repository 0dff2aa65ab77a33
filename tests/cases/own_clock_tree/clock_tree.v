// ------------------------------------------------------------------------------
// clock_tree.v    Small clock tree with a delayed leaf and weak root
// ------------------------------------------------------------------------------

module clock_tree (clk_adp, pclk, scan_clk, scan_mode, scan_en, scan_in, scan_out, din, dout);
  input clk_adp, pclk, scan_clk, scan_mode, scan_en, din;
  input [3:0] scan_in;
  output [3:0] scan_out;
  output dout;
  wire scan_mode_n, clk_root, pclk_root, clk_h_root, clk_q_root;
  wire ph0_n, ph1_n, ph1_d, en_h, en_q;
  wire a0_n, a1_n, a2_n, h0_n, h1_n, q0_n, p0_n, p1_n, p2_n, p3_n;
  wire pclk_root_n;
  wire h1_clk_1, h1_clk_2, h1_clk_3, h1_clk_4, h1_clk, pclk_weak;

  INVx1_ASAP7_75t_R u_smn (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R u_clk_mux (.A1(clk_adp), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(clk_root));
  AO22x1_ASAP7_75t_R u_pclk_mux (.A1(pclk), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(pclk_weak));
  INVxp33_ASAP7_75t_R u_pclk_weak_1 (.A(pclk_weak), .Y(pclk_root_n));
  INVxp33_ASAP7_75t_R u_pclk_weak_2 (.A(pclk_root_n), .Y(pclk_root));

  SDFHx1_ASAP7_75t_R ph0 (.CLK(clk_root), .D(ph0_n), .SE(scan_en), .SI(scan_in[0]), .QN(ph0_n));
  XNOR2xp5_ASAP7_75t_R u_ph1_d (.A(ph0_n), .B(ph1_n), .Y(ph1_d));
  SDFHx1_ASAP7_75t_R ph1 (.CLK(clk_root), .D(ph1_d), .SE(scan_en), .SI(ph0_n), .QN(ph1_n));
  BUFx2_ASAP7_75t_SL u_en_h (.A(ph0_n), .Y(en_h));
  AND2x2_ASAP7_75t_SL u_en_q (.A(ph0_n), .B(ph1_n), .Y(en_q));
  ICGx1_ASAP7_75t_R u_gate_h (.CLK(clk_root), .ENA(en_h), .SE(scan_mode), .GCLK(clk_h_root));
  ICGx1_ASAP7_75t_R u_gate_q (.CLK(clk_root), .ENA(en_q), .SE(scan_mode), .GCLK(clk_q_root));

  SDFHx1_ASAP7_75t_R a0 (.CLK(clk_root), .D(din),  .SE(scan_en), .SI(ph1_n), .QN(a0_n));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk_root), .D(a0_n), .SE(scan_en), .SI(a0_n),  .QN(a1_n));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk_root), .D(a1_n), .SE(scan_en), .SI(a1_n),  .QN(a2_n));
  SDFHx1_ASAP7_75t_R h0 (.CLK(clk_h_root), .D(a2_n), .SE(scan_en), .SI(scan_in[1]), .QN(h0_n));
  HB4xp67_ASAP7_75t_R u_delay_1 (.A(clk_h_root), .Y(h1_clk_1));
  HB4xp67_ASAP7_75t_R u_delay_2 (.A(h1_clk_1), .Y(h1_clk_2));
  HB4xp67_ASAP7_75t_R u_delay_3 (.A(h1_clk_2), .Y(h1_clk_3));
  HB4xp67_ASAP7_75t_R u_delay_4 (.A(h1_clk_3), .Y(h1_clk_4));
  HB4xp67_ASAP7_75t_R u_delay_5 (.A(h1_clk_4), .Y(h1_clk));
  SDFHx1_ASAP7_75t_L h1 (.CLK(h1_clk), .D(h0_n), .SE(scan_en), .SI(h0_n), .QN(h1_n));
  SDFHx1_ASAP7_75t_R q0 (.CLK(clk_q_root), .D(h1_n), .SE(scan_en), .SI(scan_in[2]), .QN(q0_n));
  SDFHx1_ASAP7_75t_R p0 (.CLK(pclk_root), .D(q0_n), .SE(scan_en), .SI(scan_in[3]), .QN(p0_n));
  SDFHx1_ASAP7_75t_R p1 (.CLK(pclk_root), .D(p0_n), .SE(scan_en), .SI(p0_n), .QN(p1_n));
  SDFHx1_ASAP7_75t_R p2 (.CLK(pclk_root), .D(p1_n), .SE(scan_en), .SI(p1_n), .QN(p2_n));
  SDFHx1_ASAP7_75t_R p3 (.CLK(pclk_root), .D(p2_n), .SE(scan_en), .SI(p2_n), .QN(p3_n));

  BUFx2_ASAP7_75t_R u_so0 (.A(a2_n), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_so1 (.A(h1_n), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_so2 (.A(q0_n), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R u_so3 (.A(p3_n), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R u_dout (.A(p3_n), .Y(dout));
endmodule
