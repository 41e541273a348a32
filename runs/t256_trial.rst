Release 3.0: trial through global route
=======================================

Release 3.0's patched sources (commit ``cf46cec``) were synthesized against the grade's
constraints at 833 ps and laid out through global route in release 2.1's outline, with the
tap table's macro R0 flush with the east edge, the read, stored and lookup registers placed
along it before global placement, and a soft blockage west of its halo
(``make t256-flow-global-route``, 8 threads). Four floorplans were tried, each in a build
folder of its own (``T256=build/t256_NAME`` with ``T256_TABLE_OFFSET`` and
``T256_TABLE_CHANNEL``): the macro in the middle of the column or as low as the bands allow,
each with the channel of the track budget (6 um) and with 4 um. Slack is the flow's own at SS
in functional mode, with propagated clocks and global-route wires. The paths and the markers at
the pin field come from ``table256/trial_paths.tcl``.

Synthesis
---------

Synthesis gave 39,655 cells and 6,225 registers (release 2.1: 40,763 and 6,225). Three stored
word registers (bits 253 to 255) are never read and are left out, as in release 2.1. The first
attempt read no constraints, because the synthesis reads an SDC only from its own folder and
the first release 3.0 SDC sourced the grade's from another. The SDC files now stand beside the
grade's in ``constraints/``.

Global route
------------

The pass mark is no overflow at the pin field after the global router's own iterations, with
the flow's 25% derating on every layer. The field here is the macro's height, from 8 um west of
the register strip to the macro's edge.

=========================== ========== ========== ========== ==========
figure                      middle, 6  low, 6     middle, 4  low, 4
=========================== ========== ========== ========== ==========
macro, um from the bottom   72.48      59.04      72.48      59.04
overflow, tracks (edges)    4 (4)      0          17 (17)    0
overflow at the pin field   1          0          0          0
tightest area               103%       98%        106%       92%
worst setup at global route +9.4 ps    +8.7 ps    +8.7 ps    +0.4 ps
cell area                   7,076 um2  7,056 um2  7,093 um2  7,217 um2
utilization                 51.6%      51.5%      51.8%      52.7%
=========================== ========== ========== ========== ==========

In the middle of the column the overflow lay between the decision macro and the register
strip, at 64 to 71 um across and 109 to 168 um up: the logic that release 2.1 placed in the
47 um between the capture block and the tap column now has 20 um there, beside the strip and
the channel. At the lowest place the macro ends at 143 um, the east edge above it takes that
logic, and no edge overflowed. A 4 um channel overflowed by 17 tracks in the middle, just west of the registers, where the
budget leaves no margin (4.1 um at the full derated capacity of M3 and M5), and at the lowest place it
routed but cost 8 ps of setup and 160 um2 of cells against 6 um. The macro stands at the lowest
place with the 6 um channel.

Paths at the low place with 6 um
--------------------------------

===================================== ========== ================================================
path                                  slack      worst
===================================== ========== ================================================
lookup index to its register          +138.8 ps  ``lookup_index[2]``
lookup register to the macro address  +170.0 ps  from ``commit_pending``
macro read to the read word           +498.1 ps  ``rd_out[250]``
macro read to the stored word         +499.2 ps  ``rd_out[250]``
read word to the lookup word          +214.4 ps  from the core reset
lookup word to its pins               +94.8 ps   ``lookup_word[169]``
read word to the partial parity       +207.0 ps  ``partial_parity[1]``
partial parity to the flag            +224.6 ps  ``parity_fail_q``
write data to the macro               +200.3 ps  from ``commit_pending``
enables to the macro                  +232.3 ps  from ``commit_pending``
===================================== ========== ================================================

The tap table's paths all keep more than 90 ps. The worst paths of the block are the pass
stages, as in release 2.1: the correlator slices at +9.4 ps, ``axi_clk_en`` into the register
file at +10.0 ps and the tap update at +10.8 ps (middle place), and the same stages at +8.7 ps
at the low place. The channel keeps 504 um2 beside the macro free of the placer's logic, and
utilization at global route is 51.5%, against release 2.1's 53.1%, because the one
macro's halo takes less of the core than the two macros' did.

Not run
-------

The trial ran no clock tree of its own beyond the flow's stage before global route, no detailed
route and no sign-off. The middle place's reports were overwritten by the first full pass in
``build/table256``, and its figures above are from the trial's logs as read at the time.
