# Bench assertions inside the design: every released design's own bench with the checkers bound
# into atic, and the planted faults that they must catch

ASSERTIONS := build/assertions
ASSERTION_JOBS := 4
ASSERTION_RUNNER := tests/assertions/run_bench.py
ASSERTION_CHECKERS := tests/assertions/atic_sequencer_checks.sv tests/assertions/atic_hold_checks.sv $(ASSERTION_RUNNER)
ASSERTION_CELLS := $(ASSERTIONS)/vt_cells.v $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))
ASSERTION_DESIGNS := atic eco metal grade lp t256
ASSERTION_FAULTS := kind_value_three error_outside_pass pass_done_at_correlation pass_end_at_last_error \
    correlation_done_early kind_mid_pass taps_load_after_start product_valid_stuck_lp line_run_stuck_lp \
    product_valid_stuck_t256 line_run_stuck_t256

.PHONY: check-assertions check-assertions-faults $(addprefix check-assertions-,$(ASSERTION_DESIGNS)) \
    $(addprefix assertion-fault-,$(ASSERTION_FAULTS))

# The clock gates are the kit's, as LVT wrappers of its RVT models
$(ASSERTIONS)/vt_cells.v: scripts/vt_cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/vt_cell_models.tcl $@ $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))

# One design: $(call assertion_design,NAME,JSON,BIND,SOURCES[,KNOWN]); KNOWN names the runs whose
# bench checks fail on the AXI handshake fault that the frozen design and release 1.0 keep, which
# pass here when no checker fires
define assertion_design
$(ASSERTIONS)/$(1)/obj/bench: $(2) tests/assertions/$(3) $(4) $(ASSERTION_CHECKERS) $(ASSERTIONS)/vt_cells.v
	+python3 $(ASSERTION_RUNNER) build --design $(2) --bind tests/assertions/$(3) --out $(ASSERTIONS)/$(1) \
	    --cells $(ASSERTION_CELLS)

check-assertions-$(1): $(ASSERTIONS)/$(1)/obj/bench
	python3 $(ASSERTION_RUNNER) run --design $(2) --out $(ASSERTIONS)/$(1)$(if $(5), --known-fail $(5))
endef
$(eval $(call assertion_design,atic,design.json,bind_up_to_2_0.sv,$(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*.v),+test=axi_reset_cut))
$(eval $(call assertion_design,eco,eco/design.json,bind_up_to_2_0.sv,$(ECO_SRC)/applied,+test=axi_reset_cut))
$(eval $(call assertion_design,metal,eco/metal_design.json,bind_up_to_2_0.sv,$(HANDSHAKE_SRC)/applied))
$(eval $(call assertion_design,grade,grade/design.json,bind_up_to_2_0.sv,$(GRADE_SRC)/applied))
$(eval $(call assertion_design,lp,lowpower/design.json,bind_from_2_1.sv,$(LP_SRC)/applied))
$(eval $(call assertion_design,t256,table256/design.json,bind_from_2_1.sv,$(T256_SRC)/applied))

check-assertions:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --output-sync=target -k -j $(ASSERTION_JOBS) $(addprefix check-assertions-,$(ASSERTION_DESIGNS)); \
	status=$$?; echo "check-assertions: $$(( $$(date +%s) - start )) s"; exit $$status

# One planted fault on a copy of a release's sources:
# $(call assertion_fault,NAME,JSON,SOURCES,PATCH,LABEL)
define assertion_fault
$(ASSERTIONS)/faults/$(1)/src/applied: $(3)/applied tests/assertions/faults/$(4).patch
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(3)/rtl $(3)/tb $$(@D)/
	patch -d $$(@D) -p1 --quiet --no-backup-if-mismatch < tests/assertions/faults/$(4).patch
	touch $$@

$(ASSERTIONS)/faults/$(1)/obj/bench: $(ASSERTIONS)/faults/$(1)/src/applied $(2) tests/assertions/bind_from_2_1.sv \
        $(ASSERTION_CHECKERS) $(ASSERTIONS)/vt_cells.v
	+python3 $(ASSERTION_RUNNER) build --design $(2) --bind tests/assertions/bind_from_2_1.sv \
	    --out $(ASSERTIONS)/faults/$(1) --cells $(ASSERTION_CELLS) --sources $(3) --copy $(ASSERTIONS)/faults/$(1)/src

assertion-fault-$(1): $(ASSERTIONS)/faults/$(1)/obj/bench
	python3 $(ASSERTION_RUNNER) run --design $(2) --out $(ASSERTIONS)/faults/$(1) --expect $(5)
endef
$(eval $(call assertion_fault,kind_value_three,lowpower/design.json,$(LP_SRC),kind_value_three,kind_valid))
$(eval $(call assertion_fault,error_outside_pass,lowpower/design.json,$(LP_SRC),error_outside_pass,errors_in_pass))
$(eval $(call assertion_fault,pass_done_at_correlation,lowpower/design.json,$(LP_SRC),pass_done_at_correlation,kind_held_at_step))
$(eval $(call assertion_fault,pass_end_at_last_error,lowpower/design.json,$(LP_SRC),pass_end_at_last_error,kind_held_to_count))
$(eval $(call assertion_fault,correlation_done_early,lowpower/design.json,$(LP_SRC),correlation_done_early,fit_pass_quiet))
$(eval $(call assertion_fault,kind_mid_pass,lowpower/design.json,$(LP_SRC),kind_mid_pass,kind_stable_in_pass))
$(eval $(call assertion_fault,taps_load_after_start,lowpower/design.json,$(LP_SRC),taps_load_after_start,start_not_reading))
$(eval $(call assertion_fault,product_valid_stuck_lp,lowpower/design.json,$(LP_SRC),product_valid_stuck,sums_hold))
$(eval $(call assertion_fault,line_run_stuck_lp,lowpower/design.json,$(LP_SRC),line_run_stuck,lines_hold))
$(eval $(call assertion_fault,product_valid_stuck_t256,table256/design.json,$(T256_SRC),product_valid_stuck,sums_hold))
$(eval $(call assertion_fault,line_run_stuck_t256,table256/design.json,$(T256_SRC),line_run_stuck,lines_hold))

check-assertions-faults:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --output-sync=target -k -j $(ASSERTION_JOBS) $(addprefix assertion-fault-,$(ASSERTION_FAULTS)); \
	status=$$?; echo "check-assertions-faults: $$(( $$(date +%s) - start )) s"; exit $$status
