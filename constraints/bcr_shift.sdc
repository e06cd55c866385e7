# Fairview-BCR scan shift mode

# Shift clock on both clock ports
create_clock -name shift -period 50.0 [get_ports {clk pclk}]
set_clock_uncertainty -setup 0.3 [get_clocks shift]
set_clock_uncertainty -hold 0.05 [get_clocks shift]

# Clock-path slew, as in the func mode
set_max_transition 0.5 -clock_path [all_clocks]

# Hold the test inputs in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every synchronous port on the shift clock
set tester [at_mean_arrival shift]
set synchronous_inputs [get_ports {pix_* apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*] scan_en test_mode}]
set_input_delay {*}$tester -max 20.0 $synchronous_inputs
set_input_delay {*}$tester -min 0.0 $synchronous_inputs
set_output_delay {*}$tester -max 20.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]

# Asynchronous resets
# In test mode both resets bypass their synchronizers and reach every register
# directly. The tester holds them steady while it shifts, so they are bounded
# and have no hold check.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
