{
  "top": "quadrant",
  "files": ["build/final/src/rtl/kalisz_pkg.sv", "build/final/src/rtl/sram_64x28.sv",
            "build/final/src/rtl/quad_*.sv", "build/final/src/rtl/quadrant.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "kalisz_tb", "instance": "dut.u_quad0",
            "files": ["build/final/src/rtl/sram_256x128.sv", "build/final/src/rtl/regfile_64x64.sv",
                      "build/final/src/rtl/sync_*.sv", "build/final/src/rtl/l1_*.sv",
                      "build/final/src/rtl/top_*.sv", "build/final/src/rtl/kalisz.sv",
                      "build/final/src/tb/kalisz_model.sv", "build/final/src/tb/kalisz_tb.sv"],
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
  "model": "build/final/src/tb/kalisz_model.sv",
  "macros": ["fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/quadrant/config.mk", "sdc": ["constraints/quadrant_func.sdc"]},
  "goal": {"figure": "bench_return_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
