# Power estimate commands

POWER_THREADS ?= 3

# Netlist and wires of a layout stage
POWER_VIEWS_RUN = $(LAYPNR) -no_init -no_splash -exit -threads $(POWER_THREADS)
