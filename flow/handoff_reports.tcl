# Hand-off sign-off reports
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set signoff $::env(SIGNOFF_DIR)
set out $::env(OUT)
set corners $::env(CORNERS)

proc stop {message} {
  puts "handoff: FAIL $message"
  exit 1
}

# Take the reports only from a sign-off run of the databases handed off
if {![file isfile $signoff/report.json]} {
  stop "no sign-off run in $signoff: run the level's sign-off first"
}
set file [open $signoff/report.json]
set report [read $file]
close $file
if {![regexp {"verdict": "([A-Z]+)"} $report -> verdict]} {
  stop "$signoff/report.json has no verdict"
}
foreach name {final.odb final.gds} {
  set path $build/$name
  set hash [lindex [exec sha256sum $path] 0]
  if {![regexp "\"$path\": \"(\[0-9a-f\]+)\"" $report -> signed]} {
    stop "$signoff/report.json does not name $path"
  }
  if {$signed ne $hash} {
    stop "the sign-off run in $signoff was of another $path; run the level's sign-off again"
  }
}

# Read the modes from the sign-off configuration
set file [open signoff/$level.toml]
set modes [regexp -all -inline {\[\[mode\]\]\s*name = "([^"]+)"} [read $file]]
close $file
set modes [lmap {- mode} $modes {set mode}]
if {![llength $modes]} {
  stop "signoff/$level.toml names no mode"
}

# Copy the timing reports of every mode and corner, which must be the corners handed off
file delete -force $out
foreach mode $modes {
  set found {}
  foreach directory [lsort [glob -nocomplain -type d $signoff/timing/$mode/*]] {
    set corner [file tail $directory]
    set short [lindex [split $corner _] 0]
    if {$short ni $corners} {
      stop "sign-off times $mode at $corner, which has no hand-off views"
    }
    lappend found $short
    file mkdir $out/timing/$mode/$corner
    foreach name {setup hold max_slew max_capacitance max_fanout min_pulse_width min_period max_skew} {
      set path $directory/$name.rpt
      if {$name in {setup hold max_slew max_capacitance max_fanout} && (![file isfile $path] || [file size $path] == 0)} {
        stop "$path is missing or empty"
      }
      if {$name in {setup hold}} {
        set file [open $path]
        set groups($name) [llength [lsort -unique [regexp -all -inline -line {^Path Group: .*$} [read $file]]]]
        close $file
        if {!$groups($name)} {
          stop "$path has no path group"
        }
      }
      if {[file isfile $path]} {
        file copy $path $out/timing/$mode/$corner/$name.rpt
      }
    }
    puts "handoff: $level $mode $corner, path groups: $groups(setup) setup, $groups(hold) hold"
  }
  foreach corner $corners {
    if {$corner ni $found} {
      stop "sign-off has no $mode timing at the $corner corner"
    }
  }
}

# Copy the static IR drop report of each rail
file mkdir $out/ir
foreach rail {VDD VSS} {
  set path $signoff/ir/$rail.log
  if {![file isfile $path]} {
    stop "missing IR drop report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $text -> drop] || ![regexp -line {^Percentage drop\s*:\s*(\S+) %} $text -> percent]} {
    stop "$path has no worst-case drop"
  }
  file copy $path $out/ir/$rail.rpt
  puts [format "handoff: %s %s static IR drop %.2f mV, %s%%" $level $rail [expr {$drop * 1000}] $percent]
}
puts "handoff: $level reports copied from a sign-off run with the verdict $verdict"
