Kogelberg-ATIC integration notes
================================

Kogelberg-ATIC calibrates the two-dimensional interference canceller of one
read channel. The front end and the detector feed it samples and decisions on
the west edge, the canceller reads its tap table through a fixed-latency
lookup port on the east edge, and software runs it over AXI4-Lite on the north
edge. The SoC holds two instances, one in each actuator's read channel. Each
is a hard block in ASAP7 with 15 SRAM macros inside, timed at 1.0 GHz at SS,
0.63 V, 100 C. Its signal pins sit on M4 to M6 at the die edge, its supply
pins are M8 and M9 straps, and a third of the M7 over it is left to the SoC's
read-channel-to-formatter buses.

The released design is release 1.1: the tap-word parity ECO (release 1.0),
made on the frozen design's routed database, with the version
field of ``ID`` set to 2 by a change in metal only, and the AXI handshake mend
as an ECO on that layout. Its hand-off files are in ``build/handshake/``:
``final.def``, ``final.odb``, ``final.v`` and ``atic.gds``, and in
``build/handshake/views/`` the block LEF ``atic.lef``, the timing models
``atic_slow.lib``, ``atic_typical.lib`` and ``atic_fast.lib``, the parasitics
``atic_*.spef``, the constraints ``atic_func.sdc`` and ``atic_shift.sdc``, and
the scan chain view ``atic_chains.txt`` (see Scan). The LEF, the timing models,
the constraints and the scan chain view are also committed in ``views/1.1``.
Both releases keep the outline, the pins and the pin order, and all 465 pins
of their LEFs are identical to those of the frozen LEF
(``build/flow/views/atic.lef``). The metal change keeps every cell, the clock
tree and M5 to M9 of release 1.0, and rewires 9 nets on M1 to M4
(``runs/metal.rst``), and its timing models, as written since commit
``1f4406e``, differ from release 1.0's by at most 0.42 ps
(``runs/views_parasitics.rst``). The mend's ECO then keeps every other cell of that
layout in its place and removes the 56 cells that its patch
(``eco/handshake_patch.tcl``) removes. The patch adds 93 logic cells and one
register (``u_axi_slave.flagged``, on a short scan chain); the ECO's repair
adds 40 buffers (24 for hold, 7 rebuffers, 3 for slew, and 6 that keep the
new loads off tight nets of the layout), so the routed layout
(``build/handshake/final.def``) holds 134 cells that the metal change's layout
does not, as release 1.1's sign-off counts. The ECO reroutes the nets that these cells touch
(``runs/handshake.rst``).

The figures below were measured on each release's layout before the mend:
those taken on release 1.0's layout held for release 1.1 before it. The mend's
ECO adds one scan flop to each release, so every flop count below grows by
one, and its sign-off figures are in ``runs/handshake.rst`` and
``runs/signoff.csv``.

Release 1.1 is signed off (run ``hs_metal``, SIGNOFF PASS, recorded at commit
``828022a``). The frozen design and release 1.0 keep the AXI handshake fault
and are not signed off (README, Open items).

Unless a table names another source, the figures below come from the ECO
layout in ``build/eco/`` as it stood at commit ``87045d5`` (``final.def`` with
sha256 ``eca4645860c1...``), whose views are also committed in ``views/1.0``
(commit ``2cd4d3f``). ``scripts/integration_figures.py`` reads the outline,
pins, obstructions, M7 stripes, supply pins and Liberty arcs from the DEF, the
LEF and the Liberty views, and ``scripts/clock_latency.tcl`` measures the clock
arrival in OpenSTA, one corner a run, with the parasitics of
``build/eco/views/atic_slow.spef``. On a later build they are redone with::

    python3 scripts/integration_figures.py --frozen-lef build/flow/views/atic.lef
    LATENCY_CORNER=slow openroad -no_splash -exit scripts/clock_latency.tcl

and the same for the ``typical`` and ``fast`` corners.

Outline and obstructions
------------------------

The die is 119.61 um wide and 222.48 um high (26,611 um2), with its origin at
the south-west corner (``CLASS BLOCK``, ``FOREIGN atic 0 0``). The core is
the whole die. Its 1,806 rows of 0.27 um run from edge to edge, and the SRAMs
stand flush with the north, south and east edges, so the block's cells and
macros reach its boundary on every side. The LEF also lists the
implant shapes of those cells (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``,
``SLVTN``, ``SLVTP``) as obstructions, for the top's checks of its own cells
beside the block.

.. list-table::
   :header-rows: 1

   * - layer
     - obstruction shapes
     - share of the outline
   * - M1
     - 29
     - 91.3%
   * - M2
     - 551
     - 92.4%
   * - M3
     - 2,775
     - 89.1%
   * - M4
     - 1,744
     - 92.7%
   * - M5
     - 2,577
     - 58.0%
   * - M6
     - 1,786
     - 71.7%
   * - M7
     - 1,836
     - 28.4% (none on the reserved stripes)
   * - M8
     - 1
     - 97.8% (over all the M8 straps)
   * - M9
     - 1
     - 97.0% (over all the M9 straps)

The gaps in the M5 and M6 obstructions lie between the block's own wires. The
block was not timed or checked with SoC wires in them, so the SoC should
route over the block only in the M7 stripes below.

Pins
----

Signal pins are rectangles at the die edge: 0.084 x 0.024 um on M4,
0.024 x 0.084 um on M5 and 0.070 x 0.032 um on M6. Positions are pin centres
along the edge, measured from the south-west corner (y on the west and east
edges, x on the north edge). No pin is on the south edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - span along the edge (um)
   * - ``fe_sample0[7:0]``, ``fe_sample1[7:0]`` except ``fe_sample1[4]``
     - west
     - M4 (8), M6 (7)
     - 15
     - 159.056 to 170.364
   * - ``fe_sample1[4]``
     - west
     - M4
     - 1
     - 52.956
   * - ``fe_track[1:0]``, ``fe_sync``, ``fe_valid``
     - west
     - M4, ``fe_valid`` on M6
     - 4
     - 111.504 to 112.572
   * - ``det_decision[1:0]``, ``det_valid``
     - west
     - ``det_decision[1]`` on M4, the others on M6
     - 3
     - 112.592 to 112.720
   * - ``lookup_index[7:0]``, ``lookup_valid``
     - east
     - even index bits on M6, odd bits and ``lookup_valid`` on M4
     - 9
     - 109.776 to 110.268
   * - ``lookup_word_valid``
     - east
     - M6
     - 1
     - 110.288
   * - ``lookup_word[127:0]``
     - east
     - M6
     - 128
     - 25.808 to 62.352
   * - ``lookup_word[255:128]``
     - east
     - M6
     - 128
     - 112.784 to 149.392
   * - ``scan_in[27:0]``
     - north
     - M5
     - 28
     - 16.764 to 24.780
   * - ``clk``
     - north
     - M5
     - 1
     - 24.348
   * - ``scan_out[27:0]``
     - north
     - M5
     - 28
     - 41.532 to 44.124
   * - ``scan_en``, ``rst_n``, ``axi_clk_en``
     - north
     - M5
     - 3
     - 44.220, 44.316, 44.412
   * - AXI write channels (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``)
     - north
     - M5
     - 59
     - 61.212 to 99.036
   * - ``s_axi_aresetn``
     - north
     - M5
     - 1
     - 88.764
   * - AXI read channels (``s_axi_ar*``, ``s_axi_r*``)
     - north
     - M5
     - 53
     - 90.588 to 118.812
   * - ``irq``
     - north
     - M5
     - 1
     - 91.836

Each ``lookup_word`` bit sits beside the read-data pin of its SRAM (bit b
beside pin b mod 128 of the macro that holds it), so the bits rise in order
from south to north, about 0.29 um apart, with seven neighbouring pairs one
64 nm track out of order. ``fe_sample1[4]`` stands alone, 106 um south of the
other sample pins. The port budgets assume a BUFx4_ASAP7_75t_R driving every
input and 5 fF on every output (``constraints/boundary.sdc``).

Reserved M7
-----------

One third of the M7 tracks over the block is left to the SoC's buses, as
eleven vertical stripes of 3.6 um in each 10.8 um, over the full height of
the block. Stripe k (k = 0 to 10) spans

    x = 7.2 + 10.8 k to 10.8 + 10.8 k um,

so the stripes start at 7.2, 18.0, 28.8, 39.6 um and so on, and the last one
spans 115.2 to 118.8 um. In the layout they are routing blockages
(``BLOCKAGES`` in ``final.def``). The LEF leaves them open, with no M7
obstruction in them, and obstructs 42.5% of the M7 between them.

The block uses M7 only between the stripes. None of its 10,600 M7 signal
wire and via shapes and none of the 2,673 M7 shapes of the power grid's via
stacks from M6 to M8 reaches into a stripe. The nearest signal shape stands
0.080 um from a stripe edge, the nearest grid shape 1.728 um. On the block's
M7 grid (x = 0.016 + 0.064 n um) each stripe holds 56 tracks, 616 across the
block.

Power
-----

The supply pins are the M8 and M9 straps. M9 straps run the full height of
the block and M8 straps its full width.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - direction
     - width (um)
     - pitch (um)
     - centres (um)
     - straps
   * - VDD
     - M9
     - vertical
     - 2.0
     - 6.0
     - x = 5 + 6 k, 5 to 113
     - 19
   * - VSS
     - M9
     - vertical
     - 2.0
     - 6.0
     - x = 2 + 6 k, 2 to 116
     - 20
   * - VDD
     - M8
     - horizontal
     - 1.6
     - 5.4
     - y = 7.957 + 5.4 k, to 218.557
     - 40
   * - VSS
     - M8
     - horizontal
     - 1.6
     - 5.4
     - y = 5.257 + 5.4 k, to 221.257
     - 41

A VDD and a VSS strap stand 1 um apart in every 6 um of M9, the widest M9 that
the rules allow. Below them the grid has M5 and M6 straps every 5.4 um over
the core and the SRAMs and rails on M1 and M2.

The block's static IR sign-off feeds each rail at the footprints of the SoC's
flip-chip bumps, not over whole straps. It assumes a 100 um area array with
VDD and VSS alternating like a chessboard, footprints of 40 um, and a VDD bump
centre at (10, 11) um in block coordinates. Three bumps of each rail then
stand over the block:

.. list-table::
   :header-rows: 1

   * - net
     - bump centres (um)
   * - VDD
     - (10, 11), (10, 211), (110, 111)
   * - VSS
     - (10, 111), (110, 11), (110, 211)

Each footprint feeds the M9 straps of its rail that lie under it, at a point
every 2.7 um along each strap (``scripts/bump_sources.py`` writes them into
``signoff/feed.toml``, 180 points for VDD and 195 for VSS). The drop figures
come from ``runs/soc_feed.rst``, which ran ``signoff run --only power,ir`` on
the frozen layout with this grid. For the 100 um array the whole sign-off runs
``so_frozen1`` (commit ``fcbdbf9``) and ``so_frozen_rec`` (``runs/signoff.csv``)
gave the same figures. The limit is 3% on each rail.

.. list-table::
   :header-rows: 1

   * - bump array
     - VDD
     - VSS
   * - 100 um, 40 um footprints
     - 2.601% (18.2 mV)
     - 2.711% (19.0 mV)
   * - 140 um, 70 um footprints
     - 7.887% (55.2 mV)
     - 7.113% (49.8 mV)

The SoC must therefore give the block the 100 um array, aligned as above
within the shifts given below. At 140 um only one bump of each rail stands
over the block and the drop reaches 7.9%. No M9 within the rules brings that
under 3%, so that pitch would need a change to the block (a thicker top metal,
or a feed from the SoC's grid at the block's edges). The 3% is the block's
share from the bump footprints down. The drop in the package and the bumps
comes on top of it and belongs to the SoC's share. The ECO keeps this grid and
adds 1,661 cells. Its sign-off (``so_eco_rec``) read 2.603% on VDD and 2.714%
on VSS, at the same places.

These figures rest on the workload's activity and on the SRAM power that
sign-off counts, which is more than the specification gives. Sign-off adds the
specification's figures (2.0, 1.2 and 3.5 mW a macro, 32.2 mW in all) to the
power of each macro's Liberty view instead of replacing it, and that view
charges 1.345 pJ at every clock edge, enabled or not. The power check of a
clean build of release 1.0 (``build/signoff/atic_eco/report.json`` of
``signoff run signoff/atic_eco.toml``) gives, on the workload at TT:

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - cells: registers, logic, clock tree
     - 20.30 mW (9.65, 7.14, 3.51)
   * - SRAMs: their Liberty views
     - 42.55 mW
   * - SRAMs: the specification's figures, added
     - 32.20 mW
   * - total
     - 95.05 mW

The frozen design's check in the same build gives 94.79 mW, with 20.04 mW in
the cells and the same 74.75 mW for the SRAMs. The SRAM power, and so the IR
drop, therefore lie above what the specification's figures alone would give.
With the SRAMs at the specification's figures alone, the flow's own estimate on
this layout and feed reads 1.65% on VDD and 1.60% on VSS
(``runs/soc_feed.rst``). All of these figures are estimates.

Bump alignment
--------------

The bump array may be shifted from the placement above (a VDD bump centre at
(10, 11) um) by up to 10 um in x and 10 um in y at once, in either direction,
and both rails stay within 3%. The worst of that square is 2.97% on VSS, at
its corners on the east side, so it leaves almost no margin, and the SoC
should aim at the nominal placement. Along one axis alone, with the other at
its nominal value, it may move from -20 to +15 um in x and from -25 to +15 um
in y. VSS passes 3% at +20 um in x (3.09%), at +20 um in y (3.01%) and at -30
um in y (3.10%). At -25 um in x the west column of VDD bumps no longer reaches
a VDD strap, and VDD reads 5.87%. An array with the rails exchanged (a VSS
bump at (10, 11) um) fails too, with 3.27% on VDD. These limits were found by
sign-off's drop analysis (``signoff run --only ir``) on release 1.0's layout
(``build/eco/final.def``), with the feed of each placement written by
``scripts/bump_sources.py`` through ``scripts/bump_config.py``. Release 1.1
changes only signal wires on M1 to M4 and no cell, so its grid and power are
those of release 1.0 and the same limits hold. It was not run on release 1.1.

The array repeats after 100 um in both x and y. A shift of 100 um along one
axis alone puts VSS bumps where VDD bumps stood, which is a different feed,
because the two rails' M9 straps stand 3 um apart and differ in number. The
limits above therefore hold for the array with its VDD bumps where the table
of bump centres puts them, not for the one with the rails exchanged. Three
bumps of each rail stand over the block while the shift lies within -24 to +22
um in x and -30 to +30 um in y. Outside that range the placements that leave
the fewest bumps fail by far, and the flow's own estimate (with the SRAMs
counted as sign-off counts them) read 3.5% or more at every such placement
where it was run. Inside it the drop grows as footprints move off the block's
edges and away from its corners, where the worst cells stand.

.. list-table::
   :header-rows: 1

   * - VDD bump origin (um)
     - shift (um)
     - bumps over the block, VDD and VSS
     - VDD
     - VSS
     - run folder (under ``build/ir_align/``)
   * - (10, 11)
     - nominal
     - 3, 3
     - 2.60%
     - 2.71%
     - ``x10_y11/run``
   * - (0, 1)
     - -10, -10
     - 3, 3
     - 2.57%
     - 2.73%
     - ``x0_y1/run``
   * - (20, 1)
     - +10, -10
     - 3, 3
     - 2.57%
     - 2.97%
     - ``x20_y1/run``
   * - (0, 21)
     - -10, +10
     - 3, 3
     - 2.56%
     - 2.84%
     - ``x0_y21/run``
   * - (20, 21)
     - +10, +10
     - 3, 3
     - 2.54%
     - 2.97%
     - ``x20_y21/run``
   * - (20, 11)
     - +10, 0
     - 3, 3
     - 2.59%
     - 2.81%
     - ``x20_y11/run``
   * - (25, 11)
     - +15, 0
     - 3, 3
     - 2.64%
     - 2.87%
     - ``x25_y11/run``
   * - (30, 11)
     - +20, 0
     - 3, 3
     - 2.65%
     - 3.09%
     - ``x30_y11/run``
   * - (-5, 11)
     - -15, 0
     - 3, 3
     - 2.56%
     - 2.57%
     - ``xm5_y11/run``
   * - (-10, 11)
     - -20, 0
     - 3, 3
     - 2.51%
     - 2.52%
     - ``xm10_y11/run``
   * - (-15, 11)
     - -25, 0
     - 1, 3
     - 5.87%
     - 2.40%
     - ``xm15_y11/run``
   * - (10, 26)
     - 0, +15
     - 3, 3
     - 2.52%
     - 2.91%
     - ``x10_y26/run``
   * - (10, 31)
     - 0, +20
     - 3, 3
     - 2.52%
     - 3.01%
     - ``x10_y31/run``
   * - (10, 36)
     - 0, +25
     - 3, 3
     - 2.49%
     - 3.12%
     - ``x10_y36/run``
   * - (10, 41)
     - 0, +30
     - 3, 3
     - 2.56%
     - 3.23%
     - ``x10_y41/run``
   * - (10, -4)
     - 0, -15
     - 3, 3
     - 2.53%
     - 2.78%
     - ``x10_ym4/run``
   * - (10, -9)
     - 0, -20
     - 3, 3
     - 2.62%
     - 2.88%
     - ``x10_ym9/run``
   * - (10, -14)
     - 0, -25
     - 3, 3
     - 2.63%
     - 2.98%
     - ``x10_ym14/run``
   * - (10, -19)
     - 0, -30
     - 3, 3
     - 2.66%
     - 3.10%
     - ``x10_ym19/run``
   * - (60, 11)
     - +50, 0
     - 2, 1
     - 3.43%
     - 4.46%
     - ``x60_y11/run``
   * - (10, 61)
     - 0, +50
     - 2, 2
     - 4.28%
     - 3.76%
     - ``x10_y61/run``
   * - (60, 61)
     - +50, +50
     - 1, 1
     - 8.25%
     - 8.15%
     - ``x60_y61/run``
   * - (110, 11)
     - +100, 0, rails exchanged
     - 3, 3
     - 3.27%
     - 2.49%
     - ``x110_y11/run``

``runs/soc_feed.rst`` is the record of these runs.

Clocks and resets
-----------------

``clk`` is the only clock input. It runs at 1.0 GHz in functional operation
and at 100 MHz in scan shift, with one tree from the pin. The block makes its
500 MHz AXI clock ``axi_clk`` from ``clk`` with a clock gate enabled by
``axi_clk_en``. The SoC's clock controller drives ``axi_clk_en`` high in the
core cycle before each rising edge of its own 500 MHz AXI clock, so the gate
passes exactly the ``clk`` edges that the AXI clock shares, and the block's
AXI side runs in phase with the SoC's AXI master:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - E0
     - E1
     - E2
     - E3
     - E4
   * - SoC AXI clock edge
     - yes
     - no
     - yes
     - no
     - yes
   * - ``axi_clk_en`` in the cycle before the edge
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``axi_clk`` edge in the block
     - yes
     - no
     - yes
     - no
     - yes

The SoC may hold ``axi_clk_en`` low for any number of cycles to stop the AXI
clock, but an AXI transfer and the end of an AXI reset need ``axi_clk``
edges. ``axi_clk_en`` is an input on ``clk`` with a budget of 500 ps. It
must be valid no later than 500 ps after a ``clk`` edge, counted at the
block's mean clock arrival, and must not change before that edge (minimum
delay 0).

The AXI ports and ``irq`` are timed on ``axi_clk`` with 1.1 ns of its 2 ns
period outside the block, in and out, and every AXI output and ``irq`` leaves
an ``axi_clk`` flop. Because ``axi_clk`` is made inside the block, the
Liberty views relate the AXI ports to ``clk``. The block's AXI flops launch
and capture only at the ``clk`` edges that end a cycle with ``axi_clk_en``
high, so a top that times the block by its Liberty must give these paths two
``clk`` cycles (a multicycle path of 2, with the hold check at the launching
edge). Flat timing needs no such exception as long as the top defines
``axi_clk`` on the gate's output as ``views/1.1/atic_func.sdc`` does
(``create_generated_clock -source clk -edges {1 2 5}`` on
``u_axi_clock_gate.u_cell/GCLK``).

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer on ``clk`` for assertion and release alike, and every other flop
takes the synchronized reset synchronously, so ``clk`` must run for a reset to
act. The path from each reset pin to its first synchronizer stage is bounded
at 500 ps and has no hold check. The latencies follow ``doc/interface.rst``,
where F1 and R1 are the first edges that sample the pin low and high:

.. list-table::
   :header-rows: 1

   * - reset
     - latency and rules
   * - ``rst_n``
     - The core logic is reset at every edge from F3 through R2 and runs from
       R3. The tap table keeps its contents. Lookups sampled from F1-1 on are
       not answered, and ``lookup_word_valid`` is low from F3 until the answer
       of the first lookup sampled at R3 or later.
   * - ``s_axi_aresetn``
     - Must be held low across at least three ``axi_clk`` edges. The AXI
       domain stays in reset until two ``axi_clk`` edges have passed after its
       synchronized release, and accepts a transfer at the earliest at the
       third ``axi_clk`` edge after R2. After power-up the AXI outputs are
       unknown until the first ``axi_clk`` edge from the third ``clk`` edge
       that samples ``s_axi_aresetn`` low.

Clock latency
-------------

The clock tree is built and balanced inside the block. The table gives the
arrival at the register clock pins after the edge at the ``clk`` pin, each
pin's arrival taken midway between its early and late arrival under the
block's 5% OCV. The SRAMs get their clocks from their own buffers two levels
above the nearest leaf driver, so they are clocked ahead of the flops, by
about 50 ps at SS and 28 ps at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` flops (6,133): min, mean, max (ps)
     - ``axi_clk`` flops (89): min, mean, max (ps)
     - spread over all flops (ps)
     - SRAM clock pins (15): min, mean, max (ps)
   * - SS, 0.63 V, 100 C
     - 246.4, 256.3, 266.3
     - 261.7, 263.5, 266.3
     - 19.9
     - 194.1, 205.8, 215.9
   * - TT, 0.70 V
     - 183.2, 190.4, 198.1
     - 195.4, 197.0, 199.6
     - 16.3
     - 144.6, 153.8, 162.6
   * - FF, 0.77 V
     - 146.6, 152.7, 160.0
     - 158.0, 159.5, 161.9
     - 15.4
     - 116.4, 124.4, 132.5

The flow's own report of this layout (``build/eco/reports/route_clocks.txt``)
gives the same means at SS and FF within 0.2 ps. The port budgets count from
the mean arrival at the registers, so at the top the ``clk`` pin must be
reached earlier than the SoC's own registers by about the block's mean latency
at the corner where the SoC balances its tree.

``write_timing_model`` folds the tree into the Liberty views. Clock-to-output
arcs and setup and hold arcs at the ports count from the edge at the ``clk``
pin, so they include the latency. These are the first table entries (least
clock slew, least load) of a few arcs:

.. list-table::
   :header-rows: 1

   * - pin and arc (rise)
     - ``atic_slow.lib``
     - ``atic_typical.lib``
     - ``atic_fast.lib``
   * - ``lookup_word[0]`` clock to output, early and late group (ps)
     - 337.3, 353.3
     - 247.4, 258.1
     - 195.2, 202.7
   * - ``lookup_index[0]`` setup, hold (ps)
     - -122.6, 182.1
     - -97.4, 138.6
     - -81.0, 113.4
   * - ``axi_clk_en`` setup, hold (ps)
     - 162.2, 180.1
     - 106.5, 137.2
     - 81.2, 116.0
   * - ``clk`` ``min_clock_tree_path``, ``max_clock_tree_path`` (ps)
     - 185.1, 264.3
     - 138.7, 198.2
     - 112.2, 161.2

``lookup_word[0]`` leaves the register ``u_tap_table.lookup_word_q[0]``,
whose clock arrives 230.4 to 265.5 ps after the edge at the pin at SS (early
and late, flat analysis), so about 250 ps of the 353 ps arc is the tree. The
flat analysis puts the bit at the pin 344.0 to 397.5 ps after the edge with
the 5 fF load. The negative setup and the large hold at ``lookup_index`` come
from the same latency, since the capturing register is clocked about 250 ps
after the pin. The ``clk`` pin carries the tree's range as
``min_clock_tree_path`` and ``max_clock_tree_path``, which a clock tree tool at
the top can take as the pin's insertion delay.

Hold margin at the top
----------------------

The flow repairs hold to 10 ps of slack (``hold_margin`` in
``flow/settings.tcl``), because hold inside a block has been seen to read a
few ps worse when the top is timed flat than on the block alone
(``runs/hold_margin.rst``). Sign-off reads less than that on the layouts with
the bump grid (hold slack in ps):

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - FF, ``func``
     - FF, ``shift``
     - SS, ``func``
   * - ``so_final`` (commit ``0cb23fc``)
     - frozen, M9 grid before the bump feed
     - +9.3
     - +9.3
     - +26.8
   * - ``so_frozen_rec`` (``runs/signoff.csv``)
     - frozen, M9 grid for the bumps
     - +3.4
     - +3.5
     - +26.5
   * - ``so_eco_rec`` (``runs/signoff.csv``)
     - ECO, this layout
     - +3.7
     - +3.8
     - +22.0

The released layout thus leaves under 4 ps at FF for the top, well below the
margin that the flow aims at (the flow's own report of this layout,
``build/eco/reports/route.txt``, reads +6.4 ps). The worst paths start at
inputs whose minimum delay is taken as 0 (``scan_in`` in ``func``,
``s_axi_wdata`` in ``shift``) or run along the scan chains, from one flop's
QN to the next flop's SI. At the top the SoC's own flops drive those inputs,
and their clock-to-output delay and wires add to that zero, so the port paths
should gain there. The chain paths inside the block cannot. The top should
time the block flat at FF in both modes, with ``final.v``, the block's SPEF
and its constraints, and to report the hold slack at the block's registers on
its own.

Tap-table lookup
----------------

The canceller loads taps a fixed time after it sends an index, without a
handshake, so the lookup contract is fixed:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - latency
     - A lookup is sampled at edge E (``lookup_valid`` high with
       ``lookup_index``). Its word is on ``lookup_word`` with
       ``lookup_word_valid`` high in the cycle after E+3 and is taken at E+4,
       4 cycles in all.
   * - spacing
     - At most one lookup in any two consecutive cycles. Every other table
       request then waits at most one cycle. A lookup that breaks the rule is
       still answered, and the other requests (commits, table clear, AXI
       table access) wait longer.
   * - ``lookup_word_valid``
     - High for one cycle with each answer. ``lookup_word`` is all zero while
       it is low. It stays low during a core reset, as above.
   * - writes
     - A lookup sampled at or after the edge that writes a word returns the new
       word, and one sampled before it the old word.
   * - bit 255
     - Even parity, the XOR of bits 254:0, so every stored word has an even
       count of ones over its 256 bits.

Bit 255 was spare in the frozen design, and the other fields of the word are
unchanged, so a canceller that ignores bit 255 works as before. A canceller
that checks it finds a corrupted word as one with an odd count of ones, and
may then treat it like a word whose valid bit (252) is clear. The block checks
every read itself as well. A failing lookup sampled at E sets ``FAILED`` in
``PARITY_LOG`` and the interrupt cause ``PARITY`` at E+5, and the log keeps
the index and kind (1, lookup) of the first failure since it was last
cleared, so software learns of it either way.

Boot
----

The SRAMs power up with random contents and a core reset keeps them, so a word
that was never written fails its parity check about half the time, and its
valid bit is random too. Boot software must clear the table before the
canceller uses it:

1. Release both resets with ``clk`` and ``axi_clk_en`` running, and read
   ``ID``: bits 7:0 are 2 on release 1.1. Release 1.0 reads 1, like the frozen
   design; software that must tell those two apart writes 1 to
   ``IRQ_ENABLE[5]``, reads it back and writes 0 again, since only release 1.0
   keeps that bit.
2. Write ``TABLE_CLEAR`` (bit 10 of ``CTRL``) and wait for ``TABLE_DONE``
   (bit 3 of ``IRQ_STATUS``) or for ``TABLE_BUSY`` in ``STATUS`` to drop. The
   clear writes all 256 words with zeros (not valid, even parity), one in each
   cycle that no lookup or commit takes. It is refused while another table
   command or a calibration runs.
3. Clear ``FAILED`` in ``PARITY_LOG`` and ``PARITY`` in ``IRQ_STATUS``, which
   lookups made before the clear may have set.
4. Then let the canceller look up taps, and load or calibrate words as needed.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 28, from ``scan_in[k]`` to ``scan_out[k]``, all on ``clk``
   * - ports
     - ``scan_in[27:0]``, ``scan_out[27:0]`` and ``scan_en`` on the north
       edge, on M5 (see Pins)
   * - flops
     - 6,218 scan flops. The four reset synchronizer stages are not on
       chains.
   * - shift
     - ``clk`` at 10 ns (100 MHz) with ``scan_en`` high. Every timed input,
       ``scan_in`` included, may arrive up to 4,000 ps (40% of the period)
       after a ``clk`` edge, and the block delivers every output,
       ``scan_out`` included, at least 4,000 ps before the next edge, both
       counted at the mean clock arrival (``constraints/shift_ports.sdc``).
   * - ``scan_en``
     - 0 in functional operation, 1 through a shift. The shift constraints
       list it with the other inputs at 4,000 ps, but both sign-off modes hold
       it constant by case analysis, and the layout gave its paths ten core
       cycles. It must therefore settle for one whole 10 ns shift period
       before the first ``clk`` edge of a shift or a capture.
   * - in shift
     - ``scan_en`` opens the AXI clock gate, holds the synchronized resets
       inactive and keeps the SRAM chip enables off.

The chain lengths below were traced on the ECO's ``final.def`` by
``scripts/layout_netlist.tcl``, which writes them to ``chains.svh``. The
SDFH scan flops have only a QN output, so every flop inverts and a chain with
an odd count of flops inverts from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - from ``scan_in`` to ``scan_out``
   * - 0, 1, 10 to 26
     - 223
     - inverted
   * - 27
     - 221
     - inverted
   * - 2 to 9
     - 220
     - not inverted

The longest chain holds 223 flops (limit 250). The ECO put its 71 new flops on
the shortest chains, so this table differs from the frozen layout's (chain 0
of 207 flops, the others of 220, 6,147 in all, and only chain 0 inverted), and
test patterns of the frozen design do not fit the ECO.

Test patterns must follow the chain order of ``views/1.1/atic_chains.txt``,
which ``make handshake-views`` writes from release 1.1's final DEF. Each chain has
a ``chain`` line with its ports, its length and whether ``scan_out`` shows the
complement of what was shifted in, and then one ``flop`` line for each flop,
from the ``scan_in`` end:

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] 223 yes
   flop 0 1 u_capture.strobe_delay[36]$_DFF_P_ SDFHx1_ASAP7_75t_L SI QN no
   flop 0 2 u_capture.strobe_delay[35]$_DFF_P_ SDFHx1_ASAP7_75t_L SI QN yes

The columns after the position are the instance name (as in ``final.v``), the
cell, the scan data pin, the output that feeds the chain, and whether the
value the flop holds is the complement of the bit shifted in. The file's
header lists the columns. The chains pass inverters only in pairs, so the
polarity alternates from one flop to the next on every chain and the first
flop of each holds the bit as shifted in. Release 1.0 has the same chains.

What the views estimate and leave out
-------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - SRAM timing
     - The three SRAM macros have a typical timing view only, which stands in
       at every corner with a 10% derate. Timing through the SRAMs is an
       estimate at every corner.
   * - power and IR drop
     - The Liberty views carry no power. The block's power (95.05 mW at TT on
       the workload, release 1.0 sign-off) and the IR drop rest on the SRAM
       power that sign-off counts, 74.75 mW (the macros' Liberty views with the
       specification's 32.2 mW added, see Power), and on an activity without
       glitches, so both are estimates. Sign-off checks the static drop only,
       with no dynamic drop and no electromigration.
   * - parasitics
     - The kit has one set of extraction rules, so the three SPEF files hold
       the same parasitics and the corners differ only in the cells.
   * - noise
     - No crosstalk delay or noise analysis ran. The SoC's wires in the M7
       stripes were in no analysis of the block.
   * - modes
     - The Liberty views model the functional mode only (written with
       ``atic_func.sdc``). Scan shift is covered by ``atic_shift.sdc`` for
       flat timing.
   * - physical checks
     - The kit has no LVS deck, so sign-off traces metal and vias to the cells'
       pins, with the SRAMs as black boxes taken from their LEF pins. The DRC
       deck runs on a sample of the die's windows (56 of 276 in the frozen
       sign-off), and the kit has no antenna rules.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 (commit ``ab9ebf6``, ``runs/release20.rst``) replaces release 1.1 where the read
channel runs the block at 1.2 GHz. It has
release 1.1's function, ports, registers and reset behaviour (``ID`` reads 2), laid out anew at
a core clock of 833 ps in a slot 6.48 um taller. The figures below come from the layout of
commit ``7e1c491`` (``build/grade/final.def``, sha256 ``285cb33d6fda...``), whose whole
sign-off is ``runs/grade_signoff.rst``, and from its views in ``views/2.0``, written by ``make
grade-views``. ``scripts/integration_figures.py --def build/grade/final.def --lef
views/2.0/atic.lef --libs views/2.0/atic_*.lib`` reads the pins, supply pins and arcs.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - function, ports, registers, lookup latency
     - as specified, 4 cycles
     - the same
   * - ``clk``; ``axi_clk``
     - 1,000 ps; 2,000 ps
     - 833 ps; 1,666 ps, from the same clock gate and ``axi_clk_en``
   * - port delays of the SoC (ns), ``axi_clk_en`` at 500 ps
     - as in Clocks and resets and the constraints
     - the same in ns, so the block has 333 ps for ``axi_clk_en`` in place of 500
   * - ``axi_clk_en`` setup, hold at SS (first table entry)
     - 162.2, 180.1 ps
     - -7.5, 165.6 ps
   * - ``axi_clk_en`` setup, hold at FF
     - 81.2, 116.0 ps
     - 0.6, 113.9 ps
   * - die
     - 119.61 x 222.48 um (26,611.2 um2)
     - 119.61 x 228.96 um (27,385.9 um2)
   * - signal pins
     - 463, on their edges, layers and order
     - the same edges, layers and order; north pins keep their x and move up with the north
       edge (6.48 um); west and east pins move up 3.264 um
   * - M8 supply pins (1.6 um, pitch 5.4 um)
     - VDD 40 from 7.957 um, VSS 41 from 5.257 um
     - VDD 41 from 11.221 um, VSS 41 from 8.521 um (moved up 3.264 um with the M6 straps)
   * - M9 supply pins (2.0 um, pitch 6.0 um)
     - VDD 19 from 5.0 um, VSS 20 from 2.0 um
     - the same, over the taller die
   * - reserved M7 stripes
     - 11 stripes of 3.6 um, x = 7.2 + 10.8 k
     - the same, over the taller die
   * - bump feed
     - 100 um array, 40 um footprints, VDD bump at (10, 11) um, 10 um tolerance
     - the same array; drop at most 2.13% VDD and 1.83% VSS over the nominal place and the
       four corners of the 10 um square (``runs/grade_power_grid.rst``)
   * - power on the workload, TT (estimate)
     - 95.05 mW at 1.0 GHz
     - 70.80 mW at 1.2 GHz: SRAMs 45.97, cells 24.83
   * - clock latency, mean at SS
     - 256.3 ps (release 1.0's layout)
     - 255.7 ps
   * - worst hold inside the block, FF
     - +3.7 ps
     - +12.8 ps
   * - scan
     - 28 chains of 220 to 223 flops
     - 28 chains of 197 to 223 flops, in another order
   * - SRAM clocks
     - free-running
     - each gated while its macro is not enabled

Clocks and ``axi_clk_en``
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock scheme is release 1.1's: ``clk`` at 833 ps, ``axi_clk`` made inside from ``clk`` by
the clock gate enabled by ``axi_clk_en``, so the AXI side runs at 1,666 ps in phase with the
SoC's AXI master, which must run at half the core clock. Scan shift stays at 100 MHz. The SoC
keeps its port delays in ns, so ``axi_clk_en`` still arrives 500 ps after the edge, and 333 ps
of the cycle remain for it, against 500 ps in release 1.1 (about 235 ps inside the block after
the clock's latency and uncertainty, ``doc/plan.rst``). The grade treats that path as a design
step of its own (``doc/plan.rst``): the slow view's setup arc of ``axi_clk_en`` is -7.5 ps
(162.2 ps in release 1.1), and the path is the grade's worst setup path in sign-off, +14.4 ps
at SS into the register file. The SoC must therefore not let ``axi_clk_en`` arrive later than
the 500 ps that the constraints give.

Slot and supply pins
~~~~~~~~~~~~~~~~~~~~

The grade's cells did not fit release 1.1's outline at 54% (``runs/grade_trial.rst``), so the
die is 6.48 um higher, three steps of 2.16 um, and the width stays 119.61 um. Every signal pin
keeps its edge, its layer and its order. The north pins keep their x and move up with the north
edge. The west and east pins move up 3.264 um from their release 1.1 places, the nearest
multiple of both pin track pitches, so each ``lookup_word`` bit still leaves beside the macro
that drives it. The M8 and M9 supply pins keep release 1.1's widths and pitches over the taller
die; the M8 straps move up 3.264 um with the M6 straps, and VDD gains one M8 strap. The SoC's
floorplan must give the block the taller slot and move the west and east routing channels up
with the pins.

The bump array is the one of release 1.1 (``signoff/feed_1g2.toml``), and its 10 um tolerance
holds: the drop at the nominal placement and at the four corners of the 10 um square is at most
2.13% on VDD and 1.83% on VSS at 70.8 mW (``runs/grade_power_grid.rst``, estimate).

Power and the SRAM clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block each SRAM's clock passes a clock gate of its own (``ICGx2_ASAP7_75t_L``,
enabled by the macro's own enable, test enable tied low), which runs the macro only in the
cycles in which it is enabled (``grade/sram_clock_gating.patch``; the proof in ``grade/proof``,
``make grade-check-gating``). The SoC sees no difference at the pins. On the workload each
macro is clocked in about one cycle in twenty, and the block draws 70.80 mW at TT at 1.2 GHz
against release 1.1's 95.05 mW at 1.0 GHz; 45.97 mW of it is the SRAMs, 38.64 mW of which
are the specification's figures that sign-off adds to each macro (estimates). A workload that
enables the macros more often draws more, up to what the views charge for every edge.

Clock latency of release 2.0, measured as for release 1.0 with
``FLOW_SETTINGS=grade/settings.tcl LATENCY_DEF=build/grade/final.def
LATENCY_SPEF=build/grade/views/atic_slow.spef``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` flops (6,133): min, mean, max (ps)
     - ``axi_clk`` flops (89): min, mean, max (ps)
     - spread over all flops (ps)
     - SRAM clock pins (15): min, mean, max (ps)
   * - SS, 0.63 V, 100 C
     - 243.3, 255.7, 276.2
     - 255.1, 256.9, 259.2
     - 32.9
     - 244.1, 259.8, 272.9
   * - TT, 0.70 V
     - 181.4, 191.0, 204.4
     - 191.7, 193.3, 195.4
     - 23.0
     - 177.1, 189.6, 198.2
   * - FF, 0.77 V
     - 145.9, 154.3, 164.6
     - 156.3, 157.7, 159.7
     - 18.7
     - 139.0, 150.3, 156.2

The mean at SS is 255.7 ps, 0.6 ps earlier than release 1.0's 256.3 ps, so a SoC tree
balanced for release 1.1 also serves the grade. (The first full pass, at commit ``194ae55``,
read 273.0 ps; the tree of the gated layout came out about 17 ps shorter.) The SRAM clock pins
include their clock gates. The slow view's ``max_clock_tree_path`` at the least slew and load
is 275.6 ps. ``lookup_word[0]`` reaches its pin 369.0 to 424.0 ps after the edge at ``clk``
at SS with the 5 fF load.

Hold at the top
~~~~~~~~~~~~~~~

The grade repairs hold with a margin of 15 ps (``grade/settings.tcl``), since the released
10 ps left +8.6 ps at FF after routing. Its worst hold in sign-off is +12.8 ps at FF in both
modes, a scan input with zero input delay, against +3.7 ps in release 1.1, so the block leaves
the top more than the few ps that flat timing has read worse inside a block
(``runs/hold_margin.rst``). The advice of `Hold margin at the top`_ stands: time the block flat
at FF in both modes with ``final.v``, the SPEF and the constraints.

Scan chains
~~~~~~~~~~~

Release 2.0 has release 1.1's 6,218 scan flops in 28 chains on the same ``scan_in`` and
``scan_out`` pins, stitched anew by location on the new placement. Only 52 flops keep their
chain and position and 2,019 their chain; the chains hold 197 to 223 flops (220 to 223 in
release 1.1), and all 28 show the complement of the shifted bit at ``scan_out`` (20 in release
1.1). Patterns made for release 1.1 therefore do not fit release 2.0: regenerate them from
``views/2.0/atic_chains.txt``, which gives each chain's order and polarity and which the
grade's sign-off compares with the one built from its layout.

Hand-off files of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/2.0`` holds the block LEF, the timing models ``atic_slow.lib``, ``atic_typical.lib``
and ``atic_fast.lib`` (functional mode, one corner a session, without input driving cells), the
constraints ``atic_func.sdc`` and ``atic_shift.sdc`` and the scan chain view. ``make
grade-views`` builds the rest from the release build in ``build/grade``: ``atic.gds``,
``final.v``, ``final.def``, ``final.odb`` and the parasitics ``views/atic_slow.spef``,
``atic_typical.spef`` and ``atic_fast.spef``. ``runs/release20.rst`` gives their sizes and
checksums. What `What the views estimate and leave out`_ says of release 1.1's views holds for
these too, with the grade's own power figures above.


Release 2.1: power recovery
---------------------------

Release 2.1 (level ``atic_lp``) replaces release 2.0 in the same slot with less power. Its
function at the ports, its registers as seen over AXI, its clocks, pins and supply pins are
release 2.0's. Inside, registers whose values are unused hold instead of loading, and most
banks are clocked through clock gates (``doc/plan.rst``). The figures below come from the
layout of commit ``3fd21ed`` (``build/lowpower/final.def``, sha256 ``f2ec98e37d59bfd2...``),
whose whole sign-off is ``runs/lp_signoff.rst``, and from its views in ``views/2.1``, written by
``make lp-views``, read by ``scripts/integration_figures.py`` as for release 2.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - function, ports, registers, lookup latency, pass time
     - as specified; 4 cycles; 4,125 cycles
     - the same
   * - die, signal pins, supply pins, reserved M7 stripes
     - 119.61 x 228.96 um, as in Release 2.0
     - the same, pin for pin and shape for shape in the LEF
   * - bump feed
     - 100 um array, VDD bump at (10, 11) um, 10 um tolerance
     - the same
   * - power on the workload, TT (estimate)
     - 70.80 mW: SRAMs 45.97, cells 24.83
     - 63.74 mW: SRAMs 45.97, cells 17.77
   * - clock gates
     - the AXI gate and one a macro (16)
     - those and 311 register bank gates (327)
   * - clock latency, mean at SS
     - 255.6 ps
     - 278.8 ps
   * - clock tree path in the slow model (min, max)
     - 231.8, 285.1 ps
     - 257.8, 321.0 ps
   * - ``axi_clk_en`` setup, hold at SS (first table entry)
     - -7.5, 165.6 ps
     - -21.8, 204.6 ps
   * - ``axi_clk_en`` setup, hold at FF
     - 0.6, 113.9 ps
     - -7.7, 125.6 ps
   * - ``lookup_word`` clock to output at SS, late
     - 378.7 ps
     - 391.4 ps
   * - scan
     - 28 chains, 6,218 flops
     - 28 chains of 200 to 223 flops, 6,221 flops, in another order

The clock tree is about 23 ps longer, since every gated bank's copy of its gate sits where
the tree would have put a leaf buffer, and the timing models carry that: the ``lookup_word``
outputs come about 13 ps later after the clock at SS, and inputs need less setup and more
hold. A SoC that met release 2.0's models with less than that to spare must time the block
again with ``views/2.1``.

Power
~~~~~

The block draws 63.74 mW on the workload at TT, 7.06 mW less than release 2.0, all of it in
the cells: the registers draw 6.03 mW in place of 11.66 mW and the logic 7.66 mW in place of
9.10 mW, and the clock tree stays at 4.08 mW. The saving depends on the traffic: it comes
from the time the block spends outside calibration passes and from the baseline and replay
passes, and it falls when the block calibrates back to back. As for release 2.0, the SRAM
figures are sign-off's estimate.

Scan
~~~~

Every flop is still a scan flop, and in ``shift`` every clock gate is open (``scan_en`` is its
test enable), so shifting clocks every flop on every edge. The chains were stitched anew by
place: only 2 of release 2.0's 6,218 flops keep their chain and position, and three flops are
new (``u_aligner.line_run``, ``u_capture.strobe_busy``, ``u_registers.request_seen``), so
release 2.0's patterns don't fit. ``views/2.1/atic_chains.txt`` gives the order.

Hold at the top
~~~~~~~~~~~~~~~

Hold was repaired with the grade's 15 ps margin, and sign-off read +9.6 ps at FF, from
``scan_in[12]`` to a scan input in the AXI slave, a port with no input delay in its budget
(release 2.0: +12.8 ps, ``runs/lp_signoff.rst``). What Release 2.0 says of flat timing at the
top holds here too.

Hand-off files of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/2.1`` holds the block LEF, the timing models at SS, TT and FF, the constraints by
mode and the scan chain view. ``make lp-views`` builds the rest from the release build in
``build/lowpower``: ``atic.gds``, ``final.v``, ``final.def``, ``final.odb`` and the parasitics at
each corner. ``runs/release21.rst`` gives their sizes and checksums.

Release 3.0: the tap table in one macro
---------------------------------------

Release 3.0 (level ``atic_t256``) is release 2.1 for a SoC whose memory list has a 256-bit-wide
SRAM: the tap table is one ``fakeram7_256x256`` in place of the two ``fakeram_256x128``. Its
function at the ports, its registers as seen over AXI, its clocks, outline, supply pins and
the order of its signal pins are release 2.1's, so it drops into release 2.1's slot. Only the
east pins move along the edge. The figures below come from the layout of commit ``7d51a38``
(``build/table256/final.def``), whose whole sign-off is ``runs/t256_signoff.rst``, and from its
views in ``views/3.0``, written by ``make t256-views``, read by ``scripts/integration_figures.py``
as for release 2.1.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - function, ports, registers, lookup latency, pass time
     - as specified; 4 cycles; 4,125 cycles
     - the same
   * - memories
     - 15: twelve ``fakeram_256x64``, one ``fakeram7_256x32``, two ``fakeram_256x128``
     - 14: the tap table in one ``fakeram7_256x256``
   * - die, supply pins, reserved M7 stripes, bump feed
     - 119.61 x 228.96 um; 100 um array, VDD bump at (10, 11) um
     - the same
   * - west and north pins
     - as in Release 2.0
     - the same, pin for pin
   * - east pins, all in release 2.1's order
     - ``lookup_word[127:0]`` at 29.07 to 65.62 um, the lookup index pins, ``lookup_valid``
       and ``lookup_word_valid`` at 113.04 to 113.55 um (M4 and M6),
       ``lookup_word[255:128]`` at 116.05 to 152.66 um
     - ``lookup_word[127:0]`` at 60.05 to 99.41 um, the lookup index pins and ``lookup_valid``
       at 99.66 to 102.16 um, ``lookup_word_valid`` at 102.42 um,
       ``lookup_word[255:128]`` at 102.67 to 142.03 um, all on M6
   * - power on the workload, TT (estimate)
     - 63.74 mW: SRAMs 45.97, cells 17.77
     - 62.16 mW: SRAMs 44.19, cells 17.97
   * - clock latency, mean at SS
     - 278.8 ps
     - 282.5 ps
   * - clock tree path in the slow model (min, max)
     - 257.8, 321.0 ps
     - 251.8, 294.3 ps
   * - ``lookup_word`` clock to output at SS, late
     - 391.4 ps
     - 443.4 ps
   * - ``axi_clk_en`` setup, hold at SS (first table entry)
     - -21.8, 204.6 ps
     - -33.1, 210.1 ps
   * - ``axi_clk_en`` setup, hold at FF
     - -7.7, 125.6 ps
     - -17.5, 127.2 ps
   * - scan
     - 28 chains of 200 to 223 flops, 6,221 flops
     - the same flops and chain lengths, in another order

The macro is 33.25 um wide and stands flush with the east edge from 59.04 to 143.04 um, so the
tap word crosses it on M6 from registers about 41 um from the edge, where release 2.1's crossed
16.72 um. The ``lookup_word`` outputs therefore come about 52 ps later after the clock at SS.
The block still meets its port budget (0.45 ns of the SoC's delay) with about 100 ps to spare,
but a SoC that met release 2.1's models with less than 52 ps to spare on the lookup port must
time the block again with ``views/3.0``. The canceller's lookup pins must be routed to the new
places; the lookup index pins now lie between the two halves of the word at about 100 um.

Power and drop
~~~~~~~~~~~~~~

The block draws 62.16 mW on the workload at TT, 1.58 mW less than release 2.1: the one macro's
views charge 1.78 mW less than the two did, and the clock tree draws 0.32 mW less with one SRAM
clock gate fewer, while the logic draws 0.47 mW more for the longer read and lookup wires
(``runs/t256_power.rst``). The SRAM figure is sign-off's estimate: it counts the new macro at
the specification's 8.4 mW with its Liberty view's own power added. One macro now draws through
one set of pins at the east edge, and the drop at the tap column and at the four corners of the
10 um square is in ``runs/t256_power.rst``.

Scan
~~~~

Every flop of release 2.1 is a scan flop of release 3.0, in 28 chains of 200 to 223 flops, but
the chains were stitched anew by place and only 3 flops keep their chain and position, so
release 2.1's patterns do not fit. ``views/3.0/atic_chains.txt`` gives the order.

Hold at the top
~~~~~~~~~~~~~~~

Hold was repaired with the grade's 15 ps margin, and sign-off read +5.1 ps at FF, from
``scan_in[19]`` to the first flop of its chain, a port with no input delay in its budget
(release 2.1: +9.6 ps on the same kind of path). What Release 2.0 says of flat timing at the top holds here too.

Hand-off files of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/3.0`` holds the block LEF, the timing models at SS, TT and FF, the constraints by mode
and the scan chain view. ``make t256-views`` builds the rest from the release build in
``build/table256``: ``atic.gds``, ``final.v``, ``final.def``, ``final.odb`` and the parasitics
at each corner. ``runs/release30.rst`` gives their sizes and checksums.
