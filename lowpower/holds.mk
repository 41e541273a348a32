# Hold proofs of release 2.1: each unit that lowpower/data_holds_and_gates.patch gives data holds
# is compared with release 2.0's at the outputs that a later stage uses, and planted faults must be
# refuted (lowpower/proof/holds/check_holds.sh). The jobs run one at a time with at most two
# solver threads, about seven minutes in all.

.PHONY: lp-check-holds

lp-check-holds: $(GRADE_SRC)/applied $(LP_SRC)/applied
	lowpower/proof/holds/check_holds.sh $(LP)/proof/holds $(GRADE_SRC)/rtl $(LP_SRC)/rtl
