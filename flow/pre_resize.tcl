# Before the resize stage's repair

# Move read-data registers to the macros
source $::env(BCR_ROOT)/flow/read_registers.tcl

# Copy clock gates to the leaves
source $::env(BCR_ROOT)/flow/clock_gates.tcl

# Free test_mode for this stage's repair
# While the SDC holds it at 0, its net (every clock gate's SCE and the reset
# bypass muxes) is never buffered and its slew at sign-off is far over the limit.
# It is bounded at 30 ns like scan_en, since it is static in operation. The stage
# writes no SDC, so later stages hold test_mode at 0 again.
unset_case_analysis [get_ports test_mode]
set_max_delay 30.0 -from [get_ports test_mode]
