Whole sign-off with the bench passing
=====================================

Commit ``90aebd0`` holds the frozen RTL, the bench with nine runs, and the layout flow with
spare cells. ``make gds`` built its layout from an empty build folder (2 min 45 s on 8
threads), and the whole sign-off ran on it with ``--record`` (18 min 41 s, about 9 cores).
Every check passed but ``record``, which failed only because ``signoff/pending`` still held
the row for the missing record. The record and the emptied pending list were committed as
``19cd8c1``, and the whole run on that commit ended in SIGNOFF PASS (29 checks passed, 5 not
applicable, 19 min 17 s). After the bench's last tests were merged, the whole run at
``0cb23fc`` ended in SIGNOFF PASS again with the same figures (20 min 12 s).

Lines of the report::

    PASS  bench        12 of 12 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  routing      6 of 6 items passed, 530 s
    PASS  rtl          7 of 7 items passed, 542 s
    PASS  gatesim      18 of 18 items passed, 778 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  ir           2 of 2 items passed, 1115 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row atic:record: remove the row
    SIGNOFF FAIL atic (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Slack by mode and corner, in ps. TNS is zero everywhere, since no path fails.

======= ====== ========= ========= ============== ==============
mode    corner setup     hold      output setup   output hold
======= ====== ========= ========= ============== ==============
func    SS     +32.9     +26.8     +135.4         +94.4
func    TT     +184.4    +16.2     +242.3         +63.5
func    FF     +239.0    +9.3      +303.3         +44.5
shift   SS     +408.2    +26.8     +5,635         +94.3
shift   TT     +440.0    +16.2     +5,743         +63.7
shift   FF     +455.4    +9.3      +5,803         +44.4
======= ====== ========= ========= ============== ==============

The worst setup path at SS runs from the lower side track's delay line to a correlator
accumulator (``lower_line[122]`` to ``slice[7].lower_correlation0[17]``), and the worst hold
path at FF is a scan shift between two lookup output flops of the tap table. Port registers
sit within 14.6 ps of the mean clock arrival on ``clk`` (limit 50) and 1.8 ps on ``axi_clk``
(limit 100). IR drop is 0.89% on VDD at the root clock buffer and 0.66% on VSS at the
decision SRAM, and the workload draws 94.9 mW at TT. Coverage reached 677 of 677 lines and
312 of 313 branches (the one missed is an else arm in the sequencer, line 272), and the
bench caught 30 of 30 drawn mutants and 19 of 20 in control logic.

What these figures leave out, as the report's notes say: paths through the SRAMs, their
power and so the IR drop rest on the macros' typical-only views and are estimates; the DRC
deck ran on 56 of the die's 276 windows, which the run's seed draws; the kit has no LVS deck,
so LVS traced metal and vias to the cells' pins without extracting devices; the sign-off's
equivalence check left 1,362 of 19,973 compare points on 20,000 random cycles (the project's
own equivalence proof of the placed netlist, ``make equivalence``, runs in CI); and activity
for power comes from a run without cell delays, so glitch power is left out.

Mutant survivors
----------------

The default draw leaves one survivor, and draws with ``--seed 2`` and ``--seed 3``
(``--only mutants``, on the bench of ``acbb855``) caught 29 of 30 and 30 of 30 overall, and
19 of 20 in control logic each. Each survivor was read against the specification, and none
was found that the ports can show:

* Default draw, 104: bit 3 of the decision SRAM's read address register inverted. The hold
  path inverts it back in every idle cycle, and the reads come every 16 cycles at a fixed
  phase from the pass start, so each read still gets the right word. Its proof of
  equivalence ran out of time.
* Seed 2, 11: the tap-table macros' enable stuck at 1. The extra accesses are idle reads
  that nothing uses, and a write at the first reset edge whose timing the ports cannot show.
* Seed 2, 100: a spurious pending write when the upper stream is armed. It rewrites the last
  stored word with its own data, or writes into a window that the next capture overwrites
  whole before a calibration can start.
* Seed 3, 96: a lost reset of the decision return strobe, which follows the decision read
  strobe (itself reset) within a cycle; the decision register is loaded again before any
  later use.

DRC windows
-----------

The deck checks 56 of the die's 276 windows in a run, drawn by the run's seed. On the layout
of ``0cb23fc``, ``--only drc`` was run with ``--seed 2`` and ``--seed 3`` besides the whole
run's default draw, and each passed its 56 windows (about 52,800 markers in each lay in the
14 or 15 rules that stock blocks break too, which the check does not judge). The report does
not say how far the three draws overlap, so at most 168 of the 276 windows were checked.
