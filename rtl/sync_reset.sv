// =============================================================================
// sync_reset.sv  Reset synchronizer with scan bypass
// =============================================================================
module sync_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The tester drives the reset pin directly in scan mode
  assign sync_rst_n = scan_mode ? async_rst_n : stage[1];

endmodule
