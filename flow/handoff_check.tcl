# Hand-off views read back
source flow/open.tcl
set out $::env(HANDOFF_DIR)
set check $::env(CHECK)

# Run a reading command and stop on any warning or error it prints
proc read_cleanly {args} {
  tee -variable messages $args
  foreach line [split $messages "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      utl::error FLW 91 "[lindex $args end] does not read cleanly: $line"
    }
  }
}

# Read every timing view and abstract of both levels
if {$check eq "views"} {
  read_cleanly read_lef $tech_lef
  foreach view [lsort [glob $out/*.lib]] {
    read_cleanly read_liberty $view
  }
  foreach view [lsort [glob $out/*.lef]] {
    read_cleanly read_lef $view
  }
  puts "handoff: [llength [glob $out/*.lib]] timing views and [llength [glob $out/*.lef]] abstracts read"
  exit
}

# Read one mode's constraints on the level's netlist, with the kit's views and the tile's hand-off views alone,
# so that nothing of the flow or of sign-off stays behind them
read_physical
read_timing {slow typ fast}
read_cleanly read_verilog $out/$design.v
link_design $design
read_cleanly read_sdc $out/$design.$check.sdc
puts "handoff: $design.$check.sdc read on $design.v"
