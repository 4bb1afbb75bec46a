# Nearest unused spare of a function from a point of a level's database, by Manhattan distance from the spare's
# outline centre: reads DATABASE, FUNCTION (nand2, nor2, inv, buf, aoi21, mux2, xor2 or flop) and X and Y in um,
# and prints the nearest spare and the next ones, or fails where none is left.
source flow/open.tcl
source flow/spare_lib.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set function $::env(FUNCTION)
set functions [spare_functions]
if {![dict exists $functions $function]} {
  utl::error FLW 187 "Function $function is none of [dict keys $functions]."
}
set x [expr {round($::env(X) * $micron)}]
set y [expr {round($::env(Y) * $micron)}]
set found {}
dict for {k cells} [spare_clusters] {
  foreach {suffix pin} [dict get $functions $function] {
    if {![dict exists $cells $suffix]} continue
    set inst [dict get $cells $suffix]
    if {![spare_unused $inst $pin]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] [$inst getName] $pin [[$inst getMaster] getName] $cx $cy]
  }
}
if {![llength $found]} {
  utl::error FLW 188 "No unused $function spare is left."
}
set index 0
foreach item [lrange [lsort -real -index 0 $found] 0 4] {
  lassign $item distance name pin master cx cy
  puts [format "spare_nearest: %s %s (%s, output %s) at %.2f %.2f um, %.1f um away" \
    [expr {$index ? "next   " : "nearest"}] $name $master $pin [expr {double($cx) / $micron}] \
    [expr {double($cy) / $micron}] [expr {double($distance) / $micron}]]
  incr index
}
