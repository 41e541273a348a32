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
and on the new grid. It puts an input activity of 0.2 on every cell, 177 mW in all, so its
figures lie far above the workload's (94.8 mW) and serve only for comparison. Sign-off itself
was not run on the old grid with bumps.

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

So the block needs the 100 um array over it, aligned so that a VDD bump centre lies at
(10, 11) um in block coordinates; ``doc/integration.rst`` states this. A 140 um array, one bump
of each rail over the block, gives 7.9%: no M9 within the rules brings that under 3%, so if the
SoC can give only that pitch, the block needs a finding of its own (a thicker top metal or a
block joined to the SoC's grid at its edges). Both runs rest on the specification's SRAM power
and the SRAMs' typical-only views, so they are estimates.
