# ----------------------------------------------------------------------------
# eco.tcl: repair of the routed layout on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 8_route

set block   [ord::get_db_block]
set reports $results/9_eco
file mkdir $reports
close [open $reports/hold_cells.txt w]

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# One mode for each pair of constraints and corner role, as in the tree stage
set ::clock_tree_built 1

foreach vt {LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                 OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib} {
    read_liberty $libraries/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $libraries/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

set corner_libraries(slow) [lmap library [get_libs {*_SS_* fake*}] {get_name $library}]
set corner_libraries(fast) [lmap library [get_libs {*_FF_* fake*}] {get_name $library}]

# The functional scenes take the grade's SDC that the flow builds to
set scenes [list \
  func_slow   $::env(SDC)            slow \
  func_fast   $::env(SDC)            fast \
  shift_fast  $::env(SHIFT_SDC)      fast]
foreach {scene sdc role} $scenes {
  set ::env(CORNER_ROLE) $role
  set_mode $scene
  define_scene $scene -mode $scene -liberty $corner_libraries($role)
  read_sdc -mode $scene $sdc
}
set ::env(CORNER_ROLE) slow

# Sign-off's extraction read the scan enable's long nets up to 3.5 ps
# slower than this one, and a pin at 88.7 ps here was at 92.1 ps there. The
# ECO therefore holds data nets to 85 ps, 5 ps inside the grade's limit.
set eco_data_slew_limit 85
foreach {scene sdc role} $scenes {
  set_mode $scene
  set_max_transition $eco_data_slew_limit [current_design]
}

# Both modes hold scan_en constant, and the timer then gives the enable's
# nets no transition, so repair would never see a slow branch of its tree.
# The slow functional scene lifts that case here. It adds only the short
# shift paths to that scene's timing, since scan_en itself has no delay.
set_mode func_slow
unset_case_analysis [get_ports scan_en]
set_scene func_slow

# The enable's tree, kept from the repairs since the tree stage, is freed
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      $inst setDoNotTouch 0
      $output setDoNotTouch 0
      lappend pending $output
    }
  }
}

set_parasitics_model
bar_cells [concat $dont_use_patterns $slvt_pattern]

proc scene_slack {scene kind} {
  set handle [sta::find_scene $scene]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $handle $kind]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $kind]]]
}

proc cell_counts {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc report_stage {title} {
  lassign [cell_counts] cells slvt
  foreach {scene sdc role} $::scenes {
    lassign [scene_slack $scene max] setup setup_total
    lassign [scene_slack $scene min] hold hold_total
    puts [format "%-16s %-10s setup %7.1f / %9.1f ps  hold %7.1f / %9.1f ps" \
            $title $scene $setup $setup_total $hold $hold_total]
  }
  puts [format "%-16s cells %6d  SLVT %5.2f%%  slew %d  cap %d" $title $cells \
          [expr {100.0 * $slvt / $cells}] [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Clock nets above the leaves keep to the grade's trunk layers. Leaf nets
# and signals share M2 to M7, with M1 left to the cells' pins.
set_routing_layers -signal M2-M7 \
                   -clock $grade_clock_trunk_bottom_layer-$grade_clock_trunk_top_layer

# Leaf clock nets are meant to stay on M2 to M5. The router's own commands
# set no layers for single nets, so a hook named by LAYER_HOOK may do it for
# the nets in clock_leaf_nets, those that reach a register, macro or clock
# gate clock pin, and for the other clock nets in clock_trunk_nets.
set clock_leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" &&
        ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_leaf_nets [get_nets [$net getName]]
      break
    }
  }
}
set clock_leaf_bottom_layer M2
set clock_leaf_top_layer    M5

# The trunk nets get the grade's layers the same way, since the detailed
# router may otherwise jog a trunk between two tracks on M5.
set leaf_names [lmap net $clock_leaf_nets {get_full_name $net}]
set clock_trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $leaf_names} {
    lappend clock_trunk_nets [get_nets [$net getName]]
  }
}
if {[info exists ::env(LAYER_HOOK)] && $::env(LAYER_HOOK) ne ""} {
  source $::env(LAYER_HOOK)
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every scene reads one SPEF
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
}

proc failing {} {
  foreach {scene sdc role} $::scenes {
    if {[lindex [scene_slack $scene max] 0] < 0 || [lindex [scene_slack $scene min] 0] < 0} {
      return 1
    }
  }
  if {[llength [clock_nets_over $::clock_slew_target]] > 0} {
    return 1
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Repair leaves clock nets alone, so a clock net with a pin over the clock
# transition limit at the slow corner gets the next stronger buffer as its
# driver. The limit is met with 5 ps to spare, for the difference between
# this extraction and sign-off's.
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                        BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc clock_nets_over {limit} {
  set over {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $limit} {
        lappend over $net
        break
      }
    }
  }
  return $over
}

proc upsize_clock_drivers {limit} {
  set upsized 0
  foreach net [clock_nets_over $limit] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Clock net [$net getName] has no driving cell to upsize"
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set index  [lsearch -exact $::clock_buffer_sizes $master]
    if {$index < 0 || $index == [llength $::clock_buffer_sizes] - 1} {
      puts "Clock net [$net getName] is driven by $master, which has no larger size here"
      continue
    }
    set stronger [lindex $::clock_buffer_sizes [expr {$index + 1}]]
    replace_cell [$inst getName] $stronger
    puts "Clock net [$net getName]: [$inst getName] from $master to $stronger"
    incr upsized
  }
  return $upsized
}

set clock_slew_target [expr {$grade_max_transition_clock - 5.0}]

extract routed
report_stage "routed"
puts "Clock nets over [format %.0f $clock_slew_target] ps: [llength [clock_nets_over $clock_slew_target]]"

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------

# A round runs only where the extracted layout fails. The router then
# rebuilds the nets that the repairs touched. A stronger clock driver loads
# the net above it more, so up to three rounds run.
set rounds 0
while {[failing] && $rounds < 3} {
  incr rounds
  set cells_before [lindex [cell_counts] 0]

  global_route -start_incremental
  puts "Clock drivers upsized: [upsize_clock_drivers $clock_slew_target]"
  repair_design
  repair_timing -setup -skip_vt_swap
  set names_before_hold [instance_names]
  repair_timing -hold -hold_margin 2
  write_added_instances $names_before_hold $reports/hold_cells.txt a

  detailed_placement
  connect_supplies
  global_route -end_incremental

  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  detailed_route -output_drc $reports/drc.rpt \
                 -bottom_routing_layer M2 \
                 -top_routing_layer M7 \
                 -verbose 1
  set_thread_count 4

  puts "ECO cells added: [expr {[lindex [cell_counts] 0] - $cells_before}]"
  extract eco
  report_stage "ECO"
  puts "Clock nets over [format %.0f $clock_slew_target] ps: [llength [clock_nets_over $clock_slew_target]]"
}
if {$rounds == 0} {
  puts "ECO: nothing fails on the extracted layout, so nothing is changed"
}

lassign [cell_counts] cells slvt
if {$slvt > 0.28 * $cells} {
  fail [format "SLVT holds %.1f%% of the cells, over the limit of 28%%" [expr {100.0 * $slvt / $cells}]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies
check_placement -verbose -report_file_name $reports/placement_faults.rpt

save_checkpoint 9_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $reports/summary.rpt w]
puts $summary [format "%-24s %d" eco_rounds $rounds]
foreach {scene sdc role} $scenes {
  lassign [scene_slack $scene max] setup setup_total
  lassign [scene_slack $scene min] hold hold_total
  puts $summary [format "%-24s %.1f" ${scene}_setup_wns_ps $setup]
  puts $summary [format "%-24s %.1f" ${scene}_setup_tns_ps $setup_total]
  puts $summary [format "%-24s %.1f" ${scene}_hold_wns_ps $hold]
  puts $summary [format "%-24s %.1f" ${scene}_hold_tns_ps $hold_total]
}
puts $summary [format "%-24s %d" slew_violations [sta::max_slew_violation_count]]
puts $summary [format "%-24s %d" cap_violations [sta::max_capacitance_violation_count]]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %.2f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
close $summary
puts [read [open $reports/summary.rpt]]

foreach {scene sdc role} $scenes {
  report_clock_skew -scenes $scene > $reports/skew_$scene.rpt
  report_clock_latency -scenes $scene > $reports/latency_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow \
                   > $reports/electrical.rpt
