include = "signoff/carrier_taps8.limits.toml"
design = "designs/carrier.json"

# Both clock pins are leaves of clk_smp, cut by gates of equal delay in the top
related_clocks = [["clk_smp", "clk_sym"]]

[files]
synth = "build/carrier/synth.v"
def = "build/carrier/final.def"
gds = "build/carrier/final.gds"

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
