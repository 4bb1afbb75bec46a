# Connectivity dump for the power split
# Usage: openroad -exit scripts/power_split.tcl with POWER_ODB and POWER_GRAPH set

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_GRAPH) w]

# Write one row per signal pin: instance, master, pin, direction, net
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {FILL|antenna|decap} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list [$inst getName] $master [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
close $out
puts "power_split: wrote $::env(POWER_GRAPH)"
