// =============================================================================
// bridge.sv  Small bridge whose APB reset clears at once
// =============================================================================
module bridge (
  input  logic       clk,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_mode,
  input  logic       psel,
  input  logic [7:0] pwdata,
  output logic [7:0] data,
  output logic [3:0] count
);

  logic [1:0] stage;
  logic       apb_rst_n;
  logic [1:0] sampled;
  logic       sampled_rst_n;
  logic       busy;
  logic       req;
  logic [7:0] held;
  logic [3:0] tag;
  logic       req_first;
  logic       req_sync;

  // Reset synchronizer with an asynchronous clear
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  assign apb_rst_n = scan_mode ? presetn : stage[1];

  // Reset synchronizer that samples presetn
  always_ff @(posedge pclk) begin
    sampled <= {sampled[0], presetn};
  end

  assign sampled_rst_n = scan_mode ? presetn : sampled[1];

  // Request, reset through the clearing synchronizer
  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      req <= 1'b0;
    else if (psel && !req)
      req <= 1'b1;
    else if (req_sync)
      req <= 1'b0;
  end

  // Held data has no reset, but its load waits on a flag that presetn clears
  // at once
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      busy <= 1'b0;
    else
      busy <= req;
  end

  always_ff @(posedge pclk) begin
    if (psel && !busy)
      held <= pwdata;
  end

  // Tag, reset through the sampled synchronizer
  always_ff @(posedge pclk) begin
    if (!sampled_rst_n)
      tag <= '0;
    else if (psel && !req)
      tag <= tag + 4'd1;
  end

  // Core side
  always_ff @(posedge clk) begin
    req_first <= req;
    req_sync  <= req_first;
    if (req_sync) begin
      data  <= held;
      count <= tag;
    end
  end

endmodule
