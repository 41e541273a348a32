Release 3.0: sign-off
=====================

``signoff run signoff/atic_t256.toml --record`` on the first full pass's layout (commit
``7d51a38``, the layout built at commit ``cf46cec`` with the floorplan settings of the views
commit) in the working checkout beside the lock folder took about 25 minutes, beside four
drop runs, and ended in SIGNOFF PASS: 30 checks passed, and antenna (no rules in the kit),
levels (no hardened block), faults (none listed) and record (written, not compared) were not
applicable. It wrote release 3.0's figures to ``runs/signoff.csv``. ``make t256-check-final``
ran on the same layout and passed.

An earlier whole run on the same layout (commit ``cf46cec`` with the views) failed in one
check alone: ``frozen`` could not read release 2.1's final DEF, because sign-off reads the start
with the LEFs of the design's macros and release 2.1's two ``fakeram_256x128`` are not among
them. The configuration now names that macro with a LEF (a copy of the kit's that make puts in
the build folder); sign-off's ``macros`` check notes that it is not placed. Every other check of
that run passed with the same figures as below. Its rows of ``runs/signoff.csv`` were dropped.

The run's last lines::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=4125 bench_lookup_cycles=4 synth_cells=39641 die_area_um2=27386
   core_area_um2=27386 cell_area_um2=6927.2 wire_length_um=3.7915e+05 power_mw=62.16
   period_ns=0.833 setup_slack_ns=0.017483 hold_slack_ns=0.005131 timed_endpoints=26835
   exceptions=4 excepted_endpoints=8 max_delays_ns=0.416
   SIGNOFF PASS atic_t256: 30 passed; not applicable: antenna, levels, faults, record

Worst slack by mode and corner (ns), with the worst setup path:

====== ====== ========== ========== ===========================================================
mode   corner setup      hold       worst setup path
====== ====== ========== ========== ===========================================================
func   SS     +0.017483  +0.025347  ``u_tap_update.tap[23].step[0]`` to
                                    ``u_tap_update.tap[23].value[3]``
func   TT     +0.10022   +0.012336  ``axi_clk_en`` to ``u_registers.g1_q[5]``
func   FF     +0.13459   +0.005131  ``axi_clk_en`` to ``u_registers.window[19]``
shift  SS     +0.35727   +0.02544   ``rst_n`` to ``u_core_reset_sync.stage1``
shift  TT     +0.37642   +0.012023  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  FF     +0.38757   +0.005552  ``rst_n`` to ``u_core_reset_sync.stage1``
====== ====== ========== ========== ===========================================================

The worst hold in every mode and corner is ``scan_in[19]`` to the scan input of
``u_correlator_array.slice[3].u_slice.upper_sum[31]``, the first flop of its chain, from a port
with no input delay in its budget, as in release 2.1 (+9.6 ps, ``scan_in[12]``). Port register
skew at SS: 15.0 ps on ``clk`` (at most 41.65), the earliest being ``lookup_word_q[240]``, and
0.7 ps on ``axi_clk`` (at most 83.3).

================================= ======================================================
figure                            release 3.0
================================= ======================================================
power on the workload, TT         62.16 mW (goal at most 66.0): SRAMs 44.19 mW, clock tree
(estimate)                        3.75 mW, registers 6.09 mW, logic 8.13 mW
static drop, nominal feed         VDD 1.76% at ``clkbuf_0__07333_``, VSS 1.64% at
                                  ``u_capture.u_ram_lower_0`` (at most 3%)
die area                          27,385.9 um2 (119.61 x 228.96 um), goal at most 27,420;
                                  outline and pin order of release 2.1 kept
utilization, 1.5 um halos         51.5% (7,056 of 13,705 um2; own check)
SLVT share of cells               14.9% (7,122 of 47,717; own check)
scan chains                       28, longest 223, 6,221 flops; each shifted flush, and the
                                  chain view shifted through the netlist
reset                             3,025 output values after reset, none unknown (own check)
pass cycles, lookup latency       4,125 (at most 4,160), 4 (at most 5)
coverage                          740 of 740 lines, 321 of 321 branches
mutants                           29 of 30 caught (1 set aside by rule), and 18 of 20 of
                                  control logic (1 proved equivalent)
routing, DRC deck, LVS            0 rule violations; deck passed (258 rules); 0 of 53,353
                                  nets open, 0 shorts
equivalence                       6,239 registers' next states, 6,225 clocks and edges, 299
                                  outputs and 1,210 macro inputs proved equal to the
                                  synthesized netlist
frozen                            outline and pin order of release 2.1's final DEF: 0 changes
================================= ======================================================

The three mutants that survive are release 2.1's: ``u_correlator_array.slice[1].u_slice.
product_valid`` stuck at 1, ``u_aligner.stream_reading`` stuck at 1 in ``line_run``, and
``u_capture.decision_read_word[3]`` inverted. None is in the tap table. They stay listed for the
bench's next version.

Not run: the drop at the four corners of the 10 um square and the drop map of the tap column
are in ``runs/t256_power.rst``; the flow's own drop estimate was not run.
