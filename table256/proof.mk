# Release 3.0's proofs (table256/proof), each of which passes only if its planted faults are refuted

.PHONY: t256-check-table t256-check-table-contents t256-check-sram-gates t256-check-gates

# The tap table unit with one 256 x 256 macro against release 2.1's with two 256 x 128 macros
t256-check-table: t256-source lp-source
	table256/proof/check_table.sh $(T256)/proof/table $(T256_SRC)/rtl $(LP_SRC)/rtl

# The same pair with macro models that keep the word at one tracked index
t256-check-table-contents: t256-source lp-source
	table256/proof/check_table_contents.sh $(T256)/proof/table_contents $(T256_SRC)/rtl $(LP_SRC)/rtl

# Release 2.0's SRAM clock gate proof on release 3.0's wrappers
t256-check-sram-gates: t256-source
	table256/proof/check_sram_gates.sh $(T256)/proof/sram_gates $(T256_SRC)/rtl

# Release 2.1's register clock gate proof of the tap table unit
t256-check-gates: t256-source
	table256/proof/check_gates.sh $(T256)/proof/gates $(T256_SRC)/rtl lowpower/data_holds_and_gates.patch
