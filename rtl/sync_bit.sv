// =============================================================================
// sync_bit.sv  Two-flop synchronizer for one level signal
// =============================================================================
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first    <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      first    <= async_in;
      sync_out <= first;
    end
  end

endmodule
