// =============================================================================
// fourstate_tb.sv  Four-state reset check of the kalisz top
// =============================================================================
`timescale 1ns/1ps

module fourstate_tb;
  import kalisz_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  localparam real CLK_HALF_NS   = 0.625;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_START_NS = 5.3;
  localparam real RESET_AT_NS   = 2.0;
  localparam real RESET_NS      = 30.0;
  localparam real LIMIT_NS      = 3000.0;
  localparam int  OPEN_CYCLES   = 80;
  localparam int  RUN_CYCLES    = 400;
  localparam int  WAIT_CYCLES   = 200;
  localparam int  APB_CYCLES    = 20;
  localparam int  FILL_DELAY    = 6;
  localparam int  REPORT_LIMIT  = 10;
  localparam int  PAYLOAD_W     = 2048;

  string  start_mode = "x";
  integer start_seed = 1;
  integer seed;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                   clk          = 1'b0;
  logic                   pclk         = 1'b0;
  logic                   rst_n;
  logic                   presetn;

  logic                   disp_valid [QUADS];
  logic [LWARP_W-1:0]     disp_warp  [QUADS];
  logic [OP_W-1:0]        disp_op    [QUADS];
  logic [WARPS-1:0]       disp_ready [QUADS];

  logic                   ret_valid;
  logic [WARP_W-1:0]      ret_warp;
  logic [REG_W-1:0]       ret_reg;
  logic [LINE_BITS-1:0]   ret_data;

  logic                   l2req_valid;
  logic                   l2req_ready;
  logic                   l2req_kind;
  logic [L2ID_W-1:0]      l2req_id;
  logic [LINE_W-1:0]      l2req_line;

  logic                   l2fill_valid;
  logic                   l2fill_ready;
  logic [L2ID_W-1:0]      l2fill_id;
  logic [FILL_W-1:0]      l2fill_data;

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  kalisz dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .disp0_valid  (disp_valid[0]),
    .disp0_warp   (disp_warp[0]),
    .disp0_op     (disp_op[0]),
    .disp0_ready  (disp_ready[0]),
    .disp1_valid  (disp_valid[1]),
    .disp1_warp   (disp_warp[1]),
    .disp1_op     (disp_op[1]),
    .disp1_ready  (disp_ready[1]),
    .disp2_valid  (disp_valid[2]),
    .disp2_warp   (disp_warp[2]),
    .disp2_op     (disp_op[2]),
    .disp2_ready  (disp_ready[2]),
    .disp3_valid  (disp_valid[3]),
    .disp3_warp   (disp_warp[3]),
    .disp3_op     (disp_op[3]),
    .disp3_ready  (disp_ready[3]),
    .ret_valid    (ret_valid),
    .ret_warp     (ret_warp),
    .ret_reg      (ret_reg),
    .ret_data     (ret_data),
    .l2req_valid  (l2req_valid),
    .l2req_ready  (l2req_ready),
    .l2req_kind   (l2req_kind),
    .l2req_id     (l2req_id),
    .l2req_line   (l2req_line),
    .l2fill_valid (l2fill_valid),
    .l2fill_ready (l2fill_ready),
    .l2fill_id    (l2fill_id),
    .l2fill_data  (l2fill_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  always #(CLK_HALF_NS) clk = ~clk;

  // pclk starts off the clk grid, so that no pclk edge meets a clk edge
  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // ===========================================================================
  // Inputs
  // ===========================================================================
  logic in_reset    = 1'b1;
  logic check_reset = 1'b0;
  logic check_run   = 1'b0;
  logic apb_cleared = 1'b0;

  function automatic logic [FILL_W-1:0] random_bits();
    for (int word = 0; word < FILL_W / 32; word++)
      random_bits[32*word +: 32] = $random(seed);
  endfunction

  task automatic unknown_inputs();
    for (int quad = 0; quad < QUADS; quad++) begin
      disp_valid[quad] = 1'bx;
      disp_warp[quad]  = 'x;
      disp_op[quad]    = 'x;
    end
    l2req_ready  = 1'bx;
    l2fill_valid = 1'bx;
    l2fill_id    = 'x;
    l2fill_data  = 'x;
    apb_psel     = 1'bx;
    apb_penable  = 1'bx;
    apb_pwrite   = 1'bx;
    apb_paddr    = 'x;
    apb_pwdata   = 'x;
    scan_in      = 'x;
  endtask

  task automatic random_inputs();
    logic [FILL_W-1:0] bits;
    for (int quad = 0; quad < QUADS; quad++) begin
      bits             = random_bits();
      disp_valid[quad] <= bits[0];
      disp_warp[quad]  <= bits[4:1];
      disp_op[quad]    <= bits[8 +: OP_W];
    end
    bits         = random_bits();
    l2req_ready  <= bits[0];
    l2fill_valid <= bits[1];
    l2fill_id    <= bits[2 +: L2ID_W];
    apb_psel     <= bits[14];
    apb_penable  <= bits[15];
    apb_pwrite   <= bits[16];
    apb_paddr    <= bits[17 +: 12];
    apb_pwdata   <= bits[32 +: 32];
    scan_in      <= bits[64 +: SCAN_CHAINS];
    l2fill_data  <= random_bits();
  endtask

  // Valid and select inputs low, the rest at any defined value
  task automatic idle_inputs();
    for (int quad = 0; quad < QUADS; quad++) begin
      disp_valid[quad] = 1'b0;
      disp_warp[quad]  = LWARP_W'($random(seed));
      disp_op[quad]    = OP_W'(random_bits());
    end
    l2req_ready  = 1'b1;
    l2fill_valid = 1'b0;
    l2fill_id    = L2ID_W'($random(seed));
    l2fill_data  = random_bits();
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 12'($random(seed));
    apb_pwdata   = $random(seed);
    scan_in      = SCAN_CHAINS'($random(seed));
  endtask

  always @(posedge clk) begin
    if (in_reset && start_mode == "random")
      random_inputs();
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  int   check_count      = 0;
  int   cycle_count      = 0;
  int   open_cycle       = 0;
  int   miss_count       = 0;
  int   early_count      = 0;
  int   reset_fail_count = 0;
  int   run_fail_count   = 0;
  logic early            = 1'b0;

  function automatic void report(input string name, input string problem);
    if (early) begin
      early_count++;
    end else if (check_run) begin
      run_fail_count++;
      if (run_fail_count <= REPORT_LIMIT)
        $display("FOURSTATE X  %10.3f ns  after reset  %s %s", $realtime, name, problem);
    end else begin
      reset_fail_count++;
      if (reset_fail_count <= REPORT_LIMIT)
        $display("FOURSTATE X  %10.3f ns  in reset     %s %s", $realtime, name, problem);
    end
  endfunction

  function automatic void expect_known(input string name, input logic [PAYLOAD_W-1:0] value);
    check_count++;
    if ((^value) === 1'bx)
      report(name, "is unknown");
  endfunction

  function automatic void expect_low(input string name, input logic [WARPS-1:0] value);
    check_count++;
    if (value !== '0)
      report(name, "is not low during reset");
  endfunction

  // A payload is judged only in a cycle in which its valid is high
  function automatic void expect_transfer(input string name, input logic valid,
                                          input logic [PAYLOAD_W-1:0] payload);
    expect_known(name, valid);
    if (valid === 1'b1)
      expect_known({"payload of ", name}, payload);
  endfunction

  function automatic void incomplete(input string problem);
    miss_count++;
    $display("FOURSTATE MISS  %10.3f ns  %s", $realtime, problem);
  endfunction

  // Top ports
  task automatic check_top();
    expect_known("disp0_ready", disp_ready[0]);
    expect_known("disp1_ready", disp_ready[1]);
    expect_known("disp2_ready", disp_ready[2]);
    expect_known("disp3_ready", disp_ready[3]);
    expect_transfer("ret_valid", ret_valid, {ret_warp, ret_reg, ret_data});
    expect_transfer("l2req_valid", l2req_valid, {l2req_kind, l2req_id, l2req_line});
    expect_known("l2fill_ready", l2fill_ready);
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_pwrite === 1'b0)
      expect_known("apb_prdata", apb_prdata);
  endtask

  // Quadrant ports, its own outputs and the top's drive alike
  task automatic check_quadrant(
    input string                 name,
    input logic                  rst_n,
    input logic [WARPS-1:0]      disp_ready,
    input logic [1:0]            iss_want,
    input logic                  iss_grant,
    input logic                  iss_valid,
    input logic [PAYLOAD_W-1:0]  iss_payload,
    input logic                  cpl_load_valid,
    input logic [PAYLOAD_W-1:0]  cpl_load_payload,
    input logic                  cpl_store_valid,
    input logic [PAYLOAD_W-1:0]  cpl_store_payload,
    input logic                  vta_probe_valid,
    input logic [PAYLOAD_W-1:0]  vta_probe_payload,
    input logic                  vta_ins_valid,
    input logic [PAYLOAD_W-1:0]  vta_ins_payload,
    input logic                  score_hit_valid,
    input logic [PAYLOAD_W-1:0]  score_hit_payload,
    input logic                  score_decay_valid,
    input logic [PAYLOAD_W-1:0]  score_decay_payload,
    input logic                  decay_tick,
    input logic [BUCKET_W-1:0]   cutoff,
    input logic                  cfg_valid,
    input logic [PAYLOAD_W-1:0]  cfg_payload,
    input logic                  cfg_rvalid,
    input logic [CFG_DATA_W-1:0] cfg_rdata,
    input logic                  cfg_ready
  );
    expect_known({name, ".rst_n"}, rst_n);
    expect_known({name, ".disp_ready"}, disp_ready);
    expect_known({name, ".iss_want"}, iss_want);
    expect_known({name, ".iss_grant"}, iss_grant);
    expect_transfer({name, ".iss_valid"}, iss_valid, iss_payload);
    expect_transfer({name, ".cpl_load_valid"}, cpl_load_valid, cpl_load_payload);
    expect_transfer({name, ".cpl_store_valid"}, cpl_store_valid, cpl_store_payload);
    expect_transfer({name, ".vta_probe_valid"}, vta_probe_valid, vta_probe_payload);
    expect_transfer({name, ".vta_ins_valid"}, vta_ins_valid, vta_ins_payload);
    expect_transfer({name, ".score_hit_valid"}, score_hit_valid, score_hit_payload);
    expect_transfer({name, ".score_decay_valid"}, score_decay_valid, score_decay_payload);
    expect_known({name, ".decay_tick"}, decay_tick);
    expect_known({name, ".cutoff"}, cutoff);
    expect_transfer({name, ".cfg_valid"}, cfg_valid, cfg_payload);
    expect_transfer({name, ".cfg_rvalid"}, cfg_rvalid, cfg_rdata);
    expect_known({name, ".cfg_ready"}, cfg_ready);
  endtask

  // L1 partition ports
  task automatic check_l1(
    input string                 name,
    input logic                  rst_n,
    input logic                  req_valid,
    input logic [PAYLOAD_W-1:0]  req_payload,
    input logic                  req_credit,
    input logic                  ret_valid,
    input logic [PAYLOAD_W-1:0]  ret_payload,
    input logic                  cpl_load_valid,
    input logic [PAYLOAD_W-1:0]  cpl_load_payload,
    input logic                  cpl_store_valid,
    input logic [PAYLOAD_W-1:0]  cpl_store_payload,
    input logic                  vta_probe_valid,
    input logic [PAYLOAD_W-1:0]  vta_probe_payload,
    input logic                  vta_ins_valid,
    input logic [PAYLOAD_W-1:0]  vta_ins_payload,
    input logic                  l2req_valid,
    input logic [PAYLOAD_W-1:0]  l2req_payload,
    input logic                  l2fill_ready,
    input logic                  cfg_valid,
    input logic [PAYLOAD_W-1:0]  cfg_payload,
    input logic                  cfg_rvalid,
    input logic [CFG_DATA_W-1:0] cfg_rdata,
    input logic                  cfg_ready
  );
    expect_known({name, ".rst_n"}, rst_n);
    expect_transfer({name, ".req_valid"}, req_valid, req_payload);
    expect_known({name, ".req_credit"}, req_credit);
    expect_transfer({name, ".ret_valid"}, ret_valid, ret_payload);
    expect_transfer({name, ".cpl_load_valid"}, cpl_load_valid, cpl_load_payload);
    expect_transfer({name, ".cpl_store_valid"}, cpl_store_valid, cpl_store_payload);
    expect_transfer({name, ".vta_probe_valid"}, vta_probe_valid, vta_probe_payload);
    expect_transfer({name, ".vta_ins_valid"}, vta_ins_valid, vta_ins_payload);
    expect_transfer({name, ".l2req_valid"}, l2req_valid, l2req_payload);
    expect_known({name, ".l2fill_ready"}, l2fill_ready);
    expect_transfer({name, ".cfg_valid"}, cfg_valid, cfg_payload);
    expect_transfer({name, ".cfg_rvalid"}, cfg_rvalid, cfg_rdata);
    expect_known({name, ".cfg_ready"}, cfg_ready);
  endtask

  task automatic check_partitions();
    check_quadrant("u_quad0", dut.u_quad0.rst_n, dut.u_quad0.disp_ready,
      dut.u_quad0.iss_want, dut.u_quad0.iss_grant, dut.u_quad0.iss_valid,
      {dut.u_quad0.iss_store, dut.u_quad0.iss_warp, dut.u_quad0.iss_reg, dut.u_quad0.iss_line},
      dut.u_quad0.cpl_load_valid, {dut.u_quad0.cpl_load_warp, dut.u_quad0.cpl_load_reg},
      dut.u_quad0.cpl_store_valid, {dut.u_quad0.cpl_store_warp, dut.u_quad0.cpl_store_reg},
      dut.u_quad0.vta_probe_valid, {dut.u_quad0.vta_probe_warp, dut.u_quad0.vta_probe_line},
      dut.u_quad0.vta_ins_valid, {dut.u_quad0.vta_ins_warp, dut.u_quad0.vta_ins_line},
      dut.u_quad0.score_hit_valid, {dut.u_quad0.score_hit_warp, dut.u_quad0.score_hit_value},
      dut.u_quad0.score_decay_valid, {dut.u_quad0.score_decay_warp, dut.u_quad0.score_decay_value},
      dut.u_quad0.decay_tick, dut.u_quad0.cutoff,
      dut.u_quad0.cfg_valid, {dut.u_quad0.cfg_write, dut.u_quad0.cfg_addr},
      dut.u_quad0.cfg_rvalid, dut.u_quad0.cfg_rdata, dut.u_quad0.cfg_ready);

    check_quadrant("u_quad1", dut.u_quad1.rst_n, dut.u_quad1.disp_ready,
      dut.u_quad1.iss_want, dut.u_quad1.iss_grant, dut.u_quad1.iss_valid,
      {dut.u_quad1.iss_store, dut.u_quad1.iss_warp, dut.u_quad1.iss_reg, dut.u_quad1.iss_line},
      dut.u_quad1.cpl_load_valid, {dut.u_quad1.cpl_load_warp, dut.u_quad1.cpl_load_reg},
      dut.u_quad1.cpl_store_valid, {dut.u_quad1.cpl_store_warp, dut.u_quad1.cpl_store_reg},
      dut.u_quad1.vta_probe_valid, {dut.u_quad1.vta_probe_warp, dut.u_quad1.vta_probe_line},
      dut.u_quad1.vta_ins_valid, {dut.u_quad1.vta_ins_warp, dut.u_quad1.vta_ins_line},
      dut.u_quad1.score_hit_valid, {dut.u_quad1.score_hit_warp, dut.u_quad1.score_hit_value},
      dut.u_quad1.score_decay_valid, {dut.u_quad1.score_decay_warp, dut.u_quad1.score_decay_value},
      dut.u_quad1.decay_tick, dut.u_quad1.cutoff,
      dut.u_quad1.cfg_valid, {dut.u_quad1.cfg_write, dut.u_quad1.cfg_addr},
      dut.u_quad1.cfg_rvalid, dut.u_quad1.cfg_rdata, dut.u_quad1.cfg_ready);

    check_quadrant("u_quad2", dut.u_quad2.rst_n, dut.u_quad2.disp_ready,
      dut.u_quad2.iss_want, dut.u_quad2.iss_grant, dut.u_quad2.iss_valid,
      {dut.u_quad2.iss_store, dut.u_quad2.iss_warp, dut.u_quad2.iss_reg, dut.u_quad2.iss_line},
      dut.u_quad2.cpl_load_valid, {dut.u_quad2.cpl_load_warp, dut.u_quad2.cpl_load_reg},
      dut.u_quad2.cpl_store_valid, {dut.u_quad2.cpl_store_warp, dut.u_quad2.cpl_store_reg},
      dut.u_quad2.vta_probe_valid, {dut.u_quad2.vta_probe_warp, dut.u_quad2.vta_probe_line},
      dut.u_quad2.vta_ins_valid, {dut.u_quad2.vta_ins_warp, dut.u_quad2.vta_ins_line},
      dut.u_quad2.score_hit_valid, {dut.u_quad2.score_hit_warp, dut.u_quad2.score_hit_value},
      dut.u_quad2.score_decay_valid, {dut.u_quad2.score_decay_warp, dut.u_quad2.score_decay_value},
      dut.u_quad2.decay_tick, dut.u_quad2.cutoff,
      dut.u_quad2.cfg_valid, {dut.u_quad2.cfg_write, dut.u_quad2.cfg_addr},
      dut.u_quad2.cfg_rvalid, dut.u_quad2.cfg_rdata, dut.u_quad2.cfg_ready);

    check_quadrant("u_quad3", dut.u_quad3.rst_n, dut.u_quad3.disp_ready,
      dut.u_quad3.iss_want, dut.u_quad3.iss_grant, dut.u_quad3.iss_valid,
      {dut.u_quad3.iss_store, dut.u_quad3.iss_warp, dut.u_quad3.iss_reg, dut.u_quad3.iss_line},
      dut.u_quad3.cpl_load_valid, {dut.u_quad3.cpl_load_warp, dut.u_quad3.cpl_load_reg},
      dut.u_quad3.cpl_store_valid, {dut.u_quad3.cpl_store_warp, dut.u_quad3.cpl_store_reg},
      dut.u_quad3.vta_probe_valid, {dut.u_quad3.vta_probe_warp, dut.u_quad3.vta_probe_line},
      dut.u_quad3.vta_ins_valid, {dut.u_quad3.vta_ins_warp, dut.u_quad3.vta_ins_line},
      dut.u_quad3.score_hit_valid, {dut.u_quad3.score_hit_warp, dut.u_quad3.score_hit_value},
      dut.u_quad3.score_decay_valid, {dut.u_quad3.score_decay_warp, dut.u_quad3.score_decay_value},
      dut.u_quad3.decay_tick, dut.u_quad3.cutoff,
      dut.u_quad3.cfg_valid, {dut.u_quad3.cfg_write, dut.u_quad3.cfg_addr},
      dut.u_quad3.cfg_rvalid, dut.u_quad3.cfg_rdata, dut.u_quad3.cfg_ready);

    check_l1("u_l1", dut.u_l1.rst_n,
      dut.u_l1.req_valid,
      {dut.u_l1.req_store, dut.u_l1.req_warp, dut.u_l1.req_reg, dut.u_l1.req_line},
      dut.u_l1.req_credit,
      dut.u_l1.ret_valid, {dut.u_l1.ret_warp, dut.u_l1.ret_reg, dut.u_l1.ret_data},
      dut.u_l1.cpl_load_valid, {dut.u_l1.cpl_load_warp, dut.u_l1.cpl_load_reg},
      dut.u_l1.cpl_store_valid, {dut.u_l1.cpl_store_warp, dut.u_l1.cpl_store_reg},
      dut.u_l1.vta_probe_valid, {dut.u_l1.vta_probe_warp, dut.u_l1.vta_probe_line},
      dut.u_l1.vta_ins_valid, {dut.u_l1.vta_ins_warp, dut.u_l1.vta_ins_line},
      dut.u_l1.l2req_valid, {dut.u_l1.l2req_kind, dut.u_l1.l2req_id, dut.u_l1.l2req_line},
      dut.u_l1.l2fill_ready,
      dut.u_l1.cfg_valid, {dut.u_l1.cfg_write, dut.u_l1.cfg_addr},
      dut.u_l1.cfg_rvalid, dut.u_l1.cfg_rdata, dut.u_l1.cfg_ready);
  endtask

  // Sampled at the falling edge, which every design and bench change of the
  // rising edge has reached, so the value seen is the one the next rising edge
  // captures.
  always @(negedge clk) begin
    if (check_reset) begin
      expect_low("disp0_ready", disp_ready[0]);
      expect_low("disp1_ready", disp_ready[1]);
      expect_low("disp2_ready", disp_ready[2]);
      expect_low("disp3_ready", disp_ready[3]);
      expect_low("ret_valid", ret_valid);
      expect_low("l2req_valid", l2req_valid);
      expect_low("l2fill_ready", l2fill_ready);
      if (apb_cleared) begin
        expect_known("apb_pready", apb_pready);
        expect_known("apb_pslverr", apb_pslverr);
      end
    end
    if (check_run) begin
      cycle_count++;
      check_top();
      check_partitions();
    end
  end

  always @(posedge pclk) begin
    if (check_reset)
      apb_cleared <= 1'b1;
  end

  // The same checks just before reset only count, to show that the start is
  // unknown and that the checks see it.
  initial begin : before_reset
    int checks;
    #(RESET_AT_NS - 0.25);
    checks = check_count;
    early  = 1'b1;
    check_top();
    check_partitions();
    early       = 1'b0;
    checks      = check_count - checks;
    check_count = check_count - checks;
    $display("before reset  %0d of %0d checked values unknown", early_count, checks);
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================
  int read_count   = 0;
  int store_count  = 0;
  int return_count = 0;
  int apb_count    = 0;

  logic [L2ID_W-1:0] read_ids [$];

  // Requests are counted in the cycle before the edge that takes them
  always @(negedge clk) begin
    if (check_run && l2req_valid === 1'b1 && l2req_ready === 1'b1) begin
      if (l2req_kind === 1'b0) begin
        read_ids.push_back(l2req_id);
        read_count++;
      end else begin
        store_count++;
      end
    end
    if (check_run && ret_valid === 1'b1) begin
      return_count++;
      $display("return     %10.3f ns  warp %0d reg %0d", $realtime, ret_warp, ret_reg);
    end
  end

  // L2 answers every read with four beats after a short wait
  initial begin : l2_fill
    logic [L2ID_W-1:0] id;
    wait (check_run);
    forever begin
      @(posedge clk);
      if (read_ids.size() != 0) begin
        id = read_ids.pop_front();
        repeat (FILL_DELAY) @(posedge clk);
        for (int beat = 0; beat < 4; beat++) begin
          l2fill_valid <= 1'b1;
          l2fill_id    <= id;
          l2fill_data  <= random_bits();
          do @(negedge clk); while (l2fill_ready !== 1'b1);
          @(posedge clk);
        end
        l2fill_valid <= 1'b0;
      end
    end
  end

  task automatic dispatch(input int quad, input int warp, input logic store,
                          input int register, input logic [LINE_W-1:0] line);
    int cycles;
    @(posedge clk);
    disp_valid[quad] <= 1'b1;
    disp_warp[quad]  <= LWARP_W'(warp);
    disp_op[quad]    <= {5'b0, store, REG_W'(register), line, 7'b0};
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (disp_ready[quad][warp] !== 1'b1 && cycles < WAIT_CYCLES);
    @(posedge clk);
    disp_valid[quad] <= 1'b0;
    if (cycles >= WAIT_CYCLES)
      incomplete($sformatf("dispatch to quadrant %0d warp %0d was not taken", quad, warp));
  endtask

  task automatic apb_read(input logic [11:0] address);
    int cycles;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_CYCLES);
    if (apb_pready === 1'b1) begin
      apb_count++;
      $display("apb read   %10.3f ns  0x%03h = 0x%08h pslverr %b", $realtime, address,
               apb_prdata, apb_pslverr);
    end else begin
      incomplete($sformatf("APB read of 0x%03h did not end", address));
    end
    @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wait_returns(input int count);
    int cycles;
    cycles = 0;
    while (return_count < count && cycles < WAIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (return_count < count)
      incomplete($sformatf("%0d of %0d line returns seen", return_count, count));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  localparam logic [LINE_W-1:0] LINE_A = 37'h00_1234_5605;
  localparam logic [LINE_W-1:0] LINE_B = 37'h00_0abc_de11;
  localparam logic [LINE_W-1:0] LINE_C = 37'h01_5555_0a3e;

  initial begin : watchdog
    #(LIMIT_NS);
    $display("FOURSTATE ERROR  watchdog at %0.1f ns, the sequence did not end", LIMIT_NS);
    $fatal(1, "four-state check did not finish");
  end

  initial begin : main
    int cycles;

    void'($value$plusargs("seed=%d", start_seed));
    void'($value$plusargs("start=%s", start_mode));
    seed = start_seed;
    if (start_mode != "x" && start_mode != "random")
      $fatal(1, "unknown start mode %s", start_mode);
    $display("fourstate  start=%s seed=%0d", start_mode, start_seed);

    // Inputs before and during reset
    rst_n   = 1'bx;
    presetn = 1'bx;
    if (start_mode == "x")
      unknown_inputs();
    else
      random_inputs();

    // Both resets at their minimum length
    #(RESET_AT_NS);
    rst_n       = 1'b0;
    presetn     = 1'b0;
    check_reset = 1'b1;
    #(RESET_NS);
    in_reset = 1'b0;
    idle_inputs();
    rst_n       = 1'b1;
    presetn     = 1'b1;
    check_reset = 1'b0;
    @(posedge clk);
    check_run = 1'b1;

    // Ports open
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(&{disp_ready[0], disp_ready[1], disp_ready[2], disp_ready[3]} === 1'b1)
               && cycles <= OPEN_CYCLES);
    open_cycle = cycles;
    if (cycles > OPEN_CYCLES)
      incomplete($sformatf("ports not open %0d clk cycles after release", OPEN_CYCLES));
    else
      $display("ports open %10.3f ns  %0d clk cycles after release", $realtime, cycles);

    // Misses, a merge and a store, with register reads alongside
    fork
      begin
        dispatch(0, 0, 1'b0, 1, LINE_A);
        dispatch(1, 3, 1'b1, 2, LINE_B);
        dispatch(2, 5, 1'b0, 3, LINE_A);
        dispatch(3, 15, 1'b0, 4, LINE_C);
        wait_returns(3);
        dispatch(0, 1, 1'b0, 5, LINE_A);
        wait_returns(4);
      end
      begin
        apb_read(12'h000);
        apb_read(12'h100);
      end
    join
    apb_read(12'h504);
    apb_read(12'h600);

    // Idle tail
    while (cycle_count < open_cycle + RUN_CYCLES)
      @(negedge clk);

    if (read_count == 0 || store_count == 0)
      incomplete($sformatf("L2 saw %0d reads and %0d stores", read_count, store_count));

    $display("fourstate  cycles %0d  checks %0d  reads %0d  stores %0d  returns %0d  apb %0d",
             cycle_count, check_count, read_count, store_count, return_count, apb_count);
    if (reset_fail_count == 0 && run_fail_count == 0 && miss_count == 0) begin
      $display("FOURSTATE PASS  start=%s seed=%0d  %0d checks over %0d clk cycles",
               start_mode, start_seed, check_count, cycle_count);
      $finish;
    end else begin
      $display("FOURSTATE FAIL  start=%s seed=%0d  %0d failed in reset, %0d after, %0d steps incomplete",
               start_mode, start_seed, reset_fail_count, run_fail_count, miss_count);
      $fatal(1, "four-state check failed");
    end
  end

endmodule
