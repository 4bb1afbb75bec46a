# Flat setup, hold and clock arrivals of one mode and corner
source [file join [file dirname [info script]] flat_session.tcl]

# Name a pin by its level, instance and port, as the level's DEF names them
proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    return "top PIN [get_full_name $pin]"
  }
  set instance [get_full_name [$pin instance]]
  foreach tile $::tiles {
    if {[string first "$tile/" $instance] == 0} {
      return "$tile [string range $instance [string length "$tile/"] end] [$pin port_name]"
    }
  }
  return "top $instance [$pin port_name]"
}

# Count the loads on a pin's net in the netlist, or give "-" for a pin on no net
proc load_count {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return "-"
  }
  set count 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# List every driver left without parasitics, and each load that a partly annotated driver misses
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set status ""
foreach line [split $annotation "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set status [dict get {unannotated unannotated {partially unannotated} partial} $kind]
    dict set counts $status $count
    continue
  }
  if {$status eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
    puts "flat_timing: unparsed annotation line: $line"
    exit 1
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "flat_timing: no pin $name in the design"
    exit 1
  }
  if {[string length $indent] == 1} {
    puts "DRIVER $status [pin_place $pin] [load_count $pin]"
  } else {
    puts "LOAD [pin_place $pin]"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  puts "flat_timing: the annotation report gave no driver counts"
  exit 1
}
puts "DRIVERS unannotated [dict get $counts unannotated] partial [dict get $counts partial]"

# Report slack in nanoseconds
foreach {side name} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  puts [format "FIGURE %s wns_ns %.4f" $name $worst]
  puts [format "FIGURE %s tns_ns %.4f" $name $total]
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Report each port clock's insertion and skew over every register of both levels
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {[get_property [get_clocks $clock] is_generated]} continue
  report_insertion $clock
}
puts "flat_timing: session done"
