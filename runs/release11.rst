Release 1.1
===========

Release 1.1 was built from a clean clone of commit ``748f0bd`` with an empty build folder.
``make signoff`` rebuilt the frozen design to GDS and ran its whole sign-off and the project's
checks of its layout, then did the same for release 1.0 (the ECO from the frozen final
database) and for release 1.1 (the metal change from release 1.0's final database, which
``make metal-start`` found to have the recorded checksum). The release run of release 1.1
followed. ``make signoff`` took 86 minutes and the release run 25.

======================================== ============= ========================================
run                                      verdict       notes
======================================== ============= ========================================
``make signoff``: ``signoff/atic.toml``  SIGNOFF PASS  29 passed, 5 not applicable
``make check-final``                     pass          28 chains flush (longest 220), reset 0
                                                       unknown of 3,025, utilization 52.2%,
                                                       SLVT 9.9%, reserved M7, bump feed
``make signoff``: ``atic_eco.toml``      SIGNOFF PASS  31 passed, 3 not applicable
``make eco-check-final``                 pass          longest chain 223, reset, utilization
                                                       53.5%, SLVT 10.0%, reserved M7, bump
                                                       feed, final netlist equal to the new RTL
``make signoff``: ``atic_metal.toml``    SIGNOFF PASS  31 passed, 3 not applicable
``make metal-check-final``               pass          longest chain 223, reset, utilization
                                                       53.5%, SLVT 10.0%, reserved M7, bump
                                                       feed, final netlist equal to the new RTL
``signoff/atic_metal.toml --release``    SIGNOFF PASS  31 passed, 3 not applicable; views and
                                                       patch rebuilt equal, frozen table kept,
                                                       17 figures within 2% of the record
======================================== ============= ========================================

The final DEF of release 1.0 came out with sha256 ``eca46458...`` as released, and that of
release 1.1 with ``c7610e54...``, the DEF of the recorded run ``so_metal_rec2``. The figures of
``runs/signoff.csv`` therefore hold for the release (``runs/metal.rst``).

Hand-off files
--------------

The committed views (``views/1.1``) equal those of the release build. The GDS, the netlist and
the parasitics are built, not committed; their sizes and checksums in the release build:

================================ ============ ==================
file (under ``build/metal``)     bytes        sha256, first 16
================================ ============ ==================
``atic.gds``                     65,400,586   ``fe26133a9c99ba95``
``final.def``                    56,652,916   ``c7610e547e7e4881``
``final.v``                      5,948,008    ``d79aa2dcb0e3fad3``
``views/atic_slow.spef``         46,444,564   ``b88a4cbe99007aa3``
``views/atic_typical.spef``      46,444,549   ``f078d236d999215f``
``views/atic_fast.spef``         46,444,572   ``af87319550481c93``
``views/atic.lef``               2,545,194    ``60168ff43d8a6433``
================================ ============ ==================

The GDS carries the time it was written, so its checksum holds for this build only; the DEF
it is drawn from is reproducible. The parasitics files hold 1.96 million lines against release 1.0's
1.64 million, although the extraction took about the same wires (612,851 pieces of metal against
608,090). The cause was not looked into; sign-off extracts its own parasitics and does not read
these files. The cause, resistance guessed for want of the kit's layer values, and the
views written since are in ``runs/views_parasitics.rst``.

After the release
-----------------

Later commits changed only documents, the flow's own IR estimate (``make ir``, ``make
activity``) and the script of the bump-alignment runs, none of which the layouts or the
sign-off read. After them, release 1.1's views gained the scan chain view, which its sign-off
compares as it does the other views, and no layout changed (``runs/scan_view.rst``). CI from a
clean clone of commit ``7b84cd3`` passed all 12 steps of that time in 18.5 minutes. Commit
``1f4406e`` changed how the views are written, not the layouts: release 1.1's database held no
layer resistance, so its timing models and parasitics had been extracted with guessed values.
Its models now lie within 0.42 ps of release 1.0's, and its parasitics equal release 1.0's net
by net away from the change (``runs/views_parasitics.rst``). The parasitics that ``make
metal-views`` writes since then, from the same final DEF:

=============================== ============ ==================
file (under ``build/metal``)    bytes        sha256, first 16
=============================== ============ ==================
``views/atic_slow.spef``        38,527,867   ``319873dc957ac65a``
``views/atic_typical.spef``     38,527,864   ``80cd99e6072b88a1``
``views/atic_fast.spef``        38,527,870   ``60bd83fd1b263ec9``
=============================== ============ ==================
