1.2 GHz grade: power grid and IR drop
=====================================

The grade draws about 115 mW on the workload at 833 ps, against 95 mW for release 1.1,
and 78% of it is the SRAMs: sign-off charges each macro its view's power on every clock edge
and adds the grade's specification figures (2.4, 1.44 and 4.2 mW). The specification allows
3% of static drop on each rail, at the nominal bump placement and at the four corners of the
10 um square within which the SoC was told the array may lie.

Release 1.1's grid
------------------

With release 1.1's grid in the taller outline (commit ``f960413``), ``signoff run
signoff/atic_1g2.toml --only power,ir`` read 114.9 mW (89.4 mW of it in the SRAMs) and::

   fail drop/VDD: 3.1206 % (at most 3), 21.8 mV at clock_sram_buffer_8 (21.978, 112.59)
   fail drop/VSS: 3.4307 % (at most 3), 24 mV at u_capture.u_ram_lower_0.u_macro (8.36, 20.784)

Where the drop builds up
------------------------

The flow's own estimate (``flow/ir.tcl``, typical corner, the grade's feed, each SRAM at its
view's power with the specification's added, cells at no input activity so that only the
clock and the SRAMs draw) reads higher than sign-off, but serves to compare. Its drop map put
the worst nodes at the pins of the south and north band SRAMs. ``IR_LAYER_SCALE`` scales the
resistance of named layers, one experiment a run:

=================================== ============ ============
layers scaled                       VDD          VSS
=================================== ============ ============
none                                4.23%        4.33%
M1, M2 and V1 to V3 to 1%           4.02%        4.21%
M4 to 1%                            4.11%        4.24%
V4 to V6 to 1%                      4.08%        4.20%
M7 and V7 to V9 to 1%               3.99%        3.99%
M9 to 1%                            3.00%        2.18%
M8 to 1%                            2.82%        1.91%
M6 to 1%                            2.45%        1.73%
M5 to 1%                            1.47%        1.73%
M5 and M6 to 1%                     0.93%        0.98%
M5 halved                           3.38%        3.69%
M5 to a third, M8 to 73%            2.79%        3.12%
=================================== ============ ============

M5 carries most of it: the macros' M4 supply rails cross the whole macro, and their current
runs along the 0.12 um M5 straps, three of each net over a 16.7 um macro, to the M6 straps.

Fix
---

The macros get M5 straps of their own (``sram_m5_straps`` in ``grade/settings.tcl``), a VDD
and a VSS strap every 1.35 um where the core has one every 5.4 um, joined to the M4 rails and
to M6. Over a macro M5 carries only the few signals that cross it, so routing stayed clean
(0 router violations) and the core keeps its M5 tracks. The estimate fell to 2.83% on VDD
and 3.27% on VSS. Wider M8 straps would take another 9% off VSS by the estimate, but the
rules allow at most 2.0 um, and 2.0 um straps 0.7 um apart failed the wide-metal spacing (81
router violations on M8), so M8 stays at 1.6 um.

Sign-off
--------

On the layout of ``194ae55`` (macro straps, M8 as before), the whole sign-off read the
nominal feed, and ``scripts/bump_config.py --feed signoff/feed_1g2.toml`` wrote each corner's
feed for a run of ``--only ir`` (``-j 2``, four side by side with the whole run, 25 minutes
each). The array's VDD bump centre is at (10, 11) um nominally:

======================== ============ ============ =========================================
VDD bump centre (um)     VDD          VSS          worst point
======================== ============ ============ =========================================
(10, 11), nominal        3.02%        3.19%        ``clock_sram_buffer_9`` (19.0, 229.0)
(0, 1)                   3.02%        3.25%        ``clock_sram_buffer_9``
(20, 1)                  3.01%        3.55%        ``clock_sram_buffer_9``
(0, 21)                  pass         3.20%        ``clock_sram_buffer_9``
(20, 21)                 pass         3.33%        ``u_capture.u_ram_lower_0.u_macro``
======================== ============ ============ =========================================

The macro straps took sign-off's VSS drop from 3.43% to 3.19% and moved the worst point off
the macros to the SRAMs' clock buffers, which stand at the macro pins in the channels between
facing macros, at the north edge (``clock_sram_buffer_9``) and beside the decision macro
(``clock_sram_buffer_8``). Each buffer draws only 19 uW (sign-off's instance power), so the
drop there is that of the region around the band macros, which lie far from the bumps of the
rail (the north-west corner is about 90 um from the nearest VSS bump), not the buffers' own.
Sign-off's drop fell far less than the estimate's (7% against 24% on VSS), so the estimate,
with its fixed activity, does not weigh the regions as sign-off does. Every placement fails
on at least one rail, so the grade's drop is open in ``signoff/pending``. What is left is
spread over the layers (after the macro straps, halving M5 and M6 or M8 took 6 to 9% off by
the estimate), so the next steps are more metal along the path to the bumps (M7 straps in the
columns that the reserved stripes leave free) and less SRAM power: gating each SRAM's clock
while it is not enabled, which the specification allows and whose gain on sign-off's SRAM
power is an estimate, would take most of the views' 50.7 mW off the macros.

SRAM clock gating
-----------------

Sign-off's power report of the first pass charged the 15 macros 89.4 mW, of which 50.7 mW
was their views' own: each view puts 1.345 pJ (``fakeram_256x64``) on every rising and falling
edge of the clock pin, whether or not the macro is enabled. Commit ``38de2c3`` gates each
SRAM's clock while the macro is not enabled (``grade/sram_clock_gating.patch``, reasoned in
``doc/plan.rst``; proof in ``grade/proof``), with the grid unchanged. On its layout
(``make grade``, views committed at ``497b5bf``), ``signoff run signoff/atic_1g2.toml --only
power,ir -j 2`` at the nominal feed and at each corner's feed from ``scripts/bump_config.py``,
five runs side by side, 9 minutes each, read:

======================== ============ ============ =========================================
VDD bump centre (um)     VDD          VSS          worst points (VDD; VSS)
======================== ============ ============ =========================================
(10, 11), nominal        1.94%        1.66%        ``clkbuf_2_1_0_clk``; ``u_ram_lower_0``
(0, 1)                   1.92%        1.71%        ``clkbuf_leaf_196_clk``; ``u_ram_lower_0``
(20, 1)                  2.00%        1.83%        ``clkbuf_2_1_0_clk``; ``clkbuf_0_clk``
(0, 21)                  2.13%        1.71%        ``clkbuf_leaf_197_clk``; ``u_ram_lower_0``
(20, 21)                 1.92%        1.81%        ``clkbuf_2_1_0_clk``; ``u_ram_lower_0``
======================== ============ ============ =========================================

Power on the workload (typical corner) fell from 114.45 mW to 70.74 mW: the macros draw
45.97 mW, 38.64 mW of it the specification's figures that sign-off adds to each instance and
7.33 mW their views' own (0.16 mW of clock pin power and 0.13 mW of leakage a macro), and the
cells draw 24.77 mW, the 15 clock gates 0.04 mW of it. Each macro's clock pin now toggles in
about one cycle in twenty of the workload. The worst points are the clock tree's buffers and
the lower-band macro at the south-west, each rail at least 0.87 points under its 3%, so the
grid stays as it was. The flow's own drop estimate was not run again: the drop was judged by
sign-off's own runs on the routed layout, since the estimate's activity from the workload
had been too slow to run (``make grade-ir``), and the fixed activity that it used instead
weighs the regions unlike sign-off (see above). These figures are estimates, as every SRAM
figure is.

Commit ``7e1c491`` repairs the grade's hold with a margin of 15 ps (``grade_signoff.rst``),
which adds 947 cells. Its whole sign-off read 70.80 mW and, at the nominal feed, 1.95% on VDD
and 1.66% on VSS; the corners, by the same ``--only power,ir`` runs on its layout:

======================== ============ ============
VDD bump centre (um)     VDD          VSS
======================== ============ ============
(10, 11), nominal        1.95%        1.66%
(0, 1)                   1.92%        1.72%
(20, 1)                  2.00%        1.83%
(0, 21)                  2.13%        1.71%
(20, 21)                 1.92%        1.81%
======================== ============ ============

Without the macro straps
------------------------

The straps were sized before the clock gating. ``make grade-no-straps`` (commit
``64e67e7``) lays the grade out in ``build/grade_no_straps`` with ``grade/no_macro_straps.tcl`` in
place of ``grade/settings.tcl``, the same settings but ``sram_m5_straps`` empty, and runs
``signoff run --only power,ir -j 2`` on its final DEF at the nominal feed (12 min 27 s for the
whole target, of which the layout took 4 min). The layout routed with 0 violations; the flow's
route report read setup +7.3 ps and hold +10.7 ps against +13.5 and +12.6 ps for the grade,
with 19.2% SLVT against 12.7%. Sign-off read::

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=70.887

   drop/VDD: 2.0211 % (at most 3), 14.1 mV at _61924_ (104.004, 4.59)
   drop/VSS: 1.8516 % (at most 3), 13 mV at u_capture.u_ram_lower_0.u_macro (8.36, 20.784)

against 1.948% (``clkbuf_2_1_0_clk``) and 1.662% (``u_capture.u_ram_lower_0.u_macro``) in the
trial of ``signoff run signoff/atic_1g2.toml --release`` on the grade's layout in this
checkout (SIGNOFF PASS, 31 checks, 21 min). ``scripts/drop_by_kind.py`` on both runs' voltage
tables puts the worst drop at the macros' terminals at 1.52% (VDD) and 1.66% (VSS) with the
straps and 1.62% and 1.85% without. ``scripts/m5_over_macros.py`` on both final DEFs counts
5,054 M5 tracks over the 15 macros: the straps take 2,156 (42.7%), the core's straps alone 536
(10.6%). Signal wires use 477 of the 2,898 free tracks (6,245 um) with the straps and 599 of
4,518 (8,790 um) without. The corners of the 10 um square were not run without the straps.
``doc/plan.rst`` keeps the straps; the reasons are there.
