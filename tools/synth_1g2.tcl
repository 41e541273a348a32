# Synthesis options of the 1.2 GHz grade, sourced by tools/synth.tcl before synthesize

set synthesize_args {-effort high}
