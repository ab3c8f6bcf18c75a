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
  if {[string match func* $mode]} {
    set slews [open $views/logs/${top}_${mode}_$corner.slews w]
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
# Timing models of func, one corner: a late and an early library
# ----------------------------------------------------------------------------

# The models are written from the hand-off constraints with each input's
# driving cell replaced by the transition that it gives at that port. The
# clock port's driver would otherwise be counted into every arc of the
# model, and the chip counts it again, while its transition sets the clock
# tree's delays. The model sets the port delays and loads aside, so the
# loads are left out and the delays are taken from the clock edge at zero.
#
# The model writer gives the arcs of the cell and one value for each, from
# the latest paths and without the derates. Every value is then set from
# the paths of this session, which carry the grade's derates:
#
# * a setup or hold arc, from the worst check of the paths that leave the
#   input at the clock's edge and end at registers of that clock inside
#   the block. Where the constraints bound such a path by set_max_delay,
#   the arc carries the bound, so that a timer that checks the arc against
#   the clock's period finds the slack the block's constraints give;
# * a clock-to-output or pin-to-pin arc of the late library, from the
#   latest path, and of the early library, from the earliest path with the
#   clock's early latency;
# * a clock tree arc, from the clock's latency.
#
# The check arcs are the same in both libraries. A timer reads the late
# library for its late (max) paths and the early library for its early
# (min) paths.
if {$step eq "model"} {
  set corner [corner_of_step]

  # func or func_1ghz; the 1 GHz grade's libraries are rast_tile_1ghz_*
  set mode  [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
  set model ${top}[string range $mode 4 end]_$corner

  suppress_msg 1212
  read_libraries $corner
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef

  set source [open $views/${top}_${mode}_$corner.sdc]
  set kept   [open $views/logs/${top}_${mode}_$corner.model.sdc w]
  set dropped 0
  set derate_lines {}
  set uncertainty  {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(set_driving_cell|set_load) } $line]} {
      incr dropped
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) \S+ (.*)$} $line -> command options]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $options {} options
      set line "$command 0 $options"
    }
    if {[regexp {^set_timing_derate } $line]} {
      lappend derate_lines $line
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set uncertainty $clock $side $value
    }
    puts $kept $line
  }
  close $source
  close $kept
  if {$dropped == 0} {
    fail "no port constraints in $views/${top}_${mode}_$corner.sdc"
  }
  if {[llength $derate_lines] == 0} {
    fail "no derates in $views/${top}_${mode}_$corner.sdc"
  }
  read_sdc $views/logs/${top}_${mode}_$corner.model.sdc
  foreach clock [all_clocks] {
    foreach side {setup hold} {
      if {![dict exists $uncertainty [get_name $clock] $side]} {
        fail "no $side uncertainty for [get_name $clock] in $views/${top}_${mode}_$corner.sdc"
      }
    }
  }

  set slews [open $views/logs/${top}_${mode}_$corner.slews]
  foreach line [split [string trim [read $slews]] "\n"] {
    lassign $line name rise_max fall_max rise_min fall_min
    set port [get_ports $name]
    set_input_transition -rise -max $rise_max $port
    set_input_transition -fall -max $fall_max $port
    set_input_transition -rise -min $rise_min $port
    set_input_transition -fall -min $fall_min $port
  }
  close $slews
  write_timing_model -library_name ${model}_late -cell_name $top \
    $views/logs/${model}.underated.lib

  # --------------------------------------------------------------------------
  # Paths behind each arc
  # --------------------------------------------------------------------------

  proc rf_of {group} {
    return [expr {[string match rise* $group] || [string match *rise $group] ? "rise" : "fall"}]
  }

  # Slack and arrival of the worst path into an output from the registers
  # of its clock, or from an input port through the block, as {slack
  # arrival}. A forced output is reached from the reset pin as well, which
  # only the pin-to-pin arc models. A path found is read at once, since the
  # next search frees it.
  proc output_path {pin related type rf side} {
    if {$type eq "combinational"} {
      foreach end [find_timing_paths -from [get_ports $related] -${rf}_to [get_ports $pin] \
                     -path_delay $side] {
        return [list [get_property $end slack] [get_property [lindex [get_property $end points] end] arrival]]
      }
      return ""
    }
    foreach end [find_timing_paths -${rf}_to [get_ports $pin] -path_delay $side \
                   -group_path_count 20 -endpoint_path_count 20] {
      set start [get_property $end startpoint]
      if {![$start is_top_level_port] && [get_name [get_property $end startpoint_clock]] eq $related} {
        return [list [get_property $end slack] [get_property [lindex [get_property $end points] end] arrival]]
      }
    }
    return ""
  }

  # Worst slack of the checks inside the block on the paths from an input,
  # launched and captured by the related clock. Paths to output ports
  # belong to the pin-to-pin arcs.
  proc check_slack {pin related rf side} {
    set worst ""
    foreach end [find_timing_paths -${rf}_from [get_ports $pin] -path_delay $side \
                   -group_path_count 1000 -endpoint_path_count 4] {
      if {[[get_property $end endpoint] is_top_level_port]} {
        continue
      }
      if {[catch {list [get_name [get_property $end startpoint_clock]] \
                    [get_name [get_property $end endpoint_clock]]} clocks]} {
        continue
      }
      if {[lindex $clocks 0] ne $related || [lindex $clocks 1] ne $related} {
        continue
      }
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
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

  set underated [open $views/logs/${model}.underated.lib]
  set lines [split [read $underated] "\n"]
  close $underated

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
  if {[dict size $arcs] == 0} {
    fail "the model writer gave no arcs"
  }

  # Late and early path of each delay arc, with the derates. The late
  # value moves by the slack that the derates take from the latest path,
  # and the early value lies below it by the spread between the latest and
  # the earliest arrival.
  set late_slack {}
  set early_shift {}
  set unmatched {}
  dict for {key unused} $arcs {
    lassign $key pin related type group
    switch -- $type {
      rising_edge - combinational {
        set rf [rf_of $group]
        set late  [output_path $pin $related $type $rf max]
        set early [output_path $pin $related $type $rf min]
        if {$late eq "" || $early eq ""} {
          lappend unmatched $key
          continue
        }
        dict set late_slack $key [lindex $late 0]
        dict set early_shift $key [expr {[lindex $early 1] - [lindex $late 1]}]
      }
      setup_rising - hold_rising - min_clock_tree_path - max_clock_tree_path {
      }
      default {
        fail "the model has an arc of type $type at $pin, which this step does not set"
      }
    }
  }
  set derated_latencies [tree_latencies]

  # The same late paths without the derates
  unset_timing_derate
  set plain_latencies [tree_latencies]
  set values {}
  dict for {key slack} $late_slack {
    lassign $key pin related type group
    set plain [output_path $pin $related $type [rf_of $group] max]
    if {$plain eq ""} {
      lappend unmatched $key
      continue
    }
    dict set values $key [list add [expr {[lindex $plain 0] - $slack}]]
  }
  foreach line $derate_lines {
    uplevel #0 $line
  }

  # A clock tree arc grows as the clock's latency grows with the derates,
  # since the report's latency takes in the SRAM clock pins and the
  # model's does not
  dict for {key unused} $arcs {
    lassign $key pin related type group
    if {![string match *_clock_tree_path $type]} {
      continue
    }
    set edge [expr {$group eq "cell_rise" ? "rise" : "fall"}]
    set side [expr {$type eq "max_clock_tree_path" ? 1 : 0}]
    if {![dict exists $derated_latencies $pin $edge]} {
      lappend unmatched $key
      continue
    }
    dict set values $key [list scale [expr {[lindex [dict get $derated_latencies $pin $edge] $side] \
                                           / [lindex [dict get $plain_latencies $pin $edge] $side]}]]
  }

  # Check arcs. An input whose paths reach a register of another clock
  # than its own budget's is launched by that clock too, so that each
  # arc's paths start at its own clock's edge. Paths from one clock to
  # another are set aside: a check arc is judged against its own clock.
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {[get_name $launch] ne [get_name $capture]} {
        set_false_path -from $launch -to $capture
      }
    }
  }
  dict for {key unused} $arcs {
    lassign $key pin related type group
    if {$type in {setup_rising hold_rising}} {
      set_input_delay 0 -clock [get_clocks $related] -add_delay [get_ports $pin]
    }
  }
  # Ports whose paths the constraints bound by set_max_delay. Their setup
  # arcs take a guard of 0.25 ps: the chip's driver sees the model's
  # pin as one lumped load rather than the routed net, and that alone left
  # such an arc up to 0.07 ps optimistic against flat timing at SS. Their
  # hold arcs take 2.65 ps: the scan inputs run far to their chains' first
  # flops, and on release 1.5's layout the scalar arc without a guard read
  # from 0.0 to 5.3 ps optimistic against flat timing at both grades
  # (scan_in[7] at FF, scan_in[6] at SS). Release 1.2's 1.5 ps left
  # scan_in[6] 3.8 ps optimistic.
  set bound_guard 0.25
  set bound_hold_guard 2.65
  set bounded {}
  set statement ""
  set model_sdc [open $views/logs/${top}_${mode}_$corner.model.sdc]
  foreach line [split [read $model_sdc] "\n"] {
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1] " "
      continue
    }
    append statement $line
    if {[regexp {^set_max_delay .*-from (.*)$} $statement -> sources]} {
      regsub { -to .*$} $sources {} sources
      foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $sources] {
        dict set bounded $port 1
      }
    }
    set statement ""
  }
  close $model_sdc
  if {[dict size $bounded] == 0} {
    fail "no input port under a set_max_delay bound in the constraints"
  }
  puts "Ports under a max_delay bound: [lsort [dict keys $bounded]]"

  dict for {key unused} $arcs {
    lassign $key pin related type group
    if {$type ni {setup_rising hold_rising}} {
      continue
    }
    set side  [expr {$type eq "setup_rising" ? "max" : "min"}]
    set slack [check_slack $pin $related [rf_of $group] $side]
    if {$slack eq ""} {
      lappend unmatched $key
      continue
    }
    # A setup arc S is met when the input arrives by the period less the
    # uncertainty less S, and a hold arc H when it arrives after H and the
    # uncertainty, both from the clock's edge at the port. The values are
    # rounded up, so that the model is never the more optimistic.
    if {$type eq "setup_rising"} {
      set period [get_property [get_clocks $related] period]
      set value  [expr {$period - [dict get $uncertainty $related setup] - $slack}]
      if {[dict exists $bounded $pin]} {
        set value [expr {$value + $bound_guard}]
      }
    } else {
      set value  [expr {-$slack - [dict get $uncertainty $related hold]}]
      if {[dict exists $bounded $pin]} {
        set value [expr {$value + $bound_hold_guard}]
      }
    }
    dict set values $key [list set [expr {ceil($value * 1e5) / 1e5}]]
  }
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] arcs of the model have no path: [lrange $unmatched 0 3]"
  }

  # --------------------------------------------------------------------------
  # The two libraries
  # --------------------------------------------------------------------------

  # Delay tables take the late change, and in the early library the early
  # shift as well; transitions stay. Check tables are scalars and take
  # their value.
  proc write_model {lines arcs values shifts library path} {
    set patched {}
    set moved 0
    set pin ""
    set related ""
    set type ""
    set group ""
    set group_template ""
    foreach line $lines {
      if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
      }
      regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
      regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
      if {[regexp {^\s*(\w+)\(([^)]*)\)\s*\{} $line -> opened template]} {
        set group $opened
        set group_template $template
      }
      if {[regexp {^library \(} $line]} {
        set line "library ($library) \{"
      }
      set key [list $pin $related $type $group]
      if {[dict exists $arcs $key] && [regexp {^(\s*values\(")([^"]*)("\);?\s*)$} $line -> head numbers tail]} {
        lassign [dict get $values $key] kind amount
        set shift [expr {[dict exists $shifts $key] ? [dict get $shifts $key] : 0.0}]
        if {$kind eq "set" && ($group_template ne "scalar" || [llength [split $numbers ","]] != 1)} {
          fail "check arc $key is not a scalar"
        }
        set new {}
        foreach number [split $numbers ","] {
          set value [string trim $number]
          switch -- $kind {
            add   { set value [expr {$value + $amount + $shift}] }
            scale { set value [expr {$value * $amount}] }
            set   { set value $amount }
          }
          lappend new [format %.5f $value]
        }
        set line "$head[join $new ,]$tail"
        incr moved
      }
      lappend patched $line
    }
    if {$moved != [dict size $arcs]} {
      fail "$moved tables set for [dict size $arcs] arcs of the model"
    }
    set output [open $path w]
    puts -nonewline $output [join $patched "\n"]
    close $output
    return $moved
  }

  set moved [write_model $lines $arcs $values {} ${model}_late \
               $views/logs/${model}_late.written.lib]
  write_model $lines $arcs $values $early_shift ${model}_early \
    $views/logs/${model}_early.written.lib

  set largest_shift 0.0
  dict for {key shift} $early_shift {
    set largest_shift [expr {min($largest_shift, $shift)}]
  }
  puts [format "Late and early libraries written: %d tables, early delay arcs up to %.2f ps below the late" \
          $moved [expr {-$largest_shift}]]
  exit 0
}

fail "VIEW_STEP must be abstract, extract, constraints or model, not '$step'"
