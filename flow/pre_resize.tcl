# Before the resize stage's repair

# Read-data registers at the macros
source $::env(BCR_ROOT)/flow/read_registers.tcl

# Clock gate copies at the leaves
source $::env(BCR_ROOT)/flow/clock_gates.tcl

# Free test_mode for this stage's repair
# The SDC holds test_mode at 0 in the flow, since timing-driven placement would
# chase its paths through the reset bypass muxes (test_mode record). Held
# constant, its net (every clock gate's SCE and the bypass muxes) is never
# buffered, and sign-off read a slew of 10.3 ns on it. Here it is freed and bounded
# like scan_en, so that repair_design buffers it; the resize stage writes no
# SDC, and later stages read the SDC again.
unset_case_analysis [get_ports test_mode]
set_max_delay 30.0 -from [get_ports test_mode]
