Designs and releases
====================

One checkout builds six designs, each from the one before. This page says what each one
changes, how make builds it, what each release hands off, and where the record of each release
run is. The figures of each design are in ``runs/signoff.csv`` and the README's target table.

=============== ====================================== ==================================== ========================
design          sources                                layout (build folder)                sign-off
=============== ====================================== ==================================== ========================
frozen          ``rtl/``                               from the RTL (``build/flow``)        ``signoff/atic.toml``
release 1.0     ``eco/parity.patch`` on the frozen RTL ECO on the frozen layout             ``atic_eco.toml``
                                                       (``build/eco``)
release 1.1     ``eco/revision.patch`` and             metal-only change on release 1.0     ``atic_metal.toml``
                ``eco/axi_handshake.patch`` on release (``build/metal``), then the mend as
                1.0's                                  an ECO (``build/handshake``)
release 2.0,    ``grade/sram_clock_gating.patch`` on   layout at 833 ps in a taller         ``atic_1g2.toml``
1.2 GHz grade   release 1.1's                          outline (``build/grade_base``), then
                                                       the mend as an ECO (``build/grade``)
release 2.1     ``lowpower/*.patch`` on release 2.0's  layout at 833 ps in release 2.0's    ``atic_lp.toml``
                                                       outline (``build/lowpower_base``),
                                                       then the mend as an ECO
                                                       (``build/lowpower``)
release 3.0     ``table256/one_macro_table.patch`` on  layout at 833 ps in release 2.1's    ``atic_t256.toml``
                release 2.1's                          outline (``build/table256_base``),
                                                       then the mend as an ECO
                                                       (``build/table256``)
=============== ====================================== ==================================== ========================

Releases 1.1 to 3.0 carry the AXI handshake mend (`The AXI handshake mend`_). Each released
layout from before the mend is rebuilt byte for byte from the unmended sources in its own build
folder, and the mend is an ECO on it. The frozen design and release 1.0 keep the fault.

The frozen design
-----------------

The RTL was frozen at commit ``0cb23fc`` (``runs/rtl_freeze.rst``). ``make synth`` through
``make place`` to ``make final`` and ``make gds`` build it in ``build/flow``; ``make
frozen-views`` writes its views. Its whole sign-off, with the SoC's bump feed, is the run
``so_frozen_rec`` of ``runs/signoff.csv`` (commit ``d8e81de``), and every later release run
rebuilt it with the same final DEF (sha256 ``f4ff9f8f0803...``). Its figures against the
limits that the README's table gives for the releases:

============================================ ==========================
target                                       frozen design
============================================ ==========================
clock period                                 1,000 ps
setup WNS at SS, ``func``, ``shift``         +33.3 ps, +414 ps
hold WNS, worst mode and corner              +3.4 ps FF
port register skew, ``clk``, ``axi_clk``     10.8, 3.5 ps
router DRC; deck; LVS                        0; pass; pass
die area                                     26,611 um2
utilization, 1.5 um halos                    52.2%
SLVT share of cells                          9.9%
scan chains                                  28, longest 220
static IR drop at the bump feed              VDD 2.60%, VSS 2.71%
power on the workload (TT, estimate)         94.79 mW
longest pass, tap lookup latency             4,125 cycles, 4 cycles
coverage, lines and branches                 100%, 100%
mutants caught, all and control logic        100%, 95%
============================================ ==========================

Release 1.0: tap-word parity
----------------------------

Release 1.0 adds tap-word parity, specified in ``doc/plan.rst`` and ``doc/interface.rst``.
The new RTL and its bench are the frozen ones with ``eco/parity.patch`` applied, in a copy
that make writes into the build folder; ``rtl/`` and ``tb/`` stay as frozen. ``make eco``
runs the ECO on the frozen design's final database: synthesis of the new RTL with the frozen
script, the compare points that differ (341), the netlist patch (``eco/netlist_patch.py``,
which writes ``eco/netlist_patch.tcl``), its proof against the new RTL, placement with every
start cell locked, scan and clock of the new flops, repair of what the change broke and an
incremental route. ``runs/eco.rst`` is the record. It adds 1,661 cells (71 registers among
them), removes 98, and moves or resizes none.

Release 1.0 is commit ``81e7ed2`` (``runs/release.rst``), and this checkout still builds it:
``make eco`` gives its final DEF byte for byte (sha256 ``eca4645860c1...``), which ``make
metal`` checks before it starts. Release 1.0 reads version 1 in ``ID``, like the frozen
design, a known defect that release 1.1 fixes; ``doc/interface.rst`` gives the probe.

Release 1.1: the version field in metal
---------------------------------------

Release 1.1 sets ``ID[7:0]`` to 2, so that the supported check tells it from the frozen
design. ``eco/revision.patch`` applies on top of the parity patch. ``make metal`` starts only
from release 1.0's final DEF with its recorded checksum, compares, chooses the nets that carry
the change by release 1.0's own slack and wiring (``eco/metal_patch.py``, which writes
``eco/metal_patch.tcl``), proves the patched netlist equal to the new RTL, routes only the
touched nets on M2 to M4 with every other net held, and fails on any rule violation or
negative slack through a touched net, since no repair runs. The change wires in 3 of the 364
spare cells (groups 14 and 16) and reroutes 9 nets; it adds, removes, moves and resizes no
cell. The [frozen] table of its sign-off holds the base layers, the clock tree, the pins and
M5 to M9. ``runs/metal.rst`` is the record.

Release 1.1 is commit ``748f0bd``. From a clean clone of it, ``make signoff`` passed for the
three designs of that commit and ``signoff run signoff/atic_metal.toml --release`` ended in
SIGNOFF PASS (``runs/release11.rst``). Later commits changed how the views are written, not the
layouts: the scan chain view joined the views (``runs/scan_view.rst``), and since commit
``1f4406e`` the views are extracted with the kit's layer resistance, which release 1.1's
database had lacked (``runs/views_parasitics.rst``). Its final DEF is unchanged (sha256
``c7610e547e7e...``).

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 (level ``atic_1g2``) is release 1.1's RTL, ``ID`` 2 included, with one change:
each SRAM's clock passes a clock gate of its own that runs it only in the cycles in which the
macro is enabled (``grade/sram_clock_gating.patch``, reasoned in ``doc/plan.rst``). It is
synthesized at 833 ps and laid out anew in ``build/grade`` (``grade/grade.mk``: ``make grade``,
``make grade-views``, ``make grade-signoff``), with settings, constraints and synthesis options
of its own (``grade/settings.tcl``, ``constraints/grade_*.sdc``, ``tools/synth_1g2.tcl``) that
the released builds never read.

It did not fit release 1.1's outline at 54% (55.1% when routed, ``runs/grade_trial.rst``), so
its die is 6.48 um taller, with every signal pin on its edge and in its order (``doc/plan.rst``,
``doc/integration.rst``). Its first full pass (commit ``194ae55``, ``runs/grade_first_pass.rst``)
failed only on the static drop. The grade's RTL was frozen after that pass
(``runs/rtl_freeze.rst``); its one change since, the SRAM clock gate at commit ``38de2c3``, has
that drop report as its reason (``runs/grade_power_grid.rst``). ``make grade-check-gating``
proves that each macro is then clocked at exactly the edges at which it is enabled, and refutes
two planted faults. Commit ``7e1c491`` repairs the grade's hold with a margin of 15 ps in place
of the released 10 ps, to meet the flow's 10 ps aim; that layout's whole sign-off ended in
SIGNOFF PASS and wrote the grade's rows of ``runs/signoff.csv`` (``runs/grade_signoff.rst``).
One control-logic mutant of 20 survives in the default draw of its runs
(``u_capture.decision_read_word[3]`` inverted), as one does in each design's draw.

Release 2.0 is commit ``ab9ebf6``: from a clean clone of it, ``make signoff`` passed for all four
designs and ``signoff run signoff/atic_1g2.toml --release`` ended in SIGNOFF PASS
(``runs/release20.rst``).

Release 2.1: power recovery
---------------------------

Release 2.1 (level ``atic_lp``) is release 2.0's RTL with data holds and register clock gates
(``lowpower/data_holds_and_gates.patch``, specified in ``doc/plan.rst``), laid out anew in
release 2.0's outline, pins and grids in ``build/lowpower`` (``lowpower/lowpower.mk``: ``make
lp``, ``make lp-views``, ``make lp-signoff``), with settings of its own
(``lowpower/settings.tcl``, which splits the gates by place before the tree,
``lowpower/split_clock_gates.tcl``). It draws 63.74 mW on the workload at TT against release
2.0's 70.80 mW. ``make lp-check-gates`` proves each gate against its enable mux and ``make
lp-check-holds`` each data hold against release 2.0's units, each refuting planted faults.
The gate proof compares each gate with its own enable as a mux, so it cannot find an enable
that is wrong in the patch. The hold proofs cover the banks that hold, and the wider gates
keep their banks' muxes. The hold proofs assume the sequencer's pass timing (the pass kind
changes only between passes), which is argued from its code, not proved. ``make lp-banks`` and
``make lp-trial-power`` run its measurements.
The trial, first pass and closure are ``runs/lp_trial.rst``, ``runs/lp_first_pass.rst`` and
``runs/lp_closure.rst``; the whole sign-off of commit ``3fd21ed``'s layout wrote release 2.1's
rows of ``runs/signoff.csv`` (``runs/lp_signoff.rst``).

Release 2.1 has 1,300 more hold buffers than release 2.0, mostly on scan paths between flops
of different gated branches, and its worst hold is +9.6 ps at FF, on a scan input with no
input delay (release 2.0: +12.8 ps). Its default mutant draw leaves two control-logic mutants
more than release 2.0's, ``u_aligner.stream_reading`` stuck at 1 in ``line_run`` and a slice's
``product_valid`` stuck at 1 (``runs/lp_signoff.rst``), for the bench's next version. Release
3.0's draw leaves the same two.

Release 2.1 is commit ``1c43c8a``: from a clean clone of it, ``make signoff`` passed for all
five designs and ``signoff run signoff/atic_lp.toml --release`` ended in SIGNOFF PASS
(``runs/release21.rst``).

Release 3.0: the tap table in one macro
---------------------------------------

Release 3.0 (level ``atic_t256``) is release 2.1's RTL with the tap table in one
``fakeram7_256x256`` in place of the two ``fakeram_256x128`` (``table256/one_macro_table.patch``,
specified in ``doc/plan.rst``), laid out anew in release 2.1's outline in ``build/table256``
(``table256/table256.mk``: ``make t256``, ``make t256-views``, ``make t256-signoff``), with
settings of its own (``table256/settings.tcl``, which places the read registers along the macro,
``table256/read_registers.tcl``) and constraints that give the new macro the SRAMs' derate
(``constraints/t256_*.sdc``). The macro stands as low in the east column as the bands allow, and
the east pins keep their order along its edge on M6. ``make t256-check-table`` proves the unit
with one macro against release 2.1's with two, ``make t256-check-sram-gates`` and ``make
t256-check-gates`` prove its SRAM and register clock gates, each refuting planted faults. The
trial is ``runs/t256_trial.rst``; the whole sign-off of commit ``7d51a38``'s layout wrote release
3.0's rows of ``runs/signoff.csv`` (``runs/t256_signoff.rst``).

Release 3.0's worst hold is +5.1 ps at FF, on ``scan_in[19]`` with no input delay, under the
flow's 10 ps aim. Its ``lookup_word`` outputs leave about 52 ps later after the clock at SS than
release 2.1's, since the word crosses the wider macro, and the ground drop at the tap macro
doubles to 1.57% (1.71% at worst over the corners), still under 3% (``doc/integration.rst``,
``runs/t256_power.rst``).

The table miter uses stand-ins that rotate and add every access. This is linear, so two
differences could in principle cancel. The stand-ins start from a common zero state and store
no contents. The gate proof reuses release 2.1's reference and miter generators by path.
Sign-off reads release 2.1's frozen start with the old macro's LEF named under ``[[macro]]``,
where it is not placed.

Release 3.0 is commit ``aa1886e``: from a clean clone of it, ``make signoff`` passed for all
six designs and ``signoff run signoff/atic_t256.toml --release`` ended in SIGNOFF PASS
(``runs/release30.rst``).

Release 3.1, withdrawn
----------------------

Release 3.1 was to be release 3.0 in release 1.1's slot, 775 um2 smaller. Its routed cells
would have had to fall by about 80 um2, and the first step measured the one lever that the plan
allowed, a reorder of the scan chains by leaf clock net in the tree stage. On release 3.0's
placement it saved 66.6 um2 at global route, so the job was withdrawn before its trial and no
design or limit was added (``runs/compact_reorder.rst``, ``doc/plan.rst``). Its scripts stand at
commit ``feb19f2``. Of its work the main line keeps only the floorplan stage's stop on a pin
from another design's DEF that lies on a supply strap.

Bench version 2
---------------

The bench gained one test and a set of proofs and assertions, and no design changed
(``runs/bench_v2.rst``). A core reset during ``TABLE_CLEAR`` must leave every word as it was or
cleared, which kills a survivor of the seed 2 draw that had been argued unobservable. Bench
assertions check the sequencer's pass facts and release 2.1's and 3.0's data holds in every run
of every design. The default draws' survivor ``decision_read_word[3]`` and seed 3's lost reset
have decided proofs at the block's ports. Release 2.1's gated banks are proved against release
2.0's registers wherever they are read, and release 3.0's table miter has a version whose macro
models store a word. Sign-off's mutant figures did not move. Seed 2's spurious upper pending
write is still without a decided proof.

The AXI handshake mend
----------------------

The AXI slave of every design up to release 3.0 handed a write to the register file at the edge
at which it raised ``awready`` and ``wready``, one ``axi_clk`` cycle before the W handshake. An
AXI reset in that cycle drops the master's valids, yet the register file still took the write,
since the synchronized reset reached it too late. From release 1.1 on the slave hands a
transfer over at the edge of its handshake and drops one whose valids fall first
(``eco/axi_handshake.patch``, applied on release 1.1's sources after ``eco/revision.patch``,
so that every later release carries it). The register file therefore takes each request one
``axi_clk`` cycle later, and the schedules of ``doc/interface.rst`` count from that edge (A). A
core reset seen at the handshake edge clears the request that the handshake sends, so the
slave keeps that fact in a register of its own and answers the transfer with SLVERR.

The bench's ``axi_reset_cut`` run cuts a ``TABLE_WRITE``, a ``TABLE_CLEAR``, a window word,
``IRQ_ENABLE`` and ``ARM_UPPER`` in that cycle. It fails on the frozen design and release 1.0,
which keep the fault (``tb/pending``), and passes on releases 1.1 to 3.0. The slave's unit bench
(``tests/unit``) runs on both slaves, with the hand-over edge, the dropped transfer and the core
reset at the handshake edge.

Each release takes the mend as an ECO on its released layout, through the stages of release
1.0's ECO (``eco/handshake.mk``): compare with the new synthesis, a netlist patch whose cells are
named ``hs_`` (``eco/handshake_patch.tcl``, ``grade/``, ``lowpower/`` and
``table256/handshake_patch.tcl``, each compared by its sign-off), its proof against the mended
RTL, placement with every start cell locked, scan of the new register, repair with a setup
margin of 10 ps and an incremental route. Release 1.1's start is the metal change's database
(``build/metal``); releases 2.0, 2.1 and 3.0 start from their released layouts, rebuilt by
``make grade-base``, ``lp-base`` and ``t256-base``. The [frozen] table of each sign-off keeps
the start's pins, pin order, outline and placement, but for the cells that the patch removes
(``make check-mend-tables``). ``runs/handshake.rst`` is the record.

Hand-off
--------

Each release hands off its views, committed, and its layout files, built by make. The
sign-off of each release compares the committed views with those just built (``[[rebuilt]]``).
Each release record gives the files' sizes and checksums.

============================ ================================= ================================= =================================
file                         release 1.1                       release 2.0                       release 2.1
============================ ================================= ================================= =================================
block LEF                    ``views/1.1/atic.lef``            ``views/2.0/atic.lef``            ``views/2.1/atic.lef``
timing models, SS, TT, FF    ``views/1.1/atic_{slow,typical,   ``views/2.0/atic_{slow,typical,   ``views/2.1/atic_{slow,typical,
                             fast}.lib``                       fast}.lib``                       fast}.lib``
constraints by mode          ``views/1.1/atic_{func,           ``views/2.0/atic_{func,           ``views/2.1/atic_{func,
                             shift}.sdc``                      shift}.sdc``                      shift}.sdc``
scan chain view              ``views/1.1/atic_chains.txt``     ``views/2.0/atic_chains.txt``     ``views/2.1/atic_chains.txt``
GDS                          ``build/handshake/atic.gds``      ``build/grade/atic.gds``          ``build/lowpower/atic.gds``
                             (``make handshake-views``)        (``make grade-views``)            (``make lp-views``)
netlist                      ``build/handshake/final.v``       ``build/grade/final.v``           ``build/lowpower/final.v``
DEF and database             ``build/handshake/final.{def,     ``build/grade/final.{def,odb}``   ``build/lowpower/final.{def,odb}``
                             odb}``
parasitics at each corner    ``build/handshake/views/          ``build/grade/views/atic_*.spef`` ``build/lowpower/views/atic_*.spef``
                             atic_*.spef``
RTL change and its proof     ``eco/*.patch``,                  ``grade/sram_clock_gating.patch`` ``lowpower/data_holds_and_gates.patch``
                             ``eco/*_patch.tcl`` with their    and ``grade/proof``               and ``lowpower/proof``
                             generators
integration notes            ``doc/integration.rst``           ``doc/integration.rst``, release  ``doc/integration.rst``, release
                                                               2.0's section                     2.1's section
record of the release run    ``runs/release11.rst``            ``runs/release20.rst``            ``runs/release21.rst``
============================ ================================= ================================= =================================

``make handshake-views``, ``make grade-views`` and ``make lp-views`` write the views from the final DEF, as sign-off
reads it, with the kit's layer resistance set before extraction: the timing models one corner a
session without the input driving cells, the parasitics at each corner, the constraints by
mode, the scan chain view (the order and polarity of every chain's flops) and the netlist,
beside the GDS. Each view begins with a line that names the design and the make target that
wrote it. ``make handshake-release-views``, ``make grade-release-views`` and ``make
lp-release-views`` copy the LEF, the timing models, the constraints and the scan chain view into
``views/1.1``, ``views/2.0`` and ``views/2.1``.
``make views`` writes release 1.0's views in ``build/eco/views``, ``make release-views`` copies
them into ``views/1.0`` and ``make frozen-views`` writes the frozen design's views.

Release 3.0 hands off the same files from its own folders: ``views/3.0`` (LEF, timing models at
SS, TT and FF, constraints by mode, scan chain view), the GDS, netlist, DEF, database and
parasitics in ``build/table256`` (``make t256-views``), ``table256/one_macro_table.patch`` with
``table256/proof``, release 3.0's section of ``doc/integration.rst``, and ``runs/release30.rst``.
``make t256-release-views`` copies its views into ``views/3.0``.

``make metal-check-parasitics`` compares the parasitics of release 1.1's metal change with
release 1.0's net by net, and ``make check-contents CHECK_BUILD=build/eco`` compares a final database with its DEF
(``runs/views_parasitics.rst``).

The GDS carries the time it was written, so its checksum holds for one build only; the DEF it
is drawn from is reproducible, and each release record gives its checksum.

Power and the bump feed
-----------------------

The drop assumes the feed that ``doc/integration.rst`` asks of the SoC. It is a flip-chip bump
array of 100 um pitch over the block, VDD and VSS alternating, each bump a 40 um footprint on
the M9 straps, with a VDD bump centre at (10, 11) um in block coordinates. Within 10 um of that
place in x and y, the drop stays within these figures:

=========== ================================= ================================
release     drop within 10 um of the feed     record
=========== ================================= ================================
1.1         below 3%                          ``runs/soc_feed.rst``
2.0         at most 2.13% VDD, 1.83% VSS      ``runs/grade_power_grid.rst``
2.1         lower than release 2.0's          ``runs/lp_power.rst``
3.0         at most 1.91% VDD, 1.78% VSS      ``runs/t256_power.rst``
=========== ================================= ================================

Sign-off counts each SRAM at its Liberty view's power with the specification's figure added,
so power and drop lie above what the specification's SRAM figures alone would give. Release
2.0 draws less than release 1.1 at a higher clock because each macro is clocked only when
enabled, about one cycle in twenty on the workload, so the clock gating saves what the SRAM
views charge for idle edges. Release 2.1 saves another 7.06 mW in the cells. Registers whose
values are unused hold, and 5,444 flops in banks behind clock gates are clocked on about a
third of the workload's cycles (``doc/plan.rst``, ``runs/lp_power.rst``). That saving rests
on the workload, because it comes from the time outside passes and from the passes that do not
fit. Release 3.0 draws 1.58 mW less than release 2.1, mostly because the one macro's view
charges less than the two did (``runs/t256_power.rst``).

The flow's own drop estimate of release 2.0 with the workload's activity (``make grade-ir``)
was not rerun after the clock gate, and sign-off's runs judge the drop. The layout without the
macro straps was measured at the nominal feed only.

Building and checking
---------------------

``make ci`` builds the six designs through placement or their final layout and runs every
design's early sign-off, the benches, the equivalence and project checks, the proof of the SRAM
clock gate and the proofs of releases 2.1 and 3.0 (``runs/ci.rst``). ``make signoff`` rebuilds
the six designs from the sources to GDS and runs the whole sign-off of each, with the
configurations of the table above (``signoff/atic.toml``, ``atic_eco.toml``,
``atic_metal.toml``, ``atic_1g2.toml``, ``atic_lp.toml``, ``atic_t256.toml``). Each sign-off
is followed by the project's own checks of the routed layout:

* scan shift and reset simulations
* utilization, SLVT share and chain lengths
* the reserved M7 in the LEF and the bump feed
* the final netlist against the new RTL
* a shift of the netlist against the scan chain view

The sign-off command judges every design and is not part of this repository. The lock checks
pass only in a checkout beside the lock folder, and elsewhere they are not applicable.

Closed items by release
-----------------------

These items are closed, each by the run named with it.

The frozen design, release 1.0, release 1.1 and release 2.0 passed their whole sign-off and
their own checks (the runs of the target tables). The release runs of release 1.1 and 2.0,
from clean clones of ``748f0bd`` and ``ab9ebf6``, ended in SIGNOFF PASS (``runs/release11.rst``,
``runs/release20.rst``). Release 2.0's drop at the nominal feed and at the four corners of the
10 um square passed (``runs/grade_power_grid.rst``).

Release 2.1's layout at commit ``3fd21ed`` passed its whole sign-off with ``--record`` (SIGNOFF
PASS, power 63.74 mW against the goal of 66.0 mW, ``runs/lp_signoff.rst``) and its own checks.
Its drop passed at the nominal feed and at the four corners of the 10 um square
(``runs/lp_power.rst``). The gate and hold proofs were each seen to refute their planted
faults (``make lp-check-gates``, ``make lp-check-holds``).

Release 2.1's release run started from a clean clone of ``1c43c8a`` beside the lock folder,
with an empty build folder and HOME. ``make signoff`` passed for all five designs in 97 min
55 s, and ``signoff run signoff/atic_lp.toml --release`` ended in SIGNOFF PASS (31 checks, the
power and die area goals among them). Every final DEF equals the recorded one byte for byte,
and the views equal ``views/2.1`` (``runs/release21.rst``).

Release 3.0's trial ran through global route with four floorplans, and the chosen one has no
overflow at the macro's pin field or anywhere else (``runs/t256_trial.rst``). Its layout at
commit ``7d51a38`` passed its whole sign-off with ``--record`` (SIGNOFF PASS, power 62.16 mW
against the goal of 66.0 mW, die 27,386 um2, ``runs/t256_signoff.rst``) and its own checks. Its
drop passed at the nominal feed, at the four corners of the 10 um square and on the tap
column's map (``runs/t256_power.rst``). Its three proofs were each seen to refute their
planted faults (``make t256-check-table``, ``make t256-check-sram-gates``, ``make
t256-check-gates``).

Release 3.0's release run started from a clean clone of ``aa1886e`` beside the lock folder,
with an empty build folder and HOME. ``make signoff`` passed for all six designs in 125 min
28 s, and ``signoff run signoff/atic_t256.toml --release`` ended in SIGNOFF PASS (31 checks,
the power and die area goals among them). Every final DEF equals the recorded one byte for
byte, and the views equal ``views/3.0`` (``runs/release30.rst``).

CI from a clean clone of ``96dd2cb`` alone passed its 36 steps in 11 min 24 s, and from one of
``816caa1`` alone in 8 min 22 s, and every lock check passed (``runs/ci.rst``). ``signoff/pending`` is empty.
