# Shift mode delays of one corner
source [file join [file dirname [info script]] flat_session.tcl]

# Write the delays of both levels
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE)
puts "scan_sdf: wrote $::env(SDF_FILE)"

# Print every register clock pin's arrival without the derate, which the SDF does not carry
unset_timing_derate
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  puts "ARRIVAL [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  incr count
}
puts "scan_sdf: $count clock pin arrivals"
puts "scan_sdf: session done"
