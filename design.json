{
  "top": "bonito_bpu",
  "files": [
    "rtl/bpu_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_ram.sv",
    "rtl/bpu_reg_port.sv",
    "rtl/bpu_registers.sv",
    "rtl/bpu_clear.sv",
    "rtl/bpu_loop_counters.sv",
    "rtl/bpu_queue.sv",
    "rtl/bpu_lookup.sv",
    "rtl/bpu_training.sv",
    "rtl/bonito_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "bonito_bpu_tb",
    "files": ["tb/bonito_bpu_program.sv", "tb/bonito_bpu_model.sv", "tb/bonito_bpu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flush_phases",
      "+test=loop_learn",
      "+test=one_block_loop",
      "+test=loop_replace",
      "+test=retire_flush",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bonito_bpu_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/floorplan.tcl", "sdc": ["constraints/bonito_bpu.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
