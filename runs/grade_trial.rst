1.2 GHz grade: trial and outline
================================

The grade is release 1.1's RTL (the frozen RTL with the parity and revision patches, as make
writes it in ``build/grade/src``) synthesized against the grade's constraints at 833 ps and
laid out anew. Before anything else we placed it in release 1.1's outline, with release 1.1's
macro places and signal pins, scan flops, the AXI clock gate, 5% OCV and 30 ps of setup
uncertainty, to see whether it fits. ``make grade-trial`` runs that trial in
``build/grade_trial``; the grade itself is built by ``make grade`` in ``build/grade``. The trial ran on commit ``f960413`` and the grade's figures below on ``194ae55`` (with the
grade's power grid), each with 8 threads. Slack below is the flow's own, at SS in functional mode
(scan_en held low): wires are estimated and clocks ideal at placement, extracted and
propagated once routed.

Synthesis
---------

Synthesis built the grade at high effort against 833 ps (``tools/synth_1g2.tcl``). Its layout
estimate met the clock with 2 ps to spare.

==================================== ============== ==============
synthesis                            release 1.1    grade
==================================== ============== ==============
target                               1,000 ps       833 ps
cells                                40,814         41,976
registers                            6,222          6,222
standard-cell area                   5,808 um2      5,943 um2
==================================== ============== ==============

Trial in release 1.1's outline
------------------------------

Release 1.1's placeable area is 12,782.7 um2 (the core less the macros and the parts of
their halos inside it), so the specification's 52% +/- 2 lets the cells take 6,902.7 um2 at
most. The grade took 53.9% when placed, but the clock tree and the hold and setup repair
after it brought it to 55.1% when routed, 1.1 points over. The release 1.1 figures are those
of its routed layout, which holds the parity ECO's buffers; sign-off read +13.7 ps of setup and
+3.7 ps of hold on it.

==================================== ================ ================ ================
figure                               release 1.1,     trial, placed    trial, routed
                                     routed
==================================== ================ ================ ================
cells                                51,152           50,943           52,249
cell area                            6,838.3 um2      6,883.8 um2      7,037.4 um2
utilization of 12,782.7 um2          53.5%            53.9%            55.1%
SLVT share of cells                  9.2%             9.5%             11.0%
setup WNS (flow)                     +5.6 ps at       -33.1 ps         +3.3 ps
                                     1,000 ps
hold WNS (flow)                      +6.4 ps          +17.9 ps         +8.1 ps
==================================== ================ ================ ================

After the clock tree the trial read -44.5 ps at 54.8%, and the repair at global route took
it to +3.3 ps for another 32 um2. Timing was never the problem in this outline. The area
was: at 55.1% the grade cannot be signed off at the specification's utilization, so it does
not drop into release 1.1's slot.

Stage and port paths
--------------------

Worst setup path into each pass stage and from or to each port group (``make grade-paths``,
``scripts/stage_paths.tcl``). Delay runs from the launching clock pin or the port, so it
includes clock-to-output. Release 1.1 is timed as routed at 1,000 ps, the trial as placed at
833 ps; the grade's own placement is in the taller outline below.

========================== ==================== ==================== ====================
group                      release 1.1, routed  trial, placed        grade, placed
                           slack / delay (ps)   slack / delay (ps)   slack / delay (ps)
========================== ==================== ==================== ====================
filter products            +5.6 / 831.4         -17.4 / 713.8        +2.5 / 678.9
filter sum, first          +42.0 / 779.2        -33.1 / 706.7        +5.5 / 678.1
filter sum, second         +98.7 / 727.8        +52.1 / 651.1        +61.2 / 627.6
error                      +127.3 / 690.1       +25.7 / 659.3        +60.6 / 626.7
error broadcast            +538.7 / 273.5       +452.0 / 224.9       +438.9 / 227.1
correlator products        +31.0 / 805.2        -21.8 / 712.8        +2.5 / 711.3
accumulate                 +26.8 / 830.1        -10.0 / 731.1        +2.4 / 707.8
tap update                 +66.5 / 736.4        +8.8 / 690.7         +1.3 / 703.0
``fe_`` in                 +379.5 / 123.8       +278.1 / 78.9        +266.7 / 100.0
``det_`` in                +292.9 / 105.0       +163.6 / 102.6       +162.8 / 103.4
``lookup_index`` in        +341.3 / 114.1       +249.6 / 66.0        +252.1 / 62.4
``lookup_word`` out        +292.0 / 134.0       +165.0 / 90.3        +150.4 / 95.7
AXI in                     +446.6 / 372.4       +214.5 / 295.7       +245.8 / 256.9
AXI out                    +707.9 / 93.9        +322.2 / 155.8       +345.8 / 101.0
``axi_clk_en``             +16.2 / 384.0        -5.6 / 267.5         +9.4 / 248.6
========================== ==================== ==================== ====================

Built at 833 ps, every pass stage takes 680 to 730 ps where release 1.1's took up to 831 ps
at 1,000 ps, so synthesis did build faster stages, and the worst placed stage of the trial
missed by 33 ps, 4% of the period. No RTL change was needed for the pass stages. The
``axi_clk_en`` path is treated in ``doc/plan.rst`` (its own section).

Outline
-------

The die grows in height only. Its width stays 119.61 um, which the bands, the 14 um clearance
and the tap-table column set. Three steps of 2.16 um (the common step of the rows and the M4
pin tracks, so that the north band keeps its pins on tracks) give 228.96 um and 13,557.8 um2
of placeable area. The signal pins keep their edges and their order. The north pins move with
the north edge, and the west and east pins move up by 3.264 um, the nearest multiple of both
pin track pitches to the 3.24 um by which the macros between the bands move. The M6 straps
move with them, so that no pin lands on a strap at the die edge. ``doc/plan.rst`` derives the
outline.

==================================== ================ ================
grade, 119.61 x 228.96 um            placed           routed
==================================== ================ ================
cells                                51,071           52,256
cell area                            6,894.6 um2      7,031.4 um2
utilization of 13,557.8 um2          50.9%            51.9%
SLVT share of cells                  10.7%            12.4%
setup WNS (flow)                     +1.3 ps          +2.5 ps
hold WNS (flow)                      +19.0 ps         +7.9 ps
==================================== ================ ================

The die area is 27,385.9 um2, 774.7 um2 (2.9%) more than release 1.1's 26,611.2 um2.

Not checked here
----------------

The trial ran the flow's own timer only. Its figures at placement rest on estimated wires, and
none of them is sign-off's. The grade's first full sign-off is in ``grade_first_pass.rst``.
