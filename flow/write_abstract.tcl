# Abstract and netlist of the final layout

# Read the final layout
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "write_abstract: [$block getName] read from $::env(VIEWS_ODB), [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Write the abstract
# Each layer that the block uses is blocked whole, and TopMetal2 is left free.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "write_abstract: abstract written to $::env(VIEWS_LEF)"

# Find the fill, decap and tap cells
# Antenna diodes stay in the netlist, because the extraction loads their pins and a
# netlist without them leaves the parasitics of those nets unread.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist without supply pins, fill, decap and tap cells
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "write_abstract: netlist written to $::env(VIEWS_NETLIST), without [join $physical {, }]"
