RTL freeze
==========

The RTL in ``rtl/`` is frozen at commit ``0cb23fc``. Its last change was ``078e5e0`` (the
aligner's carry-save first filter sum), and nothing in ``rtl/`` differs between the two.

The freeze follows the first full pass to GDS and sign-off. At ``19cd8c1`` the whole
sign-off ended in SIGNOFF PASS on the layout that ``make gds`` builds from a clean folder,
with the same RTL, and the bench of ``0cb23fc`` differs from it only by added checks (see
``signoff_clean.rst``). None of the runs after ``078e5e0`` called for an RTL change. The
one bench failure of that time, ``lookup_rule``, was settled in the specification: a
``TABLE_WRITE`` is ordered against lookups by ``TABLE_DONE``, and the write response comes
first only during a lookup burst that breaks the spacing rule, which is what the RTL did.

From here on an RTL change needs a reason from a report, a review or a failing test, and
its commit gives that reason. The later tap-word parity change is to be made as an ECO on the
frozen design's database, with its RTL as a patch.

The 1.2 GHz grade
-----------------

The grade's RTL is frozen at the commit that brings this section, with the grade's first full
pass (``grade_first_pass.rst``). It is release 1.1's RTL as make writes it: ``rtl/`` with
``eco/parity.patch`` and then ``eco/revision.patch``, and no patch of the grade's own
(``GRADE_PATCHES`` in ``grade/grade.mk`` is empty). The trial and the first pass met every
pass stage and port budget at 833 ps without an RTL change (``grade_trial.rst``). From here
on an RTL change of the grade needs a reason from a report, a review or a failing test, goes
in a patch after the revision patch, passes the locked bench within 4,160 cycles a pass, and
is proved equal where it claims to be. The one change in view is the SRAM clock gating for
the drop (``grade_power_grid.rst``).

The one change after the grade's freeze is that SRAM clock gating, at commit ``38de2c3``
(``grade/sram_clock_gating.patch``, now the one entry of ``GRADE_PATCHES``). Its reason is a
report: the first full pass's ``ir`` check read 3.19% on VSS at the nominal bump feed, and the
corners of the 10 um square up to 3.55% (``grade_power_grid.rst``). The patch changes only the
three macro wrappers. The locked bench passes on the patched sources (``signoff run
signoff/atic_1g2.toml --only lock,design,bench,coverage,mutants``: 4,125 cycles a pass,
lookup latency 4, lines and branches 100%, mutants 30 of 30 and 19 of 20 in control
logic), and ``make grade-check-gating`` proves that
each macro is clocked at exactly the edges at which it is enabled, the claim the patch makes,
and refutes two planted faults. The grade's RTL is frozen again with it.
