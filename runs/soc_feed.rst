Static IR drop with the SoC's bump feed
=======================================

Until commit ``5865fb6`` sign-off fed each rail over every point of its M9 straps, which are
the block's supply pins. That is an ideal supply: it read 0.89% on VDD at 94.9 mW on
26,611 um2 (about 3.6 W/mm2). In the SoC the block's M9 is fed from the flip-chip bumps above
it, at discrete points, so the feed was modelled as bumps.

The feed
--------

The SoC's core area carries an area array of power bumps with VDD and VSS alternating like a
chessboard. Flip-chip packages for this node class place copper-pillar bumps at about 90 to
150 um on organic substrates, with 130 to 150 um the common pitch and 100 um or less the
fine-pitch option. The block is 119.61 um wide and 222.48 um tall, less than one 140 um array
cell across, so the pitch decides how many bumps of each rail stand over it at all.

==================== ========================== ==================================
array pitch          bumps over the block       source
==================== ========================== ==================================
140 um, 70 um pads   one VDD, one VSS           the drop analysis's default bumps
100 um, 40 um pads   three VDD, three VSS       fine-pitch copper pillar
==================== ========================== ==================================

Each bump is a footprint of feed points on the M9 straps of its rail, a point every 2.7 um
along each strap under the footprint. ``scripts/bump_sources.py`` writes them from the routed
DEF into ``signoff/feed.toml``, which both sign-off configurations include as
``power.sources``; ``make check-feed`` fails when the committed file differs from the one the
layout gives. The 40 um footprint is smaller than a 100 um pitch pillar, to allow for the
passivation opening.

Cause
-----

``make ir`` (``flow/ir.tcl``), the flow's own drop analysis, now feeds each rail at the points of
a feed file (``IR_FEED``, ``signoff/feed.toml`` by default, or every M9 strap). It was run on the
layout of commit ``fc729e6`` (old grid: M9 straps of 1.6 um, one of each rail every 21.6 um)
and on the new grid. By default it puts an input activity of 0.2 on every cell, 177 mW in
all, so its figures lie far above the workload's (94.8 mW) and serve only for comparison.
Sign-off itself was not run on the old grid with bumps.

=========================== ================ ================
grid and feed (estimate)    VDD              VSS
=========================== ================ ================
old grid, every M9 strap    3.80%            3.68%
old grid, 100 um array      15.94%           14.03%
old grid, 140 um array      65.17%           48.12%
new grid, every M9 strap    3.86%            4.29%
new grid, 100 um array      8.41%            8.27%
new grid, 140 um array      18.61%           14.94%
=========================== ================ ================

With bumps, the current has to run north and south along M9 to the far rows; M8 runs east and
west, and M7 is left to the SoC's buses. The old straps covered 7% of the die for each rail.
M8 and M9 carry only power, so M9 now has a VDD and a VSS strap of 2.0 um every 6.0 um (33% of
the die for each rail), the widest that the rule deck allows (M9.W.5, 2 um), 1 um apart
(M9.S.8). The M7 reservation, M8 and the lower layers are unchanged, and routing stayed clean.

Sign-off
--------

``signoff run --only power,ir`` on the new grid (layout identical to commit ``fcbdbf9``'s):

========================= ================================ ================================
feed                      VDD                              VSS
========================= ================================ ================================
100 um array, 40 um pads  2.601%, 18.2 mV at               2.711%, 19.0 mV at the lower
                          ``clock_sram_buffer_8``          capture SRAM L0 (8.36, 20.78)
                          (21.98, 109.35)
140 um array, 70 um pads  7.887%, 55.2 mV at               7.113%, 49.8 mV at the lower
                          ``clkbuf_0_clk`` (22.41, 222.21) capture SRAM L0
========================= ================================ ================================

The worst places are those farthest from a bump of the rail: VDD at the clock root at the
north edge and at the main-track SRAM clock buffer on the west side, VSS at the south-west
corner. The whole sign-off of commit ``fcbdbf9`` with the 100 um feed passed (run
``so_frozen1``), with the same figures.

So the block needs the 100 um array over it, aligned so that a VDD bump centre lies at (10, 11)
um in block coordinates; ``doc/integration.rst`` states this, with the shift of the array that
the drop allows (see below). A 140 um array, one bump of each rail over the block, gives 7.9%:
no M9 within the rules brings that under 3%, so if the SoC can give only that pitch, the block
needs a finding of its own (a thicker top metal or a block joined to the SoC's grid at its
edges). Both runs rest on the SRAM power that sign-off counts (below) and the SRAMs'
typical-only views, so they are estimates.

What the power is made of
-------------------------

Sign-off counts more power for the SRAMs than the specification gives them. Each macro's
Liberty view has power of its own, 1.345 pJ at every clock edge and 0.13 mW of leakage, so
2.8 to 3.0 mW a macro at 1 GHz whether it is enabled or not. Sign-off adds the specification's
figures (``[power.macro_mw]`` in ``signoff/atic.limits.toml``) to that power instead of
replacing it. The power checks of a clean build of release 1.0 (``signoff run`` of
``signoff/atic.toml`` and ``signoff/atic_eco.toml``, figures from the power check of
``build/signoff/atic/report.json`` and ``build/signoff/atic_eco/report.json``) break down as
follows, on the workload at TT:

======================================== =========== ===========
part                                     frozen      release 1.0
======================================== =========== ===========
cells: registers                         9.50 mW     9.65 mW
cells: logic                             7.06 mW     7.14 mW
cells: clock tree                        3.48 mW     3.51 mW
SRAMs: their Liberty views               42.55 mW    42.55 mW
SRAMs: the specification's figures       32.20 mW    32.20 mW
total (``power_mw``)                     94.79 mW    95.05 mW
======================================== =========== ===========

The cells draw 20.0 mW frozen and 20.3 mW in release 1.0, and the SRAMs count 74.7 mW, 2.3
times the specification's 32.2 mW. The SRAM power, and so every sign-off drop figure in this
record, lies above what the specification's figures alone would give.

The flow's estimate with the workload's activity
------------------------------------------------

``make ir`` can now take the workload's activity instead of the fixed 0.2. ``make activity``
runs the bench's workload on a layout's netlist in the simulator and writes the toggles of
every net to a SAIF file (``tests/netlist/activity_tb.sv`` opens it around the bench), and
``make ir IR_ACTIVITY=workload`` reads that file. ``IR_SRAM_POWER=added`` counts the SRAMs as
sign-off does. Without it each SRAM draws the specification's figure alone. A plain ``make ir``
still uses the fixed activity and gives the figures of the table above. Its report now starts
with the power that the analysis used, and ``IR_BUILD`` and ``IR_REPORTS`` pick the layout and
the report folder.

On release 1.0's layout (``make activity IR_BUILD=build/eco``) the workload passed on the
netlist (``pass_cycles`` 4,125, ``lookup_cycles`` 4) in 67 minutes on one core, and the SAIF
annotated 202,539 pins, as many as sign-off's power check does. With the SRAMs counted as in
sign-off the flow's power came to 95.4 mW against sign-off's 95.05 mW, so the activity is the
same. The drop reads 12 to 15% above sign-off's at the same feed, because sign-off takes the
kit's layer resistances and feeds 2 um squares where the flow feeds points. All figures here
are estimates:

=================================== ================== ======== ======== ========
feed (release 1.0, workload)        SRAM power         power    VDD      VSS
=================================== ================== ======== ======== ========
100 um array, VDD bump at (10, 11)  specification      52.8 mW  1.65%    1.60%
100 um array, VDD bump at (10, 11)  as sign-off counts 95.4 mW  2.91%    3.11%
140 um array, VDD bump at (60, 41)  specification      52.8 mW  5.31%    4.58%
140 um array, VDD bump at (60, 41)  as sign-off counts 95.4 mW  9.20%    8.63%
=================================== ================== ======== ======== ========

The 140 um run of the sign-off above did not record where its bumps stood. Here the array is
centred on the block, with the VDD bump at (60, 41) and the VSS bump at (60, 181), each a
70 um footprint. With the specification's SRAM power alone the 100 um array leaves about 1.4
points of margin on each rail, and the 140 um array still misses 3% by 1.6 to 2.3 points. So
the conclusion above holds either way: the block needs the 100 um array.

Alignment of the 100 um array
-----------------------------

The sign-off above holds at one placement of the array, with a VDD bump centre at (10, 11) um.
To give the SoC a tolerance we ran sign-off's drop analysis at other placements, on release
1.0's layout (``build/eco/final.def``). ``scripts/bump_config.py`` writes the feed of one origin
with ``bump_sources.py`` and a copy of ``signoff/atic_eco.toml`` that includes it in place of
``signoff/feed.toml``, with ``signoff/atic.limits.toml`` as before. Both are run inputs under
the build folder and are not committed. For example::

    python3 scripts/bump_config.py --config signoff/atic_eco.toml --def build/eco/final.def \
        --origin=30,11 --out build/ir_align/x30_y11
    signoff run build/ir_align/x30_y11/config.toml --only ir -j 4 --out build/ir_align/x30_y11/run

Each run first simulates the workload on the netlist again for its activity. The run at the
nominal placement took 788 s alone on 8 cores, the others 913 to 1,141 s two at a time on 4
cores each (the last one, at (-15, 11), 874 s alone), so the placements were chosen rather than
swept.

The array repeats after a shift of 100 um in both x and y, or of 200 um along one axis. A shift
of 100 um along one axis alone puts VSS bumps where VDD bumps stood. That is not the same feed
with the rails renamed, because the two rails' M9 straps stand 3 um apart and differ in number
(19 of VDD, 20 of VSS), so a footprint covers other straps of each. The run at (110, 11) shows
the difference: VDD reads 3.27% there against 2.60% at the nominal placement. Three bumps of
each rail stand over the block while the shift from the nominal placement lies within -24 to
+22 um in x and -30 to +30 um in y (``bump_config.py`` prints the count). Beyond that a column
or a row of footprints no longer reaches a strap of its rail. The fewest bumps are left half a
pitch away: one of each rail at (60, 61), two of each at (10, 61), and two of VDD and one of
VSS at (60, 11). All three fail by far. The flow's estimate, with the workload's activity and
the SRAMs counted as in sign-off, read 3.5% or more on the worse rail at every placement with
fewer bumps at which we ran it (shifts of -25 to -50 and +25 to +50 um along x, -35 to -55 and
+35 to +50 um along y).

Within the three-bump range the drop grows as footprints move off the block's edges and away
from its corners, where the worst cells stand: the lower capture SRAM L0 at the south-west
corner, the SRAM clock buffers on the west side and at the north edge, and the clock root at the
north edge. We used the flow's estimate (13 s a placement) to pick the placements along each
axis and at the corners of a square around the nominal one, and judged them by sign-off. The
estimate follows the trend but not the figures: it read 12 to 15% above sign-off at the nominal
placement, and up to 28% above it on VDD at (0, 21).

Sign-off, ``--only ir`` on release 1.0's layout (figures from each run's ``report.json``; the
folders are under the build folder):

==================== ================ ========= ======== ======== ===============================
VDD bump origin (um) shift (um)       bumps     VDD      VSS      run folder
                                      VDD, VSS
==================== ================ ========= ======== ======== ===============================
(10, 11)             nominal          3, 3      2.60%    2.71%    ``build/ir_align/x10_y11/run``
(0, 1)               -10, -10         3, 3      2.57%    2.73%    ``build/ir_align/x0_y1/run``
(20, 1)              +10, -10         3, 3      2.57%    2.97%    ``build/ir_align/x20_y1/run``
(0, 21)              -10, +10         3, 3      2.56%    2.84%    ``build/ir_align/x0_y21/run``
(20, 21)             +10, +10         3, 3      2.54%    2.97%    ``build/ir_align/x20_y21/run``
(20, 11)             +10, 0           3, 3      2.59%    2.81%    ``build/ir_align/x20_y11/run``
(25, 11)             +15, 0           3, 3      2.64%    2.87%    ``build/ir_align/x25_y11/run``
(30, 11)             +20, 0           3, 3      2.65%    3.09%    ``build/ir_align/x30_y11/run``
(-5, 11)             -15, 0           3, 3      2.56%    2.57%    ``build/ir_align/xm5_y11/run``
(-10, 11)            -20, 0           3, 3      2.51%    2.52%    ``build/ir_align/xm10_y11/run``
(-15, 11)            -25, 0           1, 3      5.87%    2.40%    ``build/ir_align/xm15_y11/run``
(10, 26)             0, +15           3, 3      2.52%    2.91%    ``build/ir_align/x10_y26/run``
(10, 31)             0, +20           3, 3      2.52%    3.01%    ``build/ir_align/x10_y31/run``
(10, 36)             0, +25           3, 3      2.49%    3.12%    ``build/ir_align/x10_y36/run``
(10, 41)             0, +30           3, 3      2.56%    3.23%    ``build/ir_align/x10_y41/run``
(10, -4)             0, -15           3, 3      2.53%    2.78%    ``build/ir_align/x10_ym4/run``
(10, -9)             0, -20           3, 3      2.62%    2.88%    ``build/ir_align/x10_ym9/run``
(10, -14)            0, -25           3, 3      2.63%    2.98%    ``build/ir_align/x10_ym14/run``
(10, -19)            0, -30           3, 3      2.66%    3.10%    ``build/ir_align/x10_ym19/run``
(60, 11)             +50, 0           2, 1      3.43%    4.46%    ``build/ir_align/x60_y11/run``
(10, 61)             0, +50           2, 2      4.28%    3.76%    ``build/ir_align/x10_y61/run``
(60, 61)             +50, +50         1, 1      8.25%    8.15%    ``build/ir_align/x60_y61/run``
(110, 11)            +100, 0          3, 3      3.27%    2.49%    ``build/ir_align/x110_y11/run``
==================== ================ ========= ======== ======== ===============================

Around the nominal placement VSS sets the limit, at the south-west SRAM or at the SRAM clock
buffer on the north edge (``clock_sram_buffer_9``). In the square of +/-10 um around the
nominal placement the worst figure is 2.97%, at its two corners on the east side, so the square
holds with 0.03 points to spare. Along one axis alone, with the other at its nominal value, the
array may move from -20 to +15 um in x and from -25 to +15 um in y. VSS passes 3% at +20 um in
x (3.09%), at +20 um in y (3.01%) and at -30 um in y (3.10%). At -25 um in x the west column of
VDD bumps no longer reaches a VDD strap, and VDD reads 5.87%. These runs were made on release
1.0 only. Release 1.1 changes only signal wires on M1 to M4 and no cell, so its grid and power
are those of release 1.0, and the tolerance holds for it too. It was not run on release 1.1.

Two more runs, at shifts of (0, -35) and (-10, 0) um, were stopped after a few minutes when the
runs around them had settled those placements, and left no figures.
