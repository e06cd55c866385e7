# Worst slack at each port

# Write the worst setup and hold slack of every port but the clocks
# A path from a port without an input delay (an asynchronous reset) to an output is left out,
# because its bound ignores clock latency and so cannot see where an output's budget starts.
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  set handle [open $path w]
  puts $handle "port\tsetup_ns\thold_ns"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set worst "-"
      foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
        set start_clock [get_property $end startpoint_clock]
        set end_name [get_full_name [get_property $end endpoint]]
        if {$start_clock in {"" NULL} && $end_name in $outputs} continue
        set slack [get_property $end slack]
        if {$worst eq "-" || $slack < $worst} { set worst $slack }
      }
      lappend slacks [expr {$worst eq "-" ? "-" : [format %.4f $worst]}]
    }
    puts $handle "$name\t[join $slacks \t]"
  }
  close $handle
}
