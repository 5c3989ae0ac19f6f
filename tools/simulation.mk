# Simulation commands

# Four-state simulation of the top-level testbench. The SRAM models need
# FUNCTIONAL to leave out their timing checks.
FOUR_STATE_THREADS ?= 2
FOUR_STATE_SIM = $(SIM_RUN) -DFUNCTIONAL --top demod_tb --threads $(FOUR_STATE_THREADS) -f

# Latency benches, which look inside the design
LATENCY_SIM = $(SIM_RUN) -DFUNCTIONAL --threads $(FOUR_STATE_THREADS) -f

# Scan shift of a final netlist, zero delay with the kit's cell models
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SIM = $(SIM_RUN) -DFUNCTIONAL -nospecify --top scan_shift_tb --threads $(SCAN_SHIFT_THREADS) -f

# Side-by-side comparison with release 2.0, one simulation thread a run
SIDE_BY_SIDE_SIM = $(SIM_RUN) -DFUNCTIONAL --timescale 1ns/1ps --top demod_tb --threads 1 --build-threads 1 --seed 1 -f

# Cell models without delays from a Liberty file. Clock gates and bus holders get none.
CELL_MODELS = $(GATESYN) models --lib

# Workload activity of a netlist, two-state and zero delay, dumped as SAIF over the whole run.
# Arguments: source list, build folder. The packages stay out of the dump (power_trace.vlt), and the SRAM
# models need FUNCTIONAL to leave out their timing checks.
POWER_SIM_BUILD = $(POPPY) verilate --binary --trace-saif --trace-underscore -Wno-fatal --build-jobs $(POWER_THREADS) \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module power_bench tools/power_trace.vlt -Mdir $(2) -f $(1)
POWER_SIM_RUN = $(1)/Vpower_bench
