IR hot spots
============

Sign-off's static analysis feeds each core rail over its five supply pads
on TopMetal2 and loads it with the virus run's power at the typical corner
(1.20 V). The hot spots and the rule that clears them are defined in the
specification (IR hot spots). A hot spot is a 100 um tile whose worst pin
drop is at least 90% of its rail's worst in the run before the hot-spot
stage.

Before: run signoff-7, the chip after the ECO stage (build of 18fea22)
------------------------------------------------------------------------

The voltage files of signoff-7 and of signoff-8, the passing whole run
on the same build, are identical (the same MD5 for both rails), so the
figures and maps below serve for either.

The worst pin drops 7.75 mV (0.646%) on VDD and 6.05 mV (0.505%) on VSS.
77 tiles of VDD reach the bound of 6.98 mV and 56 tiles of VSS that of
5.45 mV. They cover the channel between the SRAM rows and the tiles south
of the lower row, from x = 600 to 2,000 um and y = 500 to 1,600 um, and
clock buffers hold the worst pin of most of them.

The drop builds up along the whole path from the pads. The tiles by the
supply pads stay below 10% of the worst, the core's edge is at about 50
to 70%, and the rest accumulates across the grid's TopMetal1 and TopMetal2
stripes (3 um wide at a pitch of 50.4 um for each net). The via stacks
and the Metal1 rails add little, since a stack carries about 9 uA on
average (77 mA over 8,851 stacks of VDD). Straps confined to the hot tiles would act on the last 10% alone,
so the stage runs its straps through the hot columns and rows from ring
to ring.

The stage
---------

`make hotspot-stage` (flow/hotspot.tcl, run hotspot-2 on the build of
signoff-7, commit eb04933) reads the before run's ir folder and edits the
routed database of the ECO stage::

  [INFO FLW-0092] straps over x 600 2000 um, y 500 1600 um
  [INFO FLW-0107] VDD TopMetal2 strap at 1568.54 um cut back to 394.10 2312.30 um, clear of a shape within 4.00 um
  ...
  [INFO FLW-0093] VDD: 28 TopMetal1 and 22 TopMetal2 straps
  [INFO FLW-0094] VDD: 2632 TopVia2 arrays
  [INFO FLW-0093] VSS: 28 TopMetal1 and 22 TopMetal2 straps
  [INFO FLW-0094] VSS: 2682 TopVia2 arrays
  [INFO FLW-0095] 100 straps (14 cut back, 0 left out), 6795 via stacks to metal1, 5778 stack sites left for signal wires, 610 TopVia1 arrays onto sram straps
  [INFO FLW-0105] 92 via stacks in the channel between the candidate srams, 452.0 um high, each with a metal5 pad of 3 um across two tracks; no metal5 strap is added
  [INFO FLW-0096] 59 clock buffers to spread
  [INFO FLW-0098] 49 clock buffers moved
  [INFO FLW-0099] 84 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

Each new strap lies 12.6 um beside a stripe of its own net, in the middle
of the gap to the other net's stripe, 3 um wide and as long as the grid's
stripes, so that the grid's own via arrays serve it. A strap keeps twice
its layer's minimum spacing (4 um on TopMetal2) from every supply shape
that was on the layer before the stage. Where a pad's feed into the core
ring comes nearer, the strap is cut back to the outer edges of the
outermost stripes of its net that it still crosses clear of the feed, so
that it ends on whole via arrays. 14 TopMetal2 straps were cut back this
way, to x = 394.1 to 2,312.3 um on VDD and 368.9 to 2,337.5 um on VSS,
and none was left out. The first run of the stage, hotspot-1 (commit
8e1f107), ran every strap from ring to ring: eight of them ran 0.49 um
from a feed or over it, with two via arrays of different pitch on one
another, and signoff-10's main deck marked 8 TM2.b, 45 TV2.a and 35 TV2.b
there (runs/signoff.rst). hotspot-2 is hotspot-1 with that mended; its
clock buffer moves, routed nets and netlist are the same as hotspot-1's. A stack from a new
TopMetal1 strap to a Metal1 rail is placed only where no signal wire or
via of another net comes within twice the minimum spacing on Metal2 to
Metal5, so no signal wire was moved for a strap. In the channel that the
candidate SRAMs' fan-in crosses, the straps took no Metal5 track. Only
the 92 stacks there have a Metal5 pad each (3 um long, two tracks).

The clock buffers spread are those that hold a hot tile's worst pin and
the clock pad's own buffers within 250 um of it. Each was padded by two
sites on either side and placed again with every other cell held, within
60 um along the rows and 30 um across them. 49 of the 59 moved, 25 of
them in the channel and the rest in the tiles south of the lower SRAM
row, and the largest move is 64 um (clkbuf_8_148__f_clk_trunk_6_regs in
the channel, 58 um along the row and 26 um across). The 84 nets on their
pins were routed again with no violation and no antenna. By the clock pad
the tree has a single buffer, the trunk's first (clk_trunk_buf_1, 132 um
from the pad), which the trunk script fixes in place. The tiles there lie
at about 40 to 50% of the worst drop and hold no hot spot, and the tree's
next buffers are over 500 um away, so no root buffer was moved.

The database before and after the stage differ only in straps, vias, fill
and the places of clock buffers: sign-off's frozen check passes the ports,
logic, pins and outline against the ECO stage's database (run signoff-11).

After: run signoff-11 (the whole command on hotspot-2)
------------------------------------------------------

.. include:: ir_hotspots_table.rst

Every hot spot is cleared and no other tile rises to the bound. The worst
pin falls by 16% on VDD and 18% on VSS. hotspot-1, whose straps all ran
from ring to ring, read 6.19 and 4.66 mV (run layout-1): cutting back 14
of them costs 0.32 mV on VDD and 0.29 mV on VSS. The virus run draws 118.21 mW in
sign-off's power analysis, against 118.18 mW before.

=====  =============  =============  ============  ===============
Rail   Before (mV)    After (mV)     After (%)     At 1.25 x load
=====  =============  =============  ============  ===============
VDD    7.75           6.51           0.543%        0.678%
VSS    6.05           4.95           0.413%        0.516%
=====  =============  =============  ============  ===============

Static drop scales with the load current, so the drop at 1.25 times the
virus load is 1.25 times the measured one. The specification's limit is
2% at that load.

.. figure:: ir_map_VDD_signoff7.png

   VDD drop before the stage (signoff-7), 0 to 8 mV.

.. figure:: ir_map_VDD_signoff11.png

   VDD drop after the stage (signoff-11), on the same scale.

.. figure:: ir_map_VSS_signoff7.png

   VSS drop before the stage (signoff-7).

.. figure:: ir_map_VSS_signoff11.png

   VSS drop after the stage (signoff-11).

Clock tree and timing
---------------------

scripts/clock_tree.tcl on the routed databases with the flow's
extraction (after: ``make check-clock-tree`` in checks-8, the same as on
hotspot-1):

==============  =====================  ====================
Figure          Before (ECO stage)     After (hotspot-2)
==============  =====================  ====================
insertion       2.786 ns               2.802 ns
skew            0.384 ns               0.371 ns
SRAM clock      2.501 to 2.676 ns      2.532 to 2.697 ns
==============  =====================  ====================

Sign-off's slack, before in signoff-7 and after in signoff-11 (the same
as timing-1, the timing group on hotspot-1), worst in each mode, from the
command's report.json:

=====  ===================  ===================  ===================  ===================
Mode   Setup before (slow)  Setup after (slow)   Hold before (fast)   Hold after (fast)
=====  ===================  ===================  ===================  ===================
func   +0.123 ns            +0.070 ns            +0.122 ns            +0.115 ns
bist   +0.123 ns            +0.070 ns            +0.122 ns            +0.115 ns
shift  +2.854 ns            +2.823 ns            +0.117 ns            +0.118 ns
=====  ===================  ===================  ===================  ===================

The shift row of this table, as first committed, gave +18.388 and
+18.379 ns for setup and +0.124 ns for hold after, figures that are not
the command's; the row now holds report.json's worst over the three
corners for mode shift.

The worst setup path is the same before and after, from
u_core.u_cfg.dp_reset in the configuration block under the north pads to
u_core.u_cand_row.count_q[100] across the core. The stage spent 53 ps of
its setup budget of 123 ps in func and bist, and every mode still closes.
The stage's only edits that reach timing are the moved clock buffers with
their new wires and the stacks' pads beside signal wires; how the 53 ps
split between them was not measured. Should a later
edit spend the remaining 70 ps, the next step is to place the datapath
reset and read-bin registers of the configuration block beside the SRAM
cluster that they fan out to, as the data flow suggests, with a region of
the placer, so that their long wires move into the launching side's
budget of the cluster.

Density after the stage
-----------------------

The new straps add 0.34 mm2 of TopMetal1 and 0.27 mm2 of TopMetal2, less
than a fifth of the margins of runs/density.rst. The chip fill, first run
unchanged on the stage's GDS, left active at 34.22% against the minimum of
35% (the density deck of signoff-9), because the stream holds each via
array as a cell of its own and the fill kept clear of every cell outline,
the 5,342 new TopVia2 arrays over the open core among them. The fill now
keeps clear only of cells that hold a device layer. The density deck of
signoff-11 (drc/density.log) reads, on the chip of hotspot-2:

==========  =========  ===========  ===========
Layer       Density    Limits       Margin
==========  =========  ===========  ===========
Activ       39.79%     35 to 55%    4.79 points
GatPoly     20.17%     at least 15  5.17 points
Metal1      41.92%     35 to 60%    6.92 points
Metal2      44.88%     35 to 60%    9.88 points
Metal3      46.29%     35 to 60%    11.29 points
Metal4      48.59%     35 to 60%    11.41 points
Metal5      48.07%     35 to 60%    11.93 points
TopMetal1   42.48%     25 to 70%    17.48 points
TopMetal2   36.96%     25 to 70%    11.96 points
==========  =========  ===========  ===========

The deck marks no rule (drc/density.lyrdb is empty). The least dense
active window read 28.76% against 25% on the GDS of hotspot-1 with the
same fill (density-2, runs/signoff.rst); it was not measured again on
hotspot-2, whose changes lie on TopMetal1 and TopMetal2.

hotspot-3 (the chip of flow-kit-1)
----------------------------------

The hot-spot stage of flow-kit-1 ran on that build's ECO stage chip,
after its own before run (build/signoff-ir-before, 118.23 mW at the
virus load), with the same definition of a hot spot. It found 54 VDD and
35 VSS hot tiles, added 80 straps (11 cut back, none left out), 5,424 via
stacks and 478 TopVia1 arrays, and moved 28 of 35 clock buffers. The
whole command's drop analysis after it (run signoff-14) and `make
check-hotspots` give:

=====  =============  =============  ============  ===============
Rail   Before (mV)    After (mV)     After (%)     At 1.25 x load
=====  =============  =============  ============  ===============
VDD    7.95           6.93           0.578%        0.722%
VSS    6.29           5.37           0.448%        0.560%
=====  =============  =============  ============  ===============

Every hot spot is cleared (54 of 54 on VDD, 35 of 35 on VSS) and no
other tile reaches 90% of its rail's worst pin before the stage. Both rails drop a little
more than on release 1.0's chip (6.51 and 4.95 mV), and the worst pins
are clock tree buffers near the ghost resolver, as before.

.. figure:: ir_map_VDD_flowkit1_before.png

   VDD drop of the chip of flow-kit-1 before the stage.

.. figure:: ir_map_VDD_flowkit1_after.png

   VDD drop after the stage (signoff-14), on the same scale.

The table of spots, written by `make check-hotspots` on that build, is
runs/ir_hotspots_table_flowkit1.rst.

hotspot-4 and signoff-18 (the chip of release 1.1)
--------------------------------------------------

The hot-spot stage of 1e273a4 (run hotspot-4) ran on that build's ECO
stage chip, after its own before run (build/signoff-ir-before, 118.11 mW
at the virus load), with the same definition of a hot spot. It found 68
VDD and 63 VSS hot tiles, added 92 straps (14 cut back, none left out),
5,938 via stacks and 526 TopVia1 arrays, and moved 37 of 43 clock
buffers. The whole command's drop analysis after it (run signoff-18)
and `make check-hotspots` in the same `make signoff` give:

=====  =============  =============  ============  ===============
Rail   Before (mV)    After (mV)     After (%)     At 1.25 x load
=====  =============  =============  ============  ===============
VDD    7.79           6.48           0.540%        0.675%
VSS    6.01           4.98           0.415%        0.519%
=====  =============  =============  ============  ===============

Every hot spot is cleared (68 of 68 on VDD, 63 of 63 on VSS) and no
other tile reaches 90% of its rail's worst pin before the stage. The
worst VDD pin after the stage is a clock tree leaf buffer
(clkbuf_leaf_595_clk_trunk_6_regs at 1,588 um, 1,179 um); release 1.0's
chip read 6.51 and 4.95 mV.

.. figure:: ir_map_VDD_release11_before.png

   VDD drop of the chip of release 1.1 before the stage.

.. figure:: ir_map_VDD_release11_after.png

   VDD drop after the stage (signoff-18), on the same scale.

The table of spots, written by `make check-hotspots` on that build, is
runs/ir_hotspots_table_release11.rst.

Output link on clk (views-10)
-----------------------------

On the chip of 663ccfb (eco-load-2) the run before the stage found 74
hot tiles on VDD and 29 on VSS. The stage added 84 straps, 11 of them cut
back at the pads' feeds into the ring, and 5,663 via stacks, and moved
29 clock buffers.

=====  =============  =============  ============  ===============
Rail   Before (mV)    After (mV)     After (%)     At 1.25x load
=====  =============  =============  ============  ===============
VDD    7.81           6.70           0.558%        0.698%
VSS    6.38           5.37           0.447%        0.559%
=====  =============  =============  ============  ===============

Every hot spot is cleared (74 of 74 on VDD, 29 of 29 on VSS) and no
other tile reaches 90% of its rail's worst pin before the stage. The
worst VDD pin after the stage is clkbuf_8_26_0_clk_trunk_6_regs (1,091
um, 990 um).

.. figure:: ir_map_VDD_linkclk_before.png

   VDD drop of the chip of 663ccfb before the stage.

.. figure:: ir_map_VDD_linkclk_after.png

   VDD drop after the stage (eco-load-2), on the same scale.

The table of spots, written by `make check-hotspots` on that build, is
runs/ir_hotspots_table_linkclk.rst.

Release 1.3 (views-13)
----------------------

On the chip of ecf2e7d, with a diode at every SRAM pin, the run before
the stage is the ir-before stage of rebuild-2 and the run after it is
release-6's drop analysis. The hot-spot stage added 92 TopMetal1 and
TopMetal2 straps, 14 of them cut back at the pads' feeds into the ring,
and 5,662 via stacks, and moved 40 clock buffers.

=====  =============  =============  ============  ===============
Rail   Before (mV)    After (mV)     After (%)     At 1.25x load
=====  =============  =============  ============  ===============
VDD    7.90           6.57           0.548%        0.684%
VSS    6.18           5.16           0.430%        0.538%
=====  =============  =============  ============  ===============

Every hot spot is cleared (71 of 71 on VDD, 56 of 56 on VSS) and no
other tile reaches 90% of its rail's worst pin before the stage. The
worst VDD pin after the stage is wire24083 (1,258 um, 869 um), and the
worst VSS pin clkbuf_split_8 (1,130 um, 987 um).

.. figure:: ir_map_VDD_antenna_before.png

   VDD drop of release 1.3's chip before the stage.

.. figure:: ir_map_VDD_antenna_after.png

   VDD drop after the stage (release-6), on the same scale.

The table of spots, written by `make check-hotspots` on that build, is
runs/ir_hotspots_table_antenna.rst.
