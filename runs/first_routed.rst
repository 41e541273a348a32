First routed design and first sign-off
======================================

The layout flow reached GDS for the first time at commit ``0d2cbe2``: clock tree
(``7_cts``), global route (``8_grt``), filler and detailed route (``9_route``), the final
database, DEF and netlist, and the GDS. ``make gds`` from a clean checkout of that commit
took 1 min 39 s on 8 threads, synthesis included, and the whole sign-off 11 minutes on 10
cores. The bench (``tb/atic_tb.sv``) was not committed yet, so every check that runs it
failed at once.

Flow
----

Both corners are timed together from the clock tree on. The tree has one root, LVT
buffers and a 20 ps bound on skew; its latency came out at 256 to 266 ps at the slow
corner, and the gated AXI branch within 10 ps of the core clock's mean. Each SRAM clock
pin is taken off the net before the tree and then gets a buffer of its own, driven from
two levels above the leaf driver nearest to it. In trials before the commit (on a working
tree whose RTL also moved between them), a buffer one level above the leaf clocked the
macros about 40 ps after their registers, and hold repair after the tree put in about
2,000 buffers, most of them on SRAM inputs; two levels up it put in about 460. Global route
had no overflow, and detailed route ended with no violation after pins were moved off the
M5 and M6 straps at the die edge (16 violations before, all pins against straps).

First sign-off
--------------

Verdict at ``0d2cbe2``::

   FAIL  electrical   12 of 13 items passed, 257 s
           fail port_buffers: 57 ports meet logic with no buffer or pad between: det_valid, fe_valid, lookup_valid, rst_n, s_axi_araddr[10] and 52 more
   PASS  slack        36 of 36 items passed, 259 s
   PASS  clocks       13 of 13 items passed, 638 s
   PASS  drc          3 of 3 items passed, 679 s
   SIGNOFF FAIL atic (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, LVS, DRC, grid, macros, equivalence, the RTL check, crossings and every timing
check but ``electrical`` passed. The project's target check read the routed utilization at
44.5%, short of 52 +/- 2%.

Causes and fixes
----------------

**Port buffers.** Placement did not buffer the ports, and repair had left 57 of them
driving logic directly. Placement now runs ``buffer_ports`` on inputs and outputs before
timing-driven placement (``7938aa8``); 125 input and 327 output buffers went in.

**Utilization.** The floorplan took 1.3 times the synthesized cell area (5,689 um2) for
scan, tree and repair; routing measured 6,652 um2, a factor of 1.17. The floorplan also
counted each macro's whole halo, while the halos of macros flush with an edge lie partly
outside the core (763 um2 of 14,591). The outline now comes from the factor 1.17 and from
the halos inside the core, worked out again once the macros stand (``4e9f661``): the core
went from 120.0 x 239.8 um to 119.6 x 222.5 um.

**A broken scan chain.** On the first build of the new outline the target check found chain
10 ending after 20 of its 223 flops. Repair had put a ``CKINVDCx20`` (a clock inverter)
between two flops of the chain, which the chain trace did not take for an inverter. The
chain itself was whole. Clock inverters are now kept out of data repair (``7938aa8``), and
the trace follows them too.

**IR drop.** The flow's own drop estimate, added with this run, read 9.2% on the grid of
``0d2cbe2`` at an input activity of 0.2; see the record of the power grid. M8 straps now
stand over every pair of M6 straps (``557e295``).

Second sign-off
---------------

At ``557e295`` (with the carry-save filter sum of ``078e5e0`` in the RTL) every layout,
timing and logic check passed::

   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  routing      6 of 6 items passed, 205 s
   PASS  clocks       13 of 13 items passed, 334 s
   PASS  drc          3 of 3 items passed, 389 s
           note: 53204 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL atic (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

What still fails needs the committed bench (design, bench, coverage, mutants, gatesim,
power, ir, goals) or a recorded run (record); each stands in ``signoff/pending``. ``make
check-final`` passed on the same build: all 28 chains shift, no control output is unknown
after reset, utilization 51.7%, SLVT 9.0%.

=========================== ======================= =======================
figure (sign-off)           ``0d2cbe2``             ``557e295``
=========================== ======================= =======================
core, um                    120.0 x 239.8           119.6 x 222.5
utilization (target check)  44.5%                   51.7%
setup WNS func SS, ps       +31.2                   +25.6
setup WNS func FF, ps       +250.7                  +229.2
hold WNS func FF, ps        +3.2                    +8.1
hold WNS shift FF, ps       +3.2                    +5.4
setup WNS shift SS, ps      +467.1                  +410.8
clock skew, ps              16.2                    37.9
port skew, ps               7.7                     24.4
router violations, DRC      0, 0                    0, 0
placed cells                44,144                  44,625
wire length, mm             330                     341
ports without a buffer      57                      0
=========================== ======================= =======================

Port skew is the farthest register on a port path from its clock's mean arrival, against a
limit of 30 ps. It grew with the smaller core and is the thinnest margin left. Slack on
paths that touch the SRAMs rests on their typical-only views and is an estimate.
