# Top setup

set design demod
set build_dir build/demod
set netlist_file $build_dir/synth.v
set sdc_file constraints/demod_func.sdc
set partition_lef build/carrier/carrier.lef
set partition_lib build/carrier/carrier_slow.lib

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
read_sram_views {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $partition_lef
read_liberty $partition_lib

# Floorplan
set core_margin_x 9.60
set core_margin_y 11.34
set west_width 550.0
set channel_width 30.0
set south_channel 30.24
set strip_height 60.48
set sram_gap 4.80
set sram_halo 10.0
set partition_halo 4.8

# Placement
# Units of the west region, by instance name; the clock and reset pipelines toward the sites (g_site) are left out.
set west_units {^(u_engine|u_reg_port|u_register_bridge|u_seed_port)\.|^u_(clkgen|rstgen)\.(?!g_site)}

# Routing and supply layers
set min_layer Metal2
set max_layer TopMetal1
