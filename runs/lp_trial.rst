Release 2.1: trial at placement
===============================

The first version of release 2.1's patch (commit ``b67ae8a``: data holds and 59 register
clock gates, the lookup word's among them) was synthesized against the grade's constraints at
833 ps and placed in release 2.0's floorplan with ``make lp-place`` (8 threads). Slack is the
flow's own at SS in functional mode, wires estimated and clocks ideal at placement, extracted
and propagated once routed. The gate enable paths and the ``axi_clk_en`` paths into the
register file come from ``lowpower/enable_paths.tcl``.

Synthesis and placement
-----------------------

================================ ================ ================
figure                           release 2.0      trial
================================ ================ ================
cells after synthesis            41,813           41,637
registers                        6,222            6,225
cells, placed                    50,821           49,889
cell area, placed                6,851.8 um2      6,786.3 um2
utilization, placed              50.5%            50.1%
SLVT share, placed               11.3%            9.4%
worst setup, placed              +7.3 ps          -3.9 ps
================================ ================ ================

The three new registers are ``line_run``, ``strobe_busy`` and ``request_seen``. The enable
muxes that the exact gates drop took out 65 um2, about what the plan expected.

Enable paths
------------

At placement every gate enable met with at least 252 ps to spare. The latest are the fit
pass flag's, from ``u_sequencer.pass_kind_q[0]`` to the correlator and accumulator gates of
the slices at the far ends of the array (504 ps of arrival), and the core reset's into the
strobe and register file gates (351 ps). After the tree the enable pins are timed against
the gates' own clock arrival, which is earlier than the registers' by the gated branch. On the
routed layout of the closure the worst met with 138 ps to spare (``u_registers.u_register_gate``
from ``u_tap_table.table_read_valid_q``).

``axi_clk_en`` into the register file
--------------------------------------

================================ ================ ================
worst ``axi_clk_en`` path        release 2.0      trial
================================ ================ ================
placed                           +11.8 ps         -3.9 ps
after the clock tree             -11.6 ps         -4.4 ps
register file clock pins after   272.5 to         311.7 to
the tree, SS                     288.5 ps         318.0 ps
================================ ================ ================

The path is the port, the AND with the pending request and the enable mux of each register,
as in release 2.0, and the gates do not touch it. Its placed slack came out 15 ps worse in the
trial with the same logic (the placement differs); after the tree it is 7 ps better, because
the register file's flops on the gate's branch are clocked later than in release 2.0. None arrives earlier than in release 2.0, so the path keeps what the
tree gives it (design review P3). Repair closed it in both releases once routed.

Power estimate
--------------

``make lp-trial-power`` (the stage's netlist, the workload simulated on it for its activity,
and the timer's power at TT with estimated wires, each SRAM counted as sign-off counts it)
could not be completed for this version before its layout was replaced by the closure's. On
the closure's clock tree stage (``3fd21ed``) against release 2.0's, it read:

=============================== ============ ============
group (flow, TT, workload)      release 2.0  release 2.1
=============================== ============ ============
registers                       11.78 mW     6.10 mW
logic                           9.30 mW      7.85 mW
clock tree and clock gates      4.24 mW      4.21 mW
SRAMs (views and specification) 45.97 mW     45.97 mW
total                           71.30 mW     64.14 mW
=============================== ============ ============

Each netlist simulation took about 25 minutes on one thread. The routed layouts read 71.17 and
64.14 mW by the same estimate with extracted wires, 0.5% above sign-off's figures.
