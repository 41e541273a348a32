Release 2.1: measurement
========================

Before the patch was judged we measured where release 2.0's power goes and how often each
register group loads on the workload.

Power of release 2.0
--------------------

``signoff run signoff/atic_1g2.toml --only power -j 2`` on release 2.0's routed layout (final
DEF ``285cb33d6fdac455...``, rebuilt from ``070e584``; 453 s) read 70.80 mW on the workload at
TT, over 75,058.5 ns at 0.833 ns a cycle:

================================ ================
group                            release 2.0
================================ ================
SRAMs (views and specification)  45.97 mW
registers                        11.66 mW
logic                            9.10 mW
clock tree                       4.07 mW
total                            70.80 mW
================================ ================

Its instance table gives each flop's power. The flops of the banks that release 2.1 gates
draw 10.39 mW, between 1.4 uW (a flop whose data rarely changes, nearly all of it the clock
pin) and 3.0 uW (the broadcast copies, which change on most edges).

Load share of the banks
-----------------------

``make lp-banks`` runs the workload on release 2.0's RTL and on release 2.1's (the sources of
``3fd21ed``) with a monitor of every gated bank and SAIF output, 4 threads, about 35 s. Its
table (``build/lowpower/measure/banks.txt``):

::

   Gated banks of release 2.1 on the workload, against the same registers in release 2.0 (RTL)

   The window runs from the first clock edge after power-up at which the core's synchronized
   reset (rst) is low, through the last edge before the bench finishes. A pass runs from the
   first cycle in which capture's reading is set through the cycle in which pass_done is set.

   release  first edge   cycles  in reset  passes  in passes  outside
   2.0              16    90231         0      15      61725    28506
   2.1              16    90231         0      15      61725    28506

   clocked: cycles in which the gate's enable is set in 2.1, and their share of the window.
   loads: share of cycles in which the registers' load condition is set in 2.0. changes: share
   of cycles in which any of the bank's registers changes (monitor). toggles: toggles per bit
   and cycle (SAIF).

   gate instance (copies)                                       flops  bits  clocked  clocked  changes toggles    loads  changes toggles
                                                                  2.1   RTL   cycles      2.1      2.1     2.1      2.0      2.0     2.0
   -------------------------------------------------------------------------------------------------------------------------------------
   u_capture.window[0].u_pack_gate                                 74    74     8753   9.70%    9.08%   0.039    9.08%    9.08%   0.039
   u_capture.window[1].u_pack_gate                                 74    74    17477  19.37%    9.08%   0.039    9.08%    9.08%   0.039
   u_capture.window[2].u_pack_gate                                 74    74    26193  29.03%    9.08%   0.039    9.08%    9.08%   0.039
   u_capture.u_strobe_gate                                        167   167     9007   9.98%    9.93%   0.017  100.00%    9.93%   0.017
   u_capture.u_main_return_gate                                    64    64    15360  17.02%   17.02%   0.085   17.02%   17.02%   0.085
   u_capture.u_decision_return_gate                                32    32     3840   4.26%    4.26%   0.021    4.26%    4.26%   0.021
   u_capture.u_upper_return_gate                                  128   128    15420  17.09%   17.03%   0.085   17.09%   17.03%   0.085
   u_capture.u_lower_return_gate                                  128   128    15420  17.09%   17.05%   0.085   17.09%   17.05%   0.085
   u_aligner.u_head_gate                                           32    32    61575  68.24%   68.19%   0.335  100.00%   68.96%   0.337
   u_aligner.u_select_gate                                         18    18    61440  68.09%   68.09%   0.337  100.00%   68.25%   0.338
   u_aligner.u_target_gate                                         24    24    61440  68.09%   68.08%   0.310  100.00%   68.25%   0.311
   u_aligner.u_partial_gate                                       108   108    61440  68.09%   68.09%   0.248  100.00%   69.03%   0.250
   u_aligner.u_sum_gate                                            52    52    61440  68.09%   68.09%   0.255  100.00%   69.01%   0.256
   u_aligner.u_error_gate                                          22    22    61440  68.09%   68.08%   0.343  100.00%   69.01%   0.348
   u_aligner.u_broadcast_gate                                     120   120    28672  31.78%   31.76%   0.158  100.00%   68.97%   0.348
   u_correlator_array.u_line_gate                                 352   352    61635  68.31%   68.30%   0.335  100.00%   69.04%   0.337
   u_correlator_array.slice[*].u_slice.u_filter_gate (12)         864   864    61440  68.09%   51.40%*  0.201  100.00%   52.04%*  0.202
   u_correlator_array.slice[*].u_slice.u_correlation_gate (12)    864   864    28672  31.78%   31.78%   0.154  100.00%   68.95%*  0.333
   u_correlator_array.slice[*].u_slice.u_sum_gate (12)            768   768    28672  31.78%   31.74%*  0.059   68.09%   67.98%*  0.126
   u_tap_update.u_step_gate                                       312   312        7   0.01%    0.01%   0.000  100.00%   13.14%   0.003
   u_tap_update.u_tap_gate                                        240   240       23   0.03%    0.01%   0.000    0.02%    0.01%   0.000
   u_replay.u_count_gate                                           54    54    61470  68.13%    5.31%   0.002   68.12%    8.91%   0.003
   u_tap_table.u_read_gate                                        256   256    45391  50.31%   12.56%   0.055   50.31%   12.56%   0.055
   u_tap_table.u_stored_gate                                      253   256        4   0.00%    0.00%   0.000    0.00%    0.00%   0.000
   u_registers.u_register_gate                                    364   364    10003  11.09%    5.40%   0.001    5.70%    5.40%   0.001
   -------------------------------------------------------------------------------------------------------------------------------------
   all gated banks, weighted by flops                            5444                 34.56%   28.70%   0.113   68.34%   41.51%   0.156

   flops: flops on the gate's output in release 2.1's synthesized netlist. bits: register bits
   in the RTL. A row over the slices (TAPS = 12) adds their flops and averages the rest; a *
   marks a figure that differs between the copies. The gated clocks' rising edges in the SAIF
   match the enable counts within 0 edges.

A first run on the sources of ``b67ae8a``, which still gated the lookup word, found that
gate open in 99.97% of the cycles.

Release 2.0 loads most of these banks on every edge. Inside passes (68.4% of the cycles)
the datapath banks load because they must; outside passes and in the passes that do not use
them they load only because nothing stops them. The lookup word's gate was open in nearly every
cycle, because lookups run in every other cycle of the workload and the register clears in
the cycle after each load, so the closure drops that gate (``runs/lp_closure.rst``). The
specification derives the gated banks and their estimates from this table (``doc/plan.rst``).
