Core clock tree
===============

The core clock enters at the clk pad in the last north slot before the
north-east corner and reaches 5,794 registers, the falling-edge out_clk
register and the 28 clock pins of the 14 SRAMs. All figures below are at
the slow corner in mode func with 5% OCV, measured by the project's clock
tree script (insertion from the pad to every core clock sink, skew between
the earliest and the latest sink) on the database after the tree, with
parasitics estimated from placement unless a row says otherwise.

Stock tree
----------

The flow's tree builder, rooted at the pad with a buffer every 100 um,
gave 4.45 ns of insertion, and it built the SRAM clock pins a tree of
their own at 1.83 ns, 2.6 ns before the registers.

Trunk and tree builder
----------------------

The trunk is a chain of sg13g2_buf_16 from just below the pad to the
centre of the candidate SRAM cluster, and the tree builder works below
its last net with leaf clusters of at most 8. The SRAM clock pins and the
out_clk register's inverter are held off the tree and hung on it
afterwards. With a 300 um trunk pitch and a buffer every 100 um below it,
the out_clk register came last::

  earliest 3.767 ns at u_core.u_cfg.row_mask_addr[16]$_DFF_PN0_/CLK
  latest 4.703 ns at u_core.u_clk_rst.out_clk$_DFF_NN0_/CLK
  sram clock pins 3.920 to 4.499 ns

The worst register path showed where the time went: 8 trunk stages of
0.15 ns, then 20 buffers of 0.12 ns in the tree, and a last stage of
0.70 ns into a leaf buffer whose parent net carried 0.26 pF.

Three causes were found and fixed in turn.

* The builder's buffer distance. At 100 um it strings buffers along every
  branch of its H-tree. Longer distances cut the depth (150 um: 4.74 ns,
  250 um: 4.11 ns, 350 um: 3.99 ns), and 350 um was kept. The trunk pitch
  went from 300 to 450 um, which saves two stages (the trunk tap moved
  from 1.62 to 1.48 ns), because on double-width Metal4 and Metal5 the
  wire is short of the buffers' own delay.
* The builder's obstruction mode. It takes the SRAM cluster as one
  blockage and placed the leaf buffers of the channel registers below the
  lower SRAM row, up to 330 um from their registers, for example::

    u_core.u_cand_col.count_q[491] at (811,1156) driver clkbuf_leaf_90 at (831,827)

  With the mode switched off, legalization moves the few buffers that land
  on an SRAM to its edge, and the registers' spread fell from about 1.0 ns
  to 0.27 ns. Leaves were cut to 6 registers at a diameter of 100 um, so
  that the nearest leaf of each SRAM can take its two clock pins within
  the kit's fanout limit of 8.
* The clock pad falls 0.55 ns slower than it rises (0.72 ns against
  0.14 ns for the sg13g2_IOPadIn at the slow corner), and the out_clk
  register is clocked by the falling edge. Its inverter now hangs on the
  ancestor of its nearest leaf whose falling arrival lands closest to the
  median leaf, two levels above the leaves.

==========================================  ==============  =========  ======================
Tree                                        Insertion (ns)  Skew (ns)  SRAM clock pins (ns)
==========================================  ==============  =========  ======================
stock tree from the pad, buffers 100 um     4.45            2.6        1.83
trunk 300 um, builder 100 um                4.70            0.94       3.92 to 4.50
trunk 300 um, builder 350 um                3.99            1.20       2.99 to 3.65
trunk 450 um, leaves of 6 at 100 um         3.76            1.07       2.79 to 3.69
as above, obstruction mode off              3.68            1.00       2.81 to 2.92
as above, inverter balanced                 2.99            0.30       2.81 to 2.95
==========================================  ==============  =========  ======================

The last row is the tree of the first clock tree run. The trunk has six
buffers over 2,091 um from (2330.0, 2329.8) to (1222.1, 1346.5). On
global-route parasitics its straight run across the row-axis SRAMs took
a 2 mm detour, and the tree builder's branches across the rows did the
same (global_route.rst). The trunk now runs south along the east edge
and enters the channel at its east mouth, so it crosses no SRAM row; its
segment past the north FIFO bank keeps the default rule, and the tree
builder's own nets are built without its wider rule. With the band above
the row-axis SRAMs kept free, the tree on the routed database of drt-2,
with the flow's extracted parasitics, reads::

  sinks 5986, of them 28 sram clock pins
  earliest 2.435 ns at u_core.u_packer.entry_row_addr_q[109]$_DFFE_PN0P_/CLK
  latest 2.889 ns at u_core.u_cand_col.cand_addr[22]$_DFF_PN0_/CLK
  sram clock pins 2.542 to 2.688 ns
  insertion 2.889 ns, limit 3.500
  skew 0.454 ns, limit 0.600

==================================  ==============  =========
Same tree, parasitics from          Insertion (ns)  Skew (ns)
==================================  ==============  =========
placement                           3.11            0.44
global route                        3.14            0.53
extraction after detailed route     2.89            0.45
==================================  ==============  =========

Repair after the tree
---------------------

The flow's stages repair the slow corner only. Fast-corner hold and scan
shift hold are repaired in sessions of one corner and one mode each, which
gives the generated clock clk_div2 and the forwarded clock out_clk their
latency from the corner that is loaded. In an earlier session with
both corners loaded, clk into the clk_div2 output-link registers showed a
hold miss of -2.4 ns, against -0.15 ns with the fast corner alone.

======================================  ============  ==============
Session (after the tree)                Worst hold    Hold buffers
======================================  ============  ==============
flow, slow corner, functional clocking  met, 0.053    194
fast corner, functional clocking        -0.15         57
scan shift, slow corner                 -0.29         19
scan shift, fast corner                 -0.10         27
======================================  ============  ==============

Setup at the slow corner after the tree is -0.220 ns at one endpoint,
u_core.u_packer.fifo_wdata[0], the packer path that is next to be fixed
in the RTL.

Routed tree (run flow-3)
------------------------

On the routed database of the frozen RTL, with the flow's extracted
parasitics, the clock tree script reads::

  sinks 6208, of them 28 sram clock pins
  earliest 2.407 ns at u_core.u_ghost.wait_hit_q[32]$_DFFE_PN0P_/CLK
  latest 2.782 ns at u_core.u_cand_row.store_group_q[13]$_DFFE_PN0N_/CLK
  sram clock pins 2.506 to 2.672 ns
  insertion 2.782 ns, limit 3.500
  skew 0.375 ns, limit 0.600

The same script estimated 3.055 ns and 0.308 ns from the global route of
the previous RTL. It fails, as it must, when the insertion limit is set to
1.0 ns.
