# Top setup

set design demod
set build_dir build/demod
set netlist_file $build_dir/synth.v
set sdc_file constraints/demod_func.sdc
set partition_lef build/carrier/carrier.lef
set partition_views build/carrier

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/antenna.tcl
source flow/lib/spare.tcl
read_sram_views {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $partition_lef
if {[llength $timing_corners] > 0} {
  foreach timing_corner $timing_corners {
    read_liberty -corner $timing_corner $partition_views/carrier_$timing_corner.lib
  }
} else {
  read_liberty $partition_views/carrier_$corner.lib
}

# Floorplan
set core_margin_x 9.60
set core_margin_y 11.34
set west_width 550.0
set channel_width 30.0
set south_channel 30.24
# The logic strip is 32 rows high, so that the band's east-west buses find enough horizontal tracks.
set strip_height 120.96
set sram_gap 4.80
set seed_gap 60.48
set sram_halo 10.0
set partition_halo 4.8

# Placement
# Units of the west region, by instance name; the clock and reset pipelines toward the sites (g_site) are left out.
set west_units {^(u_engine|u_reg_port|u_register_bridge|u_seed_port)\.|^u_(clkgen|rstgen)\.(?!g_site)}

# Scan
# The register port's flops shift on the west clk_smp leaf behind the test clock mux, apart from the trunk's flops.
set scan_separate_clock clk_cfg
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# Clock tree
# The trunk's repeaters stand this far apart along the band, and its wires keep to Metal4 and Metal5.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 600.0
set trunk_layers Metal4-Metal5
set leaf_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_max_skew 0.1
# Branches and sites are evened out with buffers of about this delay, in ns.
set delay_buffer sg13g2_buf_4
set delay_step 0.12
# Insertion and skew budgets hold at the slow corner, where the branches are evened out.
set budget_corner slow

# Timing repair, in ns
# Hold keeps 0.1 ns before routing, since the extracted wires took up to 0.06 ns of it.
set setup_margin 0.1
set hold_margin 0.1

# Routing and supply layers
set min_layer Metal2
set max_layer TopMetal1

# Routing
# Global routing takes most capacity off Metal2, where the cell pins crowd it.
set route_adjustments {Metal2 0.4 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set diode_cell sg13g2_antennanp
set antenna_margin 10

# Fill cells only: the decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
