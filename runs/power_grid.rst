Power grid and static IR drop
=============================

The grid has M1 and M2 rails, M5 (0.12 um) and M6 (0.288 um) straps of each net every
5.4 um, M7 only as via stacks between M6 and M8 in the columns that the reserved stripes
leave free, and M8 and M9 straps of 1.6 um, which are the block's supply pins. Sign-off
feeds each rail over its M9 pin shapes. The specification allows 3% of static drop on each
rail.

The flow's own estimate
-----------------------

``make ir`` (``flow/ir.tcl``) reads the final layout at the typical corner (0.70 V),
extracts it, sets an activity of 0.2 on every input, gives each SRAM the power that the
specification states (2.0, 1.2 and 3.5 mW), and runs the drop analysis on each rail with
its sources on the M9 straps. The platform has no resistance for M8 and M9, which stops the
analysis, so the script gives them the extraction rules' values. This activity is far
above the workload's: it gave 173 mW, where sign-off's workload gave 94.7 mW, most of it in
the SRAMs, which sign-off counts at their Liberty views' power with the specification's figures
added (``soc_feed.rst``). It serves as a bound on the grid, not as the sign-off figure.

Cause
-----

With one M8 strap of each net every 27 um (commit ``0d2cbe2``), the estimate read 64.4 mV
(9.2%) on VDD and 61.5 mV (8.8%) on VSS, worst in the dense correlator rows just below the
north band (x 80, y 166). The current of those rows runs along the M5 straps to the M6
strap under the nearest M8 strap, up to 13.5 um away. Setting each layer's resistance to
nearly zero in turn showed the share of each: M1 or M2 rails about half of what was left
after the change below, M5 and M6 a few mV each, the vias above M6 and M8 and M9 nearly
nothing.

Fix
---

M8 carries no signals, so its straps can be as dense as the M6 straps below them. With a
VDD and a VSS strap over every pair of M6 straps the current leaves M5 within 2.7 um. The
price is more M7 via stacks in the free M7 columns; routing stayed clean.

================= ================ ================ =========================
M8 pitch a net    VDD (estimate)   VSS (estimate)   commit
================= ================ ================ =========================
27 um             9.20%            8.79%            ``0d2cbe2``
10.8 um           3.95%            3.79%            trial, not kept
5.4 um            3.04%            2.62%            ``557e295``
================= ================ ================ =========================

Sign-off
--------

Sign-off's own power and IR checks on the 5.4 um grid (a trial run of ``--only
power,ir`` on the layout of ``557e295``'s flow, with the bench from the working tree,
since the bench is not committed yet) gave 94.7 mW on the workload and a drop of 4.32 mV
(0.62%) on VDD at ``_78225_`` (22.68, 109.35) and 4.64 mV (0.66%) on VSS at the decision
SRAM (48.62, 111.02). These figures rest on the SRAMs' typical-only views and on the SRAM
power that sign-off counts, their views' own with the specification's added, so they are
estimates. The rails' remaining drop is in the M1 and M2 rails between the M2 to M5 via
stacks; M5 straps every 2.7 um would halve it, at the cost of more M3 and M4 tracks, and are
not needed at this power.

The feed from the SoC's bumps, and the wider M9 straps that it needed, are in ``soc_feed.rst``.
