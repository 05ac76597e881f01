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

![routed chip after the ECO stage, RTL of afde3e9, run flow-3](runs/layout.png)

The documents are in doc/: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`) and the review table
(`doc/design_review.rst`). runs/ holds the table of runs and their records.

## Status

The design is not signed off. The RTL is frozen at commit afde3e9 (see
the specification's RTL freeze section). The chip is routed, sealed and
filled. The whole sign-off run signoff-7, `make signoff` from a clean
checkout of 18fea22, passes 29 checks, DRC and LVS among them, and fails
one: `record`, since runs/signoff.csv, the command's record of the main
figures, did not exist yet. Run record-1 wrote that file with `--record`
from the same build, with the same figures, and run record-2, the ten
checks that give those figures with the record check, passes it on the
same build. No whole run has read the file yet, so the last whole verdict
is still SIGNOFF FAIL (see Open items).
Setup, which missed by 7 ps in signoff-4, is met by 0.123 ns after the
ECO stage's sizing (signoff-5 and signoff-6).

At freeze the die is 2,692 um square (7.25 mm2) with 100 pads, the core
is 1,990 um square (3.96 mm2), and cells and SRAMs take 34.3% of the
core after routing (the limit is 52%).

## Targets and measured results

Each figure names the commit of the RTL it was measured on, the commit
of the flow and bench where it matters, and the run (see runs/runs.rst).
Figures from placement or from the tree use estimated parasitics and are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| hit interval per axis (bench_hit_cycles) | <= 2.0 core cycles | 2.00 | afde3e9, signoff-6 |
| bin interval (bench_bin_cycles) | <= 2.0 core cycles | 2.00 | afde3e9, signoff-6 |
| output rate (bench_output_mpts) | >= 33.3 M points/s | 33.33 | afde3e9, signoff-6 |
| coverage, lines and branches | >= 90% each | 99.8%, 99.8% | afde3e9, signoff-6 |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% (2 survivors) | afde3e9, bench of 37e3616, signoff-6 |
| cells, synthesis | about 31,000 (estimate), ceiling 62,000 | 56,833 with buffers | afde3e9, signoff-4 |
| core utilization after routing | <= 52% | 34.3% (cells and SRAMs) | afde3e9, signoff-4 |
| setup, every mode, slow corner with OCV | >= 0 | +0.123 ns (func and bist) | afde3e9, flow of 7804ba1, signoff-6 and signoff-7 |
| hold, every mode, slow and fast | >= 0 | +0.117 ns (shift, fast corner) | afde3e9, flow of 7804ba1, signoff-6 and signoff-7 |
| slew, capacitance and fanout | Liberty and SDC limits | met in every mode and corner | afde3e9, flow of 7804ba1, signoff-6 |
| clock insertion from the pad, routed | <= 3.5 ns | 2.786 ns | afde3e9, flow of 7804ba1, checks-6 |
| clock skew, routed | <= 0.6 ns | 0.384 ns | afde3e9, flow of 7804ba1, checks-6 |
| static IR drop per rail at the virus load | <= 1.6% | VDD 0.646%, VSS 0.505% | afde3e9, signoff-6 |
| virus power above the sustained workload, total | virus > workload | +7.95 mW (118.82 against 110.87 mW) | afde3e9, bench of d92fea7, checks-6 |
| the same without the pads | virus > workload | +1.79 mW (92.66 against 90.87 mW) | afde3e9, bench of d92fea7, checks-6 |
| scan shift through every chain | 16 chains pass | 16 of 16, 6,766 flops, routed netlist | afde3e9, flow of 7804ba1, checks-6 |
| no unknown control output after reset | none | none | afde3e9, checks-6 |
| LVS of the GDS | clean | clean, 20 items | afde3e9, signoff-6 and signoff-7 |
| DRC of the GDS | clean | clean, every deck with the extra rules (1,207 Pad.fR markers of the kit's bond pads, which sign-off does not count) | afde3e9, fill of 18fea22, signoff-7 |
| memory BIST on the final netlist | pass | pass, from three random starts and from all ones | afde3e9, signoff-6 |
| whole sign-off command, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL in signoff-7: 29 checks pass, record fails for want of runs/signoff.csv; with the file, record passes its 16 figures in record-2 (partial run) | afde3e9, 18fea22, signoff-7 and record-2 |

Sign-off run signoff-6 is the whole command, in every mode at every
corner, on the routed, sealed and filled chip after the ECO stage
(runs/signoff.rst). Run checks-6 is the project's own scripts on the same
database with the flow's extraction, and the IR hot spots come from
signoff-6's ir folder (runs/ir_hotspots.rst). The power figures of
sign-off and of checks-6 both use the virus of 20,000 bins. Run
signoff-7 is the same command run by `make signoff` from a clean checkout
of 18fea22, whose only change to the chip is the gate poly fill.

## Building and testing

The project needs the machine's chip tools on the PATH: `signoff` (the
sign-off command, configured in signoff/ and never changed by the
project), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 kit
in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/roc_chip.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check and its
failing case, synthesis, placement with its checks and their failing
copy, `signoff run --early` on the placed database, the floorplan check
with its broken copy, and the scan shift check with its broken copy.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make gds`, `make post-route` (repair on the
extracted parasitics, new routing of the changed nets, the seal ring and
the chip fill), `make check-clock-tree`, `make check-power` and
`make check-ir`. `make signoff` rebuilds every result from a clean
checkout, runs the whole sign-off command into build/signoff, and then
the project's own scripts on the final database: the four-state reset
check, the clock tree, scan shift, virus power and IR hot spots, each with
its failing case. It fails when the command or any script fails.

runs/signoff.csv is the sign-off command's record of the main figures,
written by `signoff run signoff/roc_chip.toml --record` (run record-1)
and committed as written. The command's `record` check holds every whole
run within 2% of it, so a change that moves those figures is recorded
again in the same commit.

The design is flat, so there is no flat-timing script across levels.

## Open items

Every item that the sign-off command fails is listed in signoff/pending.

- The sign-off command's `record` check failed in signoff-7, the first
  whole run under a command that has it: runs/signoff.csv had no row for
  roc_chip. Run record-1 (`signoff run --only design,size,placement,
  bench,routing,power,slack,constrained,exceptions,ir --record` on the
  build of signoff-7) wrote its 16 figures, which equal signoff-7's, and
  run record-2 (the same checks with record) passes all of them. A whole
  run that gives SIGNOFF PASS has not been made yet, so the design is not
  signed off. No row stands in signoff/pending for it, since the command
  fails a row under which nothing fails (record-2 showed this for a row
  roc_chip:record).
- DRC took 3.8 hours in signoff-7: the kit's extra deck 0 and its
  latch-up deck run flat on one thread (3.4 and 3.8 hours). In signoff-6
  they had not ended when the machine was shut down. In signoff-7 every
  deck is clean; the extra deck 0 of signoff-6's GDS had found 24,241
  GFil.j markers (gate poly fill ending on active fill), which the fill
  of 18fea22 removes.
- `make signoff` ran from a clean checkout of 18fea22 (run signoff-7):
  the flow rebuilt every result in 88 minutes, the command ran whole, and
  every one of the project's checks passed on that build and failed its
  bad case. The target failed on the command's verdict (the record check
  above). runs/signoff.rst gives both.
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
- The cell count (56,833 at synthesis, with buffers) is 83% over the
  estimate of about 31,000, within the ceiling of 62,000.
- A loss total that misses the 2,048-word spacing waits for the next
  2,048 words, so the last losses of a burst are reported late.
- Two mutants survive. The link's head-word flag changes only in which
  core cycle a sent word frees its FIFO place, which the interface leaves
  free, so it shows only in which point a full FIFO drops. The BIST's
  bist_running held at 1 in the DISABLE state is equivalent, since the
  flag is already 1 in every state but IDLE; a k-induction proof on a copy
  of the BIST controller shows it, outside the repository.
- Lines 555 and 556 of the packer are not covered by any bench run.
