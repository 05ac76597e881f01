IR hot spots
============

Sign-off's static analysis feeds each core rail over its five supply pads
on TopMetal2 and loads it with the virus run's power at the typical
corner (1.20 V). The project's script reads the pin voltages of each rail
from sign-off's ir folder, leaves out filler cells, and gives the worst
pins in tiles of 100 um. The limit at the virus load is 1.6% of the
supply (2% at 1.25 times that load).

Before: run signoff-3 (RTL of afde3e9)
--------------------------------------

The whole chip drew 111.6 mW in the virus run, 21.8 mW of it in the pads.

=====  ===========  =========  ==================  ===========================
Rail   Worst (mV)   Worst (%)  Tile centre (um)    Worst pin in the tile
=====  ===========  =========  ==================  ===========================
VDD    7.58         0.631      1650, 1150          clkload108
VDD    7.52         0.627      1250, 750           clkbuf_5_4_0_clk_trunk_6_regs
VDD    7.50         0.625      1550, 1150          _79656_
VDD    7.49         0.624      1750, 1150          place22254
VDD    7.47         0.623      1350, 750           place19232
VSS    5.92         0.493      1450, 1150          clkbuf_8_104__f_clk_trunk_6_regs
VSS    5.86         0.488      1350, 1150          clkload87
VSS    5.81         0.484      1550, 1250          clkbuf_5_18_0_clk_trunk_6_regs
VSS    5.79         0.483      1650, 1350          clkbuf_leaf_549_clk_trunk_6_regs
VSS    5.79         0.483      1550, 1350          _94311_
=====  ===========  =========  ==================  ===========================

Every spot lies in the channel between the SRAM rows and the east end of
the cluster, the part of the core farthest from the supply pads, and
clock buffers of the core tree mark most of them. Both rails are within
the limit with a margin of more than half, so no change was made and
there is no 'after' figure yet.

After: run signoff-6 (RTL of afde3e9, bench of 37e3616)
-------------------------------------------------------

The virus now holds its load for 20,000 bins, so the averaged activity
is no longer diluted by setup and drain, and the whole chip draws 118.2 mW
in sign-off's power analysis. It draws more than the sustained workload
in the core without the pads too (92.66 against 90.87 mW in run checks-6).
The layout under the hot spots is unchanged.

=====  ===========  =========  ==================  ===========================
Rail   Worst (mV)   Worst (%)  Tile centre (um)    Worst pin in the tile
=====  ===========  =========  ==================  ===========================
VDD    7.75         0.646      1650, 1150          clkload108
VDD    7.70         0.642      1250, 750           clkbuf_5_4_0_clk_trunk_6_regs
VDD    7.68         0.640      1550, 1150          _79656_
VDD    7.66         0.638      1750, 1150          place22254
VDD    7.64         0.637      1350, 750           place19232
VSS    6.05         0.505      1450, 1150          clkbuf_8_104__f_clk_trunk_6_regs
VSS    6.00         0.500      1350, 1150          clkload87
VSS    5.95         0.496      1550, 1250          clkbuf_5_18_0_clk_trunk_6_regs
VSS    5.93         0.494      1650, 1350          clkbuf_leaf_549_clk_trunk_6_regs
VSS    5.93         0.494      1550, 1350          _94311_
=====  ===========  =========  ==================  ===========================

The spots are the same tiles as before, 2% deeper on VDD and VSS with the
heavier load, and both rails keep more than half of their limit.
