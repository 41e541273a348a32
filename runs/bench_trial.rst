Whole sign-off with the bench in progress
=========================================

The bench (``tb/atic_tb.sv``) was not committed yet when the layout of commit ``790b7ff``
was built, so a clean checkout fails every check that runs it. To see what those checks
make of the layout before the bench lands, the whole sign-off was run once from a working
tree that held the bench as it stood then, on the layout of ``790b7ff`` (``--out
build/trial/full``, 10 cores, 36 minutes). Its figures are a trial, not a sign-off.

Every layout, timing and logic check passed as before. Of the checks that need the bench:

=================== ======== ===========================================================
check               status   figure
=================== ======== ===========================================================
bench               pass     ``pass_cycles`` 4,125 (at most 4,160), ``lookup_cycles`` 4
gatesim             pass     synthesized and final netlists, three random starts and all ones
power               pass     94.8 mW on the workload at TT, 100% of pins annotated
ir                  pass     VDD 0.89% (6.26 mV at ``clkbuf_0_clk``), VSS 0.66% (4.65 mV
                             at the decision SRAM)
goals               pass     the four bounds on pass and lookup cycles
coverage            pass
mutants             fail     22 of 30 caught (73%, at least 85%)
=================== ======== ===========================================================

The rows of ``signoff/pending`` for design, bench, coverage, gatesim, power, ir and goals
then matched nothing, which sign-off reports as a fault of the list; they stay until the
bench is committed, because a clean checkout still fails those checks.

The worst VDD drop moved from the core rows to the root clock buffer at the north edge,
which draws the clock's current at one place; at 0.89% it leaves room. The surviving
mutants lie in the sequencer, the tap update's saturation, the register file and the
capture's missing-decision flag, and call for bench runs, not for layout work.
