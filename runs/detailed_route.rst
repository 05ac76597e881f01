Detailed routing
================

Both runs route the chip on Metal2 to Metal5 with the global route of
grt-3 (band above the row-axis SRAMs kept free, Metal2 and Metal3 derated
to 0.4), six threads and the flow's limit of 64 rounds. Antenna repair
then inserts diodes and routes the changed nets again, up to five times.

drt-1 (commit 2fb704e)
----------------------

The netlist before the packer rework routed to zero violations in five
rounds and 24 minutes::

  [INFO DRT-0199]   Number of violations = 21290.
  [INFO DRT-0199]   Number of violations = 8401.
  [INFO DRT-0199]   Number of violations = 8093.
  [INFO DRT-0199]   Number of violations = 161.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

Antenna repair added 30 and then 4 diodes, and each round was clean
again after three or four passes. The run took 40 minutes in all. Its
database served to try the seal ring and the chip fill while the netlist
of the packer rework was placed and routed.

drt-2 (commit f2229f5)
----------------------

==============  ==========  =========
Round           Violations  Minutes
==============  ==========  =========
0               23,433      9.2
1               10,759      8.6
2               9,828       8.0
3               312         2.8
4               5           0.2
5               0           0.0
antenna 1       753 to 0    5.5
antenna 2       12 to 0     3.5
==============  ==========  =========

The first antenna round inserted 44 diodes, the second 5, and the last
check found no net or pin violation. The router's own check ends at zero
violations, and the run took 47 minutes. Utilization after routing is 33%
of the core, SRAMs included.

drt-3 (RTL of afde3e9, run flow-3)
----------------------------------

The frozen RTL, on eight threads with the same settings, routed in 29
minutes::

  [INFO DRT-0199]   Number of violations = 24032.
  [INFO DRT-0199]   Number of violations = 10338.
  [INFO DRT-0199]   Number of violations = 9924.
  [INFO DRT-0199]   Number of violations = 208.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.

Antenna repair inserted 29 diodes and then 1, and the last check found no
net over the limit. The post-route stage then repaired slew, setup (with
a 0.4 ns margin) and hold on the flow's extraction, put 160 delay cells in
front of scan-shift hold endpoints, routed 1,228 nets again and ran its
own antenna rounds, all in 20 minutes. The seal ring, the kit's metal fill
and the project's chip fill took another 20 minutes::

  Activ 37.8% of the chip
  GatPoly 17.3% of the chip
  layer 8 44.0% of the chip
  layer 10 43.2% of the chip
  layer 30 49.8% of the chip
  layer 50 52.4% of the chip
  layer 67 51.8% of the chip
