# Release 2.1: the 1.2 GHz grade with data holds and register clock gates, in release 2.0's slot
#
# The sources are the grade's with lowpower/data_holds_and_gates.patch on top. The released layout
# (build/lowpower_base) comes from the grade's sources before the AXI handshake mend; every layout
# stage is the flow's own, with the grade's constraints and synthesis options and the settings of
# lowpower/settings.tcl, which no other design reads. Release 2.1 (build/lowpower) is that layout
# with the mend as an ECO.

LP := build/lowpower
LP_SRC := $(LP)/src
LP_BASE := build/lowpower_base
LP_BASE_SRC := $(LP_BASE)/src
LP_PATCHES := lowpower/data_holds_and_gates.patch
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))
LP_BASE_RTL := $(patsubst rtl/%,$(LP_BASE_SRC)/rtl/%,$(RTL))
LP_SETTINGS := flow/settings.tcl grade/settings.tcl lowpower/settings.tcl lowpower/split_clock_gates.tcl

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL="$(LP_RTL)" CONSTRAINTS="$(GRADE_CONSTRAINTS)" \
    FLOW_SDC=constraints/grade_flow.sdc SETTINGS="$(LP_SETTINGS)" \
    FLOW_SETTINGS=lowpower/settings.tcl SYNTH_OPTIONS=tools/synth_1g2.tcl FLOORPLAN_INPUTS=$(METAL)/final.def \
    VIEW_DESIGN="release 2.1" VIEW_TARGET=lp-views ECO_LAYOUT=1
LP_BASE_MAKE = $(LP_MAKE) BUILD=$(LP_BASE) RTL="$(LP_BASE_RTL)" ECO_LAYOUT=

.PHONY: lp lp-base lp-source lp-synth lp-place lp-cts lp-route lp-gds lp-views lp-release-views lp-feed lp-check-feed \
        lp-early lp-check-bench lp-signoff lp-check-final lp-picture lp-trial lp-flow-%

# Sources: the grade's, with release 2.1's patch, for release 2.1 and for its released layout
lp-source: $(LP_SRC)/applied
$(LP_SRC)/applied: $(GRADE_SRC)/applied $(call stamped,$(LP_PATCHES))
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
$(LP_BASE_SRC)/applied: $(GRADE_BASE_SRC)/applied $(call stamped,$(LP_PATCHES))
	rm -rf $(LP_BASE_SRC)
	mkdir -p $(LP_BASE_SRC)
	cp -r $(GRADE_BASE_SRC)/rtl $(GRADE_BASE_SRC)/tb $(GRADE_BASE_SRC)/model $(GRADE_BASE_SRC)/tests $(LP_BASE_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_BASE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The released layout, in release 2.0's outline and pins
lp-place: $(LP_BASE_SRC)/applied $(METAL)/final.odb
	$(LP_BASE_MAKE) place
lp-cts: lp-place
	$(LP_BASE_MAKE) cts
lp-base: lp-cts
	$(LP_BASE_MAKE) final

# Release 2.1: the mend as an ECO on the released layout
$(eval $(call layout_netlist,$(LP_BASE)))
$(eval $(call mend_layout,$(LP_BASE),$(LP),lowpower/mend_settings.tcl,$(LP_SETTINGS) lowpower/mend_settings.tcl $(GRADE_CONSTRAINTS),synthesis))
lp-synth: $(LP_SRC)/applied
	$(LP_MAKE) synth
lp-route: lp-base lp-synth
	$(MAKE) --no-print-directory $(LP)/final.odb
lp-gds: lp-route
	$(LP_MAKE) gds
lp: lp-gds

lp-views: lp-gds
	$(LP_MAKE) frozen-views $(LP)/views/$(TOP)_chains.txt
$(eval $(call scan_view,$(LP),release 2.1,lp-views))

# Release 2.1's views, committed
lp-release-views: lp-views
	mkdir -p views/2.1
	cp $(LP)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(LP)/views/$(TOP)_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(LP)/views/$(TOP)_$(mode).sdc) $(LP)/views/$(TOP)_chains.txt views/2.1/

# The bump feed is release 2.0's, over the same outline
lp-feed: lp-route
	$(LP_MAKE) feed
lp-check-feed: lp-feed
	cmp $(LP)/feed.toml signoff/feed_1g2.toml

lp-early: lp-place
	$(SIGNOFF) run signoff/$(TOP)_lp.toml --early $(LP_BASE)/6_place.def

# The bench on release 2.1's sources, in a folder of its own
lp-check-bench: $(LP_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_lp.toml --only $(BENCH_CHECKS) --out build/signoff/$(TOP)_lp_bench

lp-signoff: lp-views
	$(SIGNOFF) run signoff/$(TOP)_lp.toml; status=$$?; $(MAKE) lp-check-final || status=1; exit $$status

lp-check-final: lp-views
	$(LP_MAKE) check-scan check-scan-view check-reset check-targets check-views CHECK_STAGE=final
	$(MAKE) lp-check-feed

lp-picture: lp-route
	$(LP_MAKE) routed-picture ROUTED_PICTURE=runs/atic_lp_routed.png

# Any flow target in the build of release 2.1's released layout, without remaking the designs before it
lp-flow-%:
	$(LP_BASE_MAKE) $*

# Workload measurements of the banks and of a stage's power
include lowpower/measure.mk

# Proofs of the register clock gates, of the data holds and of the gated banks' reads
include lowpower/proof.mk
include lowpower/holds.mk
include lowpower/gate_reads.mk
