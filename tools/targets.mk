# Steps under the names of the tools that run them, included after the Makefile's own targets

.PHONY: eqcheck
eqcheck: equivalence
