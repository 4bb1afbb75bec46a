# Placement repair and legalization
source flow/open.tcl
open_stage 5_global_place
set_thread_count $place_threads
set_dont_use $dont_use
set reports $build/reports

# Hold the chip's planned buses to the bus plan's repeaters through the repairs
if {$level eq "chip"} {
  source flow/bus_guard.tcl
  bus_guard_load
  bus_guard_trace
  bus_guard_hold
}

# Repair slew, capacitance and fanout, with test_mode free, because repair_design skips a net under case analysis
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_high /]] 0]

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Repair setup with a margin for the clock tree and routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
if {$level eq "chip"} {
  bus_guard_release
  bus_guard_check 6_place
}
detailed_placement
improve_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# Stop on an illegal cell or a supply pin off the grid
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing, setup at the slow corner and hold at the fast one
tee -quiet -file $reports/place_setup.txt {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -quiet -file $reports/place_hold.txt {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}
tee -quiet -file $reports/place_groups.txt {report_checks -path_delay max -scenes slow -group_path_count 1 -format end}
tee -file $reports/place_summary.txt {report_worst_slack -max}
tee -append -file $reports/place_summary.txt {report_tns -max}
tee -append -file $reports/place_summary.txt {report_worst_slack -min}
tee -append -file $reports/place_summary.txt {report_design_area}
tee -append -file $reports/place_summary.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage 6_place
write_def $build/6_place.def
