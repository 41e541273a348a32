Release 3.0
===========

Release 3.0 (level ``atic_t256``) was built from a clean clone of commit ``aa1886e`` beside the
lock folder, with an empty build folder and an empty HOME::

   env -i PATH="$PATH" HOME= FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" bash -c \
       'make signoff; signoff run signoff/atic_t256.toml --release'

``make signoff`` rebuilt the frozen design to GDS and ran its whole sign-off and the project's
checks of its layout, then did the same for release 1.0, release 1.1, release 2.0, release 2.1
and release 3.0, each from the one before. It took 125 min 28 s (04:14:59 to 06:20:27), with a
CI run in another clone beside it for its first 21 minutes. The release run followed and took
18 min 5 s. Both exited 0, 143 min 33 s in all. The limits that the runs read are the locked
ones, with release 3.0's power goal of at most 66.0 mW and die area goal of at most 27,420 um2.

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
``make signoff``: ``atic_t256.toml``      SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults
``make t256-check-final``                 pass          28 chains, longest 223, 6,221 flops,
                                                        scan view shifted, reset, utilization
                                                        51.5%, SLVT 14.9%, reserved M7, bump
                                                        feed
``signoff/atic_t256.toml --release``      SIGNOFF PASS  31 passed; not applicable: antenna,
                                                        levels, faults; goals 6 of 6 (power
                                                        62.16 of at most 66.0 mW, die 27,386
                                                        of at most 27,420 um2); views rebuilt
                                                        equal; outline and pin order of
                                                        release 2.1 kept; record 17 of 17
                                                        figures within 2%
========================================= ============= =====================================

The release run's last lines::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pass_cycles=4125 bench_lookup_cycles=4 synth_cells=39641 die_area_um2=27386
   core_area_um2=27386 cell_area_um2=6927.2 wire_length_um=3.7915e+05 power_mw=62.16
   period_ns=0.833 setup_slack_ns=0.017483 hold_slack_ns=0.005131 timed_endpoints=26835
   exceptions=4 excepted_endpoints=8 max_delays_ns=0.416
   SIGNOFF PASS atic_t256: 31 passed; not applicable: antenna, levels, faults

Layouts
-------

Every final DEF of the release build equals the recorded one byte for byte:

============== ========================= =================================================
design         final DEF, sha256         recorded in
============== ========================= =================================================
frozen         ``f4ff9f8f08031338...``   ``runs/release11.rst``, ``runs/release21.rst``
release 1.0    ``eca4645860c159cf...``   ``runs/release.rst``, ``runs/release21.rst``
release 1.1    ``c7610e547e7e4881...``   ``runs/release11.rst``, ``runs/release21.rst``
release 2.0    ``285cb33d6fdac455...``   ``runs/release20.rst``, ``runs/release21.rst``
release 2.1    ``f2ec98e37d59bfd2...``   ``runs/release21.rst``
release 3.0    ``814476c2d030fc7f...``   the layout of ``runs/t256_signoff.rst``
============== ========================= =================================================

So release 3.0's figures of ``runs/signoff.csv`` and ``runs/t256_signoff.rst`` hold for the
released layout, and the released designs' layouts are unchanged by the flow's changes for
release 3.0 (the one-macro floorplan, the register placement hook and the designs' own macro
lists), which leave every step of the released designs' settings as it was.

Figures of release 3.0
----------------------

From the release run's report, which read the same figures as the whole run of
``runs/t256_signoff.rst``. Worst slack by mode and corner (ns):

====== ====== ========== ========== ============================================================
mode   corner setup      hold       worst setup path
====== ====== ========== ========== ============================================================
func   SS     +0.017483  +0.025347  ``u_tap_update.tap[23].step[0]`` to
                                    ``u_tap_update.tap[23].value[3]``
func   TT     +0.10022   +0.012336  ``axi_clk_en`` to ``u_registers.g1_q[5]``
func   FF     +0.13459   +0.005131  ``axi_clk_en`` to ``u_registers.window[19]``
shift  SS     +0.35727   +0.02544   ``rst_n`` to ``u_core_reset_sync.stage1``
shift  TT     +0.37642   +0.012023  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  FF     +0.38757   +0.005552  ``rst_n`` to ``u_core_reset_sync.stage1``
====== ====== ========== ========== ============================================================

================================= ======================================================
figure                            release 3.0
================================= ======================================================
power on the workload, TT         62.16 mW (goal at most 66.0; release 2.1 63.74 mW)
(estimate)
static drop, nominal feed         VDD 1.76%, VSS 1.64% (at most 3%)
static drop, corners of the       VDD at most 1.91%, VSS at most 1.78%
10 um square                      (``runs/t256_power.rst``, same DEF)
die area                          27,385.9 um2 (119.61 x 228.96 um), release 2.1's
utilization, 1.5 um halos         51.5% (7,056 of 13,705 um2; own check)
SLVT share of cells               14.9% (7,122 of 47,717; own check)
scan chains                       28, longest 223, 6,221 flops; each shifted flush
pass cycles, lookup latency       4,125 (at most 4,160), 4 (at most 5)
coverage, mutants                 740 of 740 lines, 321 of 321 branches; 29 of 30
                                  caught, and 18 of 20 of control logic
routing, DRC deck, LVS            0 rule violations; deck passed (258 rules); 0 of
                                  53,353 nets open, 0 shorts
================================= ======================================================

What did not run: antenna (the kit has no antenna rules), levels (no hardened block) and
faults (none listed) are not applicable. The DRC deck ran on a sample of the die's windows,
as in every run. The drop at the corners of the 10 um square and release 3.0's three proofs
were not run in the release build; the drop stands on the identical DEF, and the proofs run in
CI (``runs/ci.rst``).

Hand-off files
--------------

The committed views (``views/3.0``) equal those of the release build byte for byte (``cmp``),
and the release run's ``rebuilt`` check found them equal. The rest is built by ``make
t256-views`` in ``build/table256`` of the release build:

================================ ============ ==================
file (under ``build/table256``)  bytes        sha256, first 16
================================ ============ ==================
``atic.gds``                     66,320,680   ``327be77e5dbcac95``
``final.def``                    57,911,317   ``814476c2d030fc7f``
``final.odb``                    107,074,988  ``fefa5c7c3ccc9a46``
``final.v`` (netlist)            6,194,573    ``c90b92c2c773463d``
``views/atic_slow.spef``         38,701,828   ``cf2350d31a05c240``
``views/atic_typical.spef``      38,701,874   ``952e736c760a86b6``
``views/atic_fast.spef``         38,701,928   ``85bc77f742de32ce``
``views/atic.lef``               2,674,120    ``77d6cb404878d990``
``views/atic_slow.lib``          1,140,929    ``5d13ff1558d65b6f``
``views/atic_typical.lib``       1,169,477    ``479c71067a9a8858``
``views/atic_fast.lib``          1,164,316    ``7fd36ee8d71bcc6b``
``views/atic_func.sdc``          193,306      ``981431b5fd4eec76``
``views/atic_shift.sdc``         193,839      ``b07c93264e3310f5``
``views/atic_chains.txt``        543,533      ``f48ee12335b0e504``
================================ ============ ==================

The GDS carries the time it was written, so its checksum holds for this build only; the DEF
it is drawn from is reproducible. The RTL change (``table256/one_macro_table.patch``), its
proofs (``table256/proof``) and the integration notes (``doc/integration.rst``, release 3.0's
section) are in the release commit.
