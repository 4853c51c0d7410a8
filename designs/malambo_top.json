{
  "top": "malambo_top",
  "files": ["rtl/common/*.v", "rtl/tile/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.8417, "target_ns": 0.8417},
             {"port": "fab_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true},
                  {"port": "fab_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "malambo_tb",
    "files": ["tb/malambo_model.sv", "tb/malambo_programs.sv", "tb/malambo_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_fab", "+test=reset_axil", "+test=backpressure",
                 "+test=config", "+test=pingpong", "+test=kernels", "+test=fab_stop", "+test=alu",
                 "+test=loader"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/malambo_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_128x64", "fakeram_256x64", "malambo_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/malambo_top/config.mk", "sdc": ["constraints/malambo_top.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_candidate", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of a Coarse-grain Reconfigurable Cell for Video Processing",
                                           "Design of Reconfigurable Processor Memory System for Video Codec"]}
}
