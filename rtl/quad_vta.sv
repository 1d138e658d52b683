// =============================================================================
// quad_vta.sv  Victim tag array with insert queue and sweep
// =============================================================================
module quad_vta
  import kalisz_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Probes and inserts
  input  logic                        vta_probe_valid,
  input  logic [LWARP_W-1:0]          vta_probe_warp,
  input  logic [VTAG_LINE_W-1:0]      vta_probe_line,
  input  logic                        vta_ins_valid,
  input  logic [LWARP_W-1:0]          vta_ins_warp,
  input  logic [VTAG_LINE_W-1:0]      vta_ins_line,

  // Probe in the read stage, and its result in the cycle after
  output logic [LWARP_W-1:0]          lookup_warp,
  output logic                        hit,
  output logic [LWARP_W-1:0]          hit_warp,

  // Insert dropped on a full queue
  output logic                        drop,

  // Post-reset sweep finished
  output logic                        swept
);

  localparam int INDEX_W = LWARP_W + 2;
  localparam int TAG_W   = VTAG_LINE_W - 2;
  localparam int WORD_W  = TAG_W + 1;
  localparam int WORDS   = 1 << INDEX_W;

  // Probe pipeline
  logic                        probe_valid;
  logic [LWARP_W-1:0]          probe_warp;
  logic [VTAG_LINE_W-1:0]      probe_line;
  logic [INDEX_W-1:0]          probe_index;
  logic                        read_valid;
  logic [TAG_W-1:0]            read_tag;

  // Insert input register and queue
  logic                        ins_valid;
  logic [INDEX_W-1:0]          ins_index;
  logic [TAG_W-1:0]            ins_tag;
  logic [1:0]                  queue_valid;
  logic [1:0][INDEX_W-1:0]     queue_index;
  logic [1:0][TAG_W-1:0]       queue_tag;
  logic                        dequeue;
  logic [INDEX_W-1:0]          insert_index;
  logic [WORD_W-1:0]           insert_word;

  // Replacement and sweep
  logic [WORDS-1:0]            victim_way;
  logic                        write_way;
  logic [INDEX_W-1:0]          sweep_index;

  // Macro ports
  logic [1:0]                  ram_enable;
  logic                        ram_write;
  logic [INDEX_W-1:0]          ram_addr;
  logic [WORD_W-1:0]           ram_wdata;
  logic [1:0]                  way_hit;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_warp  <= '0;
      probe_line  <= '0;
      ins_valid   <= 1'b0;
      ins_index   <= '0;
      ins_tag     <= '0;
    end else begin
      probe_valid <= vta_probe_valid;
      probe_warp  <= vta_probe_warp;
      probe_line  <= vta_probe_line;
      ins_valid   <= vta_ins_valid;
      ins_index   <= {vta_ins_warp, vta_ins_line[1:0]};
      ins_tag     <= vta_ins_line[VTAG_LINE_W-1:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Post-reset sweep
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      swept       <= 1'b0;
    end else if (!swept) begin
      sweep_index <= sweep_index + 1'b1;
      swept       <= (sweep_index == INDEX_W'(WORDS - 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  // The sweep writes both ways at once, and keeps writing word 0 while reset
  // is held. A probe reads both ways and wins over a waiting insert, which
  // writes one way.
  assign probe_index  = {probe_warp, probe_line[1:0]};
  assign insert_index = queue_index[0];
  assign insert_word  = {1'b1, queue_tag[0]};
  assign write_way    = victim_way[insert_index];
  assign dequeue      = swept && !probe_valid && queue_valid[0];

  always_comb begin
    if (!swept) begin
      ram_enable = 2'b11;
      ram_write  = 1'b1;
      ram_addr   = sweep_index;
      ram_wdata  = '0;
    end else if (probe_valid) begin
      ram_enable = 2'b11;
      ram_write  = 1'b0;
      ram_addr   = probe_index;
      ram_wdata  = '0;
    end else begin
      ram_enable = dequeue ? (write_way ? 2'b10 : 2'b01) : 2'b00;
      ram_write  = 1'b1;
      ram_addr   = insert_index;
      ram_wdata  = insert_word;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_way

    logic [WORD_W-1:0] rdata;

    sram_64x28 u_ram (
      .clk    (clk),
      .enable (ram_enable[way]),
      .write  (ram_write),
      .addr   (ram_addr),
      .wdata  (ram_wdata),
      .rdata  (rdata)
    );

    // Probe compare
    assign way_hit[way] = rdata[TAG_W] && (rdata[TAG_W-1:0] == read_tag);

  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      hit_warp   <= '0;
      read_tag   <= '0;
    end else begin
      read_valid <= probe_valid;
      hit_warp   <= probe_warp;
      read_tag   <= probe_line[VTAG_LINE_W-1:2];
    end
  end

  assign hit         = read_valid && (way_hit != 2'b00);
  assign lookup_warp = probe_warp;

  // ---------------------------------------------------------------------------
  // Insert queue
  // ---------------------------------------------------------------------------
  // An insert arriving at a full queue is dropped unless an entry leaves at
  // the same edge.
  assign drop = ins_valid && (queue_valid == 2'b11) && !dequeue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_index <= '0;
      queue_tag   <= '0;
    end else begin
      if (dequeue) begin
        queue_valid[0] <= queue_valid[1] || ins_valid;
        queue_valid[1] <= queue_valid[1] && ins_valid;
        queue_index[0] <= queue_valid[1] ? queue_index[1] : ins_index;
        queue_tag[0]   <= queue_valid[1] ? queue_tag[1]   : ins_tag;
        queue_index[1] <= ins_index;
        queue_tag[1]   <= ins_tag;
      end else if (ins_valid && !queue_valid[1]) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
        if (queue_valid[0]) begin
          queue_index[1] <= ins_index;
          queue_tag[1]   <= ins_tag;
        end else begin
          queue_index[0] <= ins_index;
          queue_tag[0]   <= ins_tag;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replacement bits
  // ---------------------------------------------------------------------------
  // Each index fills its two ways in turn.
  always_ff @(posedge clk) begin
    if (!rst_n)
      victim_way <= '0;
    else if (dequeue)
      victim_way[insert_index] <= !write_way;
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

  a_probe_after_sweep: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !probe_valid || swept);

  a_insert_after_sweep: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !ins_valid || swept);

  a_queue_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_valid != 2'b10);

endmodule
