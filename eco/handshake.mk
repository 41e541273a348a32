# Release 1.1 with the AXI handshake mend: eco/axi_handshake.patch on release 1.1's sources, as
# a functional ECO on the final database of release 1.1's metal change (build/metal)
#
# The request to the register file moves from the edge at which the slave raises its readies to
# the edge of the handshake, so that a transfer cut by the master's reset never acts. The new
# sources are release 1.1's metal-change sources with the patch on top, in a copy under
# build/handshake; every later release starts from them.

HANDSHAKE := build/handshake
HANDSHAKE_SRC := $(HANDSHAKE)/src
HANDSHAKE_RTL := $(patsubst rtl/%,$(HANDSHAKE_SRC)/rtl/%,$(RTL))

.PHONY: handshake-source

handshake-source: $(HANDSHAKE_SRC)/applied
$(HANDSHAKE_SRC)/applied: $(METAL_SRC)/applied $(call stamped,eco/axi_handshake.patch)
	rm -rf $(HANDSHAKE_SRC)
	mkdir -p $(HANDSHAKE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(HANDSHAKE_SRC)/
	patch -d $(HANDSHAKE_SRC) -p1 --quiet --no-backup-if-mismatch < eco/axi_handshake.patch
	touch $@

HANDSHAKE_CHECKS := $(HANDSHAKE)/checks

.PHONY: handshake handshake-synth handshake-gds handshake-views handshake-release-views check-mend-tables mend-tables \
        handshake-check-bench handshake-early handshake-signoff handshake-check-final handshake-picture

# The mend as an ECO on a released layout: $(call mend_layout,START,BUILD,SETTINGS,STAMPED[,synthesis])
# START is the released layout's build folder, BUILD the new one, whose synth/ holds the
# synthesis of the mended RTL; SETTINGS is the settings file that the ECO's stages read after
# flow/settings.tcl, and STAMPED the settings and constraints that they depend on. The patch names
# its cells hs_, so that release 1.0's eco_ cells stay start cells. The committed copy of each
# patch is checked by sign-off's rebuilt check.
define mend_layout
$(2)/compare/points.txt: $(2)/synth/$(TOP).v $(1)/checks/final/netlist.v $(call stamped,eco/compare_inputs.py eco/netlists.py tools/eco_compare.sh)
	@mkdir -p $(2)/compare_inputs
	python3 eco/compare_inputs.py --frozen $(1)/checks/final/unscanned.v --new $(2)/synth/$(TOP).v \
	    --golden $(2)/compare_inputs/golden.v --candidate $(2)/compare_inputs/candidate.v
	FLOW_SETTINGS=$(3) $$(ECO_COMPARE) $(2)/compare $(2)/compare_inputs/golden.v $(2)/compare_inputs/candidate.v

$(2)/netlist_patch.tcl: $(2)/compare/points.txt $(1)/final.odb $(call stamped,eco/netlist_patch.py eco/netlists.py)
	python3 eco/netlist_patch.py --frozen $(1)/final.v --new $(2)/synth/$(TOP).v --points $$< \
	    --lef $$$$(echo 'source flow/settings.tcl; puts [concat $$$$cell_lefs $$$$sram_lefs]' | FLOW_SETTINGS=$(3) tclsh) \
	    --prefix hs_ --out $$@

$(2)/1_netlist.odb: $(2)/netlist_patch.tcl $(call stamped,flow/eco_netlist.tcl $(4))
	FLOW_SETTINGS=$(3) FROZEN_BUILD=$(1) FLOW_BUILD=$(2) $$(LAYOUT) flow/eco_netlist.tcl > $(2)/eco_netlist.log 2>&1 || (tail -20 $(2)/eco_netlist.log; false)
	@grep "^eco_netlist:" $(2)/eco_netlist.log
$(call layout_netlist,$(2),$(3))

# The patched netlist must equal the new RTL before any cell is placed. Where the proof against
# the RTL ends undecided (the register clock gates and data holds of releases 2.1 and 3.0), it
# must equal the new synthesis at every compare point, registers paired by name.
ifeq ($(5),synthesis)
$(2)/proof.ok: $(2)/checks/1_netlist/netlist.v $(2)/synth/$(TOP).v $(call stamped,eco/compare_inputs.py tools/eco_compare.sh)
	@rm -f $$@
	@mkdir -p $(2)/proof
	python3 eco/compare_inputs.py --frozen $(2)/checks/1_netlist/unscanned.v --new $(2)/synth/$(TOP).v \
	    --golden $(2)/proof/golden.v --candidate $(2)/proof/candidate.v
	FLOW_SETTINGS=$(3) $$(ECO_COMPARE) $(2)/proof/compare $(2)/proof/golden.v $(2)/proof/candidate.v equal
	touch $$@
else
$(2)/proof.ok: $(2)/checks/1_netlist/netlist.v $(2)/synth/$(TOP).v
	@rm -f $$@
	FLOW_SETTINGS=$(3) $$(EQUIVALENCE) $(2)/checks/1_netlist/equivalence $(2)/checks/1_netlist/unscanned.v $(2)/synth/stages $(2)/synth/files.txt ""
	touch $$@
endif

$(2)/2_place.odb: $(2)/proof.ok $(2)/1_netlist.odb $(call stamped,flow/eco_place.tcl flow/report.tcl $(4))
	FLOW_SETTINGS=$(3) FLOW_BUILD=$(2) $$(LAYOUT) flow/eco_place.tcl > $(2)/eco_place.log 2>&1 || (tail -20 $(2)/eco_place.log; false)
	@grep "^eco_place:" $(2)/eco_place.log
$(2)/9_route.odb: $(2)/2_place.odb $(call stamped,flow/eco_route.tcl flow/report.tcl $(4))
	FLOW_SETTINGS=$(3) ECO_PREFIX=hs_ FLOW_BUILD=$(2) $$(LAYOUT) flow/eco_route.tcl > $(2)/eco_route.log 2>&1 || (tail -20 $(2)/eco_route.log; false)
	@grep "^eco_route:\|WNS" $(2)/eco_route.log
$(2)/final.odb: $(2)/9_route.odb $(call stamped,flow/final.tcl $(4))
	FLOW_SETTINGS=$(3) FLOW_BUILD=$(2) $$(LAYOUT) flow/final.tcl > $(2)/final.log 2>&1 || (tail -20 $(2)/final.log; false)
endef

handshake: $(HANDSHAKE)/final.odb

# Synthesis of the new RTL with the frozen design's script and constraints
handshake-synth: $(HANDSHAKE)/synth/$(TOP).v
$(HANDSHAKE)/synth/$(TOP).v: $(HANDSHAKE_SRC)/applied $(call stamped,tools/synth.tcl $(CONSTRAINTS))
	@mkdir -p $(@D)
	echo "$(HANDSHAKE_RTL)" | tr ' ' '\n' > $(HANDSHAKE)/synth/files.txt
	$(call SYNTHESIZE,$(HANDSHAKE)/synth/files.txt,constraints/atic_flow.sdc,$(HANDSHAKE)/synth,) > $(HANDSHAKE)/synth/log.txt 2>&1 || (tail -20 $(HANDSHAKE)/synth/log.txt; false)
	@grep -A3 "^cells" $(HANDSHAKE)/synth/log.txt

# Release 1.1: the ECO on the metal change's layout
$(eval $(call mend_layout,$(METAL),$(HANDSHAKE),eco/handshake_settings.tcl,$(SETTINGS) eco/handshake_settings.tcl $(CONSTRAINTS)))

handshake-gds: $(HANDSHAKE)/$(TOP).gds
$(HANDSHAKE)/$(TOP).gds: $(HANDSHAKE)/final.odb $(call stamped,flow/gds.py)
	$(KLAYOUT) flow/gds.py -rd source=$(HANDSHAKE)/final.def -rd target=$@ > $(HANDSHAKE)/gds.log 2>&1 || (tail -20 $(HANDSHAKE)/gds.log; false)

# Release 1.1's views
handshake-views: $(foreach corner,$(VIEW_CORNERS),$(HANDSHAKE)/views/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(HANDSHAKE)/views/$(TOP)_$(mode).sdc) $(HANDSHAKE)/$(TOP).gds
$(HANDSHAKE)/views/$(TOP)_%.lib: $(HANDSHAKE)/final.odb $(call stamped,flow/views.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_CORNER=$* FLOW_BUILD=$(HANDSHAKE) $(LAYOUT) flow/views.tcl > $(HANDSHAKE)/views/$*.log 2>&1 || (tail -20 $(HANDSHAKE)/views/$*.log; false)
	$(call view_header,$@ $(if $(filter slow,$*),$(HANDSHAKE)/views/$(TOP).lef),release 1.1,handshake-views)
$(HANDSHAKE)/views/$(TOP)_%.sdc: $(HANDSHAKE)/final.odb $(call stamped,flow/views_sdc.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_MODE=$* FLOW_BUILD=$(HANDSHAKE) $(LAYOUT) flow/views_sdc.tcl > $(HANDSHAKE)/views/$*_sdc.log 2>&1 || (tail -20 $(HANDSHAKE)/views/$*_sdc.log; false)
	$(call view_header,$@,release 1.1,handshake-views)

$(eval $(call scan_view,$(HANDSHAKE),release 1.1,handshake-views))

# Release 1.1's views, committed
handshake-release-views: handshake-views
	mkdir -p views/1.1
	cp $(HANDSHAKE)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDSHAKE)/views/$(TOP)_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(HANDSHAKE)/views/$(TOP)_$(mode).sdc) $(HANDSHAKE)/views/$(TOP)_chains.txt views/1.1/

# Sign-off's [frozen] tables of the mended releases, from their committed patches: each names the
# start cells that its patch removes. check-mend-tables compares, mend-tables writes them.
MEND_TABLES := eco/handshake_patch.tcl:$(METAL):atic_metal grade/handshake_patch.tcl:build/grade_base:atic_1g2 \
    lowpower/handshake_patch.tcl:build/lowpower_base:atic_lp table256/handshake_patch.tcl:build/table256_base:atic_t256
MEND_TABLE = python3 eco/frozen_table.py $$1 --start $$2/final.def --change "the handshake mend"
check-mend-tables:
	@status=0; for entry in $(MEND_TABLES); do set -- $$(echo $$entry | tr ':' ' '); \
	    $(MEND_TABLE) | cmp - signoff/$$3_frozen.toml || status=1; done; exit $$status
mend-tables:
	for entry in $(MEND_TABLES); do set -- $$(echo $$entry | tr ':' ' '); \
	    $(MEND_TABLE) > signoff/$$3_frozen.toml; done

# The new RTL's bench checks, as CI runs them
handshake-check-bench: $(HANDSHAKE_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_metal.toml --only $(BENCH_CHECKS) --out build/signoff/$(TOP)_metal_bench

# Early sign-off of release 1.1's layout
handshake-early: $(HANDSHAKE)/final.odb
	$(SIGNOFF) run signoff/$(TOP)_metal.toml --early $(HANDSHAKE)/final.def

# Sign-off of release 1.1, then the project's own checks of its layout and a proof of its netlist
handshake-signoff: handshake handshake-gds handshake-views
	$(SIGNOFF) run signoff/$(TOP)_metal.toml; status=$$?; $(MAKE) handshake-check-final || status=1; exit $$status

handshake-check-final: $(HANDSHAKE)/views/$(TOP)_slow.lib
	$(MAKE) check-scan check-scan-view check-reset check-targets check-views check-feed equivalence CHECK_STAGE=final CHECK_BUILD=$(HANDSHAKE)

handshake-picture: runs/atic_metal_routed.png
runs/atic_metal_routed.png: $(HANDSHAKE)/final.odb flow/picture.tcl flow/picture_scale.py
	PICTURE_DEF=$(HANDSHAKE)/final.def PICTURE_PNG=$(HANDSHAKE)/routed_full.png PICTURE_PIXELS=1100 PICTURE_WIRES=1 $(OPENROAD) flow/picture.tcl
	$(KLAYOUT) flow/picture_scale.py -rd source=$(HANDSHAKE)/routed_full.png -rd target=$@ -rd height=480
