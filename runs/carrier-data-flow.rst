Partition placement guided by the data flow
===========================================

The partition floorplan puts the FFT and the filter bank at the north, next to
the sample and coefficient pins, and the carrier loop and demapper at the
south, next to the LLR pins. Pins alone do not give that arrangement, because
the settings and error pins of the loop also sit on the north edge.

Run carrier-3 placed the netlist of carrier-2 without guides. The units then
ran west to east along the pin groups, with the FFT in the north-west, the
filter bank and the inverse FFT in the south-west and the carrier loop in the
north-east. The table gives each unit's mean register position in um:

=====================  ======================  ======================
Unit                   carrier-3, no guides    carrier-2, guided
=====================  ======================  ======================
``u_ose_fft``          193, 757                175, 724
``u_subfilter_bank``   289, 388                731, 730
``u_ose_ifft``         607, 288                990, 546
``u_sym_cdc``          680, 485                942, 446
``u_carrier_loop``     833, 703                988, 212
``u_err_gen``          1,122, 739              1,120, 228
``u_llr_demap``        1,029, 272              356, 214
=====================  ======================  ======================

The flow now splits the core for global placement only. The clk_sym
registers and the logic that feeds them take the south, as much of it as
their share of the cell area needs (about half), and all other cells the
north. The boundary falls on a row. The guides are dropped before repair, so
buffers and later steps are free. Global placement keeps the netlist
unchanged while the guides hold, because a buffer that the placer adds
belongs to no guide and finds no free row (GPL-0303 in the first try).

=====================  ====================  ====================
Figure                 carrier-3, no guides  carrier-2, guided
=====================  ====================  ====================
WNS, slow corner       +0.606 ns             +0.475 ns
Utilization            58.0%                 58.0%
=====================  ====================  ====================

The guided placement costs 0.13 ns of placed slack, all of it inside the
sub-filter multipliers, and leaves 0.85 ns against the target of -0.38 ns.
Unchecked so far: routed congestion along the boundary between the two
halves, where the ``sym_cdc`` crossing concentrates.
