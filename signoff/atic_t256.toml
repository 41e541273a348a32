# Sign-off of release 3.0: release 2.1 with its tap table in one 256 x 256 macro
include = ["signoff/atic_t256.limits.toml", "signoff/feed_1g2.toml"]
name = "atic_t256"
design = "table256/design.json"

# Release 3.0 drops into release 2.1's slot: its outline stays, and every signal pin keeps its
# order; the east pins move along the new macro's edge
[frozen]
start = "build/lowpower/final.def"
keep = ["outline", "pin_order"]
reason = "release 2.1's function with the tap table in one 256 x 256 macro, in release 2.1's outline and pin order"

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

# Release 2.1's tap-table macro is in the frozen start alone. Sign-off reads the start with the
# LEFs of the macros named here, so its LEF is named too (a link to the kit's file that make puts
# in the build folder); it is not placed in release 3.0.
[[macro]]
name = "fakeram_256x128"
lef = "build/table256/kit/fakeram_256x128.lef"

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
synth = "build/table256/synth/atic.v"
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
