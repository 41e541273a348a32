Hold margin
===========

Hold repair after the clock tree and at global route aimed at 5 ps of slack up to commit
``a77906b``. Sign-off then read +5.4 ps at the fast corner in ``shift`` and +8.1 ps in
``func``. At the SoC top the block is timed flat with the rest of the chip, and hold inside
a block has been seen to read a few ps worse there than on the block alone, so 5 ps leaves
little for integration.

A trial with the repair aiming at 10 ps, on the same RTL and flow otherwise, was timed by
sign-off's slack, clocks and electrical checks (``--only``, 5 minutes):

=========================== ================== ==================
figure                      margin 5 ps        margin 10 ps
=========================== ================== ==================
hold WNS func FF, ps        +8.1               +9.0
hold WNS shift FF, ps       +5.4               +9.0
setup WNS func SS, ps       +25.6              +25.7
port skew, ps               24.4               24.5
hold buffers (tree, route)  367, 369           488, 323
cells, cell area            48,920, 6,610 um2  48,998, 6,615 um2
=========================== ================== ==================

The margin costs 78 cells and 5 um2 and no setup, so the flow keeps 10 ps from ``b798cff``
on.
