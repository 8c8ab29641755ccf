{
  "top": "pimc",
  "files": [
    "rtl/pimc_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sram_256x64.sv",
    "rtl/pimc_product_pkg.sv",
    "rtl/pimc_input.sv",
    "rtl/pimc_basis_store.sv",
    "rtl/pimc_coarse_filter.sv",
    "rtl/pimc_fine_filter.sv",
    "rtl/pimc_nlms_update.sv",
    "rtl/pimc_reciprocal.sv",
    "rtl/pimc_rls_update.sv",
    "rtl/pimc_correlator.sv",
    "rtl/pimc_map_store.sv",
    "rtl/pimc_delay_picker.sv",
    "rtl/pimc_regs.sv",
    "rtl/pimc_ring_if.sv",
    "rtl/pimc_output.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "pimc_tb",
    "files": ["tb/pimc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=tapset",
      "+test=correlator",
      "+test=span",
      "+test=picker",
      "+test=resets",
      "+test=protocol",
      "+test=rls",
      "+test=registers",
      "+test=powerup",
      "+test=raw_pick"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
