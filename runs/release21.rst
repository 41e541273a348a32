Release 2.1
===========

Release 2.1 (level ``atic_lp``) was built from a clean clone of commit ``1c43c8a`` beside the
lock folder, with an empty build folder and an empty HOME::

   env -i PATH="$PATH" HOME= FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" bash -c \
       'make signoff; signoff run signoff/atic_lp.toml --release'

``make signoff`` rebuilt the frozen design to GDS and ran its whole sign-off and the project's
checks of its layout, then did the same for release 1.0, release 1.1, release 2.0 and release
2.1, each from the one before. It took 97 min 55 s (00:29:09 to 02:07:04), with sign-off's
drop runs at the corners of the 10 um square and, for its last 13 minutes, a CI run in another
clone beside it. The release run followed and took 12 min 11 s. Both exited 0, 110 min 15 s in
all. The limits that the runs read are the locked ones, with release 2.1's power goal of at
most 66.0 mW and die area goal of at most 27,420 um2.

========================================= ============= =====================================
run                                       verdict       notes
========================================= ============= =====================================
``make signoff``: ``signoff/atic.toml``   SIGNOFF PASS  29 passed; not applicable: frozen,
                                                        antenna, rebuilt, levels, faults
``make check-final``                      pass          28 chains flush (longest 220, 6,147
                                                        flops), utilization 52.2%, SLVT 9.9%
``make signoff``: ``atic_eco.toml``       SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults
``make eco-check-final``                  pass          longest chain 223, utilization 53.5%,
                                                        SLVT 10.0%, final netlist equal to
                                                        the new RTL
``make signoff``: ``atic_metal.toml``     SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults
``make metal-check-final``                pass          as release 1.0, and the scan chain
                                                        view shifted through the netlist
``make signoff``: ``atic_1g2.toml``       SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults
``make grade-check-final``                pass          28 chains, longest 223, 6,218 flops,
                                                        scan view shifted, utilization 52.4%,
                                                        SLVT 13.8%, reserved M7, bump feed
``make signoff``: ``atic_lp.toml``        SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults
``make lp-check-final``                   pass          28 chains, longest 223, 6,221 flops,
                                                        scan view shifted, reset, utilization
                                                        53.1%, SLVT 13.1%, reserved M7, bump
                                                        feed
``signoff/atic_lp.toml --release``        SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults; goals 6 of 6 (power
                                                        63.74 of at most 66.0 mW, die 27,386
                                                        of at most 27,420 um2); views rebuilt
                                                        equal; pins, pin order and outline
                                                        kept; record 17 of 17 figures within
                                                        2%
========================================= ============= =====================================

The release run's last lines::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pass_cycles=4125 bench_lookup_cycles=4 synth_cells=40748 die_area_um2=27386
   core_area_um2=27386 cell_area_um2=7075.1 wire_length_um=3.6441e+05 power_mw=63.738
   period_ns=0.833 setup_slack_ns=0.01207 hold_slack_ns=0.009578 timed_endpoints=26846
   exceptions=4 excepted_endpoints=8 max_delays_ns=0.416
   SIGNOFF PASS atic_lp: 31 passed; not applicable: antenna, levels, faults

Layouts
-------

Every final DEF of the release build equals the recorded one byte for byte:

============== ========================= =================================================
design         final DEF, sha256         recorded in
============== ========================= =================================================
frozen         ``f4ff9f8f08031338...``   ``runs/release11.rst``, ``runs/release20.rst``
release 1.0    ``eca4645860c159cf...``   ``runs/release.rst``, ``runs/release20.rst``
release 1.1    ``c7610e547e7e4881...``   ``runs/release11.rst``, ``runs/release20.rst``
release 2.0    ``285cb33d6fdac455...``   ``runs/release20.rst``
release 2.1    ``f2ec98e37d59bfd2...``   ``runs/lp_closure.rst`` (commit ``3fd21ed``)
============== ========================= =================================================

So release 2.1's figures of ``runs/signoff.csv`` and ``runs/lp_signoff.rst`` hold for the
release, and the drop at the corners of the 10 um square, measured on the same DEF
(``runs/lp_power.rst``), holds too.

Figures of release 2.1
----------------------

From the release run's report, which read the same figures as the whole run of
``runs/lp_signoff.rst``. Worst slack by mode and corner (ns):

====== ====== ========== ========== ============================================================
mode   corner setup      hold       worst setup path
====== ====== ========== ========== ============================================================
func   SS     +0.01207   +0.030713  ``u_aligner.broadcast_stage[40]`` to
                                    ``slice[4].u_slice.upper_correlation0[16]``
func   TT     +0.092321  +0.018343  ``axi_clk_en`` to ``u_registers.window[68]``
func   FF     +0.12737   +0.009578  ``axi_clk_en`` to ``u_registers.window[63]``
shift  SS     +0.35358   +0.030954  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  TT     +0.37497   +0.017379  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  FF     +0.38684   +0.009622  ``rst_n`` to ``u_core_reset_sync.stage1``
====== ====== ========== ========== ============================================================

================================= ======================================================
figure                            release 2.1
================================= ======================================================
power on the workload, TT         63.74 mW (goal at most 66.0; release 2.0 70.80 mW)
(estimate)
static drop, nominal feed         VDD 1.64%, VSS 1.54% (at most 3%)
static drop, corners of the       VDD at most 1.66%, VSS at most 1.72%
10 um square                      (``runs/lp_power.rst``, same DEF)
die area                          27,385.9 um2 (119.61 x 228.96 um), release 2.0's
utilization, 1.5 um halos         53.1% (7,203 of 13,558 um2; own check)
SLVT share of cells               13.1% (6,424 of 49,008; own check)
scan chains                       28, longest 223, 6,221 flops; each shifted flush
pass cycles, lookup latency       4,125 (at most 4,160), 4 (at most 5)
coverage, mutants                 740 of 740 lines, 321 of 321 branches; 29 of 30
                                  caught, and 18 of 20 of control logic
routing, DRC deck, LVS            0 rule violations; deck passed (258 rules); 0 of
                                  54,542 nets open, 0 shorts
================================= ======================================================

What did not run: antenna (the kit has no antenna rules), levels (no hardened block) and
faults (none listed) are not applicable. The DRC deck ran on a sample of the die's windows,
as in every run. The drop at the corners of the 10 um square and the proofs of the gates and
holds (``make lp-check-gates``, ``make lp-check-holds``) were not run in the release build;
the drop stands on the identical DEF, and the proofs run in CI (``runs/ci.rst``).

Hand-off files
--------------

The committed views (``views/2.1``) equal those of the release build byte for byte (``cmp``),
and the release run's ``rebuilt`` check found them equal. The rest is built by ``make
lp-views`` in ``build/lowpower`` of the release build:

================================ ============ ==================
file (under ``build/lowpower``)  bytes        sha256, first 16
================================ ============ ==================
``atic.gds``                     69,186,738   ``0ec9915ac128ca79``
``final.def``                    59,994,543   ``f2ec98e37d59bfd2``
``final.odb``                    109,585,494  ``48555a78d641038c``
``final.v`` (netlist)            6,339,293    ``1c5ead66485730f7``
``views/atic_slow.spef``         39,244,579   ``d0c5a8da1f628b30``
``views/atic_typical.spef``      39,244,686   ``edf33028522c9719``
``views/atic_fast.spef``         39,244,735   ``5b7c1406815cdcb3``
``views/atic.lef``               2,746,756    ``b725aa8bc36b11a4``
``views/atic_slow.lib``          1,168,557    ``84fe365e13e6d289``
``views/atic_typical.lib``       1,212,283    ``cf75990973e33be2``
``views/atic_fast.lib``          1,194,342    ``e73ff0037da3d0a7``
``views/atic_func.sdc``          206,485      ``6830e731d83f4d9d``
``views/atic_shift.sdc``         194,752      ``04b5c6fa7f7706b2``
``views/atic_chains.txt``        543,531      ``2f2f9c71fe771cbc``
================================ ============ ==================

The GDS carries the time it was written, so its checksum holds for this build only; the DEF
it is drawn from is reproducible. The RTL change (``lowpower/data_holds_and_gates.patch``), its
proofs (``lowpower/proof``) and the integration notes of release 2.1 in
``doc/integration.rst`` are part of the hand-off.

Later commits
-------------

Commits after ``1c43c8a`` change documents, records, the proofs and CI; none changes a source,
setting or script that a layout of the five designs reads.
