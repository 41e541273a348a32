# Release 1.1, first step: the revision field as a metal-only change on release 1.0's final database
#
# The new RTL, testbench, model and cases are release 1.0's with eco/revision.patch applied on
# top, in a copy under build/metal. Only spare gates and tie cells of release 1.0 take the change, and only
# M1 to M4 and their vias are drawn anew.
#
# The handshake ECO (eco/handshake.mk) starts from this layout, which is not released alone.

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))
METAL_CHECKS := $(METAL)/checks

# Release 1.0's final DEF, which is reproducible byte for byte from this checkout
RELEASE_1_0_DEF := eca4645860c159cf44ed8f93c2ab53f9cf72697605485e779a5e022db0d57d82

.PHONY: metal metal-source metal-synth metal-start metal-compare metal-nets metal-patch \
        metal-proof metal-gds metal-views check-metal-guard metal-check-parasitics metal-layout

metal: $(METAL)/final.odb

# New sources: release 1.0's, patched
metal-source: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(ECO_SRC)/applied $(call stamped,eco/revision.patch)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < eco/revision.patch
	touch $@

metal-synth: $(METAL)/synth/$(TOP).v
$(METAL)/synth/$(TOP).v: $(METAL_SRC)/applied $(call stamped,tools/synth.tcl $(CONSTRAINTS))
	@mkdir -p $(@D)
	echo "$(METAL_RTL)" | tr ' ' '\n' > $(METAL)/synth/files.txt
	$(call SYNTHESIZE,$(METAL)/synth/files.txt,constraints/atic_flow.sdc,$(METAL)/synth,) > $(METAL)/synth/log.txt 2>&1 || (tail -20 $(METAL)/synth/log.txt; false)
	@grep -A3 "^cells" $(METAL)/synth/log.txt

# The change starts only from the layout that was released: a rebuilt release 1.0 whose DEF
# differs (a changed flow setting, say) never became masks
metal-start: $(METAL)/start.ok
$(METAL)/start.ok: $(ECO)/final.odb
	@mkdir -p $(@D)
	@rm -f $@
	@sum=$$(sha256sum $(ECO)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_0_DEF)" ]; then \
	    echo "metal: $(ECO)/final.def is not release 1.0's (sha256 $$sum)"; exit 1; fi
	echo $(RELEASE_1_0_DEF) > $@

# Compare points of release 1.0 that differ from the new synthesis
metal-compare: $(METAL)/compare/points.txt
$(METAL)/compare/points.txt: $(METAL)/start.ok $(METAL)/synth/$(TOP).v $(ECO_CHECKS)/final/netlist.v $(call stamped,eco/compare_inputs.py eco/netlists.py tools/eco_compare.sh)
	@mkdir -p $(METAL)/compare_inputs
	python3 eco/compare_inputs.py --frozen $(ECO_CHECKS)/final/unscanned.v --new $(METAL)/synth/$(TOP).v \
	    --golden $(METAL)/compare_inputs/golden.v --candidate $(METAL)/compare_inputs/candidate.v
	$(ECO_COMPARE) $(METAL)/compare $(METAL)/compare_inputs/golden.v $(METAL)/compare_inputs/candidate.v

# Net table of release 1.0: driver, place, slack and wire layers, one corner a session
$(METAL)/nets_%.tsv: $(METAL)/start.ok $(call stamped,flow/metal_nets.tcl flow/metal_read.tcl $(SETTINGS) $(CONSTRAINTS))
	METAL_CORNER=$* METAL_TABLE=$@ METAL_DEF=$(ECO)/final.def $(LAYOUT) flow/metal_nets.tcl > $(METAL)/nets_$*.log 2>&1 || (tail -20 $(METAL)/nets_$*.log; false)
metal-nets: $(METAL)/nets_slow.tsv $(METAL)/nets_fast.tsv

# The netlist patch on spare gates; eco/metal_patch.tcl is this file, committed. The bias weights
# the patterns toward register reads served from a low address.
METAL_BIAS := 'u_axi_slave.req_toggle_q$$_DFFE_PP_=1' 'u_registers.ack_toggle_q$$_DFFE_PP_=0' \
    'u_registers.axi_reset_q$$_DFFE_PP_=0' 'u_registers.core_reset_flag_q$$_DFFE_PP_=0' \
    'u_axi_reset_sync.stage1$$_DFF_P_=1' 'u_axi_reset_sync.stage2$$_DFF_P_=1' 'axi_clk_en=1' \
    $(foreach bit,0 1 2 3 4 5 6 7 8 9,'u_axi_slave.req_address_q[$(bit)]$$_DFFE_PP_=0.1')
METAL_SETTINGS = $(shell echo 'source flow/settings.tcl; puts "--min-slack $$metal_min_slack --tight-slack $$eco_isolation_slack --layers [join $$metal_layers ,]"' | tclsh)
LIBERTY = $(shell echo 'source flow/settings.tcl; puts [join $$libs]' | tclsh)
metal-patch: $(METAL)/metal_patch.tcl
$(METAL)/metal_patch.tcl: $(METAL)/compare/points.txt $(METAL)/nets_slow.tsv $(METAL)/nets_fast.tsv $(call stamped,eco/metal_patch.py eco/logic.py eco/netlists.py eco/spares.py)
	python3 eco/metal_patch.py --released $(ECO)/final.v --new $(METAL)/synth/$(TOP).v --points $< \
	    --def $(ECO)/final.def --setup $(METAL)/nets_slow.tsv --hold $(METAL)/nets_fast.tsv \
	    --lef $(LEFS) --liberty $(LIBERTY) --bias $(METAL_BIAS) $(METAL_SETTINGS) \
	    --out $@ --report $(METAL)/metal_patch.txt
	@cat $(METAL)/metal_patch.txt

# The patch's guard on free spare inputs, given planted spares and release 1.1's patch
check-metal-guard:
	python3 tests/eco/metal_guard.py

# Spare gates wired in; the patched netlist must equal the new RTL before any wire is drawn
$(METAL)/1_netlist.odb: $(METAL)/metal_patch.tcl $(call stamped,flow/metal_netlist.tcl $(SETTINGS))
	RELEASE_BUILD=$(ECO) FLOW_BUILD=$(METAL) $(LAYOUT) flow/metal_netlist.tcl > $(METAL)/metal_netlist.log 2>&1 || (tail -20 $(METAL)/metal_netlist.log; false)
	@grep "^metal_netlist:" $(METAL)/metal_netlist.log
$(eval $(call layout_netlist,$(METAL)))

metal-proof: $(METAL)/proof.ok
$(METAL)/proof.ok: $(METAL_CHECKS)/1_netlist/netlist.v $(METAL)/synth/$(TOP).v
	@rm -f $@
	$(EQUIVALENCE) $(METAL_CHECKS)/1_netlist/equivalence $(METAL_CHECKS)/1_netlist/unscanned.v $(METAL)/synth/stages $(METAL)/synth/files.txt ""
	touch $@

# Only the touched nets are routed, on M1 to M4; then the layout as routed must meet setup at the
# slow corner and hold at the fast one through every touched net, since no repair follows
$(METAL)/9_route.odb: $(METAL)/proof.ok $(METAL)/1_netlist.odb $(call stamped,flow/metal_route.tcl $(SETTINGS))
	FLOW_BUILD=$(METAL) $(LAYOUT) flow/metal_route.tcl > $(METAL)/metal_route.log 2>&1 || (tail -20 $(METAL)/metal_route.log; false)
	@grep "^metal_route:" $(METAL)/metal_route.log
$(METAL)/final.odb: $(METAL)/9_route.odb $(call stamped,flow/final.tcl)
	FLOW_BUILD=$(METAL) $(LAYOUT) flow/final.tcl > $(METAL)/final.log 2>&1 || (tail -20 $(METAL)/final.log; false)

# The layout alone, without the timing reports of the touched nets
metal-layout: $(METAL)/final.odb

# The same table of release 1.0 gives the slack before
METAL_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
METAL_TIMING := $(foreach run,$(METAL_RUNS),$(METAL)/reports/timing_$(run).txt $(METAL)/reports/before_$(run).txt)
metal_timing = METAL_MODE=$(word 1,$(subst _, ,$(2))) METAL_CORNER=$(word 2,$(subst _, ,$(2))) METAL_DEF=$(1) \
    METAL_TOUCHED=$(METAL)/touched.txt METAL_REPORT=$(3) $(LAYOUT) flow/metal_timing.tcl > $(3:.txt=.log) 2>&1 \
    || (cat $(3); tail -5 $(3:.txt=.log); false)
$(METAL)/reports/timing_%.txt: $(METAL)/final.odb $(call stamped,flow/metal_timing.tcl flow/metal_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	$(call metal_timing,$(METAL)/final.def,$*,$@)
	@cat $@
$(METAL)/reports/before_%.txt: $(METAL)/1_netlist.odb $(call stamped,flow/metal_timing.tcl flow/metal_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	$(call metal_timing,$(ECO)/final.def,$*,$@)
metal: $(METAL_TIMING)

metal-gds: $(METAL)/$(TOP).gds
$(METAL)/$(TOP).gds: $(METAL)/final.odb $(call stamped,flow/gds.py)
	$(KLAYOUT) flow/gds.py -rd source=$(METAL)/final.def -rd target=$@ > $(METAL)/gds.log 2>&1 || (tail -20 $(METAL)/gds.log; false)

# A metal change still ships its own views: the LEF's obstructions follow the wires
metal-views: $(foreach corner,$(VIEW_CORNERS),$(METAL)/views/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(METAL)/views/$(TOP)_$(mode).sdc) $(METAL)/$(TOP).gds
$(METAL)/views/$(TOP)_%.lib: $(METAL)/final.odb $(call stamped,flow/views.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_CORNER=$* FLOW_BUILD=$(METAL) $(LAYOUT) flow/views.tcl > $(METAL)/views/$*.log 2>&1 || (tail -20 $(METAL)/views/$*.log; false)
	$(call view_header,$@ $(if $(filter slow,$*),$(METAL)/views/$(TOP).lef),release 1.1's metal change,metal-views)
$(METAL)/views/$(TOP)_%.sdc: $(METAL)/final.odb $(call stamped,flow/views_sdc.tcl flow/views_read.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(@D)
	VIEW_MODE=$* FLOW_BUILD=$(METAL) $(LAYOUT) flow/views_sdc.tcl > $(METAL)/views/$*_sdc.log 2>&1 || (tail -20 $(METAL)/views/$*_sdc.log; false)
	$(call view_header,$@,release 1.1's metal change,metal-views)

$(eval $(call scan_view,$(METAL),release 1.1's metal change,metal-views))

# Parasitics of release 1.1 against release 1.0's, net by net at every corner: a net that the
# change did not touch keeps its R, and its C too unless it runs beside a touched wire
metal-check-parasitics: $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/$(TOP)_$(corner).lib $(METAL)/views/$(TOP)_$(corner).lib)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    echo "$$corner:"; \
	    python3 scripts/spef_compare.py $(ECO)/views/$(TOP)_$$corner.spef $(METAL)/views/$(TOP)_$$corner.spef \
	        --touched $(METAL)/touched.txt --def $(ECO)/final.def --def $(METAL)/final.def || status=1; \
	done; \
	exit $$status
