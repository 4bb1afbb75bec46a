# Repeater guard of the planned buses. The bus plan bounds the repeaters that each register stage of each way of a
# long bus may carry, and every stage that adds buffers on the chip holds the ways to it: the nets of a way stage
# that has no room left are kept from the resizer's buffering while it repairs, the flow's own buffering asks for
# room before it adds a repeater, and each such stage ends with a trace of every way that stops the flow where one
# carries more than the plan allows. The ways are those that the bus plan check traces, from the same script.
source scripts/bus_ways.tcl

# Read the plan's ways and repeater bounds, which scripts/bus_plan.py writes from the plan itself
proc bus_guard_load {} {
  set file $::build/bus_bounds.tcl
  file delete -force $file
  if {[catch {exec python3 scripts/bus_plan.py --bounds $file} message] || ![file isfile $file]} {
    utl::error FLW 190 "The bus plan's repeater bounds were not written: $message"
  }
  set bus_bounds {}
  source $file
  if {[dict size $bus_bounds] == 0} {
    utl::error FLW 191 "The bus plan gave no bus to hold."
  }
  set ::bus_guard_bounds $bus_bounds
}

# The trace gives its findings and ways here. A way gives one entry for each register stage on it: the bus, the
# root net, the stage, the repeaters and delay cells counted as the bus plan check counts them, the bound with the
# delay line's cells added on a way from the delay line's source, and the stage's nets by name.
proc bus_note {args} {
  if {[lindex $args 0] eq "error"} {
    lappend ::bus_guard_errors [join [lrange $args 1 end] " "]
  }
}
proc bus_way {bus root elements} {
  set spec [dict get $::bus_guard_bounds $bus]
  set most [dict get $spec repeaters]
  set line 0
  if {[dict get $spec line_source] ne "" && [regexp -- [dict get $spec line_source] [lindex $elements 0 1]]} {
    set line [dict get $spec line]
  }
  set nets [dict create]
  set counts [dict create]
  foreach element $elements {
    lassign $element net driver sink master stage
    dict lappend nets $stage [$net getName]
    if {![dict exists $counts $stage]} {
      dict set counts $stage 0
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      dict incr counts $stage
    }
  }
  dict for {stage names} $nets {
    set allowed [lindex $most [expr {min($stage, [llength $most] - 1)}]]
    lappend ::bus_guard_stages [list $bus $root $stage [dict get $counts $stage] [expr {$allowed + $line}] $names]
  }
}

# Trace every planned bus, and note each net's room: the fewest repeaters that may still go on any way stage through
# the net
proc bus_guard_trace {} {
  set ::block [ord::get_db_block]
  set ::bus_guard_stages {}
  set ::bus_guard_errors {}
  dict for {bus spec} $::bus_guard_bounds {
    trace_bus $bus $spec
  }
  if {[llength $::bus_guard_errors]} {
    utl::error FLW 192 "The trace of the planned buses found [llength $::bus_guard_errors] faults, the first:\
      [lindex $::bus_guard_errors 0]"
  }
  set ::bus_guard_index [dict create]
  set index 0
  foreach entry $::bus_guard_stages {
    foreach name [lindex $entry 5] {
      dict lappend ::bus_guard_index $name $index
    }
    incr index
  }
  set ::bus_guard_room [dict create]
  dict for {name entries} $::bus_guard_index {
    bus_guard_note_room $name
  }
}

proc bus_guard_note_room {name} {
  set room 1000
  foreach index [dict get $::bus_guard_index $name] {
    lassign [lindex $::bus_guard_stages $index] bus root stage count allowed
    set room [expr {min($room, $allowed - $count)}]
  }
  dict set ::bus_guard_room $name $room
}

# Room left on a net, large for a net on no planned way
proc bus_guard_room {name} {
  if {[dict exists $::bus_guard_room $name]} {
    return [dict get $::bus_guard_room $name]
  }
  return 1000
}

# Count a repeater added on a net, on every way stage through it
proc bus_guard_add {name} {
  if {![dict exists $::bus_guard_index $name]} return
  set changed {}
  foreach index [dict get $::bus_guard_index $name] {
    set entry [lindex $::bus_guard_stages $index]
    lset ::bus_guard_stages $index 3 [expr {[lindex $entry 3] + 1}]
    lappend changed {*}[lindex $entry 5]
  }
  foreach other [lsort -unique $changed] {
    bus_guard_note_room $other
  }
}

# Keep the resizer from buffering the nets of every way stage with no room left, until bus_guard_release
proc bus_guard_hold {} {
  set ::bus_guard_held {}
  dict for {name room} $::bus_guard_room {
    if {$room > 0} continue
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend ::bus_guard_held $name
  }
  utl::info FLW 193 "Held [llength $::bus_guard_held] nets of planned way stages at their repeater bound."
}

proc bus_guard_release {} {
  foreach name $::bus_guard_held {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  set ::bus_guard_held {}
}

# Trace the ways again after a stage's buffering, write each bus's fullest way stage, and stop the flow on any way
# stage over its bound
proc bus_guard_check {stage_name} {
  bus_guard_trace
  set fullest [dict create]
  set over {}
  foreach entry $::bus_guard_stages {
    lassign $entry bus root stage count allowed
    set room [expr {$allowed - $count}]
    if {![dict exists $fullest $bus] || $room < [lindex [dict get $fullest $bus] 0]} {
      dict set fullest $bus [list $room $count $allowed $root [expr {$stage + 1}]]
    }
    if {$room < 0} {
      lappend over "$bus [plain $root], stage [expr {$stage + 1}]: $count repeaters and delay cells, plan at most $allowed"
    }
  }
  set file [open $::reports/${stage_name}_bus_repeaters.txt w]
  puts $file "bus repeaters allowed room way stage"
  dict for {bus figures} $fullest {
    lassign $figures room count allowed root stage
    puts $file "$bus $count $allowed $room [plain $root] $stage"
  }
  puts $file "over [llength $over]"
  foreach line $over {
    puts $file "over $line"
  }
  close $file
  if {[llength $over]} {
    utl::error FLW 194 "[llength $over] way stages of the planned buses carry more repeaters than the bus plan allows\
      after $stage_name, the first: [lindex $over 0]"
  }
  utl::info FLW 195 "Every way of the planned buses keeps within the plan's repeaters after $stage_name\
    ([llength $::bus_guard_stages] way stages)."
}
