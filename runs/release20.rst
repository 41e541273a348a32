Release 2.0
===========

Release 2.0, the 1.2 GHz grade (level ``atic_1g2``), was built from a clean clone of commit
``ab9ebf6`` beside the lock folder, with an empty build folder and an empty HOME::

   env -i PATH="$PATH" HOME= FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" bash -c \
       'make signoff; signoff run signoff/atic_1g2.toml --release'

``make signoff`` rebuilt the frozen design to GDS and ran its whole sign-off and the project's
checks of its layout, then did the same for release 1.0, release 1.1 and the grade, each from
the one before. It took 63 min 40 s (20:39:31 to 21:43:11), the first 14 minutes with CI
running beside it in another clone. The release run followed and took 12 min 28 s. Both
exited 0. The limits that the run read are the locked ones, with the grade's die area of at
most 27,420 um2 as a goal.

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
``signoff/atic_1g2.toml --release``       SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults; goals 5 of 5 (die
                                                        27,386 of at most 27,420 um2); views
                                                        rebuilt equal; pin order kept; record
                                                        17 of 17 figures within 2%
========================================= ============= =====================================

The release run's last lines::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pass_cycles=4125 bench_lookup_cycles=4 synth_cells=41798 die_area_um2=27386
   core_area_um2=27386 cell_area_um2=6969.9 wire_length_um=3.5176e+05 power_mw=70.795
   period_ns=0.833 setup_slack_ns=0.014354 hold_slack_ns=0.01275 timed_endpoints=26753
   exceptions=4 excepted_endpoints=8 max_delays_ns=0.416
   SIGNOFF PASS atic_1g2: 31 passed; not applicable: antenna, levels, faults

Layouts
-------

Every final DEF of the release build equals the recorded one byte for byte:

============== ========================= =================================================
design         final DEF, sha256         recorded in
============== ========================= =================================================
frozen         ``f4ff9f8f08031338...``   ``runs/release11.rst`` (the build of release 1.1)
release 1.0    ``eca4645860c159cf...``   ``runs/release.rst``, ``runs/release11.rst``
release 1.1    ``c7610e547e7e4881...``   ``runs/release11.rst``
release 2.0    ``285cb33d6fdac455...``   ``runs/grade_signoff.rst`` (commit ``7e1c491``)
============== ========================= =================================================

So the grade's figures of ``runs/signoff.csv`` hold for the release, and the drop at the
corners of the 10 um square, measured on the same DEF (``runs/grade_power_grid.rst``), holds
too.

Figures of release 2.0
----------------------

From the release run's report, beside the whole run of ``runs/grade_signoff.rst`` (which read
the same DEF and the same figures). Worst slack by mode and corner (ns):

====== ====== ========== ========== ============================================================
mode   corner setup      hold       worst setup path
====== ====== ========== ========== ============================================================
func   SS     +0.014354  +0.03379   ``axi_clk_en`` to ``u_registers.offset_upper_q[3]``
func   TT     +0.090013  +0.021044  ``axi_clk_en`` to ``u_registers.offset_lower_q[2]``
func   FF     +0.12755   +0.01275   ``axi_clk_en`` to ``u_registers.offset_lower_q[2]``
shift  SS     +0.32671   +0.03379   ``rst_n`` to ``u_core_reset_sync.stage1``
shift  TT     +0.35674   +0.021044  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  FF     +0.37116   +0.01275   ``rst_n`` to ``u_core_reset_sync.stage1``
====== ====== ========== ========== ============================================================

The worst hold at FF runs along a scan chain, from
``u_correlator_array.slice[4].u_slice.upper_correlation1[9]`` to the scan input of
``u_aligner.lower_head[4]``. Port register skew at SS: 21.8 ps on ``clk`` (at most 41.65) and
2.7 ps on ``axi_clk`` (at most 83.3).

================================= ======================================================
figure                            release 2.0
================================= ======================================================
static drop, nominal feed         VDD 1.948% at ``clkbuf_2_1_0_clk``, VSS 1.662% at
                                  ``u_capture.u_ram_lower_0.u_macro`` (at most 3%)
static drop, corners of the       VDD at most 2.13%, VSS at most 1.83%
10 um square                      (``runs/grade_power_grid.rst``, same DEF)
power on the workload, TT         70.80 mW: SRAMs 45.97 mW (views 7.33, the specification's
(estimate)                        38.64 added), cells 24.83 mW
die area                          27,385.9 um2 (119.61 x 228.96 um), goal at most 27,420
utilization, 1.5 um halos         52.4% (7,098 of 13,558 um2; own check)
SLVT share of cells               13.8% (6,761 of 48,968; own check)
scan chains                       28, longest 223, 6,218 flops; each shifted flush
pass cycles, lookup latency       4,125 (at most 4,160), 4 (at most 5)
coverage, mutants                 722 of 722 lines, 326 of 326 branches; 30 of 30
                                  caught, and 19 of 20 of control logic
routing, DRC deck, LVS            0 rule violations; deck passed (258 rules); 0 of
                                  54,414 nets open, 0 shorts
================================= ======================================================

What did not run: antenna (the kit has no antenna rules), levels (no hardened block) and
faults (none listed) are not applicable. The DRC deck ran on a sample of the die's windows,
as in every run. The drop at the corners of the 10 um square was not run again in the release
build; it stands on the identical DEF.

Hand-off files
--------------

The committed views (``views/2.0``) equal those of the release build byte for byte
(``cmp``), and the release run's ``rebuilt`` check found them equal. The rest is built by
``make grade-views`` in ``build/grade`` of the release build:

================================ ============ ==================
file (under ``build/grade``)     bytes        sha256, first 16
================================ ============ ==================
``atic.gds``                     69,168,276   ``a906e7cee2ec4c6c``
``final.def``                    60,449,770   ``285cb33d6fdac455``
``final.odb``                    110,306,605  ``045225cf04543936``
``final.v`` (netlist)            6,127,331    ``195271a7d4343398``
``views/atic_slow.spef``         39,411,751   ``1717b08074757021``
``views/atic_typical.spef``      39,411,744   ``15b5297c0fddd68c``
``views/atic_fast.spef``         39,411,837   ``74103d51d839edfe``
``views/atic.lef``               2,789,029    ``44cb234a0dcae341``
``views/atic_slow.lib``          1,172,833    ``e63854b2c419c5da``
``views/atic_typical.lib``       1,224,175    ``d0eebf9dd808e928``
``views/atic_fast.lib``          1,228,528    ``fed82a537a01b16b``
``views/atic_func.sdc``          189,832      ``ba62d7274afdf8a9``
``views/atic_shift.sdc``         190,155      ``358b9af84f40406b``
``views/atic_chains.txt``        546,576      ``1ab1faa0f3037a66``
================================ ============ ==================

The GDS carries the time it was written, so its checksum holds for this build only; the DEF
it is drawn from is reproducible. The RTL change (``grade/sram_clock_gating.patch``) and its
proof (``grade/proof``, ``make grade-check-gating``) are part of the hand-off, as are the
integration notes of release 2.0 in ``doc/integration.rst``.

Later commits
-------------

Commits after ``ab9ebf6`` change only documents and records.
