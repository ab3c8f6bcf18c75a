# ----------------------------------------------------------------------------
# place.tcl: detailed placement and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_stitch
read_constraints
set_parasitics_model
bar_cells [concat $dont_use_patterns $slvt_pattern]
check_constraint_coverage

set block   [ord::get_db_block]
set reports $results/6_place
file mkdir $reports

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

proc worst_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc total_negative_slack {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc report_stage {title} {
  lassign [cell_counts] cells slvt
  puts [format "%-14s WNS %8.1f ps  TNS %10.1f ps  cells %6d  SLVT %5.2f%%" $title \
          [worst_slack] [total_negative_slack] $cells [expr {100.0 * $slvt / $cells}]]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_stage "legalized"

# ----------------------------------------------------------------------------
# Tie cells at the SRAMs
# ----------------------------------------------------------------------------

# The framebuffers' write masks and top data bits are constant, 557 pins in
# all. Repair gave each such pin a tie cell of its own, 552 cells. Each run
# of eight neighbouring pins of one SRAM, 0.8 um of its edge, now shares one
# tie beside them, kept from the repairs. The spare clusters' ties and the
# revision ties are dont_touch and are left as they stand.
set tie_group 8
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set sram_pins [dict create]
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] isBlock]} {
      set box [$iterm getBBox]
      dict lappend sram_pins [$load getName] [list [$box yMin] [$box xMin] $iterm]
    }
  }
  dict for {sram pins} $sram_pins {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      set run [lrange $pins $first [expr {$first + $tie_group - 1}]]
      set tie [odb::dbInst_create $block $master tie_sram_$tie_count]
      set net [odb::dbNet_create $block tie_sram_net_$tie_count]
      [$tie getFirstOutput] connect $net
      set sum_y 0
      foreach pin $run {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
        incr sum_y [lindex $pin 0]
      }
      $tie setLocation [expr {[lindex $run 0 1] - [$master getWidth]}] [expr {$sum_y / [llength $run]}]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr tie_count
    }
  }
  set old_net [[$inst getFirstOutput] getNet]
  if {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
  }
}
puts "Tie cells at SRAM pins: $tie_count"
connect_supplies
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The limits are the constraints' 90 ps on data and 60 ps on clocks
repair_design
detailed_placement
estimate_parasitics -placement
report_stage "repair_design"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# LVT cells are sized and buffered first. Only paths that still fail may
# then move to SLVT, whose share of the cells the specification caps.
# Both passes change only the cells of failing paths. Sizing all cells
# together, as it does by default before routing, added 14,500 buffers and
# upsized 17,700 cells on paths that met, whose shorter early paths then
# took hold buffers, for 3 ps less setup slack at global routing. In the
# SLVT pass it upsized 14,300 cells and added 1,645 buffers, and the final
# layout held 900 cells more.
repair_timing -setup -skip_vt_swap -few_cells
detailed_placement
estimate_parasitics -placement
report_stage "repair LVT"

set slvt_limit 0.28
if {[worst_slack] < 0} {
  unset_dont_use [get_lib_cells $slvt_pattern]
  bar_cells $dont_use_patterns
  repair_timing -setup -few_cells
  detailed_placement
  estimate_parasitics -placement
  report_stage "repair SLVT"
}

# Timing repair can leave a few nets over the transition limits again
repair_design
detailed_placement
estimate_parasitics -placement
report_stage "final"

lassign [cell_counts] cells slvt
if {$slvt > $slvt_limit * $cells} {
  fail [format "SLVT holds %.1f%% of the cells, over the limit of %.0f%%" \
          [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies
check_placement -verbose -report_file_name $reports/placement_faults.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
check_constraint_coverage

save_checkpoint 6_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $reports/summary.rpt w]
lassign [cell_counts] cells slvt
puts $summary [format "worst_slack_ps        %.1f" [worst_slack]]
puts $summary [format "total_negative_ps     %.1f" [total_negative_slack]]
puts $summary [format "cells                 %d" $cells]
puts $summary [format "slvt_cells            %d" $slvt]
puts $summary [format "slvt_share_pct        %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct       %.2f" [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "slew_violations       %d" [sta::max_slew_violation_count]]
puts $summary [format "cap_violations        %d" [sta::max_capacitance_violation_count]]
close $summary
puts [read [open $reports/summary.rpt]]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
              -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 > $reports/worst_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1

# Congestion from a trial global route; the checkpoint above holds no routes,
# and the report is written only where a route overflows
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
