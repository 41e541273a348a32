Design review
=============

The plan was reviewed by reading it against the requirements only, working
concrete cases through it. Each finding below was shown with a failing case
and the plan was changed. The last column names the test or run that covers
the finding; bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The canceller holds ``lookup_valid`` high every cycle, so the baseline
       read, the commit and AXI table access never get the port and an AXI
       read never answers.
     - serious
     - At most one lookup in any two cycles, so other requests wait at most
       one cycle. A lookup that breaks the rule is still answered.
     - bench checker of the rule; ``workload`` at the densest legal rate;
       ``clear_and_lookup_rule``
   * - R2
     - The detector's decisions lag the samples, so decision word 0 holds
       decisions of samples before the window.
     - serious
     - Programmed detector latency D (see R17 for its final form).
     - ``detector`` with D = 0 and D = 127
   * - R3
     - A write-one-to-clear held for one ``axi_clk`` period acts at two
       ``clk`` edges, and a one-cycle ``clk`` pulse can fall between
       ``axi_clk`` edges.
     - serious
     - The register file acts on a request only in a cycle that ends on an
       ``axi_clk`` edge, and holds every response and event as a level.
     - ``axi_phase``
   * - R4
     - An asynchronously cleared synchronizer reaches distant flops an edge
       apart, so a commit writes a word to index 0; with ``axi_clk_en`` low
       at power-up the AXI flops leave reset unknown.
     - serious
     - Plain two-flop synchronizers, timed to every flop; the AXI reset is
       held until ``axi_clk`` edges have passed (R18).
     - ``resets``; four-state reset simulation with ``axi_clk_en`` low
   * - R5
     - The tap table powers up random, so half the words of uncalibrated
       zones look valid.
     - serious
     - ``TABLE_CLEAR`` writes 256 zero words; the simulation model powers up
       random.
     - ``clear_and_lookup_rule``
   * - R6
     - Software rewrites the word under calibration and the commit then
       overwrites it; a 32-bit write to a 256-bit word is torn.
     - serious
     - AXI table writes go through a 256-bit window in one SRAM cycle; an AXI
       write to the calibrated index cancels the commit.
     - ``refusals`` (a table write in the replay pass cancels the commit); ``commit_race``
       (the write taken on each edge from six before the fall of ``CAL_BUSY`` to that edge,
       each with its specified outcome, also for a replay that is not better); ``basic``
       (whole words through the window)
   * - R7
     - Sized from the synthesized area, the outline ends at 60 to 69% routed
       utilization.
     - serious
     - Placeable area 1.3 times the synthesized area over 0.52, then the
       factor measured at the first routed run.
     - utilization script on the first routed database
   * - R8
     - The tap column overlaps the bands' rows and leaves short rows without
       taps; the AXI logic has no room under a north edge full of macros.
     - serious
     - Tap table flush with the east edge, the word crossing it on M6; bands
       end 14 um short of it; AXI in the north-east.
     - floorplan check in CI; placement picture
   * - R9
     - With ``scan_en`` at 1 the gate passes no edge in the timer, so AXI
       flops are untimed in ``shift`` and get no hold repair.
     - serious
     - ``shift`` defines no divided clock; the flow's constraints leave
       ``scan_en`` free; the gated branch is balanced within 30 ps.
     - sign-off timing in ``shift`` at both corners
   * - R10
     - Tap j in slot j means different offsets for ``TAPS`` 10 and 12.
     - minor
     - Slot s always means offset s - 6.
     - ``basic`` (word layout through the window and the lookup port)
   * - R11
     - A ``clk`` flop driving ``irq`` or an AXI output misses the 1.1 ns
       output delay by about 0.2 ns.
     - minor
     - Every AXI output and ``irq`` leaves an ``axi_clk`` flop.
     - sign-off timing
   * - R12
     - Arming during a calibration collides with the pass; a calibration
       without three windows runs on stale data.
     - minor
     - Both are refused with an error bit.
     - ``refusals``
   * - R13
     - A pass cannot be seen starting at the ports.
     - minor
     - ``pass_cycles`` is timed between pass-done edges at ``irq``.
     - ``workload`` FIGURE lines
   * - R14
     - Port budgets left out clock-to-output, setup and OCV; the product
       stage with the error fan-out is too long; the scan chains have no
       margin; 4 KB of address space cannot map the 8 KB table.
     - minor
     - Budgets restated; a broadcast register for each pair of slices; K
       fixed from the flop count with 10% to spare; indirect table access.
     - placement timing report; scan chain check
   * - R15
     - A lookup and a commit to one index in the same cycle are not defined
       at any port.
     - minor
     - The order follows the edge that loads the lookup index register
       against the write edge.
     - ``basic`` and ``workload`` (lookups of the committed index around the commit)
   * - R16
     - The plan exported the M7 reservation stripes as obstructions in the
       block LEF, so the SoC could use none of the reserved tracks, and power
       via stacks could sit in the stripes.
     - serious
     - The stripes are routing blockages inside the block only; the LEF
       obstructs the M7 that the block uses, and the grid keeps its via
       stacks out of the stripes.
     - ``make check-views``: no M7 shape of the hand-off LEF on a stripe
   * - R17
     - Skipping D ``det_valid`` cycles misaligns the decisions after a gap in
       ``fe_valid`` before the window, and stores decisions of other-tag
       cycles.
     - serious
     - D is counted in ``clk`` cycles: each main-sample store is delayed by D
       cycles and the decisions that arrive with it are stored.
     - ``detector`` with gaps and other-tag cycles
   * - R18
     - The AXI reset opened the clock gate, so ``irq`` fell on a ``clk``
       edge that is not an SoC AXI edge, on a path no timer checks.
     - serious
     - The gate has no reset term; the synchronized AXI reset is held until
       two ``axi_clk`` edges have passed.
     - ``resets``; four-state reset simulation
   * - R19
     - A registered ``axi_clk_en`` marks the cycle after an AXI edge, so a
       level that rises on that edge is dropped before the AXI side samples
       it.
     - serious
     - The register file's phase marker is the ``axi_clk_en`` port itself.
     - ``axi_phase``
   * - R20
     - A table clear started before a calibration stalls its word read past
       the pass budget, and a clear during a fit lets a worse word commit.
     - serious
     - Table clear and calibration refuse each other; table commands are
       refused while another runs.
     - ``refusals``
   * - R21
     - A reset of one domain alone leaves a register-file response waiting
       for the next AXI read, or a short core reset is never seen by the
       slave and the read hangs.
     - serious
     - The register file drops requests and responses in AXI reset; a held
       flag shows every core reset to the slave, which answers with SLVERR.
     - ``resets``

Late change: tap-word parity
----------------------------

The parity section of the plan was reviewed in the same way, against the requirements, the
plan and the tap table, register file and top level as built, for faults where the change
meets the rest of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A parity generator after the write mux puts a 255-input XOR tree (8 levels, about
       320 ps at SS) and a run to the second macro's pins behind a write path that had
       216 ps of slack at first placement. With the start cells locked the ECO can only size
       the new cells, and setup misses by 150 to 220 ps.
     - serious
     - Parity is computed one cycle ahead at each source and registered (window, candidate
       word, 0 for the clear), so bit 255 reaches the write mux as a registered bit.
     - ECO sign-off timing at SS; write-data paths to both table macros in
       ``runs/eco.rst``
   * - E2
     - Inserting only the changed registers' fan-in cones misses the generator, which ends on
       a macro pin. Bit 255 stays driven by the frozen logic, a commit of odd weight stores
       bad parity, the next lookup flags a good word, and ``PARITY_INVERT`` does nothing.
     - serious
     - ECO endpoints come from an equivalence compare over every compare point (registers,
       macro inputs, outputs), and the ECO stage fails unless the patched netlist is proved
       equal to the new RTL.
     - the proof in ``make eco``; sign-off ``rtl`` and ``equiv`` on the ECO; ``parity``
       (commits of both parities)
   * - E3
     - Checker trees on the macros' outputs add a load to all 256 read nets and 510 cells at
       the pin column, where global route is already one track over its derated capacity;
       the read path slows and incremental routing detours or leaves violations.
     - serious
     - The checker is fed from the read register and pipelined with registered partial
       parities west of it; no new cell starts in the pin column.
     - ECO global route and router DRC, and read-path slack, in ``runs/eco.rst``
   * - E4
     - A failing read in the cycle of the status bit's clear keeps the old index, so the new
       failure, from a one-time calibration read, is never reported.
     - serious
     - A failure in the clearing cycle loads index and kind afresh.
     - ``parity_races`` (a failing read in the cycle of the write-one-to-clear)
   * - E5
     - ``PARITY_INVERT`` applied at the table's grant rather than at the command: in a lookup
       burst that breaks the spacing rule the write lands after software cleared the bit,
       and good parity is stored, or the reverse.
     - serious
     - The bit is sampled when the command is taken, and ``TEST_CONTROL`` writes are ignored
       while ``TABLE_BUSY`` is set.
     - ``parity_races`` (``PARITY_INVERT`` toggled around a ``TABLE_WRITE`` in a
       rule-breaking burst)
   * - M1
     - Release 1.1 made at the read mux's output rips the data net of
       ``response_data_q[0]``, which runs M4 to M7, and the only address-0 decode nets also
       carry M5 to M7. The upper metal then changes, against a change in M1 to M4 only.
     - serious
     - Only nets whose wires lie wholly on M1 to M4 in release 1.0 are patched or tapped;
       only the touched nets are routed, on M2 to M4, and tapped nets keep every old wire.
       The metal stage lists each touched net's layers and stops before routing otherwise.
     - ``eco/metal_patch.py``'s report and ``metal_route``'s wire and layer checks in
       ``make metal``; sign-off ``frozen`` (``layers``, ``base_layers``) on release 1.1
   * - M2
     - ``response_data_q[0]``'s data input has about 40 ps of setup slack at SS; a spare XOR2
       there costs 35 to 51 ps and the wire to the nearest spare group, so setup fails.
     - serious
     - The patch point is chosen by release 1.0's routed slack: a patched net needs 100 ps
       (``metal_min_slack``), one or more stages upstream. Every path through a touched net
       must meet setup at SS and hold at FF as routed; a miss moves the patch point, never
       the base.
     - ``make metal`` (slack through every touched net, both modes, both corners); sign-off
       timing on release 1.1; before-and-after table in ``runs/metal.rst``
   * - M3
     - One committed ``views/`` can pass ``[[rebuilt]]`` for only one of release 1.0 and
       release 1.1, since a metal change alters the block's views.
     - serious
     - Each release keeps its own view set (``views/1.0``, ``views/1.1``), and each sign-off
       configuration compares its own.
     - ``make signoff`` of all three designs from one checkout
   * - M4
     - The plan said software cannot tell release 1.0 from the frozen design. It can:
       ``IRQ_ENABLE[5]`` and ``TEST_CONTROL`` are read-write only in release 1.0.
     - minor
     - ``ID`` is the supported check; the probe for release 1.0 is given as such.
     - ``doc/interface.rst`` (versions) and ``doc/integration.rst``
   * - M5
     - An unused spare input left on the tie-low makes a NAND2 or an OAI22 a constant 1.
     - minor
     - Unused inputs go to their non-controlling value; a NAND2's free input needs a spare
       inverter, which the patch script refuses to leave out.
     - the proof of the patched netlist before routing in ``make metal``; ``make
       check-metal-guard`` (planted spares with a free input)
   * - M6
     - If release 1.1 edits the shared flow settings, make rebuilds a release 1.0 that never
       became masks, and the frozen comparison still passes.
     - minor
     - The metal stage refuses to start unless the rebuilt release 1.0 DEF has the recorded
       checksum.
     - ``make metal-start``, seen to refuse a DEF with one byte added (``runs/metal.rst``)
   * - M7
     - The spare groups' tie nets are dont_touch, so the first input moved off a tie net
       stops the patch.
     - minor
     - The patch clears dont_touch on the used groups' tie nets and sets it again; spare
       cells, also dont_touch, are cleared for each move alone.
     - ``make metal`` (``metal_netlist`` log)

Release 2.0: the 1.2 GHz grade
------------------------------

The grade's section of the plan and its draft limits were reviewed by reading the
requirements, the plan, the draft limits and release 1.1's documents, run records,
constraints, settings and Liberty views. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Four pass stages read -100 to -150 ps at 833 ps as built for 1.0 GHz, and release 1.1
       already holds 6,713 um2 of cells where 54% of its placeable area allows about
       6,770 um2, so the drop-in outline could not be signed off at the specification's
       utilization.
     - serious
     - A trial first, in release 1.1's outline: built for speed, every stage met within 4% at
       placement, but the cells took 55.1% routed. The die grows 6.48 um in height, the pins
       keep edges and order.
     - ``make grade-trial``, ``runs/grade_trial.rst``; sign-off ``placement`` and
       ``frozen`` (pin order) on the grade
   * - G2
     - At 1.2 GHz the drop reads about 3.3% at the nominal bump placement and 3.55% at a
       corner of the 10 um square that the SoC was promised.
     - serious
     - M5 straps of the macros' own over the SRAMs, where the drop builds up; a corner over
       3% is a failure. With the straps the first pass still read 3.19% (VSS, nominal) and
       3.55% (a corner), so each SRAM's clock is gated while the macro is not enabled
       (``grade/sram_clock_gating.patch``, proved by ``make grade-check-gating``): at ``38de2c3`` 1.94% and
       1.66% nominal, at most 2.13% and 1.83% at the corners.
     - sign-off ``ir`` at the nominal feed; the four corners by ``--only power,ir`` runs in
       ``runs/grade_power_grid.rst``
   * - G3
     - The draft gave ``axi_clk_en`` the 50% default where the SoC was told 500 ps.
     - serious
     - A named 500 ps limit; the path is its own design step and stays the port.
     - sign-off ``sdc`` and ``slack`` in ``func``; the path at each stage in
       ``runs/grade_trial.rst`` and ``runs/grade_first_pass.rst``
   * - G4
     - The grade's settings in the shared settings would change the released DEFs, and
       release 1.1's metal stage would refuse to start.
     - serious
     - ``grade/settings.tcl``, ``constraints/grade_*.sdc`` and ``tools/synth_1g2.tcl``,
       which the released builds never read; new flow options default to the released
       behaviour.
     - the released final DEFs rebuilt byte for byte (release 1.0's checked by
       ``make metal-start``); ``make signoff`` of all four designs
   * - G5
     - CI would pass 20 minutes with the grade's synthesis and early sign-off added.
     - minor
     - Independent CI steps run side by side; the grade's bench is release 1.1's and runs once.
     - CI run time in ``runs/ci.rst``
   * - G6
     - ``cells = 100000`` admits 150,000 synthesized cells against 50,000 planned.
     - minor
     - Kept, as on every level.
     - sign-off ``size``
   * - G7
     - The reset bound of 500 ps is 60% of 833 ps.
     - minor
     - The grade's reset constraints bound it at 416 ps, half its period.
     - sign-off ``constrained``
   * - G8
     - A new clock tree changes the latency that the SoC matches.
     - minor
     - Measured on the grade's layout and given in the integration notes.
     - ``doc/integration.rst``, release 2.0's clock latency table
   * - G9
     - Release 2.0 reads ``ID`` 2 like release 1.1.
     - minor
     - Kept: function and registers are release 1.1's.
     - the locked bench's ID check in the grade's sign-off

Release 2.0's hand-off
----------------------

The grade's documents and grid were reviewed again before its release, by reading only; no
flow ran for the review itself. Each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The README had grown to about 24,000 characters, with the CI step table, each
       release's history and the hand-off checksums, so a reader could not find what is
       closed and what is open.
     - minor
     - A short README: the design, one picture, one target table of the four designs with
       the run of each column, building and testing, closed and open. The CI record moved to
       ``runs/ci.rst``, the designs, their history and the hand-off list to
       ``doc/releases.rst``, and each release's checksums to its record.
     - the README of the release commit; ``runs/ci.rst``, ``doc/releases.rst``,
       ``runs/release11.rst``, ``runs/release20.rst``
   * - H2
     - The grade's M5 straps over the SRAMs, every 1.35 um, were sized before the clock
       gating took most of the macros' clock power, and they take M5 tracks over the macros
       where the capture words and the error cross to the correlator array.
     - minor
     - Measured with a layout without them: they keep 0.07 points of drop on VDD and 0.19 on
       VSS at the nominal feed and take 42.7% of the M5 tracks over the macros, of which the
       signals need 16.5% of the rest. Kept, since the layout routes clean and meets timing
       with them.
     - ``make grade-no-straps`` (sign-off ``power`` and ``ir``), ``scripts/m5_over_macros.py``;
       ``doc/plan.rst``, ``runs/grade_power_grid.rst``
   * - P1
     - Outside a pass the capture unit steps the side read positions on every cycle and the
       aligner reloads its heads from the last window word, so the delay lines, products and
       aligner (about 2,490 flops) change on every edge, and the accumulators and steps
       (about 1,080 flops) also load in baseline and replay passes. A gate must pass every
       edge at which its register changes, so gating alone would save about 2.5 mW of the
       4.8 mW that 66.0 mW needs.
     - serious
     - Data holds first: positions step only while reading; heads, stages, lines and
       products load only with their stage's valid; broadcast copies, correlator products,
       sums and steps only in fit passes; the replay count only in baseline and replay
       passes. Then 5,444 flops are gated, 34.6% of them clocked on the workload, weighted
       by flops. The goal stays 66.0 mW.
     - sign-off ``power`` and ``goals`` on the routed layout (``runs/lp_signoff.rst``); the
       bank table, estimate against measured (``runs/lp_power.rst``)
   * - P2
     - A proof that each gate passes every needed edge checks one direction only. A tap gate
       enabled by reset, tap load or step cycle without the fit pass passes it, yet at the
       end of the replay pass the step cycle comes, and without the mux the taps would take
       a step from the replay's correlations and the commit would store a word that was
       never replayed.
     - serious
     - The gate proof compares the gated RTL with the same RTL with each gate replaced by its
       enable mux, register by register from reset, so that a missing and an extra edge both
       fail, with a planted fault of each kind. Gates wider than their load condition (taps,
       replay counts, register file, capture pack and strobe) keep their muxes. The data
       holds have miter proofs of their own against release 2.0's units.
     - ``make lp-check-gates`` and ``make lp-check-holds``, each seen to fail on its planted
       faults; the locked bench on the patched sources
   * - P3
     - Release 2.0's worst setup path runs from ``axi_clk_en`` into the register file
       (+14.4 ps). Gating the register file with enables built from that port would put the
       port on gate enable pins, timed 40 to 60 ps earlier than the flops, and gated leaves
       earlier than release 2.0's would also cut the path. An AXI-only reset missing from the
       enable would leave ``ack_toggle_q`` stale.
     - serious
     - No input port reaches a gate enable. The register file keeps the muxes that
       ``axi_clk_en`` takes part in and shares one gate enabled by the AXI request registered
       a cycle ahead, the core reset, the AXI reset and the table read return. Its flops
       arrive at 291 to 307 ps at SS against 262 to 280 ps in release 2.0.
     - sign-off ``slack`` in ``func`` at SS (``runs/lp_signoff.rst``); the enable paths at
       placement and routed (``runs/lp_trial.rst``, ``lowpower/enable_paths.tcl``); the
       locked bench's ``resets`` test
   * - P4
     - Dropping the muxes of about 1,400 gated flops takes out about 140 um2, so utilization
       falls from 52.4% to about 51.5%.
     - minor
     - No change planned. In fact the gates, their copies and the extra hold buffers took
       utilization up to 53.1%, still within 52 +/- 2, so the die keeps its outline.
     - the project's utilization check (``make lp-check-final``)
   * - T1
     - The SRAM clock gate proof lists only the three old wrappers and its monitor has no
       256-bit macro, and release 2.1's gate proof stubs have none either. Left as they are,
       the proofs pass on a wrapper that is no longer built, or stop at elaboration, and both
       belong to released designs.
     - serious
     - Release 3.0 keeps its own copies in ``table256/proof``: the SRAM gate proof on its
       wrappers with a 256-bit monitor and both of release 2.0's planted faults in the new
       wrapper, and the tap table's register gate proof with a 256-bit stub, with a dropped
       and an added edge planted. Release 2.0's and 2.1's proofs are unchanged.
     - ``make t256-check-sram-gates`` and ``make t256-check-gates``, each seen to fail on its
       planted faults; both in CI
   * - T2
     - A miter of the one-macro and two-macro table units with the bench's macro models starts
       from two independent uninitialised arrays, so the first lookup of an unwritten index
       differs on a correct design, and 131,072 bits of array state are beyond what the
       project's proofs have finished.
     - serious
     - Stand-ins whose read word is a fixed function of the accesses so far (each enabled
       edge rotates the read register and adds the write data, address and write enable), the
       256-bit one equal to two 128-bit ones side by side. A memoryless stand-in would hide a
       fault on the write side, since the unit loads its read registers only after reads. The
       planted fault swaps two bits between the halves on the write side only.
     - ``make t256-check-table``, seen to fail on its planted fault; in CI
   * - T3
     - A mirrored macro with a write register would write at edge n+2 a commit granted in
       cycle n while a lookup in cycle n reads at n+2, so either the lookup waits or it
       returns the old word, and the read and parity registers would cross back over the
       macro.
     - serious
     - The macro stands R0 with its pins west, and no register stage is added on either side,
       so every access happens at release 2.1's edge.
     - ``make t256-check-table``; the locked bench's ``commit_race`` and ``lookup_rule`` cases
       (sign-off ``bench``, ``runs/t256_signoff.rst``)
   * - T4
     - The new macro has 512 data pins at 0.144 um in one 76.5 um field where each old macro
       had 256 at 0.288 um, the 768 read-side flops line up along one field, the column
       already ran a track over its derated capacity at half this density, and a channel
       sized by pin count takes the whole 30 um beside the main-track capture block.
     - serious
     - The track budget in ``doc/plan.rst`` (at most 143 wires along the field, 4.1 um of
       derated M3 and M5) sizes a 6 um channel. The read, stored and lookup registers are
       placed along the macro's 84 um before global placement, and the macro stands as low as
       the bands allow, where the trial's global route had no overflow.
     - the trial's global route (``runs/t256_trial.rst``); sign-off ``routing`` and ``drc``
   * - T5
     - An outline derived afresh at 52% gives about 27,644 um2, over the goal of at most
       27,420 um2.
     - serious
     - Release 2.1's outline is kept; the die would shrink in height only below 50%.
       Utilization is 51.5% once routed.
     - sign-off ``goals``; the project's utilization check (``make t256-check-final``)
   * - T6
     - Without ``[frozen]`` nothing checks that the other pins keep their order, and two M4
       lookup pins would lie over the new macro's obstruction.
     - minor
     - ``[frozen]`` from release 2.1's final DEF keeps the outline and the order of every pin.
       The east pins keep their order and move along the macro's edge, all on M6, so no pin
       lies over the obstruction on M4.
     - sign-off ``frozen`` (``runs/t256_signoff.rst``)

Release 3.1: release 3.0 in release 1.1's slot (withdrawn)
----------------------------------------------------------

Two plans to put a 1.2 GHz release into release 1.1's slot were reviewed by reading the
requirements, the plan and the run records of releases 2.0, 2.1 and 3.0. The first, with release
2.1, was withdrawn on review before any run (A1 to A6). The second, with release 3.0, was
withdrawn after its first step measured the lever short of its mark (C1 to C6,
``runs/compact_reorder.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The budget needs at most 6,902 um2 of routed cells (54% of 12,782.7 um2) against
       release 2.1's 7,203.5 um2. Release 2.0's netlist alone routed at 7,037.4 um2 (55.1%) in
       that outline, so recovering every hold and tree buffer that release 2.1 added still
       leaves about 130 um2. Downsizing has little room at +1.3 to +2.5 ps in the pass stages,
       and an SLVT to LVT swap frees no area.
     - serious
     - The job is withdrawn. Release 2.1 stays in release 2.0's slot.
     - no run; the grade's trial in release 1.1's outline (``runs/grade_trial.rst``, routed
       55.1%)
   * - A2
     - Gate copies driving their flops directly cannot be balanced by the tree builder, and an
       unbuffered gate on 19 flops already broke the slew limit.
     - serious
     - Withdrawn with the job.
     - no run
   * - A3
     - Chains stitched before placement cannot see the gate copies and leaf buffers, which
       exist only in the tree stage, so stitching by clock returns at best release 2.0's count.
     - serious
     - Withdrawn with the job. C2 takes the reorder into the tree stage.
     - no run
   * - A4
     - A checker of the held banks cannot be part of the signed-off bench, which may not reach
       inside the design, so the data-hold mutants of release 2.1 cannot be caught at the ports.
     - serious
     - The two survivors stay listed as release 2.1 lists them.
     - release 2.1's record of mutants (``runs/lp_signoff.rst``)
   * - A5
     - A die grown between 222.48 and 228.96 um fits neither release 1.1's slot nor release
       2.0's, and release 1.1's bump feed no longer matches its straps.
     - serious
     - Withdrawn with the job.
     - no run
   * - A6
     - The plan counted 327 gate copies where 311 are register copies, the clock latency
       differs from release 1.1's (278.8 against 255.6 ps), and one RTL rule both allowed and
       forbade removing a register.
     - minor
     - Withdrawn with the job.
     - no run
   * - C1
     - The plan took a 61 um2 saving from the slot by comparing release 2.0 at 15 ps of hold
       margin with its slot trial at 10 ps. At the same margin the taller die routed 7,031.4
       um2, so the slot saves nothing and release 3.0 lands near 7,062 um2 (54.6%).
     - serious
     - The budget says so (``doc/plan.rst``, release 3.1), and a lever of at least 80 um2,
       measured on release 3.0's own floorplan, is the first step's pass mark.
     - ``runs/compact_reorder.rst``: 66.6 um2 measured, so the job is withdrawn
   * - C2
     - A reorder by register gate at the stitch cannot see the 311 gate copies and the leaf
       buffers, and a gate's flops span the array.
     - serious
     - The chains are reordered inside the tree stage by shared leaf net, within each chain's
       strip, and the gain counts only as measured, by hold buffers per link kind.
     - ``runs/compact_reorder.rst`` (hold buffers on links within and across leaves, and by
       the level at which the leaves part)
   * - C3
     - With release 1.1's pins and release 3.0's M6 and M8 strap offsets, a pin on M6 lies on
       a strap, so routing and the shorts check would fail late.
     - serious
     - Release 1.1's strap offsets go with its pins, and the floorplan stage stops when a pin
       from another design's DEF lies within 0.1 um of a supply strap.
     - the floorplan stage's stop, seen to stop with the grade's M6 offset
       (``runs/compact_reorder.rst``); releases 2.0, 2.1 and 3.0 pass it unchanged
   * - C4
     - Release 3.0's ``table_offset`` of -13.44 um puts the macro below the bands' floor in the
       shorter column.
     - minor
     - The plan gives about -10.2 um (59.04 um), with the channel width and the register
       placement as alternatives.
     - no run: the job was withdrawn before its trial
   * - C5
     - CI beside a release build already took 20 min 41 s, and a seventh design adds more.
     - minor
     - Release 3.1 would join CI only with its full pass, and CI's time is measured on a
       clean clone alone.
     - ``runs/ci.rst``
   * - C6
     - Locking the level's limits before the trial leaves a locked file for a level that may
       be withdrawn.
     - minor
     - The limits are locked only once the trial passes.
     - no limits were locked, since the job was withdrawn before its trial

The AXI handshake
-----------------

A fault of the AXI slave, in every design from the frozen one to release 3.0, and its mend from
release 1.1 on. The frozen design and release 1.0 keep their slave.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The slave hands a write to the register file at the edge at which it raises ``awready``
       and ``wready``, one ``axi_clk`` cycle before the W handshake. An AXI reset in that
       cycle drops the master's valids before the synchronized reset reaches the register
       file, and the write is still performed, although the master never completed it.
     - serious
     - From release 1.1 on the slave hands a transfer over at the edge of its handshake, and
       its raised readies count as busy, so a transfer whose valids fall first is dropped
       with no response. The register file takes each request one ``axi_clk`` cycle later.
     - the bench's ``axi_reset_cut`` run
