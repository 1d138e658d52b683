// =============================================================================
// sync_bit.sv  Two-flop synchronizer for one level signal
// =============================================================================
module sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first;

  // The stages have no reset, so the output is always a real sample. Both
  // clocks run through every reset, which fills the stages before it ends.
  always_ff @(posedge clk) begin
    first    <= async_in;
    sync_out <= first;
  end

endmodule
