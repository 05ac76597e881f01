# Karachi-ROC

Karachi-ROC is the projection readout chip of a beam-profile monitor. The
sensor sends a time-stamped hit for every fired row and column line. The
chip stores the hits of each 15 ns bin, pairs row and column hits whose
times agree within a programmable window, resolves ghost pairs in three
passes, and sends 32-bit points to the DAQ on a 16-bit forwarded-clock link.
A 2-bit downlink sets windows, offsets and masks and starts the memory BIST.

The chip is one flat level, `roc_chip` (pad ring and core), in IHP SG13G2:
a core clock of 133.33 MHz, twelve 256x16 candidate SRAMs, two 256x32 FIFO
SRAMs and 100 pads on a die of 2692 um square.

![routed chip after the hot-spot stage, RTL of afde3e9, run hotspot-1](runs/layout.png)

The documents are in doc/: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the review table (`doc/design_review.rst`).
runs/ holds the table of runs and their records.

## Status

The chip after the ECO stage is signed off. Run signoff-8, the whole
sign-off command in every mode at every corner on the build of 18fea22
(commit 2a47d8c, with the outline goal in the locked limits), gives
SIGNOFF PASS with 30 checks passed, DRC with the kit's extra rules and LVS
among them. The RTL is frozen at commit afde3e9 (see the specification's
RTL freeze section).

The hot-spot stage (`make hotspot`) then adds 100 TopMetal1 and TopMetal2
straps with their via arrays and 6,795 via stacks through the IR hot
spots, and spreads 49 clock buffers, on the routed database (run
hotspot-1). It clears every hot spot: the worst drop falls from 0.646% to
0.516% on VDD and from 0.505% to 0.388% on VSS, and timing closes in
every mode with setup at +0.070 ns (runs/ir_hotspots.rst). Sign-off now
reads this chip and `make signoff` builds it. Its whole run signoff-10
(commit 3be9a1d) had passed the 28 checks that had ended when it was
recorded, with DRC still running, so
the chip after the hot-spot stage is not signed off yet, and release 1.0
has not been made (see Open items).

At freeze the die is 2,692 um square (7.25 mm2) with 100 pads, the core
is 1,990 um square (3.96 mm2), and cells and SRAMs take 34.3% of the
core after routing (the limit is 52%).

## Targets and measured results

Each figure names the commit of the RTL it was measured on, the commit
of the flow and bench where it matters, and the run (see runs/runs.rst).
The chip after the hot-spot stage is that of run hotspot-1 (stage of
8e1f107 on the build of 18fea22) with the chip fill of 3be9a1d. Figures
from placement or from the tree use estimated parasitics and are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| hit interval per axis (bench_hit_cycles) | <= 2.0 core cycles | 2.00 | afde3e9, record-3 |
| bin interval (bench_bin_cycles) | <= 2.0 core cycles | 2.00 | afde3e9, record-3 |
| output rate (bench_output_mpts) | >= 33.3 M points/s | 33.33 | afde3e9, record-3 |
| coverage, lines and branches | >= 90% each | 99.8%, 99.8% (packer lines 555 and 556 not reached) | afde3e9, signoff-9 |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% (2 survivors, one proved equivalent by proof-1) | afde3e9, signoff-9 |
| cells, synthesis | about 31,000 (early estimate), ceiling 62,000 | 56,761 standard cells (56,833 with the signal pads), planned size corrected in the specification | afde3e9, size-1 and record-3 |
| outline, die area (goal at RTL freeze) | <= 7,250,000 um2 | 7,246,864 um2 (2,692 um square) | afde3e9, record-3 |
| core utilization after routing | <= 52% | 34.3% (cells and SRAMs) | afde3e9, record-3 |
| setup, every mode, slow corner with OCV | >= 0 | +0.070 ns (func and bist); +0.123 ns before the hot-spot stage | afde3e9, 8e1f107, timing-1 and signoff-9 |
| hold, every mode, slow and fast | >= 0 | +0.115 ns (func and bist, fast corner) | afde3e9, 8e1f107, timing-1 and signoff-9 |
| slew, capacitance and fanout | Liberty and SDC limits | met in every mode and corner | afde3e9, 8e1f107, signoff-9 |
| clock insertion from the pad, routed | <= 3.5 ns | 2.802 ns (2.786 ns before the stage) | afde3e9, hotspot-1 |
| clock skew, routed | <= 0.6 ns | 0.371 ns (0.384 ns before the stage) | afde3e9, hotspot-1 |
| static IR drop per rail at the virus load | <= 1.6% | VDD 0.516%, VSS 0.388% (0.646% and 0.505% before the stage) | afde3e9, 8e1f107, layout-1 and signoff-9 |
| the same at 1.25 times the virus load | <= 2% | VDD 0.645%, VSS 0.485% (static drop scales with the load current) | afde3e9, 8e1f107, layout-1 |
| IR hot spots cleared | every tile at or above 90% of the old worst falls below it, no other rises | 77 of 77 on VDD, 56 of 56 on VSS, none new | afde3e9, signoff-7 and layout-1 |
| virus power above the sustained workload, total | virus > workload | +7.96 mW (118.85 against 110.89 mW) | afde3e9, b62ec43, checks-7 |
| the same without the pads | virus > workload | +1.79 mW (92.69 against 90.89 mW) | afde3e9, b62ec43, checks-7 |
| scan shift through every chain | 16 chains pass | 16 of 16, 6,766 flops, routed netlist | afde3e9, flow of 7804ba1, checks-6 |
| no unknown control output after reset | none | none | afde3e9, checks-6 |
| LVS of the GDS | clean | clean, 20 items | afde3e9, 2a47d8c, signoff-8; 3be9a1d, signoff-10 |
| DRC of the GDS | clean | clean on the chip after the ECO stage, every deck with the extra rules (1,207 Pad.fR markers of the kit's bond pads, which sign-off does not count); after the hot-spot stage the density deck passes (active 39.79%) and the other decks had not ended | afde3e9, 2a47d8c, signoff-8; 3be9a1d, signoff-10 |
| memory BIST through the downlink, final netlist | every SRAM passes | all 14 SRAMs pass both tests, zero-delay simulation of the routed netlist; sign-off's gate-level runs pass too | afde3e9, b62ec43, bist-2; 8e1f107, signoff-9 |
| whole sign-off command, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks, on the chip after the ECO stage; after the hot-spot stage no verdict yet (28 checks passed, DRC running) | afde3e9, 2a47d8c, signoff-8; 3be9a1d, signoff-10 |

Runs signoff-7 and signoff-8 are the whole command on the chip after the
ECO stage. Runs hotspot-1, layout-1, timing-1, record-3, signoff-9 and
signoff-10 are on the chip after the hot-spot stage, whose routed database
is the same in all of them (runs/ir_hotspots.rst). Run checks-6 is the
project's own scripts on the database of the ECO stage, whose logic the
hot-spot stage keeps. The power figures of sign-off and of the project's
check both use the virus of 20,000 bins.

## Building and testing

The project needs the machine's chip tools on the PATH: `signoff` (the
sign-off command, configured in signoff/ and never changed by the
project), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, SymbiYosys with Yices, Verilator, Icarus Verilog and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/roc_chip.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check and its
failing case, synthesis, placement with its checks and their failing
copy, `signoff run --early` on the placed database, the floorplan check
with its broken copy, and the scan shift check with its broken copy.

Flow targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make gds`, `make post-route` (repair on the
extracted parasitics and new routing of the changed nets), `make eco`
(the SRAM input drivers and setup sizing) and `make hotspot` (the
sign-off command's power and drop analysis of the ECO stage's chip into
build/signoff-ir-before, then the hot-spot stage: straps and via stacks
through the hot spots, clock buffers spread, their nets routed again, the
seal ring and the chip fill). The sign-off configuration reads the
hot-spot stage's chip, and `-D stage=eco` reads the ECO stage's.

`make signoff` rebuilds every result from a clean checkout, runs the whole
sign-off command into build/signoff, and then the project's own scripts
on the final database, each with its failing case: the four-state reset
check, the clock tree, scan shift, virus power, the IR limit, the hot-spot
comparison before and after the stage (`check-hotspots`), the IR maps,
the memory BIST on the final netlist (`bist-final`) and the hand-off
views. It fails when the command or any script fails.

Outside CI: `make proof-mbist` and `make proof-mbist-cases` (the BIST
survivor's equivalence, below), `make size-report` and
`make size-report-cases` (the cell count per unit of the specification's
Sizing section) and `make size-buffers` (buffers at each flow stage).

runs/signoff.csv is the sign-off command's record of the main figures,
written by `signoff run signoff/roc_chip.toml --record` (run record-3 for
the chip after the hot-spot stage) and committed as written. The command's
`record` check holds every whole run within 2% of it, so a change that
moves those figures is recorded again in the same commit.

The design is flat, so there is no flat-timing script across levels.

## Hand-off views

`make views` writes the hand-off views of the chip into build/views
(`VIEWS=...`) from the final routed database, after `make bist-final`. It
fails when a view is missing or empty, when an OpenROAD session reports an
error, or when a timing report lacks a figure or a path, and
`make views-cases` shows each of these checks failing on a bad input.
build/views/INDEX.txt lists every view with the command and inputs that
made it. None of the views is committed.

| View | Files |
|---|---|
| GDS, sealed and filled | gds/roc_chip.gds |
| netlist, without and with supply pins | netlist/roc_chip.v, netlist/roc_chip_pg.v |
| SPEF per sign-off corner (OpenRCX, capacitance scaled by 1.12 at slow and 0.88 at fast) | spef/roc_chip_CORNER_openrcx.spef |
| SDC per mode, with the files they source | sdc/constraints/func.sdc, shift.sdc, bist.sdc |
| LEF abstract, bond pads as pins | lef/roc_chip.lef |
| Liberty timing model per corner, func mode | lib/roc_chip_CORNER.lib |
| timing reports per mode and corner, 5% OCV | timing/MODE/CORNER/summary.rpt, setup.rpt, hold.rpt, electrical.rpt |
| IR maps, hot-spot record and sign-off's rail voltages | ir/ir_map_*.png (this build's, from `make ir-maps`), ir/ir_hotspots.rst, ir/ir_hotspots_table.rst (this build's, from `make check-hotspots`), ir/VDD.voltage.csv, ir/VSS.voltage.csv |
| memory BIST on the final netlist | bist/bist_final.log |

The timing reports read the flow's copy of the standard-cell Liberty, as
the flow and sign-off do (see Open items for the kit's later revision).

## Open items

Every item that the sign-off command fails is listed in signoff/pending,
and so are the project's own open items on sign-off and the release, under
keys without a colon (hotspot-verdict, release, views-kit-liberty).

- The chip after the hot-spot stage has no whole verdict yet. Run
  signoff-10 (commit 3be9a1d) had passed the 28 checks that had ended
  when it was recorded. DRC, whose extra decks take about 3.8 hours, and
  the goals and record checks after it had not ended. Its first attempt,
  signoff-9, found the active fill at 34.22% against 35%, because the
  chip fill kept clear of the stage's via arrays, and 3be9a1d mends that.
  Release 1.0 needs that verdict and then a clean `make signoff` with
  every project script passing, which has not been run with the hot-spot
  stage (about 5.5 hours). The stage's own scripts (the hot-spot
  comparison, the maps, the BIST simulation and the views) ran on its chip
  as runs layout-1, bist-2 and views-2, and the release's
  `signoff run --release` has not been run.
- DRC takes about 3.8 hours: the kit's extra deck 0 and its latch-up deck
  run flat on one thread (3.4 and 3.8 hours in signoff-7).
- The timing reports of `make views` read the flow's copy of the
  standard-cell Liberty, which sign-off reads too. The kit's own files are
  a later revision that adds a pin capacitance range, and with them setup
  at the slow corner reads -0.035 ns in func and bist (9 endpoints, TNS
  -0.160 ns) on the chip after the ECO stage, where sign-off reads
  +0.123 ns (run views-1). Hold is met with either.
- The memory BIST simulation of the final netlist is zero-delay, with the
  kit's behavioural SRAM models. The timing of the BIST paths rests on
  sign-off's static timing in mode bist.
- The active fill margin is thin in one window before the hot-spot stage
  (25.45% against 25% at x 1,600, y 400 in signoff-7, runs/density.rst).
  With the fill of 3be9a1d the chip after the stage reads 39.79% overall
  and 28.76% in its least dense window (density-2).
- The virus draws more than the workload without the pads by 2.0% only.
  The power tool weighs the SRAMs' conditional clock energy by independent
  pin probabilities, so accesses spread over twelve candidate SRAMs count
  for less than a busy slot 0, and the virus is judged over a run whose
  load phase is 20,000 bins to keep setup and drain from diluting it.
- The post-route repair leaves about 17 SRAM inputs over their slew
  limit, which the ECO stage mends by swapping their drivers. Its log
  shows why: after the first edits the repair reads no parasitics for the
  nets it has changed (EST-0027, wire load models), and those nets are
  routed again afterwards.
- The cell count (56,761 standard cells at synthesis) is 83% over the
  early estimate of about 31,000, within the ceiling of 62,000. The
  specification's Sizing section gives the count per unit and where the
  13,284 buffers of synthesis come from (run size-1). The floorplan stage
  removes them and placement builds 7,091 of its own.
- A loss total that misses the 2,048-word spacing waits for the next
  2,048 words, so the last losses of a burst are reported late.
- Two mutants survive. The link's head-word flag changes only in which
  core cycle a sent word frees its FIFO place, which the interface leaves
  free, so it shows only in which point a full FIFO drops. The BIST's
  bist_running held at 1 in the DISABLE state is equivalent, because the
  flag is already 1 in every state but IDLE. `make proof-mbist` (run
  proof-1) proves it by k-induction on a miter of the BIST controller
  against a copy with that change, with every output equal from reset and
  the induction closing at depth 4, and `make proof-mbist-cases` finds a
  counterexample for the flag held at 1 in IDLE.
- Lines 555 and 556 of the packer, where the loss total saturates, are
  not covered by any bench run. Saturation needs at least 1,458,889 bins
  (21.9 ms) of overload without a loss word, longer than any bench run.
  The specification gives the arithmetic under Throughput.
