Karachi-ROC specification
=========================

Karachi-ROC is the projection readout chip of a beam-profile monitor. The
sensor reports every fired row line and every fired column line with a time
stamp. The chip pairs row and column hits whose times agree within a
programmable window, resolves the ghost pairs that arise when several
particles share a time bin, and sends the resulting points to the data
acquisition system (DAQ) on a 16-bit forwarded-clock link. A 2-bit downlink
from the DAQ carries the configuration and starts the memory BIST.

The chip is built in IHP SG13G2 as one flat level, roc_chip, holding the
pad ring and the core roc_core. The core runs at 133.33 MHz and contains
56,761 standard cells at synthesis (see Sizing) and 14 single-port SRAMs.

Ports, registers, word formats and the behaviour seen at the ports are
specified in the *Karachi-ROC interface*. This document gives the
architecture, the budgets behind it, the floorplan and clocking, and the
verification plan, and does not repeat the interface.

Product context
---------------

The chip is sold alone and sits on the sensor board between the sensor and
the DAQ. The sensor's periphery time-stamps each fired row or column OR
line and sends it as a 9-bit line address, an 8-bit coarse time in 15 ns
bins and a 4-bit fine time (1/16 of a bin). Rows arrive on the row port,
columns on the column port, each at up to one hit every 15 ns. The sensor's
time-stamp clock runs at 66.67 MHz and the core clock at twice that, both
from one reference. The pinout is kept from the previous part to reuse
the board.

Data flow
---------

Hits enter on the west (rows) and south (columns) ports and are written
into the candidate stores by bin. Every two core cycles the stores of both
axes are read at one bin, the coincidence array compares every row of that
bin with the columns of that bin and the one before, the ghost resolver
accepts the unique pairs in three passes, and the packer writes the points
into the output FIFO, which the output link drains to the east pads.

.. list-table::
   :header-rows: 1
   :widths: 16 12 56 16

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
   * - hit_rx (row and column)
     - hit clock, clk
     - Capture register beside the pads and an 8-entry asynchronous FIFO
       with Gray-coded pointers. In the core, the axis time offset, the
       mask table (8 line addresses per axis) and the age rule against the
       bin counter.
     - 750 each
   * - cand_store (row and column)
     - clk
     - Per-bin occupancy count, 256 x 3 bits in flip-flops, incremented on a
       store and cleared when the bin is read. SLOTS SRAMs
       (RM_IHPSG13_1P_256x16_c2_bm_bist), one per slot, holding
       {parity, fine[3:0], addr[8:0]} with bits 15:14 masked.
     - 3,750 each
   * - coinc_array
     - clk
     - SLOTS rows of bin t against 2 SLOTS columns of bins t and t-1, each
       pair tested against three windows. The columns of bin t-1 are held
       in registers with their closed and blocked state.
     - 8,000
   * - ghost_resolver
     - clk
     - Three pipelined passes with the lookahead of bin t+1. Pairs in
       window 3 that are left open after pass 3 leave as ambiguous.
     - 3,500
   * - packer
     - clk
     - Queue of four resolved bins, one point per cycle into the FIFO, the
       loss total and the loss word.
     - 4,000
   * - out_fifo
     - clk
     - Two RM_IHPSG13_1P_256x32_c2_bm_bist banks interleaved by address
       bit 0, forming one 512-word FIFO.
     - 600
   * - out_link
     - clk
     - Sends each 32-bit word as two 16-bit halves, loading at one clk
       edge in two, and the status word from a one-word register beside
       the FIFO.
     - 400
   * - dl_rx, cfg_regs
     - dl_clk, clk
     - Packet deframer with CRC check, a request toggle into the core
       with the packet held until the next packet ends, register file
       and counters.
     - 3,000
   * - mbist
     - clk
     - March C- on all 14 SRAMs in parallel through their BIST ports.
     - 1,500
   * - clk_rst
     - all
     - Reset synchronizers, test-mode clock muxes, the divider that
       gives the link its load enable, and the out_clk register. The 100
       pad cells are counted apart.
     - 300
   * - Total
     -
     -
     - 30,300 of about 31,000 planned early; 56,761 synthesized (see
       Sizing)

SRAMs, clock muxes and synchronizers are instantiated only inside the
wrappers sram_256x16, sram_256x32, clock_mux and sync_2ff. The SRAM
datasheet requires A_DLY to be tied high, which the SRAM wrappers do. The
chip has no clock gate. The clock_gate wrapper stays in the RTL source
list, but no level instantiates it.

The output FIFO reads its words ahead into two registers beside the banks,
one per bank, and the link takes them from there. The link registers are
clocked by clk and load only at the link edges, the clk edges at which the
divider rises (see Clocks). Like any other clk register they sample the
FIFO head, the status word and the link reset as these stand before the
edge, so a word that reaches the FIFO head leaves at the first link edge
after that. A word leaves the FIFO in the core cycle in which the link
launches its upper half. If that launch is at edge n, the FIFO level falls
at edge n + 1, so a point written at edge n + 2 can take the freed place,
and a point due at edge n + 1 is still dropped if the FIFO was full. In the
cycle after the launch the next word is read into the freed register, and
it is ready by the second word boundary after, also in test mode, where
every clk edge is a link edge and a boundary comes every two clk cycles. A
FIFO that holds words and takes no write therefore keeps the link busy. A
write to the bank that is due to be read delays the read by one cycle,
which in test mode can start a word one cycle late.

Timing of hits
--------------

The core keeps an 8-bit bin counter BIN. A frame is two core cycles (one
15 ns bin), made of a read cycle and a write cycle. BIN advances at the
start of every read cycle. In the read cycle all twelve candidate SRAMs are
read at the read bin R = BIN - LATENCY. In the write cycle at most one hit
per axis is written. Reads and writes have separate cycles and need no
arbitration.

A hit is stored only when its age s = BIN - b, taken as a signed 8-bit
number, lies in -16 <= s <= LATENCY - 2. A stored hit is therefore 2 to
LATENCY + 16 bins ahead of R, at most 143 bins with LATENCY limited to
7 bits. The 256-bin store therefore cannot confuse it with a bin of the
previous or the next turn. The minimum distance of two bins means that a hit and
the read of its bin never meet in one frame.

From the pad to the store a hit passes the capture register, the
asynchronous FIFO, a two-register pointer synchronizer and the offset and
mask stage, about three frames in all (estimate). The hit clock and clk
are frequency-locked with an unknown phase, and this latency can move by
one frame from one power-up to the next. A hit whose age is within one bin
of either limit can therefore be stored or dropped, and the testbench
accepts both outcomes as long as the hit is counted once.

Because rows of bin t are compared with columns of bins t and t-1, a pair
with 0 <= t_row - t_column <= 15 fine units is compared wherever the bin
boundary falls. The windows are confined to that range (0 <= lo <= hi <=
15). A window symmetric about zero is made with the column offset, which is
subtracted from the column times. An offset of 8 and a window of [5, 11]
accept pairs within 3 fine units of each other.

Resolution pipeline
-------------------

Edges are counted from the core clock edge that registers the read address
of bin t.

====  ====================================================================
Edge  Event for bin t
====  ====================================================================
0     read address registered
1     SRAMs clocked
2     read data registered beside each SRAM
3     pairs compared against the three windows
4     bin t+1's data registered
5     bin t+1 compared, which gives the lookahead flags of bin t's columns
6     pass 1 registered (in the same cycle as bin t-1's pass 3)
7     pass 2 registered
8     pass 3 registered, ambiguous pairs known
9     first point selected
10    bin queued in the packer
11    first point written into the output FIFO
====  ====================================================================

The requirement allows 11 edges from the read to the first point in the
FIFO. The bound holds for a bin that finds the resolved-bin queue empty,
the FIFO below 511 words and no loss word due. Bin t's first pass uses the
held-column state after bin t-1's second pass, and bin t-1's pass-3 result
closes its accepted columns from bin t's second pass on. The older bin
therefore decides first.

A busy bin delays the ones behind it because the packer writes one point
per cycle while a bin is resolved every two cycles. Under the power-virus
load six hits per axis fall in every sixth bin, and a loaded bin arrives
once in 12 core cycles with no held columns and up to 36 points (six rows by
six columns, all ambiguous). Packing such a bin takes 36 cycles.

====================  ==========  ============================
Virus bin after idle  Queue wait  First point in FIFO at edge
====================  ==========  ============================
1st                   0           11
2nd                   24          35
3rd                   48          59
4th                   72          83
5th                   96          107
6th                   none        dropped, queue full
steady state          108         119, one bin in three packed
====================  ==========  ============================

In the steady state two of every three loaded bins find the queue full and
are dropped whole (BINS_LOST). The FIFO fills at one word per cycle
against one read every four cycles and holds 511 words about 680 cycles
(5.1 us) after the load starts. From then on points are also dropped at the
FIFO (POINTS_LOST), the link carries 33.3 M points/s, and no loss word is
written while the load lasts because the FIFO stays above 256 words. In
general a bin can carry up to 72 points (six rows by twelve columns). A
queued bin then waits at most 3 x 72 = 216 cycles and its first point reaches
the FIFO by edge 227.

Throughput
----------

===================  =================================  ==============
Stage                Rate                               Per second
===================  =================================  ==============
hit port, each axis  one hit every two core cycles      66.7 M hits
resolution           one bin every two core cycles      66.7 M bins
packer               one point per core cycle (bursts)  133.3 M points
output link          one 32-bit word every four cycles  33.3 M words
===================  =================================  ==============

The sustained workload has one particle per bin on both ports at full rate,
which offers one accepted point per bin, 66.7 M points/s, twice what the
link carries. The link is then saturated and carries 33.3 M points/s, and
the rest is dropped and counted. Loss words are sent at most once per
2,048 words and only when the FIFO holds fewer than 256 words. Under
sustained overload they take no measurable share of the link. The 24-bit
loss total saturates at 2^24 - 1 = 16,777,215 points, which must all be
lost with no loss word in between. Hits are stored at no more than one per
axis and bin, and a row hit pairs with at most twelve columns, so the
inputs offer at most 12 points per bin, of which the link carries 0.5.
Saturation therefore takes at least 16,777,215 / 11.5 = 1,458,889 bins
(21.9 ms, 2.92 M core cycles) of such overload, which is longer than any
bench run. At the simulation speed of the virus run in signoff-7, which
offers half that load, it would add about 51 s to the RTL bench and about
4 minutes to each of the four repeats on the final netlist. No bench run
reaches the saturating branch of the total, and coverage reports its two
lines as not reached. Test mode does not shorten the time, because hits
are still stored at one per axis and bin.

Sizing
------

SLOTS, the number of hits per axis and bin, moves the size most. It is
planned at 6 and may be set from 4 to 6. Everything in this document and in
the *Karachi-ROC interface* is stated for SLOTS = 6.

=====  ===================  =============================  ==============
SLOTS  SRAMs (2 SLOTS + 2)  Comparisons (SLOTS x 2 SLOTS)  SRAM row width
=====  ===================  =============================  ==============
6      14                   72                             1,520.8 um
5      12                   50                             1,264.0 um
4      10                   32                             1,007.2 um
=====  ===================  =============================  ==============

A row of SLOTS SRAMs is SLOTS x 236.8 um plus (SLOTS - 1) x 20 um wide.
The largest bin carries SLOTS x 2 SLOTS ambiguous points.

Cell count
^^^^^^^^^^

The core is planned at 56,761 standard cells, the count of the flow's flat
synthesis of the frozen RTL (run size-1, the same netlist as signoff-7).
6,767 of them are flip-flops and 13,284 are buffers placed by ABC, which
leaves 43,477 cells without buffers. The 14 SRAMs and 100 pad cells are
counted apart. The sign-off command's count of 56,833 also includes the 72
signal pads. The ceiling stays at 62,000 cells, 5,239 above the planned
count.

The flow synthesizes flat, so the count per unit comes from a second
synthesis with the same script and settings in which roc_core and each
unit it instantiates are kept as modules of their own. Each unit includes
the wrappers and synchronizers inside it.

=================================  ========  ======  ==========  =======
Unit (instance)                    Estimate  Cells   Flip-flops  Buffers
=================================  ========  ======  ==========  =======
hit_rx and hit_fifo (u_hit_row)    750       1,694   351         95
hit_rx and hit_fifo (u_hit_col)    750       1,666   351         93
cand_store (u_cand_row)            3,750     8,026   1,029       726
cand_store (u_cand_col)            3,750     8,232   1,029       726
coinc_array (u_coinc)              8,000     8,803   405         827
ghost_resolver (u_ghost)           3,500     5,126   849         321
packer (u_packer)                  4,000     10,060  1,543       877
out_fifo (u_out_fifo)              600       649     119         33
out_link (u_out_link)              400       259     38          12
dl_rx (u_dl_rx)                    \-        368     103         17
cfg_regs (u_cfg)                   3,000     4,044   642         268
mbist (u_mbist)                    1,500     1,437   311         91
clk_rst (u_clk_rst)                300       33      12          2
total with the units kept          30,300    50,397  6,782       4,088
flat synthesis, as built           \-        56,761  6,767       13,284
=================================  ========  ======  ==========  =======

The estimate of cfg_regs covers dl_rx as well. roc_core and roc_chip hold
no standard cells of their own.

The run with the units kept has 6,364 cells (11.2%) fewer than the flat
netlist. It has 2,832 more cells other than buffers, because no logic is
shared or removed across a unit boundary (15 of them flip-flops). It has
9,196 fewer buffers, because ABC maps each unit alone with the wire-load
table of the unit's own smaller area (see Buffers below). The buffer column
therefore shows where the buffer trees are, and the flat row gives their
number.

Buffers
^^^^^^^

ABC's area script sizes and buffers with the kit's wire-load models, and
the Liberty file chooses the wire-load table by the area of the mapped
logic. For the whole core that table estimates heavy wire loads. ABC
therefore puts a single buffer behind 8,800 drivers with two to eight
loads (5,189 of them flip-flops) and builds 4,484 more into the trees of
high-fanout nets. Mapped without wire loads, the flat netlist has 2,651
buffers and the run with the units kept 2,848, each with the same other
cells as before (size-1).

None of these buffers reaches the layout. The floorplan stage removes them
(REMOVE_ABC_BUFFERS = 1). The repair inside timing-driven global placement
builds 7,025 buffers on nets over the fanout limit of 8 or over the slew
and capacitance limits, and placement repair brings them to 7,091. Of
these, 1,133 drive the scan enable and 991 the core reset
(u_core.core_rst_n), which ABC never buffers because scan is inserted after
synthesis and the flip-flops' reset pins lie outside the logic that ABC
maps. Most of the rest rebuild, at about the same size, the trees that ABC
built on the decode and select nets of the count arrays and the packer
queue and on register fan-outs (phase, next_store_bin, the coincidence
windows and the candidate fine times). Only 168 single buffers are left
after placement repair. The final database after the ECO stage holds 54,187
standard cells, with 9,421 buffers and 679 delay cells.

Against the early estimate
^^^^^^^^^^^^^^^^^^^^^^^^^^

The estimate of about 31,000 cells was made for the logic without buffers
under the flow's default ABC script. The planned count is reached from it
in four steps, each measured on the full design with SLOTS = 6.

========================================================  ============  ========
Step                                                      Cells         Run
========================================================  ============  ========
early estimate                                            about 31,000  \-
default ABC script, RTL of cafa3f3, without buffers       31,933        synth-2d
area ABC script, same RTL, without buffers                40,693        synth-2
area ABC script, frozen RTL of afde3e9, without buffers   43,477        size-1
the same with ABC's buffers                               56,761        size-1
========================================================  ============  ========

The area script, which the flow uses because it gives faster logic on
this kit, maps the same RTL into about 27% more cells. The RTL changes
after cafa3f3 add 2,784 cells, 1,224 of them in the packer rework (synth-3)
and 1,560 in the later changes, among them the candidate stores' count
lookups a cycle ahead (933df07).

By unit, the candidate stores and the packer exceed their estimates most.
Each store keeps 1,029 flip-flops, 768 of them the 256 x 3 count array,
which is read in two groups of 16 counts a cycle ahead and has its own
commit and clear decode for every entry. The packer keeps 1,543 flip-flops,
most of them in its queue of four bins, each with its six row and twelve
column addresses and a flag for every one of its 72 pairs. Both scale with
SLOTS, which stays at 6. The design is neither padded nor cut to meet the
estimate.

Clocks
------

===========  ==========  ======  ====================================  ==========================================
Clock        Frequency   Period  Source                                Sinks
===========  ==========  ======  ====================================  ==========================================
clk          133.33 MHz  7.5 ns  north pad, last slot before the NE    stores, resolver, packer, FIFO, output link,
                                 corner (40 ns in shift)               registers, BIST, SRAM A_CLK and A_BIST_CLK
out_clk      66.67 MHz   15 ns   falling-edge register of clk,         out_clk pad
                                 generated clock on the port
hit_row_clk  66.67 MHz   15 ns   west pad, forwarded by the sensor     capture registers, FIFO write side
hit_col_clk  66.67 MHz   15 ns   south pad, forwarded by the sensor    capture registers, FIFO write side
dl_clk       25 MHz      40 ns   north pad, forwarded by the DAQ       deframer
===========  ==========  ======  ====================================  ==========================================

All clocks carry 0.25 ns of setup and 0.05 ns of hold uncertainty. The
hit clocks are frequency-locked to clk but their phase is unknown, so
they are treated as asynchronous, as is dl_clk.

The divider is a register on clk that toggles at every rising edge. Its
inverted output (link_phase) is the load enable of the output link
registers, which are clocked by clk, so they load only at the clk edges at
which the divider rises, one edge in two. In test mode the enable is held
high and the link loads at every clk edge. out_clk is a register clocked on
the falling edge of clk that samples the inverted divider. It rises at the
second falling edge after each load edge, one and a half clk periods
(11.25 ns) after the data is launched, which puts the DAQ's capture edge
well inside the data eye. Because a half word is launched at one clk edge
in two and held for two clk periods, the link ports carry a multicycle
exception from clk of 2 for setup and 1 for hold, both in launch clock
cycles (-start). Setup is then checked from the load edge and hold from
the next load edge.

============================  =====
Output link                   ns
============================  =====
data launched                 0
out_clk rises (capture edge)  11.25
output delay, setup           7.0
setup margin, 11.25 - 7.0     4.25
previous out_clk rising edge  -3.75
output hold                   1.0
hold margin, 3.75 - 1.0       2.75
============================  =====

Both margins are before skew. The data and out_clk leave through the same
output pad cell (sg13g2_IOPadOut16mA) into the same load, and the pad delay
cancels to first order. The margins then cover the uncertainty and the skew
between the link registers, on the rising edge of clk, and the out_clk
register, on its falling edge.

Port budgets hold in func and bist:

========================================  ====================  =======================
Ports                                     Reference             Budget
========================================  ====================  =======================
hit_row_data[21:0], hit_col_data[21:0]    hit clock at its pin  input delay 6.0 ns max,
                                                                1.0 ns min
dl_data[1:0]                              dl_clk at its pin     input delay 20 ns
out_valid, out_frame, out_data[15:0]      out_clk at its pin    output delay 7.0 ns,
                                                                hold 1.0 ns
every input                               board                 driven by sg13g2_buf_4
every output                              board                 5 pF load
========================================  ====================  =======================

The 5 pF board load is above the output pads' Liberty limit, and their
pad pins are therefore treated as facing the board. The hit capture
registers sit beside their pads and leave about 8 ns of setup slack
(estimate).

Clock domain crossings
^^^^^^^^^^^^^^^^^^^^^^

=====================  =======================  ===============================================
From, to               Signals                  Scheme
=====================  =======================  ===============================================
hit clock to clk       hits                     8-entry asynchronous FIFO, Gray-coded pointers
                                                through sync_2ff
hit clock to clk       REFUSED count            Gray-coded count through sync_2ff
clk to hit clock       port enable, soft reset  level through sync_2ff
dl_clk to clk          packets                  request toggle through sync_2ff, with the packet
                                                held until the next packet ends, at least 20
                                                dl_clk periods later
rst_n to every domain  reset                    asserted asynchronously, released through a
                                                two-register synchronizer
=====================  =======================  ===============================================

Asynchronous paths are bounded by set_max_delay of at most 7.5 ns, one
core period, to keep the bits of a Gray pointer within one destination
cycle of each other and to have a held packet settled before its request
toggle has passed the synchronizer. The output link is not a crossing,
because its registers and every register that they read are clocked by
clk.

Resets
------

rst_n resets all domains and registers. A write to the RESET
register holds one domain in reset alone, and memory BIST holds the core
datapath and both ports. The *Karachi-ROC interface*, section Soft resets,
gives what each reset clears and counts.

===================  ===============================  =====================================
Domain               Reset by                         Contents
===================  ===============================  =====================================
core datapath        rst_n, RESET bit 0, memory BIST  count arrays, held columns, resolver,
                                                      resolved-bin queue, loss total, FIFO
row port             rst_n, RESET bit 1               row hit_rx, its FIFO and pipeline
column port          rst_n, RESET bit 2               column hit_rx, its FIFO and pipeline
output link          rst_n, RESET bit 3               link registers (rst_n only), FIFO
                                                      contents, waiting status word
downlink, registers  rst_n only                       deframer, register file, counters
timebase             rst_n only                       BIN and the frame phase
===================  ===============================  =====================================

The output link has no clock or reset synchronizer of its own. Its
registers are on clk and take the core reset (core_rst_n). RESET bit 3 is
carried out by the link's logic: the FIFO is emptied, a waiting status word
is dropped and no new word starts from the next link edge on, while a word
whose upper half has already left is finished.

A port takes no hit while the core datapath or the port itself is in reset
or BIST runs, and a FIFO between two domains is emptied when either side
is reset. The timebase runs on through soft resets and BIST, and the bin
numbering stays continuous.

Modes
-----

=====  ======  ===================================================================
Mode   clk     Description
=====  ======  ===================================================================
func   7.5 ns  normal operation, every domain on its own clock
shift  40 ns   scan shift. test_mode and scan_en are high, every domain's clock is
               muxed to clk and every reset synchronizer is bypassed by rst_n.
bist   7.5 ns  memory BIST at speed, started by BIST_START over the downlink
=====  ======  ===================================================================

Scan has 16 chains on shared pins. Chains 0 to 7 take their inputs from
hit_row_data[7:0], chains 8 to 15 from hit_col_data[7:0], and chain i
ends on out_data[i]. With 6,000 to 7,500 flip-flops (estimate) a chain
holds about 380 to 470. In shift the tester drives the inputs 2 to 10 ns
after the clk edge at its pin and strobes the outputs 10 ns before the
next edge with 2 ns of hold.

In bist the March C- test runs on all 14 SRAMs through their BIST ports
and takes at most 2,600 core cycles. The memory enables are held low for
one cycle on each side of each change of A_BIST_EN, as the SRAM datasheet
requires, and the count arrays, held columns and FIFO pointers are cleared
before the datapath leaves reset.

Floorplan
---------

The die is square and pad-limited. Data flows from the west and south
ports to the SRAM cluster near the centre and out to the east.

Pad frame
^^^^^^^^^

Each side holds 25 pads of 80 um (sg13g2_IOPad cells, 180 um deep) between
180 um corner cells, and each pad carries a 70 um bond pad on its outer
edge. With a 70 um seal-ring offset the die is

  25 x 80 + 2 x 180 + 2 x 70 + 2 x 70 = 2,640 um

on a side, a little more where supply pads need I/O fillers beside them.
The inner edges of the pad cells are 2,000 um apart, and a 20 um gap on
each side holds the core ring. The core is 1,960 um square (3.84 mm2).
Coordinates below are in um from the core's south-west corner.

=====  ============================================  ============  ================  ====
Side   Signal pads                                   Core supply   I/O supply        Pads
=====  ============================================  ============  ================  ====
west   hit_row_clk, hit_row_data[21:0] (23)          1 VDD, 1 VSS  none              25
south  hit_col_clk, hit_col_data[21:0] (23)          1 VDD, 1 VSS  none              25
east   out_clk, out_valid, out_frame,                1 VDD, 1 VSS  2 IOVDD, 2 IOVSS  25
       out_data[15:0] (19)
north  dl_clk, dl_data[1:0], rst_n, scan_en,         2 VDD, 2 VSS  7 IOVDD, 7 IOVSS  25
       test_mode, clk (7)
total  72                                            10            18                100
=====  ============================================  ============  ================  ====

The core supply pads sit near the middle of each side. clk takes the last
north slot before the NE corner, far from most of its loads. Port terminals
are on the pad cells' pins at Metal5 or below, because no signal rises
above Metal5.

Candidate SRAM cluster
^^^^^^^^^^^^^^^^^^^^^^

The twelve candidate SRAMs (236.8 um x 118.78 um) form two rows of six,
20 um apart. Each row is 6 x 236.8 + 5 x 20 = 1,520.8 um wide. The
row-axis SRAMs form the upper row in R0, with their pin edge facing down.
The column-axis SRAMs form the lower row in MX, with their pin edge facing
up. With a 450 um channel between the rows the cluster is 2 x 118.78 +
450 = 687.6 um tall. It spans x = 80 to 1,600.8 and y = 636.2 to 1,323.8,
centred 140 um west of the core centre.

The channel holds the coincidence array and the ghost resolver, with the
row count array at its west end near the row receiver and the packer at
its east end. The column count array sits below the lower row, near the
column receiver. With a 40 um halo along each row the channel offers
1,520.8 x (450 - 2 x 40) = 562,700 um2 to cells, and its about
300,000 um2 of cells with scan (estimate) fill 53% of it. The channel is
open at both ends, and its edge logic can spread beyond the rows.

All SRAM pins lie on one edge at Metal2, and the macros block Metal1 to
Metal4 over their area. Facing both pin edges into the channel keeps the
read fan-in of 12 x 14 bits on Metal2 to Metal4 inside the channel, which
leaves Metal5 over the SRAMs to the power grid and to straps added later.

East strip
^^^^^^^^^^

East of the cluster a strip 1,960 - 1,600.8 = 359.2 um wide runs beside the
east pads and holds the FIFO controller and the output link. The two FIFO
SRAMs (416.64 um x 118.78 um) are wider than the strip and sit at its
north and south ends, 40 um beyond the cluster's outer rows, with their
east edges on the core edge. The northern one is in R0 (y = 1,363.8 to
1,482.6) and the southern one in MX (y = 477.4 to 596.2), with both pin
edges facing the strip. They overhang the cluster's east end by 57.4 um,
clear of its rows by the 40 um gap. The strip between them is 767.6 um
tall.

The downlink receiver and the register file sit under the north pads. The
row receiver's core side sits in the 80 um between the cluster and the west
edge, and the column receiver's core side under the lower row. Macros use
R0 or MX only, so that their vertical Metal4 supply pins stay under the
horizontal Metal5 straps.

Utilization
^^^^^^^^^^^

===================================  ================
Item                                 Area
===================================  ================
12 candidate SRAMs, 28,127 um2 each  0.338 mm2
2 FIFO SRAMs, 49,489 um2 each        0.099 mm2
standard cells, 30,300 (estimate)    0.55 to 0.68 mm2
total                                0.99 to 1.12 mm2
core                                 3.84 mm2
utilization                          26% to 29%
===================================  ================

The cell area assumes 6,000 to 7,500 scan flip-flops of 65 to 69 um2 and
about 6.5 um2 for each of the other cells. After routing the final
database holds 54,187 standard cells, and cells and SRAMs take 34.3% of
the core (signoff-7). Utilization stays well below the 52% ceiling because
the pad count, not the logic, sets the die.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2 in the gap between the pads
and the core and is joined to the ten core supply pads. The grid has
Metal1 rails along the standard cell rows, horizontal Metal5 straps,
vertical TopMetal1 straps and horizontal TopMetal2 straps. Over the SRAMs
the Metal5 straps cross the macros' vertical Metal4 VDD, VSS and VDDARRAY
pins and connect to them as a macro grid, with VDDARRAY tied to VDD.
Signals use Metal1 to Metal5, and Metal5 is shared between straps and the
SRAM fan-in. The Metal5 pitch leaves free tracks over the cluster for
straps added at hot spots.

The IR limit is 2% of the supply per rail at 1.25 times the power-virus
load. Static drop is linear in the load current, so the limit at the virus
load itself is 2% / 1.25 = 1.6%, which is 19.2 mV of 1.2 V on VDD and on
VSS. The chip is one flat level and takes the whole budget. The
static drop is estimated at 10 to 12 mV. The hot spots are expected over
the cluster, where all twelve SRAMs are read in the same cycle, and at the
clock root. They are cleared with added straps and vias and by spreading
clock buffers, and each spot's drop is recorded before and after.

The IR sign-off stands on the functional power virus. The memory BIST
accesses all 14 SRAMs on every cycle and draws about a fifth more core
power than the virus, while the virus draws more with the pads (run
bist-power-1). The drop at the BIST load is taken from the virus's by the
ratio of core powers, which assumes the same spread of current over the
core.

IR hot spots
^^^^^^^^^^^^

A hot spot is a 100 um tile, with the tiles aligned to the die origin,
whose worst pin drop is at least 90% of its rail's worst pin drop in the
sign-off run before the strap stage. Filler cells are left out because
they draw no current. The hot spots are cleared when, after the stage,
the worst drop of every such tile is below 90% of the rail's old worst
and no other tile has risen to or above that bound. The IR hot-spot
script checks both conditions on the ir folders of the two runs and
writes the table for the record.

The bound is set by the shape of the drop and not by the limit, which
the worst pins meet with a wide margin. The drop concentrates in the
channel between the SRAM rows and in the tiles south of the lower row,
and a tile within 10% of the worst is where a heavier load would cross
the limit first. The stage therefore levels the grid over those tiles.
In signoff-7 the bound is 6.98 mV on VDD and 5.45 mV on VSS, and 77 and
56 tiles reach it.

Clock tree
----------

The core clock must reach its sinks within 3.5 ns of the pad with at most
0.6 ns of skew. The pad sits at about (1,940, 1,980), above the NE corner of
the core, and the cluster centre at (840.4, 980). A trunk of placed buffers
on Metal4 and Metal5 with double-width wires covers the 1,100 um west and
1,000 um south between them. The tree builder works below the trunk with
leaf clusters of at most 8 sinks. Every sink is fed from the end of the
trunk, including the registers under the north pads near the pad itself,
so the trunk adds the same delay everywhere and the skew is set by the tree
below it. The root buffers are spread with placement padding so that they
do not crowd beside the pad.

===================================================  =============
Segment (slow corner, estimate)                      Delay
===================================================  =============
input pad cell, about 50 fF load                     0.2 ns
trunk, 2.1 mm in seven segments of about 0.18 ns     1.3 ns
tree below the trunk, five levels over up to 1.8 mm  1.1 to 1.3 ns
insertion                                            2.6 to 2.8 ns
===================================================  =============

The estimate leaves 0.7 ns or more below the 3.5 ns limit. The hit clocks
and dl_clk drive small local trees beside their pads.

SRAM read cycle
---------------

===================================================================  ============
Item (slow corner)                                                   ns
===================================================================  ============
clk period                                                           7.50
setup uncertainty                                                    0.25
SRAM clock to output (5.06 in the SRAM datasheet, 4.99 to 5.30 over  5.00 to 5.30
the Liberty table's slew and load)
5% OCV on that delay                                                 0.25 to 0.27
setup of the capturing scan flip-flop                                0.35
skew allowance                                                       0.60
left for wire and logic                                              0.73 to 1.05
===================================================================  ============

About 0.9 ns is left in the capture cycle, which is not enough to reach
across the channel or through a comparator. The read data is therefore
registered beside each macro's pin edge (edge 2) and distributed in the
next cycle. The FIFO SRAMs are about 0.13 ns slower (5.19 ns in their
datasheet), and their read data is registered beside them too.

Verification
------------

This specification, the *Karachi-ROC interface* and a bin-by-bin reference
model in SystemVerilog come before the RTL. The self-checking top-level
testbench is written from the specification by another author than the
RTL's. Its scoreboard requires the output words to be the model's words in
order, less exactly the items that the counters report as dropped, and
reconciles the counters with the model at the end of each run.

=========  =================================================================
Run        Covers
=========  =================================================================
workload   Both ports at full rate with one particle per bin. Prints
           FIGURE hit_cycles, FIGURE bin_cycles and FIGURE output_mpts over
           the saturated part of the run, and gives the activity for power.
virus      Full-rate ports with six hits per axis in every sixth bin,
           toggling addresses and fine times, FIFO SRAMs busy. Gives the
           activity for power and IR.
bist       BIST_START over the downlink in mid-traffic, result read back,
           then traffic checked against the model with no false point and an
           unbroken bin count.
resets     Each soft reset and rst_n alone in mid-traffic, with an access
           in the first cycle after each reset ends, and the REFUSED,
           FLUSHED, CLEARED, DP_FLUSHED and LINK_FLUSHED counts checked.
           Then, in test mode, a status word, and the 36 points of one bin
           through the output FIFO, each once and in order and back to back
           once the FIFO takes no more writes.
config     APPLY and BIN_SYNC in mid-traffic with new latency, offsets and
           windows, mask entries, register read-back and bad packets.
ghosts     Multi-particle bins, a column claimed by rows of two successive
           bins in both directions, and the lookahead and blocked cases.
windows    Pairs swept across the bin boundary at several offsets and
           windows, and hits at both age limits, including hits more than
           16 bins late.
overflow   A seventh hit in a bin, the resolved-bin queue full and the FIFO
           full, with the position and count of every loss word.
parity     Parity injection on each axis, the PARITY counters and the
           discarded candidates.
counters   Saturation at 0xFFFF of REFUSED, with both ports disabled, and
           then of OVERFLOW, with up to 112 hits per bin at latency 127.
           Each is read at 0xFFF0 against the model, then at 0xFFFF, one
           and two hits beyond it and after 1,000 more. Then BAD_PACKETS,
           with packets of a wrong CRC sent in test mode, read the same way.
linkreset  48 link resets against a stream of one point every one, two or
           three bins, ending in every core cycle of the word pattern, with
           a read just before each reset and one inside or after it. The
           points received are the model's less one run of words, which
           LINK_FLUSHED counts exactly, every status word arrives whole and
           no word starts while the reset lasts.
=========  =================================================================

BAD_PACKETS would need 65,536 packets of 800 ns (52 ms of simulated time)
in normal operation. In test mode the downlink runs at the rate of clk and
a packet takes 20 clk cycles, so the counters run reaches saturation in
about 10 ms.

A bench assertion checks the 11-edge bound of the resolution pipeline for
every bin that meets its condition. The bench, its mutants and its coverage
run in CI, mutants from the first landing at which the bench passes and
coverage from RTL freeze on. The same runs are repeated on the synthesized
and final netlists, and the bist run on the final netlist is the BIST
simulation of the hand-off. CI also takes the flow through global
placement and runs the early sign-off check on the placed design.

The sign-off command checks timing in all modes, the power grid, static IR
drop, DRC and LVS. The project's own scripts cover the rest. Each fails when
it cannot run or finds a report incomplete. The chip is one flat level, so
no timing script across a hierarchy is needed.

================================  =============================================
Script                            Passes when
================================  =============================================
scan shift                        a pattern shifted in on each of the 16 chain
                                  inputs in shift appears on its out_data
                                  bit after the chain's length in cycles
four-state reset                  in an Icarus run with unknown initial state,
                                  out_clk, out_valid and out_frame are
                                  never unknown from the first edge after rst_n
                                  is asserted
floorplan and scan settings (CI)  the placed design keeps utilization, halos,
                                  pin sides, macro orientations, 16 chains and
                                  Metal1 to Metal5 for signals
utilization                       at most 52%
virus power                       virus power above workload power, in
                                  total and in the core without the pads
IR hot spots                      every spot has its drop recorded before and
                                  after, and is within 1.6% after
clock tree                        clk insertion at most 3.5 ns from the pad,
                                  skew at most 0.6 ns
================================  =============================================

=============================================  =======================  ===========================
Target                                         Limit                    Measured by
=============================================  =======================  ===========================
hit_cycles, bin_cycles                         at most 2.0              workload run
output_mpts                                    at least 33.3            workload run
setup and hold at slow with OCV, hold at fast  met in every mode        sign-off timing
static IR drop per rail at the virus load      at most 1.6%             sign-off IR
clk insertion and skew                         3.5 ns and 0.6 ns        clock tree script
core utilization                               at most 52%              utilization script
virus power                                    above the workload       virus power script
scan shift, reset state                        every chain, no unknown  scan and four-state scripts
memory BIST on the final netlist               pass on all 14 SRAMs     bist run on the netlist
=============================================  =======================  ===========================

RTL freeze
----------

The RTL is frozen at commit afde3e9, the last change that the scan, the
clock tree, routing and sign-off called for (the cleared-hit counter of
the candidate stores, which sign-off found 0.35 ns short). From then on
an RTL change must cite a sign-off or flow report, a review finding or a
failing test. The bench, coverage and mutants run in CI on every change.

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Change
     - Reason
     - Cause and fix
   * - Copies of the datapath reset and the store clear (release 1.1)
     - Run views-5: the chip of release 1.0, timed with the kit's current
       standard-cell Liberty (revision 0.1.4), misses setup at the slow
       corner by 0.089 ns in func and bist (31 endpoints, TNS -1.188 ns),
       every path from u_cfg's datapath reset register to the row
       candidate store's count array.
     - One register drove the datapath reset of every unit, and the store
       clear came from a second register beside it, both placed near the
       middle of the core (1,318 um, 979 um), 600 to 1,240 um from the
       centroids of their units' registers. In each candidate store the
       two meet in the clear of the count array and its lookup groups
       (about 950 registers), so the reset's level crossed the core into
       a NOR gate and then a chain of ten placement buffers, nine of them
       the 1x size, about 5 ns of the 7.5 ns period (run
       kit-liberty-1). The kit's Liberty made that path 0.16 ns slower.
       cfg_regs now holds one copy of each register for every unit that
       takes it (six of the reset, five of the store clear). All copies
       of a register share its input, so they change at the same edge and
       the function is unchanged.
       Synthesis keeps them apart, and each is placed by its own loads.
   * - Output link on clk (after release 1.1)
     - *Karachi-ROC design review*, DR-16: in zero-delay simulation
       the link's own clock, made by a register on clk, rose after the
       clk registers that the link reads, so the RTL launched a word
       one core cycle ahead of the chip. A link reset that took effect
       after a word's upper half had left cut the word, and its point
       was counted nowhere.
     - The link registers are clocked by clk with the divider phase as
       their load enable (see Clocks), and take the core reset. The
       divided clock, its buffer and its reset synchronizer are removed.
       A word whose upper half has left is finished, also when a link
       reset takes effect meanwhile.
