// =============================================================================
// l1_tag_array.sv  Tag register files, owner SRAM and reset sweep
// =============================================================================
module l1_tag_array
  import kalisz_pkg::*;
#(
  localparam int SET_W   = 6,
  localparam int TAG_W   = LINE_W - SET_W,
  localparam int WAYS    = 4,
  localparam int OWNER_W = 28
)
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Tag read, captured at the tag stage edge
  input  logic                        tag_read,
  input  logic [SET_W-1:0]            tag_read_set,
  output logic [WAYS-1:0]             tag_read_valid,
  output logic [WAYS-1:0][TAG_W-1:0]  tag_read_tag,

  // Tag write of one or more ways
  input  logic                        tag_write,
  input  logic [SET_W-1:0]            tag_write_set,
  input  logic [WAYS-1:0]             tag_write_ways,
  input  logic                        tag_write_valid,
  input  logic [TAG_W-1:0]            tag_write_tag,

  // Owner word, single port
  input  logic                        owner_enable,
  input  logic                        owner_write,
  input  logic [SET_W-1:0]            owner_set,
  input  logic [OWNER_W-1:0]          owner_wdata,
  output logic [OWNER_W-1:0]          owner_rdata,

  output logic                        sweep_done
);

  localparam int WAY_BITS = 32;

  logic [SET_W-1:0]         sweep_set;
  logic                     sweeping;

  logic                     rf_write;
  logic [SET_W-1:0]         rf_write_set;
  logic [2*WAY_BITS-1:0]    rf_wdata;
  logic [2*WAY_BITS-1:0]    rf_mask [2];
  logic [2*WAY_BITS-1:0]    rf_rdata [2];

  // ---------------------------------------------------------------------------
  // Post-reset sweep
  // ---------------------------------------------------------------------------
  // Every tag and owner word is written zero after reset, because the valid
  // bits live in macros that the reset cannot clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set  <= '0;
      sweeping   <= 1'b1;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_set  <= sweep_set + 1'b1;
      sweeping   <= sweep_set != '1;
      sweep_done <= sweep_set == '1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag register files
  // ---------------------------------------------------------------------------
  // Ways 0 and 1 are in the first file and ways 2 and 3 in the second. Each
  // way takes 32 bits: the valid bit on top of the 31-bit tag.
  assign rf_write     = sweeping || tag_write;
  assign rf_write_set = sweeping ? sweep_set : tag_write_set;
  assign rf_wdata     = sweeping ? '0 : {2{tag_write_valid, tag_write_tag}};

  for (genvar f = 0; f < 2; f++) begin : g_tag_file
    assign rf_mask[f] = sweeping ? '1 : {{WAY_BITS{tag_write_ways[2*f+1]}}, {WAY_BITS{tag_write_ways[2*f]}}};

    regfile_64x64 u_tag (
      .clk   (clk),
      .read  (tag_read),
      .raddr (tag_read_set),
      .rdata (rf_rdata[f]),
      .write (rf_write),
      .waddr (rf_write_set),
      .wmask (rf_mask[f]),
      .wdata (rf_wdata)
    );

    for (genvar h = 0; h < 2; h++) begin : g_way
      assign tag_read_valid[2*f+h] = rf_rdata[f][WAY_BITS*h+WAY_BITS-1];
      assign tag_read_tag[2*f+h]   = rf_rdata[f][WAY_BITS*h+TAG_W-1:WAY_BITS*h];
    end
  end

  // ---------------------------------------------------------------------------
  // Owner SRAM
  // ---------------------------------------------------------------------------
  sram_64x28 u_owner (
    .clk    (clk),
    .enable (sweeping || owner_enable),
    .write  (sweeping || owner_write),
    .addr   (sweeping ? sweep_set : owner_set),
    .wdata  (sweeping ? '0 : owner_wdata),
    .rdata  (owner_rdata)
  );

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

  no_access_in_sweep: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(sweeping && (tag_write || owner_enable)));

endmodule
