# Gated clock balance
# The tree builder builds each gate's tree apart from the tree that feeds the gates and from the ungated registers'
# tree, and the gates' subtrees differ with their banks' spread. The registers behind one gate form a group, and the
# ungated registers another. Each group that comes early is delayed at its root, the gate's clock pin or the ungated
# tap, until its latest register is clocked within a buffer of the latest group's.

# Legalize the new buffers and time the tree again
proc retime_tree {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set groups [gate_group_arrivals]
dict for {group span} $groups {
  utl::info FLW 158 [format "Before the balance: %s clocks its registers from %.3f to %.3f ns." $group {*}$span]
}
set target [latest_of $groups {}]

# Delay every group that comes a buffer or more early at its root toward the latest group's arrival, which stays the
# target, with each group's buffer count taken from the delay that its earlier buffers gave, and never past it
set steps [dict create]
set added 0
for {set round 0} {$round < $gate_delay_rounds} {incr round} {
  set early {}
  dict for {group span} $groups {
    set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : $gate_delay_step}]
    set count [expr {int(floor(($target - [lindex $span 1]) / $step))}]
    if {$count < 1} continue
    lappend early [list $group $count [lindex $span 1]]
  }
  if {![llength $early]} break
  foreach item $early {
    lassign $item group count
    set pin [group_root_pin $group]
    set prefix [string map {. _ \\ {} [ _ ] _ { } _} [[$pin getInst] getName]]_clock
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead $pin $prefix
      incr added
    }
  }
  utl::info FLW 154 [format "Round %d: %d groups delayed toward %.3f ns." $round [llength $early] $target]
  retime_tree
  set groups [gate_group_arrivals]
  foreach item $early {
    lassign $item group count before
    set gained [expr {[lindex [dict get $groups $group] 1] - $before}]
    if {$gained > 0.01} {
      dict set steps $group [expr {min(0.3, max(0.08, $gained / $count))}]
    }
  }
}
dict for {group span} $groups {
  if {[string match u_* $group]} {
    utl::info FLW 155 [format "Balanced: %s clocks its registers from %.3f to %.3f ns." $group {*}$span]
  }
}
set spans [dict values $groups]
utl::info FLW 157 [format "Added %d delay buffers; %d groups clock their registers from %.3f to %.3f ns." $added \
  [dict size $groups] [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
  [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
