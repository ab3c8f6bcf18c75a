# ----------------------------------------------------------------------------
# port_timing.tcl: worst slack at every port, flat or through the models
# ----------------------------------------------------------------------------

# The kit's Liberty gives some cells timing groups on output pins, which the
# timer reports once a group and skips
suppress_msg 1212

foreach library $::env(PORT_LIBERTY) {
  read_liberty $library
}
# The block's models: the late library for late paths, the early one for
# early paths
if {$::env(PORT_LATE) ne ""} {
  read_liberty -max $::env(PORT_LATE)
  read_liberty -min $::env(PORT_EARLY)
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_sdc $::env(PORT_SDC)
if {$::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
}

# The transitions at the clock ports that their driving cells give into
# the models' clock pins, for the comparison's constraints
if {$::env(PORT_MODE) eq "clock_slews"} {
  set output [open $::env(PORT_TABLE) w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set values {}
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [format %.4f [get_property $source $property]]
      }
      puts $output "{[get_full_name $source]} [join $values { }]"
    }
  }
  close $output
  exit 0
}

# The clock of each port's budget, from the constraints
set port_clocks {}
set clocks_file [open $::env(PORT_CLOCKS)]
foreach line [split [string trim [read $clocks_file]] "\n"] {
  dict set port_clocks [lindex $line 0] [lindex $line 1]
}
close $clocks_file

# Each input is launched by every clock, and paths from one clock to
# another are set aside, so that each input's checks are read clock by
# clock from that clock's edge. An input whose paths to another clock's
# registers are bounded by set_max_delay keeps that bound.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] ne [get_name $capture]} {
      set_false_path -from $launch -to $capture
    }
  }
}
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    foreach other [all_clocks] {
      if {[get_name $other] ne $clock} {
        set_input_delay 0 -clock $other -add_delay $port
      }
    }
  }
}

# Worst slack of the checks inside the block on the paths from an input,
# launched and captured by one clock. Paths to output ports belong to the
# outputs.
proc input_slack {port clock side} {
  set worst INF
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 4] {
    if {[[get_property $end endpoint] is_top_level_port]} {
      continue
    }
    if {[catch {list [get_name [get_property $end startpoint_clock]] \
                  [get_name [get_property $end endpoint_clock]]} clocks]} {
      continue
    }
    if {[lindex $clocks 0] ne $clock || [lindex $clocks 1] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack at an output of the paths launched by its budget's clock,
# from registers or from inputs through the block
proc output_slack {port clock side} {
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
    if {![catch {get_name [get_property $end startpoint_clock]} start] && $start eq $clock} {
      return [get_property $end slack]
    }
  }
  return INF
}

# One line a port and clock: worst setup and hold slack in ps, INF where
# none is timed
set output [open $::env(PORT_TABLE) w]
set timed 0
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set clocks [list $clock]
  if {$direction eq "input"} {
    set clocks {}
    foreach each [all_clocks] {
      lappend clocks [get_name $each]
    }
  }
  foreach each $clocks {
    set values {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set slack [input_slack $port $each $side]
      } else {
        set slack [output_slack $port $each $side]
      }
      if {$slack ne "INF"} {
        set slack [format %.4f $slack]
        incr timed
      }
      lappend values $slack
    }
    puts $output "{$name} $direction $each [join $values { }]"
  }
}
close $output
puts "PORTS $timed slacks"
