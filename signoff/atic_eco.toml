# Sign-off of the block after the tap-word parity ECO
include = ["signoff/atic.limits.toml", "signoff/feed.toml", "signoff/atic_eco_frozen.toml"]
name = "atic_eco"
design = "eco/design.json"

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
# The ECO's own synthesis is the frozen netlist with the netlist patch, proved equal to the new
# RTL in the ECO stage; a fresh synthesis of the new RTL restructures the correlator's multipliers
# beyond what the register compare decides
synth = "build/eco/checks/1_netlist/netlist.v"
def = "build/eco/final.def"
gds = "build/eco/atic.gds"

# The released views, committed, against the ones just built
[[rebuilt]]
committed = "views/1.0/atic.lef"
built = "build/eco/views/atic.lef"

[[rebuilt]]
committed = "views/1.0/atic_*.lib"
built = "build/eco/views/atic_*.lib"

[[rebuilt]]
committed = "views/1.0/atic_*.sdc"
built = "build/eco/views/atic_*.sdc"

# The netlist patch, committed, against the one the ECO stage applied
[[rebuilt]]
committed = "eco/netlist_patch.tcl"
built = "build/eco/netlist_patch.tcl"
