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
