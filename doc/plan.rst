Kogelberg-ATIC specification
============================

Kogelberg-ATIC calibrates the two-dimensional interference canceller of one
read channel of a shingled-recording disk controller. It captures a window of
4,096 cycles of the main track (two samples a cycle, with the detector's
decisions) and the same sector of the upper and lower side tracks. It then
fits the canceller's taps to that window by block LMS, replays the candidate
taps over the window, and stores them in a tap table only if they make fewer
decision errors than the taps already stored for that head and zone. The
canceller reads the tap table at any time through a fixed-latency lookup port.
The SoC holds two of these blocks, one for each actuator.

The block is one flat level in ASAP7 at 1.0 GHz. Its ports and registers are
in the interface description; this page gives the arithmetic, the sequence,
the structure and the physical plan.

Arithmetic
----------

Samples are 8-bit two's complement. A decision bit of 1 means +1 and 0 means
-1. Taps are 10-bit two's complement with 9 fraction bits. The target has
three signed 8-bit coefficients g0, g1, g2.

For main-track sample k (0 to 8,191), with sample y[k], decision a[k] and the
side samples u (upper) and l (lower):

* Side samples outside 0 to 8,191 read as zero. Decisions before the window
  are a[-1] = a[-2] = -1.
* ``TAPS`` is 12, set from the first synthesis (see the run record of the
  trial), and the design is written for any value from 8 to 12.
* Filter sum
  S[k] = sum over j of hu[j] u[k+ou+j-T/2] + hl[j] l[k+ol+j-T/2],
  with T = ``TAPS`` and T/2 an integer division. S is exact (23 bits are
  enough).
* Cancellation c[k] = (S[k] + 256) >> 9, an arithmetic shift, so halves round
  up.
* Target t[k] = g0 a[k] + g1 a[k-1] + g2 a[k-2].
* Error e[k] = sat10(y[k] - t[k] - c[k]), where sat10 clamps to -512 and 511.
* Slicer: z[k] = e[k] + g0 a[k]. The slicer decides +1 when z[k] >= 0 and -1
  otherwise. A disagreement is counted where that decision differs from a[k].
  The count of a pass is the number of disagreements over k = 0 to 8,191.
* Correlation Cu[j] = sum over k of e[k] u[k+ou+j-T/2], and likewise Cl[j]
  with l and ol. The sums are exact in 32 bits.
* Update hu[j] = sat10(hu[j] + r(Cu[j])), likewise hl, where r(C) = C for
  m = 0 and r(C) = (C + 2^(m-1)) >> m otherwise, with m the step shift.

Calibration sequence
--------------------

1. Capture. Software arms each stream, and the block stores the next window
   of each (see the interface description for the rules on sync, tags, gaps
   and the detector latency).
2. Baseline pass. The tap word of ``CAL_INDEX`` is read. If its valid bit is
   set, its taps and offsets are used; otherwise taps and offsets are zero.
   The pass counts disagreements, giving the baseline count. Its correlation
   is not used.
3. Fit passes, 1 to 8. The offsets are those of the ``OFFSETS`` register. The
   first pass starts from the stored taps (zero if the word is not valid) when
   ``FROM_STORED`` is set, else from zero. Each pass computes Cu and Cl over
   the whole window with the taps of that pass, and applies one update at its
   end.
4. Replay pass. The candidate taps (after the last update) and the register
   offsets are run over the window, giving the replay count.
5. Commit. If the replay count is strictly below the baseline count and no AXI
   write to ``CAL_INDEX`` has been done during the calibration, the word with
   the candidate taps, the register offsets and the valid bit is written to
   the table.

Every pass streams the 8,192 samples at two a cycle, so its core is 4,096
cycles. The pass budget of 4,160 cycles leaves 64 for the pipeline fill, the
tap update, and for the baseline pass the word read.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - unit
   * - ``atic``
     - top: port registers, wiring of the units
   * - ``atic_capture``
     - write packing, capture SRAM addressing, decision delay, read streams for
       the passes
   * - ``atic_aligner``
     - offset shift of the side samples, main sample and decision delay,
       target, filter sum, error with saturation, error broadcast
   * - ``atic_correlator_array``, ``atic_tap_slice``
     - one slice per tap index j: side delay-line stages, the filter products
       hu[j] u and hl[j] l for both samples of the cycle, and the correlator
       multiply-accumulates for both sides (8 multipliers of 8 by 10 bits)
   * - ``atic_tap_update``
     - the LMS step on all 2T taps at the end of a fit pass
   * - ``atic_replay``
     - slicer, disagreement counter, commit decision and tap word assembly
   * - ``atic_tap_table``
     - tap-table port arbitration, the lookup pipeline, and the parity of
       written words and the check of read ones
   * - ``atic_axi_slave``
     - AXI4-Lite protocol, on ``axi_clk``
   * - ``atic_registers``
     - register file, status and interrupt causes, on ``clk``
   * - ``atic_sequencer``
     - capture, pass and commit control
   * - ``atic_sram_256x64``, ``atic_sram_256x32``, ``atic_sram_256x128``,
       ``atic_clock_gate``, ``atic_reset_sync``
     - wrappers for the macros, the clock gate cell and the reset synchronizer

The pipeline of a pass has one register stage a line: SRAM read address; SRAM
output register beside each macro group; aligner sample select into the delay
lines; filter products in the slices; two stages of the filter sum; error and
saturation; error broadcast register for each pair of slices; correlator
products; accumulate. The correlator reads the delay line at a position
offset by the error latency, so that e[k] meets the side samples that it
belongs to.

Each capture macro word holds four cycles of two samples: sample k = 8w + i is
in bits 8i+7:8i of word w, and word w lies in macro w/256 at address w mod 256.
The decision word w holds the decisions of samples 32w to 32w+31, sample
32w + i in bit i. The side streams are read from word (k + o - T/2) / 8 on, and
a two-word window selects the two samples of each cycle, so that any offset
needs no more than one word read every four cycles from each stream.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organization
   * - capture main, upper, lower
     - fakeram_256x64 (16.72 x 42 um)
     - 4 a stream, 12
     - word = 4 cycles x 2 samples; macro i holds cycles 1,024i to 1,024i+1,023
   * - decisions
     - fakeram7_256x32 (8.36 x 42 um)
     - 1
     - word = 16 cycles x 2 decisions
   * - tap table
     - fakeram_256x128 (16.72 x 84 um)
     - 2
     - one 256-bit word for each of 256 head-zone pairs, bits 127:0 in the
       first macro

The macros have their pins on the west edge on M4 and a typical timing view
only (218 ps clock to output, 50 ps setup and hold), which is taken with a
10% derate. Figures that rest on these views are estimates. The kit's
simulation model ORs writes into the stored word, so the project has its own
behavioural model of each macro for simulation: a read returns the stored
word after the edge, a write replaces the word, and the contents power up
random.

Tap-word parity
---------------

The tap word carries even parity in bit 255, added after sign-off as an ECO
on the routed database. The interface description gives the registers and
the rules at the ports. The change touches only the tap table, the register
file and the wiring between them in ``atic``. The names and logic of every
existing register are kept, because the ECO rebuilds the fan-in of each
register or macro pin whose function changes, matched by name, and any other
edit would grow it.

Parity is made one cycle ahead at each write source and held in a register,
so bit 255 reaches the write mux as a registered bit like the other 255.
Putting the 255-input XOR (8 levels of XOR2, about 320 ps at SS) between the
write mux and the macros' data pins would cost more than the 216 ps of slack
that the write path had at first placement, and in the ECO only the new
cells could be resized.

.. list-table::
   :header-rows: 1

   * - write
     - source of bit 255
   * - commit
     - ``commit_parity`` in the tap table, the XOR of ``commit_word[254:0]``
       taken every cycle. The candidate lives in the tap registers of the
       update unit and the pass offsets of the replay unit, and it does not
       change from the last update through the replay pass to the commit,
       which is more than 4,000 cycles, so the register is always current
       when the commit is granted.
   * - ``TABLE_WRITE``
     - ``window_parity_q`` in the register file, the XOR of window bits
       254:0 and ``PARITY_INVERT``. It loads in every cycle in which
       ``TABLE_BUSY`` is clear, so its last load is at the edge that takes
       the command and sets ``TABLE_BUSY``. The window and ``TEST_CONTROL``
       take no writes from that edge until ``TABLE_DONE``, so the bit is
       held for the write however long a lookup burst delays it.
   * - ``TABLE_CLEAR``
     - constant 0

The commit's tree sits in the tap table rather than in the update unit, so
that the update and replay units stay as frozen. The tree still reads the
same registers, and placement puts it beside the update unit.

One checker sees every read. It is fed from the read register
``read_word_q`` beside the macros, never from the macro outputs, which keep
their two loads each. A calibration read used to load only
``stored_word_q``, so ``read_word_q`` now loads on every read. Its other two
consumers, the lookup output register and the window, take it only in the
cycle after a read of their own, and the port makes one read a cycle, so the
extra load disturbs neither. The kind of read (1 lookup, 2 ``TABLE_READ``, 3
calibration) is made from the read-issued flags, and 0 means no read, so
unknown data after an idle cycle is never checked.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - G
     - the macros read the word; the read-issued flags and ``read_index``
       load
   * - G+1
     - ``read_word_q`` with ``check_kind`` and ``check_index``
   * - G+2
     - ``partial_parity``: 16 parities of 16 bits, 4 levels of XOR2 each
   * - G+3
     - ``parity_fail``: XOR of the 16 partials (4 levels) qualified by the
       kind, with the kind and index
   * - G+4
     - ``FAILED``, the log and the cause ``PARITY`` in the register file

A lookup sampled at edge E is read at G = E+1, leaves its output register at
E+3 as before and reports at E+5. No stage has more than four XOR2 levels
(about 160 ps at SS), which leaves room for the run from the tap column to
the register file in the north-east. The lookup path and its latency of four
cycles are unchanged, and bit 255 now carries the stored parity.

The change adds 71 flops: 56 in the tap table (the commit parity, the read
index and the checker's three stages with their kind and index) and 15 in
the register file (window parity, ``PARITY_INVERT``, the log and bit 5 of
``IRQ_STATUS`` and ``IRQ_ENABLE``). The three trees take about 760 XOR2
equivalents (251 for the commit, 255 for the window, 255 for the check),
far more than the 364 spare cells, so the ECO places new cells in free
rows: the window tree beside the register file's window, the commit tree
beside the update unit and the checker west of the read register. None goes into the table's pin column, where global route is
already one track over its derated capacity.

Clocking and resets
-------------------

``clk`` is the core clock, 1.0 ns in ``func`` and 10 ns in ``shift``. The AXI
domain runs on ``axi_clk``, made inside the block by an integrated clock gate
on ``clk`` whose enable is the port ``axi_clk_en`` and whose test enable is
``scan_en``. The SoC drives ``axi_clk_en`` high in the core cycle before each
edge of its own 500 MHz AXI clock, so the block gets that clock's phase at its
boundary. In the constraints ``axi_clk`` is a clock generated from ``clk``
with edges 1, 2 and 5. Both clocks come from one root, so paths between them
are ordinary timed paths with no synchronizer.

The register file takes an AXI request only in a cycle in which
``axi_clk_en`` is high, which is the cycle that ends on an ``axi_clk`` edge.
It uses the port itself for this, not a registered copy, because a registered
copy is high in the cycle after that edge. Requests and responses cross
between the domains as toggles and held levels, so that none is lost or taken
twice when the AXI clock stops.

Each reset passes a plain two-flop ``atic_reset_sync`` on ``clk``, and every
other flop uses the synchronized reset synchronously (ASAP7 has no scan flop
with an asynchronous reset). The AXI domain's reset is the synchronized
``s_axi_aresetn`` held active until two ``axi_clk`` edges have passed after
its release, so that AXI flops change only on the SoC's AXI edges. In
``shift``, ``scan_en`` holds the synchronized resets inactive and keeps the
SRAM chip enables off.

Timing budget
-------------

At SS, 0.63 V, 100 C a cycle of 1,000 ps loses 30 ps to setup uncertainty,
about 65 ps to clock-to-output and 25 ps to setup of an LVT flop, and 5% to
OCV, which leaves about 830 ps. RTL stages are sized for 700 ps of logic so
that placement wires fit. The SRAM read (240 ps with derate) is registered
within about 20 um of the macro pins.

.. list-table::
   :header-rows: 1

   * - port group
     - external delay
     - left inside the block
   * - ``fe_``
     - 400 ps
     - about 495 ps
   * - ``det_``
     - 500 ps
     - about 395 ps
   * - ``lookup_index``
     - 450 ps
     - about 445 ps
   * - ``lookup_word``
     - 450 ps
     - about 405 ps
   * - AXI in, on ``axi_clk``
     - 1,100 ps of 2,000
     - about 745 ps
   * - AXI out and ``irq``
     - 1,100 ps of 2,000
     - about 705 ps

Every port therefore has its register next to its pins, and every AXI output
and ``irq`` leaves an ``axi_clk`` flop.

Floorplan
---------

The floorplan follows the data flow. The macros fall into four groups by the
logic that they feed, in the manner of the clustering formulation in the
lecture notes "Circuit Partitioning and Clustering" (section "Circuit
Clustering Formulation"): each stream's capture macros feed only that
stream's two-word window in the aligner, and the tap table feeds only the
lookup pipeline and the sequencer. Each group is placed as one cluster next to
the logic that it serves.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north band
     - upper-track capture U0 to U3 as two facing pairs (MY, channel, R0),
       flush with the north edge
   * - south band
     - lower-track capture L0 to L3 in the same way, flush with the south edge
   * - west middle
     - main-track capture M0 to M3 as a 2x2 facing block, the decision macro
       beside it, and the ``fe_`` and ``det_`` pins with the capture write
       logic
   * - east column
     - tap table T0 (bits 127:0) and T1 stacked, R0, flush with the east
       edge; the lookup registers west of them at their pins, and each
       ``lookup_word`` bit on M6 across the macro to a pin on the east edge
       beside the macro that drives it
   * - center
     - the correlator array between the bands, the error stage beside the main
       block, the tap update and replay between the array and the tap column
   * - north-east
     - AXI slave, registers and sequencer, with the AXI pins on the north edge

R0 puts a macro's pins west and MY puts them east; no macro is rotated. The
channels between facing macros are 8 um wide for 139 pins each and carry soft
blockages. Macros sit flush with the core edge or at least 14 um from it, and
the bands end at least 14 um short of the tap column, because rows shorter
than 14 um get no tap cells.

Outline
~~~~~~~

Utilization is standard-cell area (taps, clock tree and repair buffers
included, filler and decap excluded) over the core area less the macros and
their 1.5 um halos, measured on the routed database, and the target is 52% +/-
2. A halo counts only where it lies inside the core, so a macro flush with an
edge takes no core area beyond that edge. Scan, the clock tree and repair add
8 to 24% to the synthesized area on ASAP7, so the placeable area was first
taken as 1.3 times the synthesized area over 0.52, which gave a core of 120.1
by 239.8 um (see the run record of the first placement). The first routed run
measured a factor of 1.17 and a utilization of 44.5%, so the outline now comes
from 1.17. At ``TAPS`` = 12 synthesis gives about 5,690 um2 of cell outlines,
so the placeable area is about 12,800 um2. The macros with the parts of their
halos inside the core take 13,828 um2. The core cannot be narrower than the
bands, the 14 um clearance and the tap column (119.6 um), so it is 119.6 um
wide and 222.5 um high, a ratio of 1.86 (see the run record of the first
routed design).

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. One third of the M7 tracks is reserved for the
SoC's read-channel-to-formatter buses, as M7 routing blockage stripes of
3.6 um in every 10.8 um. The stripes are routing blockages inside the block
only: the block LEF leaves them open and obstructs only the M7 that the block
uses, and the power grid keeps its via stacks out of them. The grid has M1
rails, M5 and M6 straps over the core and the macros (which join the macros'
M4 pins), and M8 and M9 straps, which are the block's power pins. M8 has a
VDD and a VSS strap over every pair of M6 straps (5.4 um), because with one
every 27 um the rows' current ran too far along the thin M5 straps (see the
run record of the power grid). M7 carries only the via stacks between M6 and
M8. M9 has a VDD and a VSS strap of 2 um, the widest the rules allow, every
6 um, because the SoC feeds the block from flip-chip bumps above it, and the
current of the rows far from a bump runs north and south along M9 (see the run
record of the SoC's feed). Static IR drop is at most 3% on each rail with a
bump array of 100 um over the block, which the integration notes ask of the
SoC, together with how far the array may shift. That drop is sign-off's, which
counts each SRAM at the power of its Liberty view with the specification's
figure added (74.7 mW for the 15 macros, where the specification's figures
give 32.2 mW), so it lies above what the specification's SRAM power alone
would give.

The clock has one root. Flops and clock buffers are LVT, the AXI clock gate
sits beside the AXI logic, and the SRAM clock pins join the register tree
after it is built. Each SRAM gets a clock buffer of its own, driven from two
levels above the leaf driver nearest it, so that the macro is clocked a
little ahead of its registers: this eases the 50 ps hold of its inputs and
costs its read path nothing. The tree's skew is bounded at 20 ps, so that the
registers at the ports stay near the mean clock arrival that the port
budgets count from. SLVT is at most 28% of cells.

Scan
~~~~

Every flop except the four reset synchronizer stages becomes an SDFH scan
flop after the floorplan (QN only, so the chains invert), and the chains are
stitched by placement after a first global placement. At ``TAPS`` = 12 the
design has 6,223 scan flops, so K = 28 chains keep each at 223 flops or
fewer, 10% below the limit of 250. All chains run on ``clk`` in ``shift``, and
none ends on a synchronizer's first stage.

Spare cells
~~~~~~~~~~~

A later change to the tap word (even parity in bit 255) is planned as an ECO on
the routed database. Right after the timing-driven global placement, a group
of 13 spare cells is placed on a 20 um grid wherever a grid point is clear of
the macros and their halos: two each of XOR2, XNOR2, NAND2, NOR2 and INV, one
AOI22, one OAI22 and one BUF, with a tie-low cell of the group that holds all
their inputs. The outline leaves 28 such points, so the block carries 364
spare cells and 28 tie cells, 43 um2 in all. They are dont_touch, so repair neither removes nor
resizes them, and they hold no flop, because the ECO's new registers are
placed as new cells.

The ECO
~~~~~~~

The ECO runs on the frozen design's final database, rebuilt from committed
files. Its compare points are found by an equivalence compare of the frozen
netlist against a synthesis of the new RTL, every register paired by name
and every point judged alone. From each point that differs, the frozen and
the new fan-in are walked side by side: where the cells match in kind the
walk goes on into their inputs, and where they part the frozen net is driven
by a copy of the new logic, or, if other loads of that net want the old
function, only the asking pins move. The patched netlist must be proved equal
to the new RTL before anything is placed. New cells then go into free sites
near what they connect to, with every start cell locked and none starting in
the tap table's pin column, and new flops join the shortest scan chains and
the nearest clock leaf of their domain. Only the touched nets are routed
again. A frozen net that now also feeds new cells slows its frozen paths, so
where those paths are tight the new loads hang on a buffer of their own, and
repair is judged on extracted wires, with start cells locked, so that it
works only on what the change slowed.

The 1.2 GHz grade
-----------------

Release 2.0 is release 1.1's function, ports and registers at a core clock of 833 ps,
laid out anew from release 1.1's RTL (``ID`` reads 2, lookup latency stays 4 cycles).
Its settings, constraints and synthesis options are its own (``grade/settings.tcl``,
``constraints/grade_*.sdc``, ``tools/synth_1g2.tcl``), so the released designs rebuild as
they were.

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

At SS a cycle of 833 ps loses 30 ps to setup uncertainty, about 65 ps to clock-to-output,
25 ps to setup and 5% to OCV, which leaves about 680 ps for logic and wire, against 830 ps
at 1.0 GHz. Synthesis therefore builds the pass stages for speed (high effort against
833 ps), and the threshold mix is allowed up to 28% SLVT. The port delays that the SoC was
given stay in ns, so the ports lose the whole 167 ps:

.. list-table::
   :header-rows: 1

   * - port group
     - external delay
     - left inside the block
   * - ``fe_``
     - 400 ps
     - about 335 ps
   * - ``det_``
     - 500 ps
     - about 235 ps
   * - ``lookup_index``
     - 450 ps
     - about 285 ps
   * - ``lookup_word``
     - 450 ps
     - about 245 ps
   * - ``axi_clk_en``
     - 500 ps
     - about 235 ps
   * - AXI in, on ``axi_clk`` (1,666 ps)
     - 1,100 ps
     - about 430 ps
   * - AXI out and ``irq``
     - 1,100 ps
     - about 390 ps

The reset inputs keep a bound of half a core cycle, 416 ps, from pin to the first
synchronizer stage, and the scan ports the default half cycle.

``axi_clk_en`` reaches both the AXI clock gate and the register file, which must keep
reading the port itself, since a registered copy would act one core cycle late. In the
register file the port ends every write enable and the request acknowledge (``serve`` in
``atic_registers``), so its fan-out is about 400 registers. The path is the port's input
buffer, a tree of inverters, the AND with the pending request and the enable mux of each
register, seven to twelve cells. We treat it as a design step of its own: the worst path from
the port is reported at every stage (``scripts/stage_paths.tcl``), and the trial and the grade
record it (``runs/grade_trial.rst``, ``runs/grade_first_pass.rst``). As built, synthesis
puts the port last in each enable, and the path took 249 ps at placement and 224 ps routed
(flow timing at SS), where about 235 ps are left inside the block.

Outline of the grade
~~~~~~~~~~~~~~~~~~~~

Release 1.1's placeable area is 12,782.7 um2, so 54% lets the cells take 6,902.7 um2. The
trial in that outline routed at 7,037.4 um2 (55.1%), so the grade does not fit. Its die
grows in height only, since the width of 119.61 um is set by the bands, the 14 um clearance
and the tap column. The height grows in steps of 2.16 um, the common step of the rows and
the M4 pin tracks. For 52% at the trial's routed area the placeable area must be about
13,530 um2, 750 um2 more, which is 6.3 um of height, so the grade takes three steps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - grade
   * - die
     - 119.61 x 222.48 um
     - 119.61 x 228.96 um
   * - die area
     - 26,611.2 um2
     - 27,385.9 um2
   * - placeable area
     - 12,782.7 um2
     - 13,557.8 um2

The macros keep their places relative to the edges and to the middle of the core: the south
band stays, the north band moves up 6.48 um with the north edge, and the macros between the
bands move up 3.24 um with the middle. The signal pins keep their edges and their order. The
north pins move with the north edge, and the west and east pins move up 3.264 um, the nearest
multiple of both pin track pitches (0.048 um on M4, 0.064 um on M6), so that each tap-word
pin stays beside the read-data pin of its macro. The M6 straps move with the pins, so no pin
lands on a strap at the die edge.

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

At 1.2 GHz the SRAMs' power grows by 1.2 (2.4, 1.44 and 4.2 mW by the specification, on top
of their views' own, which sign-off charges on every clock edge), and the grade reads about
115 mW. With release 1.1's grid the drop builds up in the thin M5 straps over the SRAMs,
which carry each macro's current from its M4 pins up to the M6 straps. The macros therefore
get M5 straps of their own, a VDD and a VSS strap every 1.35 um in place of every 5.4 um. M5
over a macro carries no signals but the few that cross it, so the core keeps its M5 tracks.
M8 cannot widen beyond its 1.6 um at this pitch: the rules allow at most 2.0 um, and at
2.0 um the wide-metal spacing failed (``runs/grade_power_grid.rst``).

With those straps the first full pass still read 3.19% on VSS at the nominal bump placement
and up to 3.55% at a corner of the 10 um square. The grade therefore gates each SRAM's clock
while the macro is not enabled (``grade/sram_clock_gating.patch``, after the revision patch):
each macro wrapper puts an integrated clock gate (``ICGx2_ASAP7_75t_L``), enabled by the
macro's own enable, ahead of the macro's clock pin, and the enable still reaches ``ce_in``.
A macro then sees the same pins at every edge at which it is enabled and no edge in the
others; ``grade/proof`` proves that for all three wrappers. The clock tree puts each gate
where the macro's own clock buffer stood, beside its clock pin. On the workload the SRAMs' own
views then draw about 7 mW in place of 51 mW, and the grade about 71 mW; the drop is at most
2.13% on VDD and 1.83% on VSS over the nominal placement and the four corners (estimate, as
every SRAM figure; ``runs/grade_power_grid.rst``).

The macro straps were sized in the first full pass, before the clock gating took most of the
macros' clock power. On the gated layout they give little of the margin. ``make
grade-no-straps`` lays the grade out again with the same sources and settings but without
them (``grade/no_macro_straps.tcl``), and runs sign-off's ``power`` and ``ir`` on that layout
at the nominal feed. From the voltage tables of that run and of the release trial of
``7e1c491``'s layout (``scripts/drop_by_kind.py``):

=============================== ================= =================
worst drop, nominal feed        with the straps   without
=============================== ================= =================
VDD at the macros' terminals    1.52%             1.62%
VDD anywhere                    1.95%             2.02%
VSS at the macros' terminals    1.66%             1.85%
VSS anywhere                    1.66%             1.85%
=============================== ================= =================

So the straps keep 0.07 points on VDD and 0.19 points on VSS of the 3% at the nominal feed.
On M5 over the 15 macros they take 2,156 of the 5,054 tracks (42.7%), against 536 (10.6%)
for the core's straps alone (``scripts/m5_over_macros.py`` on both final DEFs). The tracks
are not short: with the straps, the capture words and the error cross the macros to the
correlator array on 477 of the 2,898 free tracks (16.5%), 6,245 um of M5, and the layout
routes with no violation; without them the router put 8,790 um of M5 over the macros, also
routed clean, and the flow read 6 ps less setup slack at SS. The straps stay: what they give
is small but free, and taking them out is a layout change that would go through the whole
sign-off again for no target that is missed.

Release 2.1: power recovery
---------------------------

Release 2.1 (level ``atic_lp``) is release 2.0 with less power: the same function at the
ports and registers, clock, slot, pins and limits, and at most 66.0 mW on the workload at TT
where release 2.0 draws 70.80 mW. The SRAMs' 45.97 mW cannot fall, since every macro is
already clocked only when enabled, so the 4.8 mW must come from the cells' 24.83 mW. One
patch on the grade's sources makes the change (``lowpower/data_holds_and_gates.patch``), and
release 2.1's build reads its own settings (``lowpower/``), which no other design reads.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power of release 2.0 on the workload splits the cells into 11.66 mW of registers,
9.10 mW of logic and 4.07 mW of clock tree. Of the registers' power, 10.39 mW is in the 5,444
flops of the banks below, and almost all of it is their clock pins, which every edge charges.
The workload runs 90,231 cycles after reset, 61,725 of them inside its 15 passes (from the
first cycle of a pass's stream reads to its ``pass_done``) and 28,506 outside
(``runs/lp_measure.rst``, ``make lp-banks``).

In release 2.0 much of the datapath loads on every edge whether or not its value is used.
Outside a pass the capture unit still steps the side read positions, so the aligner's heads,
the delay lines, the filter products and the filter sums follow every edge. The broadcast
copies, the correlator products and the accumulators also run in the baseline and replay
passes, whose correlations never reach the taps, and the steps load on every edge although
only the one after the last accumulate of a fit pass is used. A clock gate cannot save what
changes on every edge, so release 2.1 first makes these registers hold while their values are
unused (data holds) and then gates the banks.

Data holds
~~~~~~~~~~

* The side read positions step only while the streams are read.
* The heads load only while the streams are read, the main pair and decision pair with
  ``main_valid``, and each later aligner stage (target, first and second filter sum, error)
  with its own stage's valid.
* The delay lines shift only while ``line_run`` is set, a register of the aligner that covers
  every edge from the first head of a pass to the last error's meeting with its samples.
  ``line_run`` is clear at all other edges, so the lines hold from that meeting until the first
  head of the next pass.
* The filter products load with the select stage's valid.
* The broadcast copies, the correlator products and the accumulators load only in fit passes,
  each with its stage's valid. Bit 0 of the pass kind is set in fit passes only and serves as
  ``fit_pass``.
* The steps load once, at ``correlation_done`` in a fit pass, which is the edge whose value
  the tap update applies.
* The replay counter counts only in baseline and replay passes, the only ones whose counts are
  kept.

A held register keeps a value that no later stage uses, so the ports show what release 2.0
shows in every cycle, though the held registers' contents differ from release 2.0's outside
their use.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Each bank is clocked through an instance of the clock gate wrapper, with ``scan_en`` as its
test enable, so that ``shift`` clocks every flop. A gate's enable comes from a register or
one gate after registers, never from an input port. Where the enable is exactly the bank's
load condition, the bank loses its enable mux. Where it is wider, the bank keeps its mux,
because an edge that the mux would refuse must not load (a gate on the taps enabled at every
step cycle, without its mux, would step the taps at the end of the replay pass). The register
file keeps the muxes that ``axi_clk_en`` takes part in and shares one gate, enabled by the AXI
request registered a cycle ahead, the core reset, the AXI reset and the table read return.
``axi_clk_en`` is never high in two cycles running, so the registered request is always in
time for the cycle that serves it.

The banks and their clocked share on the workload (``runs/lp_measure.rst``). The saving
estimate is release 2.0's power of the bank's flops, from sign-off's power of release 2.0,
times the share of cycles in which the bank is now not clocked:

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - gate enable
     - mux
     - clocked
     - release 2.0
     - estimate
   * - capture pack and word, one gate per stream
     - 222
     - stream waiting or capturing
     - kept
     - 9.7, 19.4, 29.0%
     - 0.339 mW
     - 0.273 mW
   * - strobe line and decision pack
     - 167
     - reset, main stream waiting or capturing, strobe in the line
     - kept
     - 10.0%
     - 0.251 mW
     - 0.226 mW
   * - capture read registers, four gates
     - 352
     - each stream's read return
     - dropped
     - 4.3 to 17.1%
     - 0.555 mW
     - 0.467 mW
   * - aligner heads
     - 32
     - streams read
     - none
     - 68.2%
     - 0.072 mW
     - 0.023 mW
   * - aligner select, target, sum and error stages, five gates
     - 224
     - the stage's valid
     - none
     - 68.1%
     - 0.480 mW
     - 0.153 mW
   * - broadcast copies
     - 120
     - error valid in a fit pass
     - none
     - 31.8%
     - 0.359 mW
     - 0.245 mW
   * - delay lines
     - 352
     - ``line_run``
     - none
     - 68.3%
     - 1.011 mW
     - 0.320 mW
   * - filter products, one gate per slice
     - 864
     - select valid
     - none
     - 68.1%
     - 1.763 mW
     - 0.562 mW
   * - correlator products, one gate per slice
     - 864
     - broadcast valid in a fit pass
     - none
     - 31.8%
     - 2.028 mW
     - 1.383 mW
   * - accumulators, one gate per slice
     - 768
     - product valid in a fit pass
     - dropped
     - 31.8%
     - 1.328 mW
     - 0.906 mW
   * - steps
     - 312
     - ``correlation_done`` in a fit pass
     - none
     - 0.01%
     - 0.439 mW
     - 0.439 mW
   * - taps
     - 240
     - reset, tap load or step cycle
     - kept
     - 0.02%
     - 0.368 mW
     - 0.368 mW
   * - replay counts and pass offsets
     - 54
     - reset, pass start, slicer valid or count taken
     - kept
     - 68.1%
     - 0.078 mW
     - 0.025 mW
   * - tap table read word
     - 256
     - any read return
     - dropped
     - 50.3%
     - 0.412 mW
     - 0.205 mW
   * - tap table stored word
     - 253
     - calibration read return
     - dropped
     - 0.01%
     - 0.359 mW
     - 0.359 mW
   * - register file
     - 364
     - registered AXI request, resets, table read return
     - kept
     - 11.1%
     - 0.547 mW
     - 0.486 mW

The banks add up to 6.44 mW against the 4.8 mW that the goal needs, before the logic that
stops toggling outside passes and before what the gates and a larger tree cost. The lookup
word register was gated in a first version of the patch, but lookups run in every other cycle
of the workload, which kept its gate open on 100% of the cycles, so it is clocked as before.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks' flops lie among each other's, so a tree behind one gate per bank branches off
near the root, and flops side by side end up on branches that share little of the tree. In
the first full pass that took 639 tree buffers against release 2.0's 279 and 4,748 hold
buffers against 2,137, and the routed utilization reached 54.3% (``runs/lp_first_pass.rst``).
Before the tree is built each bank's gate is therefore copied for every group of at most 24
of its flops, cut in halves by place, and each copy stands at its group's centre
(``lowpower/split_clock_gates.tcl``, ``ICGx2_ASAP7_75t_L``). The tree, built from one root with
LVT buffers, then reaches the copies at its leaf level, balanced with the ungated leaves.

A bank with few flops in one place keeps one buffer behind its copy, so the tree still has 606
buffers against release 2.0's 279, and its 327 gates are clocked on every edge. The gates and
buffers behind them stop with their banks, and the tree draws what release 2.0's drew.

Proofs
~~~~~~

Three checks stand behind the patch, and a proof that does not finish counts as failed.

The gate proof (``make lp-check-gates``, ``lowpower/proof``) writes a reference from the patched
RTL in which every register gate is replaced by its enable mux, and proves for each unit that
every register and output of the gated unit equals the reference's in every cycle, from a
common start, so that an edge can be neither missing nor extra. The kit's clock gate is
modelled as its Liberty view describes it, and each SRAM by a stub whose read data is a fixed
function of its pins. It must refute two planted faults, a register file gate without the
table read return, which drops a needed edge, and a step gate without ``fit_pass``, which adds
an edge to a bank without a mux. Since the reference takes each gate's own enable, this proof
shows that the gates clock their banks at exactly their enables; whether an enable is the
right one is shown by the hold proofs for the banks that hold, and by the muxes that the wider
gates keep.

The hold proofs (``make lp-check-holds``, ``lowpower/proof/holds``) are miters of each unit with
data holds against release 2.0's, by k-induction over three cycles from a reset:

* the capture unit: every output equal in every cycle, the side positions while reading; it
  also proves the facts of the stream protocol that the next miter assumes (``main_valid``
  only after ten cycles of reading);
* the aligner with the correlator array: the valid, first, last and done flags always, the
  error at the slicer while valid, each broadcast copy while valid in a fit pass, and the
  correlations at ``correlation_done`` in a fit pass. The products and sums are compared as
  values loaded at the same edge from equal operands, and a separate check proves that every
  such register of both releases loads the same expression;
* the tap update: the taps and ``pass_done`` always;
* the replay unit: the kept counts, ``better`` and the candidate word always, the pass count
  when it is taken.

Each must refute its planted faults: positions that step outside reading, heads loaded with
``main_valid``, correlator products a cycle late, sums that are not cleared, steps a cycle late
and a count in replay passes only. The facts of the sequencer that these miters assume (the
pass kind changes only between passes, errors come only inside a pass) are argued from its
code, not proved. The bench assertions (``make check-assertions``) check them in every run of
every design, and a gate read proof (``make lp-check-gate-reads``) compares every gated bank
with release 2.0's register wherever it is read, which the gate proof's own reference cannot.

The locked bench passes on the patched sources as the third check.

Timing and outline
~~~~~~~~~~~~~~~~~~

Release 2.1 keeps release 2.0's constraints, uncertainty, OCV and port budgets at 833 ps. A
gate's enable must arrive before the gate's own clock, which is earlier than the registers'
by the branch behind the gate; the enables come from registers or one gate after them, and
the worst met with 138 ps to spare once routed. The register file's flops arrive at 291 to
307 ps at SS against release 2.0's 262 to 280 ps, so ``axi_clk_en`` into the register file
keeps what it had (design review P3).

The routed utilization is 53.1% against release 2.0's 52.4%: the exact gates dropped about
65 um2 of enable muxes, but the gates, their copies and the buffers and hold buffers that the
tree needs took more. It stays within 52 +/- 2%, so the die keeps release 2.0's outline, macro
places, pins, halos, reserved M7 stripes and grids, and release 2.1 drops into release 2.0's
slot with its LEF pins unchanged.

On the workload at TT sign-off reads 63.74 mW (release 2.0: 70.80 mW): the registers draw
6.03 mW, the logic 7.66 mW, the clock tree 4.08 mW and the SRAMs 45.97 mW, and the drop falls
with the power (``runs/lp_power.rst``).

Release 3.0: the tap table in one macro
---------------------------------------

Release 3.0 (level ``atic_t256``) is release 2.1 for SoCs that list a 256-bit-wide SRAM. The
tap table is one ``fakeram7_256x256`` in place of the two ``fakeram_256x128``, so the block has
14 SRAMs and one SRAM clock gate fewer. Everything else is release 2.1's: the function at every
port in every cycle, the registers, clocks, limits, power goal, outline and pin order. Only the
east pins (``lookup_word``, and the lookup index pins between its halves) move along the edge.
One patch on release 2.1's sources makes the change (``table256/one_macro_table.patch``), and
release 3.0 builds from its own settings, proofs and build folder (``table256/``).

Tap table on one macro
~~~~~~~~~~~~~~~~~~~~~~

The wrapper ``atic_sram_256x256`` drives the macro with bit ``i`` of the tap word in bit ``i``
of the macro and the parity in bit 255. The address, enable, write and read edges are the two
old macros' own, since both already shared one address and one enable, so every access happens
at the edge at which release 2.1 makes it. No register stage is added on either side. The read
word, the four-cycle lookup, ``TABLE_READ``, the commit and its done flags are unchanged. A
mirrored macro with a write register would write a commit granted in cycle n at edge n+2 while
a lookup in cycle n reads at n+2 (design review T3), so the macro stands R0 with its pins west.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - tap-table macros
     - two ``fakeram_256x128``, 16.72 x 84 um each
     - one ``fakeram7_256x256``, 33.25 x 84 um
   * - data pins on M4
     - 256 a macro at 0.288 um over 75.8 um
     - 512 at 0.144 um over 76.5 um, read data in the lowest 36.8 um
   * - read time, clock pin
     - 218 ps
     - 218 ps, the same pin
   * - Liberty area
     - 2 x 1,375.9 um2
     - 2,751.9 um2
   * - power for IR at 1.2 GHz
     - 2 x 4.2 mW
     - 8.4 mW (an estimate: the same 256 bits an access)

Track budget at the pin field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new macro puts 512 data pins at 0.144 um in one field where each old macro had 256 at
0.288 um. Release 1.x already ran one track over the derated capacity beside the tap column at
half this density, so the tracks are counted before the trial. The global router takes 25% off
every signal layer (the flow's derating), and the macro's M1 to M4 are obstruction.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - tracks a um
     - derated
     - at the field
   * - M4
     - across the field
     - 0.048 um
     - 20.8
     - 15.6
     - the pins' own wires, 6.9 a um (44%)
   * - M6
     - across the field
     - 0.064 um
     - 15.6
     - 10.1 (less 14% for the M6 straps)
     - the tap word to its east pins, 256 over 84 um, 3.0 a um (30%)
   * - M3
     - along the field
     - 0.036 um
     - 27.8
     - 20.8
     - with M5: the read data spread along the macro
   * - M5
     - along the field
     - 0.048 um
     - 20.8
     - 14.4 (less 7% for the M5 straps)
     - see M3

The read, stored and lookup registers of each bit (765 flops, since synthesis drops the three
stored bits that are never read) stand west of the field at the height of their bit's share of
the macro's 84 um, so each lookup register faces its east pin and the read data fan out along
the whole macro instead of crowding the 36.8 um of ``rd_out``. Read pin ``i`` lies at
0.144 i um and its registers at 0.328 i um, so a cut across the field at height h is crossed
by the bits whose pin lies below it and whose registers lie above. That is at most 143 wires,
at the top of the read field. M3 and M5 together give 35.2 derated tracks a um of width, so
the spread needs 4.1 um. The channel between the macro's halo and the registers is 6 um, with
a soft blockage that keeps the placer's logic out of it, which leaves half as much again for
the hold buffers of the macro's inputs and for wires passing through. In the trial
(``runs/t256_trial.rst``) a 4 um channel in the middle of the column overflowed by 17 tracks
just west of the registers, and at the lowest place it routed but cost 8 ps of setup and
160 um2 of cells against 6 um.

Floorplan
~~~~~~~~~

The outline is release 2.1's (119.61 x 228.96 um), with its bands, channels, halos, soft
blockages, reserved M7 stripes and grid rules. With release 2.1's cells it gives about 52%
utilization, and the die area goal of at most 27,420 um2 holds as it stands (design review T5).

The macro stands flush with the east edge. It is wider than an old macro and runs into the
bands' columns, so it must stand between the bands with 14 um between its halo and theirs:
its bottom at 59.0 um at the lowest and its top at 169.9 um at the highest. At the middle of
the column it stands beside the main-track capture block and the decision macro, with about
30 um between their halos for the error stage, the tap update, the replay and the read
registers. The trial placed it there and at the lowest place, with the same channel: in the
middle the global route kept an overflow of four tracks beside the decision macro, one of them
beside the registers, and at the lowest place none, because the space above the macro on the
east edge takes the logic that crowded beside the capture block. The macro therefore stands at
59.04 to 143.04 um, ``table_offset`` -13.44 um from the middle.

The east pins keep their order: ``lookup_word`` bits 0 to 127, the lookup index pins,
``lookup_valid``, ``lookup_word_valid``, then bits 128 to 255, as in release 2.1. They are
spread evenly along the macro's edge, from 60.05 to 142.03 um, on M6 tracks clear of the M6
straps, because the macro's M4 obstruction reaches the die edge. Each tap-word bit therefore
crosses the macro on M6 from its lookup register, and the lookup index pins, which were on M4
and M6, are all on M6 (design review T6). The other three edges' pins are release 2.1's, and
sign-off's frozen check keeps the outline and the order of every pin.

Proofs
~~~~~~

Release 3.0 keeps its own proofs in ``table256/proof`` and leaves release 2.0's and 2.1's as
they are. A proof that does not finish counts as failed.

* The table miter (``make t256-check-table``) drives the tap table unit with one macro and
  release 2.1's unit with two from the same inputs and proves every output equal in every cycle
  from a common start. Each macro is a stand-in that rotates its read register at every enabled
  edge and adds the edge's write data, address and write enable to it; the 256-bit stand-in is
  two 128-bit ones side by side. The read word thus depends on every access so far, so two
  units that differ in any access, a write included, differ at the next read. A stand-in whose
  read word depends on the last edge alone would miss a write-side fault, since the unit loads
  its read registers only after reads. The bench's array models are not used, because two
  uninitialised arrays differ on the first lookup of an unwritten index (design review T2). It
  must refute two bits of the write word swapped between the halves on the write side only.
* The SRAM clock gate proof (``make t256-check-sram-gates``) is release 2.0's on release 3.0's
  wrappers with a 256-bit macro monitor, and must refute both of release 2.0's planted faults
  in the new wrapper.
* The register gate proof of the tap table unit (``make t256-check-gates``) is release 2.1's
  with a 256-bit SRAM stub, and must refute a dropped edge (the read gate without the AXI read)
  and an added edge on a bank without muxes (the stored word's gate opened by lookups). The
  other units are release 2.1's and keep its proof.

The locked bench passes on the patched sources, including its commit and lookup race cases.

Timing, outline and power
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps release 2.1's constraints, uncertainty, OCV, port budgets and 15 ps hold
repair margin at 833 ps; its SDC files only add the new macro to the SRAMs' derate. Once routed
sign-off read +17.5 ps of setup at SS and +5.1 ps of hold at FF, the tap table's paths keeping
more than 90 ps at global route (``runs/t256_trial.rst``). The ``lookup_word`` outputs leave
about 52 ps later after the clock at SS than in release 2.1, since the tap word crosses the
wider macro on M6, and still meet the port budget with about 100 ps to spare.

Utilization is 51.5% once routed, against release 2.1's 53.1%, because the one macro's halo
takes less of the core than the two did and the 6 um channel keeps the placer's cells out of
504 um2 beside it. It lies within 52 +/- 2%, so the die keeps release 2.1's outline.

On the workload at TT sign-off reads 62.16 mW (release 2.1: 63.74 mW): the SRAMs draw
44.19 mW, the clock tree 3.75 mW, the registers 6.09 mW and the logic 8.13 mW. The one macro is
taken at 8.4 mW for IR, as the two it replaces, which is an estimate. The drop at the tap
column and at the four corners of the 10 um square is in ``runs/t256_power.rst``: the ground
drop at the macro's middle doubles to 1.57%, and the worst on the die stays at 1.91% on VDD and
1.78% on VSS.

Release 3.1: release 3.0 in release 1.1's slot (withdrawn)
----------------------------------------------------------

SoCs built around release 1.1 keep its slot, 119.61 x 222.48 um (26,611 um2), with its pin
order, bump array and reserved M7 stripes. Release 3.1 was to be release 3.0's function, clocks
and memories laid out there, 775 um2 smaller than release 3.0. It was withdrawn after its first
step, because the measured lever fell short (``runs/compact_reorder.rst``). Release 3.0 stays in
release 2.1's slot.

Budget
~~~~~~

Release 1.1's outline with one tap macro leaves 12,930 um2 of core outside the 1.5 um halos
(the floorplan stage reads 13,681 um2 of macros and halos inside the 26,611 um2 core), so the
specification's 52 +/- 2% allows at most 6,982 um2 of routed cells. The slot itself saves
nothing: with the same 10 ps hold margin release 2.0 routed 7,031.4 um2 in its own taller die
and 7,037.4 um2 in release 1.1's (``runs/grade_trial.rst``). Release 3.0's 7,055.9 um2 would
thus land near 7,062 um2 there, 54.6%. About 80 um2 had to come out, and only a lever measured
first could count.

Scan reorder
~~~~~~~~~~~~

The chains are stitched on the first placement, before the tree, so a chain's neighbours often
hang on different leaf nets, and a scan link between leaves needs hold buffers at FF. The
reorder runs inside the tree stage, after the tree, the gate copies and the SRAM clock buffers
are placed and before any repair. Each chain keeps its strip, its 28 chains of at most 250
flops and its end flops. It visits each leaf's flops together, down the strip and back up, and
where it must change leaf it picks the change that costs the least hold: 10% of the clock delay
below the net the two leaves share (what reconvergence pessimism removal leaves of the 0.95 and
1.05 derates) plus any later capture clock. A two-opt pass then shortens the links at 5 um per
change of leaf and 1.5 um per ps of hold cost. The hold margin stays 15 ps.

On release 3.0's placement the reorder cut the links across leaves from 2,541 to 1,078 and the
scan hold buffers from 1,404 to 645, and the routed cells from 7,055.9 to 6,989.3 um2 at global
route, with setup at SS still +8.5 ps. That is 66.6 um2, short of 80. The remaining changes of
leaf come from strips 4.3 um wide against leaves spread over about three strips, and even at
the cheapest change for each the saving would reach only about 80 um2, while the rest of the
repair varies by about 80 um2 from one start to another. Aligning the gate copies with the
strips would need 118 more copies. The reorder and its settings stand at commit ``feb19f2``
and are not part of the main line, since no design uses them.

Pins from another design
~~~~~~~~~~~~~~~~~~~~~~~~

A design that takes its pins from another design's DEF keeps them where that design's grid left
room. With release 1.1's pins, the grade's M6 straps (3.264 um higher) would cover
``fe_sample0[6]``, so the floorplan stage now stops when a pin on M5 or M6 lies within the
0.1 um clearance of a supply strap. The released designs that take their pins so (releases 2.0,
2.1 and 3.0) pass it with their floorplans unchanged, and with release 1.1's M6 offset the
study's floorplan passed too.
