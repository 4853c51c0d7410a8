{
  "top": "malambo_tile",
  "files": ["rtl/common/clock_gate.v", "rtl/common/sram_context.v", "rtl/common/sram_frame_bank.v", "rtl/tile/*.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.8417, "target_ns": 0.8417}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "malambo_tb",
    "files": ["rtl/common/sram_reference.v", "rtl/common/sync_2ff.v", "rtl/top/*.v", "tb/malambo_model.sv", "tb/malambo_programs.sv", "tb/malambo_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.tile_0",
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_fab", "+test=reset_axil", "+test=backpressure",
                 "+test=config", "+test=pingpong", "+test=kernels", "+test=fab_stop", "+test=alu",
                 "+test=loader"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/malambo_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/malambo_tile/config.mk", "sdc": ["constraints/malambo_tile.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_candidate", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of a Coarse-grain Reconfigurable Cell for Video Processing",
                                           "Design of Reconfigurable Processor Memory System for Video Codec"]}
}
