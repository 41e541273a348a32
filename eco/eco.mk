# Tap-word parity as an ECO on the frozen design's final database
#
# The new RTL, testbench, reference model and test cases are the frozen ones with
# eco/parity.patch applied, in a copy under the ECO's build folder. Each layout stage reads the
# database of the one before.

ECO_SRC := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_CHECKS := $(ECO)/checks
FROZEN_CHECKS := $(BUILD)/checks
LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$sram_lefs]' | tclsh)

.PHONY: eco eco-source eco-synth eco-compare eco-patch eco-proof eco-gds eco-views eco-signoff \
        eco-check-final release-views eco-check-bench eco-early eco-picture

eco: $(ECO)/final.odb

# New sources: the frozen RTL, testbench, model and cases, patched
ECO_INPUTS := $(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*.v model/*.py tests/cases/*) eco/parity.patch
eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(call stamped,$(ECO_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp model/*.py $(ECO_SRC)/model/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/parity.patch
	touch $@

# Synthesis of the new RTL with the frozen design's script and constraints
eco-synth: $(ECO)/synth/$(TOP).v
$(ECO)/synth/$(TOP).v: $(ECO_SRC)/applied $(call stamped,tools/synth.tcl $(CONSTRAINTS))
	@mkdir -p $(@D)
	echo "$(ECO_RTL)" | tr ' ' '\n' > $(ECO)/synth/files.txt
	$(call SYNTHESIZE,$(ECO)/synth/files.txt,constraints/atic_flow.sdc,$(ECO)/synth,) > $(ECO)/synth/log.txt 2>&1 || (tail -20 $(ECO)/synth/log.txt; false)
	@grep -A3 "^cells" $(ECO)/synth/log.txt

# Compare points of the frozen layout that differ from the new synthesis
eco-compare: $(ECO)/compare/points.txt
$(ECO)/compare/points.txt: $(ECO)/synth/$(TOP).v $(FROZEN_CHECKS)/final/netlist.v $(call stamped,eco/compare_inputs.py eco/netlists.py tools/eco_compare.sh)
	@mkdir -p $(ECO)/compare_inputs
	python3 eco/compare_inputs.py --frozen $(FROZEN_CHECKS)/final/unscanned.v --new $(ECO)/synth/$(TOP).v \
	    --golden $(ECO)/compare_inputs/golden.v --candidate $(ECO)/compare_inputs/candidate.v
	$(ECO_COMPARE) $(ECO)/compare $(ECO)/compare_inputs/golden.v $(ECO)/compare_inputs/candidate.v

# The netlist patch: their fan-in cones from the new synthesis, and the frozen logic left dead;
# eco/netlist_patch.tcl is this file, committed
eco-patch: $(ECO)/netlist_patch.tcl
$(ECO)/netlist_patch.tcl: $(ECO)/compare/points.txt $(BUILD)/final.odb $(call stamped,eco/netlist_patch.py eco/netlists.py)
	python3 eco/netlist_patch.py --frozen $(BUILD)/final.v --new $(ECO)/synth/$(TOP).v --points $< \
	    --lef $(LEFS) --out $@

# Layout stages
$(ECO)/1_netlist.odb: $(ECO)/netlist_patch.tcl $(call stamped,flow/eco_netlist.tcl $(SETTINGS))
	FROZEN_BUILD=$(BUILD) FLOW_BUILD=$(ECO) $(LAYOUT) flow/eco_netlist.tcl > $(ECO)/eco_netlist.log 2>&1 || (tail -20 $(ECO)/eco_netlist.log; false)
	@grep "^eco_netlist:" $(ECO)/eco_netlist.log

# The patched netlist must equal the new RTL before any cell is placed
eco-proof: $(ECO)/proof.ok
$(ECO)/proof.ok: $(ECO_CHECKS)/1_netlist/netlist.v $(ECO)/synth/$(TOP).v
	@rm -f $@
	$(EQUIVALENCE) $(ECO_CHECKS)/1_netlist/equivalence $(ECO_CHECKS)/1_netlist/unscanned.v $(ECO)/synth/stages $(ECO)/synth/files.txt ""
	touch $@

$(ECO)/2_place.odb: $(ECO)/proof.ok $(ECO)/1_netlist.odb $(call stamped,flow/eco_place.tcl flow/report.tcl $(SETTINGS) $(CONSTRAINTS))
	FLOW_BUILD=$(ECO) $(LAYOUT) flow/eco_place.tcl > $(ECO)/eco_place.log 2>&1 || (tail -20 $(ECO)/eco_place.log; false)
	@grep "^eco_place:" $(ECO)/eco_place.log
$(ECO)/9_route.odb: $(ECO)/2_place.odb $(call stamped,flow/eco_route.tcl flow/report.tcl $(SETTINGS) $(CONSTRAINTS))
	FLOW_BUILD=$(ECO) $(LAYOUT) flow/eco_route.tcl > $(ECO)/eco_route.log 2>&1 || (tail -20 $(ECO)/eco_route.log; false)
	@grep "^eco_route:\|WNS" $(ECO)/eco_route.log
$(ECO)/final.odb: $(ECO)/9_route.odb $(call stamped,flow/final.tcl)
	FLOW_BUILD=$(ECO) $(LAYOUT) flow/final.tcl > $(ECO)/final.log 2>&1 || (tail -20 $(ECO)/final.log; false)

eco-gds: $(ECO)/$(TOP).gds
$(ECO)/$(TOP).gds: $(ECO)/final.odb $(call stamped,flow/gds.py)
	$(KLAYOUT) flow/gds.py -rd source=$(ECO)/final.def -rd target=$@ > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; false)

# Hand-off views of the released design, the ECO; the frozen design's with frozen-views
views: $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(ECO)/views/$(TOP)_$(mode).sdc) $(ECO)/$(TOP).gds
$(ECO)/views/$(TOP)_%.lib: $(ECO)/final.odb $(call stamped,flow/views.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_CORNER=$* FLOW_BUILD=$(ECO) $(LAYOUT) flow/views.tcl > $(ECO)/views/$*.log 2>&1 || (tail -20 $(ECO)/views/$*.log; false)
	$(call view_header,$@ $(if $(filter slow,$*),$(ECO)/views/$(TOP).lef),release 1.0,views)
$(ECO)/views/$(TOP)_%.sdc: $(ECO)/final.odb $(call stamped,flow/views_sdc.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_MODE=$* FLOW_BUILD=$(ECO) $(LAYOUT) flow/views_sdc.tcl > $(ECO)/views/$*_sdc.log 2>&1 || (tail -20 $(ECO)/views/$*_sdc.log; false)
	$(call view_header,$@,release 1.0,views)

# Release 1.0's views, committed: block LEF, timing models and constraints by mode
release-views: views
	mkdir -p views/1.0
	cp $(ECO)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/$(TOP)_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(ECO)/views/$(TOP)_$(mode).sdc) views/1.0/

# The new RTL's bench checks, as CI runs them
eco-check-bench: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only $(BENCH_CHECKS)

# Early sign-off of the released layout: constraints and taps, with no routing read
eco-early: $(ECO)/final.odb
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --early $(ECO)/final.def

# Sign-off of the ECO, then the project's own checks of its layout and a proof of its netlist
eco-signoff: eco-gds views
	$(SIGNOFF) run signoff/$(TOP)_eco.toml; status=$$?; $(MAKE) eco-check-final || status=1; exit $$status

eco-check-final: $(ECO)/views/$(TOP)_slow.lib
	$(MAKE) check-scan check-reset check-targets check-views check-feed equivalence CHECK_STAGE=final CHECK_BUILD=$(ECO)

# Picture of the released layout
eco-picture: runs/atic_eco_routed.png
runs/atic_eco_routed.png: $(ECO)/final.odb flow/picture.tcl flow/picture_scale.py
	PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(ECO)/routed_full.png PICTURE_PIXELS=1100 PICTURE_WIRES=1 $(OPENROAD) flow/picture.tcl
	$(KLAYOUT) flow/picture_scale.py -rd source=$(ECO)/routed_full.png -rd target=$@ -rd height=480
