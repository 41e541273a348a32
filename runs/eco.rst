Tap-word parity as an ECO
=========================

The parity change (``eco/parity.patch`` against the frozen RTL) was made by ``make eco`` on the
frozen design's final database, rebuilt from committed files. The stage is scripted end to
end: synthesis of the new RTL with the frozen script and constraints, the compare, the netlist
patch, the proof, placement, scan, clock, repair and an incremental route. Figures below are
from the build of commit ``87045d5`` and from the sign-off runs named with them.

Compare and netlist patch
-------------------------

The frozen layout's netlist, with the 71 new registers standing in with their data pins tied
low so that every register has a partner, was compared against the new synthesis with
registers paired by name and every compare point judged alone. 341 points differ: the data
pins of the 71 new registers, of the 256 read-register bits (whose enable now also takes the
calibration read), of 12 bits of the register file's read data and of ``irq``'s register, and
the bit-255 data pin of the second table macro.

``eco/netlist_patch.py`` walks the two fan-ins side by side from each such point. Of the frozen
nets asked to change, 275 kept their driver and had their inputs followed, 20 were
driven anew by a copy of the new logic (the read register's enable among them, so the 256
read-register multiplexers stayed as they were), and on 24 only the asking pins moved. The
patch (``eco/netlist_patch.tcl``, rebuilt and compared by the ECO sign-off) adds 1,403 cells
and 71 registers, removes 98 frozen cells left without a load and reconnects 64 frozen pins.
The patched netlist was proved equal to the new RTL before any cell was placed
(``build/eco/checks/1_netlist/equivalence``, 29 s), and the final netlist again by ``make
eco-check-final``.

An earlier form of the patch copied each point's whole cone. It added 199 more multiplexer
cells at the read register, in the table's pin column, which finding E3 of the review rules
out.

Placement, scan and clock
-------------------------

Fill was removed, every start cell locked, and each new cell started at the mean of the pins
it connects to; cells bound for the table's pin column started 6 um west of it. Legalization
moved no cell more than 13.3 um from its start. The 71 new flops became scan flops on the
clock leaf and scan enable of the nearest frozen flop of their clock domain, and each went in
front of the nearest flop of one of the shortest chains: the chains went from 220 (longest) to
223, and every chain still flushes (``make eco-check-final``). No spare cell was used: free
sites lay within 13.3 um of every new cell's start, and the spares stay for metal-only changes.

Route and repair
----------------

The wires of the 1,047 nets that the change touched were removed, and those nets were routed
globally and then in detail, with every other wire kept. On the extracted layout two kinds of
path failed:

=============================================== =========== ================================
endpoint                                        setup (ps)  cause
=============================================== =========== ================================
``u_tap_table.commit_parity``                   -307.6      new tree of full adders over
                                                            the candidate word
``u_registers.response_data_q[8]`` and 11 more  -223.0      new register read multiplexer
correlator products from the tap registers      -11.2       the candidate tree's load on the
                                                            tap registers' outputs
=============================================== =========== ================================

The frozen paths failed only through the new loads on their nets. So where a frozen net that
now also feeds new cells had less than 60 ps of slack, its new loads moved behind a buffer of
their own (184 nets). Repair then ran on the extracted wires with every start cell locked and
untouchable, a setup margin of 15 ps (below the frozen layout's own worst of 26 ps, so no
untouched path qualifies) and no hold margin. It added 3 cells and sized new ones, and the
flow's own timing ended at +5.6 ps setup and +6.4 ps hold. An earlier repair that judged
timing on global-route estimates added 250 cells, swapped pins of 30 frozen cells and put
hold buffers on frozen scan paths, because the estimates read the frozen paths worse than
they are; that version was dropped.

The incremental global route reports congestion on 38 gcell edges round x = 87 to 90 um,
y = 104 to 130 um (the partial-parity trees west of the read register), against one on the
frozen layout; detailed routing ended with no violation.

Sign-off of the ECO layout
--------------------------

Run ``so_eco3`` (``signoff run signoff/atic_eco.toml --only logic,timing,layout,decks``) on the
build of commit ``87045d5`` passed every check that it ran but power and IR, whose workload
still came from the frozen bench. With the parity runs in the patch, the whole sign-off of
the same layout (run ``so_eco_rec``, commit ``b8c0de8``, recorded) ended in SIGNOFF PASS: 12
bench runs at RTL and on both netlists, 722 of 722 lines and 326 of 326 branches, mutants 30
of 30 and 19 of 20, VDD 2.60% and VSS 2.71% of IR drop at the bump feed, 95.0 mW (20.3 mW in
the cells, 74.7 mW counted for the SRAMs, see ``soc_feed.rst``).

=========================================== =================== ===================
figure                                      frozen              ECO
=========================================== =================== ===================
setup WNS, func SS                          +33.3 ps            +13.7 ps
setup WNS, func TT / FF                     +177.1 / +237.5 ps  +162.4 / +227.7 ps
setup WNS, shift SS                         +414.0 ps           +414.0 ps
hold WNS, func SS / TT / FF                 +26.5 / +11.4 /     +22.0 / +11.6 /
                                            +3.4 ps             +3.7 ps
port register skew, clk / axi_clk (SS)      10.8 / 3.5 ps       10.1 / 3.6 ps
standard-cell area                          6,544.7 um2         6,713.0 um2
cells added / removed / resized / moved     --                  1,661 / 98 / 0 / 0
nets rerouted                               --                  3,116
router violations, DRC deck, LVS            0, pass, pass       0, pass, pass
utilization (project's check)               52.2%               53.5%
=========================================== =================== ===================

The worst setup path of the ECO is the frozen one from ``u_tap_update.tap[13].value[2]`` to a
correlator product, 19.6 ps slower than before through its isolation buffer's input. The
frozen table kept pins, pin order, outline and the placement of every start cell, with the 98
removed cells listed.

Table paths (``scripts/table_paths.tcl``, the flow's own timing at SS on extracted wires, so
estimates):

=================================== =============== ===============
path                                frozen          ECO
=================================== =============== ===============
write data to macro 0, worst        +242.0 ps       +220.7 ps
write data to macro 1, worst        +147.6 ps       +133.9 ps
bit 255 write data                  +340.1 ps       +543.9 ps
read data from macro 0, worst       +656.1 ps       +655.5 ps
read data from macro 1, worst       +683.7 ps       +685.0 ps
=================================== =============== ===============

Bit 255 now comes from a register (E1), and the read paths keep their slack, since the
checker hangs on the read register and not on the macros' outputs (E3).
