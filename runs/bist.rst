Memory BIST on the final netlist
================================

The BIST simulation of the hand-off starts and reads the memory BIST
through the downlink alone, on the routed chip's netlist. ``make
bist-final`` writes the netlist of the final database (BIST_ODB, by
default the hot-spot variant's 6_final.odb) with the project's netlist script,
which leaves out the cells without a signal pin. Verilator builds the testbench around it with the
standard-cell and pad models written from the kit's Liberty, the project's
clock-gate models and the kit's SRAM models, and runs the bench's bist
test. A wrapper around the bench (scripts/bist_final.sv) decodes every
BIST_STATUS word on the output link and prints the result of each SRAM
once per test. The log is kept as $(VIEWS)/bist/bist_final.log.

The target fails unless the log holds the bench's BENCH PASS line, two
BIST results, and a pass of each of the 14 SRAMs of the netlist in both.
A missing log, a time-out of 900 s or a crash fails it as well. It also
fails when the build reads a file of rtl/ or when a module of the RTL is a
cell type of the netlist, so the design under test is the netlist alone.
The bench needs no package or wrapper of the RTL.

bist-1 (flow and bench of 18fea22, sign-off build of 2a47d8c)
-------------------------------------------------------------

The run read the database of the sign-off build of the current main
(commit 2a47d8c, whose flow, bench and RTL are those of 18fea22), at
``<build>/flow/results/ihp-sg13g2/roc_chip/eco/6_final.odb``, where
``<build>`` is the build folder of that sign-off run. The netlist
written from it is ``$(VIEWS)/bist/roc_chip.v`` with 54,414 cell
instances, 14 SRAMs and the signal pads included. The target and its
wrapper were in the working tree and not yet committed.

Packets
^^^^^^^

Every packet is a 40-bit downlink packet as given in the Karachi-ROC
interface, section Downlink, and the registers are those of its section
Registers. The bench sends these in order after rst_n and a read of ID,
with isolated particles on both ports from step 2 on. The data of a read
is a word of the bench's pseudo-random sequence, and the CRC covers it,
so the bits of a read packet change from read to read.

====  ======  ============  ======  ============  ===========================
Step  Opcode  Register      Data    Bits (hex)    Purpose and reply
====  ======  ============  ======  ============  ===========================
1     read    0x0B          random  E20B...       BIST_STATUS before any
                                                  test, reads 0x0000
2     write   0x06          0x0000  E10600006B    new WINDOW_1, which step 3
                                                  leaves inactive
3     write   0x01          0x0004  E101000461    BIST_START
4     read    0x0B          random  E20B...       20 reads of 0x4000, then
                                                  0x8000
5     write   0x01          0x0004  E101000461    BIST_START after the fourth
                                                  read of step 4, ignored
6     write   0x06          0x0097  E106009787    WINDOW_1 back to reset
7     write   0x04          0x0028  E104002865    new LATENCY
8     write   0x01          0x0005  E101000566    APPLY and BIST_START in
                                                  one write
9     read    0x0B          random  E20B...       as step 4, with step 5
                                                  repeated
10    read    0x20 to 0x44  random  E220...       counters of the bench's
                                                  segment check
11    read    0x0B, 0x04    random  E20B..., ...  0x8000 and 0x0028 at the
                                                  end of the run
====  ======  ============  ======  ============  ===========================

The reply to a read is a status word on the output link with the address
in bits 23:16 and the value in bits 15:0. BIST_STATUS carries done in bit
15, running in bit 14 and the fail flags in bits 13:0, as the interface
gives in sections Registers and Memory BIST.

Results
^^^^^^^

Both tests ended with BIST_STATUS 0x8000. The bench's own checks passed
as well, among them done within 2,600 core cycles of the take and the
particles after each test matched against the model (343 points, none
lost).

===  ==============================================  ========  ======  ======
Bit  SRAM                                            Macro     Test 1  Test 2
===  ==============================================  ========  ======  ======
0    u_core.u_cand_row.g_slot[0].u_sram.u_macro      256x16    pass    pass
1    u_core.u_cand_row.g_slot[1].u_sram.u_macro      256x16    pass    pass
2    u_core.u_cand_row.g_slot[2].u_sram.u_macro      256x16    pass    pass
3    u_core.u_cand_row.g_slot[3].u_sram.u_macro      256x16    pass    pass
4    u_core.u_cand_row.g_slot[4].u_sram.u_macro      256x16    pass    pass
5    u_core.u_cand_row.g_slot[5].u_sram.u_macro      256x16    pass    pass
6    u_core.u_cand_col.g_slot[0].u_sram.u_macro      256x16    pass    pass
7    u_core.u_cand_col.g_slot[1].u_sram.u_macro      256x16    pass    pass
8    u_core.u_cand_col.g_slot[2].u_sram.u_macro      256x16    pass    pass
9    u_core.u_cand_col.g_slot[3].u_sram.u_macro      256x16    pass    pass
10   u_core.u_cand_col.g_slot[4].u_sram.u_macro      256x16    pass    pass
11   u_core.u_cand_col.g_slot[5].u_sram.u_macro      256x16    pass    pass
12   u_core.u_out_fifo.u_bank0.u_macro               256x32    pass    pass
13   u_core.u_out_fifo.u_bank1.u_macro               256x32    pass    pass
===  ==============================================  ========  ======  ======

Lines of the log::

  6841.7 ns: write 01 0004
  7641.7 ns: read 0b 4000, status word at 7717.5 ns
  bist_final: BIST_STATUS 8000 at 26497.5 ns
  bist_final: u_core.u_cand_row.g_slot[0].u_sram.u_macro   PASS
  ...
  bist_final: u_core.u_out_fifo.u_bank1.u_macro            PASS
  26401.7 ns: read 0b 8000, status word at 26482.5 ns
  33401.7 ns: write 01 0005
  bist_final: BIST_STATUS 8000 at 53062.5 ns
  52961.7 ns: read 0b 8000, status word at 53047.5 ns
  segment at 60766.2 ns: 3687 row and 3687 column hits, 382 expected points (299 certain), 343 points and 0 loss words received, 343 matched, 0 lost
  82241.7 ns: read 0b 8000, status word at 82327.5 ns
  BENCH PASS
  bist_final: all 14 srams pass on the final netlist

Delays
^^^^^^

The simulation is zero delay. The standard-cell and pad models written
from Liberty carry no delays, the clock-gate models none, and the kit's
SRAM models are compiled with FUNCTIONAL defined, which selects their
behavioural core without the specify block. The core clock runs at
7.5 ns, so the test runs at speed in cycles but not in timing. No SDF was
annotated. Verilator does not read SDF, and Icarus 13.0, which does,
stops on syntax errors in the bench package, so the setup and hold of the
BIST paths rest on sign-off's static timing in mode bist.

Run time
^^^^^^^^

The target took 316 s of wall time. Writing the netlist took 3 s, the
Verilator build 309 s on two threads (51 s to convert, 252 s to compile)
and the simulation of 83 us of chip time 3.5 s.

Failing case
^^^^^^^^^^^^

``make bist-final-cases`` ties data-out bit 5 of row slot 2
(u_core.u_cand_row.g_slot[2].u_sram.u_macro) low with a tie cell in a copy
of the database, and runs the same simulation and the same verdict on it.
The verdict must fail and name that SRAM alone. In bist-1 it did. The fail
flag was set while the first test still ran, the bench stopped at its
error limit after 31 us of chip time, and the case took 299 s::

  12881.7 ns: read 0b 4004, status word at 12967.5 ns
  ERROR 12986.250 ns: BIST_STATUS reads 4004 during BIST, expected 4000 or 8000
  bist_final: BIST_STATUS 8004 at 26497.5 ns
  bist_final: u_core.u_cand_row.g_slot[2].u_sram.u_macro   FAIL
  BENCH FAIL
  bist_final: FAIL no BENCH PASS line
  bist_final: FAIL 1 BIST results, not 2
  bist_final: FAIL u_core.u_cand_row.g_slot[2].u_sram.u_macro passed 0 of 1

The other 13 SRAMs passed in that run.

Not covered
^^^^^^^^^^^

The result rests on the kit's behavioural SRAM model, so it shows that
the BIST logic, its wiring to the macros' BIST ports and the downlink and
output link of the netlist work, not that the arrays of silicon would
pass. No corner was simulated with delays. ``make signoff`` runs the
failing case and, through ``make views``, the target itself.

bist-2 (the chip after the hot-spot stage, commit 3be9a1d)
-----------------------------------------------------------

The same target on the database of hotspot-1, whose logic is that of
bist-1's database with 49 clock buffers moved and their nets routed
again. Its log::

  bist_final: BIST_STATUS 8000 at 26497.5 ns
  bist_final: BIST_STATUS 8000 at 53062.5 ns
  BENCH PASS
  bist_final: all 14 srams pass on the final netlist

Every SRAM passed both tests. The target took 7 minutes 12 seconds with
two other sign-off runs on the machine.

views-3 (the chip of hotspot-2, commit eb04933)
-----------------------------------------------

``make views`` ran the target again on the database of hotspot-2, whose
netlist equals hotspot-1's (the stage of eb04933 changed only where its
straps end). Its log, build/views/bist/bist_final.log, and the target's
last line::

  bist_final: BIST_STATUS 8000 at 26497.5 ns
  bist_final: BIST_STATUS 8000 at 53062.5 ns
  BENCH PASS
  bist_final: all 14 srams pass on the final netlist

Every SRAM passed both tests, and the failing case (checks-8) named the
one SRAM whose output it tied.
