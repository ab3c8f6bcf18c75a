# ----------------------------------------------------------------------------
# eco_change.tcl: functional change on the routed release 1.2 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)

set block   [ord::get_db_block]
set reports $results/eco
file mkdir $reports
file mkdir $results/7_cts

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The new cells need free sites, so fill comes out and goes back at the end
remove_fillers

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set new_insts   {}
set new_flops   {}
set clock_pins  {}
set touched     [dict create]
set replaced    {}
set tie_count   0

set unrouted [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    dict set ::unrouted [$net getName] 1
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

# Every flop gets its scan twin, as in the scan stage. The database holds
# the brackets of a register's name escaped, as it read them from the
# netlist; a name without the escapes is written to the DEF as a bus bit.
proc eco_register {name master_name} {
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    fail "no scan twin for $name ($master_name)"
  }
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster SDFH${drive}_$suffix] $name]
  lappend ::new_insts $inst
  lappend ::new_flops $inst
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  return $iterm
}

proc resolve {kind arguments} {
  switch $kind {
    new {
      set net [$::block findNet [lindex $arguments 0]]
    }
    port {
      set bterm [$::block findBTerm [lindex $arguments 0]]
      if {$bterm eq "NULL"} {
        fail "no port [lindex $arguments 0]"
      }
      set net [$bterm getNet]
    }
    driver {
      set net [[find_iterm {*}$arguments] getNet]
    }
    const {
      set value [lindex $arguments 0]
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set name eco13_tie$::tie_count
      incr ::tie_count
      eco_cell $name $master
      set net [odb::dbNet_create $::block ${name}_net]
      [find_iterm $name [expr {$value ? "H" : "L"}]] connect $net
    }
    default {
      fail "unknown source $kind"
    }
  }
  if {$net eq "NULL"} {
    fail "no net for $kind $arguments"
  }
  return $net
}

proc eco_connect {inst_name pin kind args} {
  set net [resolve $kind $args]
  [find_iterm $inst_name $pin] connect $net
  touch $net
}

proc eco_rewire {inst_name pin kind args} {
  set iterm [find_iterm $inst_name $pin]
  set old   [$iterm getNet]
  $iterm disconnect
  lappend ::replaced $old
  touch $old
  set net [resolve $kind $args]
  $iterm connect $net
  touch $net
}

proc eco_clock {inst_name pin net_name} {
  lappend ::clock_pins [find_iterm $inst_name $pin]
}

source $::env(ECO_PLAN)
puts "Plan: [llength $new_insts] cells, [llength $new_flops] of them flops, [llength $replaced] pins rewired"

# ----------------------------------------------------------------------------
# Logic left without loads
# ----------------------------------------------------------------------------

# The cones that the rewired pins read before are removed where nothing
# else reads them. Registers and macros stay.
set removed_names {}
set pending [lmap net $replaced {$net getName}]
while {[llength $pending] > 0} {
  set net     [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG|fake|TAP|DECAP)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set channel [open $reports/removed_cells.txt w]
puts $channel [join [lsort $removed_names] "\n"]
close $channel
puts "Cells left without loads and removed: [llength $removed_names]"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_new {inst} {
  return [expr {![dict exists $::start_status [$inst getName]]}]
}

# Each new cell starts at the mean of the cells it connects to: the driver
# of each net it reads, and the loads of the nets it drives. A few rounds
# settle cells that connect only to other new cells.
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others {}
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend others [$driver getInst]
        } else {
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend others [$load getInst]
          }
        }
      }
      foreach other $others {
        if {[is_new $other]} {
          set point [dict get $position [$other getName]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [center $other]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set position [$inst getName] \
        [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

set die [$block getDieArea]
foreach inst $new_insts {
  set point [dict get $position [$inst getName]]
  if {$point eq ""} {
    set point [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]
  }
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

# Only new cells may move. The start cells stay locked until fill, since
# repair legalizes around the cells it adds as well.
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc place_new_cells {} {
  detailed_placement
}

place_new_cells

# ----------------------------------------------------------------------------
# Nearest copies of existing signals
# ----------------------------------------------------------------------------

# A signal that repair has buffered is read from the copy whose driver is
# nearest, through buffers only
proc copies {net} {
  set found   [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
          lappend found $output
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc source_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set moved 0
foreach inst $new_insts {
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    set best $net
    set best_distance 1e18
    foreach copy [copies $net] {
      lassign [source_point $copy] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr moved
    }
  }
}
puts "Inputs moved to a nearer buffered copy: $moved"

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# New flops hang on the nearest clk_core leaf that has room
set leaf_limit 22
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clk_core$} [$net getName]]} {
    lappend leaves $net
  }
}
foreach iterm $clock_pins {
  lassign [center [$iterm getInst]] x y
  set best "NULL"
  set best_distance 1e18
  foreach net $leaves {
    if {[$net getITermCount] > $leaf_limit} {
      continue
    }
    lassign [source_point $net] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no clk_core leaf with room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  touch $best
  puts [format "Clock: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
          [expr {$best_distance / 1000.0}]]
}

# Chains as the tree stage left them
set chains [dict create]
set chain -1
set channel [open $::env(ECO_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $channel

proc unescape {name} {
  return [string map {\\ {}} $name]
}

# The new flops join the functional-clock chains 0 to 6, shortest first, so
# that their lengths keep their spread. Each goes between the two
# neighbours in its chain whose link passes nearest.
set clock_chains {0 1 2 3 4 5 6}
foreach flop $new_flops {
  set shortest [lindex $clock_chains 0]
  foreach chain $clock_chains {
    if {[llength [dict get $chains $chain]] < [llength [dict get $chains $shortest]]} {
      set shortest $chain
    }
  }
  set order [dict get $chains $shortest]
  lassign [center $flop] x y
  set best -1
  set best_distance 1e18
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set first  [$block findInst [unescape [lindex $order $index]]]
    set second [$block findInst [unescape [lindex $order [expr {$index + 1}]]]]
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    set distance [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set second   [$block findInst [unescape [lindex $order [expr {$best + 1}]]]]
  set scan_in  [$second findITerm SI]
  set link     [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $link
  $scan_in connect [[$flop findITerm QN] getNet]
  touch $link
  touch [[$flop findITerm QN] getNet]

  # The enable comes from the branch of the nearer neighbour
  set enable [[$second findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable

  dict set chains $shortest [linsert $order [expr {$best + 1}] [$flop getName]]
  puts [format "Scan: %s in chain %d after position %d" [$flop getName] $shortest $best]
}

set channel [open $results/7_cts/scan_chains.txt w]
dict for {chain order} $chains {
  puts $channel "chain $chain [llength $order]"
  foreach name $order {
    puts $channel "  $name"
  }
}
close $channel

connect_supplies

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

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

# As in the routed stage's repair, data nets are held 5 ps inside the limit
foreach {scene sdc role} $scenes {
  set_mode $scene
  set_max_transition 85 [current_design]
}
set_mode func_slow
set_scene func_slow

set_parasitics_model
bar_cells [concat $dont_use_patterns $slvt_pattern]

proc scene_slack {scene kind} {
  set handle [sta::find_scene $scene]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $handle $kind]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $kind]]]
}

proc report_stage {title} {
  foreach {scene sdc role} $::scenes {
    lassign [scene_slack $scene max] setup setup_total
    lassign [scene_slack $scene min] hold hold_total
    puts [format "%-16s %-10s setup %7.1f / %9.1f ps  hold %7.1f / %9.1f ps" \
            $title $scene $setup $setup_total $hold $hold_total]
  }
  puts [format "%-16s slew %d  cap %d" $title [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 \
                   -clock $grade_clock_trunk_bottom_layer-$grade_clock_trunk_top_layer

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
# Repair of the touched nets
# ----------------------------------------------------------------------------

# Cells of the start layout keep their size and place, and nets that the
# change did not touch keep their wires
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

proc route_touched {} {
  global_route -end_incremental
  foreach name [dict keys $::unrouted] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  detailed_route -output_drc $::reports/drc.rpt \
                 -bottom_routing_layer M2 \
                 -top_routing_layer M7 \
                 -verbose 1
  set_thread_count 4
  set ::unrouted [dict create]
}

proc eco_failing {} {
  foreach {scene sdc role} $::scenes {
    if {[lindex [scene_slack $scene max] 0] < 0 || [lindex [scene_slack $scene min] 0] < 0} {
      return 1
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Repair adds cells on the touched nets alone, and the router wires what
# it changed
proc repair_round {} {
  set names_before [instance_names]
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_vt_swap
  repair_timing -hold -hold_margin 2
  write_added_instances $names_before $::reports/repair_cells.txt a
  foreach inst [$::block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend ::new_insts $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  place_new_cells
  connect_supplies
  route_touched
}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
}

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "placed"

close [open $reports/repair_cells.txt w]
repair_round
extract eco
report_stage "routed"

# Extracted wires can still fail a few nets, so up to two more rounds run
set rounds 1
while {[eco_failing] && $rounds < 3} {
  incr rounds
  repair_round
  extract eco
  report_stage "round $rounds"
}

# ----------------------------------------------------------------------------
# Fill and outputs
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![is_new $inst]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose -report_file_name $reports/placement_faults.rpt

set channel [open $reports/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

set added 0
foreach inst [$block getInsts] {
  if {[is_new $inst] && ![string match FILLER* [$inst getName]]} {
    incr added
  }
}

set summary [open $reports/summary.rpt w]
puts $summary [format "%-24s %d" cells_added $added]
puts $summary [format "%-24s %d" cells_removed [llength $removed_names]]
puts $summary [format "%-24s %d" nets_touched [dict size $touched]]
puts $summary [format "%-24s %d" repair_rounds $rounds]
foreach {scene sdc role} $scenes {
  lassign [scene_slack $scene max] setup setup_total
  lassign [scene_slack $scene min] hold hold_total
  puts $summary [format "%-24s %.1f" ${scene}_setup_wns_ps $setup]
  puts $summary [format "%-24s %.1f" ${scene}_hold_wns_ps $hold]
}
puts $summary [format "%-24s %d" slew_violations [sta::max_slew_violation_count]]
puts $summary [format "%-24s %d" cap_violations [sta::max_capacitance_violation_count]]
close $summary
puts [read [open $reports/summary.rpt]]

foreach {scene sdc role} $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}

save_checkpoint final
