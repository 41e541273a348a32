1.2 GHz grade: sign-off with the SRAM clock gate
================================================

Two whole runs of ``signoff run signoff/atic_1g2.toml --record``, both ending in SIGNOFF PASS.
The second, with the hold margin of 15 ps, is the one that stands in ``runs/signoff.csv``.

Hold margin of 10 ps (``38de2c3``)
----------------------------------

The layout of commit ``38de2c3`` (``make grade``, ``make grade-views``; release 2.0's views
committed at ``497b5bf``), with ``signoff/pending`` empty. ``signoff run
signoff/atic_1g2.toml --record`` ran whole in this checkout in 12 min 56 s and wrote the
grade's rows of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS atic_1g2: 30 passed; not applicable: antenna, levels, faults, record

Timing, worst slack by mode and corner (ns), from its report:

====== ====== ============ ============ ==========================================================
mode   corner setup        hold          worst setup path; worst hold path
====== ====== ============ ============ ==========================================================
func   SS     +0.0125      +0.0285      ``axi_clk_en`` to ``u_registers``; scan input of ``u_tap_update``
func   TT     +0.0893      +0.0161      ``axi_clk_en`` to ``u_registers``; scan input of ``u_correlator_array``
func   FF     +0.1270      +0.0086      ``axi_clk_en`` to ``u_registers``; scan input of ``u_tap_update``
shift  SS     +0.3288      +0.0285      ``rst_n`` to the reset synchronizer; as in ``func``
shift  TT     +0.3580      +0.0161      as above
shift  FF     +0.3721      +0.0086      as above
====== ====== ============ ============ ==========================================================

The worst setup path is the register file's use of ``axi_clk_en``, the port's own design step
(G3). The worst hold, +8.6 ps at FF, lies below the flow's 10 ps aim, on a scan input between
neighbouring tap registers.

Other figures: 70.74 mW on the workload at TT (macros 45.97 mW, cells 24.77 mW); drop
1.94% (13.6 mV) on VDD at the nominal feed, both rails under 3% (``grade_power_grid.rst``
has the four corners); clock skew 33.9 ps, port register skew 21.5 ps on ``clk`` (limit
41.65) and 2.1 ps on ``axi_clk`` at SS, clock slew 25.8 ps; die 27,385.9 um2; cell area
6,900.9 um2; sign-off's utilisation 68.0% (cells, taps and macros over the core; the
project's own measure, with the halos inside the core, reads 51.8%); 0 router violations;
DRC deck clean on the 56 windows of its sample; 350,785 um of signal wire; 41,798 cells
after synthesis; bench 4,125 cycles a pass and lookup latency 4; lines and branches 100%;
mutants 30 of 30 and 19 of 20 in control logic.

The project's own checks of the same layout (``make grade-check-final``) passed: 28 chains,
longest 223, 6,218 flops, each flushed; the chain view traced; utilization 51.8% (7,029 of
13,558 um2); SLVT 13.9% of cells (6,693 of 48,021); the bump feed equal to the committed one.

Hold margin of 15 ps (``7e1c491``)
----------------------------------

The first run's worst hold, +8.6 ps at FF, lay under the flow's 10 ps aim, and the flow's own
report of the routed layout read +9.0 ps: the 10 ps margin of the hold repair at the tree and
at global route is lost in part to routing. Commit ``7e1c491`` repairs the grade's hold with a
margin of 15 ps (``hold_margin`` in ``grade/settings.tcl``; the released designs keep 10). The
flow's route report read setup +13.5 ps and hold +12.6 ps (from +11.6 and +9.0), with 947 more
cells. The same layout came out of a second build folder byte for byte. ``signoff run
signoff/atic_1g2.toml --record -j 4`` ran whole in this checkout in 34 min 33 s, beside other
sign-off runs, and wrote the grade's rows of ``runs/signoff.csv`` again::

   SIGNOFF PASS atic_1g2: 30 passed; not applicable: antenna, levels, faults, record

====== ====== ============ ============ ==========================================================
mode   corner setup        hold         worst setup path; worst hold path
====== ====== ============ ============ ==========================================================
func   SS     +0.0144      +0.0338      ``axi_clk_en`` to ``u_registers``; within ``u_correlator_array``
func   TT     +0.0900      +0.0210      ``axi_clk_en`` to ``u_registers``; scan input of ``u_capture``
func   FF     +0.1275      +0.0128      ``axi_clk_en`` to ``u_registers``; scan input of ``u_aligner``
shift  SS     +0.3267      +0.0338      ``rst_n`` to the reset synchronizer; as in ``func``
shift  TT     +0.3567      +0.0210      as above
shift  FF     +0.3712      +0.0128      as above
====== ====== ============ ============ ==========================================================

Other figures: 70.80 mW on the workload at TT (macros 45.97 mW, cells 24.83 mW); drop 1.95%
(13.6 mV) on VDD and 1.66% on VSS at the nominal feed (``grade_power_grid.rst`` has the four
corners); clock skew 33.9 ps, port register skew 21.8 ps on ``clk`` (limit 41.65) and 2.7 ps
on ``axi_clk`` at SS, clock slew 26.0 ps; cell area 6,969.9 um2; sign-off's utilisation 68.2%;
0 router violations; DRC deck clean on its sample; 351,762 um of signal wire; bench, coverage
and mutants as in the first run. The project's own checks of the layout (``make
grade-check-final``) passed: 28 chains, longest 223, each flushed, the chain view traced;
utilization 52.4% (7,098 of 13,558 um2); SLVT 13.8% of cells (6,761 of 48,968); the bump feed
equal to the committed one.
