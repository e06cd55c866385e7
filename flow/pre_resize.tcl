# Before the resize stage's repair

# Move read-data registers to the macros
source $::env(BCR_ROOT)/flow/read_registers.tcl

# Copy clock gates to the leaves
source $::env(BCR_ROOT)/flow/clock_gates.tcl

# Free test_mode for this stage's repair
# Held at 0 by the SDC, its net (every clock gate's SCE and the reset bypass
# muxes) was never buffered, and sign-off read 10.3 ns of slew on it. It is
# bounded at 30 ns like scan_en, since it is static in operation. The stage
# writes no SDC, so later stages hold test_mode at 0 again.
unset_case_analysis [get_ports test_mode]
set_max_delay 30.0 -from [get_ports test_mode]
