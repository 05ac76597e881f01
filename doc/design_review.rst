Karachi-ROC design review
=========================

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. Each worked
concrete cases through it step by step, recomputed its budgets and reported
only the faults that a failing case could show. The plan was then fixed. A
later review of the revised plan added DR-10 to DR-14. DR-15 comes from
the timing of the released chip after RTL freeze. DR-16 comes from
simulation of the released chip's netlist, and a review of its fix, in
which the output link moved onto clk, added DR-17 and DR-18. Each row gives the
outcome in the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Both ports at full rate with one particle per bin offer 66.7 M
       points/s to a link of 33.3 M words/s. Once the FIFO is full, a
       status word with the loss count before each next point halves the
       link to 16.7 M points/s, and that word leaves from a side register
       ahead of up to 511 older points.
     - serious
     - Loss words go through the FIFO in order, only after it has drained
       below half full and at most once per 2,048 words. The side register
       carries only requested status words. DR-14 refines the accounting.
     - workload run (output_mpts at least 33.3), overflow run
   * - DR-2
     - The packer writes one point per cycle while a bin is resolved every
       two, with nothing between them. A ghost bin of nine ambiguous pairs
       overwrites the next bins' results without a count, and two bins of
       six unique pairs already put the second bin's first point at cycle
       13 of the 11 allowed.
     - serious
     - A queue of four resolved bins takes up the bursts. Empty bins are
       not queued, and a bin that finds the queue full is dropped whole
       and counted. The 11-edge bound is stated for an empty queue and a
       FIFO with room, and the worst case under the virus load is given.
     - overflow run (BINS_LOST), bench assertion of the bound
   * - DR-3
     - Windows [7, 9], [5, 11], [1, 15]. Column c of bin t-1 at fine 10, row
       a of bin t-1 at fine 12 (window 3 only), row b of bin t at fine 2
       (window 1). Bin t-1's pass 3 accepts (a, c) in the cycle in which bin
       t's pass 1 accepts (b, c), and one column hit leaves in two accepted
       points.
     - serious
     - Held columns carry their state from the resolution of bin t-1, and
       a column accepted there is closed in bin t. With the lookahead of
       DR-10 this case now ends with both pairs ambiguous.
     - ghosts run, the case and its mirror
   * - DR-4
     - BIST is started while both ports run. Functional accesses fall next
       to the A_BIST_EN changes, which the SRAM datasheet forbids, and the
       counts go on rising during the March test. Afterwards the bins
       read the test background as hits at address 0.
     - serious
     - BIST_START holds the core datapath and both ports in reset for the
       whole test. The memory enables are low for one cycle on each side
       of every A_BIST_EN change, and counts, held columns and FIFO
       pointers are cleared before release.
     - bist run, started in mid-traffic
   * - DR-5
     - At full rate the latency is changed from 40 to 8 bins. The read
       pointer jumps 32 bins and leaves about 60 stored hits behind it,
       which are read 226 to 254 bins later beside the next turn's hits as
       false pairs and overflows. A bin-sync load does the same.
     - serious
     - A change of the read pointer clears both count arrays and the held
       columns in one cycle and counts the discarded hits. DR-12 ties this
       to the APPLY and BIN_SYNC commands.
     - config run
   * - DR-6
     - A core datapath reset of 100 cycles in mid-traffic. The ports keep
       taking about 50 hits per axis and pass them to stores in reset, and
       the stored hits and 300 FIFO words disappear with no count. An
       output link reset empties the FIFO the same way.
     - serious
     - Both ports refuse hits while the datapath is in reset. Every refused
       hit and flushed word is counted per domain in counters that the
       reset does not clear, and the model drops the same items.
     - resets run, each domain alone, with an access in the first cycle
       after each reset
   * - DR-7
     - Six 256x16 SRAMs 40 um apart make a row 1,620.8 um wide and leave
       339 um of the 1,960 um core east of it. A FIFO SRAM is 416.64 um wide
       and does not fit there, and in R0 or MX its pin edge cannot face the
       packer.
     - serious
     - The SRAMs stand 20 um apart. The FIFO controller and output link
       sit in a strip east of the cluster, and the FIFO SRAMs at its north
       and south ends beyond the cluster's rows, in R0 and MX with their
       pin edges facing the strip.
     - floorplan check in CI, global placement and route without overflow
       at the FIFO SRAMs
   * - DR-8
     - Offset 0 and a window of [-3, 3]. A row at time 175 (bin 10) and a
       column at 176 (bin 11) are never compared, while the same pair at
       170 and 171 is. A window reaching above 15 loses pairs two bins
       apart.
     - minor
     - Windows are limited to 0 <= lo <= hi <= 15, and a symmetric window
       is made with the column offset.
     - windows run, pairs swept across the bin boundary at several offsets
   * - DR-9
     - A 300 um channel holds about 17,000 cells, about 300,000 um2 with
       scan, against 357,000 um2 of placeable area after halos, a local
       density of 84%.
     - minor
     - The channel is widened to 450 um, which brings the density to about
       53% with 40 um halos.
     - density map in the first placement run record
   * - DR-10
     - All windows [0, 15]. A column at bin 10 fine 14, rows at bin 10 fine
       15 and bin 11 fine 0. Bin 10 accepts its pair as unique and closes
       the column, so the pair with the bin 11 row is lost, although the
       same hits two fine units later leave both pairs ambiguous.
     - serious
     - Bin t is resolved after bin t+1 is compared, and a current column
       that a row of bin t+1 competes for in a window is not accepted in
       that window. A held column is closed only by acceptance and is
       blocked (never accepted, but still able to leave ambiguous) when it
       had a window-3 pair with an open row of its own bin at the start of
       that bin's third pass. The passes move two cycles later and the
       first point reaches the FIFO at edge 11, the required bound.
     - ghosts run
   * - DR-11
     - A hit 17 or more bins behind the read bin lies, modulo 256, at most
       239 bins ahead of it and was stored as a hit of the bin one turn
       later.
     - serious
     - The age rule. A hit is stored only if -16 <= BIN - bin <= LATENCY - 2
       as a signed 8-bit number, with LATENCY limited to 7 bits, so a
       stored hit is never more than 143 bins ahead of the read bin.
     - windows run
   * - DR-12
     - An offset change in mid-traffic left hits stored under the old
       offset to be compared under the new one, and one bin mixed two sets
       of settings.
     - serious
     - Offsets, windows and latency form one timing set, written into
       shadow registers and made active only by APPLY or BIN_SYNC. The
       command clears both stores and the held columns and counts the
       discarded hits, including hits past the offset step that are not
       yet stored.
     - config run
   * - DR-13
     - The plan did not say whether the bin counter survives a datapath
       reset or BIST, so the model and the RTL could number bins
       differently afterwards.
     - minor
     - The bin counter and its frame phase are cleared by rst_n only and
       run on through every soft reset and through BIST.
     - resets and bist runs
   * - DR-14
     - The loss count of a bin dropped at the resolved-bin queue could be
       sent ahead of older points still queued, or never be sent.
     - serious
     - The dropped bin's point count is held with the youngest queued bin
       and added to the loss total once the packer has written every older
       bin. A loss word is written when the total is non-zero, the FIFO
       holds fewer than 256 words and no loss word was written in the last
       2,048 words.
     - overflow run
   * - DR-15
     - The datapath reset and the store clear of every unit came each from
       one register in the middle of the core. Timed with the kit's current
       standard-cell Liberty, the released chip misses setup by 0.089 ns
       from the reset register to the row candidate store's count array
       (run views-5).
     - serious
     - Each unit takes its own copy of both registers, with the same
       input, so that every copy changes at the same edge. See the
       specification's changes after RTL freeze.
     - bench, coverage and mutants (bench-2); timing with both Liberty
       revisions on the final chip (kit-liberty-2)
   * - DR-16
     - The output link ran on clk_div2, made by a register on clk, and
       read the FIFO head, the status word and the link reset from clk
       registers. In zero-delay simulation clk_div2 rises after those
       registers have changed, so the RTL launched a word one core cycle
       ahead of the chip. A link reset that took effect after a word's
       upper half had left cut the word, and its point was counted
       nowhere.
     - serious
     - The link registers are clocked by clk and load at the edges where
       the divider rises, so every register on either side of the
       boundary shares one clock. A word whose upper half has left is
       finished, and its point is delivered.
     - linkreset run; the link stream of the RTL against the netlist with
       sign-off delays; timing of the link ports in func and bist
   * - DR-17
     - With the link reset written between the two halves of a word, the
       lower half still leaves, and out_valid stays high for up to four
       clk cycles after the reset takes effect.
     - moderate
     - This is the intended behaviour. The interface's soft reset rules
       state it, and the testbench allows that window.
     - linkreset run
   * - DR-18
     - In test mode the link enable is held high, so a stuck-at-1 fault
       on it cannot be seen by scan, and such a chip would lose every
       upper half in normal operation.
     - minor
     - None. The interface specifies one half per clk cycle in test mode,
       which the test-mode checks of the resets run rely on, and scan has
       no coverage target.
     - not covered by manufacturing test

The reviewers recomputed these budgets and found them sound: 72 signal pads
and 25 pads per side, a die of about 2,640 um, a core utilization of about
26% to 30%, about 30,000 cells, an SRAM clock to output of 4.99 to 5.30 ns
at the slow corner, the hit-port setup (about 8 ns of slack) and hold, the
downlink, the output link margins of 4.25 ns for setup and 2.75 ns for
hold, a core clock insertion of about 2.6 to 2.8 ns and a static IR drop of
about 10 to 12 mV against 19.2 mV.
