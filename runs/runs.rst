Runs
====

One row per run that decided something. Setup and hold slack are at the
slow corner in mode func, with 5% OCV derates and 250 ps setup uncertainty,
unless the record says otherwise. Placement figures use estimated
parasitics. A dash means the stage did not produce the figure.

=============  ========  ==================  =========  =========  ======  ========  =====  ===============  =====================
Run            Commit    Stage reached       WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area             Record
=============  ========  ==================  =========  =========  ======  ========  =====  ===============  =====================
synth-1        0356824   synthesis           \-         \-         \-      \-        \-     34,086 cells     synthesis.rst
synth-s5       0356824   synthesis, SLOTS 5  \-         \-         \-      \-        \-     30,267 cells     synthesis.rst
synth-2        cafa3f3   synthesis           \-         \-         \-      \-        \-     40,693 cells     synthesis.rst
synth-2d       cafa3f3   synth, default ABC  \-         \-         \-      \-        \-     31,933 cells     synthesis.rst
place-1        0356824   global placement    -1.793     -749.2     \-      \-        \-     \-               placement.rst
place-2        2fb704e   placement repair    -0.168     -0.2       \-      0 (a)     \-     30.2% util.      placement.rst
place-3        a840041   global placement    -2.320     -8.4       \-      \-        \-     30.1% util.      placement.rst
synth-3        f2229f5   synthesis           \-         \-         \-      \-        \-     41,917 cells     synthesis.rst
place-4        f2229f5   global placement    -0.729     -3.1       \-      \-        \-     \-               placement.rst
place-5        f2229f5   placement repair    -0.59      -3.07      -0.29   \-        \-     \-               placement.rst
ci-2           1038fe8   global placement    -0.653     -1.0       \-      \-        \-     30.7% util.      placement.rst
cts-1          2fb704e   clock tree          -0.220     \-         -0.15   \-        \-     \-               clock_tree.rst
grt-1          2fb704e   global route        \-         \-         \-      520       \-     \-               global_route.rst
grt-2          2fb704e   global route        -1.94      \-         \-      0         \-     \-               global_route.rst
place-6        afde3e9   global placement    -0.621     -12.5      \-      \-        \-     \-               runs.rst
grt-4          afde3e9   global route        \-         \-         0.08    0         \-     \-               runs.rst
drt-3          afde3e9   detailed route      \-         \-         \-      \-        0      \-               detailed_route.rst
signoff-1      f2229f5   whole sign-off      -1.588     \-         -0.127  \-        \-     \-               signoff.rst
signoff-2      933df07   sign-off, partial   -0.346     -2.99      0.008   \-        \-     \-               signoff.rst
signoff-3      afde3e9   whole sign-off      -0.004     -0.004     0.116   \-        fail   34.3% util.      signoff.rst
signoff-e      afde3e9   partial, after ECO  -0.007     -0.007     \-      \-        \-     \-               signoff.rst
signoff-4      afde3e9   whole, after ECO    -0.007     -0.007     0.117   \-        \-     34.3% util.      signoff.rst
eco-2          7804ba1   ECO stage, sizing   \-         \-         \-      \-        0      19 cells         signoff.rst
signoff-5      7804ba1   whole, after eco-2  +0.123     0          0.117   \-        fail   34.3% util.      signoff.rst
checks-6       d92fea7   project's scripts   \-         \-         \-      \-        \-     \-               README.md
signoff-6      37e3616   whole, Metal2 fill  +0.123     0          0.117   \-        \-     34.3% util.      signoff.rst
clean-1        5a5452e   flow, clean clone   \-         \-         \-      \-        \-     \-               signoff.rst
signoff-7      18fea22   whole, clean build  +0.123     0          0.117   \-        0      34.3% util.      signoff.rst
record-1       18fea22   record, 10 checks   +0.123     0          0.117   \-        \-     34.3% util.      signoff.rst
record-2       18fea22   record compared     +0.123     0          0.117   \-        \-     34.3% util.      signoff.rst
signoff-8      2a47d8c   whole, ECO build    +0.123     0          0.117   \-        0      34.3% util.      signoff.rst
size-1         2a47d8c   synthesis by unit   \-         \-         \-      \-        \-     43,477 cells     synthesis.rst
bist-1         18fea22   BIST, netlist sim   \-         \-         \-      \-        \-     \-               bist.rst
density-1      18fea22   density windows     \-         \-         \-      \-        \-     \-               density.rst
views-1        18fea22   hand-off views (b)  -0.035     -0.160     0.097   \-        \-     \-               README.md
hotspot-1      8e1f107   hot-spot stage      \-         \-         \-      \-        0      100 straps       ir_hotspots.rst
layout-1       8e1f107   layout group        \-         \-         \-      \-        \-     \-               ir_hotspots.rst
timing-1       8e1f107   timing group        +0.070     0          0.115   \-        \-     \-               ir_hotspots.rst
record-3       8e1f107   record, 10 checks   +0.070     0          0.115   \-        \-     34.3% util.      signoff.rst
signoff-9      8e1f107   whole, stopped      +0.070     0          0.115   \-        fail   34.3% util.      signoff.rst
density-2      3be9a1d   density, refill     \-         \-         \-      \-        \-     \-               signoff.rst
signoff-10     3be9a1d   whole, stopped      +0.070     0          0.115   \-        fail   34.3% util.      signoff.rst
proof-1        b62ec43   BIST mutant proof   \-         \-         \-      \-        \-     \-               README.md
checks-7       b62ec43   virus power check   \-         \-         \-      \-        \-     \-               README.md
bist-2         b62ec43   BIST, netlist sim   \-         \-         \-      \-        \-     \-               bist.rst
views-2        b62ec43   hand-off views      +0.070     0          0.115   \-        \-     \-               README.md
hotspot-2      eb04933   hot-spot stage      \-         \-         \-      \-        0      100 straps       ir_hotspots.rst
signoff-11     eb04933   whole, stage build  +0.070     0          0.115   \-        0      34.3% util.      signoff.rst
release-t1     eb04933   release bars        +0.070     0          0.115   \-        0      34.3% util.      signoff.rst
mutants-1      cdca1c2   mutants check       \-         \-         \-      \-        \-     \-               signoff.rst
bench-1        cdca1c2   bench, coverage     \-         \-         \-      \-        \-     \-               signoff.rst
checks-8       eb04933   project scripts     \-         \-         \-      \-        \-     \-               README.md
views-3        eb04933   IR, maps, views     +0.070     0          0.115   \-        \-     \-               README.md
signoff-12     15e430d   whole, clean build  +0.070     0          0.115   \-        0      34.3% util.      signoff.rst
checks-9       15e430d   project scripts     \-         \-         \-      \-        \-     \-               signoff.rst
views-4        15e430d   IR, maps, views     +0.070     0          0.115   \-        \-     \-               signoff.rst
release-1      5decd57   release bars        +0.070     0          0.115   \-        0      34.3% util.      signoff.rst
stamps-1       3b2c309   kept stages         \-         \-         \-      \-        \-     \-               signoff.rst
signoff-13     7a8f9d5   clean make signoff  +0.070     0          0.115   \-        \-     34.3% util.      signoff.rst
checks-10      7a8f9d5   project scripts     \-         \-         \-      \-        \-     \-               signoff.rst
views-5        7a8f9d5   kit's Liberty (c)   -0.089     -1.188     0.080   \-        \-     \-               signoff.rst
density-3      7a8f9d5   density windows     \-         \-         \-      \-        \-     \-               signoff.rst
bench-2        e5932ae   bench, coverage     \-         \-         \-      \-        \-     \-               kit_liberty.rst
kit-liberty-1  f2df201   kit's Liberty (d)   -0.089     -1.188     \-      \-        \-     \-               kit_liberty.rst
bist-power-1   f2df201   BIST power          \-         \-         \-      \-        \-     \-               bist_power.rst
straps-1       e5932ae   strap procedures    \-         \-         \-      \-        \-     100 straps       kit_liberty.rst
place-7        e5932ae   global placement    -1.416     -16.7      \-      \-        \-     \-               kit_liberty.rst
flow-kit-1     e5932ae   flow, clean build   +0.299     0          0.115   0         \-     \-               kit_liberty.rst
kit-liberty-2  e5932ae   kit's Liberty (d)   +0.146     0          0.094   \-        \-     \-               kit_liberty.rst
record-4       e5932ae   record, 10 checks   +0.299     0          0.115   \-        \-     935,795 um2      kit_liberty.rst
hotspot-3      e5932ae   hot-spot stage      \-         \-         \-      \-        \-     80 straps        ir_hotspots.rst
signoff-14     e5932ae   whole, not ended    +0.299     0          0.115   \-        \-     935,795 um2      kit_liberty.rst
checks-11      1594921   project scripts     \-         \-         \-      \-        \-     \-               kit_liberty.rst
bist-power-2   1594921   BIST power          \-         \-         \-      \-        \-     \-               bist_power.rst
views-6        8c341e4   IR, maps, views     +0.299     0          0.115   \-        \-     \-               kit_liberty.rst
straps-2       8621fb5   strap procedures    \-         \-         \-      \-        \-     100 straps       kit_liberty.rst
ant-1          e139f68   antenna probe       \-         \-         \-      \-        \-     1 net            flow_misses.rst
ant-2          0952308   antenna probe       \-         \-         \-      \-        \-     0 nets           flow_misses.rst
sync-1         0952308   synchronizers       \-         \-         \-      \-        \-     2 moved          flow_misses.rst
clock-rows-1   0952308   clock branches      \-         \-         \-      \-        \-     31 moved         flow_misses.rst
grt-skew-1     0952308   clock tree at GRT   \-         \-         \-      \-        \-     0.480 ns skew    flow_misses.rst
grt-clock-1    0952308   clock tree at GRT   \-         \-         \-      \-        \-     0.480 ns skew    flow_misses.rst
power-fold-1   (e)       power scripts       \-         \-         \-      \-        \-     \-               runs.rst
signoff-15     0952308   clean make signoff  +0.279     0          0.101   0         \-     \-               flow_misses.rst
tree-eco-1     0952308   clock tree, ECO     \-         \-         \-      \-        \-     0.669 ns skew    flow_misses.rst
checks-12      0952308   project scripts     \-         \-         \-      \-        \-     0.325 ns skew    flow_misses.rst
kit-liberty-3  0952308   kit's Liberty (d)   +0.116     0          0.052   \-        \-     \-               kit_liberty.rst
bist-power-3   0952308   BIST power          \-         \-         \-      \-        \-     \-               bist_power.rst
lvs-15         0952308   LVS in signoff-15   \-         \-         \-      \-        \-     20 items         flow_misses.rst
signoff-16     af622ec   hot-spot stage      +0.279     0          0.101   0         \-     \-               flow_misses.rst
release-t2     af622ec   release bars        +0.279     0          0.101   \-        2      \-               flow_misses.rst
fill-1         (f)       fillers, active     \-         \-         \-      \-        \-     \-               flow_misses.rst
fill-2         df3dc64   filler placement    \-         \-         \-      \-        \-     \-               flow_misses.rst
signoff-17a    df3dc64   ECO stage (stop)    \-         \-         \-      \-        \-     \-               flow_misses.rst
signoff-17b    81d261a   make signoff        +0.250     0          0.110   0         \-     \-               flow_misses.rst
record-5       81d261a   record, 10 checks   +0.250     0          0.110   \-        \-     933,117 um2      flow_misses.rst
fill-3         1e273a4   blockage property   \-         \-         \-      \-        \-     \-               flow_misses.rst
release-t3     81d261a   release bars        +0.250     0          0.110   \-        0      39.83% active    flow_misses.rst
hotspot-4      1e273a4   hot-spot stage      \-         \-         \-      \-        \-     GDS = 17b's      flow_misses.rst
place-chk-1    1e273a4   placement check     \-         \-         \-      \-        \-     3 of 3 items     flow_misses.rst
checks-13      1e273a4   project scripts     \-         \-         \-      \-        \-     0.310 ns skew    runs.rst
release-t4     1e273a4   release bars        +0.250     0          0.110   \-        0      30 checks        runs.rst
signoff-18     2a08d7d   whole make signoff  +0.250     0          0.110   \-        0      30 checks        release_1_1.rst
checks-14      2a08d7d   project scripts     \-         \-         \-      \-        \-     0.310 ns skew    release_1_1.rst
views-8        2a08d7d   IR, maps, views     \-         \-         \-      \-        \-     views check      release_1_1.rst
bist-power-4   2a08d7d   BIST power          \-         \-         \-      \-        \-     \-               bist_power.rst
release-2      (h)       release bars        +0.250     0          0.110   \-        0      30 checks        release_1_1.rst
views-9        a72ad1c   IR, maps, views     +0.250     0          0.110   \-        \-     \-               release_1_1.rst
release-3      c95167a   release bars        +0.250     0          0.110   \-        0      30 checks        release_1_1.rst
lock-2         c95167a   lock                \-         \-         \-      \-        \-     3 of 3 items     release_1_1.rst
rebuild-1      (i)       flow, empty build   \-         \-         \-      0         \-     GDS = 18's       release_1_1.rst
band-cells-1   2a08d7d   blockage boxes      \-         \-         \-      \-        \-     22 cells         release_1_1.rst
hotspot-5      2c999c0   hot-spot stage      \-         \-         \-      \-        \-     not ended        release_1_1.rst
bench-3        cc7cbc3   bench, ten runs     \-         \-         \-      \-        \-     16 of 16 items   output_link.rst
link-sta-1     cc7cbc3   link port timing    +3.40 (k)  \-         1.43    \-        \-     \-               output_link.rst
linkreset-1    f0c5636   linkreset run (j)   \-         \-         \-      \-        \-     20 of 48 fail    output_link.rst
signoff-19     46b952d   whole make signoff  +0.353     0          0.102   0         \-     2 checks fail    output_link.rst
record-6       46b952d   record, 10 checks   +0.353     0          0.102   \-        \-     926,485 um2      output_link.rst
probe-link-1   46b952d   cycle figures       \-         \-         \-      \-        \-     \-               output_link.rst
bench-4        (j)       bench, 11 runs      \-         \-         \-      \-        \-     17 of 17 items   output_link.rst
link-stream-1  (j)       link stream, cts    \-         \-         \-      \-        \-     3 of 4 equal     output_link.rst
link-stream-2  (j)       link stream, final  \-         \-         \-      \-        \-     8 of 8 pass      output_link.rst
eco-load-1     663ccfb   ECO stage, 2 chks   +0.354     0          0.101   \-        \-     28 of 28 elec.   output_link.rst
eco-load-2     663ccfb   27 checks           +0.346     0          0.101   \-        \-     27 checks pass   output_link.rst
checks-16      663ccfb   project scripts     \-         \-         \-      \-        \-     0.518 ns skew    output_link.rst
views-10       663ccfb   IR, maps, views     +0.346     0          0.101   \-        \-     kit +0.226 ns    output_link.rst
lvs-19         663ccfb   LVS                 \-         \-         \-      \-        \-     20 items         output_link.rst
gap-1          663ccfb   row gaps, probe     \-         \-         \-      \-        1 (l)  1 gap of 0.96    output_link.rst
gap-2          160f57f   row gaps, mended    \-         \-         \-      \-        \-     0 gaps left      output_link.rst
signoff-20     160f57f   make signoff (m)    \-         \-         \-      \-        \-     command stopped  output_link.rst
release-4      e7bb847   release bars        +0.346     0          0.101   \-        0      30 checks        output_link.rst
band-cells-2   160f57f   blockage boxes      \-         \-         \-      \-        \-     20 cells         output_link.rst
link-stream-3  160f57f   link stream, final  \-         \-         \-      \-        \-     8 of 8 pass      output_link.rst
bist-power-5   160f57f   BIST power          \-         \-         \-      \-        \-     \-               bist_power.rst
views-11       160f57f   IR, maps, views     +0.346     0          0.101   \-        \-     kit +0.226 ns    output_link.rst
signoff-21     160f57f   whole make signoff  \-         \-         \-      \-        \-     not ended        output_link.rst
checks-17      160f57f   project scripts     \-         \-         \-      \-        \-     0.518 ns skew    output_link.rst
signoff-22     8e3f285   whole make signoff  +0.346     0          0.101   0         \-     not ended        output_link.rst
checks-18      8e3f285   project scripts     \-         \-         \-      \-        \-     0.518 ns skew    output_link.rst
views-12       8e3f285   IR, maps, views     +0.346     0          0.101   \-        \-     kit +0.226 ns    output_link.rst
signoff-23     8e3f285   whole make signoff  +0.346     0          0.101   \-        \-     not ended        output_link.rst
checks-19      8e3f285   project scripts     \-         \-         \-      \-        \-     0.518 ns skew    output_link.rst
signoff-24     567d59e   whole make signoff  +0.346     0          0.101   0         \-     not ended        output_link.rst
checks-20      567d59e   project scripts     \-         \-         \-      \-        \-     0.518 ns skew    output_link.rst
antenna-1      44bff27   make hotspot        \-         \-         \-      0         \-     1,850 diodes     antenna.rst
antenna-2      44bff27   slack, antenna      +0.302     0          0.097   \-        \-     \-               antenna.rst
antenna-3      44bff27   check-antenna       \-         \-         \-      \-        \-     0 markers        antenna.rst
antenna-4      44bff27   command but DRC     +0.302     0          0.097   \-        \-     record fails     antenna.rst
rebuild-2      ecf2e7d   make hotspot        \-         \-         \-      0         \-     34.8% util.      antenna.rst
record-7       ecf2e7d   record of figures   +0.302     0          0.097   \-        \-     17 figures       antenna.rst
release-5      ecf2e7d   release bars        \-         \-         \-      \-        \-     stopped (OOM)    antenna.rst
signoff-25     ecf2e7d   whole command       +0.302     0          0.097   \-        \-     stopped          antenna.rst
release-6      ecf2e7d   release bars        +0.302     0          0.097   \-        0      30 checks        antenna.rst
checks-21      ecf2e7d   project scripts     \-         \-         \-      \-        \-     0.326 ns skew    antenna.rst
antenna-5      ecf2e7d   check-antenna       \-         \-         \-      \-        \-     0 markers        antenna.rst
band-cells-3   ecf2e7d   blockage boxes      \-         \-         \-      \-        \-     32 cells         antenna.rst
link-stream-4  ecf2e7d   link stream, final  \-         \-         \-      \-        \-     8 of 8 pass      antenna.rst
bist-power-6   ecf2e7d   BIST power          \-         \-         \-      \-        \-     21.3% more       antenna.rst
views-13       ecf2e7d   IR, maps, views     +0.302     0          0.097   \-        \-     kit +0.125 ns    antenna.rst
signoff-26     ecf2e7d   whole make signoff  +0.302     0          0.097   \-        \-     not ended        antenna.rst
=============  ========  ==================  =========  =========  ======  ========  =====  ===============  =====================

(a) A trial global route of the place-1 netlist, not of place-2.

(b) Timing reports of `make views` with the kit's own standard-cell
Liberty, a later revision than the flow's copy that the flow and sign-off
read. With the flow's copy the same reports equal sign-off's to the
picosecond. Hold is the fast corner's.

(c) Sign-off's timing sessions on the chip of signoff-13 with the kit's
own standard-cell Liberty, and sign-off's parasitics. Hold is the fast
corner's.

(d) Setup and hold at the slow and fast corners with the kit's current
standard-cell Liberty (revision 0.1.4) and sign-off's parasitics, mode
func; bist reads the same.

(e) The power scripts of the commit after 0952308, where virus_power.tcl
and bist_power.tcl read each activity file through one procedure of
power_session.tcl, run by hand on the chip and activity files of
checks-11 and bist-power-2: the same figures to the hundredth of a mW
(118.83 and 110.83 mW, 92.68 and 90.83 mW without the pads; BIST window
112.66 mW without the pads), the swapped virus case still fails, and a
missing activity file fails.

(f) klayout on two final GDS files: release 1.0's chip as a clean
rebuild of f2df201 made it, and signoff-15's chip (0952308).

(h) 96197bf is 2a08d7d with signoff/pending emptied, a commit made for
release-2 in a clone and never landed; the release commit c95167a is the
same with the views' report mended (a72ad1c).

(i) 2a08d7d with the changes to flow/clock_rows.tcl,
flow/clock_trunk.tcl and flow/route_changes.tcl that 0fcf225 lands
(committed as d0c29fa in the run's clone).

(j) The RTL of 46b952d with the testbench and link stream scripts of
the commit that records these runs; linkreset-1 is that run on the RTL
of f0c5636, the last commit of release 1.1's design.

(k) OpenSTA on the clock tree stage's database with parasitics
estimated from placement: the link ports' setup and hold against
out_clk, not the chip's worst path.

(l) The NW.b marker of signoff-19's wells deck, on the chip of 46b952d;
the probe finds the same gap on the chip of 663ccfb.

(m) `make signoff` of 160f57f on a copy of eco-load-2's build, which
redid the ir-before and hot-spot stages; its command was stopped by the
kernel's out-of-memory killer beside release-4.

signoff-15 is `make signoff` of 0952308 in a fresh clone with an empty
build folder; its row gives sign-off's timing sessions and global
route's overflow, and the runs below it the part of the command and of
the project's scripts that had ended when it was recorded (LVS had, as
lvs-15, clean in 20 items; DRC had not). checks-12 is the project's scripts that `make signoff` runs
beside the command on that chip, with the hot-spot comparison run by
hand on the command's rail voltages.

signoff-16 is `make signoff` of af622ec on signoff-15's build: the run
before the hot-spot stage and the stage itself were redone, and the
project's scripts beside the command gave the figures of checks-12.
release-t2 is `make release` beside it, in a clone of af622ec with
signoff/pending emptied; it failed drc (AFil.g2, active density 24.18%
and 24.31% in two windows over the band above the row-axis SRAMs, 2
markers) and record (852 excepted endpoints against 856 recorded), and
passed every other check. signoff-16 was stopped once its DRC could
only fail. fill-1 and fill-2 trace the density miss to the fillers that
took the band's rows once its blockage was gone (runs/flow_misses.rst).
signoff-17a is `make signoff` of df3dc64 on the same build, which stopped
in the ECO stage; signoff-17b is `make signoff` of 81d261a there, which
built the chip (setup +0.250 ns and hold +0.110 ns in sign-off's record,
run on that chip as record-5) and whose whole command failed placement
(22 cells under the blockages put back); fill-3 probes the procedures of
1e273a4 on the routing stage's database. release-t3 is `make release` in
a clone of 81d261a with signoff/pending emptied and record-5's
signoff.csv, on signoff-17b's chip: it fails placement alone, and its
DRC (without the kit's extra rules) reads 39.83% active with no density
marker. hotspot-4 is `make hotspot` of 1e273a4 on a copy of signoff-17b's
build, which redid the post-route, ECO and hot-spot stages and the run
before the stage (16:29 to 18:01 UTC): its final and sealed GDS are equal
to signoff-17b's under strmcmp, and place-chk-1 is `signoff run --only
placement,design` on its database, which passes.
checks-13 is the project's scripts that `make signoff` runs beside the
command, run by hand on hotspot-4's chip: reset, clock tree (insertion
2.693 ns, skew 0.310 ns), scan (16 of 16 chains, 6,778 flops), virus
power (118.67 against 110.66 mW, 92.51 against 90.67 mW without the
pads) and the hot-spot comparison's failing cases pass, with every
failing case failing; the BIST simulation's failing case had not ended
when this was recorded.
release-t4 is `make release` on hotspot-4's chip in a clone of 1e273a4
with signoff/pending emptied and record-5's signoff.csv: SIGNOFF PASS
with 30 checks and nothing open (the kit's extra DRC rules are left out
at this size, and the whole command has not run on this chip).
signoff-18 is `make signoff` of 2a08d7d on hotspot-4's build, every
stage kept: the whole command passed with 30 checks, DRC with the kit's
extra rules among them (18:57 to 23:13 UTC), and every project script
beside it (checks-14, the figures of checks-13). Of the steps after it
(views-8), the IR limit, the hot-spot comparison, the IR maps and the
BIST on the final netlist passed, and the views' check failed on six
empty electrical reports of the fast corner, so `make signoff` failed.
views-9 is the same steps after a72ad1c mended the report. release-2 is
`make release` in a clone of 96197bf (h); release-3 is `make release` of
the release commit c95167a on the same build, and lock-2 the lock
compared for it. rebuild-1 is the flow from an empty build folder in a
fresh clone of 2a08d7d with the flow changes of 0fcf225, whose final GDS strmcmp finds equal to the chip of signoff-18.
band-cells-1 counts the cells
that reach into the boxes of the partial placement blockages on that
chip.

Hold in the cts-1 row is the fast corner's before its own repair session;
clock_tree.rst gives each session. The scan shift, four-state reset and
virus power checks of the project were run on the place-2 database (scan,
and power as run power-1) and on the RTL of f2229f5 (reset); their results are in the
README's table.

Runs place-6 to signoff-3 form one pass of the flow, flow-3, from
synthesis of the frozen RTL to the sealed and filled GDS, on eight threads
in 80 minutes. At grt-4 the stage's own setup repair ended with every
endpoint above its 0.1 ns margin, and the hold column gives the fast
corner's worst hold after its session. The signoff rows give the command's
worst setup and hold over every mode and corner, and the TNS column the
setup misses summed over the worst mode.

From eco-2 on, the commit column names the commit of the flow and bench
that the run used. The RTL is that of afde3e9 throughout. Runs eco-2 to
signoff-6 start from the post-route database of flow-3, and the chip fill
of signoff-6 is that of 37e3616. Runs clean-1 and signoff-7 rebuild every
stage from a clean checkout through `make signoff`; signoff-7's chip fill
is that of 18fea22. The DRC column of signoff-6 is empty because the
kit's extra deck 0 and latch-up deck had not ended when the machine was
shut down; signoff-7 gives 0 counted markers. Run record-1 wrote
runs/signoff.csv from the build of signoff-7, and run record-2 compared
the same build with it.

Runs hotspot-1 to views-2 are on the chip after the hot-spot stage, made
by `make hotspot-stage` of 8e1f107 on the build of signoff-7. Its routed
database is the same in all of them, and from density-2 on its GDS has
the chip fill of 3be9a1d. Runs checks-7, bist-2 and views-2 ran the
targets of b62ec43 on that database. The power check of checks-7 gives
110.89 mW for the workload and 118.85 mW for the virus (90.89 and
92.69 mW without the pads).

Runs hotspot-2 to views-3 are on the chip after the hot-spot stage as
`make hotspot-stage` of eb04933 makes it on the build of signoff-7, with
every strap kept clear of the pads' feeds into the core ring. signoff-10's
main deck had marked 88 markers at eight strap ends of hotspot-1, and
the run was ended by the machine's stop before its verdict. hotspot-2's
netlist, parasitics and clock buffer places equal hotspot-1's. Run
release-t1 is `signoff run --release` in a clone of eb04933 with
signoff/pending emptied, beside signoff-11 on the same build. checks-8
ran the scripts that `make signoff` runs beside the command (reset,
clock tree, scan, power, the failing cases of the hot-spot comparison
and of the BIST simulation) and views-3 those that follow it, on
signoff-11's ir folder. views-3's first attempt failed in check-ir-cases:
its broken copy lowered the first pin of the VDD file, which on this
chip is a filler's, and the script leaves fillers out; the case now
lowers the first pin of another cell.

Runs signoff-12 and release-1 are release 1.0's: `make signoff` in a
fresh clone of 15e430d with an empty build folder, and `make release` in
a clone of 5decd57 (15e430d with signoff/pending emptied) on the same
build. stamps-1 ran on a copy of that build.
