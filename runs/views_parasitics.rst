Views and parasitics of the releases
====================================

Each release ships timing models and parasitics that the SoC times the block with, written by
``make views`` (release 1.0) and ``make metal-views`` (release 1.1) from the final layout.
Two things did not add up in them. Release 1.1's parasitics held 1.96 million lines against
release 1.0's 1.64 million for about the same extracted wire, and the flow's own timing of
release 1.0 gave a worst setup of +5.6 ps from its database and +2.6 ps from its DEF. Both
come from one cause, the layer resistance, and both are fixed by commit ``1f4406e``, which
writes the views from the final DEF with the kit's layer resistance. Figures below are from the
released layouts (final DEFs ``eca4645860c1...`` and ``c7610e547e7e...``, unchanged), copied
into a build folder of their own.

Cause
-----

The router's extraction takes the resistance of each metal and via layer from the technology
that the loaded design holds. The flow sets the kit's values (``setRC.tcl``) from placement
on, and a database keeps them, but a DEF does not carry them. Release 1.0's database was
written by sessions that had read databases all along, so it holds the kit's values for M1 to
M7 and V1 to V8. Release 1.1's route read release 1.0's DEF (``flow/metal_route.tcl``), so its
database holds none, and extraction guessed them from the wire widths (``tools/README.rst``
quotes the warning). The views were written from ``final.odb``, so release 1.1's views got the
guessed resistance and release 1.0's got the kit's.

``make check-contents`` dumps a final database and its DEF and compares them: every net's name,
kind, rule, wire shapes and vias, the non-default rule, the special nets' shapes and the
layer values. For release 1.0 everything agreed except the layer values:

============================== ============== ======================================
contents                       lines per side odb against DEF
============================== ============== ======================================
nets (name, kind, rule)        53,106         equal
wire shapes and vias           976,265        equal
non-default rule ``CTS_NDR_0`` 10 layers      equal
special net shapes (VDD, VSS)  53,240         equal
layer values                   20 layers      15 differ: M1 to M7, V1 to V8 (for
                                              example V1 17.2 ohm, M2 0.832 ohm/sq)
                                              in the odb, 0 in the DEF
============================== ============== ======================================

Release 1.1's database and DEF agreed in every section, layer values included (none on either
side).

Release 1.1's parasitics
------------------------

With the guessed values, release 1.1's untouched nets carried 32% more resistance in all, and
as much as 129.3 ohm against 79.5 on one net (``fe_sample1[1]``), while their capacitance moved
only beside the change. The extractor cut the same wires into a third more resistors, and the file grew
by those lines. The same happens to release 1.0 read from its DEF without the kit's values
(20.91 Mohm and 697,847 nodes), so it is an artefact of the writing, not of the metal change.

Since ``1f4406e``, ``flow/views_read.tcl`` reads ``final.def`` and sources ``setRC.tcl`` before
extraction, for both releases. ``make metal-check-parasitics`` then compares release 1.1's
parasitics with release 1.0's at every corner, net by net, with the 9 touched nets of
``build/metal/touched.txt`` left out (``scripts/spef_compare.py``). The slow corner is shown. The
typical and fast files gave the same figures, since the kit has one set of extraction rules.

============================== ============ ============ ============ ============
figure (slow corner)           1.0 released 1.1 released 1.0 now      1.1 now
============================== ============ ============ ============ ============
lines                          1,642,101    1,962,338    1,642,101    1,642,282
bytes                          37,912,746   46,444,564   38,523,398   38,527,867
nets                           52,850       52,853       52,850       52,853
nodes                          537,867      697,975      537,867      537,947
resistors                      485,017      645,122      485,017      485,094
total C, pF                    60.957       60.977       60.957       60.977
total R, Mohm                  15.846       20.918       15.846       15.849
pieces of metal extracted      608,090      612,851      608,090      608,235
untouched nets compared        \-           52,844       \-           52,844
with another R                 \-           52,834       \-           0
with C moved beyond 1%         \-           76           \-           76
============================== ============ ============ ============ ============

Release 1.0's rewritten parasitics equal the released ones net by net (every total C, total R
and node count); the file is larger only because the DEF numbers the instances differently.
Every untouched net of release 1.1 now carries exactly release 1.0's R. The capacitance of
818 nets moved, 742 of them by under 1%. The 76 beyond 1% all lie within 0.036 um of a touched
net's wire on the same or a neighbouring metal, old or new, which the check asks of them
(0.25 um, just above the 0.216 um reach of the kit's coupling tables): the extraction writes
no coupling capacitors, so a new wire beside a net adds to that net's own C. 74 of them rose,
and 2 fell beside wire that was taken off (``_00718_`` by 2.1%, ``_08575_`` by 1.5%).

.. code-block:: text

   total C: 818 nets changed, 76 beyond 1.0%, worst 19.338%
   total R: 0 nets changed, 0 beyond 1.0%, worst 0.000%
     _11878_        1.0433e-04  1.2934e-04  19.338%      50.27      50.27   0.000%
     _11830_        4.7120e-05  5.6590e-05  16.735%      39.04      39.04   0.000%
     _00652_        7.2630e-04  8.0697e-04   9.997%     230.84     230.84   0.000%
   C beyond 1.0%: 76 of 76 nets lie within 0.25 um of a touched wire (968 shapes), the farthest at 0.036 um
   spef_compare: PASS, 52844 nets

On the released files the same check fails:

.. code-block:: text

   total R: 52834 nets changed, 52834 beyond 1.0%, worst 38.525%
   spef_compare: FAIL, 52834 nets changed beyond 1.0%, 0 nets in one file only

Database against DEF
--------------------

Until ``1f4406e`` the hand-off views were written from the final database (``read_design
final`` in ``flow/views.tcl`` and ``flow/views_sdc.tcl``), while sign-off reads the final DEF
(``[files] def`` in ``signoff/atic_eco.toml`` and ``signoff/atic_metal.toml``). Since the two
hold the same wires, vias, rules and special nets, the gap in slack is the layer resistance
alone: read from the DEF without the kit's values, release 1.0's wires come out with 32% more R
and the same C (908 nets moved by at most 0.001%). With the kit's values set, the DEF extracts
exactly what the database does, net by net.

For release 1.0 the difference therefore did not reach its views, whose database held the
kit's values. For release 1.1 it did, as the parasitics above show. The views are now written from the
DEF that sign-off signs, with the kit's values, so the source and the values are the same for
every release.

Worst setup slack of ``func`` at SS, from the flow's own timer on the same extraction
(``make check-contents``, without the views' zero input drive). Sign-off extracts the DEF
itself, and its recorded figures are given for comparison:

=============================== ============= ============= =============
layout read from                layer values  release 1.0   release 1.1
=============================== ============= ============= =============
``final.odb``                   its own       +5.61 ps      +2.39 ps
``final.def``                   none, guessed +2.58 ps      +2.39 ps
``final.def``, as views now     the kit's     +5.61 ps      +5.61 ps
sign-off (runs ``so_eco_rec``,  \-            +13.7 ps      +13.7 ps
``so_metal_rec2``)
=============================== ============= ============= =============

Views that changed
------------------

``make release-views`` and ``make metal-release-views`` rewrote the committed views. Release
1.0's timing models, both releases' constraints and release 1.1's LEF came out byte for byte as
committed. ``views/1.0/atic.lef`` now lists the VDD and VSS pins first, in the DEF's order, as
``views/1.1/atic.lef`` already did, with no line changed. Release 1.1's three timing models
changed. The largest change of any table against release 1.0's models
(``scripts/lib_compare.py``), in ps:

==================== ===================== =====================
table                1.1 released, SS / TT 1.1 now, SS / TT / FF
                     / FF                
==================== ===================== =====================
clock to output      6.55 / 7.24 / 7.33    0.20 / 0.12 / 0.09
output transition    22.2 / 25.2 / 29.2    0.00 / 0.00 / 0.01
setup and hold       5.49 / 5.83 / 6.39    0.42 / 0.24 / 0.16
==================== ===================== =====================

The released 1.1 models had other breakpoints than release 1.0's in 1,155 to 1,215 of their
1,808 tables, where only the first entry was compared, so their column is a lower bound. The
largest changes now are the setup and hold of ``s_axi_wdata[7]``.

Checks and how they fail
------------------------

* ``make metal-check-parasitics`` passes at every corner. It failed on the released files (above)
  and on a copy of the new slow file with the total C of ``net830``, 18.7 um from any touched
  wire, raised by 2% (``net830: C 1.961%``).
* ``make check-contents CHECK_BUILD=build/eco`` and ``CHECK_BUILD=build/metal`` pass, the
  parasitics with the kit's values equal to the last digit. Given a copy of release 1.0's DEF with
  one M2 segment of ``_08000_`` 54 nm longer, it failed with ``wire _08000_ M2 92520 165582
  92646 165600`` against the database's ``... 92592 165600``.
* The views were rebuilt a second time from an empty views folder, and every view and
  parasitics file came out byte for byte the same.

Left unchecked
--------------

* Sign-off was not run: its DEFs did not change, and the comparison of the committed views with
  the built ones that its release run makes was replaced here by a byte compare of the two.
* The frozen design's views were rewritten at the slow corner only. Its timing model came out
  byte for byte, its parasitics equal net by net, and its LEF with the supply pins moved.
* The metal change's own net table and timing check (``flow/metal_read.tcl``) still read the DEF
  without the kit's values, so their slack is pessimistic (+2.6 ps worst for release 1.0 against
  +5.6 ps). They were left as they are, because a change there would move the table that chose
  the patched nets, and with it release 1.1's layout.
* The check of the C that moved measures from centre lines of paths and from via points, on the
  same or the next metal only.
