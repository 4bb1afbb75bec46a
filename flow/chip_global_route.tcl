# Chip global route
source flow/open.tcl
set ::clock_tree_built 1
open_stage 7_cts {slow typ fast}
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_dont_use $dont_use
set reports $build/reports

source flow/chip_access.tcl

# Take out the strings of rebuffer cells that earlier repairs left on the steering loop's paths (11 in a row, 1.3 ns,
# on the worst one), for repair afresh on the routed parasitics. This goes before routing, where it crashed, and the
# list is checked, because remove_buffers with no names strips every buffer, the clock tree's too.
set chains [lmap cell [get_cells -quiet rebuffer*] {get_full_name $cell}]
if {[llength $chains]} {
  utl::info FLW 100 "Removing [llength $chains] rebuffer cells."
  remove_buffers {*}$chains
  detailed_placement
}

source flow/chip_gate_reset.tcl

# Route on Metal2 to Metal5, with less capacity on the crowded lower layers
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Let the router see the tiles as core cells while it builds its grid. As a block, the tile closed Metal5 over its
# whole outline there, so no wire could cross a tile. A core cell's own obstructions are not seen at all, so the
# router then ran wires through the tiles on Metal2 to Metal4, the estimate missed the prompts by 3 ns and the tile
# feeds by 0.4 ns, and the detailed router had to go round. Metal1 to Metal4 over each tile are therefore blocked
# here, clear of the pins along its edge, and the blockages go before the database is saved.
set tile_master [[ord::get_db] findMaster tlt_channel]
set tile_blockages {}
set inset [expr {round(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    lappend tile_blockages [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
}
$tile_master setType CORE
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
$tile_master setType BLOCK
clear_tile_access $tile_master

# Balance the clock groups, then repair slew, capacitance and timing on the routed parasitics
estimate_parasitics -global_routing
source flow/chip_balance.tcl
tee -quiet -file $reports/global_route_before_repair.txt {report_worst_slack -max}
tee -quiet -append -file $reports/global_route_before_repair.txt {report_tns -max}
tee -quiet -append -file $reports/global_route_before_repair.txt {report_worst_slack -min}

# Leave the DAC outputs out of repair. With both corners loaded, dac_clk takes the fast corner's latency against
# the slow corner's data and reads -4.5 ns, where a session of one corner gives +0.96 ns or more.
set_false_path -to [get_ports dac_data*]
source flow/bus_guard.tcl
bus_guard_load
bus_guard_trace
bus_guard_hold
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
# Repair hold in the shift mode as well, so that the chain links through the test clock multiplexers are seen
repair_timing -hold -hold_margin $hold_margin
shift_case 1
repair_timing -hold -hold_margin $hold_margin
shift_case 0
bus_guard_release
bus_guard_check 8_global_route_repair
# Route the repaired nets, and repair antennas with diodes, with the tiles as core cells, or the router closes Metal5
# over them to the rerouted nets
global_route -start_incremental
detailed_placement
$tile_master setType CORE
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations

# Repair slew and capacitance once more on the routes that the antenna repair left. Its jumpers and diodes lengthen
# and load some repaired nets: a collector bank's A_DIN read 0.97 ns of slew against its 0.60 ns limit at the slow
# corner after it, and one buffer halfway along mends it. The few new nets are then routed, and checked for
# antennas again.
estimate_parasitics -global_routing
bus_guard_hold
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
bus_guard_release
bus_guard_check 8_global_route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations
$tile_master setType BLOCK
check_placement -verbose
tee -file $reports/global_route_antennas.txt {check_antennas}

# Report timing, setup at the slow corner and hold at the fast one
estimate_parasitics -global_routing
source flow/chip_skew.tcl
report_chip_clock $reports/global_route_arrivals.txt
tee -quiet -file $reports/global_route_setup.txt {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -quiet -file $reports/global_route_hold.txt {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}
tee -quiet -file $reports/global_route_groups.txt {report_checks -path_delay max -scenes slow -group_path_count 1 -format end}
tee -file $reports/global_route_summary.txt {report_worst_slack -max}
tee -append -file $reports/global_route_summary.txt {report_tns -max}
tee -append -file $reports/global_route_summary.txt {report_worst_slack -min}
tee -append -file $reports/global_route_summary.txt {report_tns -min}
tee -append -file $reports/global_route_summary.txt {report_design_area}
tee -append -file $reports/global_route_summary.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

clear_tile_access $tile_master
foreach blockage $tile_blockages {
  odb::dbObstruction_destroy $blockage
}
save_stage 8_global_route
write_def $build/8_global_route.def
