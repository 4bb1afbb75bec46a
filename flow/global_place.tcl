# Global placement and scan stitching
source flow/open.tcl
source flow/scan_stitch.tcl
open_stage 4_pdn
set_thread_count $place_threads
set_dont_use $dont_use

# Place, at the chip with the steering loop moved east after the initial placement
set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
  lappend options -timing_driven
}
if {$level eq "chip"} {
  global_placement {*}$options -skip_nesterov_place
  source flow/chip_steering.tcl
  lappend options -skip_initial_place
}
global_placement {*}$options
if {$level eq "chip"} {
  source flow/chip_spine.tcl
}

# Stitch the chains by the placed locations, then hold the replica read registers beside their pins, clear of the
# port registers that the chain script places
if {$level eq "chip"} {
  source flow/chip_chains.tcl
  source flow/chip_banks.tcl
} else {
  set registers [serpentine [scan_registers] $scan_band]
  stitch_chain tile $registers [core_net scan_in] [core_net scan_out]
}
remove_idle_ties

# Spare cells, placed and held before the ports' buffers, repair and the clock tree
source flow/spares.tcl

# Buffer the block's ports
if {$level eq "tile"} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
}
global_connect
estimate_parasitics -placement

# Stop on an unconstrained endpoint, a forwarded clock's own port aside
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unchecked {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $sources} continue
  # A spare flip-flop's clock is held low by its cluster's tie until a fix takes it
  if {[regexp "^${spare_prefix}\\d+_flop_0/CLK\$" $name]} continue
  lappend unchecked $name
}
if {[llength $unchecked]} {
  utl::error FLW 30 "The constraints leave [llength $unchecked] endpoints unchecked: [lrange $unchecked 0 4]"
}

# Stop on a supply pin off the grid
foreach net {VDD VSS} {
  tee -variable messages [list check_power_grid -net $net -floorplanning]
  if {![string match *connected* $messages] || [string match *WARNING* $messages]} {
    utl::error FLW 31 "Net $net has pins off the grid."
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 32 "[$inst getName]/[[$iterm getMTerm] getName] has no supply."
    }
  }
}

# Stop on an illegal macro
if {$level eq "chip"} {
  source flow/macro_check.tcl
}

report_design_area
save_stage 5_global_place
