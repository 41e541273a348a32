# Release 3.1 study: release 3.0 in release 1.1's slot, with the scan chains reordered by leaf net
#
# The reorder is measured first on release 3.0's own placement: compact-reorder takes release
# 3.0's placed database, runs the tree stage with the reorder and global route in a folder of its
# own, and compact-census counts the hold buffers there and in release 3.0's build.

COMPACT_REORDER ?= build/compact_reorder
COMPACT ?= build/compact
COMPACT_SETTINGS := flow/settings.tcl grade/settings.tcl lowpower/settings.tcl lowpower/split_clock_gates.tcl \
    table256/settings.tcl table256/read_registers.tcl compact/scan_reorder.tcl compact/clock_tree.tcl flow/unloaded.tcl \
    scripts/scan_trace.tcl

COMPACT_REORDER_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_REORDER) RTL="$(T256_RTL)" CONSTRAINTS="$(T256_CONSTRAINTS)" \
    FLOW_SDC=constraints/t256_flow.sdc SRAMS=$(T256_SRAMS) SETTINGS="$(COMPACT_SETTINGS) compact/reorder_settings.tcl" \
    FLOW_SETTINGS=compact/reorder_settings.tcl -o $(COMPACT_REORDER)/6_place.odb

.PHONY: compact-reorder compact-census compact-check-pin-stop

# Step 1: release 3.0's placement, tree stage with the reorder, global route
ifneq ($(BUILD),$(COMPACT_REORDER))
$(COMPACT_REORDER)/6_place.odb: $(T256)/6_place.odb
	mkdir -p $(@D)
	cp $< $@
endif
compact-reorder: t256-place $(COMPACT_REORDER)/6_place.odb
	$(COMPACT_REORDER_MAKE) global-route

compact-census: compact-reorder t256-place
	$(T256_MAKE) -o $(T256)/6_place.odb global-route
	for build in $(T256) $(COMPACT_REORDER); do \
	    CENSUS_BUILD=$$build CENSUS_STAGE=8_grt FLOW_SETTINGS=table256/settings.tcl $(LAYOUT) compact/hold_census.tcl \
	        > $$build/reports/census.log 2>&1 || { tail -20 $$build/reports/census.log; exit 1; }; \
	    sed -n '/^census/,$$p' $$build/reports/census.log; done

# The floorplan in release 1.1's slot must stop when a pin from release 1.1's DEF lies on a
# strap: it passes with release 1.1's M6 offset and stops with the grade's, 3.264 um higher
COMPACT_FLOORPLAN = FLOW_BUILD=$(1) FLOW_SETTINGS=compact/settings.tcl $(LAYOUT) flow/floorplan.tcl > $(1)/floorplan.log 2>&1
compact-check-pin-stop: t256-synth $(METAL)/final.odb
	rm -rf $(COMPACT)/pins_good $(COMPACT)/pins_bad
	mkdir -p $(COMPACT)/pins_good $(COMPACT)/pins_bad
	ln -s $(abspath $(T256)/synth) $(COMPACT)/pins_good/synth
	ln -s $(abspath $(T256)/synth) $(COMPACT)/pins_bad/synth
	$(call COMPACT_FLOORPLAN,$(COMPACT)/pins_good) || { tail -5 $(COMPACT)/pins_good/floorplan.log; exit 1; }
	COMPACT_M6_SHIFT=3.264 $(call COMPACT_FLOORPLAN,$(COMPACT)/pins_bad); test $$? -ne 0
	grep "pins lie within" $(COMPACT)/pins_bad/floorplan.log
