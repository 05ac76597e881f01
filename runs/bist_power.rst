BIST power
==========

In mode bist the memory BIST runs March C- on all 14 SRAMs in parallel,
with an access on every core cycle through their BIST ports. The IR
sign-off stands on the power-virus load, so the BIST's own power is
measured here with the method of the virus power check and compared with
the virus's.

Method
------

``make bist-power`` writes the netlist of POWER_ODB with the project's
netlist script, builds the testbench around it with Verilator and SAIF
tracing under the wrapper scripts/bist_power.sv, and runs the bench's bist
test twice and its virus test once. OpenROAD then reports the power of
each activity file at the typical corner with the kit's Liberty, the func
constraints (those of bist are the same clocks and case settings) and the
parasitics of POWER_SPEF, as the virus power check does. Every figure and
report is written to build/checks/bist_power, and the target fails when a
file is missing, a bench run does not end with BENCH PASS, a run
annotates fewer than 95% of the pins, a Total or Pad line of a report
cannot be read, or no BIST window is seen.

The BIST window is the interval in which u_core.bist_running is high.
This is the register of the BIST controller that BIST_STATUS bit 14
reads. It is set on the edge that takes BIST_START and cleared when the
test is done. The wrapper opens a SAIF dump on its rising edge in the
netlist simulation and closes it on its falling edge, once for each of
the two tests of the bist run. Verilator's SAIF writer ignores $dumpoff
and $dumpon, so the dump is closed through the model's own trace close,
and a second one is opened for the next test. The writer then counts
DURATION and T0 from time 0, and scripts/saif_window.py subtracts the
window's start from both. It fails unless bist_running is high for the
whole of the window's DURATION, which confirms the interval. The window
ends at the last time step before the falling edge.

Each net that is high when a window opens counts one toggle too many.
Taking one toggle off every net that toggles moved the window's power by
0.03 mW in a trial on the placed database, so the error is negligible.

bist-power-1 (released chip, rebuilt from f2df201)
----------------------------------------------------

The run read the chip after the hot-spot stage, rebuilt from commit
f2df201 (``<build>/flow/results/ihp-sg13g2/roc_chip/hotspot/6_final.odb``
and 6_final.spef beside it, where ``<build>`` is that rebuild's build
folder), with the target of this commit. Its lines::

  saif_window: window 1 from 6918.750 to 26221.700 ns (2574 core cycles), 391568 nets
  saif_window: window 2 from 33483.750 to 52786.500 ns (2574 core cycles), 391568 nets
  bist_power: bist window 1    118.14 mW total,   112.72 mW without pads, 100.0% of pins annotated
  bist_power: bist window 2    118.12 mW total,   112.72 mW without pads, 100.0% of pins annotated
  bist_power: bist whole run   102.40 mW total,    93.22 mW without pads, 100.0% of pins annotated
  bist_power: virus run        118.85 mW total,    92.69 mW without pads, 100.0% of pins annotated
  bist_power: total: bist window 1 118.14 mW against virus 118.85 mW, virus larger by 0.70 mW (0.6%)
  bist_power: without pads: bist window 2 112.72 mW against virus 92.69 mW, bist larger by 20.03 mW (21.6%)
  bist_power: core load of bist window 2 is 1.2161 times the virus's

Both windows are 2,574 core cycles long (19.30 us), within the 2,600 cycles
that the specification allows, and 188,844 of 188,916 pins (99.96%) are
annotated in every run.

=====================================  =========  =============  ===============
Load                                   Span (us)  Total (mW)     No pads (mW)
=====================================  =========  =============  ===============
bist window 1 (6.92 to 26.22 us)       19.30      118.14         112.72
bist window 2 (33.48 to 52.79 us)      19.30      118.12         112.72
bist run, whole                        83.0       102.40         93.22
virus run, whole                       349        118.85         92.69
bist window against virus              \-         -0.70 (-0.6%)  +20.03 (+21.6%)
=====================================  =========  =============  ===============

The first power session of this run read the constraints before it set
clock_tree_built, so the clocks were left ideal, and every load read
about 0.70 mW more (the virus 119.55 mW, or 93.39 mW without the pads). The
virus power check on the same database gave 118.85 mW and 92.69 mW. The
script now sets the flag before it reads the constraints, as the check
does, and the power session alone was repeated on the same activity
files with the command of the target. The virus figures above then equal
the check's to the hundredth of a milliwatt, and the comparison moved
from +21.5% to +21.6%. A second whole run of ``make bist-power`` with the
script of this commit, from the netlist onward, gave the same lines in
18 minutes.

Without the pads the BIST draws 21.6% more than the virus. The SRAMs make
the difference: the macro group reads 27.50 mW in a BIST window and
1.63 mW in the virus run. The power tool weighs each SRAM's clock energy
by the probability of its enable and write or read pins, which is close
to 1 for the enable of all 14 SRAMs during the march but low for the
virus's accesses spread over twelve candidate SRAMs. With the pads the
virus is still the larger load by 0.6%, because its output link toggles
the pads (26.16 mW against 5.43 mW). The whole bist run is diluted by
configuration and status polls and draws about what the virus draws
without the pads.

IR drop at the BIST load
------------------------

Sign-off's own analysis could not take the BIST activity. A second
configuration (signoff/roc_chip_bist.toml, not kept) that includes the
sign-off configuration and sets the power workload to the bist run is
refused by ``signoff validate``::

  SIGNOFF ERROR: signoff/roc_chip_bist.toml: power.workload is already set, to another value, by an included file

The drop was therefore scaled from sign-off's virus-load drop on the
released chip (signoff-12 and signoff-13) by the ratio of core powers,
1.2161, since static drop is linear in the load current (the
specification's Power grid section). Pads' own current is left out of sign-off's analysis, so the
ratio is taken without the pads.

====  ===============  ================  ================  =====
Rail  Virus load       BIST load         1.25 x BIST load  Limit
====  ===============  ================  ================  =====
VDD   6.51 mV, 0.543%  7.92 mV, 0.660%   9.90 mV, 0.825%   2%
VSS   4.95 mV, 0.413%  6.02 mV, 0.502%   7.53 mV, 0.627%   2%
====  ===============  ================  ================  =====

The BIST load is within the specification's 2% limit on both rails at
1.25 times its own load, and within 1.6% at that load itself.

Not checked
-----------

The scaling assumes that the BIST's current has the same spatial spread
as the virus's. A BIST that loads mainly the SRAMs puts more of its
current into the cluster, where the hot spots are, so the drop there can
rise by more than 21.6%. No drop analysis was run with the BIST activity.
The virus-load drop is that of the released chip and not of this
rebuild. The SRAM power rests on the kit's Liberty energies and the power
tool's probability weighting, both for the BIST and for the virus, and
the simulation is zero-delay, so glitches are not counted.

Trials and failing case
-----------------------

The target was first run on the placed database of the same rebuild
(parasitics estimated, no clock tree), where the BIST window drew
66.87 mW without the pads against the virus's 46.23 mW, and on its
routed databases before the post-route and after the ECO stages, with
113.37 and 113.40 mW against 93.31 and 93.35 mW (those trials read
the clocks as ideal, as the first session above did). The net
u_core.bist_running is kept in every one of them.

``make bist-power-cases`` runs the same simulation on the bench's parity
test, which passes without starting the BIST, through the same window
step. It must fail with no BIST window, and it did, in 2.5 s::

  saif_window: FAIL no BIST window in .../build/checks/cases/bist_power/window.log

The target took 16 minutes on the final database, with other flow runs
on the machine: 12 minutes for the Verilator build on two threads, 14 s
for the windowed bist run, 26 s for the whole bist run, 129 s for the
virus run and 46 s for the power session. The repeated power session
took 46 s.

bist-power-2 (the chip of flow-kit-1)
-------------------------------------

The same target of 1594921 on the chip of flow-kit-1 after the hot-spot
stage, with its own extracted parasitics::

  bist_power: bist window 1    118.08 mW total,   112.66 mW without pads, 100.0% of pins annotated
  bist_power: bist window 2    118.04 mW total,   112.65 mW without pads, 100.0% of pins annotated
  bist_power: bist whole run   102.28 mW total,    93.10 mW without pads, 100.0% of pins annotated
  bist_power: virus run        118.83 mW total,    92.68 mW without pads, 100.0% of pins annotated
  bist_power: without pads: bist window 1 112.66 mW against virus 92.68 mW, bist larger by 19.98 mW (21.6%)
  bist_power: core load of bist window 1 is 1.2156 times the virus's

The failing case failed as before. The copied reset registers change
neither load. Scaled from this chip's own drop at the virus load (run
signoff-14) by the core power ratio:

====  ===============  ================  ================  =====
Rail  Virus load       BIST load         1.25 x BIST load  Limit
====  ===============  ================  ================  =====
VDD   6.93 mV, 0.578%  8.42 mV, 0.702%   10.53 mV, 0.878%  2%
VSS   5.37 mV, 0.448%  6.53 mV, 0.544%   8.16 mV, 0.680%   2%
====  ===============  ================  ================  =====

The caveat above on the spread of the BIST's current holds here too.

bist-power-3 (the chip of signoff-15)
--------------------------------------

`make bist-power` of 0952308 on the build of signoff-15, on its chip
after the hot-spot stage with its flow's extracted parasitics::

  bist_power: bist window 1    118.04 mW total,   112.62 mW without pads, 100.0% of pins annotated
  bist_power: bist window 2    118.01 mW total,   112.61 mW without pads, 100.0% of pins annotated
  bist_power: bist whole run   102.19 mW total,    93.01 mW without pads, 100.0% of pins annotated
  bist_power: virus run        118.67 mW total,    92.51 mW without pads, 100.0% of pins annotated
  bist_power: without pads: bist window 1 112.62 mW against virus 92.51 mW, bist larger by 20.11 mW (21.7%)
  bist_power: core load of bist window 1 is 1.2174 times the virus's

Scaled from this chip's own drop at the virus load (signoff-15) by the
core power ratio:

====  ===============  ================  ================  =====
Rail  Virus load       BIST load         1.25 x BIST load  Limit
====  ===============  ================  ================  =====
VDD   6.48 mV, 0.540%  7.89 mV, 0.657%   9.86 mV, 0.822%   2%
VSS   4.95 mV, 0.413%  6.03 mV, 0.502%   7.53 mV, 0.628%   2%
====  ===============  ================  ================  =====

The failing case was not run on this build. The caveat above on the
spread of the BIST's current holds here too.

bist-power-4 (the chip of 1e273a4)
----------------------------------

`make bist-power bist-power-cases` of 2a08d7d in a clone with a build
folder of its own, with POWER_ODB and POWER_SPEF set to the final
database and extracted parasitics of hotspot-4's chip (the chip of
1e273a4, whose flow inputs 2a08d7d keeps), 19:02 to 19:16 UTC on
2026-12-25, beside the whole command of signoff-18::

  bist_power: bist window 1    118.04 mW total,   112.61 mW without pads, 100.0% of pins annotated
  bist_power: bist window 2    118.00 mW total,   112.61 mW without pads, 100.0% of pins annotated
  bist_power: bist whole run   102.19 mW total,    93.01 mW without pads, 100.0% of pins annotated
  bist_power: virus run        118.67 mW total,    92.51 mW without pads, 100.0% of pins annotated
  bist_power: total: bist window 1 118.04 mW against virus 118.67 mW, virus larger by 0.63 mW (0.5%)
  bist_power: without pads: bist window 1 112.61 mW against virus 92.51 mW, bist larger by 20.10 mW (21.7%)
  bist_power: core load of bist window 1 is 1.2173 times the virus's

The failing case failed as it should (``saif_window: FAIL no BIST
window``). The BIST is the larger load without the pads, by 21.7%, and
the virus the larger with them, by 0.5%.

Scaled from this chip's own drop at the virus load (signoff-18) by the
core power ratio:

====  ===============  ================  ================  =====
Rail  Virus load       BIST load         1.25 x BIST load  Limit
====  ===============  ================  ================  =====
VDD   6.48 mV, 0.540%  7.89 mV, 0.657%   9.86 mV, 0.822%   2%
VSS   4.98 mV, 0.415%  6.06 mV, 0.505%   7.58 mV, 0.631%   2%
====  ===============  ================  ================  =====

The caveat above on the spread of the BIST's current holds here too.

bist-power-5 (the chip with the output link on clk)
---------------------------------------------------

`make bist-power bist-power-cases` of 160f57f in a clone with a build
folder of its own whose flow results are those of signoff-20, with
POWER_ODB and POWER_SPEF set to the final database and extracted
parasitics of the chip of 160f57f, 17:22 to 18:03 UTC on 2026-12-26,
beside the hot-spot stage's chip fill and the release bars (release-4)::

  bist_power: bist window 1    119.42 mW total,   114.04 mW without pads, 100.0% of pins annotated
  bist_power: bist window 2    119.46 mW total,   114.04 mW without pads, 100.0% of pins annotated
  bist_power: bist whole run   103.52 mW total,    94.21 mW without pads, 100.0% of pins annotated
  bist_power: virus run        120.44 mW total,    93.85 mW without pads, 100.0% of pins annotated
  bist_power: total: bist window 2 119.46 mW against virus 120.44 mW, virus larger by 0.98 mW (0.8%)
  bist_power: without pads: bist window 1 114.04 mW against virus 93.85 mW, bist larger by 20.19 mW (21.5%)
  bist_power: core load of bist window 1 is 1.2151 times the virus's

The failing case failed as it should (``saif_window: FAIL no BIST
window``). As on release 1.1's chip, the BIST is the larger load without
the pads, by 21.5%, and the virus the larger with them, by 0.8%.

Scaled from this chip's own drop at the virus load (release-4: 0.55808%
on VDD and 0.44725% on VSS of 1.2 V) by the core power ratio:

====  ===============  ================  ================  =====
Rail  Virus load       BIST load         1.25 x BIST load  Limit
====  ===============  ================  ================  =====
VDD   6.70 mV, 0.558%  8.14 mV, 0.678%   10.17 mV, 0.848%  2%
VSS   5.37 mV, 0.447%  6.52 mV, 0.543%   8.15 mV, 0.679%   2%
====  ===============  ================  ================  =====

The caveat above on the spread of the BIST's current holds here too.
