# Clock insertion, skew, port register spread and scan links
set here [file dirname [info script]]
source [file join $here flat_session.tcl]

# Measure the insertion delay and skew of each clock that enters at a port
set source_clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  lappend source_clocks [get_full_name $clock]
}
foreach clock [lsort $source_clocks] {
  report_insertion $clock
}

# Measure the port registers in the functional mode and the scan links in the shift mode
source [file join $here [dict get {func clock_skew_ports.tcl shift clock_skew_links.tcl} $mode]]
puts "clock_skew: session done"
