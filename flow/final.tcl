# Final database and hand-off views
source flow/open.tcl
set ::clock_tree_built 1
open_stage 9_detail_route
set_propagated_clock [all_clocks]
set reports $build/reports

# Connect the supply pins of every cell added since the grid
global_connect

# Stop on an illegal cell, an open net or a supply pin off the grid
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 80 "The design has unrouted nets."
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop on a cell or net name that a Verilog netlist cannot hold, since write_verilog does not escape a leading digit
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^[0-9]} [$object getName]]} {
    utl::error FLW 119 "[$object getName] starts with a digit, which the Verilog netlist cannot hold."
  }
}

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Extract parasitics for each corner, since the kit's rules are nominal only: capacitance is scaled by 1.12 at the
# slow corner and 0.88 at the fast one, as sign-off scales it. adjust_rc scales from the factor set before, so it is
# set back to 1 after each corner.
define_process_corner -ext_model_index 0 X
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/final_$corner.spef
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

# The timing reports follow in one session for each mode and corner (flow/final_reports.py)
