1.2 GHz grade: first full pass
==============================

The grade's layout of commit ``194ae55`` (``make grade-views``: synthesis at 833 ps, the
taller outline, scan, clock tree, route, GDS and views, in ``build/grade``) went through the
whole sign-off, ``signoff run signoff/atic_1g2.toml``, in both modes. The run took 27.5
minutes beside the four drop runs of ``grade_power_grid.rst``. It ended in SIGNOFF FAIL with
29 checks passed, ``ir`` failed and ``record`` in error, and antenna, levels and faults not
applicable::

   FAIL  ir           0 of 2 items passed, 1649 s
           fail drop/VDD: 3.0156 % (at most 3), 21.1 mV at clock_sram_buffer_8 (21.978, 112.59)
           fail drop/VSS: 3.1934 % (at most 3), 22.4 mV at clock_sram_buffer_9 (19.008, 228.96)
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for atic_1g2: run once with --record, and commit it
   SIGNOFF FAIL atic_1g2 (not signed off): 29 passed; failed: ir, record; not applicable: antenna, levels, faults

Both misses stand in ``signoff/pending``. The project's own checks of the routed grade
(``make grade-check-final``: scan shift of all 28 chains, the scan chain view against the
netlist, four-state reset of the synthesized and routed netlists, utilization, SLVT and chain
targets, the reserved M7 in the LEF, and the feed file against the layout) passed.

Figures
-------

Release 1.1's figures are those of its recorded sign-off (``so_metal_rec2``), at 1,000 ps.

================================== ===================== =====================
figure                             release 1.1           grade, first pass
================================== ===================== =====================
clock                              1,000 ps              833 ps
setup WNS, ``func`` SS / TT / FF   +13.7 ps at SS        +9.3 / +83.3 / +119.1 ps
setup WNS, ``shift`` SS / TT / FF  +414 ps at SS         +359.3 / +377.8 / +388.7 ps
hold WNS, ``func`` SS / TT / FF    --                    +24.3 / +13.3 / +6.3 ps
hold WNS, ``shift`` SS / TT / FF   +3.7 ps at FF         +24.3 / +13.3 / +4.8 ps
port register skew to the mean     10.1 ps               10.6 ps
clock arrival at the flops, SS     256 ps                271 ps
static drop, nominal feed          VDD 2.60%, VSS 2.71%  VDD 3.02%, VSS 3.19%
power (workload, TT, estimate)     95.05 mW              114.45 mW
of which SRAMs                     74.75 mW              89.37 mW
of which cells                     20.30 mW              25.08 mW
cell area (sign-off)               6,713 um2             6,903 um2
utilization, 1.5 um halos          53.5%                 51.9% (7,031 of 13,558 um2)
SLVT share of cells                10.0%                 13.6%
scan chains                        28, longest 223       28, longest 223 (6,218 flops)
cells after synthesis              40,814                41,961
cells placed (sign-off)            --                    47,853
die area                           26,611 um2            27,386 um2
router and deck DRC                0, pass               0, pass
pass cycles, lookup cycles         4,125, 4              4,125, 4
coverage, lines and branches       100%, 100%            100%, 100%
mutants, all and control           100%, 95%             100%, 95%
================================== ===================== =====================

Utilization is the specification's measure, from ``make grade-check-final``; sign-off's own
figure (``utilisation_pct``, 68.0%) counts another area and is not the specification's. The
SRAM power is sign-off's, the SRAM views' own power with the grade's specification figures
(2.4, 1.44 and 4.2 mW) added, so it and the drop are estimates.

The ``[frozen]`` check against release 1.1's final DEF, with ``keep = ["pin_order"]``, passed:
every signal pin keeps its edge and order. Its figures count the grade as a new layout
(6,779 cells added, 5,783 removed), which is what it is.

The worst hold is the scan input path again (+4.8 ps at FF in ``shift``), below the flow's
10 ps aim; the flow's own timing read +7.9 ps after routing. ``axi_clk_en`` met its 500 ps
budget at SS (the worst ``func`` setup is +9.3 ps over all paths), and the flow's table gives
+6.6 ps and 224.3 ps of data path for it as routed (``make grade-paths`` and
``scripts/stage_paths.tcl`` with ``PATHS_STAGE=final``).

The bench, its coverage and its mutants ran on the grade's sources (``build/grade/src``,
release 1.1's RTL) with the locked bench: 15 of 15 bench items, 100% lines and branches,
100% of the mutants and 95% of the control mutants caught.

Not done here
-------------

``make signoff`` now runs all four designs, but it was not run whole in this pass; the frozen
design and both releases were rebuilt to their recorded final DEFs (sha256 ``f4ff9f8f0803``,
``eca4645860c1``, ``c7610e547e7e``) after the shared flow files changed, and their views
to the committed ones, without a new sign-off run. The drop is open (``grade_power_grid.rst``).
