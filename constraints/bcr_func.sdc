# Fairview-BCR functional mode

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Clock-path slew
# Every pin of both trees within 0.5 ns, 5% of the core period, which keeps the
# clock pins inside the first segment of the flip-flops' timing tables (the
# specification's Clock-path slew). The tree stage and the closing stage are
# given their own targets, since this line reaches neither tool.
set_max_transition 0.5 -clock_path [all_clocks]

# Hold the test inputs functional
# test_mode is static in every mode. The flow sets BCR_SCAN_FREE and leaves
# scan_en free, so that repair also sees the shift paths, while sign-off holds it.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(BCR_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only while the chains shift at 50 ns, so the flow bounds its
  # tree to every register by the shift mode's 30 ns rather than the core period.
  set_max_delay 30.0 -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports {out_valid out_sol out_data[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Pixel input on clk
set core [at_mean_arrival clk]
set pixel_ports [get_ports {pix_valid pix_sol pix_band[*] pix_data[*]}]
set_input_delay {*}$core -max 4.0 $pixel_ports
set_input_delay {*}$core -min 0.0 $pixel_ports

# Output stream on clk
set output_ports [get_ports {out_valid out_sol out_data[*]}]
set_output_delay {*}$core -max 5.0 $output_ports
set_output_delay {*}$core -min 0.0 $output_ports

# Test ports and chains 0 to 6 on clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 4.0 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 5.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# APB on pclk
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Chain 7 on pclk
set_input_delay {*}$apb -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asserted asynchronously and released through a reset synchronizer in
# each domain that it resets: the core's, and the APB domain's for the receiving
# side of the status handshake. It gets a bound of the core period less the pixel
# budget and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB reset
# presetn is asserted asynchronously and released through a reset synchronizer
# in each domain that it resets: the APB domain's, and the core's for the
# receiving side of the configuration handshake. It gets a bound of the APB
# period less the APB budget and no hold check.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Configuration from pclk to clk
# The configuration word is held in pclk registers that have no reset and change
# only at the edge that flips the toggle. clk takes it only on a change of the
# toggle after its two-flop synchronizer, at least two clk edges after that edge,
# so these paths are bounded by one core period and have no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status from clk to pclk
# The status word is held in clk registers that have no reset and change only at
# the edge that flips the toggle. pclk takes it only on a change of the toggle
# after its two-flop synchronizer, so these paths get the same bound and no hold
# check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
