# Carrier partition setup

set design carrier
set build_dir build/carrier
set netlist_file $build_dir/synth.v
set sdc_file constraints/carrier_func.sdc

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/scan.tcl
source flow/lib/spare.tcl

# Floorplan
set target_utilization 0.58
# Size the core of the eight-tap partition as 1.15 times its synthesized cell area (555,650 um2) over the
# target utilization, at release 2.1's aspect. Fixed numbers keep the outline and pins from moving between rebuilds.
set core_sites 2630
set core_rows 231
set core_margin_x 4.80
set core_margin_y 7.56

# Routing and supply layers
set min_layer Metal2
set max_layer Metal5
set pin_layer Metal4

# Scan
# Chains run through the clk_sym flops first and end on a clk_smp flop. The top's lockup latch behind scan_out then
# opens on clk_smp, half a clk_smp period before the next partition captures.
set scan_clocks {clk_sym clk_smp}
# Each chain starts on the clk_smp flop nearest its scan input. A clk_sym flop there took a 1.4 ns delay cell for
# hold against the clk_smp input budget, which the top's hop then had to cross within that half period.
set scan_head_clock clk_smp

# Clock tree
set clock_cluster_size 8
set clock_buffer_distance 200
set clock_max_skew 0.3

# Timing repair, in ns
set setup_margin 0.1
set hold_margin 0.05

# Routing
# Global routing takes most capacity off Metal2, where the cell pins crowd it.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Use fill cells alone, since the decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO on the routed partition, in ns
# Sign-off extracts the wires again, so the ECO keeps a little hold in hand.
set eco_setup_margin 0.0
set eco_hold_margin 0.02
