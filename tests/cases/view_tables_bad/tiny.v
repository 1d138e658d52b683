// =============================================================================
// tiny.v  One input register and one output register behind a clock buffer,
//         for the view tables' bad cases
// =============================================================================
module tiny (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   clk_leaf;
  wire   captured;
  wire   launched;

  BUFx4_ASAP7_75t_R    clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R capture      (.CLK(clk_leaf), .D(d), .QN(captured));
  DFFHQNx1_ASAP7_75t_R launch       (.CLK(clk_leaf), .D(captured), .QN(launched));
  BUFx2_ASAP7_75t_R    output_buffer (.A(launched), .Y(q));
endmodule
