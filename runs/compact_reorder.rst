Release 3.1 study: scan reorder on release 3.0's floorplan
==========================================================

Release 3.1 would put release 3.0 into release 1.1's slot, where its routed cells may take at
most 54% of the core outside the halos, 6,982 um2. Release 3.0 routes at about 7,062 um2 there,
so the plan asked first for a measured saving of at least 80 um2 from reordering the scan chains
by leaf clock net in the tree stage, with setup at SS still at least 0. The reorder was measured
on release 3.0's own placement through global route. It saved 66.6 um2, short of the mark, and
the study stops here (see "Why it misses").

How it was run
--------------

At commit ``feb19f2``, ``make compact-census`` copies release 3.0's placed database
(``build/table256/6_place.odb``, of the build whose final DEF is the released one) into
``build/compact_reorder``, runs the tree stage there
with ``compact/reorder_settings.tcl`` and then global route, all at the flow's 8 threads, and
counts hold buffers in both builds with ``compact/hold_census.tcl``. ``flow/cts.tcl`` sources
``compact/scan_reorder.tcl`` after the tree, the gate copies and the SRAM clock buffers are
placed and before any repair, when the settings name it. Release 3.0's settings do not. With
them the changed scripts gave release 3.0's floorplan, stitch and tree stage DEFs byte for byte
again, the same as its trial build's.

The reorder keeps each chain's flops, its first and its last flop. Each leaf net's flops in the
strip are visited together, down the strip through the leaves lying mostly in its west half and
back up through the rest. Where a leg changes leaf it takes, among the next three leaves by
height, the one with the least hold cost. A two-opt pass over each chain then shortens the links.
The hold cost of a change from leaf A to leaf B is 10% of the clock delay below the net that
both leaves share, which reconvergence pessimism removal cannot take back at 0.95/1.05 derates,
plus the time by which B's clock comes later than A's. Arrivals are the early ones at FF on
the placement's wires. The two-opt counts 5 um of wire per change of leaf and 1.5 um per ps of
hold cost. The rule is in ``doc/plan.rst``, release 3.1.

Before and after
----------------

Both columns are from ``make compact-census`` (8 threads). Release 3.0's trial build at the
same place (``build/t256_low6``) gives the same figures, because the trial and the first pass
ran the same stages. A scan link runs from a flop's output to the next flop's scan input. It is
shared when both flops hang on one clock net.

==================================== ================== ==================
figure                               release 3.0        reordered
==================================== ================== ==================
scan links on one leaf net           3,652              5,115
scan links across leaf nets          2,541              1,078
hold buffers after the tree stage:   1,065 / 699 / 30   498 / 718 / 8
scan, functional, both
hold buffers after global route:     1,374 / 1,139 / 30 637 / 1,140 / 8
scan, functional, both
hold buffers on shared scan links    89                 92
hold buffers on scan links across    1,293              511
leaves
hold buffer area, global route       201.2 um2          143.0 um2
clock tree buffers                   484 (102.3 um2)    484 (102.3 um2)
scan wire, pin to pin                24,284 um          20,434 um
cell area after the tree stage       6,990.0 um2        6,941.8 um2
cell area after global route         7,055.9 um2        6,989.3 um2 (-66.6)
utilization, 1.5 um halos            51.5%              51.0%
setup WNS at SS, tree stage          +2.4 ps            +0.1 ps
setup WNS at SS, global route        +8.7 ps            +8.5 ps
overflow after global route          0                  0
==================================== ================== ==================

The census follows each hold buffer to the pins it ends on. A buffer ending on scan inputs
only is a scan buffer. The functional ones end on SRAM pins (424 of 1,140 after global route),
flop data pins (228) and logic inputs. Their launch leaf was not traced, because the reorder
does not touch those paths. Tree buffers and the tree itself are unchanged, since the reorder
runs after the tree is built. The reorder also removed 97 buffers that repair had put on scan
links. The flow's power at the tree stage was not measured, because it needs a workload
simulation of the stage's netlist.

Hold buffers on links across leaves, by how many tree levels below their shared net the two
leaves part (after global route):

=============== ========================== ==========================
levels          release 3.0                reordered
=============== ========================== ==========================
1               81 links, 30 buffers       56 links, 19 buffers
2               922 links, 252 buffers     451 links, 136 buffers
3               797 links, 349 buffers     304 links, 138 buffers
4               177 links, 135 buffers     60 links, 46 buffers
5               459 links, 420 buffers     175 links, 135 buffers
6               105 links, 107 buffers     32 links, 37 buffers
=============== ========================== ==========================

Runs
----

Each run is the tree stage and global route on the same placed database. Only run E is made by
the committed scripts. Runs A to D were made by earlier states of ``compact/scan_reorder.tcl``
in the same session, and F and G by E's script with other settings. Each was read before the next.

=== ================================================ ======= ======= ======= ========= ========= =========
run change                                           links   scan    on      scan wire cell area setup WNS
                                                     across  hold    links   (um)      (um2)     at SS
                                                     leaves  buffers across
=== ================================================ ======= ======= ======= ========= ========= =========
--  release 3.0                                      2,541   1,374   1,293   24,284    7,055.9   +8.7 ps
A   leaves by height, next of three by earliest      1,074   612     473     32,772    7,036.3   +9.7 ps
    clock at FF
B   one leaf at a time by height, two-opt with 10    1,100   771     667     19,026    7,003.0   +8.2 ps
    um per change of leaf
C   B with A's choice of three                       1,108   810     664     18,839    7,028.9   +6.5 ps
D   C, two-opt also counting 1.5 um per ps of later  1,128   754     641     19,087    6,994.9   +9.7 ps
    capture clock, 5 um per change
E   D with the derate below the shared net in the    1,078   637     511     20,434    6,989.3   +8.5 ps
    cost, in the choice of three too (kept)
F   E with a choice of five and 3 um per ps          1,074   625     460     21,886    7,021.3   +7.6 ps
G   E with a choice of eight and 4 um per ps         1,074   709     515     22,342    7,074.0   +13.4 ps
=== ================================================ ======= ======= ======= ========= ========= =========

Run A saved 762 scan hold buffers but only 19.6 um2. Its scan wire grew by a third, and setup
repair upsized flops whose outputs now drove longer links (247 fewer SDFHx1, 133 more SDFHx2,
107 more SDFHx4 after the tree stage). The two-opt of B brought the wire below the stitch's,
but it reversed segments with no regard to which clock comes later, so links across leaves
needed more buffers (0.61 a link against A's 0.44). D weighed the later capture clock and E the
derate below the shared net as well. A hold path read in E after global route shows why that
derate matters. On a link from ``slice[1].u_slice.lower_sum[30]`` to ``tap[12].step[11]``, two
gate copies under one leaf buffer, the launch clock arrives at 169.1 ps early and the capture
at 195.3 ps late, reconvergence pessimism removal gives back 20.3 ps, and the hold time, 8 ps
of uncertainty and the 15 ps margin leave the 33.6 ps clock to output about 1 ps short. One
BUFx2 of 16.7 ps mends it. F and G weighed hold more. They saved a few more scan buffers but
lengthened the wire, and the rest of the repair grew by 39 and 78 um2 against E.

Pins from release 1.1's DEF
---------------------------

The trial would have taken release 1.1's outline and pins with release 1.1's M6 and M8 strap
offsets. ``make compact-check-pin-stop`` ran the floorplan stage twice on release 3.0's netlist
with the study's settings (``compact/settings.tcl``). With release 1.1's M6 offset it passed
(``463 pins placed as in build/metal/final.def``). With the grade's offset, 3.264 um higher,
it stopped::

    floorplan: 2 pins lie within 0.1 um of a supply strap, such as fe_sample0[6] on M6 0.055 um from a strap

The floorplans of releases 2.0, 2.1 and 3.0, which take their pins from release 1.1's DEF as
well, passed the same stop and came out byte for byte as before.

Why it misses
-------------

The reorder leaves 1,078 changes of leaf, about 38 a chain, because the chains' strips are
4.3 um wide while a leaf's flops spread over about three strips (382 leaf nets, 1,106 visits).
By the path above, a link on one leaf net keeps only about 5 ps over the margin at FF, so
nearly any change of leaf that adds derate or a later clock needs a buffer. Links parting two or three levels below their
shared net needed 0.30 to 0.45 buffers each, and deeper ones 0.77 to 1.16. If every change of
leaf cost what a two-level parting does, the scan buffers would fall to about 420 and the
saving would reach about 80 um2 at best, before the spread of the rest of the repair.

That spread is as large as the gap. The cells other than hold buffers took 6,843 to 6,925 um2
over runs A to G against release 3.0's 6,855 um2, because setup repair in the tree stage
resized 6,852 cells in E and 17,059 in G from nearly the same start. Release 3.0 already
carries fewer hold buffers than the plan assumed: 2,543 in all against release 2.1's 3,437 and
release 2.0's 2,137, of which 1,404 end on scan inputs.

Cutting the register gate copies along the strips would align the leaves with the chains, but
it takes 429 copies where release 3.0 has 311 (counted on release 3.0's placement). With a
gate and a tree buffer for each new copy that is about 60 um2, more than the hold buffers it
could save.

The study is withdrawn at this step, and release 3.0 stays in release 2.1's slot. The
study's scripts and settings (``compact/``, the reorder's hook in ``flow/cts.tcl``, ``make
compact-census`` and ``make compact-check-pin-stop``) stand at commit ``feb19f2``. No design
uses them, so the commit after it removed them from the main line. The floorplan stage's pin
stop stays, because releases 2.0, 2.1 and 3.0 pass through it.
