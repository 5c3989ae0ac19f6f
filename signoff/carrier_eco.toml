include = "signoff/carrier.limits.toml"
design = "designs/carrier_eco.json"

# Both clock pins are leaves of clk_smp, cut by gates of equal delay in the top
related_clocks = [["clk_smp", "clk_sym"]]

[files]
synth = "build/eco/carrier/synth.v"
def = "build/eco/carrier/final.def"
gds = "build/eco/carrier/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/carrier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_shift.sdc"]

# Ports: the top's registers take half of each clock period outside the partition
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories of the top, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement"

# Coverage
[[coverage.exclude]]
module = "subfilter_bank"
text = ["assign operand = tap_live[p] ? delayed[p][24 * s +: 24] : '0;"]
reason = "with EQ_TAPS = 4 the bank has a single sub-filter, whose block is always live, so the zero operand is never selected. It serves sub-filters 1 and 2 after a clk_smp reset when EQ_TAPS is 8 or 12."

# Metal-only ECO of release 1.1 on the routed layout of release 1.0
# The start is the DEF, since the sign-off reader takes databases of an older schema only.
[frozen]
start = "build/carrier/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
# The top metals, their vias and fill stay as released
layers = ["TopVia1", "TopMetal1"]
reason = "a late functional change made in the routing layers alone, on spare cells placed in release 1.0"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Rerouted nets
# The misses compare takes an inverter, a nor2 and a mux2 of one spare group, so that the pins of 7 nets change:
# both misses nets, the three new nets and the group's two tie nets. The detailed router may move a few neighbours
# where a new wire takes their track, so the bound is half as much again.
[[goal]]
figure = "nets_rerouted"
max = 11
