First placement
===============

The RTL at commit ``e9234a4``, at 12 taps and 28 scan chains (``make place TAPS=12
SCAN_CHAINS=28``), went through synthesis, floorplan, power grid, scan swap, a first
global placement, the scan stitch and timing-driven placement with repair. The whole flow
took under a minute on 8 threads.

Sizes
-----

Synthesis gave 39,977 cells, 6,227 of them registers, and 5,462 um2 of standard cells.
The floorplan measured 5,698 um2 from the cells' outlines and took 1.3 times that over 52%,
14,244 um2, for the placeable area, plus 14,591 um2 of macros with their halos. The core
is 120.1 um wide and 239.8 um high. The six channels are 8 um wide, and the bands end
17.5 um short of the tap-table column.

Scan swapped 6,223 flops (all but the four synchronizer stages) and stitched them in 28
chains of at most 223. After placement the design has 47,683 cells and 6,549 um2, 46.1% of
the placeable area, with 8.5% of the cells SLVT. The clock tree and hold repair are still
to come.

Timing
------

In functional mode, with ideal clocks and wires estimated from placement, setup WNS is
+24.0 ps and TNS 0. Hold is -3.4 ps before the tree. The correlator slices' multiplier
stage was read first, as the plan asks:

==================== ====== ========= ====== ==================================================
stage                ends   WNS (ps)  depth  worst path
==================== ====== ========= ====== ==================================================
filter products      864    +24.4     17     ``u_tap_update.tap[1].value[9]`` to
                                             ``slice[1].u_slice.upper_product0[16]``
correlator products  864    +26.4     20     ``u_correlator_array.lower_line[84]`` to
                                             ``slice[9].u_slice.lower_correlation1[16]``
filter sum           160    +24.0     22     ``slice[0].u_slice.lower_product1[3]`` to
                                             ``u_aligner.group[0].partial1[19]``
==================== ====== ========= ====== ==================================================

The correlator product path arrives at 907 ps: 72 ps from the clock to QN, then 835 ps of
logic, where the plan sized each stage for 700 ps. The multiplier's recoding of one operand
lies inside the stage (an inverter, an XOR and an OR with fan-outs of 3, 8 and 15 lead the
path, 140 ps together). Recoding in the register before the stage, as the plan allows for
the error broadcast, would take most of that out. Nothing was tuned for this run.

Worst setup path of each unit, by the unit of its endpoint (``build/flow/reports/place_func.txt``)::

   u_aligner.group[*]               24.0  22  u_correlator_array.slice[0].u_slice.lower_product1[3] -> u_aligner.group[0].partial1[19]
   u_correlator_array.slice[*]      24.4  17  u_tap_update.tap[1].value[9] -> u_correlator_array.slice[1].u_slice.upper_product0[16]
   u_aligner                        34.6  15  u_aligner.decision_previous[1] -> u_aligner.target_residual0[9]
   u_tap_update.tap[*]              64.1  20  u_tap_update.tap[10].value[0] -> u_tap_update.tap[10].value[6]
   u_registers                     104.9   8  axi_clk_en -> u_registers.window[58]
   (ports)                         142.0   3  u_capture.window[1].pack[24] -> scan_out[25]
   u_capture.window[*]             213.7  12  u_capture.track_in[0] -> u_capture.window[2].pack[50]
   u_tap_table                     215.8   9  u_tap_table.clear_active -> u_tap_table.u_ram_table_1.u_macro/wd_in[3]
   u_capture                       237.8   9  u_capture.lower_select[3] -> u_capture.lower_high[19]
   u_replay                        247.5  16  u_replay.disagreements[0] -> u_replay.count[13]
   u_sequencer                     254.7  16  u_replay.replay_value[1] -> u_sequencer.outcome_q[0]
   u_axi_slave                     359.9  10  u_registers.core_reset_flag_q -> u_axi_slave.req_address_q[3]

With scan_en free, as the flow times it, WNS is the same, and the paths from scan_en
through its buffer tree keep 45 ps or more of the half-cycle budget.

Checks
------

The floorplan check passed all eleven items, and ``signoff run --early`` on the placed DEF
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.
Not yet checked: clock tree, routing, extracted timing, hold at the fast corner, IR drop.
The margin of 24 ps at ideal clocks is thin for what the tree's skew and OCV on the clock
network will take; the multiplier stage is the first place to look when it is built.
