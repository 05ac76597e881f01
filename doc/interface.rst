Karachi-ROC interface
=====================

This document specifies what is seen at the ports and in the registers of
`roc_chip`. The testbench and the reference model are written from it, so
every rule that verification needs is stated here. Where two requests can
meet on one address or resource, the outcome is given.

Ports
-----

Every signal port is a pad of the kit's I/O library, on the I/O supply.
Inputs are sampled on the rising edge of the clock named in the table.

==================  ====  ======  ==========================================
Port                Dir   Side    Function
==================  ====  ======  ==========================================
hit_row_clk         in    west    row hit clock, 66.67 MHz, from the sensor
hit_row_data[21:0]  in    west    row hit, sampled on hit_row_clk
hit_col_clk         in    south   column hit clock, 66.67 MHz
hit_col_data[21:0]  in    south   column hit, sampled on hit_col_clk
out_clk             out   east    output link clock, clk / 2
out_valid           out   east    a word half is on out_data
out_frame           out   east    marks the upper half of a word
out_data[15:0]      out   east    word half
dl_clk              in    north   downlink clock, 25 MHz, from the DAQ
dl_data[1:0]        in    north   downlink symbol, sampled on dl_clk
rst_n               in    north   chip reset, active low, asynchronous
scan_en             in    north   scan shift enable
test_mode           in    north   scan test mode
clk                 in    north   core clock, 133.33 MHz
==================  ====  ======  ==========================================

With test_mode high, every clock domain runs on clk and every reset
synchronizer is bypassed by rst_n. Scan chains 0 to 7 take their inputs from
hit_row_data[7:0], chains 8 to 15 from hit_col_data[7:0], and chain i ends
on out_data[i]. In normal operation test_mode and scan_en are held low.
With test_mode high and scan_en low the chip works as this document
describes, except that every domain, the downlink and the output link
included, runs at the rate of clk, so a word half leaves in every clk
cycle. Nothing else in this document is specified for test mode.

Hit ports
---------

Each rising edge of a hit clock with data bit 21 high delivers one hit. The
fields are:

========  ======  ================================================
Bits      Field   Meaning
========  ======  ================================================
21        valid   a hit is present in this cycle
20:12     addr    line address, 0 to 511
11:4      coarse  coarse time, 15 ns bins
3:0       fine    fine time, 1/16 of a bin
========  ======  ================================================

The hit time is t = 16 coarse + fine, a 12-bit number taken modulo 4096. A
port can deliver a hit in every hit clock cycle, which is one hit every two
core cycles. The hit clocks and the core clock come from one reference, so a
port never delivers faster than the core can store.

Reset and ports
^^^^^^^^^^^^^^^

A port accepts hits only while it is enabled. A port is enabled when it has
left reset after rst_n, its CONFIG enable bit is set, its RESET bit is
clear, the RESET bit of the core datapath is clear and no memory BIST is
running. A port leaves reset two edges of its hit clock after rst_n rises,
and a hit at those two edges is neither taken nor counted. A hit that
arrives later while the port is not enabled is refused and counted in the
port's REFUSED counter. When the enable falls, every hit still held between
the pad and the store is discarded and counted in FLUSHED. The enable
reaches the hit clock domain through a synchronizer, so a hit that arrives
within four hit clock cycles of a change of the enable may be either refused
or taken. Either way it is counted exactly once.

Timebase
--------

The core keeps a bin counter BIN (8 bits) and a frame phase. The phase
alternates every core cycle between the read cycle and the write cycle, and
BIN advances by one at the start of every read cycle, so a frame of two core
cycles is one bin (15 ns). Only rst_n clears BIN and the phase. They keep
running through every soft reset and through memory BIST. A bin-sync
command loads BIN from the BIN_SYNC register at the start of a frame.

The read bin is R = BIN - LATENCY, modulo 256. In every read cycle all
twelve candidate SRAMs are read at address R, and the bin R is resolved.
In every write cycle at most one hit per axis is stored.

Storing a hit
-------------

A hit that the port takes passes these steps in order. The first that
applies decides its fate, so every hit is counted exactly once.

1. Offset. The axis offset (0 to 15 fine units) is subtracted from t modulo
   4096. The bin of the hit is b = t' / 16 and its fine time f = t' mod 16.
2. Mask. If an enabled mask entry of the axis holds the hit's address, the
   hit is dropped and counted in MASKED.
3. Age. In the write cycle in which the hit would be stored, the age
   s = BIN - b is taken as a signed 8-bit number (-128 to 127). The hit is
   stored only if -16 <= s <= LATENCY - 2. If s > LATENCY - 2 it is dropped
   as LATE, and if s < -16 it is dropped as EARLY. The stored bin is then
   between 2 and LATENCY + 16 bins ahead of R, never more than 143, so it
   can never be read in the wrong turn of the 256-bin window. A hit takes
   between 6 and 12 core cycles from the pad to the store, depending on
   the phase of its hit clock against the frame, so a hit offered within
   one bin of either limit may be stored or dropped. Either way it is
   counted exactly once.
4. Slot. Each bin holds up to six hits per axis, in the order in which they
   were stored. A seventh hit of a bin is dropped and counted in OVERFLOW.
   Otherwise the hit is written to the slot given by the bin's count, the
   count is incremented and the hit is counted in STORED.

A bin's count is cleared when the bin is read. Because a hit is at least
two bins ahead of R when it is stored, a hit and the read of its bin never
meet in one frame. Two hits of one bin in consecutive frames take
consecutive slots.

Each slot holds the word {parity, fine[3:0], addr[8:0]} with even parity
over fine and addr. When a slot is read with a parity error, that
candidate is discarded and counted in PARITY. The CONFIG parity injection
bit of an axis inverts the parity of every word written on that axis.

Store clear
^^^^^^^^^^^

An APPLY or BIN_SYNC command takes effect at the start of the next frame.
In that cycle the new timing set (LATENCY, OFFSETS, WINDOW_1 to WINDOW_3 and,
for BIN_SYNC, BIN) becomes active, the counts of both axes are cleared and
the held columns are dropped. Every stored hit that has not been read, and
every hit that has passed its offset step and is not yet stored, is
discarded and counted in CLEARED. A bin read before the clear is resolved
with the set that was active when it was read. The first bin read after the
clear finds no candidates and no held columns, and the last bin read before
it sees no rows of a following bin. Every pair of one bin therefore sees one
set, and no stored hit is ever compared with a window meant for another
offset.

Coincidence and ghost resolution
--------------------------------

When bin t is read, its rows (up to six) are compared with twelve columns:
the columns of bin t (current columns) and the columns of bin t-1 (held
columns, kept from the previous read). The time difference of a pair is
d = 16 (bin_row - bin_column) + fine_row - fine_column, so d = fine_row -
fine_column for a current column and d = 16 + fine_row - fine_column for a
held column. A pair is in window k (k = 1, 2, 3) when lo_k <= d <= hi_k.
The windows satisfy 0 <= lo_k <= hi_k <= 15 and are normally nested
(window 1 inside window 2 inside window 3). A window with lo_k > hi_k
contains no pair.

A current column c of bin t has a lookahead flag L(c, k), set when any row
of bin t+1 forms a pair with c in window k. Bin t is resolved only after bin
t+1 has been compared, so the flags are known.

Each held column enters bin t in one of three states, taken from the
resolution of bin t-1:

- closed, if it was accepted in bin t-1;
- blocked, if at the start of bin t-1's third pass it was open and formed a
  window-3 pair with an open row of bin t-1, and was not accepted in that
  pass;
- open, otherwise.

For the first pass of bin t the state is that after bin t-1's second pass,
so a held column accepted in bin t-1's third pass counts as blocked in pass
1 and as closed from pass 2 on. Current columns enter open.

Bin t is resolved in three passes. At the start every valid row and every
current column is open, and held columns are open or blocked as above. In
pass k, a pair (r, c) is live when r and c are open and the pair is in
window k. The pass accepts every live pair for which

- r has exactly one live pair in pass k,
- c has exactly one live pair in pass k, and
- c is not blocked and, if c is a current column, L(c, k) is clear.

Accepted rows and columns are closed for the rest of the bin. After the
third pass, every pair in window 3 whose row and column are still open
(blocked columns included) leaves as an ambiguous point. Pairs that are
neither accepted nor in window 3 leave nothing.

A column that could pair with rows of two bins is therefore never accepted
as unique while a row of the other bin competes for it in that window, and
a held column accepted in bin t-1 never leaves again in bin t. The result
does not depend on which side of a bin boundary a cluster falls in the
common case of one particle. It can still differ for clusters that span a
boundary, and then it is the more cautious result (a pair may leave as
ambiguous where the single-bin case accepts it or leaves it out, but never
goes missing, and is accepted only where the single-bin case accepts it).

Example. All windows [0, 15]. Column C is at bin 10 fine 14, row R1 at bin
10 fine 15, row R2 at bin 11 fine 0. In bin 10, R1-C has d = 1 and
L(C, k) is set by R2 (d = 2), so C is not accepted in any pass, R1-C leaves
ambiguous and C enters bin 11 blocked. In bin 11, R2-C (d = 2) leaves
ambiguous. Moved two fine units later, all three hits fall in bin 11 and
both pairs leave ambiguous too.

Point order
^^^^^^^^^^^

A bin's points leave in this order: accepted points by row slot (0 to 5),
then ambiguous points by row slot, and within a row the held columns (slot
0 to 5) before the current columns (slot 0 to 5). Bins leave in the order
in which they are read. A bin with no point produces nothing.

Resolution pipeline
^^^^^^^^^^^^^^^^^^^

Counted in core clock edges after the edge that registers the read address
(edge 0), the SRAMs are clocked at edge 1, their data is registered at edge
2, the pairs are compared at edge 3, passes 1 to 3 are registered at edges
6, 7 and 8, the first point is selected at edge 9, queued at edge 10 and
written into the output FIFO at edge 11. This bound of 11 holds for a bin
that finds the resolved-bin queue empty, the FIFO not full and no loss word
due. A word written into an empty FIFO while the link is idle has its upper
half launched within 4 core cycles of its write, so a bin's first point
leaves by edge 15 when the link is idle.

Packer and output FIFO
----------------------

Resolved bins with at least one point enter a queue of four bins, which
includes the bin being packed. The packer writes one point per core cycle
into the output FIFO, two SRAM banks of 256 words interleaved by address bit
0, which holds up to 511 words. A bin that finds the queue full is dropped
whole and counted in BINS_LOST. A point that finds the FIFO full (511 words)
is dropped and counted in POINTS_LOST.

Losses are reported in order. The packer keeps a loss total. A point
dropped at the FIFO adds one to it at once. A bin dropped at the queue adds
its number of points only when the packer has finished every bin that was
queued before it (the count is held with the youngest queued bin), so a
loss is never reported ahead of older points. The packer writes a loss word
in place of its next point, or in a cycle with no point to write, and
clears the total, when the total is not zero, the FIFO holds fewer than 256 words, and either no loss word has been
written since the datapath left reset, or at least 2,048 words have been
written since the last one. Note that the rest of a total that misses this
spacing waits for the next 2,048 words, so the last losses of a burst are
reported only once traffic has carried on for that long. Under sustained overload the FIFO stays full,
so loss words are rare and the link stays saturated with points.

A FIFO write and a read on the same bank cannot both proceed in one cycle.
The write proceeds, and the read proceeds in the next cycle, when the next
write (if any) uses the other bank. A read is needed only once every four
cycles, so this never slows the link.

Output link
-----------

The link runs on out_clk, which is clk divided by two (66.67 MHz). Every
32-bit word is sent in two consecutive out_clk cycles: the upper half with
out_frame high, then the lower half with out_frame low, out_valid high in
both. With no word to send, out_valid, out_frame and out_data are low. The
DAQ samples out_valid, out_frame and out_data on the rising edge of out_clk.
Each half is launched at a rising edge of clk one and a half clk periods
(11.25 ns) before that out_clk edge. These launch edges, one clk edge in
two, are the link edges.

One word leaves every two out_clk cycles (33.33 M words/s). At each word
boundary a waiting status word goes first, and otherwise the oldest FIFO
word, if any.

Word formats
^^^^^^^^^^^^

=========  ==========================  ====================================
Bits       Point (kind 0 or 1)         Meaning
=========  ==========================  ====================================
31:30      kind                        0 accepted point, 1 ambiguous point
29:28      pass                        1 to 3 for accepted points, 0 for
                                       ambiguous points
27:19      row address
18:10      column address
9:2        bin                         the bin of the row hit
1          held                        the column is from the previous bin
0          parity                      makes the parity of bits 31:0 even
=========  ==========================  ====================================

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
31:30      kind          2 for a loss word
29:24      zero
23:0       lost          points lost since the previous loss word,
                         saturating at 2^24 - 1
=========  ============  ==================================================

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
31:30      kind          3 for a status word
29:24      zero
23:16      address       register address of the read
15:0       data          register value
=========  ============  ==================================================

Downlink
--------

The downlink carries 2-bit symbols, sampled on the rising edge of dl_clk,
bit 1 first when symbols are read as a bit stream. Idle is symbol 0. A
packet is 20 symbols:

=========  ========  =======================================================
Symbols    Bits      Content
=========  ========  =======================================================
0, 1       4         start pattern 3, 2 (binary 1110)
2, 3       4         opcode: 1 write, 2 read
4 to 7     8         register address
8 to 15    16        data (ignored for a read, but covered by the CRC)
16 to 19   8         CRC-8 over opcode, address and data
=========  ========  =======================================================

The CRC uses the polynomial x^8 + x^2 + x + 1, starts at zero, takes the 28
bits most significant first, and is sent as it is. Between packets the
receiver looks for the start pattern and ignores every other symbol. A
packet may follow the previous one at once. A packet with a wrong CRC or an
unknown opcode is dropped and counted in BAD_PACKETS. The downlink
receiver is reset by rst_n only.

A packet is taken by the core at a core clock edge within 24 core cycles of
its last symbol at 25 MHz. The receiver ends a packet at the dl_clk edge
after the one that samples its last symbol, so at a slower dl_clk the take
can come up to one dl_clk period after that bound (about 1.02 us after the
last symbol at 1 MHz). A write sets the register. A read queues a status
word with the register's address and value, read when the packet is taken.
Both halves of the status word are launched within 52.5 ns (seven core
cycles) of the take. A packet lasts at least 800 ns, so a read never finds
an earlier status word still waiting. While the output link is in reset, a
read produces no status word.

Registers
---------

Registers are 16 bits wide. Bits not listed read as zero and ignore writes.
A write to a read-only or unused address is ignored, and a read of an
unused address returns zero. Reset values are those after rst_n.

========  ============  ======  ========  =================================
Address   Name          Access  Reset     Content
========  ============  ======  ========  =================================
0x00      ID            R       0x4B52    chip identifier
0x01      CONTROL       W       0x0000    commands, read as zero
0x02      RESET         RW      0x0000    soft resets, held while set
0x03      CONFIG        RW      0x0003    port enables, parity injection
0x04      LATENCY       RW      0x0020    read latency in bins, bits 6:0
0x05      OFFSETS       RW      0x0080    row offset bits 3:0, column
                                          offset bits 7:4
0x06      WINDOW_1      RW      0x0097    lo bits 3:0, hi bits 7:4
0x07      WINDOW_2      RW      0x00B5    as WINDOW_1
0x08      WINDOW_3      RW      0x00F1    as WINDOW_1
0x09      BIN_SYNC      RW      0x0000    value for the bin-sync command,
                                          bits 7:0
0x0A      BIN_NOW       R       0x0000    BIN, bits 7:0
0x0B      BIST_STATUS   R       0x0000    memory BIST result
0x10-17   MASK_ROW_n    RW      0x0000    bit 15 enable, bits 8:0 address
0x18-1F   MASK_COL_n    RW      0x0000    as MASK_ROW_n
0x20-28   row counts    R       0x0000    see below
0x30-38   col counts    R       0x0000    see below
0x40-44   core counts   R       0x0000    see below
========  ============  ======  ========  =================================

LATENCY, OFFSETS, WINDOW_1 to WINDOW_3 and BIN_SYNC are written into shadow
registers and read back from them. The active timing set takes their values
only at an APPLY or BIN_SYNC command. After rst_n the active set equals the
reset values above.

CONTROL bits (write 1 to issue):

===  ==========  ============================================================
Bit  Name        Command
===  ==========  ============================================================
0    APPLY       make the shadow timing set active, with a store clear
1    BIN_SYNC    as APPLY, and load BIN from BIN_SYNC
2    BIST_START  run memory BIST on all 14 SRAMs
===  ==========  ============================================================

RESET bits, each holding its domain in reset while set:

===  ==============  ==========================================================
Bit  Domain          Effect
===  ==============  ==========================================================
0    core datapath   stores, resolver, packer, output FIFO and loss total
1    row port        row hit port, its FIFO and pipeline
2    column port     column hit port, its FIFO and pipeline
3    output link     new words on the link, the output FIFO's contents and a
                     waiting status word
===  ==============  ==========================================================

CONFIG bits: bit 0 row port enable, bit 1 column port enable, bit 2 row
parity injection, bit 3 column parity injection.

BIST_STATUS: bit 15 done, bit 14 running, bits 13:0 fail flags (bits 0 to 5
row slots 0 to 5, bits 6 to 11 column slots 0 to 5, bits 12 and 13 output
FIFO banks 0 and 1). A BIST_START clears the done and fail bits.

Counters are 16 bits and saturate at 0xFFFF. Only rst_n clears them.

========  ============  =====================================================
Offset    Name          Counts (per axis; row at 0x20, column at 0x30)
========  ============  =====================================================
+0        LATE          hits dropped as late
+1        EARLY         hits dropped as early
+2        MASKED        hits dropped by the mask table
+3        OVERFLOW      seventh and later hits of a bin
+4        REFUSED       hits at the pad while the port was not enabled
+5        FLUSHED       hits discarded between pad and store when the port
                        enable fell
+6        CLEARED       stored or offset hits discarded by a store clear or
                        by a core datapath reset
+7        PARITY        candidates read with a parity error
+8        STORED        hits stored
========  ============  =====================================================

========  ==============  ===================================================
Address   Name            Counts
========  ==============  ===================================================
0x40      BINS_LOST       bins dropped at a full resolved-bin queue
0x41      POINTS_LOST     points dropped at a full output FIFO
0x42      DP_FLUSHED      words discarded by a core datapath reset, with or
                          without an output link reset: points in the
                          resolved-bin queue and words in the FIFO
0x43      LINK_FLUSHED    words discarded by an output link reset while the
                          core datapath is not in reset: words in the FIFO
                          and every word written while it lasts
0x44      BAD_PACKETS     downlink packets dropped
========  ==============  ===================================================

Soft resets
-----------

Each RESET bit holds its domain in reset from the cycle after the write
that sets it until the cycle after the write that clears it. A domain in
reset accepts no transfer, and the logic in front of it refuses or discards
what it would have passed on, counting every item. The register file, the
counters and the timebase are never in a soft reset.

Core datapath. The counts, held columns, resolution pipeline, resolved-bin
queue, loss total and output FIFO are cleared. Stored hits, and the hits of
bins read but not yet resolved, count in CLEARED of their axis. Points in
the queue and words in the FIFO count in DP_FLUSHED. Both ports are not
enabled for the whole reset. After it, the first frame reads bin R with
empty counts and no held columns.

Row port or column port. The port is not enabled for the whole reset, as
above. The other port and the core are not affected.

Output link. The link registers are reset only by rst_n, with the core, and
this bit acts through their logic. No new word starts from the next link
edge on. A word whose upper half has left is finished. Its lower half
follows in the next out_clk cycle, and its point is delivered and not
counted in LINK_FLUSHED. out_valid can therefore stay high for up to four
clk cycles after the reset takes effect. After that out_valid, out_frame and
out_data are low and out_clk keeps running. The FIFO is emptied, every word
written into it while the reset lasts is discarded, and both count in
LINK_FLUSHED. No status word is in flight or waiting when the reset takes
effect, because a status word leaves within 52.5 ns of its read and
packets are taken at least 20 dl_clk periods apart.

rst_n resets every domain and every register. It is asserted asynchronously
and released in each domain through a two-register synchronizer. While it
is asserted out_valid, out_frame and out_data are low and out_clk is low.

Memory BIST
-----------

BIST_START runs a March C- test on all fourteen SRAMs at once through their
BIST ports. For the whole test the core datapath is held in reset (with the
counting of a core datapath reset) and both ports are not enabled, so no
functional access is in flight. The memory enables are held low for one
cycle on each side of every change of the BIST enable. The counts, held
columns and FIFO pointers are cleared before the datapath leaves reset, so
no test background is ever read as a hit. The test takes 2,600 core cycles
at most. BIST_STATUS then shows done and the fail flags. A BIST_START while
a test runs is ignored.

Requests that meet
------------------

==============================================  =================================
Requests                                        Outcome
==============================================  =================================
a hit and the read of its bin                   cannot meet: a hit is stored at
                                                least two bins ahead of R
count increment and read-and-clear of one bin   cannot meet: as above
two hits to one bin in consecutive frames       consecutive slots, in order
FIFO write and read on one bank                 write first, read one cycle later
status word and a FIFO word at a boundary       status word first
held column wanted by bins t-1 and t            bin t-1 decides first; accepted
                                                there closes it, a window-3 pair
                                                there blocks it in bin t
BIST and functional access                      cannot meet: datapath and ports
                                                are held in reset during BIST
configuration write and a bin in flight         shadow only; the active set
                                                changes at the frame of a store
                                                clear, and bins already read keep
                                                their set
APPLY or BIN_SYNC and a hit being stored        the hit is discarded and counted
                                                in CLEARED
soft reset and traffic behind it                refused or discarded and counted,
                                                as in Soft resets
link reset and a word whose upper half left     the word is finished and
                                                delivered, and not counted in
                                                LINK_FLUSHED
core datapath and link reset (RESET = 0x0009)   every word that both discard is
                                                counted once, in DP_FLUSHED
two commands in one CONTROL write               BIN_SYNC includes APPLY; with
                                                BIST_START both are carried out,
                                                the store clear first
==============================================  =================================
