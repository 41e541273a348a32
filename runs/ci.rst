Continuous integration
======================

The test command is ``make ci``, which ``.ci/run`` calls on a clean clone (``scripts/ci.sh``).
It covers the six designs of the checkout: the frozen design, release 1.0, release 1.1, the
1.2 GHz grade (release 2.0), release 2.1 and release 3.0. It runs:

* the sign-off command's lock, design, bench, coverage and mutant checks for the frozen design
  and release 1.0, whose bench, coverage and mutant checks end OPEN on the rows of
  ``tb/pending`` (the ``axi_reset_cut`` run fails there), and its lock, design and bench checks
  for release 1.1 and the grade;
* the frozen design's flow through placement, the equivalence check of the placed netlist
  against the RTL, and the project's own checks of the floorplan, the targets, the scan chains
  and the reset;
* the frozen design's route, the ECO through the proof of its patched netlist and on to release
  1.0's final layout, release 1.1's metal change up to its final layout and the AXI handshake
  mend as an ECO on it, the grade's
  synthesis and placement in its outline, release 1.1's grown 6.48 um in height, and the
  synthesis and placement of release 2.1 and of release 3.0 in the same outline;
* the early sign-off run (``signoff run --early``) of every design, on the placed DEF of the
  frozen design, of the grade, of release 2.1 and of release 3.0 and on the final DEF of each
  earlier release;
* the grade's bench and the proof of its SRAM clock gate (``grade-check-gating``);
* release 2.1's bench and its proofs of the register clock gates and the data holds
  (``lp-check-gates``, ``lp-check-holds``), each with its planted faults;
* release 3.0's bench and its three proofs (``t256-check-table``, ``t256-check-sram-gates``,
  ``t256-check-gates``), each with its planted faults;
* the test of the metal patch's guard on free spare inputs;
* the bench's second version: the bench assertions in every run of all six designs
  (``check-assertions``), the mutant proofs and the mutant test (``check-mutant-proofs``,
  ``check-mutant-tests``), release 2.1's gate read proof (``lp-check-gate-reads``) and release
  3.0's table miter with contents (``t256-check-table-contents``).

The grade's RTL is release 1.1's with the SRAM clock gate, so CI runs the locked bench on it
(lock, design and bench checks; coverage and mutants are in its whole sign-off) and the proof of
the gate with its two planted faults. The releases' early runs read their final DEFs, which CI
builds in any case because the grade's floorplan starts from release 1.1's. Each takes about
four minutes beside the next layout and adds nothing to the length of CI.

How the steps run
-----------------

The steps run side by side as background jobs, each with its log in ``build/ci``. The layouts
form one chain, since each starts from the one before, and the chain sets the length of CI. The
releases' and the grade's synthesis, the benches, the frozen design's checks and every early
run go beside it. No two steps that run at once write the same file. The frozen design's checks
read its placed database and write their own folders in ``build/flow/checks`` while its route
writes the later stages, and the releases' synthesis starts once the frozen design is placed,
because it reads the stamps that the frozen synthesis writes. The layout and synthesis steps
use 8 threads each. The benches, the frozen design's checks and its early run have minutes to
spare, so they run at nice 10 and the chain gets the cores first. A step whose inputs failed is
not run and counts as failed. CI prints one line a step with its status and seconds, closes
with the count of passed and failed steps, and exits non-zero when any step failed.

Coverage of the frozen design and release 1.0
---------------------------------------------

The frozen design and release 1.0 keep the AXI handshake fault, and their ``axi_reset_cut`` run
fails. Sign-off judges coverage only when every run passes, so their coverage check cannot
pass; ``tb/pending`` lists it for both (``atic:coverage``, ``atic_eco:coverage``) beside their
bench, gatesim and mutants rows, and CI runs their bench steps with the default checks (lock,
design, bench, coverage, mutants) again. ``make check-bench`` and ``make eco-check-bench`` on
the committed sources ended with lock and design passed and only the listed checks open (the
``--only`` verdict is SIGNOFF PARTIAL, exit 0)::

    OPEN  bench        12 of 13 items passed, 258 s
    OPEN  mutants      0 of 1 items passed, 274 s
    OPEN  coverage     1 of 2 items passed, 288 s
    SIGNOFF PARTIAL atic (not signed off): 2 passed; open: bench, coverage, mutants; not run: ...
    OPEN  bench        14 of 15 items passed, 375 s
    OPEN  mutants      0 of 1 items passed, 384 s
    OPEN  coverage     1 of 2 items passed, 408 s
    SIGNOFF PARTIAL atic_eco (not signed off): 2 passed; open: bench, coverage, mutants; not run: ...

A whole run of each (``signoff run signoff/atic.toml`` and ``signoff/atic_eco.toml``, no
``--record``) on the frozen design's and release 1.0's final layouts, whose DEFs are the
released ones byte for byte (``f4ff9f8f0803...``, ``eca4645860c1...``), ended in SIGNOFF OPEN,
with only the pending rows open and the record check within its 2% of ``runs/signoff.csv``::

    SIGNOFF OPEN atic (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN atic_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, faults

The open gatesim items are the ``axi_reset_cut`` run on the synthesized and final netlists
(18 of 20 and 22 of 24 items passed). Setup at SS in ``func`` reads +33.3 ps and +13.7 ps, hold
at FF +3.4 ps and +3.7 ps, power on the workload at TT 94.79 mW and 95.05 mW. The first try of
each whole run failed drc and lvs (and release 1.0's rebuilt check) on files that this build
folder did not hold yet (``build/flow/atic.gds``, ``build/eco/atic.gds``,
``build/eco/views/atic.lef``); ``make gds`` and ``make eco-gds views`` wrote them from the
same layouts, release 1.0's views equal to ``views/1.0``, and the runs above followed. Neither
design is signed off, since SIGNOFF OPEN is not SIGNOFF PASS.

A clean clone of ``42a380f`` beside the lock folder, with an empty build folder and an empty
HOME and nothing else running, passed all 41 steps in 16 minutes 22 seconds. Its ``bench``
and ``eco_bench`` steps (615 and 704 s) ended with lock and design passed and bench, coverage
and mutants open on the ``tb/pending`` rows (SIGNOFF PARTIAL, exit 0).

Runs
----

A clean clone of commit ``35e4cee`` (the bench assertions' final version) beside the lock
folder, with an empty build folder and an empty HOME and nothing else running, passed all 39
steps in 15 minutes 11 seconds, and every sign-off run in it passed the lock check. The benches
took up to 907 s, ``assertions`` 715 s and ``mutant_proofs`` 449 s. A clone of the same commit
just before it failed 18 steps because the disk had filled with earlier CI clones ("No space
left on device" in the compiles); those clones were removed.

A clean clone of commit ``7fd18b3`` (the bench's second version) beside the lock folder, with an
empty build folder and an empty HOME, passed all 39 steps in 15 minutes 8 seconds while one
more bench build ran beside it, and every sign-off run in it passed the lock check. In the
same clone, ``make grade-route lp-route t256-route`` then routed the other three designs (3 min
36 s), and all six final DEFs equal the released ones byte for byte (sha256
``f4ff9f8f0803...``, ``eca4645860c1...``, ``c7610e547e7e...``, ``285cb33d6fda...``,
``f2ec98e37d59...``, ``814476c2d030...``). The benches
took 797 to 906 s, ``assertions`` 589 s at two builds at a time, ``mutant_proofs`` 571 s (the
proofs and the mutant test), ``lp_gate_reads`` 315 s and ``t256_proofs`` 147 s. The clone of
``87660ab`` before it, with the assertions and their planted faults as two steps of four builds
each, failed one step of 41: the grade's bench compile was killed when the machine ran out of
memory (cc1plus at 4.6 GB). Its ``assertions`` (383 s) and ``assertion_faults`` (378 s) steps
passed, and CI has left the planted faults to ``make check-assertions-faults`` by hand since.

A clean clone of commit ``816caa1`` (release 3.0 with the records of the withdrawn release 3.1
study, the floorplan stage's pin stop and the tap macro LEF link) beside the lock folder, with
an empty build folder and an empty HOME and nothing else running, passed all 36 steps in
8 minutes 22 seconds, and every sign-off run in it passed the lock check. The chain took
``flow`` 31 s, ``frozen_route`` 63 s, ``eco`` 47 s, ``eco_route`` 27 s, ``metal`` 106 s and
``t256_place`` 33 s, and the longest steps beside it were the benches (365 to 500 s). The
withdrawn study added no step. In the same clone, ``make grade-route lp-route t256-route`` then
routed the other three designs (3 min 52 s), and all six final DEFs equal the released ones
byte for byte (sha256 ``f4ff9f8f0803...``, ``eca4645860c1...``, ``c7610e547e7e...``,
``285cb33d6fda...``, ``f2ec98e37d59...``, ``814476c2d030...``).

A clean clone of commit ``96dd2cb`` (release 3.0's commit ``aa1886e`` with documents and records
after it) beside the lock folder, with an empty build folder and an empty HOME and nothing else
running, passed all 36 steps in 11 minutes 24 seconds, and every sign-off run in it passed the
lock check. Release 3.0's steps took: ``t256_synth`` 54 s, ``t256_place`` 51 s, ``t256_early``
174 s, ``t256_bench`` 537 s and ``t256_proofs`` 61 s.

A clean clone of commit ``aa1886e`` beside the lock folder, with an empty build folder and an
empty HOME, beside the release build of the same commit (a load of 28 to 35 on 15 cores),
passed all 36 steps in 20 minutes 41 seconds, over the 20 minutes that CI may take. The benches
at nice 10 took 1,110 to 1,238 s each and the frozen design's early run 1,006 s, against about
415 s and 130 s alone. Release 3.0's steps took: ``t256_synth`` 62 s, ``t256_place`` 65 s,
``t256_early`` 248 s, ``t256_bench`` 1,117 s and ``t256_proofs`` 66 s; release 2.1's gate and
hold proofs took 615 and 553 s, inside their limits of 900 and 600 s. The chain now ends with
release 3.0's placement and early run after release 2.1's placement.

A clean clone of commit ``a52c165`` beside the lock folder, with an empty build folder and an
empty HOME and nothing else running, passed all 31 steps in 9 minutes 4 seconds, and each of
its ten sign-off runs passed the lock check. Release 2.1's steps took: ``lp_synth`` 53 s,
``lp_place`` 45 s, ``lp_early`` 134 s, ``lp_bench`` 415 s, ``lp_gates`` 404 s and ``lp_holds``
408 s. The chain now ends with release 2.1's placement and early run after the grade's
placement. The run of ``82aa3d1`` before it, beside the release build of ``1c43c8a`` at a load
of about 40 on 15 cores, passed 29 steps and failed 2 in 13 minutes 12 seconds: the correlator
array's gate proof and the capture and datapath hold miters ran into their time limits (570 s
for the gate check, 240 and 300 s for the miters) at nice 10. ``a52c165`` runs the proofs at
the layouts' priority with limits of 900 s for the gate check and 600 s a miter.

A clean clone of commit ``31c1a14`` beside the lock folder, alone on the machine, passed all
25 steps in 7 minutes 2 seconds, and each of its eight sign-off runs passed the lock check.
From a clean clone of commit ``ab9ebf6`` (release 2.0) beside the lock folder, with an empty
build folder and an empty HOME, CI passed all 25 steps in 14 minutes 13 seconds while the
release build of the same commit ran ``make signoff`` in another clone; each of its eight
sign-off runs passed the lock check. The benches took longest there (767, 851, 738 and 734 s,
at nice 10 beside the release build's layouts).

From a clean clone of commit ``a621f28`` beside the lock folder, with an empty build folder
and an empty HOME (``env -i PATH="$PATH" HOME= FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" bash
.ci/run``), CI passed all 25 steps in 8 minutes 4 seconds, with no other run beside it, and each
of its eight sign-off runs passed the lock check. A clone of ``57f497c`` away from the lock
folder passed the same 25 steps in 7 minutes 58 seconds, with every lock check not applicable
(N/A). The run of commit ``8631e32`` on the machine before, with 23 steps, took 13 minutes
27 seconds, with other runs beside it. Each step's seconds in the run of ``a621f28``, alone on
the machine:

============ ========================== ======================= =======
step         make target                needs                   seconds
============ ========================== ======================= =======
sources      ``eco-source``,                                          1
             ``metal-source``,
             ``grade-source``
flow         ``place``                  sources                      34
equivalence  ``equivalence``            flow                         47
targets      ``check-targets``          flow, after equivalence       8
floorplan    ``check-floorplan``        flow, after targets          13
scan         ``check-scan``             flow, after floorplan         5
reset        ``check-reset``            flow, after scan              5
early        ``early``                  flow                        224
frozen_route ``final``                  flow                         73
eco_synth    ``eco-synth``              flow                         11
eco          ``eco-proof``              frozen_route, eco_synth      55
eco_route    ``eco``                    eco                          29
eco_early    ``eco-early``              eco_route                   159
metal_synth  ``metal-synth``            flow                         12
metal        ``metal-layout``           eco_route, metal_synth      142
metal_early  ``metal-early``            metal                       131
grade_synth  ``grade-synth``            sources                      44
grade_place  ``grade-place``            metal, grade_synth           30
grade_early  ``grade-early``            grade_place                 120
metal_guard  ``check-metal-guard``                                    2
bench        ``check-bench``            sources                     331
eco_bench    ``eco-check-bench``        sources                     408
metal_bench  ``metal-check-bench``      sources                     286
grade_bench  ``grade-check-bench``      sources                     281
grade_gating ``grade-check-gating``     sources                       5
============ ========================== ======================= =======

The chain (sources, flow, frozen_route, eco, eco_route, metal, grade_place and grade_early)
adds up to 484 s of the 484 s of wall time.

CI was run once in the clone of ``8631e32``, on the same build folder, with an error planted
in release 1.1's route script (not committed). The metal step failed, the three steps that need
it (metal_early, grade_place and grade_early) failed without running, and CI closed with 19
passed, 4 failed and exit status 2.

AXI handshake mend
------------------

A clean clone of ``828022a`` beside the lock folder, with an empty HOME, passed all 41 steps in
20 min 1 s (``41 passed, 0 failed``), with release 1.1's handshake ECO and its early sign-off
among them. An earlier clone of ``c946265``, run beside three whole sign-offs, failed the
frozen design's and release 1.0's bench steps on coverage (since removed from those steps), the
lp and t256 bench and early steps on the [frozen] tables that were not yet committed, and
``lp_gates``, whose correlator proof reached its 900 s limit under that load.
