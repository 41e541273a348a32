# Sign-off of release 2.1: the 1.2 GHz grade with data holds and register clock gates
include = ["signoff/atic_lp.limits.toml", "signoff/feed_1g2.toml", "signoff/atic_lp_frozen.toml"]
name = "atic_lp"
design = "lowpower/design.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_shift.sdc"]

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
# The patched netlist, proved equal to the mended RTL's synthesis before any cell was placed
synth = "build/lowpower/checks/1_netlist/netlist.v"
def = "build/lowpower/final.def"
gds = "build/lowpower/atic.gds"

# Release 2.1's views, committed, against the ones just built
[[rebuilt]]
committed = "views/2.1/atic.lef"
built = "build/lowpower/views/atic.lef"

[[rebuilt]]
committed = "views/2.1/atic_*.lib"
built = "build/lowpower/views/atic_*.lib"

[[rebuilt]]
committed = "views/2.1/atic_*.sdc"
built = "build/lowpower/views/atic_*.sdc"

[[rebuilt]]
committed = "views/2.1/atic_chains.txt"
built = "build/lowpower/views/atic_chains.txt"

# The mend's netlist patch, committed, against the one that the ECO applied
[[rebuilt]]
committed = "lowpower/handshake_patch.tcl"
built = "build/lowpower/netlist_patch.tcl"
