Release 1.1 runs
================

The runs that release 1.1 rests on, all on the chip of 1e273a4: the
design of e5932ae, built by the flow of 1e273a4 (run hotspot-4, see
runs/flow_misses.rst). Commit 2a08d7d changes only the README and the
runs table after 1e273a4, a72ad1c changes only the views' electrical
report, and the release commit c95167a is a72ad1c with signoff/pending
emptied, so every stage of that build is kept for 2a08d7d and a72ad1c
(`make stage-status` gives cts to hotspot as kept, with the stamps of
hotspot-4), and the release bars, which read no stage, run on it for
c95167a. Times are UTC on 2026-12-25, on the 15-core machine.

signoff-18 (whole make signoff of 2a08d7d on the build of hotspot-4)
--------------------------------------------------------------------

`make NUM_CORES=8 signoff` of 2a08d7d in a clone whose build folder
holds hotspot-4's stages. `make stage-status` gave every stage from cts
to hotspot as kept, and so did the run. The whole command ran from 18:57
to 23:13::

  PASS  placement    3 of 3 items passed, 90 s
  PASS  slack        63 of 63 items passed, 158 s
  PASS  ir           2 of 2 items passed, 503 s
  PASS  lvs          20 of 20 items passed, 1452 s
  PASS  drc          3 of 3 items passed, 15384 s
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=118.02 period_ns=7.5 setup_slack_ns=0.24974 hold_slack_ns=0.10995 timed_endpoints=63442 exceptions=20 excepted_endpoints=852 max_delays_ns=7.5
  SIGNOFF PASS roc_chip: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check passes its items; the lock is not applicable in a clone
outside the project's folder (lock-2 compares it). DRC ran with the
kit's extra rules: decks 0 and 4, flat on one thread each, took 3.6 and
4.1 hours (19:04 to 22:41 and to 23:13). The density deck reads active
39.83%, GatPoly 20.16%, Metal1 to Metal5 41.93% to 48.75%, TopMetal1
42.67% and TopMetal2 36.96%, and marks no rule.

The project's scripts beside the command are checks-14, below. The
steps after it are views-8: the IR limit (VDD 0.540%, VSS 0.415%), its
failing case, the hot-spot comparison (68 of 68 and 63 of 63 cleared,
none new), the IR maps and the BIST on the final netlist (all 14 SRAMs
pass) passed, and then the views' check failed::

  views: timing/flow/func/fast_1p32V_m40C/electrical.rpt is missing or empty
  views: timing/flow/shift/fast_1p32V_m40C/electrical.rpt is missing or empty
  views: timing/flow/bist/fast_1p32V_m40C/electrical.rpt is missing or empty
  views: timing/kit/func/fast_1p32V_m40C/electrical.rpt is missing or empty
  views: timing/kit/shift/fast_1p32V_m40C/electrical.rpt is missing or empty
  views: timing/kit/bist/fast_1p32V_m40C/electrical.rpt is missing or empty
  make: *** [Makefile:296: signoff] Error 2

The six reports list slew, capacitance and fanout violators, and this
chip has none at the fast corner (each summary counts 0 of each), so the
timer wrote an empty file, which the check takes for a missing view.
Earlier chips had violators there. a72ad1c makes each report open with
a line naming its mode and corner and end with a line saying that no pin
violates where the counts are 0; one session of it on this chip (func,
fast corner) wrote both lines and the six counts of 0, and the slow
corner's report lists its 19 pad pins under the first line.

checks-14 (the project's scripts beside the command of signoff-18)
------------------------------------------------------------------

The scripts that `make signoff` runs beside the command, on the final
database of hotspot-4's chip, each with its failing case:

=====================  =====================================================  ==================================
Script                 Result                                                 Failing case
=====================  =====================================================  ==================================
reset_x                82 checks in reset, 1,797 after release, 0 failed      101 failed, FAIL
clock_tree             insertion 2.693 ns (limit 3.5), skew 0.310 ns (0.6)    fails a limit below its insertion
scan_shift             16 of 16 chains, 6,778 flops, 0 mismatches             chains 3, 5 and 12 fail at shift
                                                                              425 and 426
virus_power            virus 118.67 mW against workload 110.66 mW (+7.2%);    swapped runs FAIL
                       92.51 against 90.67 mW without the pads (+2.0%)
hot-spot comparison    its cases on the before run's voltages: a copy with    left: 1 hot spot not cleared, FAIL;
                       every hot spot cleared passes (VDD 68, VSS 63)         broken: 2 rails not compared, FAIL
bist_final             failing case: the netlist copy with one SRAM broken    fails on that SRAM alone
=====================  =====================================================  ==================================

The figures equal those of checks-13, on the same chip.

views-9 (the steps after the command, on a72ad1c)
-------------------------------------------------

The second half of `make signoff` (`make check-ir check-ir-cases
check-hotspots ir-maps views`, with the final database's names that
`make signoff` passes), and `make views-cases`, on a72ad1c in the clone
of signoff-18 and on its build, 23:35 to 23:48. Every step passed:

- IR limit: VDD 6.48 mV (0.540%) at clkbuf_leaf_595_clk_trunk_6_regs,
  VSS 4.98 mV (0.415%) at _91927_, every rail within 1.6%; its failing
  case (a copy with a pin at 2.5% and a broken VSS line) fails.
- hot-spot comparison against the before run: 68 of 68 VDD and 63 of 63
  VSS hot spots cleared, no other tile at or above the bound
  (runs/ir_hotspots_table_release11.rst, runs/ir_hotspots.rst).
- IR maps before and after the stage, on one scale (the VDD pair is in
  runs/).
- BIST on the final netlist: ``bist_final: all 14 srams pass on the
  final netlist``.
- views: every view is there and not empty, and each timing summary
  holds every figure. The electrical reports of the fast corner read
  ``no pin violates a slew, capacitance or fanout limit``. `make
  views-cases` fails its broken folders as before.

Timing of the views (OpenRCX parasitics of the final database, 5% OCV,
setup uncertainty of the SDC; ns, and counts of violating endpoints and
pins), from build/views/INDEX.txt::

  liberty  mode   corner              setup      TNS viol.     hold      TNS viol.  slew   cap  fan.
  flow     func   slow_1p08V_125C     0.250    0.000     0    0.360    0.000     0    19    19     0
  flow     func   fast_1p32V_m40C     2.556    0.000     0    0.110    0.000     0     0     0     0
  flow     shift  slow_1p08V_125C     2.398    0.000     0    0.378    0.000     0    19    19     0
  flow     shift  fast_1p32V_m40C     6.658    0.000     0    0.136    0.000     0     0     0     0
  flow     bist   slow_1p08V_125C     0.250    0.000     0    0.360    0.000     0    19    19     0
  flow     bist   fast_1p32V_m40C     2.556    0.000     0    0.110    0.000     0     0     0     0
  kit      func   slow_1p08V_125C     0.087    0.000     0    0.317    0.000     0    19    19     0
  kit      func   fast_1p32V_m40C     2.533    0.000     0    0.061    0.000     0     0     0     0
  kit      shift  slow_1p08V_125C     2.382    0.000     0    0.351    0.000     0    19    19     0
  kit      shift  fast_1p32V_m40C     6.645    0.000     0    0.107    0.000     0     0     0     0
  kit      bist   slow_1p08V_125C     0.087    0.000     0    0.317    0.000     0    19    19     0
  kit      bist   fast_1p32V_m40C     2.533    0.000     0    0.061    0.000     0     0     0     0

The typical corner's rows are left out here; no endpoint fails there
either. With the kit's current standard-cell Liberty the chip meets
setup by 0.087 ns and hold by 0.061 ns; on signoff-15's chip the same
reports gave 0.116 and 0.052 ns (kit-liberty-3), and release 1.0's chip
missed setup by 0.089 ns (views-5). The 19 slew and capacitance pins at
the slow and typical corners are the output pads' pins that face the
board, whose Liberty limits lie below the 5 pF board load (see the
specification, which sets that load); sign-off holds them to their
delay tables instead.
The worst path of the kit's slow corner in func (setup.rpt, read in
full) runs from the column SRAMs' copy of the datapath reset,
u_core.u_cfg.dp_reset[1], through eight logic gates, four placement
buffers and three hold cells to the memory enable A_MEN of the column
SRAM of slot 4, and arrives at 9.362 ns against 9.449 ns required. The
three sg13g2_dlygate4sd3_1 hold cells (hold24568, hold24421, hold24569) take 1.81 ns of that
arrival: the hold repair put them on the SRAM's enable input, and they
are what leaves the kit's setup margin at 0.087 ns. The next groups'
worst paths start at the ghost resolver (resolved_pass[7], +0.130 and
+0.162 ns).

bist-power-4
------------

The power of the bench's bist run on this chip, against the virus's:
runs/bist_power.rst. The BIST draws 21.7% more core power than the virus
(112.61 against 92.51 mW without the pads); with the pads the virus is
the larger load, by 0.5%.

release-2 and release-3 (release bars on the build of hotspot-4)
-----------------------------------------------------------------

release-2 is `make release` in a clone of 96197bf, a commit made for the
run (2a08d7d with signoff/pending emptied) and not landed, whose build
folder is that of hotspot-4 and signoff-18, started once the whole
command of signoff-18 had begun its DRC, 19:23 to 19:51 (28 minutes)::

  PASS  drc          3 of 3 items passed, 1470 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  lvs          20 of 20 items passed, 1668 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=118.02 period_ns=7.5 setup_slack_ns=0.24974 hold_slack_ns=0.10995 timed_endpoints=63442 exceptions=20 excepted_endpoints=852 max_delays_ns=7.5
  SIGNOFF PASS roc_chip: 30 passed; not applicable: lock, rebuilt, levels, faults

Every other check passes its items, placement 3 of 3 among them. The
clone lay outside the project's folder, where the command finds no lock
to compare (the command prints that no lock is there), so release 1.0's
31 checks are 30 here. The lock was compared in a run of its own:
`signoff run signoff/roc_chip.toml --only lock` in a clone beside the
lock gives ``PASS lock 3 of 3 items passed``, for 96197bf and for the
release commit c95167a (lock-2). The release bars leave out the kit's
extra DRC rules at this size; the whole command of signoff-18 runs them.

release-3 is `make release` of the release commit c95167a, in a clone on
the same build, once views-8 had failed:

23:35 to 23:58 (23 minutes)::

  PASS  placement    3 of 3 items passed, 105 s
  PASS  drc          3 of 3 items passed, 1244 s
  PASS  lvs          20 of 20 items passed, 1373 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=118.02 period_ns=7.5 setup_slack_ns=0.24974 hold_slack_ns=0.10995 timed_endpoints=63442 exceptions=20 excepted_endpoints=852 max_delays_ns=7.5
  SIGNOFF PASS roc_chip: 30 passed; not applicable: lock, rebuilt, levels, faults

report.json gives release true. Every check passes its items, with the
figures of release-2 and signoff-18; the lock is compared by lock-2.


rebuild-1 (the flow from an empty build folder, fresh clone)
------------------------------------------------------------

The clone held 2a08d7d with two changes of the flow's Tcl that share code
and are meant to change no result: the clock-tree stage's trunk rule
takes the macro list and the span test from flow/clock_rows.tcl in place
of a test of its own, and the routing of changed nets destroys the
placement blockages that it created in place of searching the block for
them (0fcf225 lands them on main). `make NUM_CORES=8
hotspot` in that clone with an empty
build folder ran every stage from synthesis to the hot-spot stage, 19:02
to 21:37 (2 hours 35 minutes, beside signoff-18's command and release-2).
Against the build of hotspot-4:

- the synthesized netlist and the databases of floorplan, placement, the
  clock tree, global route and detailed route are equal byte for byte;
- the DEF, netlist and SDC of the post-route, ECO and hot-spot stages
  are equal byte for byte, their SPEF differs in the date line alone,
  and their databases differ in 24 to 32 bytes;
- the before run's rail voltages (VDD and VSS) are equal byte for byte;
- the hot-spot stage made 92 straps (14 cut back), 5,938 via stacks and
  37 clock buffer moves, as in hotspot-4;
- strmcmp finds the final GDS equal to hotspot-4's (exit status 0, no
  difference listed). On the ECO stage's GDS against the final one it
  lists 184,403 lines of difference and exits with 1.

So a clean build of the flow gives the chip of release 1.1, and the two
changes leave it as it is. The whole command has not run on
this build.

band-cells-1 (cells in the boxes of the partial placement blockages)
--------------------------------------------------------------------

An OpenROAD script run by hand on the final database of hotspot-4's
chip read the boxes that the block property roc_blockages keeps and
listed every cell other than a filler, decap, pad or SRAM whose outline
meets one, with how far it reaches in from the box's nearer edge::

  band_cells: 3 boxes
  box 461.7 1130.5 501.7 1562.5 density 50.0 soft 0
  box 1942.5 1130.5 1982.5 1562.5 density 50.0 soft 0
  box 461.7 1701.3 1924.7 2001.3 density 10.0 soft 0
  band_cells: 22 cells under the boxes

The 22 cells are 6 sg13g2_buf_1, 5 sg13g2_nand2_1, 3 sg13g2_inv_1, 2
sg13g2_o21ai_1, 2 sg13g2_dlygate4sd3_1, 2 sg13g2_antennanp, 1
sg13g2_a21oi_1 and 1 sg13g2_xor2_1: 15 in the west channel mouth, 4 in
the east one and 3 in the band above the row-axis SRAMs (ANTENNA_192,
ANTENNA_193 and post_route_delay_295). None reaches more than 3.94 um
into its box, so they stand at the boxes' edges, where the post-route,
ECO and hot-spot stages legalize with the blockages out. This is the
count of sign-off's placement check on signoff-17b's chip, whose GDS
equals this one.

hotspot-5 (the run before the hot-spot stage and the stage, on main)
--------------------------------------------------------------------

`make NUM_CORES=8 hotspot` of 2c999c0 on rebuild-1's build, from 00:10
UTC on 2026-12-26: every stage up to the ECO stage was kept, and the run
before the hot-spot stage and the stage itself ran again, because
signoff/pending, an input of that run, was written again after the
release. It was still in the chip fill at 00:44 and had not ended when
this was written, so no result of it is recorded.
