Runs
====

One line for each run that decided something. Times are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty, in functional mode.
Before the clock tree, clocks are ideal and wires are estimated from placement. Figures that
rest on the SRAMs' typical-only views are estimates.

=================== =============== ========= ======== ========= ========= ===== ================ ====================
run                 stage reached   WNS (ps)  TNS (ps) hold (ps) overflow  DRC   area (um2)       record
=================== =============== ========= ======== ========= ========= ===== ================ ====================
taps trial          synthesis       --        --       --        --        --    4,025 to 5,444   taps_trial.rst
first placement     placement       +24.0     0        -3.4      --        --    6,549 (46.1%)    first_placement.rst
floorplan check     check, bad DEF  --        --       --        --        --    --               floorplan_check.rst
netlist checks, CI  check, bad      --        --       --        --        --    --               netlist_checks.rst
                    inputs
pass stage timing   placement       +16.4     0        +18.5     --        --    6,506 (50.9%)    pass_timing.rst
=================== =============== ========= ======== ========= ========= ===== ================ ====================

Area is the standard-cell area without the macros; at placement the utilization of the
placeable area follows in brackets.
