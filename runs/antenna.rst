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
  without fill is in runs/layout_antenna1.png (``make layout-picture``);
  runs/layout.png stays release 1.2's chip.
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

What was not run on antenna-1's chip: the whole sign-off command (DRC,
LVS, power and IR among its checks), the release bars and the project's
other scripts. Release 1.2's chip (160f57f) has no diodes at the SRAM
pins, and the project's antenna check was not run on it.
