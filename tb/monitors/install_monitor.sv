// =============================================================================
// install_monitor.sv  Install read and write pairing in the L1 tag stage
// =============================================================================
module install_monitor (
  input logic clk,
  input logic rst_n,
  input logic install_read,
  input logic install_write
);
  longint writes   = 0;
  longint unpaired = 0;
  logic   read_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && install_write) begin
      writes++;
      if (!read_before)
        unpaired++;
    end
    read_before <= rst_n && install_read;
  end

  final $display("MONITOR install writes %0d, without the install read at the edge before %0d",
                 writes, unpaired);
endmodule

bind l1_pipeline install_monitor u_install_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .install_read  (is_install_read),
  .install_write (is_install_write)
);
