# Timing model at one corner

# Read the corner's libraries, the final layout, the constraints and the parasitics
set corner $::env(VIEWS_CORNER)
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
puts "write_timing_model: $corner: [llength $::env(VIEWS_LIBS)] libraries, $::env(VIEWS_ODB), $::env(VIEWS_SDC), $::env(VIEWS_SPEF)"

# Measure each clock's late arrival at its registers and macros
set report [open $::env(VIEWS_CLOCKS) w]
puts $report "clock\tcorner\tsinks\tearliest_ns\tmean_ns\tlatest_ns\tskew_ns"
foreach clock {clk pclk} {
  set arrivals [lmap pin [all_registers -clock_pins -clock $clock] { get_property $pin arrival_max_rise }]
  if {![llength $arrivals] || "" in $arrivals} {
    error "write_timing_model: $corner: $clock reaches no register, or one without an arrival"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $clock $corner [llength $arrivals] \
    $earliest $mean $latest [expr {$latest - $earliest}]]
  puts $report $line
  puts "write_timing_model: clock $line"
}
close $report

# Write the model
set library_name bcr_$corner
write_timing_model -library_name $library_name -cell_name bcr $::env(VIEWS_LIB)

# Give the supply pins as pg_pin at the corner's voltage
# write_timing_model lists VDD and VSS as plain inputs, which a chip would take for signals.
set handle [open $::env(VIEWS_LIB)]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> volts]} {
  error "write_timing_model: $corner: the model has no nominal voltage"
}
foreach {supply level type} [list VDD $volts primary_power VSS 0.0 primary_ground] {
  set pattern "pin\\(\"$supply\"\\) \\{\[^\{\}\]*\\}"
  set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $group text] != 1} {
    error "write_timing_model: $corner: the model has no pin $supply"
  }
  regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($supply, $level);\n" text
}
set handle [open $::env(VIEWS_LIB) w]
puts -nonewline $handle $text
close $handle

puts "write_timing_model: $corner: model $library_name written to $::env(VIEWS_LIB)"
