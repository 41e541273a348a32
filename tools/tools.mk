# The tools behind each step, for the Makefile

THREADS := 8

# Synthesis: gatesyn, with its own script
SYNTHESIZE = gatesyn tools/synth.tcl top=$(TOP) files=$(1) sdc=$(2) out=$(3) params=$(4) threads=$(THREADS)$(if $(SYNTH_OPTIONS), options=$(SYNTH_OPTIONS))$(if $(SRAMS), srams=$(SRAMS))

# Layout stages: laypnr runs the flow's OpenROAD Tcl
LAYOUT = laypnr -exit

# Pictures and the floorplan check: OpenROAD itself, which reads the stages' DEF
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Scaling pictures: KLayout's Qt
KLAYOUT = QT_QPA_PLATFORM=offscreen klayout -zz -r

# Sign-off
SIGNOFF = signoff

# Netlist simulation: poppy in four states, with the cells' timing left out
SIMULATE = poppy sim --threads 4 -nospecify

# Workload activity of a netlist: poppy compiles the bench into a model (folder $(1), top $(2))
# that writes the toggles of every net to the SAIF file that its $dumpfile names
SIMULATE_ACTIVITY = poppy verilate --binary --timing --trace-saif --trace-underscore -j $(THREADS) \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --timescale 1ns/1ps --Mdir $(1) --top-module $(2) -o $(2)

# Equivalence of a layout's netlist with the RTL: eqcheck, by tools/equivalence.sh and the job
# tools/eqcheck.yaml; synthesis leaves the stages that guide it in its folder
EQUIVALENCE = tools/equivalence.sh

# ECO compare: eqcheck lists the frozen layout's compare points that differ from the new synthesis
ECO_COMPARE = tools/eco_compare.sh
