{
  "top": "kalisz",
  "files": ["build/final/src/rtl/kalisz_pkg.sv", "build/final/src/rtl/sram_*.sv",
            "build/final/src/rtl/regfile_64x64.sv", "build/final/src/rtl/sync_*.sv",
            "build/final/src/rtl/quad_*.sv", "build/final/src/rtl/quadrant.sv",
            "build/final/src/rtl/l1_*.sv",
            "build/final/src/rtl/top_*.sv", "build/final/src/rtl/kalisz.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "kalisz_tb",
            "files": ["build/final/src/tb/kalisz_model.sv", "build/final/src/tb/kalisz_tb.sv"],
            "inc": [], "data": [],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload",
                         "+test=loads +seed=1 +graded=entries",
                         "+test=l1_hazards +graded=saturation",
                         "+test=l2_backpressure +graded=changes",
                         "+test=throttle +graded=lone",
                         "+test=vta_storm +graded=scoreboard",
                         "+test=scoreboard",
                         "+test=core_reset +graded=resets",
                         "+test=apb_reset +graded=inflight",
                         "+test=both_resets +graded=sustained",
                         "+test=registers +graded=registers",
                         "+test=random +seed=2 +graded=random"],
            "defines": ["KALISZ_FINAL"]},
  "spec": "doc/interface.rst",
  "model": "build/final/src/tb/kalisz_model.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x128", "fakeregfile_64x64", "quadrant", "l1_cache"],
  "platform": "asap7",
  "flow": {"config": "flow/kalisz/config.mk", "sdc": ["constraints/kalisz_func.sdc"]},
  "goal": {"figure": "bench_return_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
