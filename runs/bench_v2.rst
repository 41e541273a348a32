Bench version 2
===============

The bench's second version adds tests and proofs where its mutant draws and release 2.1's and
3.0's proofs left gaps. No design changed: every release's RTL, patches, flow scripts, settings
and final DEF are as released. Sign-off's bench is still the one file ``tb/atic_tb.sv`` with its
reference, and now includes ``tb/atic_bench_v2.svh`` for the new test. Both ECO patches apply to
it unchanged (with line offsets only).

Mutant draws before and after
-----------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants --out build/bv2/...``
on each level, before (at ``958f13f``) and after the new test (at ``5714c25``, the bench of this
record). All five checks passed on every level in both runs. The draws are sign-off's default
ones and did not move, so the figures did not move either and nothing was recorded:

==========  =======================  =======================  =========================================
level       all: caught of 30        control: caught of 20    left in the draw
==========  =======================  =======================  =========================================
atic        30 (1 set aside)         19 (1 proved equal)      104, ``decision_read_word[3]`` inverted
atic_eco    30 (1 set aside)         19 (1 proved equal)      104, as above
atic_metal  30 (1 set aside)         19 (1 proved equal)      104, as above
atic_1g2    30                       19 (1 proved equal)      104, as above
atic_lp     29 (1 set aside)         18 (1 proved equal)      11 ``product_valid`` stuck at 1, 96
                                                              ``stream_reading`` stuck at 1 in
                                                              ``line_run``, 102 as 104 above
atic_t256   29 (1 set aside)         18 (1 proved equal)      11, 96, 102 as on atic_lp
==========  =======================  =======================  =========================================

Both runs of each level gave the same table (100%/95% on the first four, 96.7%/90% on the last
two). Coverage stayed at every line and branch. Sign-off's bench cannot reach inside the design,
so a survivor whose only effect is internal stays a survivor of its draw. Each now has a proof or
an assertion of its own, listed below, and the mutant rows of the README point here.

Survivors of the default draws
------------------------------

``u_capture.decision_read_word[3]`` inverted (all six levels). No port can show it, and its
proof now decides: ``make check-mutant-proofs`` (``tests/mutants``) proves the frozen, grade and
release 2.1 capture units equal to copies with the mutant, from reset, for every input sequence
in which ``pass_start`` does not come while the unit reads a pass. The frozen unit is also that
of releases 1.0 and 1.1, and release 2.1's that of release 3.0, which the target checks. Without
that fact of the sequencer the proof fails, since a ``pass_start`` right after a decision read
strobe was set sends that read to word 8. Proof times 10 to 140 s; the planted fault beside each
(bit 3 inverted at the macro's address pin only) is refuted in 6 to 9 s.

``slice[1].u_slice.product_valid`` stuck at 1 and ``u_aligner.stream_reading`` stuck at 1 in
``line_run`` (releases 2.1 and 3.0). Both change only a data hold of the plan's list: the slice's
sums load in the cycles around a fit pass's accumulation, and the delay lines shift on every
edge. The bench assertions (``tests/assertions``) check the two holds as the plan states them,
and each fails on a copy with the mutant applied by hand.

On a copy of release 2.1's sources with slice 1's ``product_valid`` stuck at 1 the first run
that fails reads::

    %Error: atic_hold_checks.sv:48: Assertion failed in atic_tb.dut.u_hold_checks.sums_hold:
    sums_hold: slice 1 sums fffd0bb0 0000c5f7 loaded without a product of a fit pass
    (were fffd0b08 0000c6c2)

and with ``stream_reading`` stuck at 1 in ``line_run``::

    %Error: atic_hold_checks.sv:53: Assertion failed in atic_tb.dut.u_hold_checks.lines_hold:
    lines_hold: delay lines shifted outside the window from the first head to the last error

The same two mutants are planted on release 3.0's sources as well (``make
check-assertions-faults``).

Survivors of the seed 2 and seed 3 draws
----------------------------------------

``--only mutants --seed 2`` and ``--seed 3`` on the frozen design (at ``958f13f``) gave the same
survivors as ``runs/signoff_clean.rst`` lists: seed 2 numbers 11 and 100, seed 3 number 96.

* Seed 2, 11, the tap table's upper macro enabled in every cycle. The argument in
  ``runs/signoff_clean.rst`` was wrong: the ports do show it. A core reset that lands while
  ``TABLE_CLEAR`` runs finds the clear's next write on the pins in the cycle before the reset
  takes the core, and with the enable stuck the upper half of that word is cleared. The new test
  ``reset_during_clear`` (end of the clear run) reads every word after such a reset and requires
  each to be as before the clear or zero. ``make check-mutant-tests`` applies the mutant to that
  instance alone in a copy of the frozen RTL and sees the clear run fail::

      ERROR at edge 41176: reset during a clear: word 125 reads 0000...08cdc82bf242e8941...,
      neither its word before the clear b248e365...8cdc82bf242e8941... nor zero
      (upper half cleared, lower half kept)

  On all six designs the test passes (125 words cleared, 131 kept, at most 126 reachable). The
  clear run grew from 6,562 to 41,196 edges, and the slowest level's bench from about 2 s to
  5.6 s of simulation.
* Seed 3, 96, the decision return strobe without its reset. Proved equal at the block's ports
  (``decision_return_frozen`` and ``_lp``, 11 to 13 s), comparing ``decision_word`` only while
  ``main_valid`` is set. That condition is read from the aligner, whose later stages use the
  decision pair only behind ``select_valid``, and is not proved. The planted fault, a return
  strobe lost whenever a main read comes in the same cycle, is refuted in 7 s.
* Seed 2, 100, a spurious pending write of the upper stream when it is armed. Still listed. Its
  proof keeps the word of one freely chosen address in each upper capture macro and assumes
  that a pass starts only with all three streams complete and that no stream is armed while a
  pass reads (``CAL_START`` and the arm commands are refused otherwise). ABC's ``pdr`` did not
  finish in 600 s in CI's limit, nor in 2,700 s by hand (``make check-mutant-proofs-open``).
  The argument stands as before: the write rewrites the last stored word with its own data, or
  lands in a window that is not complete and is overwritten whole before a calibration can
  start. The planted fault beside it, each packed word written a cycle early, is refuted in
  about 11 s, so the model of the macros' contents can see a wrong write.

Sequencer facts
---------------

Release 2.1's hold proofs assume that the pass kind changes only between passes and that errors
come only inside a pass. ``make check-assertions`` (``tests/assertions``) builds each design's
own bench with checkers bound into ``atic`` and runs every run of it, and a run passes only if
it ends in BENCH PASS with no assertion failed. Sign-off's bench cannot hold these checks, since
it may not reach inside the design and its mutants run on a flattened netlist. The checks:

========================  ======================================================================
label                     fact
========================  ======================================================================
``kind_valid``            the pass kind is never 3
``kind_stable_in_pass``   the kind stays as it was at ``pass_start`` until ``pass_done``
``errors_in_pass``        ``error_valid`` only from ``pass_start`` to the pass's last error
``kind_held_at_step``     the kind holds from ``correlation_done`` to the step
``kind_held_to_count``    the kind holds from the last error to the replay count
``fit_pass_quiet``        ``fit_pass`` changes only after nine cycles without stream reads
``start_not_reading``     ``pass_start`` never comes while the capture unit reads a pass
``sums_hold``             (2.1, 3.0) the slices' sums load only after a product of a fit pass
``lines_hold``            (2.1, 3.0) the delay lines shift only from a pass's first head to the
                          edge after its last error
========================  ======================================================================

``start_not_reading`` is the assumption of the decision word proof above. In a clean clone of
``87660ab`` (CI, see ``runs/ci.rst``) every run of all six designs passed with the checks bound,
``start_not_reading`` among them (10 runs on the frozen design, 12 on each release, 383 s with
four builds at a time), and ``make check-assertions-faults`` saw each of its six faults fire
(378 s), in 9 of 12 runs for ``error_outside_pass`` and ``line_run_stuck_t256``. The
planted faults, on copies of release 2.1's sources, each fail their check::

    kind_mid_pass (the replay kind taken one cycle into the last fit pass):
    %Error: atic_sequencer_checks.sv:35: Assertion failed in atic_tb.dut.u_sequencer_checks.
    kind_stable_in_pass: pass kind 2 in a pass that started as 1

    error_outside_pass (error_valid kept a cycle after the last error):
    %Error: atic_sequencer_checks.sv:37: Assertion failed in atic_tb.dut.u_sequencer_checks.
    errors_in_pass: error_valid outside a pass (error_last 0)

The final version of the checks (``35e4cee``) plants a fault for every sequencer check, eleven
fault runs in all, and each fired its own check in the runs that calibrate (9 of 12), among
them ``start_not_reading`` on ``taps_load_after_start`` (``pass_start while the capture unit
reads a pass``) and ``kind_valid`` on ``kind_value_three``. ``make check-assertions`` took 340 s
and ``make check-assertions-faults`` 509 s on a busy machine (``tests/assertions/README.rst``).

A core reset ends a pass in the checks, since it stops the calibration. With that exception
removed, in a scratch build not kept, ``kind_held_to_count`` fires in release 2.1's resets run
(``pass kind 0 follows 1 before the count``, a core reset 6,000 cycles into a calibration): the
replay miter assumes the kind holds even across a core reset, which the design does not do and
the interface does not ask, so its proof covers no trace with a core reset inside an open fit or
replay pass. The checks sample each
net in the middle of its cycle, which the bench's own timing allows.

Gate reads of release 2.1
-------------------------

``make lp-check-gate-reads`` (``lowpower/proof/reads``) compares each of release 2.1's 23 gated
banks with release 2.0's ungated register in every cycle in which the bank is read. The hold
miters of the capture unit, the datapath, the tap update and the replay unit carry the read
assertions, and two new miters cover the tap table and the register file (with the AXI slave).
A script checks that every one of the 3,159 bank bits has a read condition. The run took 2 min
58 s on four threads, the tap update's 87 s the longest job.

==========================  ========================================================  ==============
planted fault               change                                                    refuted at
==========================  ========================================================  ==============
``stored_read_enable``      the stored word's gate on the read word's enable (a       step 9, stored
                            neighbouring bank)                                        word read
``register_enable_late``    the register file's gate enable one cycle late            step 9, window
``pack_waiting_only``       the capture pack's gate on the waiting state alone        step 11
``broadcast_neighbour``     a broadcast copy on its neighbour's enable                step 33
``steps_neighbour``         a step bank on its neighbour's enable                     step 3
``count_taken_dropped``     the replay count's gate without its taken term            step 9
==========================  ========================================================  ==============

The gate proof's own method (``make_reference.py`` and its miter) proves both of the first two
faults, as the check requires, which shows the gap this proof closes. The run assumes, as the
hold proofs do, that ``axi_clk_en`` is never high in two cycles running and the sequencer's
pass facts. Reading the sequencer shows that two of those facts do not hold when a core reset
arrives in the cycle of ``correlation_done`` or inside a pass. The tap update and replay miters
leave those traces out; both units reset the same registers at that edge, but that is not
proved here.

Table miter with contents
-------------------------

``make t256-check-table-contents`` (``table256/proof``) compares release 3.0's tap table unit with
release 2.1's using macro models that keep the word at one freely chosen index, with equal but
free contents at the start. It proves the pair equal in about 6 s and refutes both planted
faults: bits 127 and 128 crossed on the new macro's read port with the write side in order
(``read_swap``), and the same bits crossed on the write side (``write_swap``), each in about
4 to 7 s, at ``read_word``. The first miter, unchanged, refutes ``read_swap`` too when run by hand
with the planted sources, because its stand-ins' halves carry different write data in those
bits, so the read side was not in fact a blind spot of it.

Not run or not shown
--------------------

* The seed 2 spurious pending write (above) stays a survivor without a decided proof.
* The condition under which ``decision_word`` is compared in the lost-reset proof, and the
  aligner's use of it, are read from the code.
* The bench assertions run beside sign-off's bench, not in it, because sign-off's bench may not
  reach inside the design and its mutants run on a flattened netlist.
* The seed 2 and seed 3 draws were rerun on the frozen design only.
