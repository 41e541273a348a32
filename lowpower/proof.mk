# Proof that each register clock gate of release 2.1 clocks its banks at exactly the edges of its
# enable, with two planted faults that the proof must refute (lowpower/proof)
.PHONY: lp-check-gates
lp-check-gates: lp-source
	lowpower/proof/check_gates.sh $(LP)/proof/gates $(LP_SRC)/rtl lowpower/data_holds_and_gates.patch
