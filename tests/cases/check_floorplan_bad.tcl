# Floorplan check fault: a tile with a pin off the spine edge, a broken chain, a spare cluster removed and a
# spare input taken off its tie
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Move the clock pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
$pin setPlacementStatus NONE
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $pin [[$block getTech] findLayer Metal3] [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus FIRM

# Open the chain at its hundredth register
set count 0
foreach inst [$block getInsts] {
  set scan [$inst findITerm SCD]
  if {$scan eq "NULL" || [incr count] != 100} continue
  $scan disconnect
  puts "check_floorplan_bad: opened the chain at [$inst getName]"
}

# Remove the first spare cluster, which leaves its corner of the tile too far from the others, and take the second
# cluster's inverter off its tie
foreach net [$block getNets] {
  if {[string match spare_0_* [$net getName]] || [$net getName] eq "spare_1_tielo_0_out"} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_0_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
set inverter [$block findInst spare_1_inv_0]
$inverter setDoNotTouch 0
[$inverter findITerm A] disconnect
puts "check_floorplan_bad: removed spare cluster 0 and opened spare_1_inv_0/A"

write_db $::env(BAD_DATABASE)
