The AXI handshake mend
======================

The AXI slave handed a write to the register file at the edge at which it raised ``awready``
and ``wready``, one ``axi_clk`` cycle before the W handshake. An AXI reset that falls in that
cycle drops the master's valids, but the synchronized reset reaches the register file two
``clk`` edges after the pin, so the write was still taken. Every design from the frozen one to
release 3.0 had the fault. Releases 1.1 to 3.0 now carry the mend (``eco/axi_handshake.patch``),
each as an ECO on its released layout. This record gives the cause, the test, the mend's three
versions, the layouts and the sign-off of each release.

The test
--------

The bench's ``axi_reset_cut`` run (``tb/atic_bench_v3.svh``) offers a ``CTRL`` write of
``TABLE_WRITE`` for word 229 with a window word that differs from the stored one, lets the slave
raise its readies at edge X, drops ``s_axi_aresetn`` before the next ``clk`` edge for four
``axi_clk`` edges, and 40 cycles later looks up word 229. It does the same to a
``TABLE_CLEAR``, a window word, ``IRQ_ENABLE`` and ``ARM_UPPER``. On the frozen design::

   ERROR at edge 1151: AXI reset cut of a TABLE_WRITE: lookup of index 229 returned
   db1ab02e..., expected the word stored before the cut 9cdba832...

and six more errors follow (``TABLE_DONE`` set, two words cleared by the cut ``TABLE_CLEAR``,
``TABLE_BUSY``, ``IRQ_ENABLE`` and ``ARMED``). Release 1.0 fails the same way. The bench has at
most twelve runs, so the ``clear`` and ``lookup_rule`` tests share the run
``clear_and_lookup_rule``.

The mend
--------

The slave now toggles its request at the handshake edge, and its raised readies count as busy,
so a transfer whose valids fall first is dropped with no response. The register file takes
each request one ``axi_clk`` cycle later than before. The release patch's bench hunk counts the
timed tests from that edge; on release 1.1's unmended RTL that bench fails 7 of 12 runs, each by
two edges (``irq for TABLE_DONE rose at edge 12884, expected 12886``).

The slave's unit bench (``tests/unit``), extended to run on both slaves, found a fault in the
first version: a core reset flag seen at the handshake edge clears the request that the
handshake sends while the slave is not yet waiting, so at the next edge the ack equalled the
toggle and the transfer was answered OKAY without reaching the register file. The frozen slave
answers that case with SLVERR. The second version answered such a transfer at the handshake
edge itself, from a term of the handshake in the answer. That term put the AXI valids in front
of the enables of ``rdata`` and ``resp``, and the grade's ECO missed setup by 89.9 ps on
``s_axi_wvalid`` to ``u_axi_slave.rdata[9]``. The third version keeps the fact in a register
(``flagged``) and answers one edge later with SLVERR. Its ECO on release 2.1 missed setup by
7.3 ps on ``s_axi_wvalid`` to ``u_axi_slave.req_wstrb_q[1]``: the fields' enable, the take of a
transfer, now also read the raised readies, and the patch's copy of its driver (an ``AO21x2``)
drove the 47 field registers with a slew of 285 ps; repair could not legalize a larger cell
between the locked ones. In the fourth version, released, the fields follow the bus while the
slave is idle, so their enable comes from registers alone, and only the choice between the write
and read address reads the valids. The register file reads the fields only while a request is
pending, and they stand at the edge that takes the transfer as before. The unit bench passes on
seeds 1 to 3 with the third and fourth versions, and failed on seeds 1 to 3 with the first.

The layouts
-----------

A new run of the grade from the mended RTL missed setup at route by 5.5 ps (``axi_clk_en`` to
``u_registers.window[108]``, all cells SLVT but the flop), and a new run of release 2.1 came to
+4.0 ps, where the released layouts had closed. So each release keeps its signed-off layout and
takes the mend as an ECO through release 1.0's ECO stages (``eco/handshake.mk``). The released
layouts, rebuilt from the unmended sources, gave their final DEFs byte for byte:

============== =========================== ========================
start          build folder                final DEF, sha256
============== =========================== ========================
release 1.1    ``build/metal``             ``c7610e547e7e...``
release 2.0    ``build/grade_base``        ``285cb33d6fda...``
release 2.1    ``build/lowpower_base``     ``f2ec98e37d59...``
release 3.0    ``build/table256_base``     ``814476c2d030...``
============== =========================== ========================

Each ECO compares the start layout's netlist with a synthesis of the mended RTL, registers paired
by name and every compare point judged alone, and copies the new logic of the 88 points that
differ: the slave's request fields, its transfer state and the new register ``flagged``. The
patch (``eco/handshake_patch.tcl``, ``grade/``, ``lowpower/`` and ``table256/handshake_patch.tcl``)
names its cells ``hs_`` so that release 1.0's ``eco_`` cells stay start cells. Release 1.1's and
2.0's patched netlists were proved equal to the mended RTL. For release 2.1 that proof ended
INCONCLUSIVE after 1,078 s (no relation between the registers, with its clock gates and data
holds), so releases 2.1 and 3.0 prove the patched netlist equal to the mended synthesis at every
compare point instead, with eqcheck's control rule off: the clock gate copies that the layout
split by place are merged into the gate that they copy, which leaves their enable logic reading
registers that no gate of the synthesis reads, and with the rule on that ended undecided
(``control-hazard`` on ``u_capture.decision_in[1]``). The new register joins one of the
shortest scan chains; start cells stay locked, and repair works on the new cells with a setup
margin of 10 ps. Flow figures after each ECO's route, with extracted wires:

=========== ============================ ============= ================== ================
release     patch                        placed within setup, hold (ps)   repair cells
=========== ============================ ============= ================== ================
1.1         93 cells, 1 register added,  3.6 um        +11.2, +7.3        40
            56 removed
2.0         155 cells, 1 register added, 2.7 um        +13.5, +11.6       9
            98 removed
2.1         113 cells, 1 register added, 2.7 um        +9.1, +2.8         20
            72 removed
3.0         123 cells, 1 register added, 3.7 um        +13.3, +5.6        10
            68 removed
=========== ============================ ============= ================== ================

Three faults of the ECO scripts showed on the way, and each is mended in them:

* The first release 1.1 patch removed ``s_axi_wvalid``'s input buffer, whose old loads had all
  gone, while the new logic read its output; the proof failed on an undriven net. Frozen nets that
  the added cells read now stay live.
* Release 2.1's and 3.0's patches moved a pin onto ``s_axi_wdata[7]`` and ``[24]`` themselves,
  since hold repair had put a buffer named ``hold*`` on those ports in place of the port buffer,
  and sign-off's electrical check failed (a port meets logic with no buffer). The patch now hangs
  such logic on the hold buffer.
* eqcheck's compare left 6 to 106 points undecided under load with 4 threads and a 1,800 s
  budget, which the patch would have copied as differing (934 cells in place of 97 on release
  3.0). It now runs on 8 threads with 7,200 s and fails on any undecided point; none was left
  in the runs of this record.

The metal change's layout, release 1.0's and the frozen design's final DEFs stayed byte for byte
through these script changes (``f4ff9f8f0803``, ``eca4645860c1``, ``c7610e547e7e``), and so did
the parity patch (``eco/netlist_patch.tcl``).

Sign-off
--------

Each release's whole sign-off ran with ``--record`` on the layouts of commit ``828022a`` (their
views and ``runs/signoff.csv`` rows are in it), beside the others in this checkout, and the
project's own checks of each layout followed (``make handshake-check-final``,
``grade-check-final``, ``lp-check-final``, ``t256-check-final``): every chain shifts flush, the
scan view, reset, views and bump feed checks pass, and release 1.1's final netlist is proved
equal to its RTL. All four ended in SIGNOFF PASS, 30 checks passed, with antenna, levels, faults
and record not applicable (record, since the run wrote the figures).

=============================== ============== ============== ============== ==============
figure                          release 1.1    release 2.0    release 2.1    release 3.0
=============================== ============== ============== ============== ==============
setup WNS at SS, ``func``       +18.4 ps       +14.1 ps       +12.1 ps       +17.5 ps
(before the mend)               (+13.7 ps)     (+14.4 ps)     (+12.1 ps)     (+17.5 ps)
hold WNS, FF                    +0.3 ps        +8.9 ps        +1.7 ps        +3.8 ps
(before the mend)               (+3.7 ps)      (+12.8 ps)     (+9.6 ps)      (+5.1 ps)
cells added, removed by the ECO 134, 56        165, 98        134, 72        134, 68
nets rerouted                   374            456            388            411
power on the workload, TT       95.02 mW       70.74 mW       63.64 mW       62.06 mW
static drop, VDD and VSS        2.60%, 2.71%   1.95%, 1.66%   1.63%, 1.54%   1.76%, 1.64%
utilization (own check), SLVT   53.5%, 10.0%   52.4%, 13.8%   53.2%, 13.1%   51.5%, 14.9%
scan flops, longest chain       6,219, 223     6,219, 223     6,222, 223     6,222, 223
mutants caught, all and control 100%, 95%      100%, 95%      100%, 90%      100%, 90%
=============================== ============== ============== ============== ==============

The worst hold of releases 1.1 and 2.1 moved onto the mend's own paths in ``shift`` at FF, where
the AXI inputs have no input delay: ``s_axi_arvalid`` to ``u_axi_slave.read_ready`` (+0.33 ps)
and ``s_axi_wvalid`` to ``u_axi_slave.write_ready`` (+1.69 ps). The ECO repairs hold with no
margin, as release 1.0's did, so these stand under the flow's 10 ps aim. Sign-off counts 40, 9, 20
and 10 cells more than the patches add: the repair and isolation buffers of each ECO's route.

What was not run or stays open
------------------------------

* The frozen design and release 1.0 keep the fault. Their bench, netlist simulation and mutant
  checks fail ``axi_reset_cut`` (``tb/pending``). Their coverage check failed too at the time of
  this record, since it needs every run to pass and the locked list then had no coverage row, so
  CI ran their benches without coverage; the coverage rows and their runs since are in
  ``runs/ci.rst`` (Coverage of the frozen design and release 1.0). Their layouts did not change.
* The planted faults of the assertion harness (``make check-assertions-faults``) were not run on
  the new set of bench runs.
* No release run from a clean clone was made of the mended releases; CI ran on a clean clone
  (``runs/ci.rst``).
* ``ID`` still reads version 2 in releases 1.1 to 3.0, so software can't tell a mended build
  from the first one.
* Release 2.1's and 3.0's patched netlists are proved against the mended synthesis with the
  control rule off, not against the RTL; sign-off's ``rtl`` check relates their final netlists
  to the RTL.
* Twice under load (CI beside three sign-offs), the ECO stages' proof by eqcheck exited 2 while
  its log gave the verdict EQUIVALENT, for release 1.0's and the metal change's netlists; make
  stopped there, and the same proof passed when run again. The cause was not found.
