# Before the clock tree

# Set clock wires to their routed resistance and capacitance
# The platform's 2.49 ohm/um and 0.145 fF/um put register arrivals 0.49 ns later
# than extracted. Metal4's values read 0.18 ns late and Metal5's 0.23 ns early,
# so a value between the two is used.
set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.25E-04
