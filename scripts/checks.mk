# Own checks of the netlists and layouts, and the CI run

CHECK_BUILD ?= $(BUILD)
CHECKS := $(CHECK_BUILD)/checks
CHECK_STAGE ?= 6_place
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# The kit models RVT cells only; LVT and SLVT cells get wrappers of them
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SRAM_MODELS := $(wildcard tb/models/*.v)
GATE_MODELS = $(CHECKS)/vt_cells.v $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS))
RESET_NETLISTS = $(CHECK_BUILD)/synth/$(TOP).v $(CHECKS)/$(CHECK_STAGE)/netlist.v

.PHONY: check-bench check-scan check-scan-view check-reset check-targets check-final check-views check-contents equivalence ci

$(CHECKS)/vt_cells.v: scripts/vt_cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/vt_cell_models.tcl $@ $(CELL_MODELS)

# Netlist of a layout, the same without scan outputs, and its scan chain table, for the frozen
# design and the ECO
define layout_netlist
$(1)/checks/%/netlist.v: $(1)/%.odb scripts/layout_netlist.tcl scripts/scan_trace.tcl
	@mkdir -p $$(@D)
	$(if $(2),FLOW_SETTINGS=$(2) )NETLIST_DEF=$(1)/$$*.def NETLIST_OUT=$$(@D) $$(OPENROAD) scripts/layout_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; false)
endef
$(eval $(call layout_netlist,$(BUILD)))
$(eval $(call layout_netlist,$(ECO)))

check-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(BENCH_CHECKS)

# Every chain shifted in scan mode; a run passes only with its closing count at no failure
check-scan: $(CHECKS)/$(CHECK_STAGE)/netlist.v $(CHECKS)/vt_cells.v
	$(SIMULATE) -I $(CHECKS)/$(CHECK_STAGE) tests/netlist/scan_shift_tb.sv $< $(GATE_MODELS) --top scan_shift_tb \
	    > $(CHECKS)/$(CHECK_STAGE)/scan_shift.log 2>&1; status=$$?; \
	grep -E "^(FAIL|scan shift)" $(CHECKS)/$(CHECK_STAGE)/scan_shift.log || tail -5 $(CHECKS)/$(CHECK_STAGE)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -q "; [0-9]* passed, 0 failed$$" $(CHECKS)/$(CHECK_STAGE)/scan_shift.log

# Scan chain view of a routed layout against the layout: its chains must agree with the chain
# table of the scan shift, and in shift every flop must show what the view says, cycle by cycle.
# SCAN_VIEW names another copy of the view.
SCAN_VIEW ?= $(CHECK_BUILD)/views/$(TOP)_chains.txt
check-scan-view: $(SCAN_VIEW) $(CHECKS)/final/netlist.v $(CHECKS)/vt_cells.v
	python3 scripts/scan_view_bench.py --view $(SCAN_VIEW) --table $(CHECKS)/final/chains.svh --out $(CHECKS)/final/scan_view.svh
	$(SIMULATE) -I $(CHECKS)/final tests/netlist/scan_view_tb.sv $(CHECKS)/final/netlist.v $(GATE_MODELS) --top scan_view_tb \
	    > $(CHECKS)/final/scan_view.log 2>&1; status=$$?; \
	grep -E "^(FAIL|scan view)" $(CHECKS)/final/scan_view.log || tail -5 $(CHECKS)/final/scan_view.log; \
	[ $$status -eq 0 ] && grep -q "; [0-9]* passed, 0 failed$$" $(CHECKS)/final/scan_view.log

# Four-state reset of the synthesized netlist and of the layout's
check-reset: $(RESET_NETLISTS) $(CHECKS)/vt_cells.v
	@status=0; \
	for netlist in $(RESET_NETLISTS); do \
	    log=$${netlist%.v}_reset.log; \
	    $(SIMULATE) tests/netlist/reset_tb.sv $$netlist $(GATE_MODELS) --top reset_tb > $$log 2>&1 || status=1; \
	    grep -q "^reset: .*, 0 unknown$$" $$log || status=1; \
	    echo "$$netlist:"; grep -E "^(FAIL|reset:)" $$log || tail -5 $$log; \
	done; \
	exit $$status

check-targets: $(CHECK_BUILD)/$(CHECK_STAGE).odb
	CHECK_DEF=$(CHECK_BUILD)/$(CHECK_STAGE).def $(OPENROAD) scripts/check_targets.tcl

# The scan, reset and target checks again on the routed design, as the full sign-off asks, and
# the reserved M7 in the hand-off LEF
check-final:
	$(MAKE) check-scan check-reset check-targets check-views check-feed CHECK_STAGE=final

equivalence: $(CHECKS)/$(CHECK_STAGE)/netlist.v $(CHECK_BUILD)/synth/$(TOP).v
	$(EQUIVALENCE) $(CHECKS)/$(CHECK_STAGE)/equivalence $(CHECKS)/$(CHECK_STAGE)/unscanned.v $(CHECK_BUILD)/synth/stages \
	    $(CHECK_BUILD)/synth/files.txt "$(PARAMETERS)"

ci:
	@scripts/ci.sh

include tools/targets.mk

# The hand-off LEF leaves the reserved M7 stripes open
M7_PITCH = $(shell awk '$$2 == "m7_stripe_pitch" {print $$3}' flow/settings.tcl)
check-views: $(CHECK_BUILD)/views/$(TOP)_slow.lib
	python3 scripts/check_lef_reserve.py $(CHECK_BUILD)/views/$(TOP).lef --layer M7 --pitch $(M7_PITCH) --share 1/3 \
	    --width $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(CHECK_BUILD)/final.def)

# A final database against its DEF, which sign-off and the views read: wires, vias, rules and
# special nets must agree, and so must the parasitics once the kit's layer values are set. Only
# the layer resistance and capacitance may differ, since a DEF carries none.
CONTENTS := $(CHECK_BUILD)/contents
check-contents: $(CHECK_BUILD)/final.odb
	@mkdir -p $(CONTENTS)
	for source in odb def; do \
	    CONTENTS_LAYOUT=$(CHECK_BUILD)/final.$$source CONTENTS_OUT=$(CONTENTS)/$$source $(LAYOUT) scripts/layout_contents.tcl \
	        > $(CONTENTS)/$$source.log 2>&1 || { tail -20 $(CONTENTS)/$$source.log; exit 1; }; \
	done
	@grep -h "^layout_contents:" $(CONTENTS)/odb.log $(CONTENTS)/def.log
	python3 scripts/layout_compare.py $(CONTENTS)/odb.txt $(CONTENTS)/def.txt --allow tech
	python3 scripts/spef_compare.py $(CONTENTS)/odb_kit.spef $(CONTENTS)/def_kit.spef --tolerance 0
