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
first routed        sign-off,       +31.2     0        +3.2      0         0     6,652 (44.5%)    first_routed.rst
(``0d2cbe2``)       FAIL
outline 1.17 and    route           +15.2     0        +8.9      0         0     6,675 (52.2%)    first_routed.rst
port buffers
(``7938aa8``)
M8 grid 5.4 um      sign-off,       +25.6     0        +5.4      0         0     6,610 (51.7%)    power_grid.rst
(``557e295``)       FAIL (bench)
scan_en exception   clock tree      +16.9     0        +5.0      --        --    6,600 (51.6%)    scan_en_paths.rst
left out (trial)
hold margin 10 ps   route, slack    +25.7     0        +9.0      0         0     6,615 (51.8%)    hold_margin.rst
(trial, kept)       check
bench in progress   sign-off,       +25.7     0        +9.0      0         0     6,615 (51.8%)    bench_trial.rst
(``790b7ff``)       trial
spare cells         sign-off,       +32.9     0        +9.3      2         0     6,657 (52.1%)    spare_cells.rst
(``ca6b1f4``)       FAIL (bench)
bench passing       sign-off,       +32.9     0        +9.3      2         0     6,657 (52.1%)    signoff_clean.rst
(``90aebd0``)       FAIL (record)
record committed    sign-off,       +32.9     0        +9.3      2         0     6,657 (52.1%)    signoff_clean.rst
(``19cd8c1``)       PASS
last bench tests    sign-off,       +32.9     0        +9.3      2         0     6,657 (52.1%)    signoff_clean.rst
(``0cb23fc``)       PASS
bump feed, 140 um   sign-off        --        --       --        --        --    --               soc_feed.rst
(trial)             power and ir,
                    FAIL 7.9%
M9 2 um every 6 um  sign-off,       +33.3     0        +3.4      1         0     6,670 (52.2%)    soc_feed.rst
(``fcbdbf9``)       PASS, IR 2.7%
frozen record       sign-off,       +33.3     0        +3.4      1         0     6,670 (52.2%)    soc_feed.rst
(``d8e81de``)       PASS
ECO, estimated      ECO route       +24.3     0        +9.7      --        0     --               eco.rst
repair (dropped)
ECO, isolation      sign-off        +13.7     0        +3.7      38        0     6,838 (53.5%)    eco.rst
buffers             without bench,
(``87045d5``)       PASS
ECO record          sign-off,       +13.7     0        +3.7      38        0     6,838 (53.5%)    eco.rst
(``b8c0de8``)       PASS
release 1.0, both   sign-off        +33.3,    0        +3.4,     1, 38     0     6,670, 6,838     release.rst
designs             --release,      +13.7              +3.7
(``81e7ed2``)       PASS
release 1.1, tie    sign-off,       +13.7     0        +3.7      --        0     6,838 (53.5%)    metal.rst
nets rerouted       PASS
(``c2309bc``)
release 1.1 record  sign-off,       +13.7     0        +3.7      --        0     6,838 (53.5%)    metal.rst
(``73307a4``)       PASS
release 1.1, three  sign-off        +33.3,    0        +3.4,     1, 38,    0     6,670, 6,838,    release11.rst
designs             --release,      +13.7,             +3.7,     --              6,838
(``748f0bd``)       PASS            +13.7              +3.7
IR estimate,        flow IR         --        --       --        --        --    --               soc_feed.rst
workload activity   estimate, 1.65%
(release 1.0)       (spec. SRAMs)
bump alignment,     sign-off ir,    --        --       --        --        --    --               soc_feed.rst
23 placements       +/-10 um PASS
(release 1.0)
scan chain view     checks and      --        --       --        --        --    --               scan_view.rst
and spare guard     rebuilt PASS,
(release 1.1)       planted FAIL
views from the DEF  views, flow     +5.6      0        --        --        --    --               views_parasitics.rst
(``1f4406e``)       timing
grade trial, 833 ps route           +3.3      0        +8.1      --        0     7,037 (55.1%)    grade_trial.rst
(``f960413``)
grade, taller die   sign-off        +9.3      0        +4.8      --        0     7,031 (51.9%)    grade_first_pass.rst
(``194ae55``)       FAIL (ir)
grade drop at the   sign-off ir,    --        --       --        --        --    --               grade_power_grid.rst
bump corners        FAIL
(``194ae55``)
grade, SRAM clock   sign-off ir at  --        --       --        --        --    --               grade_power_grid.rst
gate (``38de2c3``)  5 feeds PASS
grade, gated        sign-off        +12.5     0        +8.6      --        0     7,029 (51.8%)    grade_signoff.rst
(``38de2c3``)       PASS
grade, hold margin  sign-off        +14.4     0        +12.8     --        0     7,098 (52.4%)    grade_signoff.rst
15 ps (``7e1c491``) PASS
grade release trial sign-off        +14.4     0        +12.8     --        0     7,098 (52.4%)    grade_power_grid.rst
(``7e1c491``)       --release PASS
grade without       sign-off power, --        --       --        --        0     7,124 (52.5%)    grade_power_grid.rst
macro straps        ir PASS
release 2.0         sign-off        +14.4     0        +12.8     --        0     7,098 (52.4%)    release20.rst
(``ab9ebf6``)       --release PASS
release 2.1         RTL workload    --        --       --        --        --    --               lp_measure.rst
measurement         runs
release 2.1 trial   placement       -3.9      --       --        --        --    6,786 (50.1%)    lp_trial.rst
(``b67ae8a``)
release 2.1 first   route, FAIL     +13.8     0        +9.9      --        0     7,360 (54.3%)    lp_first_pass.rst
pass (``b67ae8a``)  (utilization)
release 2.1         route, sign-off +8.1      0        +10.7     --        0     7,204 (53.1%)    lp_closure.rst
closure (split      power
gates, ``3fd21ed``)
release 2.1         sign-off        +12.1     0        +9.6      --        0     7,203 (53.1%)    lp_signoff.rst
sign-off            PASS, drop at
(``3fd21ed``)       5 feeds PASS
release 2.1         sign-off        +12.1     0        +9.6      --        0     7,203 (53.1%)    release21.rst
(``1c43c8a``)       --release PASS
release 3.0 trial,  global route    +9.4      0        +15.0     4         --    7,076 (51.6%)    t256_trial.rst
middle, 6 um
(``cf46cec``)
release 3.0 trial,  global route    +8.7      0        +15.0     0         --    7,056 (51.5%)    t256_trial.rst
low, 6 um (kept)
release 3.0 trial,  global route    +8.7      0        +15.0     17        --    7,093 (51.8%)    t256_trial.rst
middle, 4 um
release 3.0 trial,  global route    +0.4      0        +15.0     0         --    7,217 (52.7%)    t256_trial.rst
low, 4 um
release 3.0 first   sign-off, FAIL  +17.5     0        +5.1      0         0     7,056 (51.5%)    t256_signoff.rst
pass (``cf46cec``)  (frozen could
                    not read its
                    start)
release 3.0         sign-off        +17.5     0        +5.1      0         0     7,056 (51.5%)    t256_signoff.rst
sign-off            PASS, drop at
(``7d51a38``)       5 feeds PASS
release 3.1 study,  global route    +8.5      0        +15.0     0         --    6,989 (51.0%)    compact_reorder.rst
scan reorder on     (66.6 um2 of
release 3.0's place 80; withdrawn)
(``feb19f2``)
release 3.1 study,  floorplan, bad  --        --       --        --        --    --               compact_reorder.rst
pin stop            M6 offset
(``feb19f2``)       (stops)
bench version 2,    bench, coverage --        --       --        --        --    --               bench_v2.rst
six levels          and mutants,
(``5714c25``)       unchanged
bench version 2,    proofs, bad     --        --       --        --        --    --               bench_v2.rst
proofs and          inputs
assertions          (refuted)
grade new run,      route           -5.5      -21.7    +12.6     --        --    7,107 (52.4%)    handshake.rst
mended RTL (trial)
release 2.1 ECO,    route           -7.3      -9.3     +5.3      --        --    7,208 (53.2%)    handshake.rst
third slave version
release 1.1 ECO     sign-off, PASS  +18.4     0        +0.3      0         0     6,719 (53.5%)    handshake.rst
(``828022a``)
release 2.0 ECO     sign-off, PASS  +14.1     0        +8.9      0         0     6,974 (52.4%)    handshake.rst
(``828022a``)
release 2.1 ECO     sign-off, PASS  +12.1     0        +1.7      0         0     7,079 (53.2%)    handshake.rst
(``828022a``)
release 3.0 ECO     sign-off, PASS  +17.5     0        +3.8      0         0     6,931 (51.5%)    handshake.rst
(``828022a``)
frozen design,      sign-off, OPEN  +33.3     0        +3.4      1         0     6,670 (52.2%)    ci.rst
coverage row
release 1.0,        sign-off, OPEN  +13.7     0        +3.7      38        0     6,838 (53.5%)    ci.rst
coverage row
=================== =============== ========= ======== ========= ========= ===== ================ ====================

Area is the standard-cell area without the macros; at placement the utilization of the
placeable area follows in brackets. From the routed runs on, utilization counts only the
part of each halo inside the core, as the project's target check does. Routed runs give
sign-off's figures where sign-off ran (hold at the fast corner, in the worse of the two
modes), else the flow's on extracted wires; overflow is the global route's after its
repair, and DRC counts the router's markers and sign-off's deck. Release 1.1's global
route covered only its nine touched nets, so its overflow is left out.

Sign-off's power and IR figures count each SRAM at the power of its Liberty view with the
specification's figure added, 74.7 mW for the 15 macros against the specification's 32.2 mW,
so they lie above what the specification's SRAM power alone would give. ``soc_feed.rst`` has
the breakdown from the release build's reports.
