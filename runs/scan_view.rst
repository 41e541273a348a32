Scan chain view and the spare-input guard
=========================================

Release 1.1's hand-off views had no chain order, and chains differ between the designs, so
a test engineer could not map patterns to flops. The views now include a scan chain view,
``atic_chains.txt``. Separately, the metal patch's guard on free spare inputs had never been
seen to fail, and it now has a test. Every run below was made on copies of the existing
builds of release 1.1 (final DEF sha256 ``c7610e547e7e...``), release 1.0
(``eca4645860c1...``) and the frozen design. No layout stage was run.

The view
--------

``make metal-views`` writes ``build/metal/views/atic_chains.txt`` from the final DEF through
``scripts/scan_view.tcl``. The script takes each chain's order, ends and faults from
``scan_chains`` in ``scripts/scan_trace.tcl``, the same trace that writes the scan-shift
check's chain table. It then asks that file's ``scan_next`` for the inversions between each
pair of neighbours, which gives the polarity flop by flop. It stops on a chain fault, and
when the chains do not hold every scan flop. Make replaces the first line with the views'
header (``Kogelberg-ATIC release 1.1: written by make metal-views``), and ``make
metal-release-views`` copies the file into ``views/1.1``. The rule is the make template
``scan_view``, so another design takes it with one line:

.. code-block:: make

   $(eval $(call scan_view,$(METAL),release 1.1,metal-views))

The arguments are the build folder, the design's name for the header and the views' make
target, to which the view is added. A throw-away makefile with this one line for
``build/eco`` and for ``build/flow`` wrote their views too.

================================ ============================================================
figure                           release 1.1
================================ ============================================================
chains                           28, ``scan_in[k]`` to ``scan_out[k]``
flops                            6,218, all SDFH (only a QN output)
lengths                          223 (chains 0, 1, 10 to 26), 220 (2 to 9), 221 (27)
``scan_out`` inverted            20 chains (every odd length)
links through inverters          390 of 6,246 pass two, 4 pass four, none an odd count
view                             6,284 lines, written in under 1 s
================================ ============================================================

Every chain therefore alternates in polarity from flop to flop, and its first flop holds the
bit as shifted in. Release 1.0's view equals release 1.1's below the header. The frozen
design's holds 6,147 flops, longest chain 220, and 2,386 of them stand on another chain or at
another position in release 1.1, so its patterns do not fit the releases.

Checks of the view
------------------

``make check-scan-view CHECK_BUILD=build/metal`` first compares the view with the chain table
that the scan-shift check simulates (``checks/final/chains.svh``): the count of chains and
flops, each length and each chain's inversion. It then shifts random bits through the layout's
netlist for the longest chain plus 64 cycles and, at every falling edge, compares the output
of every flop and every ``scan_out`` with what the view's position and polarity predict. The
release 1.1 view passed::

   scan_view: 28 chains and 6218 flops, as in build/metal/checks/final/chains.svh
   scan view: 28 chains, 6218 flops, 287 cycles; 28 passed, 0 failed

The run took 13 s, and ``make check-scan`` on the same netlist passed 28 of 28 chains. Three
copies of the view with one planted fault each were checked with ``SCAN_VIEW``:

============================================ ============================================================
planted in a copy                            result
============================================ ============================================================
chain 5, positions 10 and 12 swapped         table comparison passed; ``FAIL chain 5: 259 mismatches,
                                             first position 10 (u_aligner.upper_head[5]$_DFF_P_) shows x
                                             at cycle 10``, 27 passed, 1 failed, exit 2
chain 0, position 100 with polarity flipped  ``FAIL chain 0: 187 mismatches, first position 100 (...)
                                             shows 0 at cycle 100``, exit 2
chain 27 marked not inverted                 ``FAIL chain 27: table 221 flops, inverting 1; view 221
                                             flops, inverting 0``, stopped before the simulation, exit 2
============================================ ============================================================

The two swapped flops have the same polarity, so only their order is wrong. The table
comparison alone cannot see a wrong order, which is why the simulation follows it.

Sign-off's ``[[rebuilt]]``
--------------------------

``signoff/atic_metal.toml`` compares ``views/1.1/atic_chains.txt`` with the built view.
``signoff run signoff/atic_metal.toml --only rebuilt`` passed 8 of 8 items. With the swapped
copy above in place of the committed file it failed, and the committed file was then put back:

.. code-block:: text

   FAIL  rebuilt      7 of 8 items passed, 2 s
           fail views/1.1/atic_chains.txt: differs from build/metal/views/atic_chains.txt
   SIGNOFF FAIL atic_metal (not signed off): 0 passed; failed: rebuilt

The spare-input guard
---------------------

With the kit's cells the patch script never leaves a spare input free. A copy of a select's
driver takes a spare of the driver's own kind with every one of its inputs, and a flip gate
takes both of its inputs, so the guard could not fire on any real input. The guard was moved
unchanged into ``eco/spares.py`` (``check_free_inputs``), and ``make check-metal-guard`` feeds
it spares wired as the script writes them. The planted case is an inverter copy built on a
NAND2, the only spare left near the select, whose B stays on the tie-low, so that the copy
is a constant 1. CI runs the target as its own step.

============================================== ==================== ====================
case                                           guard as committed   guard disabled
============================================== ==================== ====================
inverter copy on a NAND2, B free (planted)     refused              not refused: FAIL
OAI22 with the B pair free                     refused              not refused: FAIL
AOI22 with B2 alone free                       refused              not refused: FAIL
XOR2 with B free                               passed               passed
NOR2 with B free                               passed               passed
AOI22 with the B pair free                     passed               passed
release 1.1's three spares, as in the patch    passed               passed
total                                          9 passed, 0 failed   6 passed, 3 failed
============================================== ==================== ====================

Each refusal must carry the guard's own message, such as ``eco: spare_3_4: free inputs ['B']
of a NAND2 would need 1 from a spare inverter``. The guard was disabled by a throw-away edit
of its condition, which was not committed. ``make build/metal/metal_patch.tcl`` then ran the
patch script on release 1.0's tables (75 s). Its output equals ``eco/metal_patch.tcl`` byte
for byte (sha256 ``cc31aad9cd5a...``), and ``[[rebuilt]]`` passed again.

Not checked
-----------

* The whole sign-off was not run, only its ``rebuilt`` check.
* The metal stage was not run again. Because the patch script changed, make redoes the stage
  from the netlist patch on in a build that already holds release 1.1. The patch is the same
  file, so the stage should give the same final DEF, but that was not seen here.
* The simulation reads each flop's QN. The SI pin named in the view is where the trace
  entered the flop, and it is not probed on its own. Capture cycles are not simulated.
* No pattern tool has read the view. It was parsed only by ``scripts/scan_view_bench.py``.
* The guard test feeds ``check_free_inputs`` directly. With a netlist that agrees with its
  DEF and the kit's cells, the patch script itself never reaches a free input.
* Release 1.0 and the frozen design have no committed scan chain view.
