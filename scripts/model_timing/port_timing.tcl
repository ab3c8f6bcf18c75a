# ----------------------------------------------------------------------------
# port_timing.tcl: worst slack at every port, flat or through the model
# ----------------------------------------------------------------------------

# The kit's Liberty gives some cells timing groups on output pins, which the
# timer reports once a group and skips
suppress_msg 1212

foreach library $::env(PORT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_sdc $::env(PORT_SDC)
if {$::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
}

# The clock of each port's budget, from the constraints
set port_clocks {}
set clocks_file [open $::env(PORT_CLOCKS)]
foreach line [split [string trim [read $clocks_file]] "\n"] {
  dict set port_clocks [lindex $line 0] [lindex $line 1]
}
close $clocks_file

# One line a port with a budget: worst setup and hold slack in ps of the
# paths of its own clock, INF where none is timed
set output [open $::env(PORT_TABLE) w]
set timed 0
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set values {}
  foreach side {max min} {
    set slack INF
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20]
    }
    foreach end $ends {
      if {[get_name [get_property $end startpoint_clock]] eq $clock} {
        set slack [format %.4f [get_property $end slack]]
        incr timed
        break
      }
    }
    lappend values $slack
  }
  puts $output "$name $direction [join $values { }]"
}
close $output
puts "PORTS $timed slacks"
