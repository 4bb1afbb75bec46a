# Ways of the planned buses: each bit traced from its source through repeaters, stations and a few levels of
# logic to its planned ends. The bus plan check and the flow's repeater guard both read the ways from here, so that
# the flow holds the same ways that the check measures. The user defines bus_note, which takes what the trace finds
# (the bits selected, the roots, the ends, and errors), and bus_way, which takes each way as a list of elements
# {net driver_pin sink_pin sink_master stage}, the net a database object, from the source to the end.

# Name without the escapes that the netlist writer adds
proc plain {name} {
  string map {\\ {}} $name
}

# Sort the cells into the kinds the trace needs
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "sg13g2_antennanp"} {
    return diode
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return repeater
  }
  if {[regexp {^sg13g2_(s?df|dl[hl]|lgcp)} $name]} {
    return register
  }
  if {[$master isBlock] || [string match RM_IHPSG13_* $name] || ![$master isCore]} {
    return macro
  }
  return logic
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Select the bits of a bus by net name or by instance pin
proc select_nets {selection} {
  lassign $selection how pattern pin_pattern
  set nets {}
  if {$how eq "nets"} {
    foreach net [$::block getNets] {
      if {[regexp -- $pattern [plain [$net getName]]]} {
        lappend nets $net
      }
    }
  } elseif {$how eq "pins"} {
    foreach inst [$::block getInsts] {
      if {![regexp -- $pattern [plain [$inst getName]]]} continue
      foreach iterm [$inst getITerms] {
        if {![regexp -- $pin_pattern [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} {
          bus_note error bus $::bus "pin [plain [$inst getName]]/[[$iterm getMTerm] getName] has no net"
          continue
        }
        lappend nets [$iterm getNet]
      }
    }
  } else {
    fail "unknown selection $how"
  }
  return $nets
}

# Walk back through repeaters to the net that the source drives
proc root_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || [kind [$iterm getInst]] ne "repeater"} {
      return $net
    }
    set found NULL
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [$input getNet]
      }
    }
    if {$found eq "NULL"} {
      return $net
    }
    set net $found
  }
  return $net
}

# Trace one bit forward to its ends through repeaters, stations and a few levels of logic
proc trace_bit {root spec} {
  set parent [dict create $root {}]
  set stage [dict create $root 0]
  set ends {}
  set queue [list [list $root 0 0]]
  set visits 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      set kind [kind $inst]
      if {$kind eq "diode"} continue
      if {[regexp -- [dict get $spec ends] $pin]} {
        lappend ends [list $pin $net $level]
        continue
      }
      set next {}
      set next_level $level
      set next_depth $depth
      if {$kind eq "repeater"} {
        set next [outputs $inst]
      } elseif {$kind eq "register"} {
        set station [dict get $spec station]
        if {$station ne "" && [regexp -- $station [plain [$inst getName]]]
            && [[$iterm getMTerm] getName] eq "D"} {
          set next [outputs $inst]
          set next_level [expr {$level + 1}]
          set next_depth 0
        }
      } elseif {$kind eq "logic" && [[$iterm getMTerm] getName] ni {S S0 S1} && $depth < [dict get $spec logic]} {
        set next [outputs $inst]
        set next_depth [expr {$depth + 1}]
      }
      foreach out $next {
        if {[dict exists $parent $out]} continue
        dict set parent $out [list $net $inst [[$iterm getMTerm] getName]]
        dict set stage $out $next_level
        lappend queue [list $out $next_level $next_depth]
        if {[incr visits] > 20000} {
          bus_note error bus $::bus "the trace from [plain [$root getName]] passes more than 20000 nets"
          return [list $ends $parent $stage]
        }
      }
    }
  }
  return [list $ends $parent $stage]
}

# Name of the pin that drives a net, or of its port
proc source_pin {net} {
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  if {[llength [$net getBTerms]]} {
    return port/[[lindex [$net getBTerms] 0] getName]
  }
  return none
}

# Trace one bus of the plan and give each way from a source pin to an end, one net after another with the pin
# that drives it, the pin it feeds, the kind of cell there and the register stage
proc trace_bus {bus spec} {
  set ::bus $bus
  set bits [select_nets [dict get $spec bits]]
  bus_note bus $bus selected [llength $bits]
  if {[llength $bits] == 0} {
    bus_note error bus $bus "no net matches [dict get $spec bits]"
    return
  }
  set roots {}
  foreach net $bits {
    set root [root_of $net]
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  bus_note bus $bus roots [llength $roots]

  set end_insts [dict create]
  set per_bit_ends {}
  foreach root $roots {
    set source [source_pin $root]
    if {![regexp -- [dict get $spec source] [lindex [split $source /] 0]]} {
      bus_note error bus $bus "[plain [$root getName]] is driven by $source, not by the planned source"
    }
    lassign [trace_bit $root $spec] ends parent stage
    if {[llength $ends] == 0} {
      bus_note error bus $bus "[plain [$root getName]] from $source reaches no planned end"
      continue
    }
    set reached [dict create]
    foreach end $ends {
      lassign $end pin net level
      dict set reached [lindex [split $pin /] 0] 1
      dict set end_insts [lindex [split $pin /] 0] 1
      set sink $pin
      set next end
      set elements {}
      while 1 {
        set elements [linsert $elements 0 [list $net [source_pin $net] $sink $next [dict get $stage $net]]]
        lassign [dict get $parent $net] up via via_pin
        if {$up eq ""} break
        set sink "[plain [$via getName]]/$via_pin"
        set next [[$via getMaster] getName]
        set net $up
      }
      bus_way $bus [plain [$root getName]] $elements
    }
    lappend per_bit_ends [dict size $reached]
  }
  if {[llength $per_bit_ends] == 0} {
    set per_bit_ends {0}
  }
  bus_note bus $bus ends [dict size $end_insts] [tcl::mathfunc::min {*}$per_bit_ends] \
    [tcl::mathfunc::max {*}$per_bit_ends]
}
