# Floorplan faults for the check's negative case

set block [ord::get_db_block]
proc find_by_pattern {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}

# Turn the west reference macro
set macro [find_by_pattern $block {*u_ring_0*u_sram_0*u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R90

# Cut the fit macro's array supply
[[find_by_pattern $block {*u_fit*u_state*u_macro}] findITerm VDDARRAY!] disconnect

# Move a pixel pin onto the south edge
set bpin [lindex [[$block findBTerm {pix_data[0]}] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer 1000000 0 1000240 1000

# Push a register into a macro's halo
set macro [find_by_pattern $block {*u_ring_1*u_sram_1*u_macro}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set register $inst
    break
  }
}
$register setLocation [[$macro getBBox] xMin] [expr {[[$macro getBBox] yMin] - 3780}]

# Break the middle of chain 3
set chain_net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set next [[[$iterm getInst] findITerm Q] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} { $load disconnect; break }
    }
  }
}

# Remove a grid group's spare diode
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    break
  }
}

# Move an arbiter spare 300 um towards the core's centre
set spare [find_by_pattern $block spare_arb*]
set core [$block getCoreArea]
lassign [$spare getLocation] x y
$spare setLocation [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + 300000 : $x - 300000}] $y

# Clock a working register from a grid group's spare gate
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set spare_clock [[$inst findITerm CLK] getNet]
    break
  }
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $spare_clock
