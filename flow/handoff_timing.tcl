# Hand-off timing view
source flow/open.tcl
set corner $::env(CORNER)
set view $::env(VIEW)

# Read the level with this corner alone, because a view written with several corners loaded takes the slow delays
set ::clock_tree_built 1
read_timing [list $corner]
read_db $build/final.odb

# Read the functional constraints without the board's or the chip's driver on the inputs, because
# write_timing_model would add that driver to every arc. The tile's constraints leave it out themselves, as for
# the abstract that the chip was built with, and the chip's are read with set_driving_cell turned into a no-op.
if {$level eq "tile"} {
  set ::tile_abstract 1
  read_constraints
  unset_case_analysis [get_ports test_mode]
} else {
  rename set_driving_cell board_driving_cell
  proc set_driving_cell {args} {}
  read_sdc constraints/$design.func.sdc
  rename set_driving_cell {}
  rename board_driving_cell set_driving_cell

  # Model dac_clk as an output launched by clk like the DAC data, because a clock generated on an output port
  # comes out of write_timing_model as an arc from the port to itself
  set dac_data [get_ports dac_data*]
  unset_output_delay -clock dac_clk $dac_data
  unset_output_delay -clock dac_clk -clock_fall $dac_data
  delete_generated_clock [get_clocks dac_clk]
}

# Time the routed level on its own tree and its extracted parasitics
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

# Write the view
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Turn the supply ports, which the timing model writes as plain inputs, into supply pins
set voltages [dict create \
  VDD [dict get {slow 1.08 typ 1.2 fast 1.32} $corner] VSS 0.0 \
  IOVDD [dict get {slow 3.0 typ 3.3 fast 3.6} $corner] IOVSS 0.0]
set file [open $view]
set text [read $file]
close $file
set supplies {}
foreach {net type} {VDD primary_power VSS primary_ground IOVDD primary_power IOVSS primary_ground} {
  if {[[ord::get_db_block] findBTerm $net] eq "NULL"} continue
  set plain [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $net]
  set supply [format {pg_pin("%s") { voltage_name : %s; pg_type : %s; }} $net $net $type]
  if {![regsub $plain $text $supply text]} {
    utl::error FLW 90 "The timing view has no supply port $net."
  }
  append supplies "\n  voltage_map($net, [dict get $voltages $net]);"
}
regsub {(nom_voltage\s*:[^;]*;)} $text "\\1$supplies" text
set file [open $view w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $view"
