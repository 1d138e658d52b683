{
  "top": "l1_cache",
  "files": ["rtl/kalisz_pkg.sv", "rtl/sram_64x28.sv", "rtl/sram_256x128.sv", "rtl/regfile_64x64.sv",
            "rtl/l1_*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "kalisz_tb", "instance": "dut.u_l1",
            "files": ["rtl/sync_*.sv", "rtl/quad_*.sv", "rtl/quadrant.sv", "rtl/top_*.sv", "rtl/kalisz.sv",
                      "tb/kalisz_model.sv", "tb/kalisz_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload",
                         "+test=loads +seed=1",
                         "+test=l1_hazards",
                         "+test=l2_backpressure",
                         "+test=throttle",
                         "+test=vta_storm",
                         "+test=scoreboard",
                         "+test=core_reset",
                         "+test=apb_reset",
                         "+test=both_resets",
                         "+test=registers",
                         "+test=random +seed=2"]},
  "spec": "doc/interface.rst",
  "model": "tb/kalisz_model.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/l1_cache/config.mk", "sdc": ["constraints/l1_cache_func.sdc"]},
  "goal": {"figure": "bench_return_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
