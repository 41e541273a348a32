Release 1.1: the revision field in metal
========================================

Release 1.1 sets ``ID[7:0]`` to 2 (``eco/revision.patch`` on top of the parity patch) and is
made as a change in metal on release 1.0's final database, with spare gates and the wiring of
M1 to M4 only. ``make metal`` runs it end to end from committed files. Figures below are from
the build of commit ``73307a4`` and the sign-off run ``so_metal_rec2`` on it, unless a line
names another.

Start
-----

The stage starts only from release 1.0's final DEF as released: ``make metal-start`` compares
its sha256 with the one recorded in ``eco/metal.mk`` (``eca46458...``). A rebuild of release
1.0 after an edit of ``flow/settings.tcl`` gave the same DEF byte for byte, so the stage went
on. Given a copy of that DEF with one byte added, it refused:

.. code-block:: text

   metal: /var/cache/atic/metal/m6/final.def is not release 1.0's (sha256 e48cc9c6...)
   make: *** [eco/metal.mk:43: .../start.ok] Error 1

Patch point
-----------

The compare of release 1.0's netlist against a synthesis of the new RTL (every compare point,
registers paired by name) left two points: the data inputs of ``response_data_q[0]`` and
``response_data_q[1]``. ``eco/metal_patch.py`` simulates both netlists on 4,096 shared register
states, weighted toward register reads from low addresses, and flips each net of a point's
fan-in in turn. A net can carry the change if the point's data follows it on every pattern
where the two designs part; an existing net that is 1 exactly there, wherever the net
matters, is its select. Both points came out with the same select, the inverse of
``_08696_`` (a NAND2 of two address-decode nets). The net table of release 1.0 (driver,
place, slack through the net at SS and FF, wire layers) then decides:

=============================== ========= ==================== ===================================
net (point)                     setup, ps wire layers          verdict
=============================== ========= ==================== ===================================
``eco__08645_`` (bit 0)         +145.9    M2, M3, M4           patched (the only one of 22)
``eco__08651_`` (bit 0)         +149.5    M2 to M6             wires above M4
``eco__08623_`` (bit 0)         +102.6    M2 to M7             wires above M4
16 more (bit 0)                 +2.6 to   M2 to M7             slack under 100 ps or wires
                                +61.5                          above M4
``_08581_`` (bit 1)             +206.7    M2                   patched (most slack of 9 usable)
``_08696_`` (select)            +313.3    M2 to M6             wires above M4: a spare NAND2
                                                               copies its driver instead
``_08503_``, ``_08492_``        +134.2,   M2 to M4, M2 and M3  tapped by the copy
(select inputs)                 +97.7
=============================== ========= ==================== ===================================

A patched net needs 100 ps (``metal_min_slack``), because it takes a gate in series; a tapped
net only takes a load, and a spare buffer would have gone in below 60 ps. Each patched net
takes an XNOR2 with the select copy: ``spare_16_3`` on ``eco__08645_`` and ``spare_14_3`` on
``_08581_``, with ``spare_14_4`` (NAND2) as the copy. The patch (``eco/metal_patch.tcl``)
uses 3 of the 364 spare cells, no other cell, and none of the spares' inputs stays unused.
``flow/metal_netlist.tcl`` cleared dont_touch on the two groups' tie nets (``spare_14_low``,
``spare_16_low``) and on each spare for its move alone, and set it again; it checked that no
cell was added, removed, moved or resized (102,966 instances). The patched netlist was proved
equal to the new RTL's synthesis before routing (the equivalence run of ``make metal-proof``, 126 s).

Route
-----

Nine nets were touched: the two patched nets (wires removed, since their loads moved), the
two tapped nets, the two tie nets and three new nets. ``flow/metal_route.tcl`` reads the
patched DEF, makes every other net special so that the router neither reroutes nor moves it,
and routes the nine on M2 to M4 (5 s). Checks in the same run:

* the 53,098 held nets have the same wire length as before;
* every wire of the touched nets lies on M1 to M4, with vias VIA12 to VIA34 only;
* the tapped nets keep all their old wire (21 of 21 and 23 of 23 shapes); the tie nets keep
  theirs but what reached the spare inputs that left (65 of 69 and 75 of 79 shapes; the four
  and four given up lie at those pins);
* a rule check of the whole layout by the router (``detailed_route -check_only``) finds no
  violation. The same check found six on a copy of an earlier result with one wire of another
  net pasted into a new net.

Comparing the two DEFs, only the nine nets differ, on M1 (via landings), V1, M2, V2, M3, V3 and
M4: seven mask layers. No component changed.

Timing as routed
----------------

No repair runs, so ``make metal`` checks the worst slack through each touched net, one corner
and mode a session, and fails on a negative one. The same script on release 1.0's DEF gives
the slack before (``build/metal/reports``):

================================ ================== ================== ==================
net                              setup SS ``func``  hold FF ``func``   hold FF ``shift``
                                 before / after     before / after     before / after
================================ ================== ================== ==================
``eco__08645_`` (patched, bit 0) +145.9 / +65.6     +118.8 / +142.9    +118.8 / +142.9
``_08581_`` (patched, bit 1)     +206.7 / +137.3    +134.9 / +151.3    +134.9 / +151.3
``_08503_`` (tapped)             +134.2 / +125.9    +145.9 / +149.8    +146.0 / +149.8
``_08492_`` (tapped)             +97.7 / +86.0      +126.3 / +129.6    +126.3 / +129.6
``metal__08696__copy`` (new)     \- / +157.4        \- / +253.0        \- / +253.0
================================ ================== ================== ==================

In ``shift`` mode the setup slack through these nets is over 9 ns. The design's worst setup
in this script moved from +2.6 to +2.4 ps (``response_data_q[11]``, whose path runs beside
the new wires and through none of the touched nets); read from release 1.0's ``.odb`` in place
of its DEF the same script gave +5.6 ps, so the tables read the DEF, as sign-off does. The gap
is the layer resistance, which the database holds and the DEF does not, so these tables are
pessimistic (``runs/views_parasitics.rst``).

Sign-off
--------

``signoff run signoff/atic_metal.toml --record`` (run ``so_metal_rec2``): SIGNOFF PASS, 30
passed, not applicable antenna, levels, faults and record. ``[frozen]`` keeps base layers,
clock tree, pins, pin order and outline, and layers M5 to M9 and V4 to V9, and passed 16 of 16
items.

=================================== =========================================
figure                              release 1.1
=================================== =========================================
cells added, removed, moved,        0, 0, 0, 0
resized
nets rerouted                       9
setup WNS, SS                       +13.7 ps ``func``, +414.0 ps ``shift``
hold WNS, FF                        +3.7 ps ``func``, +3.9 ps ``shift``
static IR drop, worst rail          2.71%
power (workload, TT)                95.05 mW, of which the SRAMs 74.75 mW
coverage, lines and branches        100%, 100%
mutants, all and control logic      100%, 95% (survivor 104, as in release 1.0)
=================================== =========================================

Setup and hold by mode and corner, from the same run and from release 1.0's
``--release`` run (``runs/release.rst``):

====== ====== ===================== =====================
mode   corner setup, ps: 1.0 / 1.1  hold, ps: 1.0 / 1.1
====== ====== ===================== =====================
func   SS     +13.7 / +13.7         +22.0 / +22.0
func   TT     +162.4 / +162.6       +11.6 / +11.8
func   FF     +227.7 / +227.7       +3.7 / +3.7
shift  SS     +414.0 / +414.0       +22.0 / +22.0
shift  TT     +444.7 / +444.7       +11.9 / +11.7
shift  FF     +460.2 / +460.2       +3.8 / +3.9
====== ====== ===================== =====================

The worst paths of the design do not pass through the change, so its figures stay those of
release 1.0 to within 0.2 ps. The power splits into 74.75 mW for the 15 SRAMs, as sign-off
counts them, and 20.30 mW for the cells (clock 3.51, sequential 9.65, combinational 7.14).

``make metal-check-final`` on the same layout: the 28 chains flush (longest 223), four-state
reset with no unknown of 3,025 outputs, utilization 53.5%, SLVT 10.0%, no LEF shape on a
reserved M7 stripe, the bump feed as committed, and the final netlist proved equal to the new
RTL (206 s).

An earlier build (commit ``c2309bc``), whose route rerouted the tie nets in full, also passed
the whole sign-off (run ``so_metal_rec``) with the same figures to the 0.1 ps; the tie nets
now keep their wires.
