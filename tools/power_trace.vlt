`verilator_config

// Leave the packages out of the dump
// A package is a scope of its own beside the bench, and a SAIF file must have one top instance.
tracing_off -file "*_pkg.sv"
