# Release 3.0: release 2.1 with its tap table in one 256 x 256 macro, in release 2.1's slot
#
# The sources are release 2.1's with table256/one_macro_table.patch on top. The released layout
# (build/table256_base) comes from release 2.1's sources before the AXI handshake mend; every
# layout stage is the flow's own, with the grade's constraints through constraints/t256_*.sdc
# (which give the new macro the SRAMs' derate), the grade's synthesis options, and the settings of
# table256/settings.tcl, which no other design reads. Release 3.0 (build/table256) is that layout
# with the mend as an ECO.

T256 ?= build/table256
T256_SRC := $(T256)/src
T256_BASE := build/table256_base
T256_BASE_SRC := $(T256_BASE)/src
T256_PATCHES := table256/one_macro_table.patch
T256_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("table256/design.json"))["files"]))')
T256_BASE_RTL := $(patsubst $(T256_SRC)/%,$(T256_BASE_SRC)/%,$(T256_RTL))
T256_SRAMS := fakeram_256x64,fakeram7_256x32,fakeram7_256x256
T256_CONSTRAINTS := $(GRADE_CONSTRAINTS)
T256_SETTINGS := flow/settings.tcl grade/settings.tcl lowpower/settings.tcl lowpower/split_clock_gates.tcl table256/settings.tcl table256/read_registers.tcl

T256_MAKE = $(MAKE) --no-print-directory BUILD=$(T256) RTL="$(T256_RTL)" CONSTRAINTS="$(T256_CONSTRAINTS)" \
    FLOW_SDC=constraints/t256_flow.sdc SRAMS=$(T256_SRAMS) SETTINGS="$(T256_SETTINGS)" \
    FLOW_SETTINGS=table256/settings.tcl SYNTH_OPTIONS=tools/synth_1g2.tcl FLOORPLAN_INPUTS=$(METAL)/final.def \
    VIEW_DESIGN="release 3.0" VIEW_TARGET=t256-views ECO_LAYOUT=1
T256_BASE_MAKE = $(T256_MAKE) BUILD=$(T256_BASE) RTL="$(T256_BASE_RTL)" ECO_LAYOUT=

.PHONY: t256 t256-base t256-source t256-synth t256-place t256-cts t256-route t256-gds t256-views t256-release-views t256-feed \
        t256-check-feed t256-early t256-check-bench t256-signoff t256-check-final t256-picture t256-flow-%

# Sources: release 2.1's, with release 3.0's patch, for release 3.0 and for its released layout
t256-source: $(T256_SRC)/applied
$(T256_SRC)/applied: $(LP_SRC)/applied $(call stamped,$(T256_PATCHES))
	rm -rf $(T256_SRC)
	mkdir -p $(T256_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(T256_SRC)/
	for patch in $(T256_PATCHES); do patch -d $(T256_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
$(T256_BASE_SRC)/applied: $(LP_BASE_SRC)/applied $(call stamped,$(T256_PATCHES))
	rm -rf $(T256_BASE_SRC)
	mkdir -p $(T256_BASE_SRC)
	cp -r $(LP_BASE_SRC)/rtl $(LP_BASE_SRC)/tb $(LP_BASE_SRC)/model $(LP_BASE_SRC)/tests $(T256_BASE_SRC)/
	for patch in $(T256_PATCHES); do patch -d $(T256_BASE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The released layout, in release 2.1's outline with its pins (release 1.1's, moved as the grade
# moves them), the east pins spread along the macro in their order
t256-place: $(T256_BASE_SRC)/applied $(METAL)/final.odb
	$(T256_BASE_MAKE) place
t256-cts: t256-place
	$(T256_BASE_MAKE) cts
t256-base: t256-cts
	$(T256_BASE_MAKE) final

# Release 3.0: the mend as an ECO on the released layout
$(eval $(call layout_netlist,$(T256_BASE),table256/settings.tcl))
$(eval $(call mend_layout,$(T256_BASE),$(T256),table256/mend_settings.tcl,$(T256_SETTINGS) table256/mend_settings.tcl $(T256_CONSTRAINTS),synthesis))
t256-synth: $(T256_SRC)/applied
	$(T256_MAKE) synth
t256-route: t256-base t256-synth
	$(MAKE) --no-print-directory $(T256)/final.odb
t256-gds: t256-route
	$(T256_MAKE) gds
t256: t256-gds

t256-views: t256-gds
	$(T256_MAKE) frozen-views $(T256)/views/$(TOP)_chains.txt

$(eval $(call scan_view,$(T256),release 3.0,t256-views,table256/settings.tcl))

# Release 3.0's views, committed
t256-release-views: t256-views
	mkdir -p views/3.0
	cp $(T256)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(T256)/views/$(TOP)_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(T256)/views/$(TOP)_$(mode).sdc) $(T256)/views/$(TOP)_chains.txt views/3.0/

# The bump feed is release 2.1's, over the same outline
t256-feed: t256-route
	$(T256_MAKE) feed
t256-check-feed: t256-feed
	cmp $(T256)/feed.toml signoff/feed_1g2.toml

t256-early: t256-place
	$(SIGNOFF) run signoff/$(TOP)_t256.toml --early $(T256_BASE)/6_place.def

# The bench on release 3.0's sources, in a folder of its own
t256-check-bench: $(T256_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_t256.toml --only $(BENCH_CHECKS) --out build/signoff/$(TOP)_t256_bench

# Sign-off compares the layout with the released one, which it needs built
t256-signoff: t256-views t256-base
	$(SIGNOFF) run signoff/$(TOP)_t256.toml; status=$$?; $(MAKE) t256-check-final || status=1; exit $$status

t256-check-final: t256-views
	$(T256_MAKE) check-scan check-scan-view check-reset check-targets check-views CHECK_STAGE=final
	$(MAKE) t256-check-feed

t256-picture: t256-route
	$(T256_MAKE) routed-picture ROUTED_PICTURE=runs/atic_t256_routed.png

# Any flow target in the build of release 3.0's released layout, without remaking the designs before it
t256-flow-%:
	$(T256_BASE_MAKE) $*

# Proofs of the one-macro tap table, its SRAM clock gate and its register gates
include table256/proof.mk
