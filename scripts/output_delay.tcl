# Status output delay at one corner

# Report and stop on a missing input
proc require {path} {
  if {![file isfile $path]} {
    puts "output_delay: missing input $path"
    exit 1
  }
}

# Report a fault and stop
proc stop {message} {
  puts "output_delay: $message"
  exit 1
}

set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set pad_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  stop "unknown corner $corner"
}
puts "output_delay: corner $corner"

# Read the cells, pads, SRAMs and the tile's timing view of the corner
set libraries [list $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib \
  $platform_dir/lib/sg13g2_io_[dict get $pad_corners $corner].lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
}
lappend libraries $::env(TILE_LIB)
foreach library $libraries {
  require $library
  read_liberty $library
}

# Read the chip's netlist and its parasitics
require $::env(CHIP_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design tlt_chip
require $::env(CHIP_SPEF)
read_spef $::env(CHIP_SPEF)
puts "output_delay: read $::env(CHIP_NETLIST) and $::env(CHIP_SPEF)"

# Collect the drivers whose nets have no or partial parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $text] != 2} {
  stop "unparsed parasitic annotation report"
}
set unannotated {}
foreach line [split $text \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}

# Read the functional mode's constraints, which hold the test controls off and drive clk as the board does
require $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Drop the OCV derate and the status outputs' false path, because these delays serve the board's calibration and
# not a budget
unset_timing_derate
set ports {}
foreach name $::env(PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    stop "no output port $name"
  }
  lappend ports $port
}
unset_path_exceptions -to $ports
set_load $::env(LOAD_PF) $ports
puts "output_delay: $::env(LOAD_PF) pF on $::env(PORTS), clocks propagated, no derate"

# Tell whether a net is a chip port's own net, which stands on a pad cell's pin with no routed wire to extract
proc port_net {net} {
  if {[llength [get_ports -quiet -of_objects $net]] == 0} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [[[$pin instance] cell] name]
    if {![string match sg13g2_IOPad* $cell] && ![string match bondpad_* $cell]} {
      return 0
    }
  }
  return 1
}

# Measure the latest and earliest path from a clk register to each port and edge. The path's pins run from the
# port back through the register and the clock tree to the clk port, so the clk pin's own arrival, which carries
# the board driver's delay, is taken off.
set clock [get_clocks clk]
foreach port $ports {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
      if {[llength $ends] == 0} {
        stop "no path from clk to $name ($edge, $side)"
      }
      # Read the path before any other query, which may search again and free it
      set end [lindex $ends 0]
      set arrival [expr {[[$end path] arrival] * 1e9}]
      set pins [[$end path] pins]
      set start [get_full_name [get_property $end startpoint]]
      if {[get_full_name [get_property $end startpoint_clock]] ne "clk"} {
        stop "the path to $name ($edge, $side) starts at $start, not on clk"
      }
      if {[get_full_name [lindex $pins end]] ne "clk" || [get_full_name [lindex $pins 0]] ne $name} {
        stop "the path to $name ($edge, $side) does not run from the clk port"
      }

      # Check every net on the path for parasitics
      set nets {}
      foreach pin $pins {
        set net [$pin net]
        if {$net eq "NULL"} {
          continue
        }
        dict set nets [get_full_name $net] $net
        if {[dict exists $unannotated [get_full_name $pin]] && ![port_net $net]} {
          stop "unannotated net [get_full_name $net] on the path to $name ($edge, $side)"
        }
      }
      set bare [llength [lmap {net_name net} $nets {if {![port_net $net]} continue; set net_name}]]

      # Take the clk pin's arrival off, and read the transition at the output pad's pin
      set clock_pin [lindex $pins end-1]
      set pad_pin [lindex $pins 1]
      if {![string match sg13g2_IOPadOut* [[[$pad_pin instance] cell] name]]} {
        stop "$name is not driven by an output pad"
      }
      set launch [get_property $clock_pin arrival_${side}_rise]
      set slew [get_property $pad_pin slew_${side}_${edge}]
      puts [format "FIGURE %s %s %s %.4f %.4f %.4f %s %s %d %d" $name $edge $side [expr {$arrival - $launch}] $slew \
        $launch [get_full_name $pad_pin] $start [dict size $nets] $bare]
    }
  }
}
puts "output_delay: session done"
