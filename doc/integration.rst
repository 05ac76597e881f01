Karachi-ROC integration notes
=============================

Karachi-ROC is the projection readout chip of a beam-profile monitor, a die
of 2,692 um square in IHP SG13G2 with a ring of 100 pads (run signoff-7).
It sits on the sensor board between the sensor and the DAQ. The sensor
sends time-stamped row hits to the west pads and column hits to the south
pads, each port with its own forwarded clock. The chip pairs them into
points and sends the points to the DAQ on a 16-bit forwarded-clock link
from the east pads. The DAQ configures the chip and starts its memory BIST
over a 2-bit downlink on the north pads, where the core clock, the chip
reset and the two test pins are placed as well. The pinout is kept from
the previous part, so the board is reused.

The words, registers and rules at the ports are specified in the
*Karachi-ROC interface*, and the architecture in the *Karachi-ROC
specification*. Measured figures name their run as in the table of runs.
They were measured on the chip of release 1.0 unless they name a later
run. Releases 1.1 to 1.3 keep its pins, ports, constraints and pad ring;
the README's table of targets gives each figure on the chip of the
current release, 1.3, whose flow adds an antenna diode at every SRAM
pin.
Run signoff-7 is ``make signoff`` from a clean checkout of commit 18fea22
with the RTL of afde3e9, on the routed, sealed and filled chip after the
ECO stage, and run signoff-8 the whole sign-off command on the same
build, which gives SIGNOFF PASS. Run checks-6 is the project's scripts on
the database of signoff-6, which differs from that of signoff-7 only in
the chip fill. The hot-spot stage that follows adds supply straps,
moves clock buffers and fills the gaps of one or two sites that the
fillers leave beside the placement blockages, and changes nothing at the
pins. Its figures name
runs hotspot-2, signoff-11 and checks-8.

Pinout
------

Each side holds 25 pads of 80 um on an 82 um pitch between the corner
cells. Slots are numbered from 0, from west to east on the north and south
sides and from south to north on the east and west sides, in the order in
which the pad ring script places them. Each pad carries a 70 um bond pad
on its outer edge, and the tables give the centre of that bond pad in um
from the die's south-west corner. Inputs are sg13g2_IOPadIn cells and
outputs sg13g2_IOPadOut16mA cells (16 mA drivers) of the kit's I/O
library. The Supply column names the ring rail that powers each pad. Bits
0 to 7 of both hit ports and all 16 out_data bits serve as scan pins in
test mode (see Scan test).

.. The tables from "West side" to "Pads per side" are the output of
   ROC_ODB=build/flow/results/ihp-sg13g2/roc_chip/eco/6_final.odb
   openroad -no_init -no_splash -exit scripts/pinout.tcl
   on the final database of run signoff-7. They are generated again after
   any change to the pad ring.

West side, south to north
^^^^^^^^^^^^^^^^^^^^^^^^^

====  =====================  ================  ======  ============================  ======  =============
Slot  Pad                    Port              Dir     Function                      Supply  Bond pad (um)
====  =====================  ================  ======  ============================  ======  =============
0     u_pad_hit_row_data_0   hit_row_data[0]   in      row hit fine[0], scan in 0    IOVDD   105, 362
1     u_pad_hit_row_data_1   hit_row_data[1]   in      row hit fine[1], scan in 1    IOVDD   105, 444
2     u_pad_hit_row_data_2   hit_row_data[2]   in      row hit fine[2], scan in 2    IOVDD   105, 526
3     u_pad_hit_row_data_3   hit_row_data[3]   in      row hit fine[3], scan in 3    IOVDD   105, 608
4     u_pad_hit_row_data_4   hit_row_data[4]   in      row hit coarse[0], scan in 4  IOVDD   105, 690
5     u_pad_hit_row_data_5   hit_row_data[5]   in      row hit coarse[1], scan in 5  IOVDD   105, 772
6     u_pad_hit_row_data_6   hit_row_data[6]   in      row hit coarse[2], scan in 6  IOVDD   105, 854
7     u_pad_hit_row_data_7   hit_row_data[7]   in      row hit coarse[3], scan in 7  IOVDD   105, 936
8     u_pad_hit_row_data_8   hit_row_data[8]   in      row hit coarse[4]             IOVDD   105, 1018
9     u_pad_hit_row_data_9   hit_row_data[9]   in      row hit coarse[5]             IOVDD   105, 1100
10    u_pad_hit_row_data_10  hit_row_data[10]  in      row hit coarse[6]             IOVDD   105, 1182
11    u_pad_vss_west         VSS               ground  core ground                   VSS     105, 1264
12    u_pad_hit_row_clk      hit_row_clk       in      row hit clock                 IOVDD   105, 1346
13    u_pad_vdd_west         VDD               power   core supply                   VDD     105, 1428
14    u_pad_hit_row_data_11  hit_row_data[11]  in      row hit coarse[7]             IOVDD   105, 1510
15    u_pad_hit_row_data_12  hit_row_data[12]  in      row hit addr[0]               IOVDD   105, 1592
16    u_pad_hit_row_data_13  hit_row_data[13]  in      row hit addr[1]               IOVDD   105, 1674
17    u_pad_hit_row_data_14  hit_row_data[14]  in      row hit addr[2]               IOVDD   105, 1756
18    u_pad_hit_row_data_15  hit_row_data[15]  in      row hit addr[3]               IOVDD   105, 1838
19    u_pad_hit_row_data_16  hit_row_data[16]  in      row hit addr[4]               IOVDD   105, 1920
20    u_pad_hit_row_data_17  hit_row_data[17]  in      row hit addr[5]               IOVDD   105, 2002
21    u_pad_hit_row_data_18  hit_row_data[18]  in      row hit addr[6]               IOVDD   105, 2084
22    u_pad_hit_row_data_19  hit_row_data[19]  in      row hit addr[7]               IOVDD   105, 2166
23    u_pad_hit_row_data_20  hit_row_data[20]  in      row hit addr[8]               IOVDD   105, 2248
24    u_pad_hit_row_data_21  hit_row_data[21]  in      row hit valid                 IOVDD   105, 2330
====  =====================  ================  ======  ============================  ======  =============

South side, west to east
^^^^^^^^^^^^^^^^^^^^^^^^

====  =====================  ================  ======  ================================  ======  =============
Slot  Pad                    Port              Dir     Function                          Supply  Bond pad (um)
====  =====================  ================  ======  ================================  ======  =============
0     u_pad_hit_col_data_0   hit_col_data[0]   in      column hit fine[0], scan in 8     IOVDD   362, 105
1     u_pad_hit_col_data_1   hit_col_data[1]   in      column hit fine[1], scan in 9     IOVDD   444, 105
2     u_pad_hit_col_data_2   hit_col_data[2]   in      column hit fine[2], scan in 10    IOVDD   526, 105
3     u_pad_hit_col_data_3   hit_col_data[3]   in      column hit fine[3], scan in 11    IOVDD   608, 105
4     u_pad_hit_col_data_4   hit_col_data[4]   in      column hit coarse[0], scan in 12  IOVDD   690, 105
5     u_pad_hit_col_data_5   hit_col_data[5]   in      column hit coarse[1], scan in 13  IOVDD   772, 105
6     u_pad_hit_col_data_6   hit_col_data[6]   in      column hit coarse[2], scan in 14  IOVDD   854, 105
7     u_pad_hit_col_data_7   hit_col_data[7]   in      column hit coarse[3], scan in 15  IOVDD   936, 105
8     u_pad_hit_col_data_8   hit_col_data[8]   in      column hit coarse[4]              IOVDD   1018, 105
9     u_pad_hit_col_data_9   hit_col_data[9]   in      column hit coarse[5]              IOVDD   1100, 105
10    u_pad_hit_col_data_10  hit_col_data[10]  in      column hit coarse[6]              IOVDD   1182, 105
11    u_pad_vss_south        VSS               ground  core ground                       VSS     1264, 105
12    u_pad_hit_col_clk      hit_col_clk       in      column hit clock                  IOVDD   1346, 105
13    u_pad_vdd_south        VDD               power   core supply                       VDD     1428, 105
14    u_pad_hit_col_data_11  hit_col_data[11]  in      column hit coarse[7]              IOVDD   1510, 105
15    u_pad_hit_col_data_12  hit_col_data[12]  in      column hit addr[0]                IOVDD   1592, 105
16    u_pad_hit_col_data_13  hit_col_data[13]  in      column hit addr[1]                IOVDD   1674, 105
17    u_pad_hit_col_data_14  hit_col_data[14]  in      column hit addr[2]                IOVDD   1756, 105
18    u_pad_hit_col_data_15  hit_col_data[15]  in      column hit addr[3]                IOVDD   1838, 105
19    u_pad_hit_col_data_16  hit_col_data[16]  in      column hit addr[4]                IOVDD   1920, 105
20    u_pad_hit_col_data_17  hit_col_data[17]  in      column hit addr[5]                IOVDD   2002, 105
21    u_pad_hit_col_data_18  hit_col_data[18]  in      column hit addr[6]                IOVDD   2084, 105
22    u_pad_hit_col_data_19  hit_col_data[19]  in      column hit addr[7]                IOVDD   2166, 105
23    u_pad_hit_col_data_20  hit_col_data[20]  in      column hit addr[8]                IOVDD   2248, 105
24    u_pad_hit_col_data_21  hit_col_data[21]  in      column hit valid                  IOVDD   2330, 105
====  =====================  ================  ======  ================================  ======  =============

East side, south to north
^^^^^^^^^^^^^^^^^^^^^^^^^

====  ==================  ============  ======  =============================  ======  =============
Slot  Pad                 Port          Dir     Function                       Supply  Bond pad (um)
====  ==================  ============  ======  =============================  ======  =============
0     u_pad_out_data_0    out_data[0]   out     word half bit 0, scan out 0    IOVDD   2587, 362
1     u_pad_out_data_1    out_data[1]   out     word half bit 1, scan out 1    IOVDD   2587, 444
2     u_pad_out_data_2    out_data[2]   out     word half bit 2, scan out 2    IOVDD   2587, 526
3     u_pad_out_data_3    out_data[3]   out     word half bit 3, scan out 3    IOVDD   2587, 608
4     u_pad_iovss_east_0  IOVSS         ground  I/O ground                     IOVSS   2587, 690
5     u_pad_iovdd_east_0  IOVDD         power   I/O supply                     IOVDD   2587, 772
6     u_pad_out_data_4    out_data[4]   out     word half bit 4, scan out 4    IOVDD   2587, 854
7     u_pad_out_data_5    out_data[5]   out     word half bit 5, scan out 5    IOVDD   2587, 936
8     u_pad_out_data_6    out_data[6]   out     word half bit 6, scan out 6    IOVDD   2587, 1018
9     u_pad_out_data_7    out_data[7]   out     word half bit 7, scan out 7    IOVDD   2587, 1100
10    u_pad_vss_east      VSS           ground  core ground                    VSS     2587, 1182
11    u_pad_out_frame     out_frame     out     upper word half                IOVDD   2587, 1264
12    u_pad_out_clk       out_clk       out     link clock, clk / 2            IOVDD   2587, 1346
13    u_pad_out_valid     out_valid     out     word half valid                IOVDD   2587, 1428
14    u_pad_vdd_east      VDD           power   core supply                    VDD     2587, 1510
15    u_pad_out_data_8    out_data[8]   out     word half bit 8, scan out 8    IOVDD   2587, 1592
16    u_pad_out_data_9    out_data[9]   out     word half bit 9, scan out 9    IOVDD   2587, 1674
17    u_pad_out_data_10   out_data[10]  out     word half bit 10, scan out 10  IOVDD   2587, 1756
18    u_pad_out_data_11   out_data[11]  out     word half bit 11, scan out 11  IOVDD   2587, 1838
19    u_pad_iovdd_east_1  IOVDD         power   I/O supply                     IOVDD   2587, 1920
20    u_pad_iovss_east_1  IOVSS         ground  I/O ground                     IOVSS   2587, 2002
21    u_pad_out_data_12   out_data[12]  out     word half bit 12, scan out 12  IOVDD   2587, 2084
22    u_pad_out_data_13   out_data[13]  out     word half bit 13, scan out 13  IOVDD   2587, 2166
23    u_pad_out_data_14   out_data[14]  out     word half bit 14, scan out 14  IOVDD   2587, 2248
24    u_pad_out_data_15   out_data[15]  out     word half bit 15, scan out 15  IOVDD   2587, 2330
====  ==================  ============  ======  =============================  ======  =============

North side, west to east
^^^^^^^^^^^^^^^^^^^^^^^^

====  ===================  ==========  ======  ======================  ======  =============
Slot  Pad                  Port        Dir     Function                Supply  Bond pad (um)
====  ===================  ==========  ======  ======================  ======  =============
0     u_pad_iovss_north_0  IOVSS       ground  I/O ground              IOVSS   362, 2587
1     u_pad_iovdd_north_0  IOVDD       power   I/O supply              IOVDD   444, 2587
2     u_pad_iovss_north_1  IOVSS       ground  I/O ground              IOVSS   526, 2587
3     u_pad_iovdd_north_1  IOVDD       power   I/O supply              IOVDD   608, 2587
4     u_pad_test_mode      test_mode   in      scan test mode          IOVDD   690, 2587
5     u_pad_scan_en        scan_en     in      scan shift enable       IOVDD   772, 2587
6     u_pad_rst_n          rst_n       in      chip reset, active low  IOVDD   854, 2587
7     u_pad_iovss_north_2  IOVSS       ground  I/O ground              IOVSS   936, 2587
8     u_pad_iovdd_north_2  IOVDD       power   I/O supply              IOVDD   1018, 2587
9     u_pad_dl_data_1      dl_data[1]  in      downlink symbol bit 1   IOVDD   1100, 2587
10    u_pad_vss_north_0    VSS         ground  core ground             VSS     1182, 2587
11    u_pad_dl_clk         dl_clk      in      downlink clock          IOVDD   1264, 2587
12    u_pad_vdd_north_0    VDD         power   core supply             VDD     1346, 2587
13    u_pad_dl_data_0      dl_data[0]  in      downlink symbol bit 0   IOVDD   1428, 2587
14    u_pad_iovdd_north_3  IOVDD       power   I/O supply              IOVDD   1510, 2587
15    u_pad_iovss_north_3  IOVSS       ground  I/O ground              IOVSS   1592, 2587
16    u_pad_iovdd_north_4  IOVDD       power   I/O supply              IOVDD   1674, 2587
17    u_pad_iovss_north_4  IOVSS       ground  I/O ground              IOVSS   1756, 2587
18    u_pad_vdd_north_1    VDD         power   core supply             VDD     1838, 2587
19    u_pad_vss_north_1    VSS         ground  core ground             VSS     1920, 2587
20    u_pad_iovdd_north_5  IOVDD       power   I/O supply              IOVDD   2002, 2587
21    u_pad_iovss_north_5  IOVSS       ground  I/O ground              IOVSS   2084, 2587
22    u_pad_iovdd_north_6  IOVDD       power   I/O supply              IOVDD   2166, 2587
23    u_pad_iovss_north_6  IOVSS       ground  I/O ground              IOVSS   2248, 2587
24    u_pad_clk            clk         in      core clock              IOVDD   2330, 2587
====  ===================  ==========  ======  ======================  ======  =============

Pads per side
^^^^^^^^^^^^^

=====  ======  ===  ===  =====  =====  ====
Side   Signal  VDD  VSS  IOVDD  IOVSS  Pads
=====  ======  ===  ===  =====  =====  ====
west   23      1    1    0      0      25
south  23      1    1    0      0      25
east   19      1    1    2      2      25
north  7       2    2    7      7      25
total  72      5    5    9      9      100
=====  ======  ===  ===  =====  =====  ====

Supplies
--------

The core and the pad ring have separate supplies. VDD and VSS feed the
standard cells and the SRAMs through the core ring and grid. IOVDD and
IOVSS feed the pad drivers and receivers and run through the pad ring from
cell to cell, so the west and south pads, which have no I/O supply pad on
their side, draw it from the east and north sides.

=====  =======  ===========  ===========
Rail   Nominal  Slow corner  Fast corner
=====  =======  ===========  ===========
VDD    1.20 V   1.08 V       1.32 V
IOVDD  3.3 V    3.0 V        3.6 V
=====  =======  ===========  ===========

The voltages are those of the sign-off corners, whose I/O Liberty files
are characterized at 3.0, 3.3 and 3.6 V on IOVDD. The signal pads switch
at the levels of the kit's 3.3 V I/O cells.

The table Pads per side is read from the final database and holds the
specification's ring: 72 signal pads, five VDD and five VSS pads with at
least one of each on every side, and eighteen I/O supply pads (nine IOVDD
and nine IOVSS) on the east and north sides. The core supply pads sit near
the middle of each side.

Clocks
------

===========  ==============  ==========  =========  ==============================
Clock        Pad             Frequency   Driven by  Relation to clk
===========  ==============  ==========  =========  ==============================
clk          north, slot 24  133.33 MHz  board      core clock
hit_row_clk  west, slot 12   66.67 MHz   sensor     same reference, phase unknown
hit_col_clk  south, slot 12  66.67 MHz   sensor     same reference, phase unknown
dl_clk       north, slot 11  25 MHz      DAQ        asynchronous
out_clk      east, slot 12   66.67 MHz   chip       clk divided by two, forwarded
===========  ==============  ==========  =========  ==============================

The board must derive clk and the sensor's time-stamp clock, which the
sensor forwards as the two hit clocks, from one reference, with clk at
twice the hit clock frequency. A port can deliver a hit in every hit clock
cycle, and the core stores one hit per axis every two core cycles, so the
two rates must stay locked. The phase between them is free. The chip treats
both hit clocks and dl_clk as asynchronous to clk and takes their data into
the core through synchronizers. All clocks are timed with 0.25 ns of setup
and 0.05 ns of hold uncertainty.

clk enters at the last north slot before the NE corner and reaches the
core through a trunk of placed buffers. The routed tree has an insertion
delay of 2.786 ns from the clk pad and a skew of 0.384 ns, against the
specification's limits of 3.5 ns and 0.6 ns (run checks-6).

Board timing
------------

In modes func and bist the constraints hold the ports to the budgets below.
Each budget is given at the pins, against the clock at its pin.

====================================  ===========  ======================================
Ports                                 Reference    Budget at the pins
====================================  ===========  ======================================
hit_row_data[21:0]                    hit_row_clk  input delay 6.0 ns max, 1.0 ns min
hit_col_data[21:0]                    hit_col_clk  input delay 6.0 ns max, 1.0 ns min
dl_data[1:0]                          dl_clk       input delay 20 ns, max and min
out_valid, out_frame, out_data[15:0]  out_clk      output delay 7.0 ns, hold 1.0 ns
rst_n                                 none         7.5 ns max delay into the synchronizers
====================================  ===========  ======================================

Hit ports
^^^^^^^^^

The data of each hit reaches the pins between 1.0 and 6.0 ns after a
rising edge of its hit clock, and the chip samples it at the next rising
edge, 15 ns later. New data must therefore not reach the pins earlier than
1.0 ns after the edge that captures the previous data. The capture
registers sit beside their pads.

Downlink
^^^^^^^^

The DAQ changes dl_data 20 ns after each rising edge of dl_clk, at its
falling edge, and the chip samples it at the rising edge. A packet of 20
two-bit symbols lasts 800 ns.

Output link
^^^^^^^^^^^

The link registers are clocked by clk and launch out_valid, out_frame and
out_data on the rising clk edges at which the divider rises, one edge in
two. out_clk comes from a register on the falling edge of clk and rises one
and a half clk periods (11.25 ns) after the data is launched. The DAQ
samples the link at the rising edge of out_clk at its pins, with 7.0 ns of
setup and 1.0 ns of hold allowed for its receivers and the board. Before
skew the chip leaves 4.25 ns of setup and 2.75 ns of hold margin around that
window (*Karachi-ROC specification*, section Clocks). The data and out_clk
leave through the same pad cell into the same load, so the pad delay cancels
to first order.

Board drivers and loads
^^^^^^^^^^^^^^^^^^^^^^^

The drivers of the sensor and the DAQ and the board traces are not
specified, so the constraints assume one board for all ports. All inputs,
the clocks included, are driven by the kit's sg13g2_buf_4, and all
outputs, out_clk included, carry 5 pF. The sign-off configuration asks for
the same driver and load at each port. A board that loads an output
with more than 5 pF is not covered by the slack below.

In the worst link path of run signoff-7 (mode func, slow corner) the 16 mA
pad of out_data[6] drives that load with a transition of 2.08 ns at its pin
and a delay of 3.60 ns, and the pad of out_clk with a delay of 3.27 ns.
The load is above the output pads' capacitance limit in their Liberty
files, so sign-off treats the 19 output pad pins as facing the board. It
holds their load within their delay tables (at most 15 pF) and does not
judge their transition.

Slack at the pins
^^^^^^^^^^^^^^^^^

Sign-off's slack check reports the worst path of each kind for each mode
and corner. The slack of each port group below was read from the endpoint
table of sign-off's timing folder in run signoff-7, which holds the worst
slack of each timing endpoint with its startpoint. For an input the
endpoint is the capture register and the startpoint the port, and for an
output the endpoint is the port. Each figure is the worst over the ports
of its group, in ns. Modes func and bist have the same port constraints
and gave the same figures, and the typical corner lies between the slow
and fast figures in each row.

==============================  ===========  ===========  ==========  ==========
Ports, func and bist            Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============================  ===========  ===========  ==========  ==========
hit_row_data                    7.408        8.282        0.368       0.694
hit_col_data                    7.068        8.150        0.490       0.737
dl_data                         18.831       19.469       19.299      19.648
out_valid, out_frame, out_data  1.675        3.040        3.277       2.714
rst_n (max delay)               5.721        6.731        not timed   not timed
==============================  ===========  ===========  ==========  ==========

Slack is the margin beyond the board's budget. The link data, for example,
reaches the DAQ's pins 1.675 ns before the 7.0 ns setup budget needs it at
the slow corner. The smallest margin in func and bist is the hold of the
row port at the slow corner (hit_row_data[12]), so the sensor must keep its
1.0 ns minimum input delay.

In mode shift the tester budget applies (see Scan test), and all ports are
timed against clk at their pins.

==============================  ===========  ===========  ==========  ==========
Ports, shift                    Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============================  ===========  ===========  ==========  ==========
hit_row_data                    29.288       29.693       0.396       1.240
hit_col_data                    29.213       29.662       0.226       1.171
dl_data                         29.447       29.739       0.617       1.350
rst_n (recovery, removal)       9.108        9.545        0.385       1.189
out_valid, out_frame, out_data  22.827       26.832       3.584       0.117
out_clk                         2.854        6.844        23.948      20.260
==============================  ===========  ===========  ==========  ==========

The shift hold of out_data[7] at the fast corner is the worst hold of the
chip in signoff-7.

Power-up and reset
------------------

rst_n is the chip reset, active low. It is asserted asynchronously and
takes effect without a clock. While it is low, out_clk, out_valid,
out_frame and out_data are low. Each clock domain releases it through a
two-register synchronizer on the domain's clock, so a domain leaves reset
two edges of its clock after rst_n rises. In functional operation rst_n is
bounded only by its delay into the synchronizers and needs no timing
against a board clock. No order between VDD and IOVDD is specified.

The board brings the chip up in this order:

1. Hold rst_n, test_mode and scan_en low while VDD and IOVDD come up.
2. Start clk, both hit clocks and dl_clk.
3. Release rst_n.
4. Configure the chip over the downlink and issue a bin sync.

===================================  ===========  ===========================================
Domain                               Clock        Leaves reset
===================================  ===========  ===========================================
core datapath, timebase, registers   clk          two clk edges after rst_n rises
output link                          clk          with the core datapath, on its reset
row port                             hit_row_clk  two hit_row_clk edges after rst_n rises
column port                          hit_col_clk  two hit_col_clk edges after rst_n rises
downlink receiver                    dl_clk       two dl_clk edges after rst_n rises
===================================  ===========  ===========================================

The output link has no clock or reset synchronizer of its own. Its registers
are clocked by clk and take the core reset. The divider that paces them and
makes out_clk is held in reset with the core domain, so out_clk starts to
toggle once the core has left reset. A domain whose clock does not run stays
in reset. With dl_clk stopped, for example, no packet is received. After
reset the registers hold the reset values given in the *Karachi-ROC
interface*, section Registers. The reset value of CONFIG enables both ports,
so hits are stored from the first frames against a BIN that counts from
zero.

The four-state reset check of run checks-6 found out_clk, out_valid and
out_frame known from the first clock edge after rst_n is asserted.

Reset of one domain
^^^^^^^^^^^^^^^^^^^

A write to the RESET register holds one domain in reset for as long as its
bit is set. The register file, the counters and the timebase are never in
a soft reset, and the bin numbering runs on through it. What each soft
reset clears and counts is given in the *Karachi-ROC interface*, section
Soft resets. At the pins it shows as follows.

=============  ==========================================================
Domain         Seen by the sensor and the DAQ
=============  ==========================================================
core datapath  Both ports refuse hits. Queued points and FIFO words are
               discarded and counted.
row port       The row port refuses hits. The column port and the core
               carry on.
column port    The column port refuses hits. The row port and the core
               carry on.
output link    A word already started is finished. Then out_valid,
               out_frame and out_data are low and out_clk keeps
               running. Words written meanwhile are discarded and
               counted, and a read packet gives no status word.
=============  ==========================================================

Memory BIST holds the core datapath in reset in the same way. Only rst_n
resets the downlink receiver, the register file, the counters and the
timebase.

Bin sync
^^^^^^^^

BIN counts bins of 15 ns (two core cycles) from zero after rst_n, and only
rst_n clears it. A hit is stored only when its age against BIN lies in the
window that LATENCY sets, so BIN must follow the sensor's coarse time. The
DAQ writes the wanted value to BIN_SYNC and then issues the bin-sync command
in CONTROL. The command takes effect at the start of the next frame after
the packet reaches the core, which is within 24 core cycles of its last
symbol at a dl_clk of 25 MHz. Like APPLY it makes the shadow timing set
active and clears the stores, and every stored hit not yet read is discarded
and counted in CLEARED. Hits outside the window are counted in LATE and
EARLY.

Configuration and memory BIST
-----------------------------

The DAQ configures the chip with 20-symbol packets on the downlink, each
with a start pattern, an opcode (write or read), a register address, 16
bits of data and a CRC-8. A write sets a register. A read queues a status
word with the register's address and value, which leaves on the output
link between the points. A packet with a wrong CRC or an unknown opcode is
dropped and counted in BAD_PACKETS. The packet format, the CRC and the
register map are specified in the *Karachi-ROC interface*, sections
Downlink and Registers.

Windows, offsets and latency are written into shadow registers and become
active at an APPLY or bin-sync command, at the start of a frame, so a bin
in flight keeps the set it was read with.

The DAQ starts the memory BIST with BIST_START in CONTROL. A March C- test
runs on all 14 SRAMs at once, at speed on clk, and takes at most 2,600
core cycles (19.5 us). For the whole test the core datapath is held in
reset and both ports refuse hits, so the test may be started in
mid-traffic. The result is read back from BIST_STATUS, which holds a done
bit and one fail flag per SRAM (*Karachi-ROC interface*, section Memory
BIST). A BIST_START while a test runs is ignored.

The bist run of the testbench on the final netlist passed in run signoff-7
from three random initial states and from all ones. Mode bist meets setup
by 0.123 ns and hold by 0.122 ns there.

Scan test
---------

For scan test the tester holds test_mode high. All clock domains then run
on clk and the reset synchronizers are bypassed, so rst_n drives the
register resets directly and must be high while a chain shifts. scan_en
high selects the scan input of the registers. Shift runs at 25 MHz, and
the tester drives the inputs 2 to 10 ns after the clk edge at its pin and
strobes the outputs 10 ns before the next edge, with 2 ns of hold.

The 16 chains hold all 6,766 scan flip-flops, which is every register of
the chip but the one that makes out_clk (6,767 registers in signoff-7).
Chains 0 to 7 shift in on hit_row_data[7:0], chains 8 to 15 on
hit_col_data[7:0], and chain i shifts out on out_data[i]. The chains are
stitched by location after placement, so their lengths belong to one
layout. The lengths below come from the chain table that
scripts/scan_shift.tcl writes from the final database of run signoff-7.
No chain inverts its data, and the scan shift check of that run passed
all 16 chains, as it did in run checks-6.

=====  ===============  ============  =====
Chain  Scan in          Scan out      Flops
=====  ===============  ============  =====
0      hit_row_data[0]  out_data[0]   423
1      hit_row_data[1]  out_data[1]   423
2      hit_row_data[2]  out_data[2]   423
3      hit_row_data[3]  out_data[3]   423
4      hit_row_data[4]  out_data[4]   423
5      hit_row_data[5]  out_data[5]   423
6      hit_row_data[6]  out_data[6]   423
7      hit_row_data[7]  out_data[7]   423
8      hit_col_data[0]  out_data[8]   423
9      hit_col_data[1]  out_data[9]   421
10     hit_col_data[2]  out_data[10]  423
11     hit_col_data[3]  out_data[11]  423
12     hit_col_data[4]  out_data[12]  423
13     hit_col_data[5]  out_data[13]  423
14     hit_col_data[6]  out_data[14]  423
15     hit_col_data[7]  out_data[15]  423
=====  ===============  ============  =====

A load of the longest chain takes 423 cycles, 16.9 us at 25 MHz. Only the
shift is a signed-off test mode. The capture cycle, with test_mode high
and scan_en low, is not constrained. In functional operation
the board holds test_mode and scan_en low.

Power and IR drop
-----------------

Power is analysed at the typical corner (1.20 V core, 3.3 V I/O, 25 C) in
mode func, with extracted parasitics and the toggle activity of two
testbench runs. The sustained workload has one particle per bin on both
ports at full rate. The power virus runs both ports at full rate with six
hits per axis in every sixth bin, toggling addresses and fine times and
keeping the FIFO SRAMs busy, and holds that load for 20,000 bins. The
activity comes from runs without cell delays, so glitch power is left out.

===============================  ==================  ==================  =========
Load                             Whole chip (mW)     Without pads (mW)   Run
===============================  ==================  ==================  =========
sustained workload               110.89              90.89               checks-8
power virus                      118.85              92.69               checks-8
power virus, sign-off analysis   118.21              92.04               signoff-11
===============================  ==================  ==================  =========

These are on the chip after the hot-spot stage. On the chip of the ECO
stage the same analyses gave 110.87, 118.82 and 118.18 mW (checks-6 and
signoff-7). At 1.20 V the core's 92.04 mW at the virus load is about
77 mA on VDD. The analysis gives the pads' power as one figure and does not
split it between VDD and IOVDD.

Static IR drop is analysed by sign-off on each core rail, fed over its
five supply pads and loaded with the power of the virus run. Static drop
scales linearly with the load current, so the drop at 1.25 times the virus
load is 1.25 times the drop at the virus load. The specification's limit
of 2% of the supply per rail at 1.25 times the virus load is therefore
1.6% at the virus load.

====  ======================  =======================  =================
Rail  At the virus load       At 1.25 times the load   Limit at 1.25
                              (scaled)                 times the load
====  ======================  =======================  =================
VDD   6.51 mV, 0.543%         8.14 mV, 0.678%          24 mV, 2%
VSS   4.95 mV, 0.413%         6.19 mV, 0.516%          24 mV, 2%
====  ======================  =======================  =================

The drops at the virus load are those of run signoff-11, on the chip after
the hot-spot stage (run hotspot-2), which added straps through the channel between the
SRAM rows and the tiles south of the lower row and spread the clock
buffers there (the IR hot-spot record in runs/). Before that stage the
drops were 7.75 mV on VDD and 6.05 mV on VSS (signoff-7). The worst points
still lie in the channel, farthest from the supply pads. The analysis
leaves out the pads' current and does not cover IOVDD and IOVSS, which
feed no core cell.

Known limits and open items
---------------------------

Release 1.3 (commit ecf2e7d) passes the release bars with nothing open
(run release-6), and the project's scripts pass on the same build. With
the kit's current standard-cell Liberty at the slow corner, one SRAM
input inside the chip reads 0.613 ns against its slew limit of 0.595 ns
in the hand-off timing reports (run views-13). The release bars leave
out the kit's extra DRC decks at this size, and the whole sign-off
command, which runs them, has not ended on this chip.
Release 1.0 was signed off by a clean ``make signoff`` of commit 15e430d
from an empty build (run signoff-12, SIGNOFF PASS with 31 checks) and by
the release bars on that build (run release-1, commit 5decd57).

The open items that bear on the board and the DAQ are these:

- A loss total that misses the 2,048-word spacing of loss words waits for
  the next 2,048 words, so the last losses of a burst reach the DAQ late.
  BINS_LOST and POINTS_LOST hold the totals.
- The virus draws more than the workload without the pads by 2.1% only
  on release 1.3's chip (run checks-21), because the power tool weighs
  the SRAMs' clock energy by independent pin probabilities.

The other open items of the project (the DRC run time, the post-route
slew repair of SRAM inputs, the cell count above its estimate, the
equivalent BIST mutant and two uncovered lines of the packer) do not
change the chip at its pins.
