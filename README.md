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

![routed chip after the hot-spot stage, release 1.3 with a diode at every SRAM pin: the chip of ecf2e7d, run rebuild-2 (the picture equals that of antenna-1's chip byte for byte)](runs/layout.png)

The documents are in doc/: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the review table (`doc/design_review.rst`).
runs/ holds the table of runs and their records.

## Status

Release 1.3 is commit ecf2e7d, the chip with an antenna diode at every
SRAM pin. Its RTL, constraints and bench are release 1.2's. After global
placement the flow (flow/diodes.tcl) fixes an sg13g2_antennanp on the
free site nearest each of the 1,388 SRAM inputs and places a diode beside
each cell input that an SRAM output drives, and every stage that edits
the netlist keeps each diode on its pin's net; the two rows beside each
FIFO bank's keep-out are open for them. The kit's antenna deck counts a
diode or a driver on every layer once any metal joins it to the gate,
and the router's check does not see the metal inside the SRAMs. The
project's antenna check (`make check-antenna`) counts each diode and
driver only from the metal that joins it, and passes on this chip with
0 markers in 31 rules (antenna-5). runs/antenna.rst records the runs.

`make NUM_CORES=8 hotspot` of the flow inputs of ecf2e7d built the chip
from the floorplan stage on, with synthesis kept (run rebuild-2, 16:02
to 18:46 UTC on 2026-12-28). Global route had no overflow and detailed
route ended every stage with 0 violations. Its databases and parasitics
equal those of antenna-1 (the flow of 44bff27, whose flow files differ
only in comments) byte for byte, and strmcmp finds the final GDS equal.
ecf2e7d is f091531 with signoff/pending emptied and runs/signoff.csv
recorded on this chip (record-7).

`make release` of ecf2e7d (run release-6) passed the release bars with
nothing open: SIGNOFF PASS with 30 checks, 19:30 to 20:03 UTC. Setup is
+0.302 ns and hold +0.097 ns in every mode and corner, electrical 28 of
28, the IR drop 0.548% on VDD and 0.430% on VSS, DRC clean (active
39.84%, no density marker), LVS clean in 20 items, and every recorded
figure within 2% of runs/signoff.csv. The release bars leave out the
kit's extra DRC decks at this size. The project's scripts beside the
command pass on the same build (checks-21): clock insertion 2.880 ns and
skew 0.326 ns, scan 16 of 16, the virus above the workload, and no
unknown control output after reset. The steps after the command pass on
release-6's drop analysis (views-13): the IR limit, every hot spot
cleared (71 of 71 on VDD, 56 of 56 on VSS, none new), all 14 SRAMs pass
the BIST on the final netlist, and with the kit's current standard-cell
Liberty setup is +0.125 ns and hold +0.065 ns. With that Liberty at the
slow corner the views' timing reports one SRAM input over its slew
limit, and at every corner they count each antenna diode as a fanout
load (see Open items). The link stream of the RTL equals the final
netlist's at the slow and fast corners (link-stream-4).

What is not signed off: the whole command, which adds the kit's extra
DRC decks 0 and 4, has not ended on this chip. signoff-26, `make
NUM_CORES=8 signoff` of ecf2e7d alone on a copy of rebuild-2's build
folder, kept every stage by its stamp and started its command at 20:04
UTC. Every check but DRC had passed by 20:36, LVS among them (20 of 20
in 1,796 s), and the scripts beside the command give the figures of
checks-21; its antenna check passed with 0 markers in 31 rules. Of the DRC
decks, the main front, back, wells and density decks and extra decks 1,
2, 3 and 5 had ended by 21:23 UTC, with no marker but the back deck's
1,207 Pad.fR markers of the kit's bond pads, which sign-off does not
count; extra decks 0 and 4, started at 20:16 on one thread each, were
still running. On release 1.2's chip they ran over 5.7 hours of CPU
without ending, so the whole command cannot end within a session of
eight hours, and signoff-26 has no verdict. The steps after the command
ran on release-6's drop analysis instead (views-13).

The die is 2,692 um square (7.25 mm2) with 100 pads, and the core is
1,990 um square (3.96 mm2). Cells and SRAMs take 34.8% of the core after
routing (the limit is 52%, release-6). On this chip the hot-spot stage
adds 92 TopMetal1 and TopMetal2 straps (14 cut back at the pads' feeds)
with 5,662 via stacks through the IR hot spots, and moves 40 clock
buffers, on the routed database of the ECO stage (rebuild-2).

The commits after ecf2e7d fill signoff/pending again, an input of the
ir-before stage, so a build of main on the release's build folder keeps
every stage up to the ECO stage and redoes the ir-before and hot-spot
stages.

Releases 1.2, 1.1 and 1.0 are commits e7bb847, c95167a and 5decd57
(see their sections below). None of their chips has the diodes at the
SRAM pins.

## Targets and measured results

The column of release 1.3 holds the figures of the chip of ecf2e7d, all
measured on the build of rebuild-2: the release bars (release-6), the
project's scripts beside the command (checks-21), the antenna check
(antenna-5), the steps after the command on release-6's drop analysis
(views-13), the link stream (link-stream-4) and the BIST power
(bist-power-6). The column of release 1.2 holds those of the chip of
160f57f (release 1.2 is e7bb847, that commit with signoff/pending
emptied), from the runs it names. Figures of earlier chips are in the
sections of their releases and in runs/runs.rst.

| Target | Limit | Release 1.3, chip of ecf2e7d | Run | Release 1.2, chip of 160f57f | Run |
|---|---|---|---|---|---|
| hit interval per axis (bench_hit_cycles) | <= 2.0 core cycles | 2.00 | release-6 | 2.00 | release-4 |
| bin interval (bench_bin_cycles) | <= 2.0 core cycles | 2.00 | release-6 | 2.00 | release-4 |
| output rate (bench_output_mpts) | >= 33.3 M points/s | 33.33 | release-6 | 33.33 | release-4 |
| coverage, lines and branches | >= 90% each | 99.8%, 99.8% (packer lines 555 and 556 not reached) | release-6 | 99.8%, 99.8% (packer lines 555 and 556 not reached) | release-4 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 95% (the survivor proved equivalent by proof-1) | release-6 | 100%, 95% (the survivor proved equivalent by proof-1) | release-4 |
| cells, synthesis | about 31,000 (early estimate), ceiling 62,000 | 56,861 with the signal pads | release-6 | 56,861 with the signal pads | release-4 |
| outline, die area (goal at RTL freeze) | <= 7,250,000 um2 | 7,246,864 um2 (2,692 um square) | release-6 | 7,246,864 um2 (2,692 um square) | release-4 |
| core utilization after routing | <= 52% | 34.8% (cells and SRAMs); cell area 941,650 um2 | release-6 | 34.4% (cells and SRAMs); cell area 926,558 um2 | release-4 |
| setup, every mode, slow corner with OCV | >= 0 | +0.302 ns, the worst of every mode (+0.30167 ns, func and bist); shift +2.175 ns | release-6 | +0.346 ns, the worst of every mode (+0.3458 ns) | release-4 |
| setup with the kit's current standard-cell Liberty, slow corner | >= 0 | +0.125 ns (func and bist), +2.159 ns (shift) | views-13 | +0.226 ns (func and bist), +2.197 ns (shift) | views-11 |
| hold, every mode, slow and fast | >= 0 | +0.097 ns, the worst of every mode and corner (+0.096509 ns, shift, slow corner); func and bist +0.132 ns (fast corner) | release-6 | +0.101 ns, the worst of every mode and corner (+0.10103 ns) | release-4 |
| hold with the kit's current standard-cell Liberty | >= 0 | +0.065 ns (shift, slow corner), +0.112 ns at the fast corner (every mode) | views-13 | +0.083 ns (fast corner, every mode), +0.242 ns at the slow corner | views-11 |
| slew, capacitance and fanout | Liberty and SDC limits | met in every mode and corner (electrical 28 of 28), clock slew 47.5 ps at the typical corner; the views' reports with the kit's current Liberty at the slow corner read one SRAM input over its slew limit (u_core.u_out_fifo.u_bank1.u_macro/A_WEN, 0.613 ns against 0.595 ns), and at every corner count each antenna diode as a fanout load (42 pins at 9 or 10 against 8) | release-6; views-13 | met in every mode and corner (electrical 28 of 28), clock slew 88 ps at the typical corner; the views read no pin over a limit but the 19 board-facing pad pins | release-4; views-11 |
| clock insertion from the pad, routed | <= 3.5 ns | 2.880 ns | checks-21 | 3.095 ns | checks-17 |
| clock skew, routed | <= 0.6 ns | 0.326 ns | checks-21 | 0.518 ns | checks-17 |
| static IR drop per rail at the virus load | <= 1.6% | VDD 0.548% (6.57 mV), VSS 0.430% (5.16 mV), sign-off's analysis, and the project's IR limit on its rail voltages | release-6; views-13 | VDD 0.558% (6.70 mV), VSS 0.447% (5.37 mV), sign-off's analysis, and the project's IR limit on its rail voltages | release-4; views-11 |
| the same at 1.25 times the virus load | <= 2% | VDD 0.684%, VSS 0.538% (scaled) | release-6 | VDD 0.698%, VSS 0.559% (scaled) | release-4 |
| IR hot spots cleared | every tile at or above 90% of the old worst falls below it, no other rises | 71 of 71 on VDD, 56 of 56 on VSS, none new (`make check-hotspots`, runs/ir_hotspots_table_antenna.rst) | views-13 | 74 of 74 on VDD, 29 of 29 on VSS, none new (`make check-hotspots`) | views-11 |
| BIST power against the virus, without the pads | the IR sign-off stands on the virus | the BIST draws 21.3% more (114.59 against 94.45 mW), the virus 0.9% more with the pads; drop at 1.25 times the BIST load scaled to 0.830% VDD, 0.652% VSS | bist-power-6 | the BIST draws 21.5% more (114.04 against 93.85 mW), the virus 0.8% more with the pads; drop at 1.25 times the BIST load scaled to 0.848% VDD, 0.679% VSS | bist-power-5 |
| virus power above the sustained workload, total | virus > workload | +8.59 mW (121.05 against 112.45 mW) | checks-21 | +8.55 mW (120.44 against 111.89 mW) | checks-17 |
| the same without the pads | virus > workload | +1.92 mW (94.45 against 92.53 mW) | checks-21 | +1.88 mW (93.85 against 91.97 mW) | checks-17 |
| scan shift through every chain | 16 chains pass | 16 of 16, 6,776 flops, routed netlist | checks-21 | 16 of 16, 6,776 flops, routed netlist | checks-17 |
| no unknown control output after reset | none | none | checks-21 | none | checks-17 |
| antenna, each diode and driver counted from the metal that joins it (`make check-antenna`) | metal ratio < 200, via ratio < 20 | 0 markers in 31 rules | antenna-5 | not run; two SRAM input nets break the kit's rule counted this way, at 240 (Metal3) and 236 (Metal4), as read on its stream outside the project's runs | \- |
| LVS of the GDS | clean | clean, 20 items | release-6 | clean, 20 items | release-4 |
| DRC of the GDS | clean | clean without the kit's extra decks, which the release bars leave out at this size (1,207 Pad.fR markers of the kit's bond pads, which sign-off does not count); density: active 39.84%, no density marker; in the whole command, extra decks 1, 2, 3 and 5 clean, and 0 and 4 still running at 21:23 (signoff-26) | release-6; signoff-26 | clean without the kit's extra decks, which the release bars leave out at this size; density: active 39.81%, no density marker; the extra decks 0 and 4 did not end in any whole command | release-4; signoff-21 to signoff-24 |
| memory BIST through the downlink, final netlist | every SRAM passes | all 14 SRAMs pass both tests (BIST status 8000), zero-delay simulation of the routed netlist; sign-off's gate-level runs pass (gatesim 22 of 22) | views-13; release-6 | all 14 SRAMs pass both tests (BIST status 8000), zero-delay simulation of the routed netlist; sign-off's gate-level runs pass (gatesim 22 of 22) | views-11; release-4 |
| whole sign-off command, every mode and corner | SIGNOFF PASS | not passed yet: every check but DRC passed, LVS among them; the extra DRC decks 0 and 4 had not ended at 21:23 | signoff-26 | not passed: every check but DRC passed, and the extra DRC decks 0 and 4 did not end | signoff-21 to signoff-24 |
| release bars (`signoff run --release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks, nothing open | release-6 | SIGNOFF PASS, 30 checks, nothing open | release-4 |
| link reset against words in flight | every word whole or not at all, every point delivered or counted | 48 of 48 episodes pass, every core cycle of the word pattern (the bench's linkreset run, in release-6) | release-6 | 48 of 48 episodes pass; 20 of 48 fail on release 1.1's RTL | bench-4; release-4; linkreset-1 |
| link stream of the RTL against the netlist with sign-off delays | equal | equal at the slow and fast corners, resets (to 135 us) and workload runs | link-stream-4 | equal at the slow and fast corners, resets (to 135 us) and workload runs | link-stream-3 |

Runs signoff-7 and signoff-8 are the whole command on the chip after the
ECO stage. Runs hotspot-2, signoff-11, release-t1, checks-8 and views-3
are on the chip after the hot-spot stage as eb04933 makes it, on the
build of signoff-7. Its netlist, parasitics and clock buffer places are
those of hotspot-1 (runs hotspot-1 to views-2, the stage of 8e1f107),
whose straps failed DRC, so figures of the logic and timing carry over
and those of the layout do not. The power figures of sign-off and of the
project's check both use the virus of 20,000 bins.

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
failing case, the failing cases of the kept stages, synthesis,
placement with its checks and their failing copy, `signoff run --early`
on the placed database, the floorplan check with its broken copy, the
scan shift check with its broken copy, and the antenna check's two small
layouts (`make check-antenna-cases`): a diode joined on metal2 passes,
and one joined only through metal3 fails.

Flow targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make gds`, `make post-route` (repair on the
extracted parasitics and new routing of the changed nets), `make eco`
(the SRAM input drivers and setup sizing) and `make hotspot` (the
sign-off command's power and drop analysis of the ECO stage's chip into
build/signoff-ir-before, then the hot-spot stage: straps and via stacks
through the hot spots, clock buffers spread, their nets routed again, the
seal ring and the chip fill). The sign-off configuration reads the
hot-spot stage's chip, and `-D stage=eco` reads the ECO stage's. A stage
whose inputs are unchanged in content is kept (see Kept stages below).

`make signoff` rebuilds every result from a clean checkout (the flow on
8 threads, `NUM_CORES`), runs the whole sign-off command into
build/signoff, and the project's own scripts on the final database, each
with its failing case. The four-state reset check, the clock tree, scan
shift, virus power, the antenna check (`make check-antenna`, 51 minutes
on 8 threads in antenna-5) and the failing cases of the hot-spot
comparison and of the BIST simulation run beside the command; the IR
limit, the hot-spot comparison before and after the stage
(`check-hotspots`), the IR maps, the memory BIST on the final netlist
(`bist-final`) and the hand-off views follow it, since they read its ir
folder. It fails when the command or any script fails. Its recipe calls
make, so `make -n signoff` starts the command as well; `make
stage-status` shows what a build would redo. `make release` runs `signoff
run --release` into build/signoff-release on the chip that `make signoff`
builds, and must not run beside the whole command: the two commands,
their DRC decks and the scripts beside them outgrow the machine's 47 GB,
and the kernel stopped one command each time (signoff-20, release-5).

Outside CI: `make proof-mbist` and `make proof-mbist-cases` (the BIST
survivor's equivalence, below), `make size-report` and `make
size-report-cases` (the cell count per unit of the specification's
Sizing section), `make size-buffers` (buffers at each flow stage), and
`make bist-power` with `make bist-power-cases` (the power of the bist
run against the virus's, runs/bist_power.rst). `make link-stream`
compares the output link's stream of the RTL with that of the final
netlist with sign-off's delays at the slow and fast corners (Icarus with
an SDF from OpenSTA, on the inputs recorded from the RTL run), and `make
link-stream-cases` shows it failing on a word or a crossing moved by one
cycle; it takes about half an hour (runs/output_link.rst).

runs/signoff.csv is the sign-off command's record of the main figures,
written by `signoff run signoff/roc_chip.toml --record` on release 1.3's
chip (run record-7; eco-load-2 recorded release 1.2's, record-5 release
1.1's and record-3 release 1.0's) and committed as written. The
command's `record` check holds every whole run within 2% of it, so a
change that moves those figures is recorded again in the same commit.

The design is flat, so there is no flat-timing script across levels.

### Kept stages

The flow stages (synth, floorplan, place, cts, grt, route, gds,
post-route, eco, ir-before and hotspot) follow the content of their
inputs, not their dates. When a stage ends, its stamp is recorded in
build/flow/stamps. The stamp is a SHA-256 over the checkout's files that
the stage reads, its own rules and variables in the Makefile, the
settings that reach it and the stamp of the stage before it, so a change
reaches every later stage. The settings are the thread count
(`NUM_CORES`), the flow and kit paths, the flow variant, the versions of
OpenROAD, Yosys, KLayout and the sign-off command, every other variable
given on the make command line, and those of the flow's own variables
(the names in its scripts/variables.yaml) that are set in the
environment. The check fails when that file is missing. A variable that
the Makefile itself passes to the flow (`DESIGN_CONFIG`, `WORK_HOME`),
make's own variables and the Makefile's exports are left out, so a stage
has the same stamp from `make signoff`, from a sub-make and from `make
stage-status`. A file in flow/ that no stage names counts for synthesis,
and so for every stage. The kit counts by its path only, apart from its
seal ring and fill scripts, so a kit changed in place is not seen.

Records are kept in a folder for each flow variant. The results of
post-route, eco, ir-before and hotspot lie in folders that every variant
shares, so their records are kept once for all variants
(stamps/common), and those stages run again after a run of another
variant.

| Stage | Files read beyond those of the stages before it |
|---|---|
| synth | rtl/, constraints/, flow/config.mk |
| floorplan | flow/setup.tcl, clock_root.tcl, pads.tcl, tracks.tcl, routing_layers.tcl, macros.tcl, rows.tcl, pdn.tcl |
| place | flow/placed.tcl, diodes.tcl, scan_chains.tcl, check_place.tcl |
| cts | flow/clock_trunk.tcl, cts.tcl, clock_rows.tcl, hold.tcl, delay_cell.tcl, diodes.tcl |
| grt | flow/routing_layers.tcl, hold.tcl, delay_cell.tcl, diodes.tcl |
| route, gds | none |
| post-route | flow/post_route_shift.tcl, post_route.tcl, route_changes.tcl, routing_layers.tcl, delay_cell.tcl, diodes.tcl |
| eco | flow/eco.tcl, routed_session.tcl, route_changes.tcl, routing_layers.tcl, diodes.tcl, chip_fill.py, the kit's sealring.py and filler.py |
| ir-before | design.json, signoff/*.toml, signoff/pending, tb/, rtl/, model/, constraints/ |
| hotspot | flow/hotspot.tcl, hotspot_grid.tcl, routed_session.tcl, route_changes.tcl, routing_layers.tcl, narrow_gaps.tcl, diodes.tcl, chip_fill.py, the kit's sealring.py and filler.py |

Before a stage, its stamp is computed again. When it equals the record
and the stage's results are there, make prints `stage NAME kept` and runs
nothing for it. The results, logs and reports of that stage and of the
stages before it are then dated ahead of every source, in stage order
and in their old order within a stage, so that the flow's own date rules
find nothing to redo when a later stage calls the flow. A build folder
kept under a checkout laid anew, whose files all have new dates, is
reused in this way. A source dated more than 2 s ahead of the clock
fails the check (`stage_stamp: FAIL ... is dated in the future`), since
the results could not be dated after it.

Otherwise the stage runs its recipe as before (`make NAME-stage`), after
the records are dropped from the first stage out of date onward: this
one, or an earlier one whose results no longer match. The check exits
with 0 when the stage is kept and 3 when it must run. Any other status,
as from an error in the check, stops make. The stages before it whose
results still match are dated ahead first, so a stage that follows a
kept one runs all of its steps (a change to flow/pdn.tcl runs the four
floorplan steps again, not the grid step alone). Within the stage the
flow decides its steps by dates as before. Synthesis has no stage before
it, so its old results are removed when it must run again. A build
folder made before these records has none, and its first run redoes
every stage. From an empty build folder the stages run the same commands
in the same order as before.

`make signoff` reaches synthesis, floorplan and placement only through
the flow's own rules in the clock tree stage, so on its build these
three have no record of their own. The record of cts covers their
results, and `make synth` or `make place` there runs only the cell count
or the placement checks.

`make stage-status` prints what each stage would do and why.
`make stage-forget STAGE=NAME` drops the records of a stage and of every
stage after it, so that they run again, and `make stage-forget` drops
them all, which redoes the whole flow.

A record that is empty, is not text or holds a line other than a stage
name and a whole stamp counts as none, so its stage is redone and the
record is written again. `make stage-stamp-cases` (part of `make ci`)
runs the stages on a fake build tree without the flow. It fails unless a
recorded build is kept with its results dated ahead in stage order, and a
new thread count, a changed file, a missing result, a damaged record or a
run of another variant redoes its stage and every later one while the
stages before it are kept. It also fails unless a source dated in the
future or a failing check stops the stage, and the thread count given on
make's command line or through a sub-make leaves the stamps unchanged.

### Standard-cell Liberty

Two revisions of the kit's standard-cell Liberty are on the machine: the
flow platform's copy (revision 0.1.3) and the kit's current library in
`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib` (revision 0.1.4), whose
pin capacitance ranges are wider. An integrator times the chip with the
kit's current files, so every repair in the flow reads them, and the
sign-off command goes on reading the flow's copy.

| Step or script | Standard-cell Liberty |
|---|---|
| synthesis, floorplan, placement and its repair | kit's current, slow corner |
| clock tree, its setup repair and the hold repair at each corner (flow/cts.tcl, flow/hold.tcl) | kit's current, slow and fast |
| global and detailed routing, post-route repair (flow/post_route.tcl, flow/post_route_shift.tcl) | kit's current, slow and fast |
| ECO and hot-spot stages (flow/eco.tcl, flow/hotspot.tcl) | kit's current, slow |
| placement checks (`make check-place`), clock tree check (`make check-clock-tree`) | kit's current, slow |
| virus power and BIST power (`make check-power`, `make bist-power`) | kit's current, typical |
| netlist simulations (scan shift, power activity, BIST on the final netlist) | cell models written from the kit's current typical Liberty |
| four-state reset check | the kit's Verilog cell models, with its current typical Liberty |
| hand-off views, timing reports | both, one set each (timing/flow and timing/kit) |
| hand-off views, Liberty models of the chip | flow platform's copy |
| sign-off command | flow platform's copy |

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
| Liberty timing model per corner, func mode, without the board's driving cell | lib/roc_chip_CORNER.lib |
| timing reports per standard-cell Liberty (flow, kit), mode and corner, 5% OCV | timing/LIBERTY/MODE/CORNER/summary.rpt, setup.rpt, hold.rpt, electrical.rpt |
| IR maps, hot-spot record and sign-off's rail voltages | ir/ir_map_*.png (this build's, from `make ir-maps`), ir/ir_hotspots.rst, ir/ir_hotspots_table.rst (this build's, from `make check-hotspots`), ir/VDD.voltage.csv, ir/VSS.voltage.csv |
| memory BIST on the final netlist | bist/bist_final.log |

The timing reports are written once with the flow platform's copy of the
standard-cell Liberty, which sign-off reads, and once with the kit's
current library, which the flow's repair reads. INDEX.txt tabulates both.
The Liberty models of the chip are written from the flow's copy.

## Release 1.3: antenna diodes at the SRAM pins

Release 1.3 is commit ecf2e7d: f091531 with signoff/pending emptied and
runs/signoff.csv recorded on its chip. Its design is release 1.2's;
only the flow changed. runs/antenna.rst records the runs.

What changed since release 1.2, and why:

| Change | Commit | Why |
|---|---|---|
| a fixed sg13g2_antennanp on the free site nearest each SRAM input, placed after global placement within six rows of the keep-out | 44bff27 | on release 1.2's stream two nets into SRAM inputs broke the kit's antenna rule when each diode and driver counts only from the metal that joins it: u_core.u_cand_col.g_slot[2].u_sram.u_macro/A_ADDR[4] at 240 on Metal3 and u_core.u_out_fifo.u_bank0.u_macro/A_BIST_ADDR[0] at 236 on Metal4, against 200, as read on that stream outside the project's runs; the router's check does not see the metal inside the SRAMs, and the kit's deck counts a driver that only a higher metal joins |
| a diode beside every cell input that an SRAM output drives | 44bff27 | the same rule, for the nets that leave the SRAMs |
| every stage that edits the netlist (hold sessions, post-route repair, ECO) joins each diode to its pin's net again, makes missing ones, removes orphans and errors out if a pin has none | 44bff27 | repair splits nets in front of SRAM pins (84 joins after placement repair in antenna-1) |
| the two rows beside each FIFO bank's keep-out in the east pockets are no longer blocked | 44bff27 | room for the bank's diodes near its pins |
| `make check-antenna`, a copy of the kit's antenna deck made at run time that counts each diode and driver only from the metal that joins it, runs beside the command in `make signoff`; its failing case is in `make ci` | 44bff27 | the command's antenna check and the kit's deck pass both faulty nets |
| runs/signoff.csv recorded on this chip | ecf2e7d | the exceptions cover 1,024 endpoints, against 984 on release 1.2's chip (antenna-4) |

| Step | Commit | Run | Result |
|---|---|---|---|
| flow with the diodes from an empty build folder (8 threads) | 44bff27 | antenna-1 | 2 hours 46 minutes; 1,850 pins with their diodes; detailed route with 0 violations in every stage |
| the command's slack and antenna checks, and the project's antenna check | 44bff27 | antenna-2, antenna-3 | pass: setup +0.302 ns, hold +0.097 ns; 0 markers in 31 rules |
| every check of the command but DRC, and the project's scripts, on antenna-1's chip | 44bff27 | antenna-4 | every check passes but record: 1,024 excepted endpoints against the 984 of runs/signoff.csv |
| flow of the release from the floorplan stage on, synthesis kept (8 threads) | ecf2e7d | rebuild-2 | 16:02 to 18:46 UTC on 2026-12-28, 2 hours 44 minutes; global route with no overflow, detailed route with 0 violations; databases equal to antenna-1's byte for byte, final GDS equal under strmcmp |
| record of figures | ecf2e7d | record-7 | 18 checks pass; 17 figures written to runs/signoff.csv |
| release bars beside a whole command that `make -n signoff` started | ecf2e7d | release-5, signoff-25 | the out-of-memory killer stopped release-5's command; signoff-25 stopped by hand with every check but DRC and LVS passed |
| release bars, `make release`, alone | ecf2e7d | release-6 | SIGNOFF PASS, 30 checks, nothing open, 19:30 to 20:03 UTC; DRC without the kit's extra decks, active 39.84% |
| project scripts beside the command, and the antenna check | ecf2e7d | checks-21, antenna-5 | reset, clock tree (insertion 2.880 ns, skew 0.326 ns), scan (16 of 16), virus power (+2.1% without the pads) and every failing case pass; 0 antenna markers in 31 rules |
| IR limit, hot-spot comparison, maps, BIST on the final netlist and views, on release-6's drop analysis | ecf2e7d | views-13 | every step passes: drop 0.548% VDD and 0.430% VSS, 71 of 71 and 56 of 56 hot spots cleared, all 14 SRAMs pass the BIST on the final netlist, kit's Liberty setup +0.125 ns and hold +0.065 ns; with that Liberty one SRAM input reads 0.613 ns against its slew limit of 0.595 ns, and the reports count diodes into a fanout over 8 on 42 pins |
| link stream and BIST power on the final chip | ecf2e7d | link-stream-4, bist-power-6 | the link stream is equal at both corners, resets and workload, and both failing cases fail; the BIST draws 21.3% more than the virus without the pads, the virus 0.9% more with them |
| cells in the blockage boxes | ecf2e7d | band-cells-3 | 32 cells, up to 21.18 um in |
| whole `make signoff`, alone, on a copy of the build | ecf2e7d | signoff-26 | every stage kept; command from 20:04 UTC; every check but DRC passed by 20:36, LVS 20 of 20; the scripts beside it give checks-21's figures; extra DRC decks 0 and 4 still running at 21:23, the other decks clean; no verdict |

The ECO stage's rule that buffers an SRAM output over 80% of its
capacitance limit (663ccfb, for one output of 65.62 fF against 64 fF on
the chip of 46b952d) finds no such output on this chip and adds no
buffer (rebuild-2). It is a rule over every SRAM output, not a patch of
that layout, so it stays in the flow. No other ECO or metal change of
the flow is tied to an earlier layout: the hot-spot stage's straps and
clock buffer moves follow this chip's own drop analysis (ir-before), and
its narrow-gap fill found no gap on this chip.

## Release 1.2: output link on clk

Release 1.2 is commit e7bb847: 160f57f with signoff/pending emptied.
Its design is that of 46b952d. The stages up to post-route were built
from an empty build folder by `make signoff` of 46b952d (signoff-19),
the ECO stage by 663ccfb on a copy of that build (eco-load-2), and the
ir-before and hot-spot stages by `make signoff` of 160f57f on a copy of
that one (signoff-20); the stamps of every stage are those of 160f57f.
`make signoff` of 8e3f285, which has the flow inputs of 160f57f, built
the chip again in one flow from an empty build folder (signoff-22), with
the same flow figures and the same layout picture.
runs/output_link.rst records the runs.

What changed since release 1.1, and why:

| Change | Commit | Why |
|---|---|---|
| output link registers clocked by clk, loading at the edges where the divider rises (link_phase); clk_div2, its buffer and its reset synchronizer removed | cc7cbc3 | the RTL sampled the core one cycle ahead of the chip at this boundary (design review DR-16) |
| a word whose upper half has left is finished when a link reset takes effect | cc7cbc3 | a link reset cut a word and lost its point uncounted (DR-16) |
| the load enable held high in test mode | cc7cbc3 | the interface gives a word half in every clk cycle in test mode (bench-3) |
| link ports timed from clk with a multicycle of 2 for setup and 1 for hold, both -start | cc7cbc3 | the link loads at one clk edge in two (link-sta-1) |
| the downlink crossing's comment states the request toggle, and the clk to dl_clk bound stays for the scan chains' paths | cc7cbc3 | no acknowledge returns to dl_clk (link-sta-1) |
| an SRAM output over 80% of its 64 fF limit gets a buffer in the ECO stage | 663ccfb | one SRAM output carried 65.62 fF at sign-off's maximum RC (signoff-19) |
| the hot-spot stage fills every gap of one or two sites between two core cells | 160f57f | two buffers across a blockage box's edge left a two-site gap without a filler, an NW.b marker in signoff-19's wells deck (gap-1) |

| Step | Commit | Run | Result |
|---|---|---|---|
| bench, all ten runs | cc7cbc3 | bench-3 | 16 of 16 items |
| link port timing and the downlink bound, clock tree stage | cc7cbc3 | link-sta-1 | the link ports checked from the load edge; clk to dl_clk paths only through scan inputs |
| flow from an empty build folder, fresh clone (8 threads) | 46b952d | signoff-19 | 10:44 to 13:03 UTC on 2026-12-26, 2 hours 19 minutes; global route with no overflow |
| whole command on that chip | 46b952d | signoff-19 | every check that ended passes but electrical (one SRAM output, 65.62 fF against 64 fF) and record; LVS clean; DRC had not ended when this was written |
| record of figures | 46b952d | record-6 | ten checks pass |
| ECO and hot-spot stages with the SRAM output buffers, on a copy of that build | 663ccfb | eco-load-1, eco-load-2 | electrical 28 of 28; 27 checks pass, DRC and LVS not run in it (LVS in lvs-19) |
| project scripts beside the command | 663ccfb | checks-16 | reset, clock tree (insertion 3.095 ns, skew 0.518 ns), scan (16 of 16), virus power (+2.0% without the pads) and every failing case pass |
| IR limit, hot-spot comparison, maps, BIST on the final netlist and views | 663ccfb | views-10 | every step passes: drop 0.558% VDD and 0.447% VSS, 74 of 74 and 29 of 29 hot spots cleared, all 14 SRAMs pass the BIST on the final netlist, setup with the kit's Liberty +0.226 ns and hold +0.083 ns |
| LVS of the chip of 663ccfb | 663ccfb | lvs-19 | clean, 20 items, 1,607 s |
| bench with the linkreset run, coverage and mutants | (see runs) | bench-4 | 17 of 17 items, coverage 99.8% and 99.8%, mutants 100% and 95% |
| linkreset run on the RTL of f0c5636 | f0c5636 | linkreset-1 | 20 of 48 episodes fail, each with a cut word and a point counted nowhere |
| link stream of the RTL against the final netlist with sign-off delays | (see runs) | link-stream-2 | equal at the slow and fast corners, on the chip of signoff-19 |
| the narrow-gap fill on the chip of 663ccfb, in an OpenROAD session | 160f57f | gap-2 | 2 gaps filled (one of two sites, one of one), none left, check_placement clean |
| `make signoff` on a copy of eco-load-2's build | 160f57f | signoff-20 | every stage to eco kept; ir-before and hot-spot stages 16:55 to 17:51 UTC; the command stopped at 18:21 by the out-of-memory killer beside release-4 |
| release bars, `make release` | e7bb847 | release-4 | SIGNOFF PASS, 30 checks, nothing open, 17:51 to 18:33 UTC; DRC without the kit's extra decks, active 39.81% |
| cells in the blockage boxes and row gaps on the final chip | 160f57f | band-cells-2 | 20 cells, up to 13.50 um in; no gap under 1.44 um |
| link stream on the final chip | 160f57f | link-stream-3 | equal at both corners, resets and workload; both failing cases fail |
| BIST power on the final chip | 160f57f | bist-power-5 | the BIST draws 21.5% more without the pads, the virus 0.8% more with them; the failing case fails |
| IR limit, hot-spot comparison, maps, BIST on the final netlist and views, on release-4's drop analysis | 160f57f | views-11 | every step passes: 74 of 74 and 29 of 29 hot spots cleared, 14 SRAMs pass, kit's Liberty setup +0.226 ns and hold +0.083 ns |
| `make signoff` again, alone, on the same build | 160f57f | signoff-21 | started 18:34 UTC; its scripts beside the command (checks-17) pass: insertion 3.095 ns, skew 0.518 ns, scan 16 of 16, virus +2.0% without the pads; every check of the command but DRC passed, and extra DRC decks 0 and 4 were still running after 5.7 hours of CPU when the session stopped |
| flow from an empty build folder, fresh clone (8 threads) | 8e3f285 | signoff-22 | 01:26 to 04:10 UTC on 2026-12-27, 2 hours 44 minutes; global route with no overflow, detailed route with 0 violations; the flow's figures and the layout picture equal those of the chip of 160f57f |
| whole command on that chip | 8e3f285 | signoff-22 | from 04:10 UTC; every check but DRC passed by 04:55, LVS among them (20 items); DRC with the kit's extra decks, from 04:25, had not ended when the session stopped |
| project scripts beside the command, and the steps after it in a second clone on the same build | 8e3f285 | checks-18, views-12 | every script and failing case passes with the figures of checks-17 and views-11; the IR maps have the committed pixels |
| `make signoff` again in the same clone, on the same build | 8e3f285 | signoff-23, checks-19 | every stage kept; from 09:33 UTC on 2026-12-27; every check but DRC passed by 10:23, LVS among them; the scripts beside the command give the figures of checks-18; DRC from 09:47, extra decks 0 and 4 still running after 5.0 hours at 14:47 UTC; the machine was shut down with the command running, no verdict |
| flow from an empty build folder, fresh clone (8 threads) | 567d59e | signoff-24 | 15:25 to 19:26 UTC on 2026-12-27 through the hot-spot stage, 4 hours 1 minute; global route with no overflow, detailed route with 0 violations; the layout picture equals runs/layout.png byte for byte |
| whole command on that chip, and the project scripts beside it | 567d59e | signoff-24, checks-20 | every check but DRC passed by 20:10, LVS 20 of 20 in 2,636 s, setup +0.346 ns and hold +0.101 ns as in signoff-22; the scripts give the figures of checks-19; DRC from 19:47 had not ended when this was written |

What stayed open on release 1.2's chip, besides the items that still
stand under Open items:

- Its stream breaks the kit's antenna rule on two SRAM input nets, each
  diode and driver counted only from the metal that joins it: 240 on
  Metal3 and 236 on Metal4 against 200, as read on that stream outside
  the project's runs (see Release 1.3).
- The whole command, with the kit's extra DRC decks, has not passed on
  this chip: signoff-20's command was stopped by the out-of-memory killer
  beside the release bars, signoff-21's by its session's stop, and
  the DRC of signoff-22 and signoff-23 had not ended when their
  sessions stopped, and signoff-24's had not ended when it was last
  recorded. The release bars, which leave those decks out at this size,
  pass (release-4). The extra decks 0 and 4 run on one thread each and
  took over 5.7 hours of CPU in signoff-21 and over 5.0 hours in
  signoff-23, against 3.6 and 4.1 hours on release 1.1's chip. From an
  empty build folder, signoff-24 reached the command after 4 hours 1
  minute, so a whole `make signoff` with these decks runs longer than
  eight hours on this machine.
- The clock skew is 0.518 ns against the limit of 0.6 ns (release 1.1:
  0.310 ns), with the latest clock pin a column SRAM's. The clock rule
  kept 39 of 50 spans across an SRAM row on this tree.
- 20 cells reach into the boxes of the partial placement blockages, up to
  13.50 um into the west channel mouth's box (band-cells-2), since the
  routing stages legalize with the blockages out. The hot-spot stage
  fills the narrow gaps that this leaves beside the boxes.
- The memory BIST draws 21.5% more core power than the virus (bist-power-5);
  the drop at 1.25 times the BIST load, scaled by the core power, is
  0.848% on VDD and 0.679% on VSS, not analysed with the BIST's own
  spread of current.

## Release 1.0

Release 1.0 is commit 5decd57: the chip that `make signoff` builds from a
clean checkout of 15e430d and an empty build folder, signed off by the
whole command with every project script passing, and by the release bars
on the same build with signoff/pending empty. 5decd57 differs from 15e430d
only in that empty file. Later commits change the bench, the views'
Liberty models and the build's stage records, not the chip.

| Step | Commit | Run | Result |
|---|---|---|---|
| flow to the routed chip, repair, ECO, before run, hot-spot stage, seal and fill (8 threads) | 15e430d | signoff-12 | 02:47 to 04:56, 2 hours 9 minutes |
| whole command, with the kit's extra DRC rules | 15e430d | signoff-12 | SIGNOFF PASS, 31 checks, 04:56 to 09:16 (DRC 15,625 s) |
| project scripts beside the command | 15e430d | checks-9 | every script and failing case passes, with the figures of checks-8 |
| IR comparison, maps and hand-off views after the command | 15e430d | views-4 | every script passes and every view is built, by 09:28 |
| release bars, `make release` | 5decd57 | release-1 | SIGNOFF PASS, 31 checks, nothing open, in 32 minutes |

Every figure that the command records on the clean build equals that of
hotspot-2, on which signoff-11 had passed. The release bars leave out
the kit's extra DRC rules at this size, and the whole command runs them.
Every check of the command passes on the release, and signoff/pending
was empty at 5decd57. What the release does not cover is listed under
Open items, the main ones being setup at the slow corner with the kit's
later standard-cell Liberty (-0.089 ns in run views-5, on the final
chip, where sign-off reads +0.070 ns with the flow's copy), the
zero-delay BIST simulation of the final netlist, and the virus's margin
of 2.0% over the workload without the pads.

A clean `make signoff` of 7a8f9d5 (run signoff-13), the first from an
empty build with the stage records, rebuilt the same chip on another
machine: every stage ran and was recorded, the hot-spot stage made the
same straps and moves, and the layout picture drawn from its GDS is the
same file. Its whole command had passed every check that had ended when
it was recorded, and its DRC had not ended.

## Release 1.1

Release 1.1 is commit c95167a. It closes setup on the kit's current
standard-cell Liberty (revision 0.1.4) at its cause, and keeps every
figure of release 1.0. c95167a is a72ad1c with signoff/pending emptied;
a72ad1c mends the views' electrical reports, and 2a08d7d before it
changes only the README and the runs table after 1e273a4, whose flow
built the chip (run hotspot-4). `make signoff` of 2a08d7d on that build
(run signoff-18) kept every stage and passed the whole command, with the
kit's extra DRC rules, and every project script, and stopped at its last
step, the views' check, on six empty fast-corner electrical reports. The
steps after the command, run again on a72ad1c (views-9), pass, and `make
release` of c95167a on the same build (run release-3) passed with
nothing open (runs/release_1_1.rst).

What is not signed off: the build was made by stage-kept runs of 0952308
to 1e273a4 (signoff-15, signoff-17b and hotspot-4), not by one `make
signoff` from an empty build folder. A flow from an empty build folder
in a fresh clone (run rebuild-1, of 2a08d7d with the flow changes of
0fcf225, which share the clock-tree and routing helpers) made a final
GDS that strmcmp finds equal to the release chip, with every database up
to detailed routing equal byte for byte, but the whole command has not
run on that build. Nor has one `make signoff` of the release commit
passed end to end: the command and the scripts beside it ran in `make
signoff` of 2a08d7d, and the steps after it on a72ad1c, whose mend reads
no input of the command or of those scripts. The other open items are
listed under Open items and in signoff/pending.

What changed since release 1.0, and why:

| Change | Commit | Why |
|---|---|---|
| one copy of the datapath reset and store clear registers per consuming unit (RTL) | e5932ae | the single register's buffer chain missed setup by 0.089 ns with the kit's Liberty (views-5, kit-liberty-1) |
| every repair step of the flow reads the kit's current standard-cell Liberty | e5932ae | so that repair sizes for its larger pin capacitance (see Standard-cell Liberty) |
| Metal2 and Metal3 global-route adjustment 0.3 | e5932ae | 0.4 left 26 overflows on the new netlist (flow-kit-1) |
| timing reports with both Liberty revisions in the hand-off views | e5932ae | the hand-off carries both |
| partial placement blockages removed before the post-route repairs route | 0952308 | a diode could not land near a gate at the band's edge (antenna miss of signoff-14) |
| reset synchronizers moved beside their clock domain after global placement | 0952308 | clock slew 188.84 ps on the divided clock's synchronizer (signoff-14) |
| clock loads whose span meets a macro moved to a same-level net on their side | 0952308 | a 2 mm clock detour round the column SRAM row, skew 0.630 ns (checks-11) |
| the partial placement blockages come out with the fillers at the start of the post-route, ECO and hot-spot stages (roc_clear_rows), are there again for filler placement alone, and their boxes are kept in a block property | df3dc64, 81d261a, 1e273a4 | with 0952308 fillers took the empty rows of the band above the row-axis SRAMs, where the active fill had gone, and two windows read 24.18% and 24.31% active against 25% (release-t2); df3dc64 left the blockages over cells placed in the band, which failed the ECO stage's placement check (signoff-17a), and 81d261a failed sign-off's (signoff-17b) |
| each electrical timing report of the views opens with its mode and corner, and says where no pin violates a limit | a72ad1c | the chip has no violator at the fast corner, where the timer wrote empty reports and the views' check failed (views-8) |

| Step | Commit | Run | Result |
|---|---|---|---|
| flow to the final chip from an empty build folder, fresh clone (8 threads) | 0952308 | signoff-15 | 08:30 to 11:19 UTC on 2026-12-25, 2 hours 50 minutes; global route with no overflow |
| whole command, with the kit's extra DRC rules | 0952308 | signoff-15 | every check that had ended, LVS among them (20 items), passes its items but for the stale pending rows of antenna and clocks; DRC had not ended |
| project scripts beside the command | 0952308 | checks-12 | reset, clock tree, scan, virus power and their failing cases pass; the hot-spot comparison passes by hand |
| timing with the kit's current Liberty | 0952308 | kit-liberty-3 | setup +0.116 ns, hold +0.052 ns, no endpoint fails |
| `make signoff` on that build, after the stale pending rows went | af622ec | signoff-16 | the run before the hot-spot stage and the stage redone; the project's scripts gave checks-12's figures; stopped once DRC could only fail |
| release bars beside it, signoff/pending emptied | af622ec | release-t2 | SIGNOFF FAIL: drc (AFil.g2, 24.18% and 24.31% active in two windows over the band) and record (852 excepted endpoints against 856); every other check passes |
| `make signoff` with the blockages back before the fillers | df3dc64 | signoff-17a | stopped in the ECO stage at its placement check |
| `make signoff` with roc_clear_rows | 81d261a | signoff-17b | post-route to hot-spot stage from 14:49 to 16:16 UTC; the command failed placement (22 cells under the blockages put back); the record of its figures is record-5 |
| the same stages on a copy of that build | 1e273a4 | hotspot-4 | 16:29 to 18:01 UTC; 92 straps (14 cut back), 5,938 via stacks, 37 clock buffers moved; final GDS equal to signoff-17b's (strmcmp) |
| release bars on signoff-17b's chip, signoff/pending emptied, record-5's signoff.csv | 81d261a | release-t3 | SIGNOFF FAIL on placement alone (the blockages of 81d261a); drc (without the extra rules, active 39.83%), lvs (20 items), record (18 items) and 26 other checks pass |
| placement check on 1e273a4's chip | 1e273a4 | place-chk-1 | placement 3 of 3 and design 14 of 14 pass |
| project scripts beside the command, on 1e273a4's chip | 1e273a4 | checks-13 | reset, clock tree (insertion 2.693 ns, skew 0.310 ns), scan (16 of 16), virus power (+2.0% without the pads) and the hot-spot comparison's failing cases pass, each failing case failing; the BIST simulation's failing case had not ended when this was written |
| release bars on 1e273a4's chip, in a clone of 1e273a4 with signoff/pending emptied and record-5's signoff.csv | 1e273a4 | release-t4 | SIGNOFF PASS, 30 checks, nothing open, 18:01 to 18:33 UTC; the kit's extra DRC rules are left out at this size |
| IR comparison, maps and views on 1e273a4's chip | 1e273a4 | | started at 18:10 UTC; stopped with the session before it ended, so no result is recorded (views-8 and views-9 ran them again) |
| BIST power of the bist run against the virus, on the chip of 1e273a4 | 2a08d7d | bist-power-4 | the BIST draws 21.7% more without the pads, the virus 0.5% more with them; the failing case fails |
| `make signoff` on hotspot-4's build, every stage kept | 2a08d7d | signoff-18 | SIGNOFF PASS, 30 checks, DRC with the kit's extra rules (15,384 s), 18:57 to 23:13 UTC on 2026-12-25 |
| project scripts beside the command | 2a08d7d | checks-14 | every script and failing case passes, with the figures of checks-13 |
| IR limit, hot-spot comparison, IR maps, BIST on the final netlist and views after the command | 2a08d7d | views-8 | every step passes but the views' check: six empty electrical reports at the fast corner, so `make signoff` fails |
| release bars on 2a08d7d with signoff/pending emptied (96197bf, a commit made for the run, not on main) | 96197bf | release-2 | SIGNOFF PASS, 30 checks, nothing open, 19:23 to 19:51 UTC |
| the same steps after the command, with the electrical report mended | a72ad1c | views-9 | every step passes, the views' check among them, 23:35 to 23:48 UTC: drop 0.540% VDD and 0.415% VSS, every hot spot cleared, all 14 SRAMs pass the BIST on the final netlist, setup with the kit's Liberty +0.087 ns |
| release bars, `make release` | c95167a | release-3 | SIGNOFF PASS, 30 checks, nothing open, 23:35 to 23:58 UTC; the figures of release-2 |
| the lock, for the release commit | c95167a | lock-2 | PASS, 3 of 3 items |
| flow from an empty build folder, fresh clone (8 threads) | 2a08d7d with the flow changes of 0fcf225 | rebuild-1 | 19:02 to 21:37 UTC, 2 hours 35 minutes beside signoff-18; final GDS equal to the release chip's (strmcmp) |

The steps after signoff-15 ran on its build, where the stages up to the
GDS of the routing stage are kept, since their inputs are the same in
every later commit. The kit's extra DRC decks 0 and 4 took 3.6 and 4.1
hours in signoff-18, flat on one thread each.

After the release, 0fcf225 lets the clock-tree stage's trunk rule and the
routing of changed nets share their helpers. It leaves the chip as it is
(rebuild-1 built it from an empty build folder), but its stage stamps
from cts on differ from the release's, so a build of main redoes those
stages, and the whole command has not run on a commit after c95167a.

What stayed open on the chips of release 1.0 and release 1.1:

The sign-off command fails no item on the chips of release 1.0 and
release 1.1. On the chip of flow-kit-1 it failed antenna and clocks (run
signoff-14); on the chip of signoff-15 (0952308) and on release 1.1's
both pass every item. The rows of signoff/pending are the project's own,
each with its figure and cause, written again for the chip of release
1.1 after its release bars, which ran with the file empty (c95167a), as
those of release 1.0 did (5decd57).

- The build of release 1.1 was made by stage-kept runs of 0952308 to
  1e273a4, not by one `make signoff` from an empty build folder. A flow
  from an empty build folder (rebuild-1) makes a final GDS equal to it
  under strmcmp, but the whole command has not run on that build.
  `make signoff` of 2a08d7d failed at its last step, the views' check,
  which a72ad1c mends; the steps after the command ran again alone
  (views-9), so no one `make signoff` of the release commit has passed
  end to end.
- 22 cells of the final chip reach into the boxes of the partial
  placement blockages, by at most 3.94 um (run band-cells-1): 3 in the
  band above the row-axis SRAMs (two antenna diodes and a delay cell)
  and 19 in the channel mouths, since the post-route, ECO and hot-spot
  stages legalize with the blockages out; release 1.0's chip had no cell
  in the band.
- The clock skew of release 1.1's chip (0.310 ns, checks-14) rests on
  the hot-spot stage: before it the tree, built in signoff-15 and kept
  since, read 0.669 ns, over the limit, because one
  branch at the fifth level of the tree still crossed the column SRAM row
  and its wire went round the row (run tree-eco-1). The clock rule of
  0952308 moves a load to a net of its own level on its side only where
  such a net has room under the fanout limit of 8; on signoff-15's tree it
  moved 24 of 62 such spans and kept the rest. The hot-spot stage moved
  that branch's buffer and routed its nets again. A tree that never
  crosses an SRAM row below the trunk is not built.
- The antenna fix was seen on a routed chip as the post-route stage
  clearing 16 nets, then 1; whether a diode landed in the band above the
  row-axis SRAMs was not looked at. The detailed-routing stage of the
  flow keeps the blockages and ended with 2 nets over the limit, which
  the post-route stage cleared.
- The reset synchronizer rule also moved the row clock's pair 255 um;
  the chip's timing and checks above include it.

- The hot-spot stage cuts back 14 TopMetal2 straps at the pads' feeds
  into the ring, so that they no longer reach the ring. The worst drops
  are 0.32 mV (VDD) and 0.29 mV (VSS) above those of hotspot-1, whose
  straps reached it and failed DRC there; every hot spot is still cleared.
- The flow stages are kept by the content of their inputs (see Kept
  stages). On the early stages this was tried with 4 threads: a first
  run, a second run that keeps synthesis, floorplan and placement, a run
  after every committed file was touched and one in a fresh clone on the
  same build (all kept, and the flow's own make then finds nothing to
  do), and a comment added to the PDN script (synthesis kept, floorplan
  and placement redone). Run stamps-1, on a copy of the clean build of
  signoff-12 with records written for it, kept every stage from cts to
  hotspot after every file was touched, and redid the hot-spot stage
  alone after its strap script changed, with a database equal to
  signoff-12's and a GDS that strmcmp finds equal. The first `make
  signoff` from an empty build with the records (signoff-13, at 7a8f9d5)
  ran every stage and recorded it, but its whole command had not ended
  when it was recorded. The stamps changed after it, so a build made
  before that change redoes every stage once. Settings
  that reach the flow from the environment under names that its
  variables.yaml does not list, and a kit changed in place, are not
  seen.
- DRC takes about 4.3 hours: the kit's extra decks 0 and 4 (the latch-up
  rules) run flat on one thread each (3.6 and 4.1 hours in signoff-18,
  3.9 and 4.1 hours in signoff-12).
- Release 1.0's chip misses setup by 0.089 ns at the slow corner in func
  and bist when it is timed with the kit's current standard-cell Liberty
  (31 endpoints, TNS -1.188 ns, runs views-5 and kit-liberty-1), where
  sign-off reads +0.070 ns with the flow's copy. Release 1.1 meets it
  (setup +0.087 ns at the slow corner in func and bist, +2.382 ns in
  shift, and hold +0.061 ns at the fast corner, views-9), by less than
  signoff-15's chip (+0.116 ns). Its worst path runs from the column
  SRAMs' copy of the datapath reset to an SRAM's memory enable, where
  three hold delay cells take 1.81 ns of the arrival (runs/release_1_1.rst).
- The active fill margin is thin in one window before the hot-spot stage
  (25.45% against 25% at x 1,600, y 400 in signoff-7, runs/density.rst).
  With the fill of 3be9a1d the chip after the stage reads 39.79% overall
  (signoff-11) and 28.76% in its least dense window (density-2, on the
  GDS of hotspot-1 with the same fill). The final chip of signoff-13 reads
  the same (density-3). The thinnest window margins are now on Metal2 and
  Metal3 (26.16% and 26.10% against 25%).
- The memory BIST draws 21.7% more core power than the virus (112.61
  against 92.51 mW without the pads over one BIST test, run
  bist-power-4 on release 1.1's chip), since all 14 SRAMs are accessed
  on every cycle. With the pads the virus is the larger load, by 0.5%.
  The IR sign-off stands on the virus. Scaled by the core power, the
  static drop at 1.25 times the BIST load is 0.822% on VDD and 0.631% on
  VSS, within the 2% limit, but sign-off's analysis takes only the
  workload of its configuration, so no drop analysis has run with the
  BIST's activity, whose current gathers in the SRAM cluster
  (runs/bist_power.rst).
- The post-route repair leaves about 17 SRAM inputs over their slew
  limit, which the ECO stage mends by swapping their drivers. Its log
  shows why: after the first edits the repair reads no parasitics for the
  nets it has changed (EST-0027, wire load models), and those nets are
  routed again afterwards.

## Open items

On the chip of release 1.3 (signoff/pending holds each with its figure):

- The whole command, with the kit's extra DRC decks, has not passed on
  this chip. signoff-26 passed every check but DRC, LVS among them; its
  extra DRC decks 0 and 4, started at 20:16 UTC, were still running at
  21:23, and every deck that had ended held no marker that sign-off
  counts. The extra decks 0 and 4 run flat on one thread each: 3.6 and
  4.1 hours on release 1.1's chip, and over 5.7 hours of CPU on release
  1.2's, which never ended. With the flow from an empty build folder (2
  hours 44 minutes to 4 hours on this machine) a whole `make signoff`
  runs longer than a session of eight hours.
- With the kit's current standard-cell Liberty at the slow corner, the
  views' timing reports (views-13) read one SRAM input over its slew
  limit: u_core.u_out_fifo.u_bank1.u_macro/A_WEN at 0.613 ns against
  0.595 ns. Sign-off, which reads the flow's copy of the Liberty, passes
  it. Its driver is a sg13g2_nor2_1 (_60109_), which also drives a
  buffer and the pin's diode, and the ECO stage's rule for slow SRAM
  inputs only swaps buffer drivers (sg13g2_buf_1, 2 and 4) for the 8x
  size, so it leaves this one. Release 1.2's views read no such pin.
- The views' timing reports count each antenna diode as a fanout load:
  42 pins read a fanout of 9 or 10 against the Liberty's limit of 8 at
  every corner (views-13), clock leaf buffers and repair buffers whose
  nets reach SRAM pins among them. Sign-off counts diodes as capacitance
  and not as fanout, and reads 8 at most (release-6).
- The diodes of the outermost pins of the end SRAMs lie 36.0 to 38.6 um
  from their pins (rebuild-2), since the channel mouths' partial
  placement blockages, which the legalizer counts as outside the rows,
  cover the nearer sites. The project's antenna check passes them.
- 32 cells reach into the boxes of the partial placement blockages, up
  to 21.18 um into the east channel mouth's box (band-cells-3), since
  the routing stages legalize with the blockages out. Sign-off's
  placement check passes them, and the hot-spot stage found no narrow
  gap beside the boxes to fill.
- The clock rule moves a load off a span across an SRAM row only to a
  same-level net with room under the fanout limit of 8: on this tree it
  moved 20 such spans and kept 41. The skew is 0.326 ns against the
  limit of 0.6 ns (checks-21).
- The virus draws 1.92 mW (2.1%) more than the workload without the pads
  (94.45 against 92.53 mW, checks-21). The power tool weighs the SRAMs'
  clock energy by independent pin probabilities, so accesses spread over
  twelve candidate SRAMs count for little, and the virus is judged over
  a run whose load phase is 20,000 bins.
- The memory BIST draws 21.3% more core power than the virus
  (bist-power-6, 114.59 against 94.45 mW without the pads), since all 14
  SRAMs are accessed on every cycle; with the pads the virus is larger
  by 0.9%. The drop at 1.25 times the BIST load, scaled by the core
  power, is 0.830% on VDD and 0.652% on VSS, within the limit of 2%, but
  sign-off's drop analysis takes only the virus, so none has run with
  the BIST's own spread of current (runs/bist_power.rst).
- The memory BIST simulation of the final netlist is zero-delay, with
  the kit's behavioural SRAM models; the BIST paths' timing rests on
  sign-off's static timing in mode bist.
- No run can put a link reset against a status word in flight, since a
  status word leaves within 52.5 ns of its read and packets are taken at
  least 20 dl_clk periods apart.
- The link stream check compares the resets run up to 135 us, before its
  test-mode part, with the hit clocks moved to 4.0 ns after clk, and its
  SDF leaves out conditions, timing checks and wires under 20 ps.
- In test mode the link's load enable is held high, so scan cannot see a
  stuck-at-1 fault on it (design review DR-18).
- Lines 555 and 556 of the packer, where the loss total saturates, are
  not covered by any bench run: saturation needs at least 1,458,889 bins
  (21.9 ms) of overload without a loss word. A loss total that misses
  the 2,048-word spacing waits for the next 2,048 words, so the last
  losses of a burst are reported late.
- One mutant survives: the BIST's bist_running held at 1 in the DISABLE
  state, which `make proof-mbist` proves equivalent (proof-1).
- The stage stamps do not see a kit changed in place, or a setting in
  the environment under a name that the flow's variables.yaml does not
  list.
- Code that repeats a pattern is left as it is, since mending it changes
  the chip or a stage's inputs: the copy loops of the datapath reset and
  the store clear in rtl/cfg_regs.sv; scripts/supply_shapes.tcl and the
  hot-spot stage's roc_layer_shapes; flow/eco.tcl's two walks over every
  SRAM's pins and its output buffer insertion, which mirrors
  roc_insert_delay_cell of flow/delay_cell.tcl; and the session opening
  of scripts/link_sdf.tcl and scripts/views_session.tcl.
- The cell count (56,861 with the signal pads at synthesis) is 83% over
  the early estimate of about 31,000, within the ceiling of 62,000 (the
  specification's Sizing section, run size-1).