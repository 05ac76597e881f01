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
filled. The whole sign-off run on it (signoff-4) passes every check but
setup, which misses by 7 ps on one endpoint, and DRC, whose decks had
not all ended at the time of this status. Those that had ended report
errors in the chip fill, Metal2 density and pad exits, listed below.
The setup miss stands in signoff/pending with its figure and cause.

At freeze the die is 2,692 um square (7.25 mm2) with 100 pads, the core
is 1,990 um square (3.96 mm2), and cells and SRAMs take 34.3% of the
core after routing (the limit is 52%).

## Targets and measured results

Each figure names the commit of the RTL it was measured on and the run
(see runs/runs.rst). Figures from placement or from the tree use estimated
parasitics and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| hit interval per axis (bench_hit_cycles) | <= 2.0 core cycles | 2.00 | afde3e9, signoff-4 |
| bin interval (bench_bin_cycles) | <= 2.0 core cycles | 2.00 | afde3e9, signoff-4 |
| output rate (bench_output_mpts) | >= 33.3 M points/s | 33.33 | afde3e9, signoff-4 |
| coverage, lines and branches | >= 90% each | 99.8%, 99.8% | afde3e9, signoff-4 |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 90% (3 survivors) | afde3e9, signoff-4 |
| cells, synthesis | about 31,000 (estimate), ceiling 62,000 | 56,833 with buffers | afde3e9, signoff-4 |
| core utilization after routing | <= 52% | 34.3% (cells and SRAMs) | afde3e9, signoff-4 |
| setup, every mode, slow corner with OCV | >= 0 | -0.0074 ns on 1 endpoint (missed) | afde3e9, signoff-4 |
| hold, every mode, slow and fast | >= 0 | +0.117 ns (shift, fast corner) | afde3e9, signoff-4 |
| slew, capacitance and fanout | Liberty and SDC limits | met in every mode and corner (18 SRAM pins over before the ECO stage) | afde3e9, signoff-4 (signoff-3) |
| clock insertion from the pad, routed | <= 3.5 ns | 2.784 ns | afde3e9, flow-3 (ECO) |
| clock skew, routed | <= 0.6 ns | 0.382 ns | afde3e9, flow-3 (ECO) |
| static IR drop per rail at the virus load | <= 1.6% | VDD 0.631%, VSS 0.493% | afde3e9, signoff-4 |
| virus power above the sustained workload, total | virus > workload | +1.35 mW (112.22 against 110.86 mW) | afde3e9, flow-3 (ECO) |
| the same without the pads | virus > workload | -0.50 mW (90.37 against 90.87 mW, missed) | afde3e9, flow-3 (ECO) |
| scan shift through every chain | 16 chains pass | 16 of 16, 6,766 flops, routed netlist | afde3e9, flow-3 (ECO) |
| no unknown control output after reset | none | none | afde3e9, reset-x |
| LVS of the GDS | clean | clean, 20 items | afde3e9, signoff-4 |
| DRC of the GDS | clean | not clean: fill off the 5 nm grid, Metal2 density, pad exits (partial, see below) | afde3e9, signoff-3 |
| memory BIST on the final netlist | pass | pass, from three random starts and from all ones | afde3e9, signoff-4 |

Sign-off run signoff-4 is the whole command, in every mode at every
corner, on the routed, sealed and filled chip after the ECO stage, and
signoff-3 the same on the database before it (runs/signoff.rst). The
virus power, scan and clock tree figures come from the project's own
scripts on the ECO database with the flow's extraction.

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

The design is flat, so there is no flat-timing script across levels.

## Open items

Every item that the sign-off command fails is listed in signoff/pending,
but for DRC, whose result was not in when this was written.

- DRC. Of the kit's decks in run signoff-3, those that had ended report
  96,000 fill shapes on Metal1 and Metal3 to Metal5 off the 5 nm drawing
  grid (the project's chip fill places each gap's squares on a grid of
  its own), Metal2 density of 23.9 to 24.7% in three 800 um windows of
  the core against 25% (M2Fil.h), and the recommended 7 um exit length
  of pad connections (Pad.fR, about 1,000 places). The NWell and latch-up
  decks were still running after 90 minutes.

- Setup misses by 7 ps on one endpoint (u_cfg.read_bin[4] into the column
  store's next read group) at the slow corner in func and bist. The path
  forms the next read bin in the register file under the north pads and
  crosses the core to the column store.
- The post-route repair left 18 SRAM inputs over their slew limit, which
  the ECO stage mends by swapping their drivers. Whether the repair sized
  on estimated wires or the nets were routed again after it is not yet
  decided.
- The virus run draws more than the workload only through the output
  pads. Without them it draws 0.49 mW less on the final database, mainly
  because the power tool weighs SRAM clock energy by independent pin
  probabilities and the virus spreads its accesses over all twelve
  candidate SRAMs. The IR run's core load is therefore not the heaviest.
- The cell count (56,833 at synthesis, with buffers) is 83% over the
  estimate of about 31,000, within the ceiling of 62,000.
- A loss total that misses the 2,048-word spacing waits for the next
  2,048 words, so the last losses of a burst are reported late.
- Mutants that survive: the link's head-word flag (visible only in which
  point is dropped at a full FIFO, which the interface leaves free), the
  core counters' saturation constant (BAD_PACKETS would need 52 ms of
  simulated time) and one BIST control mutant (bist_running held at 1).
- Lines 555 and 556 of the packer are not covered by any bench run.
