# Chip ECO on the routed database
source flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_INPUT) {slow typ fast}
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_dont_use $dont_use
set reports $build/reports
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster tlt_channel]
source flow/chip_access.tcl

# Read the routed wires' parasitics for every corner, since the SRAMs' slew limits are tighter at the typical one
foreach corner {slow typ fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF_PATTERN)]
}

# Note every cell's master, place and nets, to find the nets that the repair touches
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    {*}[lmap iterm [$inst getITerms] {$iterm getNet}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair on the extracted wires, with the DAC outputs left out for the mixing of corners on dac_clk
remove_fillers
$tile_master setType CORE
global_route -start_incremental
$tile_master setType BLOCK
set_false_path -to [get_ports dac_data*]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Take the wires off every net whose cells were added, moved, resized or rewired
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 110 "The ECO touched [dict size $touched] nets."
$tile_master setType CORE
global_route -end_incremental
$tile_master setType BLOCK
clear_tile_access $tile_master

# Route the touched nets, repair their antennas, and fill again
filler_placement $fill_cells
global_connect
set_routing_layers -signal [join $signal_layers -]
set options [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$options
set violations [check_antennas]
for {set round 0} {$violations && $round < 3} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$options
  set violations [check_antennas]
}
if {![design_is_routed -verbose]} {
  utl::error FLW 111 "The ECO left unrouted nets."
}

# Count the router's remaining violations
set file [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set summary $reports/$::env(ECO_OUTPUT)_route.txt
tee -file $summary [list puts "router violations $markers"]
tee -append -file $summary [list puts "antenna violations $violations"]
tee -append -file $summary {report_design_area}

save_stage $::env(ECO_OUTPUT)
