Power of release 2.0 by unit and register group
===============================================

The power of release 2.0 was taken again from its own commit (275d4ab) in a
clean build. Both levels were laid out, and sign-off's power check ran alone on
each (``signoff run signoff/carrier150.toml --only power``, then the same for
``demod150``). It gave 30.204 mW for the partition and 29.242 mW for the
top's own logic, the release's 30.2 mW and 29.2 mW. Run alone, the top's check
counts the partitions at their Liberty power only, so the 150.1 mW that the top
signs off with (four partitions and its own logic) is not repeated here.

The tables below are written by ``scripts/power_table`` from the sign-off
run's instance power (power/instances.tsv), the pin activity that the run
annotated (activity/activity.tcl) and the level's final netlist::

    scripts/power_table POWER/instances.tsv ACTIVITY/activity.tcl build/carrier/final.v --top carrier
    scripts/power_table POWER/instances.tsv ACTIVITY/activity.tcl build/demod/final.v --top demod --depth 2

A logic cell counts to the unit of the nearest register, gate or macro that it
feeds, and a clock buffer to the unit of its sinks (to the shared tree where
they lie in several units). Register groups are named by the register without
its bit indices, and the four sites are summed as ``site_N``. Every figure is
at the typical corner on the bench's workload at 6.666 ns, without glitches.

Where the plan's classes stand
------------------------------

===============================================================================  =====  =====  =============
Class (2.0 names)                                                                Flops  mW     Clocked
===============================================================================  =====  =====  =============
``ose_fft`` ``hold_even_*``, ``hold_twiddled_*``                                 168    1.069  every clk_smp
``sym_cdc`` ``held_z``, ``second_z``                                             72     0.385  every clk_smp
``ose_ifft`` ``pair_z``                                                          48     0.389  every clk_smp
Block and bin indices (``block_index`` to ``held_index``)                        80     0.463  every clk_smp
Coefficient relay ``coef_data_q``                                                24     0.145  every clk_smp
``ose_fft`` stages ``ac_*``, ``bd_*``, ``even_*``, ``twiddled*``, ``scale_arg``  308    2.596  every clk_smp
Site settings registers, four sites                                              500    0.875  every clk_adp
Site settings copies ``set_*``, four sites                                       396    1.311  every clk_sym
Engine ``tap_store_*`` and ``tap_count``                                         772    1.218  every clk_adp
Engine counters ``train_count``, ``updates``, ``drops``                          192    0.332  every clk_adp
===============================================================================  =====  =====  =============

The partition's five holding classes change their outputs in 2% to 4% of the
cycles that clock them, and the top's held registers in under 0.01%. The FFT
stages change in 15% of their cycles but are read once a block of four.

Partition
---------

Total 30.204 mW over 78606 instances, units at hierarchy depth 1.

====================  =====  =========  =====  ==========  =====  ======  ======
Unit                  Flops  Registers  Gates  Clock tree  Logic  Macros  Total
====================  =====  =========  =====  ==========  =====  ======  ======
u_ose_fft             694    5.493      0.000  1.076       1.451  0.000   8.020
u_subfilter_bank      811    3.962      0.020  0.605       2.345  0.000   6.933
u_llr_demap           694    2.535      0.004  0.555       1.864  0.000   4.957
u_carrier_loop        391    1.236      0.003  0.316       1.128  0.000   2.682
u_ose_ifft            178    1.399      0.000  0.160       0.733  0.000   2.292
(shared tree)         0      0.000      0.000  1.745       0.000  0.000   1.745
u_err_gen             179    0.634      0.003  0.184       0.516  0.000   1.337
u_sym_cdc             133    0.676      0.000  0.143       0.127  0.000   0.946
u_frame_sync          110    0.393      0.002  0.094       0.176  0.000   0.665
(top)                 169    0.516      0.000  0.047       0.025  0.000   0.588
u_settings_gate       0      0.000      0.001  0.023       0.000  0.000   0.024
(ports, no register)  0      0.000      0.000  0.000       0.016  0.000   0.016
All                   3359   16.844     0.033  4.947       8.381  0.000   30.204
====================  =====  =========  =====  ==========  =====  ======  ======

Register groups, 30 of 198 by power. 'Clocked' is the share of the root clock's cycles that reach the flops, 'changes' the share of their clocked cycles in which the output changes, both means over the group.

==================================================  ===============  =====  =====  =======  =======  =======
Unit                                                Group            Flops  mW     Clocked  Changes  Root
==================================================  ===============  =====  =====  =======  =======  =======
u_ose_fft                                           window           112    0.990  1.0000   0.1548   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  product_c        50     0.500  1.0000   0.1670   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  imag_part        50     0.480  1.0000   0.1687   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  real_part        50     0.475  1.0000   0.1679   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  product_b        50     0.464  1.0000   0.1757   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  product_a        50     0.459  1.0000   0.1730   clk_smp
u_ose_fft                                           bin_data         48     0.457  1.0000   0.1592   clk_smp
u_llr_demap                                         ratio            105    0.400  0.6985   0.2006   clk_sym
u_ose_ifft                                          pair_z           48     0.389  1.0000   0.1332   clk_smp
u_ose_fft                                           scale_arg        44     0.367  1.0000   0.1479   clk_smp
u_llr_demap                                         own_operand      96     0.331  0.6985   0.1749   clk_sym
u_ose_fft                                           even_i           40     0.321  1.0000   0.1471   clk_smp
u_ose_fft                                           even_q           40     0.318  1.0000   0.1480   clk_smp
u_sym_cdc                                           held_z           48     0.298  1.0000   0.0429   clk_smp
u_ose_fft                                           hold_twiddled_i  44     0.279  1.0000   0.0428   clk_smp
u_ose_fft                                           hold_twiddled_q  44     0.279  1.0000   0.0427   clk_smp
u_llr_demap                                         axis_difference  70     0.265  0.6985   0.1958   clk_sym
u_ose_fft                                           hold_even_q      40     0.258  1.0000   0.0436   clk_smp
u_ose_fft                                           hold_even_i      40     0.253  1.0000   0.0439   clk_smp
u_frame_sync                                        history          62     0.251  0.6981   0.2407   clk_sym
u_llr_demap                                         axis_sum         70     0.248  0.6985   0.1523   clk_sym
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  cd_sum           26     0.244  1.0000   0.1910   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  dc_diff          26     0.237  1.0000   0.1778   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  ab_sum           26     0.232  1.0000   0.1547   clk_smp
u_ose_ifft                                          acc4_i           28     0.228  1.0000   0.1336   clk_smp
u_ose_ifft                                          acc6_i           28     0.228  1.0000   0.1327   clk_smp
u_ose_ifft                                          acc6_q           28     0.224  1.0000   0.1316   clk_smp
u_ose_ifft                                          acc4_q           28     0.223  1.0000   0.1337   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  b                24     0.216  1.0000   0.1593   clk_smp
u_subfilter_bank.g_tap_product.g_slot.u_multiplier  a                24     0.213  1.0000   0.1592   clk_smp
==================================================  ===============  =====  =====  =======  =======  =======

Top, own logic
--------------

The reset and clock-enable generators of the four sites and the nine soft
resets are left out of the listing below (each under 0.3 mW). They are in the
total.

Total 29.242 mW over 80908 instances, units at hierarchy depth 2.

======================  =====  =========  =====  ==========  =====  ======  ======
Unit                    Flops  Registers  Gates  Clock tree  Logic  Macros  Total
======================  =====  =========  =====  ==========  =====  ======  ======
(shared tree)           0      0.000      0.000  5.785       0.000  0.000   5.785
site_N.u_samples        436    3.347      0.000  0.990       0.881  0.000   5.218
site_N.u_settings       960    2.303      0.000  0.650       0.101  0.000   3.053
site_N.u_smp_hist       0      0.000      0.000  0.057       0.025  2.690   2.772
site_N.u_err_hist       0      0.000      0.000  0.033       0.000  2.688   2.721
u_engine                1297   2.076      0.000  0.476       0.082  0.000   2.634
site_N.u_relay          304    1.188      0.000  0.256       0.138  0.000   1.582
site_N.u_errors         232    0.815      0.000  0.212       0.197  0.000   1.224
(ports, no register)    0      0.000      0.000  0.000       0.386  0.000   0.386
(top)                   51     0.248      0.000  0.138       0.000  0.000   0.386
site_N.u_adp_gate       0      0.000      0.027  0.224       0.030  0.000   0.280
u_rstgen.g_site[1]      24     0.157      0.000  0.053       0.004  0.000   0.214
u_reg_port              194    0.159      0.000  0.035       0.002  0.000   0.196
u_rstgen.g_site[0]      24     0.157      0.000  0.021       0.000  0.000   0.177
u_rstgen.g_site[3]      24     0.156      0.000  0.016       0.000  0.000   0.172
u_rstgen.g_site[2]      24     0.160      0.000  0.000       0.000  0.000   0.160
u_clkgen.g_site[1]      8      0.107      0.000  0.000       0.048  0.000   0.155
u_clkgen.g_site[2]      8      0.107      0.000  0.000       0.037  0.000   0.145
u_clkgen.g_site[3]      8      0.110      0.000  0.000       0.021  0.000   0.131
u_clkgen.g_site[0]      8      0.108      0.000  0.000       0.013  0.000   0.121
u_register_bridge       71     0.112      0.000  0.004       0.002  0.000   0.118
site_N.u_sym_gate       0      0.000      0.046  0.000       0.060  0.000   0.106
u_seed_port             46     0.072      0.000  0.025       0.000  0.000   0.098
u_clkgen.u_west_enable  8      0.092      0.000  0.000       0.001  0.000   0.093
u_rstgen.u_west_reset   12     0.080      0.000  0.000       0.000  0.000   0.080
site_N.u_smp_gate       0      0.000      0.038  0.027       0.000  0.000   0.065
u_engine.u_gradient     34     0.056      0.000  0.000       0.002  0.000   0.058
site_N                  20     0.048      0.000  0.000       0.005  0.000   0.053
u_rstgen                12     0.049      0.000  0.000       0.000  0.000   0.049
u_clkgen                2      0.024      0.000  0.000       0.002  0.000   0.026
u_seed1                 0      0.000      0.000  0.001       0.000  0.019   0.020
u_clkgen.u_sym_gate     0      0.000      0.010  0.000       0.009  0.000   0.020
u_seed0                 0      0.000      0.000  0.001       0.000  0.012   0.013
u_clkgen.u_adp_gate     0      0.000      0.006  0.000       0.004  0.000   0.010
All                     3990   12.634     0.127  9.020       2.051  5.409   29.242
======================  =====  =========  =====  ==========  =====  ======  ======

Register groups, 30 of 238 by power. 'Clocked' is the share of the root clock's cycles that reach the flops, 'changes' the share of their clocked cycles in which the output changes, both means over the group.

=============================  ===============  =====  =====  =======  =======  =======
Unit                           Group            Flops  mW     Clocked  Changes  Root
=============================  ===============  =====  =====  =======  =======  =======
site_N.u_samples               history_data     128    0.853  0.9968   0.0832   clk_smp
site_N.u_samples               port_data        64     0.755  0.9968   0.1541   clk_smp
u_rstgen.g_site.u_site_reset   stage            96     0.629  1.0000   0.0001   clk_smp
u_engine                       tap_store_i      384    0.607  0.2566   0.0001   clk_smp
u_engine                       tap_store_q      384    0.604  0.2566   0.0001   clk_smp
site_N.u_relay                 coef_data        96     0.575  0.9968   0.0001   clk_smp
site_N.u_samples               smp_data         64     0.543  0.9968   0.1541   clk_smp
site_N.u_samples               even_sample      64     0.435  0.9968   0.0816   clk_smp
u_clkgen.g_site.u_site_enable  stage            32     0.433  1.0000   0.3718   clk_smp
u_rstgen.g_soft                pulse_count      54     0.349  1.0000   0.0000   clk_smp
site_N.u_errors                history_data     64     0.266  0.5028   0.1447   clk_smp
site_N.u_settings              set_ring_edge2   64     0.215  0.5028   0.0000   clk_smp
site_N.u_settings              set_ring_edge1   64     0.210  0.5028   0.0000   clk_smp
site_N.u_samples               word_address     32     0.204  0.9968   0.0426   clk_smp
site_N.u_samples               smp_index        32     0.197  0.9968   0.0426   clk_smp
site_N.u_samples               history_address  32     0.194  0.9968   0.0426   clk_smp
site_N.u_settings              set_frame_len    48     0.157  0.5028   0.0000   clk_smp
site_N.u_relay                 hold_data        96     0.155  0.2566   0.0004   clk_smp
site_N.u_settings              set_pd_weight    48     0.155  0.5028   0.0000   clk_smp
u_rstgen.g_carrier             sequence_count   20     0.129  1.0000   0.0004   clk_smp
u_engine                       train_count      64     0.121  0.2566   0.0000   clk_smp
site_N.u_relay                 coef_addr        20     0.120  0.9968   0.0001   clk_smp
site_N.u_settings              rbus_rdata       64     0.118  0.2566   0.0005   clk_smp
site_N.u_errors                history_address  32     0.116  0.5028   0.0845   clk_smp
site_N.u_settings              ring_edge2       64     0.113  0.2566   0.0000   clk_smp
site_N.u_settings              train            64     0.111  0.2566   0.0000   clk_smp
site_N.u_settings              ring_edge1       64     0.110  0.2566   0.0000   clk_smp
site_N.u_settings              radius12         64     0.109  0.2566   0.0000   clk_smp
site_N.u_relay                 swapped_stretch  16     0.109  0.9968   0.0001   clk_smp
=============================  ===============  =====  =====  =======  =======  =======
