Release 3.0: power record
=========================

Release 2.1's figures come from its whole sign-off (``runs/lp_signoff.rst``), release 3.0's from
the whole sign-off of commit ``7d51a38``'s layout (``runs/t256_signoff.rst``). Both are sign-off's
power on the workload at TT, with each SRAM counted at its Liberty view's power plus the
specification's figure, so both are estimates.

================================= ============ ============ ============
group                             release 2.1  release 3.0  change
================================= ============ ============ ============
SRAMs                             45.97 mW     44.19 mW     -1.78 mW
clock tree and clock gates        4.08 mW      3.75 mW      -0.32 mW
registers                         6.03 mW      6.09 mW      +0.05 mW
logic                             7.66 mW      8.13 mW      +0.47 mW
total                             63.74 mW     62.16 mW     -1.58 mW
================================= ============ ============ ============

Both count the tap table at 8.4 mW of specification power (two macros at 4.2 mW, or one at
8.4 mW), so the SRAMs' 1.78 mW comes from the Liberty views: the one ``fakeram7_256x256`` view
charges less for the same accesses than the two ``fakeram_256x128`` views together. The clock
tree has one SRAM clock gate and its buffers fewer. The logic draws more on the longer wires of
the read data, which now fan out along the macro's 84 um, and of the tap word, which crosses the
33.25 um macro to the east pins.

Drop
----

Sign-off's ``ir`` at the nominal feed, and ``signoff run --only power,ir -j 2`` at each corner of
the 10 um square with the feed that ``scripts/bump_config.py`` writes for it (each about 16
minutes, four at a time, beside the record run). Power was 62.16 mW in every run.

======================== ============ ============ ===================================================
VDD bump centre (um)     VDD          VSS          worst points (VDD; VSS)
======================== ============ ============ ===================================================
(10, 11), nominal        1.76%        1.64%        ``clkbuf_0__07333_``; ``u_capture.u_ram_lower_0``
(0, 1)                   1.87%        1.71%        ``clkbuf_0__07333_``; ``u_tap_table.u_ram_table``
(20, 1)                  1.73%        1.66%        ``clkbuf_0__07333_``; ``u_capture.u_ram_upper_0``
(0, 21)                  1.91%        1.68%        ``clkbuf_0__07333_``; ``u_capture.u_ram_lower_0``
(20, 21)                 1.65%        1.78%        ``clkbuf_0__07333_``; ``u_capture.u_ram_lower_0``
======================== ============ ============ ===================================================

So the drop stays at or below 1.91% on VDD and 1.78% on VSS wherever the array lies within the
10 um square (release 2.1: 1.66% and 1.72%, ``runs/lp_power.rst``). The worst VDD point is the
clock buffer ``clkbuf_0__07333_`` near the south edge at (95.7, 4.6) um.

The tap column
~~~~~~~~~~~~~~

``table256/tap_column_drop.py`` reads each run's voltage tables over the tap column (76 to
119.61 um across, 20 to 210 um up, the read registers included) and gives the worst drop at the
tap-table macros' supply terminals, the worst in the column, and the column's map in bands of
10 um from y = 20 um:

========================= ============== ============== ======================================
run                       macros, VDD    macros, VSS    column, worst
========================= ============== ============== ======================================
release 2.1, nominal      0.70%          0.82%          VDD 1.22%, VSS 1.17%
release 3.0, nominal      0.44%          1.57%          VDD 1.55%, VSS 1.57%
release 3.0, (0, 1)       0.41%          1.71%          VDD 1.63%, VSS 1.71%
release 3.0, (20, 1)      0.47%          1.59%          VDD 1.52%, VSS 1.59%
release 3.0, (0, 21)      0.47%          1.57%          VDD 1.69%, VSS 1.57%
release 3.0, (20, 21)     0.50%          1.49%          VDD 1.46%, VSS 1.49%
========================= ============== ============== ======================================

The VSS map of release 3.0 at the nominal feed, worst in each band::

   0.80% 0.75% 1.15% 1.32% 1.29% 1.29% 1.41% 1.32% 1.57% 1.30% 1.27% 1.24% 1.24% 1.16% 1.01% 0.89% 0.82% 0.66% 0.64%

The one macro's 8.4 mW now returns through one set of VSS pins, and its worst terminal lies at
(103.0, 100.9) um, in the middle of the macro, where its ground drop is about twice release
2.1's (1.57% against 0.82%). The macro's own M5 straps of the grade (a VDD and a VSS strap every
1.35 um) are kept, and the drop at the macro stays below the worst elsewhere on the die at four
of the five feeds and within 3% at all of them. The VDD side of the macro drops less than
before (0.44% against 0.70%), and the column's worst VDD point is a cell at its south end,
at (107.4, 20.2) um.

Not run: the flow's own drop estimate (``make ir``) and a drop run with the specification's
SRAM power alone.
