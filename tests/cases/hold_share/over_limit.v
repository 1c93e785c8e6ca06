// two register-to-register paths, each with a hold buffer, in a block so small that the
// buffers take over 8% of its standard-cell area; the tap and the filler are not counted
module over_limit (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire qa, qb, da, db, ha, hb, na, nb;

  DFFHQNx1_ASAP7_75t_L first_a (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L first_b (.CLK(clk), .D(b), .QN(qb));
  NAND2xp5_ASAP7_75t_L join_a (.A(qa), .B(qb), .Y(na));
  NAND2xp5_ASAP7_75t_L join_b (.A(qb), .B(qa), .Y(nb));
  BUFx2_ASAP7_75t_R hold1 (.A(na), .Y(ha));
  HB1xp67_ASAP7_75t_L hold2 (.A(nb), .Y(hb));
  DFFHQNx1_ASAP7_75t_L last_a (.CLK(clk), .D(ha), .QN(y));
  DFFHQNx1_ASAP7_75t_L last_b (.CLK(clk), .D(hb), .QN(z));
  TAPCELL_ASAP7_75t_L tap_0 ();
  FILLER_ASAP7_75t_L fill_0 ();
endmodule
