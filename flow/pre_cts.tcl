# Before the clock tree

# Clock wires at their routed resistance and capacitance
# The platform estimates clock wires at 2.49 ohm/um and 0.145 fF/um. On the first
# layout's tree, per-register arrivals estimated so were 0.49 ns later than the
# extracted ones on the median and -0.12 to +1.11 ns off at single registers.
# With Metal4's values they were 0.18 ns late and with Metal5's 0.23 ns early,
# both within a standard deviation of 0.07 ns (clock tree record). The builder
# and the balancing after it use a value between the two.
set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.25E-04
