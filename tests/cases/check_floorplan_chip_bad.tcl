# Floorplan check fault: a chip whose ADC run enters the core tree without its lockup latch
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Join the latch's data net straight to its loads, and remove it
set latch [$block findInst scan_lockup_adc]
if {$latch eq "NULL"} {
  puts "check_floorplan_chip_bad: no lockup latch scan_lockup_adc"
  exit 1
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $latch} continue
  $iterm disconnect
  $iterm connect $input
}
odb::dbInst_destroy $latch
puts "check_floorplan_chip_bad: removed the lockup latch after [$input getName]"

write_db $::env(BAD_DATABASE)
