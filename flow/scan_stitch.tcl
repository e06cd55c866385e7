# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the clock domain of every scan flip-flop
# Walk forward from each clock port through buffers, inverters and clock gates.
# A domain is the port and the edge that reaches the register.
set domain {}
foreach port {clk pclk} {
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master_name] && $pin eq "CLK"} {
        dict set domain $inst [list $port $inverted]
      } elseif {[string match sg13g2_slgcp* $master_name] && $pin eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
      } elseif {[string match sg13g2_buf* $master_name]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv* $master_name]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} {
    utl::error FLW 930 "scan: [$inst getName] is reached by neither clk nor pclk"
  }
  lappend flops $inst
}
puts "scan: [llength $flops] scan flip-flops, [dict size [dict filter $domain value {clk *}]] on clk"

# Keep register pairs together
# Where a register's output feeds only the data input of one register of its own
# domain (synchronizers and shift registers), the chain takes the pair in that
# order, so no chain ends on a synchronizer's first stage.
set next {}
set follows {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set load [lindex $loads 0]
  set successor [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $successor]} continue
  if {[dict get $domain $successor] ne [dict get $domain $inst] || $successor eq $inst} continue
  dict set next $inst $successor
  dict set follows $successor $inst
}
set groups {}
set taken {}
foreach inst [concat [lmap inst $flops { expr {[dict exists $follows $inst] ? [continue] : $inst} }] $flops] {
  if {[dict exists $taken $inst]} continue
  set members {}
  while {$inst ne "" && ![dict exists $taken $inst]} {
    lappend members $inst
    dict set taken $inst 1
    set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
  }
  lassign [[lindex $members 0] getLocation] x y
  lassign [dict get $domain [lindex $members 0]] port inverted
  lappend groups [list $port $inverted $x $y $members]
}
puts "scan: [llength $groups] groups of registers kept together"

# Order each domain along a serpentine
# Bands 100 um high run alternately east and west. Registers clocked on the
# falling edge come first, so no chain needs a lockup latch inside one domain.
set band [expr {100 * $units}]
proc serpentine_key {group band} {
  lassign $group port inverted x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  list [expr {!$inverted}] $row $along
}
foreach port {clk pclk} {
  set keyed {}
  foreach group $groups {
    if {[lindex $group 0] ne $port} continue
    lappend keyed [list {*}[serpentine_key $group $band] $group]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  dict set ordered $port [lmap item [lsort -integer -index 0 $keyed] { lindex $item 3 }]
}

# Share the domains out to the chains
# Chains 0 to 6 take clk and chain 7 takes pclk, each cut to even lengths.
set chain_count $::env(BCR_CHAINS)
set chain_ports [lrepeat [expr {$chain_count - 1}] clk]
lappend chain_ports pclk
set chains [lrepeat $chain_count {}]
foreach port {clk pclk} {
  set indices [lsearch -all $chain_ports $port]
  set total 0
  foreach group [dict get $ordered $port] { incr total [llength [lindex $group 4]] }
  set share [expr {double($total) / [llength $indices]}]
  set placed 0
  foreach group [dict get $ordered $port] {
    set slot [lindex $indices [expr {min([llength $indices] - 1, int($placed / $share))}]]
    lset chains $slot [concat [lindex $chains $slot] [lindex $group 4]]
    incr placed [llength [lindex $group 4]]
  }
}

# Find the net behind a port and any port buffer
proc port_side_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Connect every scan enable
set enable [port_side_net $block scan_en]
foreach inst $flops { [$inst findITerm SCE] connect $enable }

# Stitch each chain from its scan input to its scan output
set removed_ties 0
for {set index 0} {$index < $chain_count} {incr index} {
  set members [lindex $chains $index]
  if {![llength $members]} {
    utl::error FLW 931 "scan: chain $index has no registers"
  }
  set source [port_side_net $block "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $source
    }
  }

  # Move the scan output from its tie to the chain's last register
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $source
  }

  # Remove a tie cell left with no load
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
  puts [format "scan: chain %d on %s, %d registers, %s to %s" $index [lindex $chain_ports $index] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan: $removed_ties tie cells freed from the scan outputs"

# Record the chains for the shift test and the floorplan check
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tregister"
for {set index 0} {$index < $chain_count} {incr index} {
  set position 0
  foreach inst [lindex $chains $index] {
    puts $record "$index\t$position\t[lindex $chain_ports $index]\t[$inst getName]"
    incr position
  }
}
close $record

# Connect the cells that timing-driven placement added
global_connect
