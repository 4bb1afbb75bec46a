# A level's timing at one corner and mode, read as sign-off reads it: the chip's in the ECO rounds and both levels'
# in the final stage's reports. One corner a session, because with several loaded a generated clock's latency mixes
# them.
source flow/platform.tcl
source $::env(LEVEL_CFG)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set report $::env(REPORT)

# Read the cells' views at this corner, and at the chip the pads', SRAMs' and tile's
read_liberty [dict get $cell_libs $corner]
if {$level eq "chip"} {
  read_liberty [dict get $pad_libs $corner]
  foreach name $sram_macros {
    read_liberty $sram_dir/lib/${name}_[dict get $sram_corners $corner].lib
  }
  read_liberty [string map [list CORNER $corner] $::env(TILE_LIB_PATTERN)]
}
read_db $database
read_spef $::env(SPEF)
report_parasitic_annotation

# Read the mode's constraints with the built tree, in sign-off's terms
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_MODE) $mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set file [open $report w]
puts $file [format "corner %s %s" $corner $mode]
puts $file [format "setup_wns %.4f" [expr {$setup * 1e9}]]
puts $file [format "setup_tns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $file [format "hold_wns %.4f" [expr {$hold * 1e9}]]
puts $file [format "hold_tns %.4f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

# Count the pins over a slew, capacitance or fanout limit, leaving out the output pads' board side, whose limits lie
# below any board load. A fanout is counted without the antenna diodes on the net: the timer counts each diode as a
# load, and four diodes took a register's seven loads to 11 in release 1.5, which sign-off's electrical check passed.
# Those are noted apart.
tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set misses 0
set diode_fanouts 0
set section ""
foreach line [split $limits "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> section]} continue
  if {![string match *VIOLATED* $line] || [regexp {^u_pad_\S+/pad\s} $line]} continue
  if {$section eq "fanout"} {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> name limit fanout]} {
      error "Unparsed fanout line: $line"
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "The pin $name over its fanout limit is not found."
    }
    set loads 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne $antenna_diode} {
        incr loads
      }
    }
    if {$loads <= $limit} {
      incr diode_fanouts
      continue
    }
  }
  incr misses
}
puts $file [format "limit_misses %d" $misses]
puts $file [format "diode_fanouts %d" $diode_fanouts]
close $file
tee -quiet -file [file rootname $report]_limits.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file [file rootname $report]_setup.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -quiet -file [file rootname $report]_hold.txt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
tee -quiet -file [file rootname $report]_latency.txt {report_clock_latency}
tee -quiet -file [file rootname $report]_area.txt {report_design_area}
