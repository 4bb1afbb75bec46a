# Session setup for every OpenROAD stage
source flow/platform.tcl
source $::env(LEVEL_CFG)
set build $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# Read the physical views, macros included
proc read_physical {} {
  global tech_lef cell_lef pad_lefs sram_dir level sram_macros
  read_lef $tech_lef
  read_lef $cell_lef
  if {$level eq "chip"} {
    foreach lef $pad_lefs {
      read_lef $lef
    }
    foreach name $sram_macros {
      read_lef $sram_dir/lef/$name.lef
    }
    read_lef $::env(TILE_LEF)
  }
}

# Read Liberty for each corner named
proc read_timing {corners} {
  global cell_libs pad_libs sram_dir sram_corners level sram_macros
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    if {$level eq "chip"} {
      read_liberty -corner $corner [dict get $pad_libs $corner]
      foreach name $sram_macros {
        read_liberty -corner $corner $sram_dir/lib/${name}_[dict get $sram_corners $corner].lib
      }
      read_liberty -corner $corner [string map [list CORNER $corner] $::env(TILE_LIB_PATTERN)]
    }
  }
}

# Read the flow's constraints: the functional mode with scan enable left free, so that shift paths are repaired too
proc read_constraints {} {
  global design
  tee -variable messages [list read_sdc constraints/$design.func.sdc]
  foreach line [split $messages "\n"] {
    if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
      utl::error FLW 3 "The constraints do not read cleanly: $line"
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {$::level eq "chip"} {
    set_input_delay -clock clk 0.0 [get_ports scan_en]
    # Leave the DAC outputs to the stages after the clock tree: before it, dac_clk lacks its divider, delay line and
    # pad, and its generated clock aborts timing-driven placement in OpenSTA's required-time search
    if {![info exists ::clock_tree_built]} {
      set dac_data [get_ports dac_data*]
      unset_output_delay -clock dac_clk $dac_data
      unset_output_delay -clock dac_clk -clock_fall $dac_data
      delete_generated_clock [get_clocks dac_clk]
      set dac_port [get_ports {dac_data* dac_clk}]
      set_output_delay -clock clk 0.0 $dac_port
      set_false_path -to $dac_port
    }
  }
  source $::platform_dir/setRC.tcl

  # The chip's wires are estimated per corner from values fitted to sign-off's extraction, because the kit's
  # figures gave Metal5 half its extracted capacitance and Metal2 six times its resistance
  if {$::level eq "chip"} {
    source flow/layer_rc.tcl
  }
}

# Apply a wire setting to one corner, where that corner is loaded
proc corner_rc {corner command args} {
  if {$corner in $::loaded_corners} {
    $command -corner $corner {*}$args
  }
}

# Open a stage's database
proc open_stage {name {corners {slow fast}}} {
  global build
  read_timing $corners
  read_db $build/$name.odb
  read_constraints
}

# Save a stage's database
proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# The core-side net of a chip port, or the port's own net in a block
proc core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "PAD" && ![string match PAD* [$master getType]]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || [$other getNet] eq $net} continue
      return [$other getNet]
    }
  }
  return $net
}

# Instances of a master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Hold the pins as the shift mode does, or return them to the flow's functional setting. Repair then sees every
# multiplexed register on clk and every register on its scan input, where test_mode left free gives the multiplexed
# registers both clocks and left the lockup latches' paths untimed.
proc shift_case {on} {
  if {$on} {
    foreach port {test_mode scan_en rst_n} {
      set_case_analysis 1 [get_ports $port]
    }
  } else {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports rst_n]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# The port whose test multiplexer feeds a clock net, through tree buffers and clock gates, or clk for the core tree
proc feeding_tree {net} {
  if {![info exists ::muxed_trees]} {
    set ::muxed_trees [dict create]
    foreach port {adc_clk spi_sclk} {
      # The multiplexer is the core net's load with an output; after antenna repair a diode hangs there too
      foreach iterm [[core_net $port] getITerms] {
        if {![[[$iterm getInst] getMaster] isPad] && [[$iterm getInst] findITerm X] ne "NULL"} {
          dict set ::muxed_trees [[[$iterm getInst] findITerm X] getNet] $port
        }
      }
    }
  }
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::muxed_trees $net]} {
      return [dict get $::muxed_trees $net]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isPad]} continue
      foreach pin {A CLK} {
        if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
          set input [[$iterm getInst] findITerm $pin]
        }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return clk
}
