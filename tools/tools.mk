# The tools behind each step, for the Makefile

THREADS := 8

# Synthesis: gatesyn, with its own script
SYNTHESIZE = gatesyn tools/synth.tcl top=$(TOP) files=$(1) sdc=$(2) out=$(3) params=$(4) threads=$(THREADS)

# Layout stages: laypnr runs the flow's OpenROAD Tcl
LAYOUT = laypnr -exit

# Pictures and the floorplan check: OpenROAD itself, which reads the stages' DEF
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Scaling pictures: KLayout's Qt
KLAYOUT = QT_QPA_PLATFORM=offscreen klayout -zz -r

# Sign-off
SIGNOFF = signoff
