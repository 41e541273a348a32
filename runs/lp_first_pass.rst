Release 2.1: first full pass
============================

The trial's layout (commit ``b67ae8a``, ``runs/lp_trial.rst``) was taken through the clock
tree, routing and the final stage with ``make lp-route`` (8 threads). The tree was built by
the flow as for release 2.0, from one root with LVT buffers, through the 59 gates of the
patch, which the tree builder balances against the ungated registers.

Result
------

================================ ================ ================
figure                           release 2.0      first pass
================================ ================ ================
tree buffers                     279              639
tree wire                        9,042 um         16,137 um
tree latency at SS               253.8 to         295.5 to
                                 259.6 ps         307.7 ps
hold buffers, all stages         2,137            4,748
routed cells                     53,371           55,433
routed cell area                 7,098.3 um2      7,360.1 um2
utilization, 1.5 um halos        52.4%            54.3%
setup WNS at SS (flow)           +13.5 ps         +13.8 ps
hold WNS at FF (flow)            +12.6 ps         +9.9 ps
router DRC                       0                0
================================ ================ ================

The layout routes and meets timing, but its utilization lies 0.3 points over the
specification's 52 +/- 2%, so it failed.

Cause
-----

Each gate drives one bank, and a bank's flops lie among those of other banks: the sixty-four
sums of a slice lie among its products, the 352 delay-line flops across the whole array. The
tree builder grows a tree behind each gate for its own flops, and reaches the gates 158.3 ps
before its last register (CTS-0927), where release 2.0's tree reached its AXI and SRAM gates
91.9 ps before. Behind each gate the tree has clusters of 8 to 17 flops, where release 2.0's
leaves drove 22 to 28. About 460 of the 639 buffers stand behind the gates, 30 behind the
line's gate and 25 behind the step gate. Flops side by side now share only the upper part of
the tree, so their hold checks see the rest of the tree at both OCV derates, and hold repair at
the fast corner needed 3,340 buffers after the tree where release 2.0 needed 1,558. Most of
them are on scan paths, from a flop's output to the next flop's scan input (266 in the tap
table, 209 in the capture unit, 136 in the delay lines).

Three variants of the tree were tried on the same placement, each in a folder of its own with
the clock tree stage alone:

================================== ============ ============ =========== ==========
tree                               tree buffers hold buffers utilization setup WNS
                                                after tree   after tree  after tree
================================== ============ ============ =========== ==========
as built (first pass)              639          3,546        53.5%       -2.7 ps
clusters up to 40 um and 32 flops  617          3,147        52.9%       -9.2 ps
clusters up to 80 um and 40 flops  604          2,855        53.0%       -4.7 ps
gates split by place, 24 flops     484          1,990        52.8%       -1.8 ps
================================== ============ ============ =========== ==========

Wider clusters changed little, since the leaves behind a gate are few because the bank's
flops are few in any one place. Splitting the gates did most: each gate is copied for every
group of at most 24 of its flops, cut in halves by place, and each copy stands at its group's
centre, so the tree reaches the copies where it would reach its leaf buffers
(``lowpower/split_clock_gates.tcl``). Groups of 12 and copies of ``ICGx4`` were tried too and
gave 3,236 and 2,872 hold buffers, so the closure takes groups of 24 with ``ICGx2``
(``runs/lp_closure.rst``).
