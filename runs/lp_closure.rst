Release 2.1: closure
====================

Two changes followed the first full pass (``runs/lp_first_pass.rst``), both in commit
``3fd21ed``:

* Each register clock gate is copied for every group of at most 24 of its flops, cut in
  halves by place, before the tree is built (``lowpower/split_clock_gates.tcl``, read by
  ``flow/cts.tcl`` only where the design's settings name it, which only release 2.1's do).
  The 58 gates became 311 ``ICGx2_ASAP7_75t_L``, each at the centre of its group.
* The lookup word's gate is dropped. Lookups run in every other cycle of the workload, and
  the gate, open in the cycle of a lookup's load and in the one after it, was open in 100% of
  the cycles (``runs/lp_measure.rst``), so it only cost a tree of its own.

The layout was built with ``make lp-views`` (8 threads), which also rebuilt the frozen design
through its clock tree stage, since ``flow/cts.tcl`` had changed: the frozen, release 1.0,
1.1 and 2.0 final DEFs came out byte for byte as recorded. A build of the same sources in
another folder gave the same final DEF (sha256 ``f2ec98e37d59bfd2...``).

================================ ================ ================ ================
figure                           release 2.0      first pass       closure
================================ ================ ================ ================
clock gates                      16               75               327
tree buffers                     279              639              606
tree wire                        9,042 um         16,137 um        13,871 um
tree latency at SS               253.8 to         295.5 to         281.8 to
                                 259.6 ps         307.7 ps         297.1 ps
hold buffers, all stages         2,137            4,748            3,437
routed cells                     53,371           55,433           53,411
routed cell area                 7,098.3 um2      7,360.1 um2      7,203.5 um2
utilization, 1.5 um halos        52.4%            54.3%            53.1%
setup WNS at SS (flow)           +13.5 ps         +13.8 ps         +8.1 ps
hold WNS at FF (flow)            +12.6 ps         +9.9 ps          +10.7 ps
router DRC                       0                0                0
================================ ================ ================ ================

The tree builder still puts one buffer behind most copies, so the tree has a buffer more per
gated group than a plain leaf, and 1,300 more hold buffers than release 2.0 remain, mostly on
scan paths. Utilization stays within 52 +/- 2%, so the die keeps release 2.0's outline.

Sign-off's ``power`` on this layout (``signoff run --only power -j 2`` on a copy of
``signoff/atic_lp.toml`` that reads the same build in another folder) read 63.74 mW on the
workload at TT, against release 2.0's 70.80 mW from the same check on release 2.0's layout:

================================ ================ ================ ================
group (sign-off, TT, workload)   release 2.0      release 2.1      change
================================ ================ ================ ================
SRAMs (views and specification)  45.97 mW         45.97 mW         0.00 mW
clock tree and clock gates       4.07 mW          4.08 mW          +0.00 mW
registers                        11.66 mW         6.03 mW          -5.62 mW
logic                            9.10 mW          7.66 mW          -1.44 mW
total                            70.80 mW         63.74 mW         -7.06 mW
================================ ================ ================ ================

The registers' clock pins give most of the saving. The tree costs the same as before: it is
larger and its 327 gates are clocked on every edge, but the buffers behind the gates stop
with them. The logic saves 1.44 mW, because the multipliers and adders behind the held
registers no longer toggle outside passes and in the passes that do not use them. The whole
sign-off of this layout is in ``runs/lp_signoff.rst``, the bank-by-bank figures in
``runs/lp_power.rst``.
