Output link on clk runs
=======================

The output link's registers moved from clk_div2, a clock made by the
divider register, onto clk, with the divider phase as their load enable
(commit cc7cbc3, with the comment and reason fixes of 46b952d). A word
whose upper half has left is finished when a link reset takes effect
meanwhile. The layout was built again from an empty build folder. The
runs below are in clones outside the project's folder, so the command
finds no lock there; the lock is compared from the project's folder.
Times are UTC on 2026-12-26, on the 15-core machine.

Cause
-----

In the zero-delay simulation of the RTL, clk_div2 rose a few delta cycles
after clk, once the clk registers had taken their new values, so the link
sampled what the core launched at that same edge. In the chip, clk_div2
is a generated clock of clk whose hold was timed against the same edge,
so the link sampled the core's state before the edge. Every RTL run, and
every zero-delay netlist run that resolved the race the same way,
described a link one core cycle ahead of the chip. Separately, a link
reset that took effect after a word's upper half had left cleared the
lower half, and the FIFO's flush count left that word out because it had
already left the FIFO.

With the link on clk every register on both sides of the boundary shares
one clock, and the link's lower half is sent before a reset can stop the
link. The link ports are timed against out_clk with a multicycle of 2
(setup) and 1 (hold) from clk, both counted in launch clock periods,
because the link loads at one clk edge in two. The testbench's pin
assertion, which checks that the link outputs change only half a clk
period after an out_clk rise, confirms those launch edges in every run.

bench-3 and bench-4
-------------------

bench-3 ran `signoff run --only lock,design,bench` on the RTL of cc7cbc3:
all ten runs pass (16 of 16 items, 77 s). A first attempt, with the load
enable low in test mode as well, failed the resets and counters runs,
whose test-mode checks expect a word half in every clk cycle (``test
mode: status word halves in cycles 7 and 9, expected one clk cycle
apart``). cc7cbc3 holds the enable high in test mode, as the interface
specifies.

bench-4 ran `--only lock,design,bench,coverage,mutants` with the new
linkreset run added to the testbench, on the RTL of 46b952d::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 153 s
  PASS  coverage     3 of 3 items passed, 178 s
  PASS  mutants      2 of 2 items passed, 507 s

Lines 99.8% (1,213 of 1,215) and branches 99.8% (420 of 421), with packer
lines 555 and 556 still not reached. Mutants: 30 of 30 caught, 19 of 20
control mutants, the survivor being the one proved equivalent before.

linkreset-1 (the new run against the old RTL)
---------------------------------------------

The linkreset run writes a link reset in 48 episodes against streams
that keep the link saturated, exactly at its rate, or idle one cycle in
three, and moves the downlink clock's phase between packets so that the
reset takes effect in every core cycle of the word pattern (4 of 4, 4
of 4 and 6 of 6 cycles, each hit two to four times). Each episode reads
a register just before the reset and inside or just after it. The points
received must be the model's less one run of words, which LINK_FLUSHED
must count exactly, and no word may start in the reset. On the RTL of
the release (f0c5636) 20 of the 48 episodes fail, each with one cut word
and one point counted nowhere::

  ERROR 3892.500 ns: word cut after its upper half
  ERROR 10346.250 ns: linkreset: episode 0: 117 of 320 points not delivered, LINK_FLUSHED counts 116

On 46b952d it passes in 1.15 s of the bench's 40 s (372 us simulated),
with 9,376 points of which LINK_FLUSHED counts 4,038.

A status word cannot be in flight when a link reset takes effect: it
leaves within 52.5 ns of its read, and packets are taken at least 20
dl_clk periods apart. The run therefore checks a read just before each
reset, which must arrive whole, reads inside it, which give no status
word, and reads right after it.

link-sta-1 (timing of the link ports and of the downlink bound)
---------------------------------------------------------------

OpenSTA on the clock tree stage's database of cc7cbc3 with func.sdc and
parasitics estimated from placement. The link ports are checked from the
load edge, 11.25 ns before the out_clk rise that samples them (launch
7.5 ns, capture 18.75 ns, slack +3.40 ns), and hold from the next load
edge (launch 15 ns against the out_clk rise at 11.25 ns, +1.43 ns). The
clk to dl_clk bound matches paths in func, all through scan inputs: the
worst runs from u_core.u_cfg.col_count_q[43] to the SCD pin of
u_core.u_dl_rx.packet_data_q[5] (+6.45 ns). The bound stays, with that
reason.

probe-link-1 (the cycle figures of the documents)
-------------------------------------------------

A probe testbench outside the repository, built with Verilator on the RTL
of 46b952d, measured the figures that the interface now states, each in
the worst phase of the downlink and of the divider:

=========================================  ================================
Figure                                     Measured
=========================================  ================================
packet take after its last symbol, 25 MHz  55.0 to 62.5 ns, within 24 cycles
the same at a dl_clk of 1 MHz              1,015.0 to 1,022.4 ns
both halves of a status word, from the     at most 52.5 ns (300 reads with
take of its read                           the link saturated)
first word into an empty FIFO, write to    3 or 4 core cycles, by divider
launch of its upper half                   phase
a bin's first point with the link idle     by edge 15
out_valid after a link reset takes effect  high for at most 4 clk cycles
RESET = 0x0009                             every word in DP_FLUSHED, none in
                                           LINK_FLUSHED
=========================================  ================================

The probe is not part of the repository. The linkreset run checks the
link reset figures in every bench run.

signoff-19 (make signoff of 46b952d from an empty build folder)
---------------------------------------------------------------

`make NUM_CORES=8 signoff` in a fresh clone of 46b952d with an empty
build folder. Every stage ran: synthesis to the clock tree from 10:44,
global route at 10:48 (no overflow), detailed routing of 30 minutes, the
post-route and ECO stages by 12:13, the run before the hot-spot stage to
12:21 and the hot-spot stage, with its seal and fill, to 13:03. The flow
reported 6,776 scan flops in 16 chains, 11 clock branches moved off a
span across an SRAM row and 39 kept, 273 shift hold delay cells, and 30
clock buffers moved by the hot-spot stage. Setup at the ECO stage read
+0.36 ns in the flow's own session.

The whole command's checks, as they ended::

  PASS  bench        16 of 16 items passed, 153 s
  PASS  crossings    11 of 11 items passed, 162 s
  PASS  equiv        6 of 6 items passed, 189 s
  FAIL  electrical   25 of 28 items passed, 256 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_cand_col.g_slot[0].u_sram.u_macro/A_DOUT[1] 65.62 fF (at most 64)
  PASS  slack        63 of 63 items passed, 281 s
  PASS  clocks       33 of 33 items passed, 365 s
  PASS  exceptions   3 of 3 items passed, 366 s
  PASS  gatesim      20 of 20 items passed, 586 s
  PASS  ir           2 of 2 items passed, 1004 s
  PASS  lvs          20 of 20 items passed, 2358 s

The same failure stands at shift and bist. The SRAM's data output
drives two loads about 220 um away, whose net carries 60.7 fF on the
flow's nominal extraction, under the post-route repair's bound, and
65.6 fF at sign-off's maximum RC. Every other check that had ended
passed. The record check fails too, since the chip's figures moved by
more than 2% (record-6 below).

record-6 (`signoff run --only design,size,placement,bench,routing,
power,slack,constrained,exceptions,ir --record` on signoff-19's build)
passed its ten checks and wrote the figures of that chip. The exceptions
check adds a note that the two multicycle paths of the link ports need
the project's own proof or assertion, which the testbench's pin
assertion gives.

eco-load-1 and eco-load-2 (SRAM outputs buffered in the ECO stage)
------------------------------------------------------------------

663ccfb makes the ECO stage put a sg13g2_buf_4 at every SRAM output
whose net carries over 80% of the 64 fF limit on the stage's own
parasitics. On signoff-19's chip that is five outputs, four of column
slot 0 and one of slot 1 (51.8 to 60.7 fF)::

  [INFO FLW-0109] u_core.u_cand_col.g_slot\[0\].u_sram.u_macro/A_DOUT[1] drives 60.7 fF
  [INFO FLW-0110] 5 sram outputs took a buffer
  [INFO FLW-0082] 37 nets to route again

The stages of a copy of signoff-19's build were kept up to post-route,
and the ECO, ir-before and hot-spot stages ran again (13:21 to 14:47).
eco-load-1, `--only electrical,slack -D stage=eco` on the ECO stage's
chip, passed both (electrical 28 of 28, setup +0.354 ns, hold +0.101 ns).
eco-load-2 ran every check of the command but DRC, LVS and the lock on
the chip after the hot-spot stage, with `--record`::

  PASS  electrical   28 of 28 items passed, 193 s
  PASS  slack        63 of 63 items passed, 204 s
  PASS  frozen       4 of 4 items passed, 240 s
  PASS  gatesim      20 of 20 items passed, 510 s
  PASS  mutants      2 of 2 items passed, 592 s
  figures: ... power_mw=119.78 period_ns=7.5 setup_slack_ns=0.3458 hold_slack_ns=0.10103 timed_endpoints=63425 exceptions=22 excepted_endpoints=984 max_delays_ns=7.5 multicycles=3
  SIGNOFF PARTIAL roc_chip (not signed off): 27 passed; not applicable: record; not run: lock, drc, lvs, rebuilt, levels, faults

runs/signoff.csv is its record. The IR drop is 0.558% on VDD and
0.447% on VSS. The hot-spot stage added 84 straps (11 cut back) and
5,663 via stacks, and moved 29 clock buffers.

================================  ===============  ============  ==============
Figure                            release 1.1      signoff-19    eco-load-2
================================  ===============  ============  ==============
setup, worst mode and corner      +0.250 ns        +0.353 ns     +0.346 ns
hold, worst mode and corner       +0.110 ns        +0.102 ns     +0.101 ns
link ports, setup and hold, slow  \-               +3.594,       \-
                                                   +1.459 ns
electrical                        28 of 28         25 of 28      28 of 28
IR drop, VDD and VSS              0.540%, 0.415%   0.558%,       0.558%,
                                                   0.447%        0.447%
clock insertion and skew          2.693, 0.310 ns  3.108, 0.533  3.095, 0.518
synthesized cells                 56,851           56,861        56,861
wire length                       3.219 m          3.144 m       3.144 m
================================  ===============  ============  ==============

The clock skew is within its limit of 0.6 ns but thinner than release
1.1's. The latest clock pin is a column SRAM's (3.108 ns on signoff-19's
chip, against 2.575 ns at the earliest flop), where the clock rule kept
39 spans across an SRAM row (see signoff/pending).

link-stream-1 and link-stream-2 (the RTL's link stream against the netlist)
---------------------------------------------------------------------------

`make link-stream` runs the resets and workload runs on the RTL in
Verilator, recording every chip input and, at each out_clk rise, the
time, out_valid, out_frame and out_data. The netlist of a routed
database replays those inputs in Icarus with an SDF that OpenSTA writes
for each corner from the flow's Liberty and the database's parasitics
(slow with late delays, fast with early ones). Each stream must equal
the RTL's line by line, with out_clk later by the same amount throughout,
and the clk edge of every change at the asynchronous crossings is logged
and compared as well. A missing or empty stream fails.

link-stream-1 ran the first 25 us of each run on the clock tree stage's
database with estimated parasitics. Three streams were equal and the
slow resets stream was not, with one word more in the netlist after a
link reset. link-stream-2 ran the whole of both runs on the final chip
of signoff-19 (31 minutes) and logged the crossings. The downlink's
packets, the resets and the port enables changed at the same clk edges
in both, but after the datapath reset the row FIFO's write pointer moved
one hit later at the slow corner, because the row port's enable reached
its synchronizer about 0.18 ns after the bench's row clock edge there
(through a post-route hold delay cell). That is the freedom of an
asynchronous crossing, not of the link. With the hit clocks rising 4.0 ns
after clk for these runs (`+hit_phase_ns=7.75`; the bench's default is
unchanged), every margin at the crossings is above 1.2 ns and the
streams are equal::

  link_stream: PASS slow_1p08V_125C resets: 8969 out_clk rises, 1100 words, out_clk 6.710 to 6.710 ns later
  link_stream: PASS slow_1p08V_125C workload: 6633 out_clk rises, 2239 words, out_clk 6.710 to 6.710 ns later
  link_stream: PASS fast_1p32V_m40C resets: 8969 out_clk rises, 1100 words, out_clk 2.799 to 2.799 ns later
  link_stream: PASS fast_1p32V_m40C workload: 6633 out_clk rises, 2239 words, out_clk 2.799 to 2.799 ns later

with the crossing logs equal at both corners (7,221 and 7,285 changes).
The comparison stops at 135 us: the test-mode part of the resets run
releases rst_n on a falling clk edge, which the out_clk register on that
edge takes one cycle apart in the zero-delay RTL and in the netlist. The
PASS lines above come from the full-length replays cut at 135 us; the
target with that default has not run end to end since. The SDF leaves out
conditions, timing checks and wires under 20 ps (Icarus had not read the
134,280 wires of the placed design after half an hour), and the wires
from the ports to the pads. The chip of 663ccfb, with its five SRAM
output buffers, has not been compared. `make link-stream-cases` fails
both of its bad inputs::

  link_stream: FAIL moved word: line 125, RTL 2032500 1 1 1c9b, netlist 2039210 0 0 0000
  link_stream: FAIL moved crossing: crossing change 3, RTL clk edge 172: 1 0 0 0 1 1 0 0, netlist clk edge 173: 1 0 0 0 1 1 0 0

The check was not run on release 1.1's chip, whose build is gone. On the
same inputs the RTL of f0c5636 puts every point word one out_clk cycle
earlier than the RTL of 46b952d (4,761 of 6,637 workload stream lines
differ).

checks-16 and views-10 (the project's scripts on the chip of 663ccfb)
---------------------------------------------------------------------

The scripts that `make signoff` runs beside the command, and then the
steps after it, on the final database of eco-load-2 and its ir folder,
each with its failing case:

=====================  =====================================================  ==================================
Script                 Result                                                 Failing case
=====================  =====================================================  ==================================
reset_x                82 checks in reset, 1,797 after release, 0 failed      89 failed, FAIL
clock_tree             insertion 3.095 ns (limit 3.5), skew 0.518 ns (0.6)    fails a limit below its insertion
scan_shift             16 of 16 chains, 6,776 flops, 0 mismatches             chains 3, 5 and 12 fail
virus_power            virus 120.44 mW against workload 111.89 mW (+7.6%);    swapped runs FAIL
                       93.85 against 91.97 mW without the pads (+2.0%)
IR limit               VDD 0.558%, VSS 0.447%                                 a pin at 2.5% and a broken line
hot-spot comparison    74 of 74 VDD and 29 of 29 VSS hot spots cleared, none  a spot left, a broken rail
                       new
bist_final             all 14 SRAMs pass on the final netlist                 one SRAM broken, fails alone
views                  every view built and not empty                         \-
=====================  =====================================================  ==================================

Timing of the views (OpenRCX parasitics of the final database, 5% OCV),
from build/views/INDEX.txt, slow and fast corners::

  liberty  mode   corner              setup      TNS viol.     hold      TNS viol.  slew   cap  fan.
  flow     func   slow_1p08V_125C     0.346    0.000     0    0.273    0.000     0    19    19     0
  flow     func   fast_1p32V_m40C     2.693    0.000     0    0.101    0.000     0     0     0     0
  flow     shift  slow_1p08V_125C     2.213    0.000     0    0.200    0.000     0    19    19     0
  flow     shift  fast_1p32V_m40C     6.601    0.000     0    0.101    0.000     0     0     0     0
  kit      func   slow_1p08V_125C     0.226    0.000     0    0.242    0.000     0    19    19     0
  kit      func   fast_1p32V_m40C     2.661    0.000     0    0.083    0.000     0     0     0     0
  kit      shift  slow_1p08V_125C     2.197    0.000     0    0.171    0.000     0    19    19     0
  kit      shift  fast_1p32V_m40C     6.588    0.000     0    0.083    0.000     0     0     0     0

Mode bist reads as func. With the kit's current standard-cell Liberty
the chip meets setup by 0.226 ns and hold by 0.083 ns (release 1.1:
0.087 and 0.061 ns). The 19 slew and capacitance pins are the output
pads' board-facing pins, as on earlier chips.

lvs-19 (LVS of the chip of 663ccfb)
-----------------------------------

`signoff run --only lvs` on the sealed and filled GDS of eco-load-2::

  PASS  lvs          20 of 20 items passed, 1607 s

DRC has not run on this chip. signoff-19's DRC, on the chip before the
SRAM output buffers, was still in the kit's extra decks 0 and 4 when
these records were written.

gap-1 (an NWell gap at the edge of a channel-mouth blockage)
------------------------------------------------------------

signoff-19's DRC had ended every deck but the kit's extra decks 0 and 4
when these records were written. Its wells deck marked one NW.b (NWell
spacing) marker, an edge pair 0.48 um apart at x 501.36 to 501.84 um, y
1133.61 to 1136.03 um. No verdict of the DRC check is recorded here. A
probe on both final databases lists every pair of neighbouring cells in
a row with a gap between 0.48 and 1.44 um (the gaps whose NWell, which
overhangs each cell by 0.24 um, leaves a space under the rule's 0.62 um):
each chip has exactly one, 0.96 um between wire24480 (sg13g2_buf_1, its
right edge at 501.12 um) and wire24225 (sg13g2_buf_8, from 502.08 um) in
the row at y 1134.0 um, with no filler in it. The box of the west
channel mouth's partial placement blockage ends at x 501.7 um, inside
that gap. The routing stages legalize with the blockages out, so the
two cells stand across the box's edge, and the fillers are placed with
the boxes in, so no filler can take the gap. The probe predicts the same
marker on the chip of 663ccfb, whose DRC has not run. The mend belongs
to the filler step: gaps of two sites left next to a box must be filled
without the box, or the cells kept out of the boxes.

gap-2 and band-cells-2 (the narrow gaps filled)
-----------------------------------------------

160f57f makes the hot-spot stage, which writes the database that
sign-off reads, put sg13g2_fill_1 or sg13g2_fill_2 into every gap of one
or two sites between two core cells of a row once the fillers are
placed (flow/narrow_gaps.tcl). gap-2 ran that procedure in an OpenROAD
session on the final database of eco-load-2, the chip of 663ccfb, with
the row probe of gap-1 widened to every gap under 1.44 um, before and
after::

  gap 0.48 at x 461.28 y 1134.0: wire24218 (sg13g2_buf_4) | wire24471 (sg13g2_buf_1)
  gap 0.96 at x 501.12 y 1134.0: wire24480 (sg13g2_buf_1) | wire24225 (sg13g2_buf_8)
  === 2 gaps under 1.44 um
  [INFO FLW-0114] 2 narrow gaps took a filler
  === 0 gaps under 1.44 um

check_placement reported nothing. The gap of one site, at the west edge
of the same box, leaves no NWell space, since the two NWells merge
there, and it is filled as well.

The hot-spot stage of 160f57f in signoff-20's build logged the same
``2 narrow gaps took a filler``. band-cells-2, the script of band-cells-1
(release 1.1) run by hand on that stage's final database with the row
probe added, found no gap under 1.44 um, FILLER_GAP_0 (sg13g2_fill_1)
and FILLER_GAP_1 (sg13g2_fill_2) between the cells above, and 20 cells
other than fillers, decaps, pads and SRAMs that meet a box, measured
from the box's nearer edge::

  band_cells: 3 boxes
  box 461.7 1130.48 501.7 1562.48 density 50.0 soft 0
  box 1942.5 1130.48 1982.5 1562.48 density 50.0 soft 0
  box 461.7 1701.26 1924.74 2001.26 density 10.0 soft 0
  band_cells: 20 cells under the boxes

Thirteen are in the east channel mouth (up to 4.38 um in), six in the
west one, among them two of the ECO stage's SRAM output buffers (6.34
and 7.30 um) and two buffers at 12.06 and 13.50 um (wire24473 and
wire24472), and one antenna diode is in the band above the row-axis
SRAMs (1.64 um). They are 7 sg13g2_buf_1, 3 sg13g2_o21ai_1, 2
sg13g2_inv_1, 2 sg13g2_nand2_1, 2 sg13g2_buf_4, 1 sg13g2_a21oi_1, 1
sg13g2_nor2_1, 1 sg13g2_antennanp and 1 sg13g2_dlygate4sd3_1. Sign-off's
placement check passes them (release-4), and the release bars' wells
deck marked nothing.

release-4 (the release bars on the chip of 160f57f)
---------------------------------------------------

The first `make NUM_CORES=8 signoff` of 160f57f (signoff-20) ran in a
clone with a copy of eco-load-2's build folder. Every stage up to eco
was kept by its stamp; ir-before and the hot-spot stage ran again, since
the testbench, design.json, signoff/pending and the hot-spot stage's
inputs had changed, from 16:55 to 17:51, the chip fill taking the last
half hour. `make release` of e7bb847 (160f57f with signoff/pending
emptied) ran beside it on the same build from 17:51 to 18:33::

  PASS  electrical   28 of 28 items passed, 454 s
  PASS  slack        63 of 63 items passed, 470 s
  PASS  ir           2 of 2 items passed, 1234 s
  PASS  drc          3 of 3 items passed, 2154 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  lvs          20 of 20 items passed, 2462 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=119.78 period_ns=7.5 setup_slack_ns=0.3458 hold_slack_ns=0.10103 timed_endpoints=63425 exceptions=22 excepted_endpoints=984 max_delays_ns=7.5 multicycles=3
  SIGNOFF PASS roc_chip: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check of the release bars passes with nothing open. The drop is
0.55808% (6.70 mV) on VDD and 0.44725% (5.37 mV) on VSS, the density
deck reads 39.81% active with no marker, the wells deck marks nothing,
and runs/signoff.csv (eco-load-2) holds every figure within 2%. The
release bars leave out the kit's extra DRC decks for a design of this
size; the whole command runs them.

signoff-20's own command was stopped at 18:21 by the kernel's
out-of-memory killer (12.6 GB resident), with its DRC running: the two
commands, each holding about 12 GB, their DRC decks and the project's
scripts beside them did not fit in the machine's 47 GB. Its scripts
beside the command had passed reset_x, the clock tree and scan by then.
The release bars' command was not touched. signoff-21 below is the
whole `make signoff` again, alone.

link-stream-3 (the link stream on the chip of 160f57f)
------------------------------------------------------

`make link-stream link-stream-cases` of 160f57f in a clone whose flow
results are signoff-20's, on the chip of 160f57f (final database and the
flow's extracted parasitics), 17:21 to 17:57, and its failing cases
after it::

  link_stream: PASS slow_1p08V_125C resets: 8969 out_clk rises, 1100 words, out_clk 6.710 to 6.710 ns later
  link_stream: PASS slow_1p08V_125C resets: 7221 crossing changes at the same clk edges
  link_stream: PASS slow_1p08V_125C workload: 6633 out_clk rises, 2239 words, out_clk 6.710 to 6.710 ns later
  link_stream: PASS slow_1p08V_125C workload: 7285 crossing changes at the same clk edges
  link_stream: PASS fast_1p32V_m40C resets: 8969 out_clk rises, 1100 words, out_clk 2.799 to 2.799 ns later
  link_stream: PASS fast_1p32V_m40C resets: 7221 crossing changes at the same clk edges
  link_stream: PASS fast_1p32V_m40C workload: 6633 out_clk rises, 2239 words, out_clk 2.799 to 2.799 ns later
  link_stream: PASS fast_1p32V_m40C workload: 7285 crossing changes at the same clk edges

This is the target with its defaults end to end (the resets run
compared up to 135 us), on the chip that carries the five SRAM output
buffers. Its SDFs hold 2,888 (slow) and 2,945 (fast) wire delays of
0.02 ns and more. Both failing cases fail as they should::

  link_stream: FAIL moved word: line 125, RTL 2032500 1 1 1c9b, netlist 2039210 0 0 0000
  link_stream: FAIL moved crossing: crossing change 3, RTL clk edge 172: 1 0 0 0 1 1 0 0, netlist clk edge 173: 1 0 0 0 1 1 0 0

signoff-21, checks-17 and views-11 (the project's scripts on the chip of 160f57f)
---------------------------------------------------------------------------------

signoff-21 is `make NUM_CORES=8 signoff` of 160f57f again, alone, on
signoff-20's build, from 18:34 UTC: every stage is kept by its stamp,
and the whole command and the project's scripts run. checks-17 are the
scripts that it runs beside the command. views-11 ran the steps after
the command (the IR limit, the hot-spot comparison, the maps, the BIST
on the final netlist and the views) from 18:35 in a clone of 160f57f
whose flow results are signoff-20's, on release-4's drop analysis, since
signoff-21's own had not ended. Each script runs with its failing case:

=====================  =====================================================  ==================================
Script                 Result                                                 Failing case
=====================  =====================================================  ==================================
reset_x                82 checks in reset, 1,797 after release, 0 failed      89 failed, FAIL
clock_tree             insertion 3.095 ns (limit 3.5), skew 0.518 ns (0.6)    fails a limit below its insertion
scan_shift             16 of 16 chains, 6,776 flops, 0 mismatches             chains 3, 5 and 12 fail
virus_power            virus 120.44 mW against workload 111.89 mW (+7.6%);    swapped runs FAIL
                       93.85 against 91.97 mW without the pads (+2.0%)
IR limit               VDD 0.558% (6.70 mV), VSS 0.447% (5.37 mV)             a pin at 2.5% and a broken line
hot-spot comparison    74 of 74 VDD and 29 of 29 VSS hot spots cleared, none  a spot left, a broken rail
                       new
bist_final             all 14 SRAMs pass on the final netlist                 one SRAM broken, fails alone
views                  every view built and not empty                         \-
=====================  =====================================================  ==================================

checks-17 gave the first four rows and the failing cases of the
hot-spot comparison and of bist_final, views-11 the rest. Every figure equals
that of checks-16 and views-10 on the chip of 663ccfb. Timing of the
views (OpenRCX parasitics of the final database, 5% OCV), slow and fast
corners, from build/views/INDEX.txt::

  liberty  mode   corner              setup      TNS viol.     hold      TNS viol.  slew   cap  fan.
  flow     func   slow_1p08V_125C     0.346    0.000     0    0.273    0.000     0    19    19     0
  flow     func   fast_1p32V_m40C     2.693    0.000     0    0.101    0.000     0     0     0     0
  flow     shift  slow_1p08V_125C     2.213    0.000     0    0.200    0.000     0    19    19     0
  flow     shift  fast_1p32V_m40C     6.601    0.000     0    0.101    0.000     0     0     0     0
  kit      func   slow_1p08V_125C     0.226    0.000     0    0.242    0.000     0    19    19     0
  kit      func   fast_1p32V_m40C     2.661    0.000     0    0.083    0.000     0     0     0     0
  kit      shift  slow_1p08V_125C     2.197    0.000     0    0.171    0.000     0    19    19     0
  kit      shift  fast_1p32V_m40C     6.588    0.000     0    0.083    0.000     0     0     0     0

Mode bist reads as func. The 19 slew and capacitance pins are the
output pads' board-facing pins, as on earlier chips. The VDD maps of
views-11, before and after the hot-spot stage, have the same pixels as
those committed for the chip of 663ccfb (runs/ir_hotspots.rst); only the
path in their comment differs.

signoff-21's command did not end. Its extra DRC decks 0 and 4, started
at 18:47 UTC, were still running at 00:31 after 5.7 hours of CPU each,
and the session's stop ended the run without a verdict. The decks that
had ended (main front, back, wells, density and extra 1, 2, 3 and 5)
had no marker in their reports, apart from the kit's bond-pad Pad.fR
markers in the back deck.

signoff-22, checks-18 and views-12 (the chip of 8e3f285 from an empty build folder)
-----------------------------------------------------------------------------------

signoff-22 is `make NUM_CORES=8 signoff` of 8e3f285 in a fresh clone
with an empty build folder, from 01:26 UTC on 2026-12-27. 8e3f285 has
the flow inputs of 160f57f, and its signoff/pending differs from
160f57f's, which changes only the verdict's open items. Every stage ran
in that one flow:

======================================  ====================================
Stage                                   Ended (UTC), figures from its log
======================================  ====================================
synthesis, floorplan, placement, tree   01:35; global placement 271 s
global route                            01:41, 335 s, no overflow
detailed route                          02:23, 42 minutes, 0 violations
post-route                              02:25; 273 shift hold delay cells
ECO                                     02:44; 5 SRAM input drivers at 8x
ir-before                               03:18
hot-spot stage, seal and fill           04:10; 74 VDD and 29 VSS hot tiles,
                                        29 clock buffers moved, 53 nets
                                        routed again, 2 narrow gaps filled
======================================  ====================================

The flow logged 6,776 scan flops in 16 chains (the longest of 424),
11 clock branches moved off a span across an SRAM row and 39 kept, and
setup +0.36 ns at the ECO stage in its own session, as signoff-19 and
signoff-20 did. `make layout-picture` on this build writes a
runs/layout.png equal byte for byte to the committed one.

The command started at 04:10. Its checks, in the order in which they
ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    6 of 6 items passed, 57 s
  PASS  crossings    11 of 11 items passed, 156 s
  PASS  bench        17 of 17 items passed, 168 s
  PASS  placement    3 of 3 items passed, 226 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  parasitics   3 of 3 items passed, 252 s
  PASS  electrical   28 of 28 items passed, 256 s
  PASS  antenna      1 of 1 items passed, 260 s
  PASS  slack        63 of 63 items passed, 275 s
  PASS  grid         11 of 11 items passed, 283 s
  PASS  corners      15 of 15 items passed, 288 s
  PASS  coverage     3 of 3 items passed, 308 s
  PASS  exceptions   3 of 3 items passed, 376 s
  PASS  clocks       33 of 33 items passed, 376 s
  PASS  constrained  26 of 26 items passed, 377 s
  PASS  sdc          35 of 35 items passed, 387 s
  PASS  macros       11 of 11 items passed, 444 s
  PASS  frozen       4 of 4 items passed, 458 s
  PASS  power        6 of 6 items passed, 563 s
  PASS  gatesim      22 of 22 items passed, 645 s
  PASS  routing      5 of 5 items passed, 671 s
  PASS  rtl          6 of 6 items passed, 862 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  mutants      2 of 2 items passed, 960 s
  PASS  lvs          20 of 20 items passed, 2713 s

The lock check read N/A in the clone, which lies outside the project's
folder and has no locked limits beside it; `signoff lock` compares the
lock in the project and passes. The worst slacks of the
command's timing sessions (sta.tsv) are those of release-4: setup
+0.345798 ns (func and bist, slow corner) and hold +0.101035 ns (func
and bist, fast corner); shift reads +2.212984 ns and +0.101057 ns.

DRC started at 04:25. By 05:14 the main front deck, the wells deck, the
density deck (39.81% active, as in release-4) and the extra decks 1, 2, 3
and 5 had ended, and no report holds a marker. The main back deck ended
at 05:23 with the kit's 1,207 bond-pad Pad.fR markers alone, which
sign-off does not count, as in release-4. The extra decks 0 and 4 were
still running when the session stopped, after 4.5 hours on one thread
each; they took 3.6 and 4.1 hours on release 1.1's chip (signoff-18),
and over 5.7 hours of CPU in signoff-21 without ending. The command had
no verdict. From an empty build folder, the flow
(2 hours 44 minutes), the command's other checks and these decks take
well over 8 hours together.

checks-18 are the project's scripts that signoff-22 runs beside the
command, and views-12 the steps after it, run from 04:41 to 05:06 in a
second clone of 8e3f285 whose build folder points at signoff-22's flow
results and drop analyses, since `make signoff` runs them only once its
command ends. Every figure equals that of checks-17 and views-11:

=====================  =====================================================  ==================================
Script                 Result                                                 Failing case
=====================  =====================================================  ==================================
reset_x                82 checks in reset, 1,797 after release, 0 failed      89 failed, FAIL
clock_tree             insertion 3.095 ns (limit 3.5), skew 0.518 ns (0.6)    fails a limit below its insertion
scan_shift             16 of 16 chains, 6,776 flops, 0 mismatches             chains 3, 5 and 12 fail
virus_power            virus 120.44 mW against workload 111.89 mW (+7.6%);    swapped runs FAIL
                       93.85 against 91.97 mW without the pads (+2.0%)
IR limit               VDD 0.558% (6.70 mV), VSS 0.447% (5.37 mV)             a pin at 2.5% and a broken line
hot-spot comparison    74 of 74 VDD and 29 of 29 VSS hot spots cleared, none  a spot left, a broken rail
                       new
bist_final             all 14 SRAMs pass on the final netlist                 one SRAM broken, fails alone
views                  every view built and not empty                         \-
=====================  =====================================================  ==================================

checks-18 gave the first four rows and the failing cases of the
hot-spot comparison and of bist_final, views-12 the rest. The views'
timing summary (build/views/INDEX.txt) equals views-11's in
every row shown there, with both Liberty revisions. The VDD maps before
and after the hot-spot stage have the same pixels as those committed for
the chip of 663ccfb, and the hot-spot table differs from
runs/ir_hotspots_table_linkclk.rst only in its first comment line.


signoff-23 and checks-19 (the command again on signoff-22's build)
------------------------------------------------------------------

signoff-23 is `make NUM_CORES=8 signoff` of 8e3f285 again in
signoff-22's clone, on its build folder, alone on the machine, from
09:33 UTC on 2026-12-27. Every stage was kept by its stamp (inputs
unchanged), so only the command and the project's scripts ran. The
command's checks, in the order in which they ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    6 of 6 items passed, 67 s
  PASS  placement    3 of 3 items passed, 150 s
  PASS  crossings    11 of 11 items passed, 159 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  bench        17 of 17 items passed, 171 s
  PASS  antenna      1 of 1 items passed, 185 s
  PASS  parasitics   3 of 3 items passed, 241 s
  PASS  grid         11 of 11 items passed, 242 s
  PASS  electrical   28 of 28 items passed, 246 s
  PASS  slack        63 of 63 items passed, 255 s
  PASS  coverage     3 of 3 items passed, 272 s
  PASS  corners      15 of 15 items passed, 276 s
  PASS  macros       11 of 11 items passed, 366 s
  PASS  constrained  26 of 26 items passed, 369 s
  PASS  exceptions   3 of 3 items passed, 369 s
  PASS  clocks       33 of 33 items passed, 370 s
  PASS  sdc          35 of 35 items passed, 381 s
  PASS  frozen       4 of 4 items passed, 421 s
  PASS  power        6 of 6 items passed, 545 s
  PASS  gatesim      22 of 22 items passed, 628 s
  PASS  routing      5 of 5 items passed, 637 s
  PASS  rtl          6 of 6 items passed, 825 s
  PASS  ir           2 of 2 items passed, 899 s
  PASS  mutants      2 of 2 items passed, 983 s
  PASS  lvs          20 of 20 items passed, 2562 s

The lock read N/A in the clone, as in signoff-22. The worst slacks of
the timing sessions (sta.tsv) equal signoff-22's to the femtosecond:
setup +0.345798 ns and hold +0.101035 ns in func and bist, and
+2.212984 ns and +0.101057 ns in shift.

checks-19 are the scripts beside this command, with the figures of
checks-18: reset_x 82 checks in reset and 1,797 after release with none
failed, clock insertion 3.095 ns and skew 0.518 ns, 16 of 16 scan chains
with 6,776 flops and no mismatch, and the virus at 120.44 mW against
111.89 mW (93.85 against 91.97 mW without the pads). Each failing case
fails: reset_x without the out_valid reset, the clock tree against a
lower limit, scan chains 3, 5 and 12 broken, the virus runs swapped, the
hot-spot comparison and bist_final with one SRAM broken.

DRC started at 09:47. The wells, density (done at 10:08), front and back
decks and the extra decks 1, 2, 3 and 5 ended by 10:41, none with a
marker but the back deck's 1,207 Pad.fR markers of the kit's bond pads,
which sign-off does not count. The extra decks 0 and 4 were still
running at 14:47 UTC, after 5.0 hours on one thread each. The machine
was shut down after 15:01 UTC with both still running, so the command
has no verdict.


signoff-24 and checks-20 (make signoff from an empty build folder)
------------------------------------------------------------------

signoff-24 is `make NUM_CORES=8 signoff` of 567d59e, whose flow inputs
are those of 8e3f285, in a fresh clone with an empty build folder, alone
on a newly started machine, from 15:25 UTC on 2026-12-27. The flow, the
ir-before run and the hot-spot stage took 4 hours 1 minute, to 19:26
(signoff-22: 2 hours 44 minutes); detailed routing alone took
55 minutes, and the hot-spot stage's chip fill 53. Global route ended
with no overflow and detailed route with 0 violations, and the layout
picture of the sealed chip (`make layout-picture`, written outside the
tree) equals runs/layout.png byte for byte.

Every check of the command but DRC had passed by 20:10 (LVS 20 of 20
in 2,636 s, electrical 28 of 28, slack 63 of 63, gatesim 22 of 22,
mutants 2 of 2 with survivor 108 noted as before), and the worst slacks
of the timing sessions (sta.tsv) equal signoff-22's to the femtosecond:
setup +0.345798 ns and hold +0.101035 ns in func and bist, and
+2.212984 ns and +0.101057 ns in shift. The lock read N/A in the clone.

checks-20 are the scripts beside this command, with the figures of
checks-19: reset_x 82 checks in reset and 1,797 after release with none
failed, clock insertion 3.095 ns and skew 0.518 ns, 16 of 16 scan chains
with 6,776 flops, and the virus at 120.44 mW against 111.89 mW (93.85
against 91.97 mW without the pads). The failing cases of reset_x, the
clock tree, scan, the virus runs, the hot-spot comparison and
bist_final (one SRAM broken) fail.

DRC started at 19:47, with the kit's extra decks 0, 1, 2 and 4 first
in its four lanes. When this was written (20:15 UTC) it had not ended,
and the command had no verdict.
