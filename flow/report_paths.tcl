# Critical path report

# Load the placed design at the slow corner
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(BCR_ODB)
read_sdc $::env(BCR_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Collect the critical groups
proc registers_under {prefix} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "$prefix/*" [get_full_name [get_cells -of_objects $pin]]]} {
      lappend found [get_cells -of_objects $pin]
    }
  }
  return $found
}
set ring_macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
set address_pins [get_pins -of_objects $ring_macros -filter "name =~ A_ADDR* || name == A_MEN"]
set tracker [registers_under u_warp/u_tracker]
set accumulator [registers_under u_accum]
set normalizer [registers_under u_norm]
puts "report_paths: [llength $tracker] tracker, [llength $accumulator] accumulator, [llength $normalizer] normalizer registers"

# Report the worst path of each group
proc worst {title args} {
  puts "\n== $title"
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 {*}$args
}
report_tns
report_wns
report_worst_slack -min
worst "tracker to ring address and enable" -from $tracker -to $address_pins
worst "into the tracker's state" -to $tracker
worst "SRAM read to its capture register" -from $ring_macros
worst "accumulator read-add-write" -to $accumulator
worst "normalizer" -to $normalizer
worst "whole design"
