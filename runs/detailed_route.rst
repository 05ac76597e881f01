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
