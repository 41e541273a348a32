# Gate read proof of release 2.1: every bank behind a register clock gate equals release 2.0's
# register wherever it is read, with planted faults that must be refuted
# (lowpower/proof/reads/check_gate_reads.sh). GATE_READS_THREADS counts solver threads and jobs.

GATE_READS_THREADS ?= 4

.PHONY: lp-check-gate-reads

lp-check-gate-reads: $(GRADE_SRC)/applied $(LP_SRC)/applied
	lowpower/proof/reads/check_gate_reads.sh $(LP)/proof/reads $(GRADE_SRC)/rtl $(LP_SRC)/rtl \
	    $(LP_PATCHES) $(GATE_READS_THREADS)
