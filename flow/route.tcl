# ----------------------------------------------------------------------------
# route.tcl: global route, repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 7_cts

set block   [ord::get_db_block]
set reports $results/8_route
file mkdir $reports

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
set_scene func_slow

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
  puts [format "%-16s cells %6d  SLVT %5.2f%%" $title $cells [expr {100.0 * $slvt / $cells}]]
}

# ----------------------------------------------------------------------------
# Pins clear of the supply straps
# ----------------------------------------------------------------------------

# The pins are placed before the grid, and a few on the north edge land on
# or beside an M5 strap, which shorts them to the supply. Each such pin moves
# along its edge to the nearest track that clears every strap and every
# other pin on its layer by two tracks, more than the 72 nm that a wide
# strap asks.
proc boxes_clash {a b clearance} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $clearance && $bx0 < $ax1 + $clearance &&
                $ay0 < $by1 + $clearance && $by0 < $ay1 + $clearance}]
}

set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict lappend supply_boxes [[$sbox getTechLayer] getName] \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list $bpin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

set moved_pins 0
dict for {layer_name pins} $pin_boxes {
  set layer     [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch     [$layer getPitch]
  set clearance [expr {2 * $pitch}]
  set straps    [expr {[dict exists $supply_boxes $layer_name] ? [dict get $supply_boxes $layer_name] : {}}]
  set vertical  [expr {[$layer getDirection] eq "VERTICAL"}]
  set taken     [lmap pin $pins {lindex $pin 1}]
  foreach pin $pins {
    lassign $pin bpin box
    set clash 0
    foreach strap $straps {
      set clash [expr {$clash || [boxes_clash $box $strap $clearance]}]
    }
    if {!$clash} {
      continue
    }
    set placed 0
    for {set step 1} {$step <= 40 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $step * $pitch}]
        lassign $box x0 y0 x1 y1
        set moved [expr {$vertical ? [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
                                   : [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]}]
        set free 1
        foreach other $straps {
          set free [expr {$free && ![boxes_clash $moved $other $clearance]}]
        }
        foreach other $taken {
          if {$other ne $box} {
            set free [expr {$free && ![boxes_clash $moved $other $clearance]}]
          }
        }
        if {$free} {
          set bterm [$bpin getBTerm]
          odb::dbBPin_destroy $bpin
          set bpin [odb::dbBPin_create $bterm]
          $bpin setPlacementStatus PLACED
          odb::dbBox_create $bpin $layer {*}$moved
          lappend taken $moved
          puts [format "Pin %s moved %.3f um off the %s supply strap" [$bterm getName] \
                  [expr {double($shift) / [$block getDbUnitsPerMicron]}] $layer_name]
          incr moved_pins
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      fail "no free track near the supply straps for a pin on $layer_name"
    }
  }
}
puts "Pins moved off supply straps: $moved_pins"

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
# gate clock pin, and for the other clock nets in clock_trunk_nets. The tree
# builder can hang clock gates on a net of its upper levels. Such a net,
# which feeds tree buffers and clock gates alone, is routed as a trunk: on
# M2 to M5 one with five buffers and two gates over 70 um reached 64 ps at
# the slow corner with its driver at BUFx24.
set clock_leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set gates   0
  set sinks   0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
    } elseif {[string match ICG* $master]} {
      incr gates
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 || ($gates > 0 && $buffers == 0)} {
    lappend clock_leaf_nets [get_nets [$net getName]]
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
# Global route
# ----------------------------------------------------------------------------

# An overflow stops the stage here, before any detailed routing
global_route -congestion_report_file $reports/congestion.rpt \
             -congestion_iterations 100
estimate_parasitics -global_routing
report_stage "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set cells_before [lindex [cell_counts] 0]

global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap

set slvt_limit 0.28
if {[lindex [scene_slack func_slow max] 0] < 0} {
  unset_dont_use [get_lib_cells $slvt_pattern]
  bar_cells $dont_use_patterns
  repair_timing -setup
  bar_cells $slvt_pattern
}

set names_before_hold [instance_names]
repair_hold_off_setup_paths func_slow 50 5 -global_routing
write_added_instances $names_before_hold $reports/hold_cells.txt
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage "repair"
puts "Cells added on global routes: [expr {[lindex [cell_counts] 0] - $cells_before}]"

lassign [cell_counts] cells slvt
if {$slvt > $slvt_limit * $cells} {
  fail [format "SLVT holds %.1f%% of the cells, over the limit of %.0f%%" \
          [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
}

set summary [open $reports/global_route.rpt w]
foreach {scene sdc role} $scenes {
  lassign [scene_slack $scene max] setup setup_total
  lassign [scene_slack $scene min] hold hold_total
  puts $summary [format "%-24s %.1f" ${scene}_setup_wns_ps $setup]
  puts $summary [format "%-24s %.1f" ${scene}_setup_tns_ps $setup_total]
  puts $summary [format "%-24s %.1f" ${scene}_hold_wns_ps $hold]
  puts $summary [format "%-24s %.1f" ${scene}_hold_tns_ps $hold_total]
}
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %.2f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
close $summary

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

detailed_route -output_drc $reports/drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer M7 \
               -verbose 1

set_thread_count 4
connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [read [open $reports/drc.rpt]]]
}
puts "Router violations: $violations"

save_checkpoint 8_route

set summary [open $reports/summary.rpt w]
puts $summary [format "%-24s %d" router_violations $violations]
close $summary
