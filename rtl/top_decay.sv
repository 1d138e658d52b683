// =============================================================================
// top_decay.sv  Decay tick, one quadrant in turn
// =============================================================================
module top_decay
  import kalisz_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        period,
  output logic [QUADS-1:0]   decay_tick
);

  localparam int QUAD_W = $clog2(QUADS);

  logic [15:0]       count;
  logic [QUAD_W-1:0] turn;
  logic              due;

  // A period lowered below the running count ticks at once
  assign due = (period != '0) && (count >= period - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      turn       <= '0;
      decay_tick <= '0;
    end else begin
      decay_tick <= '0;
      if (due) begin
        count            <= '0;
        turn             <= turn + 1'b1;
        decay_tick[turn] <= 1'b1;
      end else if (period != '0) begin
        count <= count + 1'b1;
      end else begin
        count <= '0;
      end
    end
  end

endmodule
