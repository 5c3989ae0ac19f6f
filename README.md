# Spikenard-DEMOD

Spikenard-DEMOD demodulates four 16-APSK or 32-APSK downlink carriers at two
samples per symbol and gives five LLRs per symbol to the frame decoders. Each
carrier has its own hardened partition with an overlap-save equalizer, a
decision-directed carrier loop and a max-log demapper. The top holds the shared
LMS adaptation engine, ten SRAMs, the clock dividers and the register port. The
design runs at 133 MHz on IHP SG13G2.

![Placed top, west region at the left, partitions in a row](runs/demod-placed.png)

## Targets and results

| Target | Required | Measured |
|---|---|---|
| Sample clock at the slow corner, 5% OCV | 7.518 ns (133 MHz) | |
| Worst setup slack, every mode and corner | 0 ns or more | |
| Worst hold slack, slow and fast corners | 0 ns or more | |
| LLR throughput, four carriers at 32-APSK | 1,330 Mb/s | |
| Clock skew within a partition | 0.6 ns | |
| Clock skew per clock across the hierarchy | 0.8 ns | |
| Skew between clk_smp and each divided clock at crossings | 0.8 ns | |
| Clock insertion delay, pin to sink | 5.1 ns | |
| Static IR drop, top and each partition | 1.5% each | |
| Partition utilization | 58% | |
| Channels between partitions | 30 um at most | |
| Carrier loop latency | 6 clk_sym cycles | |
| Coefficient update latency | 84 clk_adp cycles | |
| Cells of one partition, of the top's own logic | 18,000, 14,000 | |

The design is not signed off yet. Each target that is not met is listed in
signoff/pending with its figure.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME` and the sign-off command `signoff`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each one
runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

`make help` lists the other targets. Generated files go to build/.
