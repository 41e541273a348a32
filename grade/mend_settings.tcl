# The AXI handshake mend as an ECO on release 2.0's layout: release 2.0's settings, then the ECO's

source grade/settings.tcl

# ps; under the released layout's worst setup slack at SS (+14.4 ps), so that repair touches only
# the paths that the change slowed
set eco_setup_margin 10
