Antenna diodes at the SRAM pins
===============================

The kit's antenna deck counts a diode, or a driver's diffusion, on every
layer once it joins the gate's net through any metal, and its limit with
a diode is a ratio of 20000. The router's antenna check reads an SRAM
input's gate area from the macro's LEF, but not the metal inside the
macro. The project's antenna check (``make check-antenna``,
scripts/antenna.mk) runs a copy of the kit's deck, made from the kit's
file at run time, in which a layer's metal counts towards a gate's ratio
unless a diode or driver already joins the gate on that layer, and every
gate is held to the limits without a diode: 200 for metal, 20 for vias.

The flow (flow/diodes.tcl) gives every SRAM input a diode of its own,
fixed after global placement on the free sites nearest the pin in the
first six rows outside the macro's keep-out. Every standard-cell input
that an SRAM output drives gets a diode beside its cell. Each stage that
edits the netlist (the hold sessions of the clock-tree and global-route
stages, post-route repair and the ECO stage) joins each diode to its
pin's net again where repair split the net, makes any that are missing,
and removes those whose pin is gone. The two rows beside each FIFO
bank's keep-out in the pockets east of the SRAM cluster are no longer
blocked, so that the bank's pins above the pocket have their diodes
there.

Runs
----

antenna-1
  ``make NUM_CORES=8 hotspot`` of 44bff27 with an empty build folder,
  09:42 to 12:28 UTC (2 hours 46 minutes). After global placement,
  1,388 SRAM inputs got a fixed diode each and none was left to the
  legalizer. The first hold session made 467 diodes for the cells that
  SRAM outputs drive, and joined 84 pin diodes again to the nets that
  placement repair had split in front of their pins. Later stages joined
  39 and then 84 again, and made 11. The hot-spot stage's final database
  has a diode on the net of each of its 1,850 pins. The farthest are
  36 to 39 um from their pins: the outermost pins of the end SRAMs,
  whose nearest free sites lie past the channel mouths' blockages. The
  detailed router ended every stage with 0 violations. Its sealed chip
  without fill (``make layout-picture``) equals runs/layout.png, which
  rebuild-2 drew, byte for byte.
antenna-2
  ``signoff run signoff/roc_chip.toml --only slack,antenna`` on
  antenna-1's chip: antenna 1 of 1 and slack 63 of 63 pass. Setup is
  +0.302 ns (func and bist, slow corner) and hold +0.097 ns (shift, slow
  corner), against +0.346 ns and +0.101 ns on release 1.2's chip
  (release-4).
antenna-3
  ``make check-antenna ANTENNA_THREADS=8`` on antenna-1's final stream,
  beside CI and antenna-2: 0 markers in 31 rules, PASS (14:29 to 15:01
  UTC).

``make check-antenna-cases`` (in ``make ci``) writes two small layouts with
tests/cases/antenna_cases.py: a gate of 0.2 um2 with 100 um2 of metal2
and a diode that joins it on metal2, which the check passes, and the same
with the diode joined only through metal3, which the check fails from
metal2 up with a ratio of 500.8 and the kit's deck passes.

1be592e changes only diodes.tcl's message numbers and removes an unused
variable; its flow was not run.

Release 1.3
-----------

Release 1.3 is ecf2e7d: f091531 with signoff/pending emptied and
runs/signoff.csv recorded on its chip. f091531 changes only comments in
flow/diodes.tcl and flow/macros.tcl after 44bff27, so every stage from
the floorplan on runs again, and builds the chip of antenna-1.

antenna-4
  Every check of the command but DRC
  (``signoff run signoff/roc_chip.toml --only ...`` without drc), on
  antenna-1's chip, 16:03 to 16:41 UTC, beside rebuild-2. 28 checks
  pass, LVS among them (20 of 20 in 2,222 s), with setup +0.302 ns,
  hold +0.097 ns, electrical 28 of 28 and the drop 0.548% on VDD and
  0.430% on VSS. record fails on one figure::

    fail excepted_endpoints: 1024, recorded as 984 (within 0.02)

  The 22 exceptions cover 512 endpoints in each of func and bist, 20
  more than on release 1.2's chip. The exceptions between clocks cover
  the crossings of the scan chains too, through the flops' scan inputs
  (SCD): of the 234 pairs of start and end point between two clocks that
  the command's timing audit lists in func, 116 end at a scan input. The chains are stitched by place after
  global placement, so a new placement changes how many of their hops
  cross a clock. This cause is read from the audit's pairs; the split
  of release 1.2's 984 was not measured, since that chip's build is
  gone. The scripts beside the command ran on the same chip with their
  failing cases and pass (reset, clock tree, scan, virus power, the
  hot-spot comparison's and the BIST simulation's failing cases), as do
  the link stream and the BIST power, with the figures of checks-21,
  link-stream-4 and bist-power-6 below.
rebuild-2
  ``make NUM_CORES=8 hotspot`` of the flow inputs of ecf2e7d, in a clone
  on antenna-1's build folder, 16:02 to 18:46 UTC (2 hours 44 minutes).
  The clone's commit differed from ecf2e7d only in runs/signoff.csv,
  which no stage reads. Synthesis was kept by its stamp, and every stage
  from the floorplan on ran again. The clock rule moved 20 spans across
  an SRAM row and kept 41; the ECO stage swapped 11 SRAM input drivers
  for the 8x size and buffered no SRAM output; the hot-spot stage added
  92 straps (14 cut back at the pads' feeds) with 5,662 via stacks,
  moved 40 clock buffers and found no narrow gap to fill. The final
  DEF and database, and the parasitics but for their date line, equal
  antenna-1's byte for byte, and strmcmp finds the final GDS equal. The
  layout picture (runs/layout.png) is this chip's.
record-7
  ``signoff run signoff/roc_chip.toml --record --only ...`` on
  rebuild-2's chip (18 checks, 18:47 to 18:53 UTC): every check passes
  and 17 figures were written to runs/signoff.csv, committed as written
  in ecf2e7d::

    figures: bench_hit_cycles=2 bench_bin_cycles=2 bench_output_mpts=33.33 synth_cells=56861 die_area_um2=7.2469e+06 core_area_um2=3.9597e+06 cell_area_um2=9.4165e+05 wire_length_um=3.1668e+06 power_mw=120.37 period_ns=7.5 setup_slack_ns=0.30167 hold_slack_ns=0.096509 timed_endpoints=63425 exceptions=22 excepted_endpoints=1024 max_delays_ns=7.5 multicycles=3

release-5 and signoff-25
  ``make release`` of ecf2e7d from 18:55 UTC. A ``make -n NUM_CORES=8
  signoff``, run at about 19:05 in a second clone on a copy of the
  build to see which stages it would keep, started the whole command
  (signoff-25): the recipe calls make, so make runs that line under -n.
  With both commands, the antenna check and the scripts beside them,
  the kernel's out-of-memory killer stopped release-5's command at
  about 19:25 (a process of 11.7 GB). signoff-25 was stopped by hand at
  19:30, when every check but DRC and LVS had passed. release-6 ran the
  release bars again, alone.
band-cells-3
  An OpenROAD probe on rebuild-2's final database, run by hand as band-cells-1
  and band-cells-2 were: the three boxes of the block's roc_blockages,
  and every cell other than a filler, decap, pad or SRAM whose outline
  meets one, with its depth from the box's nearer edge::

    band_cells: 3 boxes
    box 461.70 1130.48 501.70 1562.48 density 50.0 soft 0
    box 1942.50 1130.48 1982.50 1562.48 density 50.0 soft 0
    box 461.70 1701.26 1924.74 2001.26 density 10.0 soft 0
    band_cells: 32 cells under the boxes

  The deepest is wire24873 (sg13g2_buf_8, the ECO stage's driver of a
  FIFO bank input) at 21.18 um into the east channel mouth's box, then
  place21240 (sg13g2_buf_16) at 11.08 um; the other 30 reach at most
  3.94 um in. Three are antenna diodes. Sign-off's placement check
  passes them (release-6).
release-6
  ``make release`` of ecf2e7d in the clone of rebuild-2, alone with the
  project's scripts of checks-21, 19:30 to 20:03 UTC::

    PASS  electrical   28 of 28 items passed, 227 s
    PASS  slack        63 of 63 items passed, 235 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1704 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  lvs          20 of 20 items passed, 2001 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS roc_chip: 30 passed; not applicable: lock, rebuilt, levels, faults

  Every check of the release bars passes with nothing open. The drop is
  0.5475% (6.57 mV) on VDD and 0.43017% (5.16 mV) on VSS, the density
  deck reads 39.84% active, and every figure equals record-7's. The
  release bars leave out the kit's extra DRC decks at this size.
checks-21 and antenna-5
  The scripts that ``make signoff`` runs beside the command, run by hand
  in the same clone on the final database from 18:52 UTC, with
  ``make check-antenna`` (18:51 to 19:42, 8 threads, beside record-7 and
  release-5):

  =====================  =====================================================  ==================================
  Script                 Result                                                 Failing case
  =====================  =====================================================  ==================================
  reset_x                82 checks in reset, 1,797 after release, 0 failed      89 failed, FAIL
  clock_tree             insertion 2.880 ns (limit 3.5), skew 0.326 ns (0.6)    fails a limit below its insertion
  scan_shift             16 of 16 chains, 6,776 flops, 0 mismatches             chains 3, 5 and 12 fail
  virus_power            virus 121.05 mW against workload 112.45 mW (+7.6%);    swapped runs FAIL
                         94.45 against 92.53 mW without the pads (+2.1%)
  hot-spot comparison    \-                                                     a spot left, a broken rail
  bist_final             \-                                                     one SRAM broken, fails alone
  antenna                0 markers in 31 rules                                  \-
  =====================  =====================================================  ==================================

  The antenna check's failing case is ``make check-antenna-cases`` in
  ``make ci``.
link-stream-4
  ``make link-stream link-stream-cases`` in the same clone on the final
  database and the flow's extracted parasitics, after the scripts of
  checks-21::

    link_stream: PASS slow_1p08V_125C resets: 8969 out_clk rises, 1100 words, out_clk 6.780 to 6.780 ns later
    link_stream: PASS slow_1p08V_125C resets: 7221 crossing changes at the same clk edges
    link_stream: PASS slow_1p08V_125C workload: 6633 out_clk rises, 2239 words, out_clk 6.780 to 6.780 ns later
    link_stream: PASS slow_1p08V_125C workload: 7285 crossing changes at the same clk edges
    link_stream: PASS fast_1p32V_m40C resets: 8969 out_clk rises, 1100 words, out_clk 2.856 to 2.856 ns later
    link_stream: PASS fast_1p32V_m40C resets: 7221 crossing changes at the same clk edges
    link_stream: PASS fast_1p32V_m40C workload: 6633 out_clk rises, 2239 words, out_clk 2.856 to 2.856 ns later
    link_stream: PASS fast_1p32V_m40C workload: 7285 crossing changes at the same clk edges

  The word and crossing counts equal link-stream-3's on release 1.2's
  chip; out_clk follows clk by 6.780 ns at the slow corner and 2.856 ns
  at the fast one (release 1.2: 6.710 and 2.799 ns). Both failing cases
  fail as they should::

    link_stream: FAIL moved word: line 125, RTL 2032500 1 1 1c9b, netlist 2039280 0 0 0000
    link_stream: FAIL moved crossing: crossing change 3, RTL clk edge 172: 1 0 0 0 1 1 0 0, netlist clk edge 173: 1 0 0 0 1 1 0 0

bist-power-6
  ``make bist-power bist-power-cases`` in the same clone on the final
  database::

    bist_power: bist window 1    119.97 mW total,   114.59 mW without pads, 100.0% of pins annotated
    bist_power: bist window 2    120.02 mW total,   114.59 mW without pads, 100.0% of pins annotated
    bist_power: bist whole run   104.08 mW total,    94.77 mW without pads, 100.0% of pins annotated
    bist_power: virus run        121.05 mW total,    94.45 mW without pads, 100.0% of pins annotated
    bist_power: total: bist window 2 120.02 mW against virus 121.05 mW, virus larger by 1.03 mW (0.9%)
    bist_power: without pads: bist window 1 114.59 mW against virus 94.45 mW, bist larger by 20.14 mW (21.3%)
    bist_power: core load of bist window 1 is 1.2132 times the virus's

  Without the pads, the BIST's first window draws 21.3% more than the
  virus; with them, the virus draws 0.9% more. Scaled by the core load
  ratio of 1.2132, the drop at 1.25 times the BIST load is 0.830% on VDD
  and 0.652% on VSS. The failing case, a passing bench run whose BIST
  window never opens, fails.
views-13
  The steps that ``make signoff`` runs after its command (``make
  check-ir check-ir-cases check-hotspots ir-maps views``), run by hand in
  the same clone from 20:04 to 20:21 UTC on release-6's drop analysis
  (``IR_DIR``, ``IR_AFTER`` and ``SIGNOFF_DIR`` set to its folder),
  since the whole command's own analysis comes only when its DRC ends.
  The IR limit passes (VDD 0.548%, VSS 0.430%) and fails its copy with a
  low pin and a broken line; every hot spot is cleared (71 of 71 on VDD,
  56 of 56 on VSS, none new; runs/ir_hotspots.rst); all 14 SRAMs pass
  both BIST tests on the final netlist (BIST status 8000); and every
  view is built. Timing of the views (OpenRCX parasitics of the final
  database, 5% OCV), from build/views/INDEX.txt::

    liberty  mode   corner              setup      TNS viol.     hold      TNS viol.  slew   cap  fan.
    flow     func   slow_1p08V_125C     0.302    0.000     0    0.366    0.000     0    19    19    42
    flow     func   fast_1p32V_m40C     2.789    0.000     0    0.132    0.000     0     0     0    42
    flow     shift  slow_1p08V_125C     2.175    0.000     0    0.097    0.000     0    19    19    42
    flow     shift  fast_1p32V_m40C     6.586    0.000     0    0.132    0.000     0     0     0    42
    kit      func   slow_1p08V_125C     0.125    0.000     0    0.328    0.000     0    20    19    42
    kit      func   fast_1p32V_m40C     2.759    0.000     0    0.112    0.000     0     0     0    42
    kit      shift  slow_1p08V_125C     2.159    0.000     0    0.065    0.000     0    20    19    42
    kit      shift  fast_1p32V_m40C     6.573    0.000     0    0.112    0.000     0     0     0    42

  Mode bist reads as func, and the typical corner lies between. The 19
  slew and capacitance pins are the output pads' board-facing pins, as
  on earlier chips. The 20th slew pin with the kit's Liberty at the slow
  corner is an SRAM input, u_core.u_out_fifo.u_bank1.u_macro/A_WEN, at
  0.613 ns against 0.595 ns: its net (_15853_) carries the SRAM pin, its
  diode and a sg13g2_buf_1, driven by the sg13g2_nor2_1 _60109_, and the
  ECO stage's rule for slow SRAM inputs swaps only buffer drivers. The 42
  fanout pins, absent on release 1.2's chip (views-11), are 14 clock leaf
  buffers and 28 repair buffers (fanout24819 to fanout24878) at 9 or
  10: the timer counts each antenna diode on their nets as a load, where
  sign-off counts diodes as capacitance only and reads 8 at most. Against
  release 1.2 (views-11), setup with the kit's Liberty fell from +0.226
  to +0.125 ns and hold from +0.083 to +0.065 ns; both still meet.
signoff-26
  ``make NUM_CORES=8 signoff`` of ecf2e7d in a second clone, on a copy
  of rebuild-2's build folder, alone: every stage was kept by its stamp,
  and the command started at 20:04 UTC. Every check but DRC had passed
  by 20:36 with the figures of release-6, LVS among them (20 of 20 in
  1,796 s). The scripts beside the command passed with their failing
  cases and the figures of checks-21; its antenna check passed with 0
  markers in 31 rules. Of the DRC decks, the main front, back, wells and
  density decks and extra decks 1, 2, 3 and 5 had ended by 21:23 UTC,
  with no marker but the back deck's 1,207 Pad.fR markers of the kit's
  bond pads, which sign-off does not count. Extra decks 0 and 4, started
  at 20:16 on one thread each, were still running at 21:23, so the run
  has no verdict, and its steps after the command have not run.

