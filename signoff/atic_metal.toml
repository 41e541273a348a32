# Sign-off of release 1.1: the revision field as a metal-only change on release 1.0, then the AXI
# handshake mend as an ECO on that layout
include = ["signoff/atic.limits.toml", "signoff/feed.toml", "signoff/atic_metal_frozen.toml"]
name = "atic_metal"
design = "eco/metal_design.json"

[[mode]]
name = "func"
sdc = ["constraints/atic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atic_shift.sdc"]

# The kit's SRAMs, simulated by the project's own models, which replace a written word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan; the RTL declares the scan ports, with scan_out tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets, each through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "the synchronizers are no scan flops and keep their two stages while shifting"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave ignores AXI protection and takes word addresses only, as the interface specifies"

[files]
# The patched netlist, proved equal to the new RTL's synthesis before any cell was placed
synth = "build/handshake/checks/1_netlist/netlist.v"
def = "build/handshake/final.def"
gds = "build/handshake/atic.gds"

# Release 1.1's views, committed, against the ones just built
[[rebuilt]]
committed = "views/1.1/atic.lef"
built = "build/handshake/views/atic.lef"

[[rebuilt]]
committed = "views/1.1/atic_*.lib"
built = "build/handshake/views/atic_*.lib"

[[rebuilt]]
committed = "views/1.1/atic_*.sdc"
built = "build/handshake/views/atic_*.sdc"

[[rebuilt]]
committed = "views/1.1/atic_chains.txt"
built = "build/handshake/views/atic_chains.txt"

# The netlist patches, committed, against the ones that the metal change and the ECO applied
[[rebuilt]]
committed = "eco/metal_patch.tcl"
built = "build/metal/metal_patch.tcl"

[[rebuilt]]
committed = "eco/handshake_patch.tcl"
built = "build/handshake/netlist_patch.tcl"
