TAPS trial synthesis
====================

The first full synthesis was run at every accepted tap count, from the RTL at commit
``e9234a4``, at the slow corner with the flow's constraints (``make synth TAPS=N``).
The flow's netlist is flat. A second build of each size kept the units apart in cell
names (``hierarchy=units`` of the synthesis script) to count cells by unit; it comes out
7 to 11% larger, so its counts show shares rather than the flow's totals.

==== ============ ========== ==================== =====================
TAPS cells (flat) registers std-cell area (um2)   cells, units kept
==== ============ ========== ==================== =====================
8    30,093       4,975      4,025                32,181
9    32,334       5,273      4,349                35,100
10   35,146       5,621      4,737                38,409
11   37,352       5,919      5,087                41,563
12   40,052       6,227      5,444                44,507
==== ============ ========== ==================== =====================

The area leaves out the 15 macros (11,587 um2). Each tap adds about 2,490 cells and
300 registers. Every size met the 1 ns clock by the synthesis estimate, with 1 to 4 ps
to spare.

Cells by unit, units kept apart:

====================== ======== ========= =========
unit                   TAPS 8   TAPS 10   TAPS 12
====================== ======== ========= =========
u_correlator_array     17,836   22,586    27,272
u_tap_update           3,804    4,781     5,816
u_capture              3,288    3,299     3,283
u_aligner              2,029    2,374     2,616
u_tap_table            1,813    1,898     1,935
top level              1,426    1,514     1,684
u_registers            1,295    1,260     1,206
u_sequencer            252      239       248
u_axi_slave            225      240       229
u_replay               206      211       211
reset sync, clock gate 7        7         7
====================== ======== ========= =========

Decision
--------

TAPS = 12 comes nearest to 50,000 cells (40,052 flat, 47,683 after scan and placement
repair), so the block is built at 12 taps. It has 6,223 scan flops (every register but
the four synchronizer stages). With no chain above 250 flops less 10%, that is 227,
K = 28 chains are needed (222 flops each at most), not the 26 first estimated. The RTL's
defaults, now TAPS = 10 and SCAN_CHAINS = 26, are to become 12 and 28; until then the flow
is run as ``make place TAPS=12 SCAN_CHAINS=28``.
