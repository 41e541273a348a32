Netlist checks, their failing cases and the first CI run
========================================================

The project's own checks were run on the placed and stitched design of commit ``109c425``
(12 taps, 28 chains), each on its real input and once on a bad copy to see it fail. The
bad copies were made by hand in the build folder and are not kept.

Scan shift: shorted scan outputs
--------------------------------

The first run of ``make check-scan`` failed every chain::

   FAIL  chain 0: traced 202 flops, not inverting, limit 250; shifting shows no shifted pattern
   ...
   scan shift: 28 chains, longest 223, 6223 flops; 0 passed, 28 failed

The chains were stitched correctly in the database, but synthesis had tied each
``scan_out`` low through a buffer, and the stitch left that buffer in place on a net that
kept the port's name. A netlist written from the database then drove each ``scan_out`` from
both the chain and the tie, so the output went unknown whenever the two differed. With the
28 buffers removed by hand from the netlist, every chain flushed. The stitch now removes
the unloaded net and the cells that drove only it (commit ``3d1369b``), and the check passes
on the layout itself:

===================== ============================ ============================
                      before the fix               after the fix
===================== ============================ ============================
chains that flush     0 of 28                      28 of 28
longest chain         223 (traced)                 223
flops on chains       6,223 of 6,223               6,223 of 6,223
===================== ============================ ============================

The sign-off command reads the DEF, where the two nets are apart, so it could not have seen
this.

Failing cases
-------------

=============== ===================================== ==================================================
check           bad input                             result
=============== ===================================== ==================================================
scan shift      placed netlist with the ``SI`` of one ``FAIL chain 20: traced 220 flops, not inverting,
                flop in chain 20 tied to 0            ...; shifting shows no shifted pattern``, exit 1
reset           synthesized netlist whose AXI reset   ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``,
                synchronizer takes 1 in place of      ``s_axi_rresp`` unknown from cycle 38; the AXI
                ``s_axi_aresetn``                     writes never end (timeout at 3,000 cycles), exit 1
targets         placed DEF with one net given a       utilization 43.4% fails the 52 +/- 2% band, SLVT
                route, every RVT cell made SLVT and   64.1% fails 28%, ``chain 4 ends nowhere after 188
                one ``SI`` pin taken off its net      flops``; 0 passed, 3 failed, exit 1
equivalence     placed netlist with one XOR2 turned   no answer after 8 min 50 s (exit 2), with the
                into an XNOR2                         changed gate's neighbours listed as suspects
=============== ===================================== ==================================================

A missing DEF makes ``check_targets.tcl`` stop with exit 1. A scan or reset run that does not
end on its own closing count fails the make target even when the simulator exits 0.

On the real inputs
------------------

=============== ================================================================ =======
check           result                                                           time
=============== ================================================================ =======
scan shift      28 chains of 202 to 223 flops flush, 6,223 flops, all inverting   11 s
                but chain 0
reset           synthesized and placed netlists: 3,025 output values, 0 unknown  10 s
targets         utilization 43.9% before the clock tree (reported only), SLVT     5 s
                9.3% (4,035 of 43,334 cells), chains at most 223
equivalence     equivalent, with ``scan_en`` at 0 and ``scan_out`` left out       22 s
=============== ================================================================ =======

The utilization here takes each macro's halo only where it lies inside the core, so it reads
lower than the flow's report (46.1% at the first placement), which counts whole halos. At
43.9% before the clock tree and hold repair, the routed design is likely to fall short of
the 50% floor of the band unless the core is made smaller.

Routed design
-------------

``make final check-final`` at commit ``2362500`` routed the design and ran the checks on the
final DEF. All 28 chains flush through the clock tree and the hold buffers, and both the
synthesized and the routed netlist leave reset with no unknown output. SLVT is 8.9% (3,925
of 44,144 cells). Utilization misses its band::

   FAIL  utilization 52 +/- 2%: 44.5% (6652 of 14953 um2, 15 macros)

The floorplan gave the cells 1.3 times their synthesized area (5,689 um2) for scan, the tree
and repair, and the routed design took 1.17 times it. The core can therefore lose about
2,100 um2. The miss stood in the pending list until the floorplan took the measured factor
and counted halos inside the core only (commit ``4e9f661``). The same checks at commit
``1a859d1`` then passed:

=================== ==================== ====================
routed design       at ``2362500``       at ``1a859d1``
=================== ==================== ====================
utilization         44.5% of 14,953 um2  52.2% of 12,783 um2
SLVT                8.9%                 8.0%
chains that flush   28 of 28             28 of 28
unknown outputs     0                    0
=================== ==================== ====================

CI from a clean clone
---------------------

``bash .ci/run`` was run in fresh clones in ``/tmp``, with a copy of the lock folder beside
them, ``CI=true``, an empty home folder and no standard input, pinned to 4 cores:

=========================== ============================ ================== =======
commit                      bench                        steps              time
=========================== ============================ ================== =======
``109c425``                 no top-level testbench yet   7 passed, 1 failed 281 s
``14346d5``                 no top-level testbench yet   7 passed, 1 failed 179 s
``14346d5``, with the       passes (pass 4,125 cycles,   8 passed, 0 failed 900 s
testbench then under way    lookup 4 cycles)
=========================== ============================ ================== =======

The bench took 782 s of the last run, nearly all of it in compiling the simulation model:
the testbench's main initial block becomes one coroutine of 11.4 MB of C++, which a single
compiler process takes about 13 minutes to build at ``-O1``. The runs themselves take under
a second. The flow, equivalence and own checks take about a minute together beside it, and
the early sign-off run 2 minutes after it. The mutant check on the same testbench took 19
minutes more (its own model build and 50 runs) and caught 21 of 30, so it stays out of CI
until the testbench catches enough.

Between the two clean runs, placement began to buffer every port, and the scan outputs were
then driven by buffers that name them. The copy of the netlist for the equivalence check,
which dropped the ``scan_out`` declaration, could no longer be read (``scan_out: a name used
before its declaration``, exit 3). The copy now keeps ``scan_out`` as an inner wire.
