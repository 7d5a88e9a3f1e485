{
  "top": "dcm",
  "files": [
    "rtl/dcm_sync.sv",
    "rtl/dcm_reset_sync.sv",
    "rtl/dcm_clock_gate.sv",
    "rtl/dcm_sram_256x128.sv",
    "rtl/dcm_sram_256x34.sv",
    "rtl/dcm_sram_256x32.sv",
    "rtl/dcm_sram_64x256.sv",
    "rtl/dcm_apb_registers.sv",
    "rtl/dcm_config_sync.sv",
    "rtl/dcm_host_port.sv",
    "rtl/dcm_pointer_cache.sv",
    "rtl/dcm_lookup.sv",
    "rtl/dcm_walker.sv",
    "rtl/dcm_node_store.sv",
    "rtl/dcm_allocator.sv",
    "rtl/dcm_ownership.sv",
    "rtl/dcm_release_tracker.sv",
    "rtl/dcm_command_engine.sv",
    "rtl/dcm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dcm_tb",
    "files": ["tb/dcm_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/miss.hex",
      "tests/cases/commands.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/core_reset_after.hex",
      "tests/cases/apb_reset.hex",
      "tests/cases/release_reuse.hex",
      "tests/cases/errors.hex",
      "tests/cases/dense_map.hex",
      "tests/cases/mixed_load.hex",
      "tests/cases/config.hex",
      "tests/cases/table_nodes.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=commands",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=release_reuse",
      "+test=errors",
      "+test=dense_map",
      "+test=mixed_load",
      "+test=config",
      "+test=table_nodes",
      "+test=core_reset_alone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_translations_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
