# Pad list of the chip
set database $::env(DATABASE)
set pad_list $::env(PAD_LIST)
set interface $::env(INTERFACE)
set failures 0

# Report a difference or a fault
proc fail {message} {
  global failures
  incr failures
  puts "pad_list: FAIL $message"
}
proc stop {message} {
  puts "pad_list: FAIL $message"
  exit 1
}

puts "pad_list: $database against $interface"
if {![file isfile $database]} {
  stop "missing database $database"
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the pad cells and the bond pads
set pads {}
set bonds {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {$type eq "COVER" && [$inst findITerm pad] ne "NULL"} {
    lappend bonds $inst
  }
}
puts "pad_list: [llength $pads] pad cells and [llength $bonds] bond pads"

# Side of the die that a box lies against
proc side_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
    S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Place of a box along its side, from west to east or from south to north
proc along {box side} {
  if {$side in {S N}} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Describe each pad cell from its bond pad, its port and its cell
set rows {}
foreach inst $pads {
  set box [$inst getBBox]
  set side [side_of $box]
  if {$side in {W E}} {
    set span [list [$box yMin] [$box yMax]]
  } else {
    set span [list [$box xMin] [$box xMax]]
  }
  set bond ""
  foreach candidate $bonds {
    set centre [along [$candidate getBBox] $side]
    if {[side_of [$candidate getBBox]] eq $side && $centre > [lindex $span 0] && $centre < [lindex $span 1]} {
      set bond $candidate
    }
  }
  if {$bond eq ""} {
    fail "[$inst getName] has no bond pad"
    continue
  }
  set net [[$bond findITerm pad] getNet]
  set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
  if {[llength $ports] != 1} {
    fail "the bond pad of [$inst getName] reaches [llength $ports] ports"
    continue
  }
  set port [lindex $ports 0]
  set master [[$inst getMaster] getName]
  if {[$port getSigType] in {POWER GROUND}} {
    set direction supply
  } else {
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
  }
  set drive ""
  regexp {Out(\d+)mA$} $master -> drive
  set bond_box [$bond getBBox]
  lappend rows [list $side [along $box $side] [$port getName] $direction $master $drive \
    [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $micron}] \
    [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $micron}]]
}

# Number the pads along each side and write the list
set found [dict create]
set file [open $pad_list w]
puts $file "pad,side,order,x_um,y_um,cell,signal,direction,drive_mA"
foreach side {S W E N} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side place signal direction master drive x y
    incr order
    set label $side$order
    dict set found $label [list $signal $direction $master]
    set name [dict get {S south W west E east N north} $side]
    puts $file [format "%s,%s,%d,%.2f,%.2f,%s,%s,%s,%s" $label $name $order $x $y $master $signal $direction $drive]
  }
}
close $file
puts "pad_list: [dict size $found] pads written to $pad_list"

# Expand a table row into positions and signals: a range of a bus, or one supply at several positions
proc add_row {table cells} {
  global documented
  if {[llength $cells] != 5} {
    fail "unreadable row in the $table side table: $cells"
    return
  }
  lassign $cells positions names direction master
  set labels {}
  set signals {}
  if {[regexp {^([SWEN])(\d+) to ([SWEN])(\d+)$} $positions -> first low last high]
      && [regexp {^``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``$} $names -> bus from other to]
      && $first eq $last && $bus eq $other && $high - $low == $to - $from} {
    for {set index 0} {$index <= $high - $low} {incr index} {
      lappend labels $first[expr {$low + $index}]
      lappend signals "$bus\[[expr {$from + $index}]\]"
    }
  } elseif {[regexp {^``([^`]+)``$} $names -> signal]} {
    foreach position [split $positions ,] {
      lappend labels [string trim $position]
      lappend signals $signal
    }
  } else {
    fail "unreadable pad in the $table side table: $positions, $names"
    return
  }
  foreach label $labels signal $signals {
    if {![regexp {^[SWEN]\d+$} $label]} {
      fail "unreadable position $label in the $table side table"
    } elseif {[dict exists $documented $label]} {
      fail "$label stands twice in the Interface page"
    } else {
      dict set documented $label [list $signal $direction [string trim $master `]]
    }
  }
}

# Read the four pad tables of the Interface page, skipping each header row
set file [open $interface]
set lines [split [read $file] "\n"]
close $file
lappend lines "end"
set documented [dict create]
set tables 0
set table ""
foreach line $lines {
  if {$table ne "" && ([regexp {^   \* -} $line] || [regexp {^\S} $line])} {
    if {[llength $row] && [incr rows] > 1} {
      add_row $table $row
    }
    set row {}
  }
  if {[regexp {^\.\. list-table:: (South|West|East|North) side\s*$} $line -> table]} {
    incr tables
    set rows 0
    set row {}
  } elseif {[regexp {^\S} $line]} {
    set table ""
  } elseif {$table ne "" && [regexp {^(   \*|    ) - ?(.*)$} $line -> - cell]} {
    lappend row $cell
  }
}
if {$tables != 4} {
  stop "the Interface page has $tables of the four pad tables"
}
puts "pad_list: [dict size $documented] pads in the Interface page"

# Compare every pad, by position, with the Interface page
foreach label [lsort -dictionary [lsort -unique [concat [dict keys $found] [dict keys $documented]]]] {
  if {![dict exists $documented $label]} {
    fail "$label ([join [dict get $found $label] {, }]) is not in the Interface page"
  } elseif {![dict exists $found $label]} {
    fail "$label ([join [dict get $documented $label] {, }]) is not in the layout"
  } elseif {[dict get $found $label] ne [dict get $documented $label]} {
    fail "$label is [join [dict get $found $label] {, }] in the layout and\
      [join [dict get $documented $label] {, }] in the Interface page"
  }
}
if {$failures} {
  puts "pad_list: FAIL, $failures differences"
  exit 1
}
puts "pad_list: PASS, [dict size $found] pads as in the Interface page"
