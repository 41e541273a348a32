# The 1.2 GHz grade: release 1.1's function at 833 ps, laid out anew in release 1.1's outline
#
# The released layout (build/grade_base) is built from release 1.1's sources before the AXI
# handshake mend, with the grade's own patches on top. Every layout stage is the flow's own, with
# the grade's settings, constraints and synthesis options, which the released designs never read.
# Release 2.0 (build/grade) is that layout with the mend as an ECO, from the same patches on
# release 1.1's mended sources.

GRADE := build/grade
GRADE_SRC := $(GRADE)/src
GRADE_BASE := build/grade_base
GRADE_BASE_SRC := $(GRADE_BASE)/src
GRADE_PATCHES := grade/sram_clock_gating.patch
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL))
GRADE_BASE_RTL := $(patsubst rtl/%,$(GRADE_BASE_SRC)/rtl/%,$(RTL))
GRADE_CONSTRAINTS := $(wildcard constraints/*.sdc)
GRADE_SETTINGS := flow/settings.tcl grade/settings.tcl

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL="$(GRADE_RTL)" CONSTRAINTS="$(GRADE_CONSTRAINTS)" \
    FLOW_SDC=constraints/grade_flow.sdc SETTINGS="$(GRADE_SETTINGS)" \
    FLOW_SETTINGS=grade/settings.tcl SYNTH_OPTIONS=tools/synth_1g2.tcl FLOORPLAN_INPUTS=$(METAL)/final.def \
    VIEW_DESIGN="release 2.0" VIEW_TARGET=grade-views ECO_LAYOUT=1
GRADE_BASE_MAKE = $(GRADE_MAKE) BUILD=$(GRADE_BASE) RTL="$(GRADE_BASE_RTL)" ECO_LAYOUT=

.PHONY: grade grade-base grade-trial grade-paths grade-release-views grade-feed grade-check-feed grade-ir grade-source grade-synth grade-place grade-cts grade-route grade-gds grade-views \
        grade-early grade-check-bench grade-signoff grade-check-final grade-picture grade-check-gating grade-no-straps

# Sources: release 1.1's, with the grade's patches, for release 2.0 and for its released layout
grade-source: $(GRADE_SRC)/applied
$(GRADE_SRC)/applied: $(HANDSHAKE_SRC)/applied $(call stamped,$(GRADE_PATCHES))
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(HANDSHAKE_SRC)/rtl $(HANDSHAKE_SRC)/tb $(HANDSHAKE_SRC)/model $(HANDSHAKE_SRC)/tests $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
$(GRADE_BASE_SRC)/applied: $(METAL_SRC)/applied $(call stamped,$(GRADE_PATCHES))
	rm -rf $(GRADE_BASE_SRC)
	mkdir -p $(GRADE_BASE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(GRADE_BASE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_BASE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The released layout, with release 1.1's final DEF for the outline and pins
grade-place: $(GRADE_BASE_SRC)/applied $(METAL)/final.odb
	$(GRADE_BASE_MAKE) place
grade-cts: grade-place
	$(GRADE_BASE_MAKE) cts
grade-base: grade-cts
	$(GRADE_BASE_MAKE) final

# Release 2.0: the mend as an ECO on the released layout
$(eval $(call layout_netlist,$(GRADE_BASE)))
$(eval $(call mend_layout,$(GRADE_BASE),$(GRADE),grade/mend_settings.tcl,$(GRADE_SETTINGS) grade/mend_settings.tcl $(GRADE_CONSTRAINTS)))
grade-synth: $(GRADE_SRC)/applied
	$(GRADE_MAKE) synth
grade-route: grade-base grade-synth
	$(MAKE) --no-print-directory $(GRADE)/final.odb
grade-gds: grade-route
	$(GRADE_MAKE) gds
grade: grade-gds

grade-views: grade-gds
	$(GRADE_MAKE) frozen-views $(GRADE)/views/$(TOP)_chains.txt
$(eval $(call scan_view,$(GRADE),release 2.0,grade-views))

# Release 2.0's views, committed
grade-release-views: grade-views
	mkdir -p views/2.0
	cp $(GRADE)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(GRADE)/views/$(TOP)_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(GRADE)/views/$(TOP)_$(mode).sdc) $(GRADE)/views/$(TOP)_chains.txt views/2.0/

# The grade's bump feed: the same array as release 1.1's over the taller die; signoff/feed_1g2.toml
# is this file, committed
grade-feed: grade-route
	$(GRADE_MAKE) feed
grade-check-feed: grade-feed
	cmp $(GRADE)/feed.toml signoff/feed_1g2.toml

# The flow's own drop estimate of the grade, with the workload's activity on its netlist
grade-ir: grade-route
	$(GRADE_MAKE) ir IR_FEED=signoff/feed_1g2.toml IR_ACTIVITY=workload IR_SRAM_POWER=added \
	    ACTIVITY_BENCH=$(GRADE_SRC)/tb

grade-early: grade-place
	$(SIGNOFF) run signoff/$(TOP)_1g2.toml --early $(GRADE_BASE)/6_place.def

# The bench on the grade's sources, in a folder of its own, so that it may run beside grade-early
grade-check-bench: $(GRADE_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_1g2.toml --only $(BENCH_CHECKS) --out build/signoff/$(TOP)_1g2_bench

grade-signoff: grade-views
	$(SIGNOFF) run signoff/$(TOP)_1g2.toml; status=$$?; $(MAKE) grade-check-final || status=1; exit $$status

grade-check-final: grade-views
	$(GRADE_MAKE) check-scan check-scan-view check-reset check-targets check-views CHECK_STAGE=final
	$(MAKE) grade-check-feed

grade-picture: grade-route
	$(GRADE_MAKE) routed-picture ROUTED_PICTURE=runs/atic_1g2_routed.png

# The trial: the grade placed and routed in release 1.1's outline as it stands
GRADE_TRIAL := build/grade_trial
grade-trial: $(GRADE_BASE_SRC)/applied $(METAL)/final.odb
	GRADE_TRIAL=1 $(GRADE_BASE_MAKE) BUILD=$(GRADE_TRIAL) final
	GRADE_TRIAL=1 FLOW_SETTINGS=grade/settings.tcl $(call STAGE_PATHS,$(GRADE_TRIAL),6_place,$(GRADE_TRIAL)/reports/stage_paths_place.txt)

# Any flow target in the build of the grade's released layout, without remaking release 1.1 first
grade-flow-%:
	$(GRADE_BASE_MAKE) $*

# Worst path of each pass stage and port group: the grade at placement and release 1.1 as routed
STAGE_PATHS = PATHS_BUILD=$(1) PATHS_STAGE=$(2) PATHS_REPORT=$(3) $(LAYOUT) scripts/stage_paths.tcl > $(3:.txt=.log) 2>&1 \
    || (tail -20 $(3:.txt=.log); false)
grade-paths: $(GRADE_BASE)/reports/stage_paths_place.txt
$(GRADE_BASE)/reports/stage_paths_place.txt: $(GRADE_BASE)/6_place.odb $(call stamped,scripts/stage_paths.tcl)
	FLOW_SETTINGS=grade/settings.tcl $(call STAGE_PATHS,$(GRADE_BASE),6_place,$@)
$(METAL)/reports/stage_paths_final.txt: $(METAL)/final.odb $(call stamped,scripts/stage_paths.tcl)
	$(call STAGE_PATHS,$(METAL),final,$@)

# Proof that the SRAM clock gate (grade/sram_clock_gating.patch) clocks each macro at exactly the
# edges at which it is enabled, with two planted faults that the proof must refute
grade-check-gating: $(GRADE_SRC)/applied
	grade/proof/check_gating.sh $(GRADE)/proof $(GRADE_SRC)/rtl $(HANDSHAKE_SRC)/rtl

# A measure of the macros' own M5 straps (grade/settings.tcl): the grade laid out without them in
# a folder of its own, and sign-off's power and drop of that layout at the nominal feed. The
# grade itself keeps its straps.
GRADE_NO_STRAPS := build/grade_no_straps
grade-no-straps: $(GRADE_BASE_SRC)/applied $(METAL)/final.odb
	$(GRADE_BASE_MAKE) BUILD=$(GRADE_NO_STRAPS) SETTINGS="flow/settings.tcl grade/settings.tcl grade/no_macro_straps.tcl" \
	    FLOW_SETTINGS=grade/no_macro_straps.tcl final
	grep -c '^def = "$(GRADE)/final.def"$$' signoff/$(TOP)_1g2.toml | grep -qx 1
	sed 's#^def = "$(GRADE)/final.def"$$#def = "$(GRADE_NO_STRAPS)/final.def"#' signoff/$(TOP)_1g2.toml > $(GRADE_NO_STRAPS)/config.toml
	$(SIGNOFF) run $(GRADE_NO_STRAPS)/config.toml --only power,ir -j 2 --out build/signoff/$(TOP)_1g2_no_straps
