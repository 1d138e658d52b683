// =============================================================================
// l1_fill_buffer.sv  Fill input register and bank staging registers
// =============================================================================
module l1_fill_buffer
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // L2 fill port
  input  logic                    l2fill_valid,
  output logic                    l2fill_ready,
  input  logic [L2ID_W-1:0]       l2fill_id,
  input  logic [FILL_W-1:0]       l2fill_data,

  // Miss entries whose read was accepted and whose fill is due
  input  logic [MSHRS-1:0]        fill_due,

  // Staged line, held until released
  output logic                    line_ready,
  output logic [MSHR_W-1:0]       line_id,
  output logic [LINE_BITS-1:0]    line_data,
  input  logic                    line_release,

  output logic                    beat_dropped
);

  localparam int BEATS = LINE_BITS / FILL_W;

  logic                   beat_valid;
  logic [L2ID_W-1:0]      beat_id;
  logic [FILL_W-1:0]      beat_data;
  logic                   beat_live;
  logic                   beat_move;
  logic                   beat_last;
  logic [1:0]             beat_count;
  logic                   line_ready_next;
  logic [FILL_W-1:0]      staging [BEATS];

  // ---------------------------------------------------------------------------
  // Fill input register
  // ---------------------------------------------------------------------------
  // The beat lands here first to keep the port path short. It also serves as
  // a skid register, because l2fill_ready falls one edge after the last beat
  // of a line.
  assign beat_live = fill_due[beat_id[MSHR_W-1:0]] && beat_id[L2ID_W-1:MSHR_W] == '0;
  assign beat_move = beat_valid && (!beat_live || !line_ready);
  assign beat_last = beat_move && beat_live && beat_count == 2'(BEATS-1);

  // While l2fill_ready is high the register is empty or moving on, so the
  // beat is captured on the ready register alone and l2fill_valid reaches
  // only the valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_id    <= '0;
      beat_data  <= '0;
    end else begin
      beat_valid <= (l2fill_valid && l2fill_ready) || (beat_valid && !beat_move);
      if (l2fill_ready) begin
        beat_id   <= l2fill_id;
        beat_data <= l2fill_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------
  // Beat b of a live fill is held in bank b's staging register.
  for (genvar b = 0; b < BEATS; b++) begin : g_staging
    always_ff @(posedge clk) begin
      if (!rst_n)
        staging[b] <= '0;
      else if (beat_move && beat_live && beat_count == 2'(b))
        staging[b] <= beat_data;
    end

    assign line_data[FILL_W*b +: FILL_W] = staging[b];
  end

  // ---------------------------------------------------------------------------
  // Beat count and line state
  // ---------------------------------------------------------------------------
  // Dropped beats do not advance the count, so a stray beat cannot shift the
  // next fill across the banks. After line_release the staging registers hold
  // for one more edge, and the next beat can overwrite them at the second.
  assign line_ready_next = beat_last || (line_ready && !line_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count   <= '0;
      line_ready   <= 1'b0;
      line_id      <= '0;
      l2fill_ready <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      if (beat_move && beat_live)
        beat_count <= beat_count + 1'b1;
      if (beat_move && beat_live)
        line_id <= beat_id[MSHR_W-1:0];
      line_ready   <= line_ready_next;
      l2fill_ready <= !line_ready_next;
      beat_dropped <= beat_move && !beat_live;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The initializers keep the checks off from a random start until rst_n has
  // been low at two edges in a row, since the registered reset copy can show
  // one random low edge before the reset itself. Only assertions read these
  // flags, so synthesis drops them.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low)
      reset_seen <= 1'b1;
  end

  no_beat_lost:     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(l2fill_ready && beat_valid && !beat_move));
  no_interleave:    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(beat_move && beat_live && beat_count != '0 && beat_id[MSHR_W-1:0] != line_id));
  release_of_line:  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(line_release && !line_ready));

endmodule
