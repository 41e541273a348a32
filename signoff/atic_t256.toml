# Sign-off of release 3.0: release 2.1 with its tap table in one 256 x 256 macro
include = ["signoff/atic_t256.limits.toml", "signoff/feed_1g2.toml", "signoff/atic_t256_frozen.toml"]
name = "atic_t256"
design = "table256/design.json"

[[mode]]
name = "func"
sdc = ["constraints/t256_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t256_shift.sdc"]

# The kit's SRAMs, simulated by the project's own models, which replace a written word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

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
# The patched netlist, proved equal to the mended RTL's synthesis before any cell was placed
synth = "build/table256/checks/1_netlist/netlist.v"
def = "build/table256/final.def"
gds = "build/table256/atic.gds"

# Release 3.0's views, committed, against the ones just built
[[rebuilt]]
committed = "views/3.0/atic.lef"
built = "build/table256/views/atic.lef"

[[rebuilt]]
committed = "views/3.0/atic_*.lib"
built = "build/table256/views/atic_*.lib"

[[rebuilt]]
committed = "views/3.0/atic_*.sdc"
built = "build/table256/views/atic_*.sdc"

[[rebuilt]]
committed = "views/3.0/atic_chains.txt"
built = "build/table256/views/atic_chains.txt"

# The mend's netlist patch, committed, against the one that the ECO applied
[[rebuilt]]
committed = "table256/handshake_patch.tcl"
built = "build/table256/netlist_patch.tcl"
