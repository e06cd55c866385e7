# Before the clock tree

# Set clock wires to their routed resistance and capacitance
# The platform's values put register arrivals much later than extraction does.
# Metal4's values read late and Metal5's early, so a value between the two is used.
set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.25E-04

# Slew target of the tree builder
# The SDC's clock-path limit does not reach the tree builder, which otherwise
# takes its limit from the buffers' Liberty. The target stays below the 0.5 ns
# limit because late branches read slower on the final extraction than here.
configure_cts_characterization -max_slew $::env(BCR_CTS_MAX_SLEW)
