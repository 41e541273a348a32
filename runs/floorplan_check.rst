Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.tcl`` was run once on a copy of the first placement's DEF in which
one upper capture macro was mirrored, to see the check fail as CI would:

.. code-block:: sh

   sed '/- u_capture.u_ram_upper_1.u_macro fakeram_256x64/s/ N ;/ FN ;/' \
       build/flow/6_place.def > build/flow/flipped.def
   CHECK_DEF=build/flow/flipped.def openroad -no_splash -exit scripts/check_floorplan.tcl

It stopped with exit status 1::

   ok    macros: the fifteen planned SRAMs, placed and fixed
   FAIL  macros: orientation R0 or MY as planned, none rotated: 1 fault, such as u_capture.u_ram_upper_1.u_macro is MY, not R0
   ok    macros: flush with their edge, or 14.0 um from any edge
   ...
   10 passed, 1 failed

The mirrored macro would have turned its pins away from the channel it shares with
``u_ram_upper_0``. On the unchanged DEF all eleven checks pass.
