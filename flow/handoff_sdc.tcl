# Hand-off constraints of one mode
source flow/open.tcl
set mode $::env(SIGNOFF_MODE)
set sdc $::env(SDC)

# Read the routed level at every corner, so that a port budget taken from the registers' mean clock arrival
# names the register nearest the mean at all three
set ::clock_tree_built 1
set corners {slow typ fast}
read_timing $corners
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}

# Read the mode's constraints as sign-off reads them, on the built tree
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Write them out with every query and sourced procedure resolved
write_sdc -no_timestamp -digits 4 $sdc
puts "handoff: wrote $sdc"
