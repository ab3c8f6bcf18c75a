# ----------------------------------------------------------------------------
# views.tcl: hand-off views of the routed tile
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS)
set step     $::env(VIEW_STEP)
set top      rast_tile

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

array set corner_roles {
  SS  slow
  TT  typical
  FF  fast
}

proc corner_of_step {} {
  set corner $::env(VIEW_CORNER)
  if {![info exists ::corner_roles($corner)]} {
    fail "VIEW_CORNER must be one of [array names ::corner_roles], not '$corner'"
  }
  return $corner
}

# The kit's Liberty of the corner, as scripts/kit_liberty.py lists it: every
# flavour, so that whatever repair chose links, the clock gates mended, and
# the SRAMs' typical views, which the grade derates at every corner
proc read_libraries {corner} {
  set list [open $::views/kit/$corner.list]
  foreach library [split [string trim [read $list]] "\n"] {
    read_liberty $library
  }
  close $list
}

# The routed DEF with the kit's LEF, as sign-off reads the layout
proc read_layout {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x128.lef
  read_lef $::platform/lef/fakeregfile_64x64.lef
  read_def $::env(RESULTS)/final.def
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
  read_db $::env(RESULTS)/final.odb

  write_abstract_lef -bloat_occupied_layers $views/logs/$top.written.lef

  # Fill and tap cells carry no logic. The physical netlist keeps them and
  # the supply pins for LVS at the chip.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0 && ![$master isBlock]} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "Physical-only masters: [llength $physical_only]"
  write_verilog -remove_cells $physical_only $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_physical.v
  exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# OpenROAD extracts from the routed DEF as sign-off does. The router's own
# extractor gives other coupling capacitances, so its parasitics would not
# reproduce the sign-off slack.
if {$step eq "extract"} {
  read_layout

  # The rules and the LEF hold no via resistance. The platform's RC script
  # gives it in kohm a cut.
  set tech [[ord::get_db] getTech]
  set cuts 0
  set rc_script [open $platform/setRC.tcl]
  foreach line [split [read $rc_script] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
      incr cuts
    }
  }
  close $rc_script
  if {$cuts == 0} {
    fail "no via resistance in $platform/setRC.tcl"
  }

  # The kit has one set of rules, so one extraction serves every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/logs/$top.written.spef
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints, one mode and corner
# ----------------------------------------------------------------------------

# The mode's constraints are read as sign-off reads them: the corner role
# picks the grade's derates, and the port budgets refer to the mean clock
# arrival that /opt/signoff/sdc.tcl finds on this layout. It leaves the SRAMs
# out of that mean only where it finds them in the layout database, so this
# step reads the DEF rather than the netlist. write_sdc then gives every
# value resolved, with the reference register of each budget.
if {$step eq "constraints"} {
  set corner [corner_of_step]
  set mode   $::env(VIEW_MODE)

  # The kit's Liberty gives some cells timing groups on output pins, which
  # the timer reports once a group and skips
  suppress_message STA 1212
  read_libraries $corner
  read_layout
  read_spef $views/${top}_$corner.spef

  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $corner_roles($corner) SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source constraints/$mode.sdc]} message]} {
    fail "constraints/$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  puts [format "%s %s setup WNS %.3f ps, hold WNS %.3f ps" $mode $corner \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  write_sdc -no_timestamp -digits 4 $views/logs/${top}_${mode}_$corner.written.sdc

  # The input transitions that the assumed drivers give, for the model
  if {$mode eq "func"} {
    set slews [open $views/logs/${top}_func_$corner.slews w]
    foreach port [all_inputs] {
      set values {}
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [format %.4f [get_property $port $property]]
      }
      puts $slews [list [get_full_name $port] {*}$values]
    }
    close $slews
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Timing model of func, one corner
# ----------------------------------------------------------------------------

# The model is written from the hand-off constraints with each input's
# driving cell replaced by the transition that it gives at that port. The
# clock port's driver would otherwise be counted into every arc of the
# model, and the chip counts it again, while its transition sets the clock
# tree's delays. The model sets the port delays and loads aside, so the
# loads are left out and the delays are taken from the clock edge at zero,
# which the derates below measure from.
if {$step eq "model"} {
  set corner [corner_of_step]

  suppress_msg 1212
  read_libraries $corner
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef

  set source [open $views/${top}_func_$corner.sdc]
  set kept   [open $views/logs/${top}_func_$corner.model.sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(set_driving_cell|set_load) } $line]} {
      incr dropped
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) \S+ (.*)$} $line -> command options]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $options {} options
      set line "$command 0 $options"
    }
    puts $kept $line
  }
  close $source
  close $kept
  if {$dropped == 0} {
    fail "no port constraints in $views/${top}_func_$corner.sdc"
  }
  read_sdc $views/logs/${top}_func_$corner.model.sdc

  set slews [open $views/logs/${top}_func_$corner.slews]
  foreach line [split [string trim [read $slews]] "\n"] {
    lassign $line name rise_max fall_max rise_min fall_min
    set port [get_ports $name]
    set_input_transition -rise -max $rise_max $port
    set_input_transition -fall -max $fall_max $port
    set_input_transition -rise -min $rise_min $port
    set_input_transition -fall -min $fall_min $port
  }
  close $slews
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/logs/${top}_$corner.underated.lib

  # --------------------------------------------------------------------------
  # Derates put into the model
  # --------------------------------------------------------------------------

  # The model writer sets the derates aside. Each arc is therefore moved by
  # the change in the slack of its paths when the derates are taken away.
  # Every arc starts or ends at a port, so the slack of the worst path at that
  # port gives the change in its margin or delay.
  proc arc_slack {pin related type group} {
    set rf [expr {[string match rise* $group] || [string match *rise $group] ? "rise" : "fall"}]
    switch -- $type {
      setup_rising {
        set ends [find_timing_paths -${rf}_from [get_ports $pin] -to [get_clocks $related] -path_delay max]
      }
      hold_rising {
        set ends [find_timing_paths -${rf}_from [get_ports $pin] -to [get_clocks $related] -path_delay min]
      }
      rising_edge {
        # Paths from the registers only, since a forced output is reached
        # from the reset pin as well
        set ends {}
        foreach end [find_timing_paths -${rf}_to [get_ports $pin] -path_delay max \
                       -group_path_count 20 -endpoint_path_count 20] {
          set start [get_property $end startpoint]
          if {![$start is_top_level_port] && [get_name [get_property $end startpoint_clock]] eq $related} {
            lappend ends $end
            break
          }
        }
      }
      combinational {
        set ends [find_timing_paths -from [get_ports $related] -${rf}_to [get_ports $pin] -path_delay max]
      }
      default {
        return ""
      }
    }
    if {[llength $ends] == 0} {
      return ""
    }
    return [get_property [lindex $ends 0] slack]
  }

  # Clock tree latency of each clock and edge, {clock edge min max}. The
  # report runs at the top level, where it sees only global variables.
  proc tree_latencies {} {
    set found {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set ::tree_clock $clock
      with_output_to_variable text {report_clock_latency -clock $::tree_clock -digits 4}
      set edge ""
      foreach line [split $text "\n"] {
        regexp {^(rise|fall) -> (rise|fall)} $line -> edge
        if {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
          dict set found $name $edge [list $early $late]
        }
      }
    }
    return $found
  }

  set model [open $views/logs/${top}_$corner.underated.lib]
  set lines [split [read $model] "\n"]
  close $model

  # Arcs of the model, by port, related pin, type and table
  set arcs {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> group]} {
      dict set arcs [list $pin $related $type $group] ""
    }
  }

  # A port arc moves by the slack that the derates take. A clock tree arc
  # grows as the clock's latency grows with them, since the report's
  # latency takes in the SRAM clock pins and the model's does not.
  foreach key [dict keys $arcs] {
    lassign $key pin related type group
    if {![string match *_clock_tree_path $type]} {
      dict set arcs $key [arc_slack $pin $related $type $group]
    }
  }
  set derated_latencies [tree_latencies]
  unset_timing_derate
  set plain_latencies [tree_latencies]

  set unmatched {}
  dict for {key derated} $arcs {
    lassign $key pin related type group
    if {[string match *_clock_tree_path $type]} {
      set edge [expr {$group eq "cell_rise" ? "rise" : "fall"}]
      set side [expr {$type eq "max_clock_tree_path" ? 1 : 0}]
      if {![dict exists $derated_latencies $pin $edge]} {
        lappend unmatched $key
        continue
      }
      dict set arcs $key [list scale [expr {[lindex [dict get $derated_latencies $pin $edge] $side] \
                                            / [lindex [dict get $plain_latencies $pin $edge] $side]}]]
      continue
    }
    set plain [arc_slack $pin $related $type $group]
    if {$derated eq "" || $plain eq ""} {
      lappend unmatched $key
      continue
    }
    dict set arcs $key [list add [expr {$plain - $derated}]]
  }
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] arcs of the model have no path to derate: [lrange $unmatched 0 3]"
  }

  # The delay and check tables take the change, the transitions stay
  set patched {}
  set moved 0
  set largest 0.0
  set group ""
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> opened]} {
      set group $opened
    }
    set key [list $pin $related $type $group]
    if {[dict exists $arcs $key] && [regexp {^(\s*values\(")([^"]*)("\);?\s*)$} $line -> head numbers tail]} {
      lassign [dict get $arcs $key] kind amount
      set shifted {}
      foreach number [split $numbers ","] {
        set value [string trim $number]
        set new_value [expr {$kind eq "add" ? $value + $amount : $value * $amount}]
        set largest [expr {max($largest, abs($new_value - $value))}]
        lappend shifted [format %.5f $new_value]
      }
      set line "$head[join $shifted ,]$tail"
      incr moved
    }
    lappend patched $line
  }
  if {$moved != [dict size $arcs]} {
    fail "$moved tables moved for [dict size $arcs] arcs of the model"
  }
  puts [format "Derates put into %d tables of the model, by up to %.2f ps" $moved $largest]

  set output [open $views/logs/${top}_$corner.written.lib w]
  puts -nonewline $output [join $patched "\n"]
  close $output
  exit 0
}

fail "VIEW_STEP must be abstract, extract, constraints or model, not '$step'"
