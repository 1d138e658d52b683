// =============================================================================
// flat_part.v  Partition with a port register on each side
// =============================================================================
module flat_part (clk, in_data, out_data);
  input  clk;
  input  in_data;
  output out_data;
  wire   capture_qn;
  wire   loop;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(in_data), .QN(capture_qn));
  INVx1_ASAP7_75t_R    turn    (.A(capture_qn), .Y(loop));
  DFFHQNx1_ASAP7_75t_R launch  (.CLK(clk), .D(loop), .QN(out_data));
endmodule
