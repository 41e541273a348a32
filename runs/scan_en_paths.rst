scan_en in the layout flow
==========================

The flow's constraints leave ``scan_en`` free, so that the clock gate passes edges in the
timer and shift paths through the AXI branch get hold repair. Free, it is an input on
``clk`` with the default half-cycle budget (500 ps, minimum 0). Through ``rst = ~stage2 &
~scan_en`` it reaches every synchronous reset, and it drives every scan enable (6,223 SE
pins), the clock gate's test enable and the SRAM chip enables. In both sign-off modes it
is a constant (0 in ``func``, 1 in ``shift``), and on the tester it changes only between
test phases, on the 10 ns shift cycle.

Decision
--------

Since commit ``239973e`` the flow's SDC (and only that one) gives the paths from
``scan_en`` ten core cycles for setup and puts their hold check back to the launching edge::

   set_multicycle_path -setup 10 -from [get_ports scan_en]
   set_multicycle_path -hold -end 9 -from [get_ports scan_en]

The reason is written above the lines in ``constraints/atic_flow.sdc``. The sign-off modes
hold ``scan_en`` by case analysis and have no such exception.

The first form of the hold line (``-hold 9`` without ``-end``) counted the nine cycles of
``clk`` back from the ``axi_clk`` setup edge, which left a required hold time of about 9 ns
on the AXI registers' scan enables. The first clock-tree run then showed hold WNS
-8,722 ps at ``u_axi_slave.req_wdata_q[18]/SE`` and put in 1,402 useless hold buffers. With
``-end`` the hold check of every endpoint falls on the launching edge.

Effect
------

The commit message of ``239973e`` says that without the exception the tree asked for about
1,200 more hold buffers. That figure came from the run with the wrong hold form above and
is not right. Measured at commit ``557e295`` with and without the two lines, clock tree stage
of the same flow:

===================================== ================= ==================
figure (after clock tree and repair)  without exception with exception
===================================== ================= ==================
hold buffers put in                   314               367
buffers and inverters of scan_en      426 (43.0 um2)    304 (35.8 um2)
setup WNS, ps                         +16.9             +17.5
cell area, um2                        6,600             6,580
===================================== ================= ==================

After the tree the port budgets count from the mean clock arrival, so ``scan_en`` with a
0 ps minimum delay already arrives after the clock at the registers, and hold is met
without the exception. What the exception saves is the timing-driven buffering of the
``scan_en`` net for a 1 GHz budget that no mode needs: 122 cells. The hold buffer counts
differ by the placement, which the changed constraints also move. The exception is kept.
