# ----------------------------------------------------------------------------
# common.tcl: kit views, constraints and checkpoints
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set top      rast_tile

# One corner is loaded, so the constraints take the slow corner's derates
set ::env(CORNER_ROLE) slow

file mkdir $results

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------

set libraries $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libraries/asap7sc7p5t_[format $group $vt]
  }
}

# RVT buffers model the drivers outside the ports and are never placed
read_liberty $libraries/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Fractional drives crowd the pins, and clock gates are placed only by the
# RTL and the clock step. Repair may size a scan flop within SDFH, which
# drives the chain and its loads from one weak QN. SLVT is freed by repair
# alone.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_R}
set slvt_pattern      *_ASAP7_75t_SL

proc bar_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------

proc load_checkpoint {name} {
  read_db $::results/$name.odb
}

proc save_checkpoint {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# Names of the instances now in the design, and those added since, so that
# each repair's cells can be listed by purpose
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc write_added_instances {before path {access w}} {
  set channel [open $path $access]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $channel [$inst getName]
    }
  }
  close $channel
}

# A chain that ends on a synchronizer's first stage would carry a
# metastable value to scan_out, so such a flop is moved off the end.
proc safe_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync*stage1* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    fail "every flop of a chain is a synchronizer first stage"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Buffers and inverters left driving nothing after a rewiring are removed,
# with whatever then drives nothing behind them
proc remove_unloaded_buffers {} {
  set removed 0
  set pending 1
  while {$pending} {
    set pending 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set pending 1
    }
  }
  puts "Buffers left without loads and removed: $removed"
}

# Repair puts a hold cell at the first point of a short path where setup
# allows it, which can be a fork shared with a path near its setup goal.
# Release 1.4's east_ready path carried a 40.9 ps cell so. The nets of the
# worst path to each endpoint within the setup margin are kept from repair,
# so that hold cells go on the short paths' own branches. Where a hold cell
# of any repair still sits on such a path (its slack fell only by the cell,
# or the setup repair added it), the cell is taken out, that path's nets are held too and the repair runs again, if
# the caller can estimate parasitics anew. A last repair takes any miss
# that only the held nets could mend.
proc setup_path_nets {scene setup_margin} {
  set nets {}
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        lappend cells [get_full_name $cell]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [[sta::sta_to_db_net $net] getName]
      }
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $cells]]
}

proc hold_nets {names} {
  set held {}
  foreach name $names {
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net ne "NULL" && ![$db_net isDoNotTouch] && ![$db_net isSpecial] && [$db_net getSigType] eq "SIGNAL"} {
      $db_net setDoNotTouch 1
      lappend held $db_net
    }
  }
  return $held
}

proc release_nets {nets} {
  foreach db_net $nets {
    $db_net setDoNotTouch 0
  }
}

proc remove_hold_cell {inst} {
  set input  NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL" || [$output getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

proc repair_hold_off_setup_paths {scene setup_margin hold_margin {parasitics ""}} {
  set block [ord::get_db_block]
  lassign [setup_path_nets $scene $setup_margin] nets
  set held [hold_nets $nets]
  puts "Hold repair: [llength $held] nets of setup paths within $setup_margin ps held"
  repair_timing -hold -hold_margin $hold_margin
  release_nets $held

  if {$parasitics ne ""} {
    lassign [setup_path_nets $scene $setup_margin] late_nets cells
    set removed 0
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [regexp {^hold[0-9]+$} $name] &&
          [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        incr removed [remove_hold_cell $inst]
      }
    }
    puts "Hold repair: $removed hold cells taken off setup paths within $setup_margin ps"
    if {$removed > 0} {
      estimate_parasitics $parasitics
      set held [hold_nets [concat $nets $late_nets [lindex [setup_path_nets $scene $setup_margin] 0]]]
      puts "Hold repair: [llength $held] nets held"
      repair_timing -hold -hold_margin $hold_margin
      release_nets $held
    }
  }

  repair_timing -hold -hold_margin $hold_margin
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# The timer only warns where an SDC object matches nothing, so every such
# warning is turned into a failure here.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  set unmatched {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|matches nothing|does nothing|is left out} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    puts [join $unmatched "\n"]
    fail "[llength $unmatched] constraint(s) match nothing in $::env(SDC)"
  }
}

proc set_parasitics_model {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Unconstrained endpoints and unclocked registers stop the flow
proc check_constraint_coverage {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    fail "endpoints without a constraint or a clock, listed above"
  }
}

proc supply_pins_unconnected {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

proc connect_supplies {} {
  global_connect
  set open_pins [supply_pins_unconnected]
  if {$open_pins > 0} {
    fail "$open_pins supply pins are not connected"
  }
}
