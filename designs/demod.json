{
  "top": "demod",
  "files": ["rtl/demod_pkg.sv", "rtl/lib/*.sv", "rtl/carrier/*.sv", "rtl/demod/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_cfg", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "demod_tb",
    "files": ["tb/bench_util_pkg.sv", "tb/llr_checker_pkg.sv", "tb/register_program_pkg.sv", "tb/case_checks_pkg.sv", "tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=apsk16", "+test=training", "+test=train4", "+test=quadrant,pilot_turn,reset_reads", "+test=gaps",
                 "+test=reset_smp,reset_epoch", "+test=reset_sym,reset_wrap", "+test=reset_engine", "+test=pilot_stop", "+test=reset_load", "+test=revision"]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "carrier"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/demod_func.sdc"]},
  "goal": {"figure": "bench_llr_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
