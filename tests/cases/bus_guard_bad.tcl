# The flow's repeater guard on a chip that meets the bus plan, then on the same chip with seven buffers added in a
# row on one prompt bit, which must stop the guard and name the prompt bus
set build $::env(WORK)
set reports $::env(WORK)
source flow/bus_guard.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
bus_guard_load

# The chip as built passes, and no way is held
if {[catch {bus_guard_check good} message]} {
  puts "bus_guard_bad: the chip as built failed: $message"
  exit 1
}
bus_guard_hold
if {[llength $::bus_guard_held]} {
  puts "bus_guard_bad: the chip as built has [llength $::bus_guard_held] nets at their bound"
  exit 1
}
puts "bus_guard_bad: the chip as built passed"

# Seven buffers in a row behind the first tile's prm_q[0] pin, which the plan allows six repeaters in all
set tile NULL
foreach inst [$block getInsts] {
  if {[plain [$inst getName]] eq {u_core.g_channel[0].u_channel}} {
    set tile $inst
  }
}
if {$tile eq "NULL"} {
  puts "bus_guard_bad: no tile u_core.g_channel\[0\].u_channel"
  exit 1
}
set net [[$tile findITerm {prm_q[0]}] getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$tile getLocation] x y
for {set index 0} {$index < 7} {incr index} {
  set buffer [odb::dbInst_create $block $master bus_guard_bad_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block bus_guard_bad_net_$index]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set net $output
}
puts "bus_guard_bad: added 7 buffers behind u_core.g_channel\[0\].u_channel/prm_q\[0\]"
if {![catch {bus_guard_check bad} message]} {
  puts "bus_guard_bad: the guard passed the chip with seven more buffers"
  exit 1
}
puts "bus_guard_bad: the guard stopped: $message"
bus_guard_hold
puts "bus_guard_bad: held [llength $::bus_guard_held] nets"
