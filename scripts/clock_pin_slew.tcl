# Slew at the top's register clock pins at one corner, on the final database and its extracted wires, worst first.
# Sign-off's clocks check reads the typical corner alone; this reads any corner for the 135 ps aim of review row T6.
source flow/platform.tcl
source $::env(LEVEL_CFG)
set corner $::env(CORNER)
foreach name {DATABASE SPEF TILE_LIB_PATTERN} {
  if {![file isfile [string map [list CORNER $corner] $::env($name)]]} {
    puts "clock_pin_slew: missing $::env($name)"
    puts "clock_pin_slew: FAIL"
    exit 1
  }
}
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $pad_libs $corner]
foreach name $sram_macros {
  read_liberty $sram_dir/lib/${name}_[dict get $sram_corners $corner].lib
}
read_liberty [string map [list CORNER $corner] $::env(TILE_LIB_PATTERN)]
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# Every register clock pin of the top, the SRAMs and the tiles left out, with its slew in ps
set rows {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    puts "clock_pin_slew: no slew at [get_full_name $pin]"
    puts "clock_pin_slew: FAIL"
    exit 1
  }
  lappend rows [list [expr {$slew * 1e3}] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set aim 135.0
set count 0
foreach row $rows {
  if {[lindex $row 0] > $aim} {
    incr count
  }
}
puts [format "clock_pin_slew: %s corner, %d register clock pins, %d over %.0f ps" $corner [llength $rows] $count $aim]
foreach row [lrange $rows 0 5] {
  puts [format "clock_pin_slew: %6.1f ps %s" {*}$row]
}
