# Release 1.1 with the AXI handshake mend: eco/axi_handshake.patch on release 1.1's sources, as
# a functional ECO on the final database of release 1.1's metal change (build/metal)
#
# The request to the register file moves from the edge at which the slave raises its readies to
# the edge of the handshake, so that a transfer cut by the master's reset never acts. The new
# sources are release 1.1's metal-change sources with the patch on top, in a copy under
# build/handshake; every later release starts from them.

HANDSHAKE := build/handshake
HANDSHAKE_SRC := $(HANDSHAKE)/src
HANDSHAKE_RTL := $(patsubst rtl/%,$(HANDSHAKE_SRC)/rtl/%,$(RTL))

.PHONY: handshake-source

handshake-source: $(HANDSHAKE_SRC)/applied
$(HANDSHAKE_SRC)/applied: $(METAL_SRC)/applied $(call stamped,eco/axi_handshake.patch)
	rm -rf $(HANDSHAKE_SRC)
	mkdir -p $(HANDSHAKE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(HANDSHAKE_SRC)/
	patch -d $(HANDSHAKE_SRC) -p1 --quiet --no-backup-if-mismatch < eco/axi_handshake.patch
	touch $@
