Sign-off runs
=============

Each run is the sign-off command on the whole chip, in modes func, shift
and bist at the slow, typical and fast corners, with the parasitics that
it extracts from the routed database itself.

signoff-1 (RTL of f2229f5, flow's routed database)
--------------------------------------------------

The first whole run read the flow's own routed database and GDS, before
any repair on extracted parasitics. Every check of function, logic,
placement, the grid, routing, antennas, power and IR passed. The timing
checks did not::

  slack       setup func slow_1p08V_125C -1.5875 ns, 243 endpoints
              recovery func slow_1p08V_125C -0.265 ns
              hold func fast_1p32V_m40C -0.025 ns, shift hold down to -0.127 ns
  electrical  slew 43 pins, worst 3.22 ns against a limit of 2.507 ns
              capacitance 8 pins

The DRC and LVS decks had not finished when the session that ran them
stopped, so neither has a result from this run.

Three causes were found in the reports.

* Setup. The deepest paths ran from the candidate stores' count table
  through the count select to the store decision. The RTL now takes each
  bin's group of 16 counts into a register one cycle ahead, in the read
  cycle before the write cycle that uses it.
* Recovery. The core reset left its synchronizer on chains of about a
  dozen sg13g2_buf_1 that repair had built for fanout alone. The tree
  stage now sizes every buffer of a reset tree to sg13g2_buf_8 before its
  timing repair.
* Slew, capacitance and the remaining setup. Long nets on x1 drivers
  reached 2 ns of slew inside the kit's slow-corner limit, which repair
  accepts, and cost up to 1.6 ns of delay. The flow now bounds
  transitions at 1 ns once the tree is built, and repairs slew,
  capacitance, setup and hold once more on the flow's extracted
  parasitics after routing, with the changed nets routed again.

A partial run (slack, electrical and parasitics only) on the database of
that post-route repair, still on the RTL of f2229f5, gave -1.0844 ns of
setup on 48 endpoints, -0.18 ns of recovery and no hold miss, and still
broke the capacitance limit on the SRAMs' data outputs (70 fF against
64 fF). Its slew misses were on SRAM inputs at the typical corner.

signoff-2 (commit 86aaeb7, RTL of 933df07, partial)
---------------------------------------------------

The flow ran from synthesis to the post-route repair in one pass on eight
threads: placement 4 minutes, the tree and its hold sessions 2, global
route 5 with no overflow, detailed route 34 (23,859 violations in the
first round, none after the seventh), post-route repair and the new
routing of 1,509 nets 20. Every check but bench, coverage, mutants, DRC
and LVS was run on its database, with the working tree's bench left out
because it was being changed. Function, logic, placement, the grid,
routing, power, IR, clocks and the SDC passed, and three checks failed::

  antenna     net21661 on Metal2 at post_route_delay_110/A (ratio 273.12, at most 200.00)
  electrical  slew/func/slow_1p08V_125C: 37 pins over; worst
              u_core.u_cand_col.g_slot[3].u_sram.u_macro/A_DIN[11] 2.393 ns (at most 0.5952)
  slack       setup/func/slow_1p08V_125C: -0.34585 ns, u_core.u_cand_row.read_count_q[1]
              to u_core.u_cand_row.cnt_cleared[2]; 18 of 14266 endpoints miss, by 2.988 ns in all

The run's static drop at the virus load was 0.659% on VDD (7.91 mV) and
0.504% on VSS, and hold, recovery and removal were met in every mode.

* Antenna. The post-route stage's antenna loop stopped after three rounds
  with one net of four left over the limit. It now runs up to six.
* Slew. 33 of the 37 pins were SRAM inputs driven by the delay cells that
  the post-route stage puts in front of short scan-shift hold endpoints.
  Each cell was placed at its instance's origin, which for an SRAM lies
  up to 700 um from the pin, so a dlygate4sd3_1 drove 0.28 pF. The cell
  now goes to the pin itself, and slew and capacitance are repaired again
  after the cells are in.
* Setup. The cleared-hit counter of the row store added the stores'
  pending count and the parity-checked valid count in one 11-bit adder
  after the parity tree (26 levels). The RTL now registers the two terms
  and adds them a cycle later. The other misses, from u_cfg.phase into the
  resolver's column addresses (-0.206 ns), had been repaired to +0.11 ns
  on the flow's nominal extraction, and sign-off's maximum RC is 1.12
  times that. The post-route repair now keeps a setup margin of 0.4 ns.

signoff-3 (RTL of afde3e9, run flow-3, the post-route database)
-----------------------------------------------------------------

The first whole run on the frozen RTL, in every mode at every corner,
read the routed, sealed and filled chip of flow-3 before the ECO stage.
Bench, coverage, mutants, the netlist simulations (BIST included, from
three random starts and from all ones), equivalence, crossings, placement,
the grid, routing, antennas, power, IR, clocks and the SDC passed.
Setup missed on one endpoint and slew on 18 SRAM input pins::

  slack       setup/func/slow_1p08V_125C: -0.00442 ns, u_core.u_cfg.read_bin[4]
              to u_core.u_cand_col.next_read_group_q[7]; 1 of 14326 endpoints miss
  electrical  slew/func/slow_1p08V_125C: 18 pins over; worst
              u_core.u_cand_row.g_slot[2].u_sram.u_macro/A_BIST_ADDR[0] 1.265 ns (at most 0.5952)

The DRC decks of this run were read from their own report databases
while two of them (the NWell and latch-up rules) were still running after
90 minutes. The front-end, well and density-of-Activ decks found nothing.
The back-end deck and the density deck found errors::

  metal5_filler_Offgrid  30,480   metal4_filler_Offgrid  29,804
  metal3_filler_Offgrid  26,060   metal1_filler_Offgrid   9,312
  Pad.fR_M2 665, Pad.fR_TM2 142, Pad.fR_M3 100, Pad.fR_M4 100
  M2Fil.h  Metal2 23.871 to 24.741% in windows (400,800)-(1200,1600),
           (800,800)-(1600,1600) and (1200,800)-(2000,1600), limit 25%

The off-grid shapes are the chip fill's metal squares, which the fill
script places on a grid of their own in every gap, so their origins fall
off the 5 nm drawing grid. Pad.fR is the recommended minimum exit length
of 7 um of a pad's connection on each metal. The Metal2 windows lie over
the channel and the east end of the SRAM cluster, where the kit's fill
and the chip fill left Metal2 just under the minimum. None of these is
mended yet, and none is listed in signoff/pending.

===================================  ==========  ==========
Figure                               signoff-2   signoff-3
===================================  ==========  ==========
worst setup, slow corner (ns)        -0.346      -0.004
setup endpoints missed (func)        18          1
worst hold (ns)                      +0.008      +0.116
slew pins over, slow corner          37          18
antenna nets over                    1           0
IR drop VDD, VSS (%)                 0.66, 0.50  0.63, 0.49
total power at the virus load (mW)   112.8       111.6
===================================  ==========  ==========

The 18 slews sit on long nets from sg13g2_buf_1 to buf_4 drivers across
the SRAM rows. The flow's own final extraction reads them over as well
(1.13 ns on the worst), so the post-route repair_design left them, either
because it sizes on estimated wires or because the nets were routed again
after it. The ECO stage swaps such drivers for sg13g2_buf_8 on the routed
database and routes their nets again.

signoff-eco and signoff-4 (RTL of afde3e9, the ECO database)
-------------------------------------------------------------

The ECO stage read the post-route database with the flow's extraction
and swapped every buffer that left an SRAM input above 80% of its
0.595 ns limit::

  [INFO FLW-0080] sg13g2_buf_1 wire24834 drives u_core.u_cand_col.g_slot\[2\].u_sram.u_macro/A_ADDR[1] at 1.129 ns
  [INFO FLW-0080] sg13g2_buf_1 wire24841 drives u_core.u_cand_row.g_slot\[2\].u_sram.u_macro/A_BIST_ADDR[0] at 1.146 ns
  [INFO FLW-0081] 17 sram input drivers took the 8x size
  [INFO FLW-0082] 33 nets to route again

Detailed routing of the 33 nets ended at zero violations, and one antenna
round (5 diodes) left no net over the limit. A partial sign-off of the
database (signoff-eco: placement, routing, antenna, parasitics, slack,
electrical, clocks, IR and power) passed electrical in all 28 items. Setup
still misses on the same endpoint, now by 7 ps::

  setup/func/slow_1p08V_125C: -0.007407 ns, u_core.u_cfg.read_bin[4]
  to u_core.u_cand_col.next_read_group_q[7]; 1 of 14326 endpoints miss

The path leaves the register file under the north pads, forms the next
read bin (an increment of read_bin), selects the group of 16 counts and
then crosses the core through five wire buffers to the column store's
group register south of the lower SRAM row. Registering the next read bin
beside the column store would end it, an RTL change that this report
would justify; it is not made yet.

The whole run on the ECO database, signoff-4, passed every check but
two. Electrical now passes in all 28 items, LVS passes (20 items, in 23
minutes), and the static drop is 0.631% on VDD and 0.493% on VSS at the
virus load of 111.6 mW. Setup misses by 7 ps on the one endpoint above,
in func and bist, and stands in signoff/pending.

Its DRC decks read the same fill and pad ring, and the decks that ended
reported what signoff-3 had. The session stopped before the NWell and
latch-up decks (the kit's extra rules) ended, so the run has no DRC
verdict.

eco-2 and signoff-5 (commit 7804ba1, RTL of afde3e9)
----------------------------------------------------

The flow extraction read the missed path at +0.39 ns, 0.40 ns above
sign-off. The ECO stage now repairs setup to a margin of 0.5 ns on that
extraction after the SRAM driver swap, by sizing up and pin swaps alone,
so that no cell is added::

  worst slack max 0.37
  [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 1 instances.
  worst slack max 0.51
  [INFO FLW-0083] 19 cells changed size

The 40 nets of the changed cells were routed again with no violation
after four rounds, and one antenna round put in one diode. The stage's
count of nets to route read 0 in this run, since the resizer had already
taken their wires; the count was mended in f17df41 with the same set of
wires destroyed.

The chip fill now moves every fill instance onto the 5 nm grid, and gave
Metal2 squares of 3.0 and 1.0 um at 0.45 um spacing in place of 2.0 and
1.0 um at 0.5 um.

The whole run passed every check but DRC. Setup is met by 0.123 ns in
func and bist at the slow corner, hold by 0.117 ns (shift, fast corner),
electrical in all 28 items, LVS in 20 items (1451 s), and the static drop
at the virus load was 0.631% on VDD. The bench of this run still had the
virus of 4,800 bins.

Of the DRC decks, the back end found only the pad exits (Pad.fR, which
sign-off notes and does not count), so the grid errors are gone. The
density deck still failed, and the wider Metal2 squares had made it
worse, because fewer of them fit in gaps between 3.9 and 3.0 um::

  M2Fil.h  Metal2 23.697% (400,800)-(1200,1600), 23.213% (800,800)-(1600,1600)
           and 24.063% (1200,800)-(2000,1600), limit 25%

A fill experiment on the window (800,800)-(1600,1600) showed that the
kit's Metal2 fill, which keeps 1 um from wires, takes room that a denser
pattern fills better. The project's fill of 37e3616 deletes the kit's
Metal2 fill cells and places 5.0 um squares 2.0 um apart, then 2.0 um
squares and 1.0 um bars, 0.45 um from metal:

=====================================  ==========  ==========  =========
Metal2 in (800,800)-(1600,1600)        signoff-4   signoff-5   37e3616
=====================================  ==========  ==========  =========
kit fill, then the project's fill (%)  23.863      23.213      \-
project's fill alone (%)               \-          \-          26.21
lowest and highest window (%)          23.9, \-    23.2, \-    26.2, 49.9
=====================================  ==========  ==========  =========

The 37e3616 figures come from the project's own window measurement on
the final GDS, not from the kit's deck, which reads them in signoff-6.


signoff-6 (commit 37e3616, RTL of afde3e9)
------------------------------------------

The run reads the database of eco-2 with the Metal2 fill of 37e3616 and
the bench of that commit, whose counters run now drives BAD_PACKETS to
saturation in test mode and whose virus holds its load for 20,000 bins.
Every check but DRC and LVS had passed within nine minutes. Timing is
that of signoff-5, and the mutants check now leaves two survivors (96.7%
of all and 95% of control mutants caught)::

  note: survivor 3 (all): rtl/out_link.sv:76: u_core.u_out_link.sent_head_seen_q inverted
  note: survivor 107 (control): rtl/mbist.sv:154: u_core.u_mbist.bist_running stuck at 1 in 'if (wait_q == 3'd0) begin'

The power analysis gives 118.2 mW at the virus load, and the static drop
is 0.646% on VDD and 0.505% on VSS. LVS passed in 20 items (1328 s).

The density deck is clean (Metal2 44.28% of the chip, every window above
25%), and so are the front-end, well and back-end decks but for the pad
exits that sign-off does not count, and the extra decks 1, 2, 3 and 5.
The extra deck 0 (flat, one thread, started at 01:03) and the latch-up
deck of extra deck 4 had not ended when the machine was shut down at
about 03:30, and the run ended with them, so signoff-6 gave no verdict.

A run of the same extra0 deck outside sign-off (deep mode, four threads,
48 minutes) on this GDS found one rule broken::

  GFil.j  24,241  Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18

The chip fill placed its gate poly bars (5.0 by 2.0 um on a 6 by 3 um
grid) and its active squares (4.4 um on a 5 um grid) independently, so
most bars crossed an active square and ended inside it or less than
0.18 um beyond it. The fill of commit 18fea22 puts a 4.0 um poly square
inside every active square, 0.2 um from its edges, in one fill cell, so
no active edge lies under poly. The deck's filler rules (AFil.a to AFil.i
and GFil.a to GFil.j), cut from the generated extra0 deck with its own
preamble and run alone in deep mode, found no marker on the GDS of run
signoff-7, which holds that fill, and 24,241 GFil.j markers, the count
above, on the same database filled by the chip fill of 5a5452e. The
script reports gate poly at 17.9% of the chip, and the kit's density deck
in signoff-7 reads 17.03% (15% minimum).

clean-1 (make signoff from a clean checkout of 5a5452e)
-------------------------------------------------------

`make signoff NUM_CORES=8` ran in a fresh clone with an empty build
folder. It rebuilt synthesis, the floorplan, placement, the tree, routing,
the post-route repair, the ECO stage and the seal ring and fill in 78
minutes (01:53 to 03:11 on this machine), and its final database is
byte for byte the one that signoff-6 read (the same MD5 for 6_final.odb
and for 6_final.def). Its GDS holds the same cells, instances and shapes
as signoff-6's, by a comparison of every instance and shape, and differs
only in the order of records. The sign-off command that the target runs
next was stopped after a minute, to leave memory for the DRC decks of
signoff-6, so this run gives no verdict of its own. Of the project's
checks that follow it in the target, the clock tree check had passed on
the clean database when the machine was shut down; the rest had not
ended.

signoff-7 (make signoff from a clean checkout of 18fea22)
---------------------------------------------------------

`make signoff NUM_CORES=8` ran in a fresh clone of commit 18fea22 with an
empty build folder. The flow rebuilt every stage to the sealed and filled
GDS in 88 minutes (03:31 to 04:59), and the target then started the whole
sign-off command, in every mode at every corner. Every check but DRC and
record had passed within 23 minutes, with the figures of signoff-6::

  PASS  slack        63 of 63 items passed, 180 s
  PASS  gatesim      20 of 20 items passed, 334 s
  PASS  mutants      2 of 2 items passed, 426 s
  PASS  ir           2 of 2 items passed, 469 s
  PASS  lvs          20 of 20 items passed, 1337 s

The worst setup slack is +0.123 ns (func and bist, slow corner), the
worst hold slack +0.117 ns (shift, fast corner), and the static drop at
the virus load 0.65% on VDD and 0.50% on VSS. The mutants check leaves
the two survivors of signoff-6.

The kit's density deck is clean, with the chip at 35.99% active, 17.03%
gate poly and 44.28% Metal2. The front-end, well, back-end and extra decks
1, 2, 3 and 5 ended by 05:43 with no counted marker; the back-end deck's
1,207 markers are all Pad.fR, the kit's bond pad against its I/O cell,
which sign-off notes and does not count. The extra deck 0, flat on one
thread, started at 05:06 and ended at 08:30 (12,230 s) with no marker in
any of its rules, GFil.j included::

  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 12230.27 seconds

The latch-up deck of extra deck 4 ended at about 08:45, and the command
closed::

  PASS  drc          3 of 3 items passed, 13569 s
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for roc_chip: run once with --record, and commit it
  SIGNOFF FAIL roc_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check, new in this version of the command, holds the run's
main figures within 2% of runs/signoff.csv, which the command writes with
`--record`. The project had no such file. The extra deck 0 run outside
sign-off in deep mode on four threads, on the GDS that sign-off checked,
also found no marker (2,836 s).

The project's checks that the target runs after the command, on the same
clean build: the four-state reset check passes and fails its copy without
the out_valid reset; the clock tree check passes and fails a limit below
its insertion delay; scan shift passes all 16 chains and fails the broken
copy on chains 3, 5 and 12; the virus draws 118.82 mW against the
workload's 110.87 mW (92.66 against 90.87 mW without the pads) and the
check fails with the two runs swapped; the IR hot spots pass at 0.646%
on VDD and fail the copy with a low VDD pin and a broken VSS line. The
clock tree check reads an insertion delay of 2.786 ns and a skew of
0.384 ns. Every script passed, and the target then failed on the
command's verdict, as it is written to::

  make: *** [Makefile:225: signoff] Error 1

record-1 (the command's record of figures, on the build of signoff-7)
---------------------------------------------------------------------

`signoff run signoff/roc_chip.toml --only design,size,placement,bench,
routing,power,slack,constrained,exceptions,ir --record` on the build of
signoff-7 passed its ten checks in 5 minutes 41 seconds and wrote
runs/signoff.csv::

  N/A   record       16 figures were written to runs/signoff.csv, not compared

Its figures equal those of signoff-7 (setup slack 0.123066 ns, hold slack
0.11659 ns, power 118.176 mW, 56,833 cells, wire length 3.20073 m). The
file is the command's output and is committed as written.

record-2 (the record check against runs/signoff.csv, build of signoff-7)
------------------------------------------------------------------------

The same ten checks with the record check, `--only design,size,
placement,bench,routing,power,slack,constrained,exceptions,ir,record`,
on the build of signoff-7 with runs/signoff.csv of record-1 and a
pending row `roc_chip:record` for signoff-7's failure, in 6 minutes::

  FAIL  record       17 of 18 items passed, 0 s
          fail pending/*: nothing fails under the pending row roc_chip:record: remove the row

Every figure lies within its 2% of the file; the one failed item is the
pending row itself, which the command holds stale. The row is removed
and signoff/pending is empty again. This run is partial, so it is no
sign-off verdict.

signoff-8 (whole run on the build of signoff-7, commit 2a47d8c)
----------------------------------------------------------------

The whole command ran in a clone of commit 2a47d8c, whose only change to
signoff-7's inputs is the outline goal in the locked limits (die area at
most 7,250,000 um2) and runs/signoff.csv, on the build of signoff-7. It
started at 12:41 and ended at 16:21. Every check passed::

  PASS  slack        63 of 63 items passed, 134 s
  PASS  ir           2 of 2 items passed, 519 s
  PASS  lvs          20 of 20 items passed, 1268 s
  PASS  drc          3 of 3 items passed, 13171 s
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... die_area_um2=7.2469e+06 ... power_mw=118.18 period_ns=7.5 setup_slack_ns=0.12307 hold_slack_ns=0.11659 ...
  SIGNOFF PASS roc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die is 7,246,864 um2 against the goal of 7,250,000 um2. The figures
are those of signoff-7 and record-1. This is the first whole run that
signs off the chip, as it stands after the ECO stage. The project's own
scripts of `make signoff` were not run again with it. They passed on the
same build in signoff-7.

record-3 (the record written again for the hot-spot stage's chip)
------------------------------------------------------------------

The hot-spot stage moves the main figures past the record's 2%: setup
slack falls from 0.123 to 0.070 ns. The ten checks that give the figures
ran with `--record` on the stage's chip (hotspot-1, commit 8e1f107) and
passed, and runs/signoff.csv was written again in the same commit::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... wire_length_um=3.2012e+06 power_mw=118.21 period_ns=7.5 setup_slack_ns=0.069842 hold_slack_ns=0.11469 ...

The other figures are those of record-1 within 0.1% (wire length
3.2012 m against 3.20073 m, power 118.21 against 118.18 mW).

signoff-9 (whole run on hotspot-1, commit 8e1f107, stopped)
-------------------------------------------------------------

The whole command on the hot-spot stage's chip passed every check but the
decks within 23 minutes, the frozen check among them, and LVS after
1,376 s::

  PASS  slack        63 of 63 items passed, 174 s
  PASS  frozen       4 of 4 items passed, 288 s
  PASS  ir           2 of 2 items passed, 556 s
  PASS  lvs          20 of 20 items passed, 1376 s

The density deck, which ends first of the DRC decks, read the chip fill
short of active::

  Activ      Density % = 34.22%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 15.57%  [Min = 15.00%]

The stream holds every via array as a cell of its own, and the chip fill
kept its active and gate poly squares clear of every cell's outline, so
the stage's 5,342 TopVia2 arrays and 6,795 via stacks took active fill out
of the open core. The run was stopped before the extra decks ended, since
its DRC verdict was already a failure, and gives no verdict. Commit
3be9a1d keeps the device fill clear only of cells that hold a device
layer. scripts/density_margins.py on the refilled GDS (run density-2)
then reads every density rule met: active 39.79% (lowest window 28.76%,
highest 51.35%), gate poly 20.17%, TopMetal1 42.48% and TopMetal2 36.98%.

signoff-10 (whole run on hotspot-1 with the fill of 3be9a1d)
---------------------------------------------------------------

The whole command ran in a clone of commit 3be9a1d on the database of
hotspot-1 and the GDS refilled by 3be9a1d, from 15:39. The 28 checks
that had ended passed, as in signoff-9, the frozen check among them and
LVS after 1,742 s. DRC, and the goals and record checks that the command
runs after it, had not ended::

  PASS  frozen       4 of 4 items passed, 362 s
  PASS  ir           2 of 2 items passed, 718 s
  PASS  lvs          20 of 20 items passed, 1742 s

Its density deck is clean::

  Activ      Density % = 39.79%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 20.17%  [Min = 15.00%]

The run was ended by the machine's stop at the end of the session, with
the kit's extra deck 0 and latch-up deck still running, so it gives no
verdict. Its main deck had ended, and its back-end report
(drc/back.lyrdb) holds 88 markers besides the 1,207 Pad.fR markers of the
bond pads that sign-off does not count::

  TM2.b   8   TopMetal2 spacing, 0.49 um, at y = 663, 688 and 1,318 um
  TV2.a  45   TopVia2 size, 0.9 by 1.415 um (two cuts on one another)
  TV2.b  35   TopVia2 spacing, 0.775 um

All lie on the core ring's east and west sides (x = 322 to 347 um and
2,345 to 2,370 um), at the ends of eight TopMetal2 straps of the hot-spot
stage: each ran from ring to ring over or beside a pad's feed into the
ring (13.3 um wide on TopMetal2 with its own TopVia2 array), and where
the two overlapped their via arrays of different pitch fell on one
another. The chip of hotspot-1 therefore fails DRC. Commit eb04933 keeps
every strap clear of the supply shapes already on its layer and cuts it
back to its net's stripes where a feed comes near (runs/ir_hotspots.rst,
run hotspot-2).

signoff-11 (whole run on hotspot-2, commit eb04933)
---------------------------------------------------

The whole command ran in a clone of eb04933 on the build of signoff-7
with the chip of hotspot-2, from 19:07 to 00:42 (5 hours 36 minutes, with
release-t1 and the project's scripts beside it for the first hour)::

  PASS  frozen       4 of 4 items passed
  PASS  ir           2 of 2 items passed, 1185 s
  PASS  drc          3 of 3 items passed, 20121 s
  PASS  lvs          20 of 20 items passed, 2280 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS roc_chip: 31 passed; not applicable: rebuilt, levels, faults

DRC ran the main deck and the kit's extra rules; every lyrdb report is
empty but for the 1,207 Pad.fR markers of the bond pads, which sign-off
does not count. The record check passes against runs/signoff.csv of
record-3 (setup 0.069842 ns, hold 0.114694 ns, power 118.21 mW). The chip
after the hot-spot stage is signed off at this commit and run.

release-t1 (release bars on hotspot-2, commit eb04933, signoff/pending emptied)
----------------------------------------------------------------------------------

`signoff run signoff/roc_chip.toml --release` ran in a clone of eb04933
whose signoff/pending was emptied, on the build of signoff-7 with the
chip of hotspot-2, beside signoff-11, from 19:07 to 19:45 (38 minutes)::

  PASS  drc          3 of 3 items passed, 2061 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  lvs          20 of 20 items passed, 2278 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS roc_chip: 31 passed; not applicable: rebuilt, levels, faults

report.json gives release true and no check left out. Its main deck's
back-end report holds only the 1,207 Pad.fR markers, where signoff-10's
held 88 more at the straps' ends: the mend of eb04933 clears them. The
record check compares with runs/signoff.csv of record-3, whose figures
hotspot-2 repeats (setup 0.069842 ns, hold 0.114694 ns, power 118.21 mW,
wire length 3.2012 m). This is a trial and not release 1.0, which rests
on a clean build (README, Release 1.0).


mutants-1 and bench-1 (commit cdca1c2, RTL of afde3e9)
-------------------------------------------------------

From signoff-6 to signoff-11 the mutants check left the inverted head-word
flag of the output link as a survivor::

  note: survivor 3 (all): rtl/out_link.sv:76: u_core.u_out_link.sent_head_seen_q inverted

The flag is a copy of the link's sent-word flag one core cycle late, and
the FIFO frees a word in the cycle in which the sent-word flag is set and
its copy is not. In normal operation
the link's flags last two core cycles, and the inverted flag moves the free
one cycle later. At a full FIFO that changes which point is dropped, which
the scoreboard accepts as long as the loss words count it, and with one
point every two cycles it changes nothing, because the point due one cycle
after the launch is dropped and the next one is written either way. In test
mode the link runs on clk and its flags last one cycle, so with the flag
inverted the FIFO never frees a word and the link sends its first word
again and again. No bench run sent FIFO words in test mode, only status
words.

The resets run now carries the 36 ambiguous points of one bin through the
FIFO and the link in test mode, and checks each point once and in order and
the words back to back once the FIFO takes no more writes. The *Karachi-ROC
specification*, section Data flow, states the cycle in which a word frees
its place. With the mutant written into a copy of the RTL (the flag's next
value and reset value inverted), the resets run fails and every other run
passes::

  ERROR 138967.500 ns: test mode: 159 words from a bin of 36 points
  ERROR 138967.500 ns: test mode: word 1 is ambiguous pass 0 row 192 column 448 bin 12 held 0 (46070030), expected ambiguous pass 0 row 192 column 449 bin 12 held 0 (46070431)
  BENCH FAIL

mutants-1 is ``signoff run signoff/roc_chip.toml --only mutants`` and
bench-1 the same with ``--only bench,coverage``, both at cdca1c2::

  PASS  mutants      2 of 2 items passed, 338 s
          note: survivor 107 (control): rtl/mbist.sv:154: u_core.u_mbist.bist_running stuck at 1 in 'if (wait_q == 3'd0) begin', in the logic of u_core.u_mbist.bist_running
  PASS  bench        16 of 16 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 165 s

mutants.csv gives mutant 3 as caught by the resets run. The one survivor
left is the BIST mutant that proof-1 proves equivalent.

=====================================  ================  ======================
Figure                                 signoff-11        mutants-1, bench-1
=====================================  ================  ======================
mutants caught, all                    96.7% (29 of 30)  100% (30 of 30)
mutants caught, control                95% (19 of 20)    95% (19 of 20)
coverage, lines                        99.8%             99.8% (1,212 of 1,214)
coverage, branches                     99.8%             99.8% (417 of 418)
resets run, simulated time             136 us            140 us
all bench runs, rtl_simulation_s (a)   17.4 s            18.7 s
=====================================  ================  ======================

(a) Both on a machine busy with a chip build, the first at the commit before
cdca1c2, so the difference is mostly load. The runs stay well inside the
bench's 40 s.

release-1 (release bars on the clean build of signoff-12, commit 5decd57)
-------------------------------------------------------------------------

Commit 5decd57 is 15e430d with signoff/pending emptied, and nothing else.
`make release` ran in a clone of it whose build folder is that of
signoff-12, the clean `make signoff` of 15e430d, once the hot-spot stage
had written the final chip and the whole command had started beside it.
It ran from 05:20 to 05:52 (32 minutes)::

  PASS  drc          3 of 3 items passed, 1772 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  lvs          20 of 20 items passed, 1942 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS roc_chip: 31 passed; not applicable: rebuilt, levels, faults

report.json gives release true and no check left out. The command's
figures equal those of hotspot-2 and record-3 to the last digit: setup
+0.069842 ns (func and bist, slow corner), hold +0.114694 ns (func and
bist, fast corner), 3,201,179.67 um of wire, 118.21 mW at the virus load
and 0.543% of static drop on VDD. The clean build repeats the chip of
hotspot-2 in every figure that the command records; its GDS was not
compared with hotspot-2's, whose build is gone. The release bars leave
out the kit's extra DRC rules at this size, and the whole command of
signoff-12 runs them.

stamps-1 (flow stages kept by content, on a copy of signoff-12's build, commit 3b2c309)
------------------------------------------------------------------------------------------

The build folder of signoff-12 (flow results and the before run) was
copied with its dates into a folder of its own, under a fresh clone of
3b2c309. That build predates the stage records, so records matching its
results were written for every stage from the stamps of 3b2c309, as a
successful run writes them. `make stage-status` then gave every stage
from cts to hotspot as kept. Synthesis and placement show as current,
because `make signoff` never runs their own checks (the cell count and
the placement checks), whose outputs the records ask for.

Every tracked file of the clone was then touched, as a checkout laid anew
leaves them, and `make hotspot` ran in 13 seconds::

  stage cts kept: inputs unchanged (stamp 913de2d49c8f)
  ...
  stage ir-before kept: inputs unchanged (stamp f92723d0c416)
  stage hotspot kept: inputs unchanged (stamp 7a18d369b2e4)

Asked after that for the clock tree and routed databases, the flow's own
make found them up to date. It merged the routed chip's stream again
(15 seconds), which it does on every call, since that step depends on a
phony target of the flow.

A comment line was then added to the hot-spot stage's strap script, and
`make hotspot` kept every stage up to ir-before and redid the hot-spot
stage alone (`stage hotspot redone: inputs of hotspot changed`, 06:03 to
06:41 on 8 threads). Its database and DEF are byte for byte those of
signoff-12, its SPEF differs only in the date line, and strmcmp finds
its sealed and filled GDS equal to signoff-12's (and fails on the ECO
stage's GDS against it). The stage's record was written, and a last
`make stage-status` gave hotspot as kept.

The stages before cts were not run through their own targets on this
build, and the first `make signoff` from an empty build with the records
has not run.

signoff-12 (make signoff from a clean checkout of 15e430d, release 1.0)
-----------------------------------------------------------------------

`make signoff` ran in a fresh clone of 15e430d with an empty build folder,
on 8 threads. The flow rebuilt every stage in 2 hours 9 minutes: the
routed chip at 03:29, post-route repair at 03:43, the ECO stage sealed
and filled at 04:15, the before run at 04:22, and the hot-spot stage,
sealed and filled, at 04:56. The stage added the 100 straps of hotspot-2
(14 cut back, none left out), 6,795 via stacks and 610 TopVia1 arrays,
and moved 49 clock buffers. The whole command started at 04:56, with the
project's scripts beside it (checks-9), and ended at 09:16::

  PASS  frozen       4 of 4 items passed, 349 s
  PASS  ir           2 of 2 items passed, 693 s
  PASS  lvs          20 of 20 items passed, 1976 s
  PASS  drc          3 of 3 items passed, 15625 s
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS roc_chip: 31 passed; not applicable: rebuilt, levels, faults

Every figure that report.json records equals those of hotspot-2 and
release-1: setup +0.069842 ns, hold +0.114694 ns, 3,201,179.67 um of wire,
118.21 mW at the virus load and 0.543% (6.51 mV) of static drop on VDD.
The record check passes against runs/signoff.csv of record-3. DRC ran the
main deck and the kit's extra rules, split into six decks by this version
of the command (1.6d); decks 1, 2, 3 and 5 ended by 05:38, and decks 0
and 4 (one thread each) ran until 09:03 and 09:16 (14,147 s and 14,929 s). Every lyrdb report is empty
but for the 1,207 Pad.fR markers of the bond pads, which sign-off does
not count.

checks-9, the scripts beside the command, ended with the figures of
checks-8: the four-state reset check and its failing copy; clock
insertion 2.802 ns and skew 0.371 ns, and the failing limit; scan shift
through all 16 chains and the broken copy failing on chains 3, 5 and 12
alone; the virus at 118.85 mW against the workload's 110.89 mW (92.69
against 90.89 mW without the pads), and the swapped runs failing; the
failing cases of the hot-spot comparison and of the BIST simulation.
views-4, the scripts after the command, passed on the command's ir
folder: the drop limit (VDD 6.51 mV, 0.543%; VSS 4.95 mV, 0.413%) and its
failing copy, the hot-spot comparison against the before run of this
build (77 of 77 VDD and 56 of 56 VSS hot spots cleared, none new), the IR
maps, and `make views`, which built every view. The BIST simulation of
the final netlist passes all 14 SRAMs (zero-delay), and the views' timing
reports equal sign-off's: setup +0.070 ns (func and bist, slow corner),
+2.823 ns (shift), hold +0.115 ns (func and bist, fast corner), +0.118 ns
(shift), with the 19 board-facing pad pins over their Liberty slew and
capacitance limits as in views-3.

The make target ended with exit code 0 at 09:28.

signoff-13 (make signoff from an empty build at 7a8f9d5, with the stage records)
---------------------------------------------------------------------------------

`make signoff NUM_CORES=8` ran in the checkout of 7a8f9d5 with an empty
build folder, on a machine new to this build, from 10:58. It is the first
`make signoff` from an empty build with the stage records. Every stage
printed `redone: no record`, and each wrote its record when it ended::

  stage cts redone: no record
  stage grt redone: no record
  stage route redone: no record
  stage gds redone: no record
  stage post-route redone: no record
  stage eco redone: no record
  stage ir-before redone: no record
  stage hotspot redone: no record

The records were written for cts, grt, route, gds, post-route, eco,
ir-before and hotspot. Synthesis, floorplan and placement ran inside the
clock tree stage, as Kept stages describes, and `make stage-status
NUM_CORES=8` then shows them as current and cts and grt as kept. The flow
took 4 hours 15 minutes to the sealed and filled chip (15:13), against
2 hours 9 minutes in signoff-12 on the machine before. The hot-spot
stage's chip fill alone, a KLayout step on one thread, ran 51 minutes.

The hot-spot stage found the 77 VDD and 56 VSS hot tiles of signoff-12
and added the same 100 straps (14 cut back, none left out), 6,795 via
stacks and 610 TopVia1 arrays, and moved the same 49 clock buffers.
runs/layout.png drawn again from this build's sealed GDS is byte for byte
the picture committed from hotspot-2. The project's clock tree check
reads 2.802 ns of insertion and 0.371 ns of skew, as in checks-9, and
sign-off's timing sessions on the command's own parasitics (run views-5,
with the flow's Liberty) read setup +0.070 ns (func and bist, slow
corner), +2.823 ns (shift), and hold +0.115 ns (func and bist, fast
corner), +0.118 ns (shift), as signoff-12.

The whole command started at 15:13, beside the project's scripts. These
checks had ended when this record was written::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  structure    6 of 6 items passed, 64 s
  PASS  bench        16 of 16 items passed, 160 s
  PASS  placement    3 of 3 items passed, 178 s
  PASS  crossings    11 of 11 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 215 s
  PASS  antenna      1 of 1 items passed, 239 s
  PASS  coverage     3 of 3 items passed, 248 s
  PASS  parasitics   3 of 3 items passed, 321 s
  PASS  grid         11 of 11 items passed, 321 s
  PASS  electrical   28 of 28 items passed, 323 s
  PASS  slack        63 of 63 items passed, 354 s
  PASS  corners      15 of 15 items passed, 376 s
  PASS  clocks       33 of 33 items passed, 506 s
  PASS  constrained  26 of 26 items passed, 507 s
  PASS  exceptions   3 of 3 items passed, 508 s
  PASS  sdc          35 of 35 items passed, 510 s
  PASS  macros       11 of 11 items passed, 593 s
  PASS  frozen       4 of 4 items passed, 633 s
  PASS  gatesim      20 of 20 items passed, 642 s
  PASS  power        6 of 6 items passed, 740 s
  PASS  mutants      2 of 2 items passed, 838 s
  PASS  rtl          6 of 6 items passed, 848 s
  PASS  routing      5 of 5 items passed, 939 s
  PASS  ir           2 of 2 items passed, 1188 s
  PASS  lvs          20 of 20 items passed, 2574 s

The command's DRC, which took 4.3 hours in signoff-12, and the goals and
record checks after it had not ended, so this run has no verdict here,
and the scripts that follow the command (the drop limit, the hot-spot
comparison, the maps and the views) did not run. The static drop in the
command's ir folder is 6.51 mV (0.54%) on VDD and 4.95 mV on VSS, as in
signoff-12.

checks-10, the scripts beside the command, ended by 15:55 with the
figures of checks-9: the four-state reset check and its failing copy,
the clock tree check and its failing limit, scan shift through all 16
chains (the broken copy failing on chains 3, 5 and 12 alone), the virus
at 118.85 mW against the workload's 110.89 mW (92.69 against 90.89 mW
without the pads) with the swapped runs failing, and the failing cases
of the hot-spot comparison and of the BIST simulation. The make target
was then stopped, so that it would not start the scripts after the
command on a checkout that had moved on, and the command went on alone.

After this run the stamps changed (see Kept stages): the records of the
stages whose folders every variant shares moved to stamps/common, the
ir-before stage reads model/ and signoff/pending as well, and the stage
rule's text changed, so every stamp differs and a build made before that
commit redoes every stage once.

views-5 (the kit's standard-cell Liberty on the final chip)
------------------------------------------------------------

The timing script of the views ran on the database of signoff-13 after
the hot-spot stage, with the command's own parasitics of each corner
(build/signoff/parasitics), once with the flow's copy of the
standard-cell Liberty and once with the kit's own, one mode and corner
per session.

=====  ======  ====================  ===============  =============
Mode   Corner  Figure                Flow's Liberty   Kit's Liberty
=====  ======  ====================  ===============  =============
func   slow    setup (ns)            +0.070           -0.089
func   slow    setup TNS (ns)        0                -1.188
func   slow    endpoints failing     0                31
func   fast    hold (ns)             +0.115           +0.080
shift  slow    setup (ns)            +2.823           +2.809
shift  fast    hold (ns)             +0.118           +0.099
=====  ======  ====================  ===============  =============

bist reads as func in every figure. With the flow's copy the figures are
sign-off's. With the kit's copy the worst paths start at the
configuration's data-path reset register (u_core.u_cfg.dp_reset) and end
at the row candidate counters (u_core.u_cand_row.count_q[99] to [101]),
a high-fanout net on which the upper end of the kit's pin capacitance
ranges counts most. On the chip after the ECO stage, with the views' own
extraction, the kit's file had read -0.035 ns (views-1). The hot-spot
stage costs about 0.05 ns of setup with either file. Hold is met with
either.

density-3 (density windows of the final chip)
----------------------------------------------

scripts/density_margins.py ran on the density GDS that signoff-13's
command wrote (build/signoff/drc/density.gds) with two threads. Every
one of the 29 rules is met, and the figures equal density-2's on
hotspot-1 where both were read::

  Activ        2883883.29   39.79%      28.76%  1600,  400      51.35%  1200, 1200
  Metal2       3252622.88   44.88%      26.16%   800,  800      53.23%   800, 1892
  Metal3       3354840.01   46.29%      26.10%   400,  800      54.99%  1892,    0
  density_margins: PASS 29 rules met

The least margin of a windowed rule is on Metal3 (M3Fil.h, 1.10 points
in the window at 400, 800) and Metal2 (M2Fil.h, 1.16 points at 800, 800).
