# Gates' reset term
# Every clock gate's enable is open while the core reset is asserted. The placement's repair hung those loads deep in
# the reset's buffer tree, among 3,100 reset pins, where the gates' clock, which comes before their registers', left
# the enables up to 0.58 ns short on the global routes. They take a net of their own from the reset multiplexer here,
# which the repair below buffers apart from the registers' reset pins.
set block [ord::get_db_block]
set reset_root [$block findNet u_core.core_rst_n]
if {$reset_root eq "NULL"} {
  utl::error FLW 160 "No core reset net u_core.core_rst_n."
}

# Collect the reset tree's nets, through the buffers that repair put on it
set reset_nets [list $reset_root]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend reset_nets [[$inst findITerm X] getNet]
  }
}

# Find the reset pins of the logic that drives each gate's enable, through any buffers that repair put after it
set gate_loads {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm GATE] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set logic {}
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set logic [$iterm getInst]
      }
    }
    if {$logic eq "" || ![string match sg13g2_buf_* [[$logic getMaster] getName]]} break
    set enable [[$logic findITerm A] getNet]
  }
  if {$logic eq ""} continue
  foreach input [$logic getITerms] {
    if {[$input isInputSignal] && [$input getNet] in $reset_nets && $input ni $gate_loads} {
      lappend gate_loads $input
    }
  }
}
if {![llength $gate_loads]} {
  utl::error FLW 161 "No gate's enable reads the core reset."
}

# Hang them on a buffer of their own beside the reset multiplexer
set driver {}
foreach iterm [$reset_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] gate_reset_buffer]
$buffer setLocation {*}[$driver getLocation]
$buffer setPlacementStatus PLACED
set gate_reset [odb::dbNet_create $block gate_reset]
[$buffer findITerm A] connect $reset_root
[$buffer findITerm X] connect $gate_reset
foreach iterm $gate_loads {
  $iterm disconnect
  $iterm connect $gate_reset
}
global_connect
detailed_placement
utl::info FLW 162 "Moved [llength $gate_loads] gate enable inputs from the reset tree's [llength $reset_nets] nets to their own."
