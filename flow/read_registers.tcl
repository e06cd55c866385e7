# Read-data registers at the macros

# Move each A_DOUT register just outside the halo in front of its pin
# The read path has about 1.5 ns for wire after the macro's access, and global
# placement pulls the register toward its readers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(BCR_HALO) * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

# Collect the registers and the buffers in front of them
set buffers {}
set targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Pins on the south edge take the row below the halo, on the north edge the row above
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set rows_up [expr {([$box yMin] - $halo - $core_bottom) / $row_height - 1}]
    } else {
      set rows_up [expr {([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height}]
    }
    set y [expr {$core_bottom + $rows_up * $row_height}]

    # Walk through buffers to the registers
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master_name]} {
          lappend buffers [$inst getName]
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_sdf* $master_name] && [[$load getMTerm] getName] eq "D"} {
          lappend targets [list $inst [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y]
        }
      }
    }
  }
}

# Remove the buffers, which the register's move makes useless
# remove_buffers with no names strips every buffer, so it runs only on a non-empty list.
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "read_registers: [llength $buffers] buffers removed from the read-data nets"

# Place the registers
foreach target $targets {
  lassign $target inst x y
  $inst setLocation $x $y
}
puts "read_registers: [llength $targets] read-data registers moved to their macro pins"
