# Workload power estimate before routing

# Inputs come from the environment: the database (POWER_ODB), its SDC, the
# typical Liberty files, a finished layout's workload activity (POWER_ACTIVITY,
# as sign-off's activity.tcl) and the table to write (POWER_OUT). Parasitics are
# estimated from placement, or from the global route with POWER_GLOBAL_ROUTE=1.
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(BCR_ROOT)/flow/pre_cts.tcl
if {[info exists ::env(POWER_GLOBAL_ROUTE)] && $::env(POWER_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the finished layout's activity
set source [open $::env(POWER_ACTIVITY)]
set count 0
while {[gets $source line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set reference([string map {\\ {}} $name]) [list $density $duty]
    incr count
  }
}
close $source
if {!$count} { error "power_estimate: $::env(POWER_ACTIVITY) sets no activity" }
puts "power_estimate: $count reference pins"

# Carry activity over by pin name
set block [ord::get_db_block]
set carried 0
set left 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists reference($name)]} {
    sta::set_power_pin_activity $pin {*}$reference($name)
    incr carried
  } else {
    incr left
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists reference($name)]} { sta::set_power_input_port_activity $port {*}$reference($name) }
}
puts "power_estimate: $carried pins carried over, $left left to propagation"

# Give every clock tree pin its gate's activity
# A gate copy clocks as its RTL gate did, and an always-enabled gate as the
# clock. Buffers below a gate and the register clock pins take the gate's output
# activity, and trunk pins the port's.
proc power_clock_pin {iterm activity} {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  sta::set_power_pin_activity [get_pins $name] {*}$activity
}
set annotated 0
foreach port {clk pclk} {
  set port_activity $reference($port)
  set pending [list [list [[$block findBTerm $port] getNet] $port_activity]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net activity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        power_clock_pin $iterm $activity
        set rtl [regsub {_copy_\d+$} [string map {\\ {} / .} [$inst getName]] {}]
        set gated $port_activity
        if {[info exists reference($rtl.GCLK)]} { set gated $reference($rtl.GCLK) }
        set out [$inst findITerm GCLK]
        power_clock_pin $out $gated
        incr annotated
        lappend pending [list [$out getNet] $gated]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        power_clock_pin $iterm $activity
        set out [$inst findITerm X]
        power_clock_pin $out $activity
        incr annotated
        lappend pending [list [$out getNet] $activity]
      } elseif {[string match sg13g2_inv* $master]} {
        power_clock_pin $iterm $activity
        set out [$inst findITerm Y]
        power_clock_pin $out $activity
        incr annotated
        lappend pending [list [$out getNet] $activity]
      } elseif {![string match sg13g2_antenna* $master]} {
        power_clock_pin $iterm $activity
      }
    }
  }
}
puts "power_estimate: $annotated clock tree cells annotated"

# Write each instance's power
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
puts "power_estimate: wrote $::env(POWER_OUT)"
