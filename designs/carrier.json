{
  "top": "carrier",
  "files": ["rtl/demod_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/carrier/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_sym", "period_ns": 13.332, "target_ns": 13.332}
  ],
  "reset": {"port": "rst_smp", "active": "high", "sync": true},
  "more_resets": [{"port": "rst_sym", "active": "high", "sync": true}],
  "bench": {
    "top": "demod_tb",
    "files": ["rtl/lib/clock_mux.sv", "rtl/lib/sram_*.sv", "rtl/lib/sync_bit.sv", "rtl/demod/*.sv",
              "tb/bench_util_pkg.sv", "tb/llr_checker_pkg.sv", "tb/register_program_pkg.sv", "tb/case_checks_pkg.sv", "tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_carrier0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=apsk16", "+test=training", "+test=train4", "+test=quadrant,pilot_turn", "+test=gaps",
                 "+test=reset_smp,reset_epoch", "+test=reset_sym,reset_wrap", "+test=reset_engine", "+test=pilot_stop", "+test=reset_load", "+test=revision"]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/carrier_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
