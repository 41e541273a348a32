Spare cells
===========

The plan keeps room for a later logic change, and the layout had no spare cells for it. From
this run on, the placement stage puts a group of 13 spare cells (two each of XOR2, XNOR2,
NAND2, NOR2 and INV, one AOI22, one OAI22 and one BUF, all RVT at drive 1 or 2) with a
tie-low cell of its own on a 20 um grid, right after global placement. Points under a macro or
its halo are skipped, which leaves 28 groups (364 spare cells and 28 tie cells, 43 um2). The cells and their tie nets are
dont_touch, so repair leaves them as they are, and detailed placement moves each to a free
site.

Both layouts were built from a clean build folder on the same RTL, the second at commit
``ca6b1f4``, and signed off whole (16.5 minutes for the one with spares). The layout checks
all passed on both; the bench, coverage, mutants and gatesim checks failed on both because
of the ``lookup_rule`` run, which the layout does not change.

============================ ================== ==================
figure                       without spares     with spares
============================ ================== ==================
setup WNS func SS, ps        +25.7              +32.9
hold WNS (worst mode), ps    +9.0               +9.3
cell area (sign-off), um2    6,490              6,532
utilization (target check)   51.8%              52.1%
SLVT share of cells          9.0%               11.1%
workload power at TT, mW     94.8               94.9
router DRC, deck DRC         0, pass            0, pass
global-route overflow        0                  2 tracks
============================ ================== ==================

The target check (``make check-final``) on the layout with spares: utilization 52.1% (6,657 of
12,783 um2), SLVT 11.1% (4,998 of 45,031 cells), 28 chains with the longest at 220 flops, and
the scan shift and four-state reset simulations passed. The hand-off LEF has 1,991 M7 shapes,
none on a reserved stripe.

The SLVT share rose by two points although slack grew. The placement moved, so repair met
different paths; nothing here says that the spares caused it, and it is well inside its limit.

With spares, the global route ends with two gcell edges one track over the capacity that
the 25% derating leaves (the tightest near (92, 119) um, at the tap table), with real tracks
free on both. The table counts them as overflow, although detailed routing cleared them. The
layout without spares ended at none.

To see whether the spares caused the overflow, a trial also kept every group 15 um clear of
the macros' pin edges, which removed the eight groups in the column beside the tap table (20
groups left). The global route still ended with two edges one track over, now at (95, 130)
um where no spare stands, and the flow's setup slack after routing fell from +26.0 to +19.0
ps. The overflow comes from the tap table's pin column, not from the spares, so the trial
was dropped and the 20 um grid without the extra clearance stays.
