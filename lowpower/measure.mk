# Measurements of release 2.1 against release 2.0 on the workload: the clocked share of each
# gated bank (lp-banks) and the power of a layout stage at TT (lp-trial-power, STAGE=7_cts or final).
# Both read the sources and layouts as they were built and never remake them, since remaking the
# sources from here would redo every layout behind them: run lp-source and the stages first.

MEASURE := $(LP)/measure
MEASURE_THREADS := 4
# The bench's clock at the grade's period, as sign-off runs the workload
MEASURE_PERIOD := 0.833
STAGE ?= 7_cts

# Every measurement builds its models with 4 jobs, whatever the flow's own count
$(MEASURE)/%: THREADS := $(MEASURE_THREADS)

.PHONY: lp-banks lp-trial-power

# Layout netlists, their workload activity and their power, for each release:
# $(call measure_release,RELEASE,BUILD,SOURCES,SETTINGS)
define measure_release
.PRECIOUS: $(MEASURE)/$(1)/%/netlist.v $(MEASURE)/$(1)/%/workload.saif $(MEASURE)/$(1)/%/power.txt
$(MEASURE)/$(1)/%/netlist.v: $(2)/%.odb lowpower/stage_netlist.tcl
	@mkdir -p $$(@D)
	FLOW_BUILD=$(2) FLOW_SETTINGS=$(4) MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_STAGE=$$* MEASURE_NETLIST=$$@ \
	    $$(LAYOUT) lowpower/stage_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; false)

$(MEASURE)/$(1)/%/workload.saif: $(MEASURE)/$(1)/%/netlist.v $(CHECKS)/vt_cells.v tests/netlist/activity_tb.sv
	rm -rf $$(@D)/model
	$$(call SIMULATE_ACTIVITY,$$(@D)/model,activity_tb) -I$(3)/tb tests/netlist/activity_tb.sv $(3)/tb/atic_tb.sv \
	    $$< $(CHECKS)/vt_cells.v $(CELL_MODELS) $(wildcard $(3)/tb/models/*.v) > $$(@D)/build.log 2>&1 \
	    || (tail -20 $$(@D)/build.log; false)
	$$(@D)/model/activity_tb +test=workload +period_ns=$(MEASURE_PERIOD) +saif=$$@.part > $$(@D)/workload.log 2>&1 \
	    || (tail -20 $$(@D)/workload.log; false)
	@grep -E "^(FIGURE|test workload|BENCH)" $$(@D)/workload.log
	grep -q "^BENCH PASS" $$(@D)/workload.log
	mv $$@.part $$@

$(MEASURE)/$(1)/%/power.txt: $(MEASURE)/$(1)/%/workload.saif lowpower/stage_power.tcl signoff/$(TOP)_lp.limits.toml
	FLOW_BUILD=$(2) FLOW_SETTINGS=$(4) MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_STAGE=$$* MEASURE_SAIF=$$< \
	    MEASURE_SAIF_SCOPE=activity_tb/bench/dut MEASURE_LIMITS=signoff/$(TOP)_lp.limits.toml MEASURE_OUT=$$@ \
	    $$(LAYOUT) lowpower/stage_power.tcl > $$(@D)/power.log 2>&1 || (tail -20 $$(@D)/power.log; false)
endef
$(eval $(call measure_release,2.0,$(GRADE),$(GRADE_SRC),grade/settings.tcl))
$(eval $(call measure_release,2.1,$(LP),$(LP_SRC),lowpower/settings.tcl))

# Workload on each release's RTL with the bank monitor, and the bank table from both runs:
# $(call measure_rtl,RELEASE,SOURCES,FILES)
define measure_rtl
$(MEASURE)/rtl_$(1)/monitor.sv: lowpower/bank_activity.py $(2)/rtl/$(TOP).v
	@mkdir -p $$(@D)
	python3 lowpower/bank_activity.py monitor --release $(1) --top $(2)/rtl/$(TOP).v $$@

$(MEASURE)/rtl_$(1)/workload.saif: $(MEASURE)/rtl_$(1)/monitor.sv $(3) $(CHECKS)/vt_cells.v
	rm -rf $$(@D)/model
	$$(call SIMULATE_ACTIVITY,$$(@D)/model,bank_monitor) -I$(2)/tb $$< $(2)/tb/atic_tb.sv $(3) \
	    $(CHECKS)/vt_cells.v $(CELL_MODELS) $(wildcard $(2)/tb/models/*.v) > $$(@D)/build.log 2>&1 \
	    || (tail -20 $$(@D)/build.log; false)
	$$(@D)/model/bank_monitor +test=workload +period_ns=$(MEASURE_PERIOD) +saif=$$@.part > $$(@D)/workload.log 2>&1 \
	    || (tail -20 $$(@D)/workload.log; false)
	@grep -E "^(FIGURE|test workload|BENCH|monitor: window)" $$(@D)/workload.log
	grep -q "^BENCH PASS" $$(@D)/workload.log
	mv $$@.part $$@
endef
$(eval $(call measure_rtl,2.0,$(GRADE_SRC),$(GRADE_RTL)))
$(eval $(call measure_rtl,2.1,$(LP_SRC),$(LP_RTL)))

lp-banks: $(MEASURE)/banks.txt
$(MEASURE)/banks.txt: $(MEASURE)/rtl_2.0/workload.saif $(MEASURE)/rtl_2.1/workload.saif $(LP)/synth/$(TOP).v
	python3 lowpower/bank_activity.py report --top $(LP_SRC)/rtl/$(TOP).v \
	    --monitor $(MEASURE)/rtl_2.0/workload.log $(MEASURE)/rtl_2.1/workload.log \
	    --saif $(MEASURE)/rtl_2.0/workload.saif $(MEASURE)/rtl_2.1/workload.saif \
	    --netlist $(LP)/synth/$(TOP).v --out $@
	@cat $@

lp-trial-power: $(MEASURE)/power_$(STAGE).txt
$(MEASURE)/power_$(STAGE).txt: $(MEASURE)/2.0/$(STAGE)/power.txt $(MEASURE)/2.1/$(STAGE)/power.txt lowpower/power_table.py
	python3 lowpower/power_table.py --stage $(STAGE) --period $(MEASURE_PERIOD) \
	    --activity $(MEASURE)/2.0/$(STAGE)/workload.log $(MEASURE)/2.1/$(STAGE)/workload.log \
	    $(MEASURE)/2.0/$(STAGE)/power.txt $(MEASURE)/2.1/$(STAGE)/power.txt > $@
	@cat $@
