Datapath wiring
===============

The pass datapath is five units under the top: ``u_capture``
(``atic_capture``), ``u_aligner`` (``atic_aligner``), ``u_correlator_array``
(``atic_correlator_array``), ``u_tap_update`` (``atic_tap_update``) and
``u_replay`` (``atic_replay``). Every one of them takes the ``TAPS`` parameter
of the top and runs on ``clk`` with the synchronized core reset ``rst``
(active high, synchronous). The capture unit holds the twelve capture macros
and the decision macro behind their wrappers, so the top connects no SRAM pin
of the datapath.

Capture streams the stored window and tells the aligner which sample of each
word belongs to the current cycle. The aligner fills the heads of the side
delay lines, sums the filter products that come back from the slices, forms
the error and broadcasts it to the slices. The slices accumulate the
correlations, which the tap update turns into new taps at the end of a fit
pass. The replay unit slices the error, counts disagreements and assembles the
candidate tap word.

Top ports on the datapath
-------------------------

These top-level ports connect straight to ``u_capture``, which registers them
next to the west pins.

.. list-table::
   :header-rows: 1

   * - top port
     - ``u_capture`` port
   * - ``fe_sample0[7:0]``, ``fe_sample1[7:0]``
     - ``fe_sample0``, ``fe_sample1``
   * - ``fe_track[1:0]``, ``fe_sync``, ``fe_valid``
     - ``fe_track``, ``fe_sync``, ``fe_valid``
   * - ``det_decision[1:0]``, ``det_valid``
     - ``det_decision``, ``det_valid``
   * - ``scan_en``
     - ``scan_en`` (gates the SRAM chip enables only)

Signals from the control units
------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - into
     - meaning
   * - ``arm``
     - 3
     - ``u_capture.arm``
     - accepted arm pulse for main (bit 0), upper (1) and lower (2)
   * - ``det_latency``
     - 7
     - ``u_capture.det_latency``
     - detector latency D in ``clk`` cycles
   * - ``pass_start``
     - 1
     - ``u_capture.pass_start``, ``u_replay.pass_start``
     - one-cycle pulse that starts a pass
   * - ``pass_kind``
     - 2
     - ``u_tap_update.pass_kind``, ``u_replay.pass_kind``
     - 0 baseline, 1 fit, 2 replay
   * - ``offset_upper``, ``offset_lower``
     - 6, 6
     - ``u_capture``, ``u_replay`` (same names)
     - signed side offsets in samples
   * - ``taps_load``, ``taps_load_zero``
     - 1, 1
     - ``u_tap_update`` (same names)
     - load the taps from ``stored_word``, or all zero
   * - ``stored_word``
     - 256
     - ``u_tap_update.stored_word``
     - tap word read from the table
   * - ``g0``, ``g1``, ``g2``
     - 8 each
     - ``u_aligner`` (all three), ``u_replay.g0``
     - signed target coefficients
   * - ``step_shift``
     - 5
     - ``u_tap_update.step_shift``
     - LMS step shift m

The control units must hold ``pass_kind`` and both offsets from the cycle in
which ``pass_start`` is high until ``pass_done``, because capture takes the
offsets in the ``pass_start`` cycle itself. ``g0`` to ``g2`` and
``step_shift`` must not change during a calibration. ``taps_load`` must come
at least one cycle before ``pass_start``.

Signals to the control units
----------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``armed``
     - 3
     - ``u_capture.armed``
     - stream armed or capturing (main stays armed until its last decisions
       are written)
   * - ``complete``
     - 3
     - ``u_capture.complete``
     - stream holds a complete window
   * - ``capture_done``
     - 1
     - ``u_capture.capture_done``
     - pulse, a stream has completed
   * - ``decision_missing``
     - 1
     - ``u_capture.decision_missing``
     - pulse, a decision was stored with ``det_valid`` low
   * - ``pass_done``
     - 1
     - ``u_tap_update.pass_done``
     - pulse at the end of every pass, after the new taps of a fit pass are in
       place
   * - ``pass_count``
     - 14
     - ``u_replay.pass_count``
     - disagreements of the pass, valid with ``pass_done`` and held until the
       next ``pass_start``
   * - ``base_count``, ``replay_count``
     - 14, 14
     - ``u_replay``
     - counts of the last baseline and replay passes
   * - ``better``
     - 1
     - ``u_replay.better``
     - ``replay_count`` is below ``base_count``
   * - ``candidate_word``
     - 256
     - ``u_replay.candidate_word``
     - current taps with the offsets of the last pass and the valid bit

Connections inside the datapath
-------------------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
   * - ``u_capture``: ``main_word``, ``decision_word``, ``upper_window``,
       ``lower_window``, ``main_position``, ``upper_position``,
       ``lower_position``, ``main_valid``, ``main_last``
     - ``u_aligner``, ports of the same names
   * - ``u_aligner``: ``upper_pair``, ``lower_pair``, ``error_broadcast``,
       ``broadcast_valid``, ``broadcast_first``, ``broadcast_last``
     - ``u_correlator_array``, ports of the same names
   * - ``u_correlator_array.filter_products``
     - ``u_aligner.filter_products``
   * - ``u_correlator_array``: ``correlation_upper``, ``correlation_lower``,
       ``correlation_done``
     - ``u_tap_update``, ports of the same names
   * - ``u_tap_update``: ``taps_upper``, ``taps_lower``
     - ``u_correlator_array`` and ``u_replay``, ports of the same names
   * - ``u_aligner``: ``error_pair``, ``error_decisions``, ``error_valid``,
       ``error_last``
     - ``u_replay``, ports of the same names

Pass pipeline
-------------

A pass streams main cycles n = 0 to 4,095 (samples 2n and 2n + 1) at one a
cycle. With ``pass_start`` high in cycle 0 and H = ``TAPS``/2, the registers
of each stage hold main cycle n in the cycle given below.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - holds main cycle n in cycle
   * - capture read registers, main and decision words
     - ``u_capture``
     - n + H + 4
   * - delay-line heads, main samples and decisions
     - ``u_aligner``
     - n + H + 5
   * - filter products; main sample less target
     - ``u_correlator_array``, ``u_aligner``
     - n + H + 6
   * - first filter sum (sum and carry vectors)
     - ``u_aligner``
     - n + H + 7
   * - cancellation (second sum, rounded and shifted)
     - ``u_aligner``
     - n + H + 8
   * - error with saturation
     - ``u_aligner``
     - n + H + 9
   * - error broadcast; slicer disagreements
     - ``u_aligner``, ``u_replay``
     - n + H + 10
   * - correlator products; count
     - ``u_correlator_array``, ``u_replay``
     - n + H + 11
   * - accumulators
     - ``u_correlator_array``
     - n + H + 12

The side streams run H cycles ahead of the main stream, because the filter of
cycle n reaches H pairs beyond the current one. Their first two words are
read in cycles 1 and 2, and each later word two cycles before the sample
position wraps into it. Words with an index below 0 or above 1,023 are not
read and enter the window as zero. The correlators read the delay lines five
pairs behind the filter taps, the latency from the filter products to the
broadcast error.

The accumulators hold their final values in cycle 4,107 + H. The tap update
registers the shifted, clamped steps in the next cycle and writes the taps at
the end of cycle 4,108 + H, so ``pass_done`` is high in cycle 4,109 + H
(4,114 at ``TAPS`` = 10), with ``pass_count`` valid from then on until the
next ``pass_start``. ``base_count`` and ``replay_count`` are updated in cycle
4,107 + H of their pass, so ``better`` is already valid when the replay pass
raises ``pass_done``. Between two passes of a calibration the interval from
one ``pass_done`` to the next is at most 4,111 + H cycles.

Capture timing
--------------

The west ports are registered first, so a port value present in cycle p is
acted on in cycle p + 1. An ``arm`` pulse in cycle p restarts its stream and
discards the port value of cycle p - 1, so the window can open with the port
value of cycle p. The main store strobe is delayed by ``det_latency`` cycles
and the decision present at the ports in cycle p + D is stored with the main
samples of cycle p. A side stream whose last window cycle is at the ports in
cycle p shows ``complete`` from cycle p + 3, and the main stream from cycle
p + D + 3, with ``capture_done`` high in that first cycle and ``armed`` low
from it.
