// =============================================================================
// flat_top.v  Top with two partition copies, its own registers and an
//             input that drives nothing
// =============================================================================
module flat_top (clk, in_data, spare_in, out_left, out_right);
  input  clk;
  input  in_data;
  input  spare_in;
  output out_left;
  output out_right;
  wire   to_partitions;
  wire   from_left;
  wire   from_right;

  DFFHQNx1_ASAP7_75t_R top_launch        (.CLK(clk), .D(in_data), .QN(to_partitions));
  flat_part            u_left            (.clk(clk), .in_data(to_partitions), .out_data(from_left));
  flat_part            u_right           (.clk(clk), .in_data(to_partitions), .out_data(from_right));
  DFFHQNx1_ASAP7_75t_R top_capture_left  (.CLK(clk), .D(from_left), .QN(out_left));
  DFFHQNx1_ASAP7_75t_R top_capture_right (.CLK(clk), .D(from_right), .QN(out_right));
endmodule
