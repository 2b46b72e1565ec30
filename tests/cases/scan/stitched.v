// =============================================================================
// stitched.v
// Small stitched netlist with two scan chains
// =============================================================================

module scan_example (clk, reg_clk, rst_n, scan_en, scan_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input reg_clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire n_si0;
  wire n_r0;
  wire n_r1;
  wire n_lock;
  wire n_c0;
  wire n_c0_inv;
  wire n_c1;
  wire n_d0;
  wire n_d0_func;
  wire n_d0_hold;
  wire n_d1;
  wire n_d2;
  wire n_gclk;
  wire n_and;
  wire n_sync;
  wire \n_out[1] ;

  // Chain 0: lockup latch between the domains, inverter, gated clock
  BUFx2_ASAP7_75t_R b0 (.A(scan_in[0]), .Y(n_si0));
  SDFHx1_ASAP7_75t_R \u_regs.r0$_DFF_P_  (.CLK(reg_clk), .D(data_in), .SE(scan_en), .SI(n_si0), .QN(n_r0));
  SDFHx1_ASAP7_75t_L \u_regs.r1$_DFF_P_  (.CLK(reg_clk), .D(n_r0), .SE(scan_en), .SI(n_r0), .QN(n_r1));
  DLLx1_ASAP7_75t_R lockup0 (.CLK(reg_clk), .D(n_r1), .Q(n_lock));
  AND2x2_ASAP7_75t_R g_and (.A(n_r1), .B(rst_n), .Y(n_and));
  SDFHx1_ASAP7_75t_SL c0 (.CLK(clk), .D(n_and), .SE(scan_en), .SI(n_lock), .QN(n_c0));
  INVx1_ASAP7_75t_R i0 (.A(n_c0), .Y(n_c0_inv));
  ICGx2_ASAP7_75t_L gate0 (.CLK(clk), .ENA(n_d2), .SE(scan_en), .GCLK(n_gclk));
  SDFHx2_ASAP7_75t_R c1 (.CLK(n_gclk), .D(n_c0_inv), .SE(scan_en), .SI(n_c0_inv), .QN(n_c1));
  INVx1_ASAP7_75t_R i_out (.A(n_c1), .Y(data_out));
  assign scan_out[0] = n_c1;

  // Chain 1: hold buffer, functional inverter beside it, buffer at the end
  SDFHx1_ASAP7_75t_R d0 (.CLK(clk), .D(n_sync), .SE(scan_en), .SI(scan_in[1]), .QN(n_d0));
  INVx1_ASAP7_75t_R i_func (.A(n_d0), .Y(n_d0_func));
  HB1xp67_ASAP7_75t_R h0 (.A(n_d0), .Y(n_d0_hold));
  SDFHx1_ASAP7_75t_R d1 (.CLK(clk), .D(n_d0_func), .SE(scan_en), .SI(n_d0_hold), .QN(n_d1));
  SDFHx1_ASAP7_75t_R d2 (.CLK(clk), .D(n_d1), .SE(scan_en), .SI(n_d1), .QN(n_d2));
  BUFx2_ASAP7_75t_R b_out (.A(n_d2), .Y(\n_out[1] ));
  assign scan_out[1] = \n_out[1] ;

  // Synchronizer stage, off the chains
  DFFHQNx1_ASAP7_75t_R sync0 (.CLK(clk), .D(rst_n), .QN(n_sync));
endmodule
