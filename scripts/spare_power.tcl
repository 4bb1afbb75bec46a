# Leakage of a level's spare cells at the typical corner, beside the level's whole leakage: reads DATABASE. Spares
# switch nothing while unused, so their leakage is all the power that they add.
source flow/platform.tcl
source $::env(LEVEL_CFG)
read_liberty [dict get $cell_libs typ]
if {$level eq "chip"} {
  read_liberty [dict get $pad_libs typ]
  foreach name $sram_macros {
    read_liberty $sram_dir/lib/${name}_[dict get $sram_corners typ].lib
  }
  read_liberty [string map [list CORNER typ] $::env(TILE_LIB_PATTERN)]
}
read_db $::env(DATABASE)
set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
  puts "spare_power: no spare cell in $::env(DATABASE)"
  exit 1
}
# report_power gives each instance's internal, switching and leakage power in watts; the ties hold every input, so
# only the leakage column counts
tee -quiet -variable text [list report_power -instances $spares -digits 9]
set total 0.0
set count 0
foreach line [split $text "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [string match spare_* [lindex $fields 4]]} {
    set total [expr {$total + [lindex $fields 2]}]
    incr count
  }
}
if {$count != [llength $spares]} {
  puts "spare_power: read $count of [llength $spares] spare cells in the power report"
  exit 1
}
puts [format "spare_power: %s: %d spare cells, leakage %.4f uW at the typical corner" $design $count \
  [expr {$total * 1e6}]]
