Antenna, clock slew and skew on flow-kit-1's chip
=================================================

The chip of flow-kit-1 (design of e5932ae) missed three figures that
release 1.0's chip met: one antenna ratio and the clock slew on two clock
pins (signoff-14), and the clock skew (checks-11). This record reads each
miss on that chip's databases, gives the flow change made for it in
0952308, and the probes that judged the change before the release build.
The probes are scripts run by hand on copies of the databases; none of
them wrote a database that the flow reads.

Antenna: u_core.pair_row_addr[40]
---------------------------------

The net runs from its register in the channel, u_coinc's
pair_row_addr[40] at (1,724 um, 1,542 um), across the row-axis SRAM row
and the 300 um band above it, to a hold buffer that a hold repair before
routing put beside its load at the band's north edge (hold24978 at
(1,734 um, 2,003 um), load at 2,026 um). The buffer's input is the gate at
the end of a metal2 wire of about 460 um: ratio 850.23 against 200.

The detailed-routing stage's own antenna loop ended with this net alone
over the limit (848.17 on its routed database). The route-changes loop of
the post-route, ECO and hot-spot stages found it in each of its six rounds
and added one diode each time; the final chip carries 23 of them, every
one 35 to 95 um north of the gate,
where none relieves the metal2 piece at the gate. The band is a
placement blockage of 10% for global placement, and the detailed placer
keeps every cell out of it: the final chip has no cell of any kind in the
band, so its rows are empty and the row above it is full.

========  =========================================================  ======================
Run       What was run                                               Net after routing
========  =========================================================  ======================
ant-1     hotspot-3's database: the 23 diodes and the net's wire     metal2 ratio 553.63,
          removed, the router's global-route antenna repair (it      still over 200
          found no violation at that level), detailed route
ant-2     the same, with the partial placement blockages removed     no violation on the
          before the loop of the route-changes procedure             chip, no diode needed
========  =========================================================  ======================

ant-2 shows that the net reroutes within the rule in that state; it does
not show a diode landing in the band, since none was needed. The flow
change (flow/route_changes.tcl): the routing of the changed nets in the
post-route, ECO and hot-spot stages first removes the partial placement
blockages (the band and the two channel mouths), which serve global
placement alone, so that diodes can use those rows. Since 1e273a4 the
blockages come out with the fillers at the start of each of those stages
and are there again for filler placement alone (see Active density in
the band, below).

Clock slew: the divided clock's reset synchronizer
--------------------------------------------------

Sign-off's clocks check read 188.84 ps at the typical corner on
u_core.u_clk_rst.u_div_rst_sync.stage1_q (limit 150 ps); its second stage
read 147.6 ps. The divided clock drives 38 registers, too few for the
tree builder's sink clustering, so its tree is an H-tree of 8 leaves. The
leaf clkbuf_3_4__f_u_core.clk_div2 at (2,108 um, 1,013 um) drives four
output link registers at x 2,208 to 2,236 um and the synchronizer's first
stage at (1,750 um, 934 um): 0.22 pF of wire. The synchronizer's inputs are
a tie cell and rst_n, which spans the chip, so global placement left the
pair 360 um west of its domain; on release 1.0's chip it stood at
(1,841 um, 930 um).

The flow change (flow/placed.tcl): after global placement, the registers
of a reset synchronizer whose nearest other register on the same clock is
over 150 um away move beside that register, with their tie cell. On
flow-kit-1's placed database (run sync-1) this moves the divided clock's
pair 454 um and the row clock's pair 255 um; the others stay.

Clock skew: a branch round the column SRAM row
----------------------------------------------

checks-11 read skew 0.630 ns, the latest registers behind
clkbuf_leaf_641_clk_trunk_6_regs. On the routed chip with its extracted
parasitics at the slow corner:

==========================================  ============  =========
Pin                                         Arrival (ns)  Slew (ns)
==========================================  ============  =========
clkbuf_8_139__f_clk_trunk_6_regs/X          2.150         0.092
clkbuf_leaf_641_clk_trunk_6_regs/A          2.357         0.409
clkbuf_leaf_646_clk_trunk_6_regs/A          2.357         0.408
clkbuf_leaf_651_clk_trunk_6_regs/A          2.356         0.406
clkbuf_leaf_873_clk_trunk_6_regs/A          2.187         0.133
clkbuf_leaf_641_clk_trunk_6_regs/X          2.608         0.052
==========================================  ============  =========

The branch buffer clkbuf_8_139 stands at (1,744 um, 987 um), below the
column-axis SRAM row (y 1,001 to 1,120 um), and three of its five loads are
leaf buffers in the channel above the row. Its wire (0.25 pF) leaves the
driver south to y 821 um, runs east to x 2,369 um, north past the south
FIFO bank, and back west on metal5 at y 1,139 um: about 2 mm round the end
of the row, because the 20 um gaps between the SRAMs are full of the
array's own signals. The tree builder runs without its obstruction mode
(see flow/clock_trunk.tcl), so a branch buffer that fell on an SRAM was
legalized to the nearer side of its row. On that chip's tree after the
clock-tree stage, 64 spans from a clock driver to one of its loads meet a
macro.

The flow change (flow/clock_rows.tcl, called at the start of
flow/cts.tcl): a load whose span from its driver meets a macro moves to
the nearest net of the same tree at the same depth below its root whose
driver reaches it without meeting a macro, within the fanout limit of 8
and 200 um. Dummy loads of the tree builder stay.

============  =====================================  ======  ====  ================  ==========
Run           Database                               Moved   Kept  Insertion (ns)    Skew (ns)
============  =====================================  ======  ====  ================  ==========
clock-rows-1  flow-kit-1's tree, before the change   \-      \-    3.140             0.419
clock-rows-1  the same tree after the change         31      33    3.136             0.414
signoff-15    the clock-tree stage of 0952308        24      38    3.098             0.439
============  =====================================  ======  ====  ================  ==========

Insertion and skew here are the project's clock tree script on the
database after the clock-tree stage, with parasitics estimated from
placement, which do not see a detour; the routed figures are the ones
that count. The kept spans are branches with no net of their depth on
the load's side within reach, mostly between the upper levels of the
tree, and they can still detour.

Run grt-skew-1 timed the clock tree of both builds at the end of their
global-route stage (5_1_grt.odb), with the wires of a fresh global route
of the same database and the settings of flow/routing_layers.tcl, at the
slow corner in func, as the project's clock tree script counts it (core
clock sinks, registers behind the inverter from the falling edge). A
global route shows a detour that placement estimates do not:

==========================  ===============  ===============  ====================
Build                       Insertion (ns)   Skew (ns)        Worst clock pin slew
==========================  ===============  ===============  ====================
flow-kit-1 (e5932ae)        2.729 to 3.870   1.141            0.354 ns
signoff-15 (0952308)        2.666 to 3.146   0.480            0.086 ns
==========================  ===============  ===============  ====================

On flow-kit-1's build the divided clock's synchronizer read 0.186 and
0.174 ns there; on signoff-15's it is not among the five worst pins.
These are global-route estimates, not the routed figures that the
project's check and sign-off read.

Run grt-clock-1 repeated grt-skew-1 on signoff-15's database with
clock nets given a layer range of their own (set_routing_layers -clock
Metal2-Metal5), which in some versions of the router routes them ahead
of the signals. Every figure came out the same (skew 0.480 ns), so this
router gives the clock nets no such priority, and the flow was left as
it was.

signoff-15: the three on the new chip
-------------------------------------

signoff-15 is `make signoff` of 0952308 in a fresh clone with an empty
build folder on 8 threads. The flow ran from 08:30 to 11:19 UTC (2 hours
50 minutes): global route with no overflow, and the antenna loops of the
post-route stage (16 nets, then 1, then none), of the ECO stage and of
the hot-spot stage (none) ended clean. The detailed-routing stage's own
loop, which keeps the blockages, ended with 2 nets over the limit, which
the post-route stage cleared.

The whole command's antenna and clocks checks pass every item on the
chip; each fails only its item for the pending rows ``roc_chip:antenna`` and
``roc_chip:clocks:slew/*``, which the command asks to remove since nothing
fails under them. The rows are removed in the commit after this record,
so the run's own verdict is FAIL on those two stale rows. Its LVS
(lvs-15) passed all 20 items; its DRC had not ended when this was
recorded.

The project's clock tree check (checks-12, run by `make signoff`) on the
routed chip after the hot-spot stage: insertion 2.710 ns, skew 0.325 ns,
from 2.386 ns at u_packer.entry_pass_q[6] to 2.710 ns at the output
clock register; its failing case fails. Before the hot-spot stage (the
same script by hand on the ECO stage's database, run tree-eco-1) it read
insertion 3.057 ns and skew 0.669 ns. There the late registers sat
behind clkbuf_8_142 in the channel, fed from clkbuf_5_17_0 below the
column row by a wire of 0.33 pF: the crossing that the clock rule had
taken off the leaf level stood one level higher, where the level-5 nets
on the channel side had no room under the fanout limit. The hot-spot
stage moved 39 clock buffers, clkbuf_5_17_0 and its parent among them,
and routed their nets again, and the skew fell to 0.325 ns. The skew therefore still rests on the hot-spot stage's
rerouting of one detoured branch; a tree that never crosses an SRAM row
below its trunk would not.

Active density in the band
--------------------------

Run signoff-16 was `make signoff` of af622ec on signoff-15's build: it
redid the run before the hot-spot stage and the stage itself (92
straps, 14 of them cut back, 5,938 via stacks, 39 clock buffers moved),
and its project scripts gave the figures of checks-12. Beside it, run release-t2
ran the release bars (`make release`, a clone of af622ec with
signoff/pending emptied) on the same chip. They failed two checks:

- drc: rule AFil.g2, active density 24.18% in the 800 um window at x 400
  to 1,200 um, y 1,600 to 2,400 um and 24.31% in the window at x 800 to
  1,600 um, against the minimum of 25%. The chip's active density was
  36.24% against the 35% minimum; release 1.0's chip read 39.79%.
- record: 852 excepted endpoints against the 856 of runs/signoff.csv,
  which was recorded on flow-kit-1's chip (record-4). The record is
  written again on the new chip.

Every other check of the release bars passed, LVS among them. Since the
whole command's DRC runs the same density deck, signoff-16 was stopped.

The two windows cover the west half of the band above the row-axis SRAMs.
The band's rows hold almost no cells, and release 1.0's chip had no
fillers in them either, because filler placement leaves the rows of a
placement blockage empty; the chip's active fill, which keeps clear of
every cell outline, filled those rows instead (191,335 um2 of fill
squares in the first window). On the chip of 0952308 the blockages were
gone when the post-route, ECO and hot-spot stages placed their fillers,
so the rows filled with sg13g2_fill_2 cells, which hold no active area,
and the fill squares in that window fell to 20,580 um2.

=========  ==========================================================  =======================
Run        What was run                                                Window at x 400, y 1,600
=========  ==========================================================  =======================
fill-1     release 1.0's final GDS (a rebuild of f2df201), signoff-15's  80,691 and 141,768
           final GDS: cells in the window and active area               fillers; fill squares
                                                                        191,335 and 20,580 um2
fill-2     the routing stage's database of signoff-15's build: fillers  141,540 fillers with
           removed and placed again, blockages left out or put back     them left out, 80,710
                                                                        with them back
=========  ==========================================================  =======================

The flow change took three commits, each run on the build of signoff-15
(flow/route_changes.tcl):

- df3dc64 kept each partial blockage's box, maximum density and kind when
  the routing of the changed nets removed it, and created it again after
  the antenna rounds, before filler placement. Its post-route stage ran
  (signoff-17a), but the ECO stage stopped at its placement check
  (DPL-0033, two cells outside the rows): the post-route stage's antenna
  rounds had placed diodes in the band, the blockage came back over them,
  and the ECO stage legalized with it in place.
- 81d261a clears the rows in one procedure, roc_clear_rows, at the start
  of each of the three stages: fillers and partial blockages come out
  together before the stage legalizes, and roc_route_changes puts the
  blockages back before the fillers. `make signoff` of it (signoff-17b)
  built the chip: the post-route stage, the ECO stage, the run before the
  hot-spot stage and the stage itself from 14:49 to 16:16 UTC. Its GDS
  reads 41.8% active over the chip in the fill script's own count (38.0%
  on signoff-16's chip). The whole command's placement check failed on
  it: the final database held the blockages over 22 cells (diodes among
  them), and check_placement counts those outside the rows.
- 1e273a4 removes the blockages again once the fillers are placed and
  keeps their boxes in the block property roc_blockages, from which the
  next stage's roc_clear_rows takes them. A probe on the routing stage's
  database (fill-3: the two procedures with the router left out) placed
  80,710 fillers in the window at x 400, y 1,600, as release 1.0's chip
  has, left no blockage on the written database, and read the three
  boxes back from the property.

Cells and diodes placed in the band meanwhile stay. The change is an
input of the post-route, ECO and hot-spot stages, so a build redoes
those three and the run before the hot-spot stage.

On the chip of 81d261a the release bars (release-t3, with signoff/pending
emptied and the record of record-5) passed DRC without the kit's extra
rules, with 39.83% active over the die and no density marker, and every
other check but placement. hotspot-4 built the stages of 1e273a4 on a copy
of that build: its sealed and final GDS are equal to signoff-17b's under
strmcmp, and sign-off's placement check passes on its database
(place-chk-1). The kit's extra DRC rules have not run on this GDS.
