# Proofs that the mutants which survive the bench change nothing at the block's ports
# (tests/mutants/README.rst). Releases 1.0 and 1.1 share the frozen design's capture unit, and
# release 3.0 shares release 2.1's, which the first recipe line checks.

.PHONY: check-mutant-proofs

check-mutant-proofs: $(T256_SRC)/applied
	@for file in atic_capture.v atic_sram_256x64.v atic_sram_256x32.v; do \
	    cmp rtl/$$file $(ECO_SRC)/rtl/$$file && cmp rtl/$$file $(METAL_SRC)/rtl/$$file \
	        && cmp $(LP_SRC)/rtl/$$file $(T256_SRC)/rtl/$$file || exit 1; \
	done
	tests/mutants/check_equivalent.sh build/mutants/proofs tests/mutants/jobs.txt

# The proof still open, kept to be run by hand: it fails while it does not finish
.PHONY: check-mutant-proofs-open
check-mutant-proofs-open: $(T256_SRC)/applied
	tests/mutants/check_equivalent.sh build/mutants/open tests/mutants/jobs_open.txt

# Bench tests of mutants, each run on a copy of the sources with the mutant applied by hand
.PHONY: check-mutant-tests
check-mutant-tests:
	tests/mutants/table_enable.sh
