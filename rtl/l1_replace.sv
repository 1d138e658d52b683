// =============================================================================
// l1_replace.sv  Round-robin replacement pointers, one per set
// =============================================================================
module l1_replace
#(
  localparam int SETS  = 64,
  localparam int SET_W = 6,
  localparam int WAY_W = 2
)
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SET_W-1:0]    lookup_set,
  output logic [WAY_W-1:0]    lookup_way,

  input  logic                install,
  input  logic [SET_W-1:0]    install_set,
  input  logic [WAY_W-1:0]    install_way
);

  logic [WAY_W-1:0] pointer [SETS];

  // The pointer moves past the way just filled.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n)
        pointer[s] <= '0;
      else if (install && install_set == SET_W'(s))
        pointer[s] <= install_way + 1'b1;
    end
  end

  assign lookup_way = pointer[lookup_set];

endmodule
