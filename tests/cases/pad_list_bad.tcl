# Chip with two ADC pads swapped and a weak dac_clk driver
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Swap the first two west pads, each with its bond pad
proc pad_of {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "COVER"} {
      set bond $inst
    } else {
      set cell $inst
    }
  }
  return [list $cell $bond]
}
foreach first [pad_of {adc_i[0]}] second [pad_of {adc_i[1]}] {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  foreach inst [list $first $second] x [list $second_x $first_x] y [list $second_y $first_y] {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}
puts "pad_list_bad: swapped the pads of adc_i\[0\] and adc_i\[1\]"

# Give dac_clk the 4 mA output cell
set cell [lindex [pad_of dac_clk] 0]
$cell swapMaster [[ord::get_db] findMaster sg13g2_IOPadOut4mA]
puts "pad_list_bad: dac_clk pad [$cell getName] is now [[$cell getMaster] getName]"

write_db $::env(BAD_DATABASE)
