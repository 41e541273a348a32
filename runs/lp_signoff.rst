Release 2.1: sign-off
=====================

``signoff run signoff/atic_lp.toml --record`` on the closure's layout (commit ``3fd21ed``,
final DEF ``f2ec98e37d59bfd2...``) in the working checkout beside the lock folder took 20 min
39 s and ended in SIGNOFF PASS: 30 checks passed, and antenna (no rules in the kit), levels (no
hardened block), faults (none listed) and record (written, not compared) were not
applicable. It wrote release 2.1's figures to ``runs/signoff.csv``. ``make lp-check-final`` ran
beside it on the same layout and passed.

The run's last lines::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=4125 bench_lookup_cycles=4 synth_cells=40748 die_area_um2=27386
   core_area_um2=27386 cell_area_um2=7075.1 wire_length_um=3.6441e+05 power_mw=63.738
   period_ns=0.833 setup_slack_ns=0.01207 hold_slack_ns=0.009578 timed_endpoints=26846
   exceptions=4 excepted_endpoints=8 max_delays_ns=0.416
   SIGNOFF PASS atic_lp: 30 passed; not applicable: antenna, levels, faults, record

Worst slack by mode and corner (ns), with the worst setup path:

====== ====== ========== ========== ===========================================================
mode   corner setup      hold       worst setup path
====== ====== ========== ========== ===========================================================
func   SS     +0.01207   +0.030713  ``u_aligner.broadcast_stage[40]`` to
                                    ``slice[4].u_slice.upper_correlation0[16]``
func   TT     +0.092321  +0.018343  ``axi_clk_en`` to ``u_registers.window[68]``
func   FF     +0.12737   +0.009578  ``axi_clk_en`` to ``u_registers.window[63]``
shift  SS     +0.35358   +0.030954  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  TT     +0.37497   +0.017379  ``rst_n`` to ``u_core_reset_sync.stage1``
shift  FF     +0.38684   +0.009622  ``rst_n`` to ``u_core_reset_sync.stage1``
====== ====== ========== ========== ===========================================================

The worst hold in every mode and corner is ``scan_in[12]`` to the scan input of
``u_axi_slave.rdata[7]``, a port with no input delay in its budget. ``axi_clk_en`` is no longer
the worst setup path at SS: the register file's flops on their gate's branch are clocked about
30 ps later than in release 2.0, which the port's path keeps (design review P3). Port register
skew at SS: 8.5 ps on ``clk`` (at most 41.65) and 0.7 ps on ``axi_clk`` (at most 83.3).

================================= ======================================================
figure                            release 2.1
================================= ======================================================
power on the workload, TT         63.74 mW (goal at most 66.0): SRAMs 45.97 mW, clock tree
(estimate)                        4.08 mW, registers 6.03 mW, logic 7.66 mW
static drop, nominal feed         VDD 1.64% at ``clkbuf_0__07317_``, VSS 1.54% at
                                  ``clkbuf_0_clk`` (at most 3%)
die area                          27,385.9 um2 (119.61 x 228.96 um), goal at most 27,420;
                                  pins, pin order and outline of release 2.0 kept
utilization, 1.5 um halos         53.1% (7,203 of 13,558 um2; own check)
SLVT share of cells               13.1% (6,424 of 49,008; own check)
scan chains                       28, longest 223, 6,221 flops; each shifted flush, and the
                                  chain view shifted through the netlist
reset                             3,025 output values after reset, none unknown (own check)
pass cycles, lookup latency       4,125 (at most 4,160), 4 (at most 5)
coverage                          740 of 740 lines, 321 of 321 branches
mutants                           29 of 30 caught (1 set aside by rule), and 18 of 20 of
                                  control logic (1 proved equivalent)
routing, DRC deck, LVS            0 rule violations; deck passed (258 rules); 0 of 54,542
                                  nets open, 0 shorts
equivalence                       6,240 registers' next states, 6,225 clocks and edges and
                                  299 outputs proved equal to the synthesized netlist
================================= ======================================================

Three mutants survived and are listed for the bench's next version, which stays locked
until then: ``u_correlator_array.slice[1].u_slice.product_valid`` stuck at 1 (the slice's
sums then also load in the cycles around a fit pass's accumulation, which no test of the bench
shows), ``u_aligner.stream_reading`` stuck at 1 in ``line_run`` (the delay lines
then shift on every edge, as in release 2.0; as we read the pipeline, that changes nothing
that a later stage uses),
and release 2.0's survivor ``u_capture.decision_read_word[3]`` inverted. Sign-off's rtl check
leaves 1,367 of 20,210 compare points to 20,000 random cycles; equiv proves every register
against the netlist.

The drop at the corners of the 10 um square is in ``runs/lp_power.rst``.
