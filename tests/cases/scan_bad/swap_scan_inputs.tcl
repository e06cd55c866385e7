# Scan fault for the shift simulation's negative case

set block [ord::get_db_block]

# Look up the registers at chain 2, position 100 and chain 5, position 500
set records [open $::env(SCAN_CHAINS)]
while {[gets $records line] >= 0} {
  lassign [split $line \t] chain position clock name
  if {$chain eq "2" && $position eq "100"} { set first [$block findInst $name] }
  if {$chain eq "5" && $position eq "500"} { set second [$block findInst $name] }
}
close $records

# Swap their scan inputs
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "scan damage: swapped the scan inputs of [$first getName] and [$second getName]"
