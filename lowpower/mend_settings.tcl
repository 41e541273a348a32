# The AXI handshake mend as an ECO on release 2.1's layout: release 2.1's settings, then the ECO's

source lowpower/settings.tcl

# ps; under the released layout's worst setup slack at SS (+12.1 ps), so that repair touches only
# the paths that the change slowed
set eco_setup_margin 10
