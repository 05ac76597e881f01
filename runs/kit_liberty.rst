Kit's standard-cell Liberty
===========================

Release 1.0 is timed by sign-off with the flow platform's copy of the
standard-cell Liberty (revision 0.1.3). The kit's current library
(revision 0.1.4) has the same cells with wider pin capacitance ranges, and
with it the released chip missed setup at the slow corner (run views-5).

kit-liberty-1 (the released chip)
---------------------------------

The chip after the hot-spot stage was rebuilt by `make hotspot` of
f2df201 from an empty build folder on 8 threads. Sign-off's slack check
on it (`signoff run --only parasitics,slack`) gave setup +0.069842 ns and
hold +0.11469 ns, the figures of release 1.0. scripts/start_paths.tcl then
timed it at the slow corner with sign-off's parasitics
(parasitics/slow_1p08V_125C.spef of that run), once with each Liberty, in
func and bist, one session each.

========  ===============  ===============
Mode      Flow's Liberty   Kit's Liberty
========  ===============  ===============
func      +0.070 ns        -0.089 ns, TNS -1.188 ns, 31 endpoints
bist      +0.070 ns        -0.089 ns, TNS -1.188 ns, 31 endpoints
========  ===============  ===============

bist gives the same ten worst paths as func. The worst ten with the kit's
Liberty, all from the datapath reset register::

  u_core.u_cand_row.count_q[100]$_DFFE_PN0P_/D  9.462  9.550  -0.089 (VIOLATED)
  u_core.u_cand_row.count_q[99]$_DFFE_PN0P_/D   9.459  9.546  -0.087 (VIOLATED)
  u_core.u_cand_row.count_q[101]$_DFFE_PN0P_/D  9.463  9.548  -0.085 (VIOLATED)
  u_core.u_cand_col.count_q[356]$_DFFE_PN0P_/D  9.468  9.537  -0.070 (VIOLATED)
  u_core.u_cand_row.count_q[339]$_DFFE_PN0P_/D  9.447  9.517  -0.070 (VIOLATED)
  u_core.u_cand_row.next_read_group_q[36]$_DFFE_PN0N_/D  9.463  9.522  -0.059 (VIOLATED)
  u_core.u_cand_row.count_q[340]$_DFFE_PN0P_/D  9.459  9.518  -0.059 (VIOLATED)
  u_core.u_cand_row.count_q[341]$_DFFE_PN0P_/D  9.449  9.508  -0.059 (VIOLATED)
  u_core.u_cand_row.count_q[149]$_DFFE_PN0P_/D  9.449  9.504  -0.054 (VIOLATED)
  u_core.u_cand_col.count_q[354]$_DFFE_PN0P_/D  9.456  9.508  -0.052 (VIOLATED)

With the flow's Liberty the same ten endpoints lead, from +0.070 to
+0.114 ns.

The register u_core.u_cfg.dp_reset sits at (1,318 um, 979 um) and drives
the datapath reset of every unit. Its endpoints, with the kit's Liberty
(flow's Liberty in brackets):

=================  =========  =================  ===========================
Unit               Endpoints  Worst slack (ns)   Centroid, distance (um)
=================  =========  =================  ===========================
u_cand_row         949        -0.089 (+0.070)    680, 1,168; 827
u_cand_col         948        -0.070 (+0.089)    737, 994; 597
u_coinc            232        +0.407 (+0.554)    1,405, 1,347; 455
u_ghost            236        +0.643 (+0.799)    1,486, 1,351; 541
u_packer           188        +1.305 (+1.443)    2,211, 1,330; 1,243
u_out_fifo         77         +1.204 (+1.352)    1,918, 1,070; 691
u_out_link         35         +1.324 (+1.440)    2,205, 946; 920
=================  =========  =================  ===========================

The worst path, with the kit's Liberty::

  fanout  cap    slew   delay  time
     4    0.272  0.719  0.866  3.572 v u_core.u_cfg.dp_reset$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2    0.012  0.267  0.389  3.962 ^ _50204_/Y (sg13g2_nor2_1)
     8    0.088  0.559  0.582  4.543 ^ place21083/X (sg13g2_buf_1)
     7    0.194  0.321  0.546  5.089 ^ place21082/X (sg13g2_buf_4)
     8    0.089  0.562  0.694  5.784 ^ place21081/X (sg13g2_buf_1)
     ...  six more sg13g2_buf_1, 0.37 to 0.49 ns each
     7    0.051  0.329  0.450  8.935 ^ place21057/X (sg13g2_buf_1)
     3    0.017  0.284  0.392  9.327 v _73608_/Y (sg13g2_nand3b_1)
     1    0.004  0.151  0.224  9.550 ^ _73611_/Y (sg13g2_o21ai_1)

The register's output carries 0.27 pF at a slew of 0.72 ns, and the NOR
gate that joins the store clear feeds a chain of ten placement buffers, nine
of them the 1x size and each driving up to eight loads, so that 5.0 ns of the 7.5 ns period
goes to distributing one reset level. The same path takes 6.716 ns from
clock to data pin with the flow's Liberty and 6.844 ns with the kit's
(+0.128 ns, spread over every stage in proportion to its load), and the
clock tree adds 0.031 ns, 0.159 ns in all. The wider capacitance range is
therefore not the cause. It takes away a margin that the long reset
distribution had left at 0.070 ns.

Fix
---

The cause is the single reset register and the single store clear
register for the whole core. Each unit now takes its own copy of both
(see the specification's changes after RTL freeze), and the flow's repair
reads the kit's current Liberty at every corner. At global placement of
the new netlist (estimated parasitics, kit's Liberty, ideal clocks,
run place-7) the worst path from the reset went from +0.561 ns to
+1.313 ns, and on the routed chip before the ECO stage (the flow's own
extraction, run flow-kit-1) the worst into the row candidate store went
from +0.350 ns to +1.074 ns. The buffer chains of the placement repair
remain, but each copy now drives only its own unit's loads from next to
them.

kit-liberty-2 (the chip of flow-kit-1)
--------------------------------------

flow-kit-1 built the chip of this design by `make hotspot` from an empty
build folder on 8 threads (see the README). Sign-off's slack check on the
chip after the hot-spot stage gave setup +0.29875 ns and hold +0.11467 ns.
scripts/start_paths.tcl timed it with sign-off's parasitics of each
corner, every mode, with each Liberty.

=====  ======  ==================  ==================
Mode   Corner  Flow's Liberty      Kit's Liberty
=====  ======  ==================  ==================
func   slow    setup +0.299        setup +0.146
bist   slow    setup +0.299        setup +0.146
shift  slow    setup +2.245        setup +2.229
func   fast    hold +0.115         hold +0.094
bist   fast    hold +0.115         hold +0.094
shift  fast    hold +0.115         hold +0.094
=====  ======  ==================  ==================

Hold at the slow corner is +0.324 ns (func and bist) and +0.170 ns
(shift) with the flow's Liberty, +0.293 and +0.140 ns with the kit's. No
endpoint fails in any session. The worst setup paths with the kit's
Liberty no longer start at a reset::

  u_core.u_cfg.status_word[1]$_DFFE_PN0P_/D                 9.520  9.373  0.146 (MET)
  u_core.u_cand_col.next_read_group_q[23]$_DFFE_PN0N_/D     9.470  9.301  0.168 (MET)
  u_core.u_cand_col.next_read_group_q[25]$_DFFE_PN0N_/D     9.511  9.325  0.186 (MET)
  u_core.u_packer.pick_column_q[3]$_DFFE_PN0P_/D            9.515  9.252  0.263 (MET)

The copies of the reset, at the slow corner with the kit's Liberty:

=========================  ==============  ===========  ==================
Copy                       Place (um)      Endpoints    Worst slack (ns)
=========================  ==============  ===========  ==================
dp_reset[0], u_cand_row    1,097, 1,206    949          +0.777
dp_reset[1], u_cand_col    1,137, 971      950          +0.560
dp_reset[2], u_coinc       1,174, 1,198    232          +1.104
dp_reset[3], u_ghost       1,346, 1,145    237          +2.914
dp_reset[4], u_packer      1,983, 1,285    190          +1.712
dp_reset[5], u_out_fifo    1,680, 949      112          +2.267
=========================  ==============  ===========  ==================

The row candidate store's reset paths went from -0.089 ns on the
released chip to +0.777 ns. The chip's worst setup path with the flow's
Liberty went from +0.070 ns to +0.299 ns.

Not checked here: the views' own timing reports of the chip of
flow-kit-1 (run views-6), which read the views' OpenRCX extraction rather
than sign-off's, and the kit's typical corner, which sign-off does not
time.
