# Before the clock tree

# Set clock wires to their routed resistance and capacitance
# The platform's values put register arrivals much later than extraction does.
# Metal4's values read late and Metal5's early, so a value between the two is used.
set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.25E-04
