{
  "top": "mro_part",
  "files": [
    "rtl/common/mro_pkg.sv",
    "rtl/common/mro_clock_gate.sv",
    "rtl/common/mro_sram_128x64.sv",
    "rtl/part/mro_part_arbiter.sv",
    "rtl/part/mro_part_head.sv",
    "rtl/part/mro_part_refill.sv",
    "rtl/part/mro_part_scoreboard.sv",
    "rtl/part/mro_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mro_part/config.mk", "sdc": ["constraints/mro_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
