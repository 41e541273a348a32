Pass stage timing
=================

The first placement met 1.0 ns by 24 ps, with three pass stages at 835 to 865 ps of logic
where the specification (Timing budget) sizes a stage for 700 ps: the correlator products,
the filter products and the first filter sum. Three RTL changes were tried against them at
12 taps and 28 chains: Booth digits of the error in the broadcast register, recoded taps,
and a carry-save first filter sum. Only the last one is kept.

Each placement below ran from a clean export of the commit with ``make place``, so that
work in progress on the flow did not enter it. The pass datapath (aligner, correlator
array, tap update) was also synthesized alone at the slow corner, once at the 1.0 ns target
and once at 350 ps, where synthesis builds each stage as fast as it can. Stage delays are
the worst path into the stage's registers, with clock-to-output taken off.

Cause
-----

Synthesis aims every stage at the clock by its own layout estimate and turns whatever is
left into area. For the first placement it noted that a build for speed would have about
205 ps to spare. Built for speed, the same stages take about 320 to 460 ps of logic, so the
835 ps at placement are the area trade of synthesis, not the depth of the RTL. The
correlator product of the first placement shows it: a recoder on weak drivers (the 140 ps
of inverter, XOR and OR) and a ripple final adder.

Booth digits of the error, not kept
-----------------------------------

The broadcast register held the error as five radix-4 digits of three bits each (30 bits a
pair of slices in place of 20), and each correlator product selected, inverted and summed
five rows of the side sample. The arithmetic was checked for all 1,024 errors and 256
samples, and the datapath tests pass with it at 12 taps. At placement (flow of
``f38d41c``) the first row select moved from 236 ps to 136 ps, but synthesis spent the time
on a ripple final adder again::

   before  lower_line[84] -> slice[9].lower_correlation1[16]          slack 26.4  logic 835.1
   Booth   broadcast_stage[65] -> slice[4].lower_correlation0[16]     slack 20.4  logic 860.4

The placed design grew by 60 registers and 3.0% of cell area (6,746 against 6,549 um2). Built
for speed, one slice's correlator product was 22 ps shorter (302 against 324 ps). An XOR on
every row bit costs more than the synthesized recoder of the 8-bit sample, which also needs
one row fewer.

Recoded taps were not tried in the RTL. They need five more bits a tap (120 registers at
12 taps), a decode and re-encode around the tap update, and the error experiment shows
that synthesis would take the time back.

Carry-save first filter sum, kept
---------------------------------

The first sum stage now reduces all 2 x ``TAPS`` products of a sample to a sum and a carry
vector in rows of full adders, seven deep at 12 taps, with no carry propagated. The second
stage adds the two vectors and the rounding constant. Sign bits are inverted rather than
extended, and a constant in the second stage takes the difference back. The vectors are 22
bits, enough for 15 taps, and bit 0 of each is not stored.

The aligner synthesized alone at 12 taps:

======================= ================= ================= ================= =================
                        1.0 ns, before    1.0 ns, after     350 ps, before    350 ps, after
======================= ================= ================= ================= =================
first filter sum        882 ps, 27 deep   690 ps, 7 deep    310 ps            339 ps
second filter sum       815 ps            779 ps            284 ps            271 ps
registers               482               406               482               406
cell area (um2)         407.5             375.0             575.0             520.4
======================= ================= ================= ================= =================

Placed at commit ``8e3da31``, placement seed 1 (slack, logic):

======================= ======================= =======================
stage                   before                  after
======================= ======================= =======================
filter products         25.2 ps, 814 ps         23.8 ps, 836 ps
first filter sum        24.3 ps, 853 ps         29.6 ps, 810 ps
second filter sum       42.7 ps, 805 ps         97.8 ps, 748 ps
correlator products     23.7 ps, 825 ps         16.4 ps, 824 ps
accumulate              26.3 ps, 839 ps         18.3 ps, 875 ps
tap update              46.1 ps, 829 ps         64.8 ps, 811 ps
======================= ======================= =======================

The unchanged stages move by several ps because the whole netlist is built anew. Over four
placement seeds the change is neutral on WNS and saves 0.7% of cell area:

====== ================= ================= ==================== ====================
seed   WNS before (ps)   WNS after (ps)    area before (um2)    area after (um2)
====== ================= ================= ==================== ====================
1      +23.7             +16.4             6,556.5              6,506.4
2      +26.0             +24.6             6,545.1              6,518.9
3      +17.3             +27.6             6,589.4              6,505.0
4      +16.2             +23.1             6,540.5              6,524.8
====== ================= ================= ==================== ====================

Synthesis gives 6,151 registers in place of 6,227, and the stitch puts 6,147 flops in 28
chains of at most 220.

Checks
------

The datapath tests (both benches, 8 to 12 taps, 25 runs) and the control tests with the
smoke test at 8, 10 and 12 taps pass. The equivalence check proves the new aligner equal to
its own netlist at 12 taps. Against the committed aligner it gave no answer within 41 min,
because no register of the old group sums matches the new vectors, and a bounded model
check found none in 15 min either. The two aligners were run side by side instead, on the
same random inputs with products clamped to what a 10 x 8-bit multiply gives and weighted
to the extremes (-512 x -128 and 511 x -128 in every product): 2,000,000 cycles at 8 and at
12 taps showed no difference, and a rounding constant one too low gave 23,281.

Not checked: the clock tree and routing. The equivalence step of the layout netlist stops
at this commit with ``scan_out: a name used before its declaration``, before the change and
after it alike.

The placed margin of about 20 ps is set by how close synthesis aims at the clock, and it
moves by 10 ps with the placement seed. Margin for the clock tree has to be asked of
synthesis, for example by a larger setup uncertainty in its constraints.
