# Release 3.0: release 2.1 with its tap table in one 256 x 256 macro, in release 2.1's slot
#
# The sources are release 2.1's with table256/one_macro_table.patch on top. Every layout stage is
# the flow's own, run in build/table256 with the grade's constraints through constraints/t256_*.sdc
# (which give the new macro the SRAMs' derate), the grade's synthesis options, and the settings of
# table256/settings.tcl, which no other design reads.

T256 ?= build/table256
T256_SRC := $(T256)/src
T256_PATCHES := table256/one_macro_table.patch
T256_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("table256/design.json"))["files"]))')
T256_SRAMS := fakeram_256x64,fakeram7_256x32,fakeram7_256x256
T256_CONSTRAINTS := $(GRADE_CONSTRAINTS)

T256_MAKE = $(MAKE) --no-print-directory BUILD=$(T256) RTL="$(T256_RTL)" CONSTRAINTS="$(T256_CONSTRAINTS)" \
    FLOW_SDC=constraints/t256_flow.sdc SRAMS=$(T256_SRAMS) \
    SETTINGS="flow/settings.tcl grade/settings.tcl lowpower/settings.tcl lowpower/split_clock_gates.tcl table256/settings.tcl table256/read_registers.tcl" \
    FLOW_SETTINGS=table256/settings.tcl SYNTH_OPTIONS=tools/synth_1g2.tcl FLOORPLAN_INPUTS=$(METAL)/final.def \
    VIEW_DESIGN="release 3.0" VIEW_TARGET=t256-views

.PHONY: t256 t256-source t256-synth t256-place t256-cts t256-route t256-gds t256-views t256-release-views t256-feed \
        t256-check-feed t256-early t256-check-bench t256-signoff t256-check-final t256-picture t256-flow-%

# Sources: release 2.1's, with release 3.0's patch
t256-source: $(T256_SRC)/applied
$(T256_SRC)/applied: $(LP_SRC)/applied $(call stamped,$(T256_PATCHES))
	rm -rf $(T256_SRC)
	mkdir -p $(T256_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(T256_SRC)/
	for patch in $(T256_PATCHES); do patch -d $(T256_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Layout stages, in release 2.1's outline with its pins (release 1.1's, moved as the grade moves
# them), the east pins spread along the macro in their order
t256-synth: $(T256_SRC)/applied
	$(T256_MAKE) synth
t256-place: $(T256_SRC)/applied $(METAL)/final.odb
	$(T256_MAKE) place
t256-cts: t256-place
	$(T256_MAKE) cts
t256-route: t256-cts
	$(T256_MAKE) final
t256-gds: t256-route
	$(T256_MAKE) gds
t256: t256-gds

t256-views: t256-gds $(T256)/kit/fakeram_256x128.lef
	$(T256_MAKE) frozen-views $(T256)/views/$(TOP)_chains.txt

# Sign-off reads release 2.1's layout, the frozen start, with the LEF of its tap-table macro,
# which is the kit's own file behind a link
$(T256)/kit/fakeram_256x128.lef: FORCE
	mkdir -p $(@D)
	test -f $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
	ln -sfn $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $@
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
	$(SIGNOFF) run signoff/$(TOP)_t256.toml --early $(T256)/6_place.def

# The bench on release 3.0's sources, in a folder of its own
t256-check-bench: $(T256_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_t256.toml --only $(BENCH_CHECKS) --out build/signoff/$(TOP)_t256_bench

# Sign-off compares the layout with release 2.1's, which it needs built
t256-signoff: t256-views lp-route
	$(SIGNOFF) run signoff/$(TOP)_t256.toml; status=$$?; $(MAKE) t256-check-final || status=1; exit $$status

t256-check-final: t256-views
	$(T256_MAKE) check-scan check-scan-view check-reset check-targets check-views CHECK_STAGE=final
	$(MAKE) t256-check-feed

t256-picture: t256-route
	$(T256_MAKE) routed-picture ROUTED_PICTURE=runs/atic_t256_routed.png

# Any flow target in release 3.0's build, without remaking the designs before it
t256-flow-%:
	$(T256_MAKE) $*

# Proofs of the one-macro tap table, its SRAM clock gate and its register gates
include table256/proof.mk
