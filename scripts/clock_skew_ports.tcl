# Port register spread of the functional mode

# Find the registers on port paths, leaving out clocks, reset and scan
set excluded {rst_n test_mode scan_en scan_in scan_out}
foreach clock $source_clocks {
  foreach port [get_property [get_clocks $clock] sources] {
    lappend excluded [get_full_name $port]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $excluded} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $excluded} {
    lappend outputs $port
  }
}
set registers {}
set captures {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set captures [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set registers $captures
set all_registers {}
foreach cell [all_registers -edge_triggered] {
  dict set all_registers [get_full_name $cell] 1
}

# Walk back from each output through its pad and logic to the registers that launch it. A walk is used
# rather than timing paths, because the status outputs have false paths. It honours case analysis, so that a
# chain's last register behind the DAC pin's test multiplexer counts in shift mode only.
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
foreach port $outputs {
  set nets [get_nets -quiet [get_full_name $port]]
  if {$nets eq ""} {
    puts "clock_skew: output [get_full_name $port] has no net"
    exit 1
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[constant $pin]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $all_registers $name]} {
          dict set registers $name 1
        } elseif {[get_property $cell is_hierarchical]} {
          puts "clock_skew: [get_full_name $port] is driven from inside [get_full_name $cell], which the walk does not enter"
        } else {
          set select [get_pins -quiet [get_full_name $cell]/S]
          foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[constant $input]} continue
            if {$select ne "" && [constant $select]
                && [get_property $input lib_pin_name] ne "A[sta::pin_sim_logic_value $select]"} continue
            lappend next [get_nets -quiet -of_objects $input]
          }
        }
      }
    }
    set nets [lsort -unique [lsearch -all -inline -not $next {}]]
  }
}
set capture_count [dict size $captures]
puts [format "FIGURE all port_registers %d captures %d launches %d" [dict size $registers] $capture_count \
  [expr {[dict size $registers] - $capture_count}]]

# Spread of each clock's port registers around their mean arrival
foreach clock [lsort $source_clocks] {
  set arrivals {}
  foreach item [clock_arrivals $clock] {
    lassign $item pin arrival
    if {[dict exists $registers [file dirname $pin]]} {
      lappend arrivals $item
    }
  }
  if {[llength $arrivals] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set spread 0.0
  set worst ""
  foreach item $arrivals {
    lassign $item pin arrival
    if {abs($arrival - $mean) > $spread} {
      set spread [expr {abs($arrival - $mean)}]
      set worst $pin
    }
  }
  puts [format "FIGURE %s port_registers %d" $clock [llength $arrivals]]
  puts [format "FIGURE %s port_mean_ns %.4f" $clock $mean]
  puts [format "FIGURE %s port_spread_ns %.4f %s" $clock $spread $worst]
}
