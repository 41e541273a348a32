Release 1.0
===========

Release 1.0 was built from a clean clone of commit ``81e7ed2`` with an empty build folder.
``make signoff`` rebuilt the frozen design to GDS, ran its whole sign-off and the project's
checks of its layout, then ran the ECO from the frozen final database, its whole sign-off and
the checks of the ECO layout. The two release runs followed, one at a time.

======================================= ============= ==========================================
run                                     verdict       notes
======================================= ============= ==========================================
``make signoff``: ``signoff/atic.toml`` SIGNOFF PASS  29 passed, 5 not applicable
``make check-final``                    pass          scan flush of 28 chains (longest 220),
                                                      four-state reset (0 unknown of 3,025),
                                                      utilization 52.2%, SLVT 9.9%, reserved M7
                                                      in the LEF, bump feed
``make eco``                            done          341 compare points, 1,403 cells and 71
                                                      registers added, 98 removed; proof of the
                                                      patched netlist; 184 isolation buffers and
                                                      3 repair cells
``make signoff``: ``signoff/atic_eco``  SIGNOFF PASS  31 passed, 3 not applicable
``make eco-check-final``                pass          scan flush (longest 223), reset, utilization
                                                      53.5%, SLVT 10.0%, reserved M7, bump feed,
                                                      final netlist proved equal to the new RTL
``signoff/atic.toml --release``         SIGNOFF PASS  29 passed, 5 not applicable; figures
                                                      within 2% of the record
``signoff/atic_eco.toml --release``     SIGNOFF PASS  31 passed, 3 not applicable; views
                                                      rebuilt equal, frozen table kept, figures
                                                      within 2% of the record
======================================= ============= ==========================================

Both layouts came out identical to those of the working builds that were recorded (the DEF
files match byte for byte), so the figures of ``runs/signoff.csv`` hold for the release:

=========================== ==================== ====================
figure                      frozen               ECO
=========================== ==================== ====================
setup WNS (func, SS)        +33.3 ps             +13.7 ps
hold WNS (FF)               +3.4 ps              +3.7 ps
static IR drop, worst rail  2.71%                2.71%
power (workload, TT)        94.8 mW              95.0 mW
standard-cell area          6,544.7 um2          6,713.0 um2
coverage, lines / branches  100% / 100%          100% / 100%
mutants, all / control      100% / 95%           100% / 95%
=========================== ==================== ====================

Of the power, 74.7 mW is counted for the SRAMs in both designs (42.5 mW from their Liberty
views and 32.2 mW from the specification's figures, which sign-off adds to the views' own),
and the cells draw 20.0 mW frozen and 20.3 mW in the ECO. The figures are those of the power
checks in ``build/signoff/atic/report.json`` and ``build/signoff/atic_eco/report.json`` of a
clean build of the release, and ``soc_feed.rst`` has the breakdown. The SRAM power, and so the
IR drop, lie above what the specification's figures alone would give.

A first attempt of the release runs with ``--record`` added ended at once with SIGNOFF ERROR:
a release compares its figures with the record and may not write it.

Hand-off files
--------------

The committed views (``views/``) equal those of the release build. The GDS, the netlist and
the parasitics are built, not committed; their sizes and checksums in the release build:

=============================== ============ ==================
file (under ``build/eco``)      bytes        sha256, first 16
=============================== ============ ==================
``atic.gds``                    65,387,974   ``2220e19370691d58``
``final.v``                     5,947,802    ``c0d0ca459a6e48e7``
``views/atic_slow.spef``        37,912,746   ``505956252a5b28f6``
``views/atic_typical.spef``     37,912,743   ``1834f5d2c3a34bd7``
``views/atic_fast.spef``        37,912,749   ``e4a923dadb602667``
``views/atic.lef``              2,545,186    ``de864dc2f240a463``
=============================== ============ ==================

The GDS carries the time it was written, so its checksum holds for this build only; the
DEF it is drawn from is reproducible.
