{
  "top": "lbt_engine",
  "files": [
    "rtl/lbt_pkg.sv",
    "rtl/lbt_sync.sv",
    "rtl/lbt_reset_sync.sv",
    "rtl/lbt_clock_gate.sv",
    "rtl/lbt_clock_mux.sv",
    "rtl/lbt_occ.sv",
    "rtl/lbt_weight_ram.sv",
    "rtl/lbt_floor_ram.sv",
    "rtl/lbt_history_ram.sv",
    "rtl/lbt_sample_fifo.sv",
    "rtl/lbt_beam_unit.sv",
    "rtl/lbt_beamformer.sv",
    "rtl/lbt_energy.sv",
    "rtl/lbt_decision.sv",
    "rtl/lbt_mask.sv",
    "rtl/lbt_regfile.sv",
    "rtl/lbt_ahb_bridge.sv",
    "rtl/lbt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_smp", "period_ns": 2.0345, "target_ns": 2.0345},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lbt_engine_tb",
    "files": ["tb/lbt_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=commit",
      "+test=floor",
      "+test=history",
      "+test=rmw",
      "+test=weights",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_ahb",
      "+test=reset_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbt_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_vectors_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Peralva, Energy Reconstruction for Finely Segmented Calorimeters, thesis"]}
}
