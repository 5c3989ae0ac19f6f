include = "signoff/demod_taps8.limits.toml"
design = "designs/demod_eco31.json"

# Views of the carrier partition, from its own layout build
[vars]
carrier_views = "build/carrier"

# The ECO netlist is proved against the patched RTL's synthesis
[files]
synth = "build/eco/demod/synth.v"
def = "build/eco/demod/final.def"
gds = "build/eco/demod/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

# Forwarded LLR clock, a copy of clk_sym at the south-west pin
[[timing.clock]]
name = "llr_clk"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.400]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in the functional mode, where the chains are idle
[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in the shift mode, on the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Carrier partition, hardened once and placed four times
[[macro]]
name = "carrier"
lef = "$carrier_views/carrier.lef"
gds = "$carrier_views/carrier.gds"
lib = { slow = "$carrier_views/carrier_slow.lib", typical = "$carrier_views/carrier_typ.lib", fast = "$carrier_views/carrier_fast.lib" }

# Scan
# A partition's scan inputs carry the chains between partitions, and with scan_en low the partition ignores them, as
# its own equivalence check shows. They are held low here, as the RTL ties them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_carrier*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement, through the partitions' scan inputs"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes a lockup latch behind every partition's scan output and at each change between the clk_cfg flops and the trunk-clocked flops, so that the next flop takes its data half a shift cycle later"

# Crossings with clk_cfg and the reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin reaches only the reset synchronizers of clk_smp and clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.carrier_enable", "u_reg_port.bus_request", "u_reg_port.seed_request", "u_reg_port.seed_bank",
        "u_register_bridge.bus_done", "u_seed_port.seed_done", "u_rstgen.g_soft[*].request", "u_rstgen.g_soft[*].done"]
gated_by = ["u_rstgen.west_rst_adp"]
reason = "request and answer toggles and static levels, each into a two-flop synchronizer, whose west clk_adp copies clear with that domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rstgen.g_carrier[*].active"]
reason = "the flag of each carrier's settled enable sequence, one flop, back to clk_cfg through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.bus_address", "u_reg_port.bus_write", "u_reg_port.bus_wdata", "u_register_bridge.bus_rdata",
        "u_reg_port.seed_slot_bank", "u_reg_port.seed_slot_address", "u_reg_port.seed_slot_data"]
reason = "request words and read data, held by their sender until the synchronized toggle answers"

# All-layer ECO of release 3.1 on the routed top of release 3.0
# The start is the DEF, since the sign-off reader takes databases of an older schema only. The clock tree is not
# kept, as the monitors' new flops are new sinks of the sites' clk_sym trees.
[frozen]
start = "build/demod/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "a late functional change, the error power monitors, placed in the free sites of the released top"

# No start cell moved or removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Cells added, at most 1.5 times the change's synthesized size
# The patched top synthesizes to 21,580 cells against 19,554 for release 3.0, 2,026 more (make eco-synth), so the
# bound is 3,039. It holds the copied monitor cones, the read terms, and the clock, scan enable and repair buffers.
[[goal]]
figure = "cells_added"
max = 3039
