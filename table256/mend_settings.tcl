# The AXI handshake mend as an ECO on release 3.0's layout: release 3.0's settings, then the ECO's

source table256/settings.tcl

# ps; under the released layout's worst setup slack at SS (+17.5 ps), so that repair touches only
# the paths that the change slowed
set eco_setup_margin 10
