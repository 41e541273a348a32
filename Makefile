# Kogelberg-ATIC: synthesis and layout through placement

include tools/tools.mk

TOP := atic
BUILD ?= build/flow
ECO := build/eco
# The RTL's parameter defaults hold unless given here, as in make synth TAPS=12
comma := ,
empty :=
space := $(empty) $(empty)
PARAMETERS := $(subst $(space),$(comma),$(strip $(if $(TAPS),TAPS=$(TAPS)) $(if $(SCAN_CHAINS),SCAN_CHAINS=$(SCAN_CHAINS))))
export FLOW_BUILD := $(BUILD)

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS ?= $(filter-out constraints/grade_% constraints/t256_%,$(wildcard constraints/*.sdc))
FLOW_SDC ?= constraints/atic_flow.sdc
SETTINGS ?= flow/settings.tcl
# A design with settings of its own names them in FLOW_SETTINGS, after flow/settings.tcl
ifdef FLOW_SETTINGS
export FLOW_SETTINGS
endif
STAMPS := $(BUILD)/stamps

.PHONY: all feed check-feed activity synth floorplan power scan place cts global-route route final gds frozen-views ir routed-picture signoff check-floorplan check-constraints early picture ci-flow clean-flow FORCE
all: place

# Content stamps: a stamp is rewritten only when its file's content changes, so a stage is
# redone when what it reads differs, not when a file is merely touched
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@
stamped = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(BUILD)/synth/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(PARAMETERS)" | cmp -s - $@ 2>/dev/null || echo "$(PARAMETERS)" > $@

$(BUILD)/synth/files.txt: design.json FORCE
	@mkdir -p $(@D)
	@echo "$(RTL)" | tr ' ' '\n' | cmp -s - $@ 2>/dev/null || echo "$(RTL)" | tr ' ' '\n' > $@

# Synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(call stamped,$(RTL) tools/synth.tcl $(SYNTH_OPTIONS) $(CONSTRAINTS) $(BUILD)/synth/parameters.txt $(BUILD)/synth/files.txt)
	$(call SYNTHESIZE,$(BUILD)/synth/files.txt,$(FLOW_SDC),$(BUILD)/synth,$(shell cat $(BUILD)/synth/parameters.txt)) > $(BUILD)/synth/log.txt 2>&1 || (tail -20 $(BUILD)/synth/log.txt; false)
	@grep -A3 "^cells" $(BUILD)/synth/log.txt

# Layout stages, each from the database of the one before. A build whose final database an ECO
# writes (ECO_LAYOUT set) has no stages here, so that its views never remake a layout.
define stage
$(BUILD)/$(1).odb: $(call stamped,flow/$(2).tcl $(SETTINGS) $(3))
	$(LAYOUT) flow/$(2).tcl > $(BUILD)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(2).log; false)
endef
ifeq ($(ECO_LAYOUT),)
$(eval $(call stage,1_floorplan,floorplan,$(BUILD)/synth/$(TOP).v $(CONSTRAINTS) $(FLOORPLAN_INPUTS)))
$(eval $(call stage,2_power,power,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_scan,scan_swap,$(BUILD)/2_power.odb))
$(eval $(call stage,4_place_initial,place_initial,$(BUILD)/3_scan.odb))
$(eval $(call stage,5_stitch,scan_stitch,$(BUILD)/4_place_initial.odb))
$(eval $(call stage,6_place,place,$(BUILD)/5_stitch.odb flow/report.tcl flow/spares.tcl $(CONSTRAINTS)))
$(eval $(call stage,7_cts,cts,$(BUILD)/6_place.odb flow/report.tcl $(CONSTRAINTS)))
$(eval $(call stage,8_grt,global_route,$(BUILD)/7_cts.odb flow/report.tcl $(CONSTRAINTS)))
$(eval $(call stage,9_route,route,$(BUILD)/8_grt.odb flow/report.tcl $(CONSTRAINTS)))
$(eval $(call stage,final,final,$(BUILD)/9_route.odb))
endif

floorplan: $(BUILD)/1_floorplan.odb
power: $(BUILD)/2_power.odb
scan: $(BUILD)/5_stitch.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
global-route: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
final: $(BUILD)/final.odb

# GDS from the final DEF, with the kit's cell layouts
gds: $(BUILD)/$(TOP).gds
$(BUILD)/$(TOP).gds: $(call stamped,$(BUILD)/final.odb flow/gds.py)
	$(KLAYOUT) flow/gds.py -rd source=$(BUILD)/final.def -rd target=$@ $(if $(SRAMS),-rd srams=$(SRAMS)) > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; false)

# Hand-off views beside the GDS and the final netlist: block LEF, timing models at the slow,
# typical and fast corners, parasitics and constraints
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_DESIGN ?= frozen design
VIEW_TARGET ?= frozen-views
frozen-views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(BUILD)/views/$(TOP)_$(mode).sdc) $(BUILD)/$(TOP).gds
$(BUILD)/views/$(TOP)_%.lib: $(call stamped,$(BUILD)/final.odb flow/views.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(BUILD)/views/$*.log 2>&1 || (tail -20 $(BUILD)/views/$*.log; false)
	$(call view_header,$@ $(if $(filter slow,$*),$(BUILD)/views/$(TOP).lef),$(VIEW_DESIGN),$(VIEW_TARGET))
$(BUILD)/views/$(TOP)_%.sdc: $(call stamped,$(BUILD)/final.odb flow/views_sdc.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl > $(BUILD)/views/$*_sdc.log 2>&1 || (tail -20 $(BUILD)/views/$*_sdc.log; false)
	$(call view_header,$@,$(VIEW_DESIGN),$(VIEW_TARGET))

# The writer puts its own name on the first line of each view; make puts the design's and the
# target's there instead
view_header = @for view in $(1); do \
	head -1 $$view | grep -q "generated-by" || { echo "$$view: first line is not the writer's"; exit 1; }; \
	case $$view in *.lib) line="/* Kogelberg-ATIC $(2): written by make $(3) */";; \
	               *) line="\# Kogelberg-ATIC $(2): written by make $(3)";; esac; \
	sed -i "1s|.*|$$line|" $$view; done

# Scan chain view of a routed layout, beside its other views: $(call scan_view,BUILD,DESIGN,TARGET[,SETTINGS])
# writes BUILD/views/atic_chains.txt from BUILD's final DEF, with DESIGN and TARGET on its first
# line, and makes it part of TARGET, the make target of the design's views. SETTINGS names the
# design's own settings where its macros are not the released designs'.
define scan_view
$(3): $(1)/views/$(TOP)_chains.txt
$(1)/views/$(TOP)_chains.txt: $(1)/final.odb $(call stamped,scripts/scan_view.tcl scripts/scan_trace.tcl flow/settings.tcl)
	@mkdir -p $$(@D)
	$(if $(4),FLOW_SETTINGS=$(4) )SCAN_VIEW_DEF=$(1)/final.def SCAN_VIEW_OUT=$$@ $$(LAYOUT) scripts/scan_view.tcl > $(1)/views/chains.log 2>&1 || (tail -20 $(1)/views/chains.log; false)
	@grep "^scan_view: .* chains" $(1)/views/chains.log
	$$(call view_header,$$@,$(2),$(3))
endef

# Static IR drop of a final layout (IR_BUILD, the frozen one by default). By default every cell
# gets an input activity of 0.2 and each SRAM the specification's power alone. IR_ACTIVITY=workload
# takes the toggles of the bench's workload on the layout's netlist instead, as sign-off does, and
# IR_SRAM_POWER=added adds the specification's power to each SRAM view's own, as sign-off counts it.
# IR_FEED names the bump feed, IR_REPORTS the folder of the reports.
IR_BUILD ?= $(BUILD)
IR_FEED ?= signoff/feed.toml
IR_ACTIVITY ?= fixed
IR_SRAM_POWER ?= spec
IR_REPORTS ?= $(IR_BUILD)/reports
$(if $(filter-out fixed workload,$(IR_ACTIVITY)),$(error IR_ACTIVITY is fixed or workload, not $(IR_ACTIVITY)))
IR_SAIF := $(if $(filter workload,$(IR_ACTIVITY)),$(IR_BUILD)/activity/workload.saif)
ir: $(IR_REPORTS)/ir.txt
$(IR_REPORTS)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(IR_FEED) $(IR_ACTIVITY) $(IR_SRAM_POWER)" | cmp -s - $@ 2>/dev/null || echo "$(IR_FEED) $(IR_ACTIVITY) $(IR_SRAM_POWER)" > $@
$(IR_REPORTS)/ir.txt: $(IR_REPORTS)/settings.txt $(IR_SAIF) $(call stamped,$(IR_BUILD)/final.odb flow/ir.tcl $(SETTINGS) $(filter-out straps,$(IR_FEED)))
	FLOW_BUILD=$(IR_BUILD) IR_FEED=$(IR_FEED) IR_SAIF=$(IR_SAIF) IR_SAIF_SCOPE=activity_tb/bench/dut \
	    IR_SRAM_POWER=$(IR_SRAM_POWER) IR_REPORTS=$(IR_REPORTS) $(LAYOUT) flow/ir.tcl > $(IR_REPORTS)/ir.log 2>&1 \
	    || (tail -20 $(IR_REPORTS)/ir.log; false)
	@cat $@

# Workload activity of a layout: the bench's workload run on its netlist, with the toggles of
# every net written to a SAIF file. The ECO's layout takes the ECO's bench.
ACTIVITY_BENCH ?= $(if $(filter $(ECO),$(IR_BUILD)),$(ECO)/src/tb,tb)
activity: $(IR_BUILD)/activity/workload.saif
$(IR_BUILD)/activity/workload.saif: $(IR_BUILD)/final.odb $(BUILD)/checks/vt_cells.v tests/netlist/activity_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SIMULATE_ACTIVITY,$(@D)/model,activity_tb) -I$(ACTIVITY_BENCH) tests/netlist/activity_tb.sv \
	    $(ACTIVITY_BENCH)/atic_tb.sv $(IR_BUILD)/final.v $(BUILD)/checks/vt_cells.v $(CELL_MODELS) $(SRAM_MODELS) \
	    > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)
	$(@D)/model/activity_tb +test=workload +saif=$@.part > $(@D)/workload.log 2>&1 || (tail -20 $(@D)/workload.log; false)
	@grep -E "^(FIGURE|test workload|BENCH)" $(@D)/workload.log
	grep -q "^BENCH PASS" $(@D)/workload.log
	mv $@.part $@

# Sign-off's power sources: the SoC's flip-chip bumps over the block, as feed points on the M9
# straps under each bump's footprint; signoff/feed.toml is this file, committed
BUMP_PITCH := 100
BUMP_PAD := 40
BUMP_ORIGIN := 10,11
feed: $(BUILD)/feed.toml
$(BUILD)/feed.toml: $(call stamped,$(BUILD)/final.odb scripts/bump_sources.py)
	python3 scripts/bump_sources.py --def $(BUILD)/final.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --origin $(BUMP_ORIGIN) > $@
check-feed:
	python3 scripts/bump_sources.py --def $(CHECK_BUILD)/final.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
	    --origin $(BUMP_ORIGIN) | cmp - signoff/feed.toml

# Checks of the placed design
check-floorplan: $(BUILD)/6_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/6_place.odb
	$(SIGNOFF) run signoff/atic.toml --early $(BUILD)/6_place.def

picture: runs/atic_placed.png
# Drawn large enough that every row shows, then scaled down
runs/atic_placed.png: $(BUILD)/6_place.odb flow/picture.tcl flow/picture_scale.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/6_place.def PICTURE_PNG=$(BUILD)/placed_full.png PICTURE_PIXELS=1100 $(OPENROAD) flow/picture.tcl
	$(KLAYOUT) flow/picture_scale.py -rd source=$(BUILD)/placed_full.png -rd target=$@ -rd height=480

ROUTED_PICTURE ?= runs/atic_routed.png
routed-picture: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(BUILD)/final.odb flow/picture.tcl flow/picture_scale.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/routed_full.png PICTURE_PIXELS=1100 PICTURE_WIRES=1 $(OPENROAD) flow/picture.tcl
	$(KLAYOUT) flow/picture_scale.py -rd source=$(BUILD)/routed_full.png -rd target=$@ -rd height=480

# The whole sign-off of the frozen design, of release 1.0, of release 1.1, of the 1.2 GHz grade,
# of release 2.1 and of release 3.0, each from a clean checkout through its GDS, with the
# project's own checks of each routed design, which run whatever the sign-off's verdict
signoff: gds
	$(SIGNOFF) run signoff/$(TOP).toml; status=$$?; \
	$(MAKE) check-final || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) handshake-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) t256-signoff || status=1; \
	exit $$status

# The flow through global placement, as CI runs it
ci-flow: place check-floorplan early

clean-flow:
	rm -rf $(BUILD)

# Own checks of netlists and layouts, and CI
include scripts/checks.mk

# The tap-word parity ECO
include eco/eco.mk

# Release 1.1: the revision field as a metal-only change
include eco/metal.mk

# Release 1.1: the AXI handshake mend as an ECO on the metal change
include eco/handshake.mk

# The 1.2 GHz grade
include grade/grade.mk

# Release 2.1: the grade with data holds and register clock gates
include lowpower/lowpower.mk

# Release 3.0: the tap table in one 256 x 256 macro
include table256/table256.mk

# Proofs of the mutants that survive the bench
include tests/mutants/mutants.mk

# Assertions inside the design, bound into every release's own bench
include tests/assertions/assertions.mk
