// Partition with too many SLVT cells for the VT mix check
// Four of the seven counted cells are SLVT (57%). The tap, the decap and the
// SRAM must be left out of the count.

module run_reader (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6;

  INVx1_ASAP7_75t_SL u_slvt_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_slvt_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_slvt_2 (.A(n2), .Y(n3));
  NAND2xp5_ASAP7_75t_SL u_slvt_3 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_lvt_0 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L u_lvt_1 (.CLK(core_clk), .D(n5), .QN(n6));
  INVx1_ASAP7_75t_R u_rvt_0 (.A(n6), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  DECAPx10_ASAP7_75t_L u_decap ();
  fakeram7_64x256 u_sram (.clk(core_clk));
endmodule
