Release 2.1: power record
=========================

Release 2.0's figures come from ``signoff run signoff/atic_1g2.toml --only power -j 2`` on its
routed layout (``runs/lp_measure.rst``), release 2.1's from the whole sign-off of commit
``3fd21ed``'s layout (``runs/lp_signoff.rst``). Both are sign-off's power on the workload at TT,
with each SRAM counted at its Liberty view's power plus the specification's figure, so both
are estimates.

================================= ============ ============ ============
group                             release 2.0  release 2.1  change
================================= ============ ============ ============
SRAMs                             45.97 mW     45.97 mW     0.00 mW
clock tree and clock gates        4.07 mW      4.08 mW      +0.00 mW
registers                         11.66 mW     6.03 mW      -5.62 mW
logic                             9.10 mW      7.66 mW      -1.44 mW
total                             70.80 mW     63.74 mW     -7.06 mW
================================= ============ ============ ============

Banks
-----

Each bank's clocked share is from ``make lp-banks`` (``runs/lp_measure.rst``). The estimate
is release 2.0's power of the bank's flops times the share of cycles in which the bank is not
clocked (``doc/plan.rst``); measured is the difference of the same flops' power between the two
sign-off runs' instance tables.

=========================== ====== ======== ========= ========= ========= =========
bank                        flops  clocked  2.0       2.1       estimate  measured
=========================== ====== ======== ========= ========= ========= =========
capture pack and word       222    19.4%    0.339 mW  0.086 mW  0.273 mW  0.252 mW
strobe line, decision pack  167    10.0%    0.251 mW  0.033 mW  0.226 mW  0.218 mW
capture read registers      352    15.9%    0.555 mW  0.162 mW  0.467 mW  0.393 mW
aligner heads               32     68.2%    0.072 mW  0.065 mW  0.023 mW  0.007 mW
aligner stages              224    68.1%    0.480 mW  0.396 mW  0.153 mW  0.084 mW
broadcast copies            120    31.8%    0.359 mW  0.145 mW  0.245 mW  0.214 mW
delay lines                 352    68.3%    1.011 mW  0.774 mW  0.320 mW  0.237 mW
filter products             864    68.1%    1.763 mW  1.421 mW  0.562 mW  0.341 mW
correlator products         864    31.8%    2.028 mW  0.849 mW  1.383 mW  1.180 mW
accumulators                768    31.8%    1.328 mW  0.479 mW  0.906 mW  0.849 mW
steps                       312    0.01%    0.439 mW  0.001 mW  0.439 mW  0.438 mW
taps                        240    0.02%    0.368 mW  0.001 mW  0.368 mW  0.366 mW
replay counts, offsets      54     68.1%    0.078 mW  0.053 mW  0.025 mW  0.025 mW
read word                   256    50.3%    0.412 mW  0.229 mW  0.205 mW  0.183 mW
stored word                 253    0.01%    0.359 mW  0.010 mW  0.359 mW  0.349 mW
register file               364    11.1%    0.547 mW  0.062 mW  0.486 mW  0.485 mW
all gated banks             5,444           10.39 mW  4.77 mW   6.44 mW   5.62 mW
=========================== ====== ======== ========= ========= ========= =========

The estimate is 0.82 mW high, almost all of it in the banks that are clocked in every pass
(filter products, delay lines, aligner stages): inside a pass their flops toggle on most edges
and so draw more than the average flop, while the estimate spread release 2.0's power evenly
over the cycles. The banks that are rarely clocked (steps, taps, stored word, register file)
saved what the estimate said. The flops outside the banks drew 1.27 mW in both releases.
The logic saved 1.44 mW beyond the banks, and the clock tree, though larger and with 311
gates clocked on every edge, drew what release 2.0's did.

Drop
----

Sign-off's ``ir`` at the nominal feed, and ``signoff run --only power,ir -j 2`` at each corner
of the 10 um square with the feed that ``scripts/bump_config.py`` writes for it (each about
16 to 22 minutes, two at a time beside the sign-off and release builds):

======================== ============ ============ ===================================================
VDD bump centre (um)     VDD          VSS          worst points (VDD; VSS)
======================== ============ ============ ===================================================
(10, 11), nominal        1.64%        1.54%        ``clkbuf_0__07317_``; ``clkbuf_0_clk``
(0, 1)                   1.65%        1.57%        ``clkbuf_0__07317_``; ``u_capture.u_ram_lower_0``
(20, 1)                  1.66%        1.72%        ``clkbuf_0__07317_``; ``clkbuf_0_clk``
(0, 21)                  1.58%        1.56%        ``clkbuf_0__07317_``; ``u_capture.u_ram_lower_0``
(20, 21)                 1.58%        1.65%        ``clkbuf_0__07317_``; ``u_capture.u_ram_lower_0``
======================== ============ ============ ===================================================

So the drop stays at or below 1.66% on VDD and 1.72% on VSS wherever the array lies within the
10 um square, against release 2.0's 2.13% and 1.83% (``runs/grade_power_grid.rst``).
