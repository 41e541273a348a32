# Release 1.1's handshake ECO on the metal change's layout, after flow/settings.tcl

# ps; under the start layout's worst setup slack at SS (13.7 ps), so that repair touches only
# the paths that the change slowed
set eco_setup_margin 10
