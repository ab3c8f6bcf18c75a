# ----------------------------------------------------------------------------
# spares.tcl: spare cell clusters and revision ties
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_global_place

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $results/4_spares
file mkdir $reports

# The spares go into sites left free by the legal placement
detailed_placement

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows are keyed by their lower edge. A row holds the segments that the
# macros and their halos leave and the spans that cells already take.
set row_height 0
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set taken [dict create]
proc take {x0 y0 x1 y1} {
  global taken row_height
  set first [expr {$y0 - ($y0 % $row_height)}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The detailed placer keeps cells outside a region's group out of it
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free gaps of one row, as {x0 x1 orient row_origin}
proc free_gaps {y} {
  global rows taken
  if {![dict exists $rows $y]} {
    return {}
  }
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  set gaps {}
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1 orient
    set cursor $x0
    foreach span $spans {
      lassign $span s0 s1
      if {$s1 <= $cursor || $s0 >= $x1} {
        continue
      }
      if {$s0 > $cursor} {
        lappend gaps [list $cursor $s0 $orient $x0]
      }
      set cursor [expr {max($cursor, $s1)}]
    }
    if {$cursor < $x1} {
      lappend gaps [list $cursor $x1 $orient $x0]
    }
  }
  return $gaps
}

# Places one cell in the free site nearest a point, searching rows outward
# from it, and marks the site taken.
proc place_near {inst tx ty} {
  global rows row_height site_width dbu
  set width  [[$inst getMaster] getWidth]
  set best   {}
  set best_d 0
  set home [expr {$ty - ($ty % $row_height)}]
  for {set step 0} {$step < 400} {incr step} {
    set y [expr {$home + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $row_height}]
    set row_distance [expr {abs($y + $row_height / 2 - $ty)}]
    if {$best ne "" && $row_distance > $best_d} {
      break
    }
    foreach gap [free_gaps $y] {
      lassign $gap g0 g1 orient origin
      set first [expr {$origin + (($g0 - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last  [expr {$origin + (($g1 - $width - $origin) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set x [expr {$origin + (($tx - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set d [expr {abs($x + $width / 2 - $tx) + $row_distance}]
      if {$best eq "" || $d < $best_d} {
        set best   [list $x $y $orient]
        set best_d $d
      }
    }
  }
  if {$best eq ""} {
    fail "no free site near ([expr {$tx / $dbu}], [expr {$ty / $dbu}]) for [$inst getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take $x $y [expr {$x + $width}] [expr {$y + $row_height}]
  return [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The sixteen ties of the revision byte stand together beside the register
# block's read multiplexer, each bit's pair side by side. They and their
# nets are kept from repair and from the tie sharing of placement.
set revision_ties {}
set sum_x 0
set sum_y 0
set loads 0
set read_nets 0
for {set bit 0} {$bit < 8} {incr bit} {
  foreach kind {high low} {
    set name "u_reg_block.u_revision.g_bit\[$bit\].u_bit.u_tie_$kind"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "revision tie $name is missing"
    }
    lappend revision_ties $inst
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      fail "revision tie [$inst getName] drives no net"
    }
    set net_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
        incr net_loads
      }
    }
    if {$net_loads > 0} {
      incr read_nets
    }
  }
}
if {$read_nets != 8} {
  fail "$read_nets of the revision ties reach the read multiplexer, not 8"
}
set revision_x [expr {$sum_x / $loads}]
set revision_y [expr {$sum_y / $loads}]
foreach inst $revision_ties {
  place_near $inst $revision_x $revision_y
  $inst setDoNotTouch 1
  [[$inst getFirstOutput] getNet] setDoNotTouch 1
}
puts [format "Revision ties: 16 placed at (%.1f, %.1f) um" \
        [expr {double($revision_x) / $dbu}] [expr {double($revision_y) / $dbu}]]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Kind, cell and count. The flops come first, since they are the widest.
set cluster_cells {
  flop  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  4
  aoi22 AOI22x1_ASAP7_75t_L 2
  oai22 OAI22x1_ASAP7_75t_L 2
  xor2  XOR2x2_ASAP7_75t_L  2
  ao22  AO22x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   3
  buf   BUFx4_ASAP7_75t_L   2
  hold  HB2xp67_ASAP7_75t_L 1
  hold  HB4xp67_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set control_cells {
  nand2_slvt NAND2x1_ASAP7_75t_SL 1
  nor2_slvt  NOR2x1_ASAP7_75t_SL  1
  inv_slvt   INVx2_ASAP7_75t_SL   1
}

# Inputs of NAND, AOI and AO gates sit on the tie-high, all others and the
# flops' D on the tie-low, so that each cluster offers both constants.
set high_kinds {nand2 aoi22 ao22 nand2_slvt}

set clock_nets [dict create]
foreach clock {clk_core clk_reg} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock net at port $clock"
  }
  dict set clock_nets $clock [$bterm getNet]
}
# The enable is kept from repair until the stitch stage buffers it
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0

set cluster_report [open $reports/clusters.txt w]
puts $cluster_report "cluster kind target_x_um target_y_um clock cells"

proc build_cluster {name tx ty clock contents} {
  global db block dbu high_kinds clock_nets scan_enable cluster_report
  set placed {}
  foreach {kind cell count} $contents {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      fail "no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst_name spare_${name}_${kind}_$index
      while {[$block findInst $inst_name] ne "NULL"} {
        incr index
        set inst_name spare_${name}_${kind}_$index
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      place_near $inst $tx $ty
      lappend placed [list $kind $inst]
    }
  }

  set tie_low  [odb::dbNet_create $block spare_${name}_tielo]
  set tie_high [odb::dbNet_create $block spare_${name}_tiehi]
  foreach item $placed {
    lassign $item kind inst
    switch -- $kind {
      tielo {
        [$inst getFirstOutput] connect $tie_low
      }
      tiehi {
        [$inst getFirstOutput] connect $tie_high
      }
      flop {
        [$inst findITerm D]   connect $tie_low
        [$inst findITerm SE]  connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm QN]  connect [odb::dbNet_create $block [$inst getName]_qn]
      }
      default {
        set net [expr {$kind in $high_kinds ? $tie_high : $tie_low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_low  setDoNotTouch 1
  $tie_high setDoNotTouch 1
  puts $cluster_report [format "%s %s %.2f %.2f %s %d" $name \
      [expr {[string match g* $name] ? "grid" : "control"}] \
      [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] $clock [llength $placed]]
}

# ----------------------------------------------------------------------------
# Control unit clusters
# ----------------------------------------------------------------------------

# Four clusters for each control unit, one at the middle of each quarter of
# its cells, split by halving the longer side of their spread. The register
# block's spare flops are on clk_reg, all others on clk_core.
proc quarters {points} {
  set parts [list $points]
  while {[llength $parts] < 4} {
    set next {}
    foreach part $parts {
      set xs [lmap point $part {lindex $point 0}]
      set ys [lmap point $part {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $part]
      set middle [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
    }
    set parts $next
  }
  set targets {}
  foreach part $parts {
    set xs [lsort -integer [lmap point $part {lindex $point 0}]]
    set ys [lsort -integer [lmap point $part {lindex $point 1}]]
    set middle [expr {[llength $part] / 2}]
    lappend targets [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  return $targets
}

set control_units {tile_ctrl perf_counters reg_block east_if west_if}
set unit_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(tile_ctrl|perf_counters|reg_block|east_if|west_if)\.} [$inst getName] -> unit]} {
    set box [$inst getBBox]
    dict lappend unit_points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set control_clusters 0
foreach unit $control_units {
  if {![dict exists $unit_points $unit] || [llength [dict get $unit_points $unit]] < 8} {
    fail "control unit $unit has too few placed cells for its spares"
  }
  set clock [expr {$unit eq "reg_block" ? "clk_reg" : "clk_core"}]
  set index 0
  foreach target [quarters [dict get $unit_points $unit]] {
    lassign $target tx ty
    build_cluster $unit$index $tx $ty $clock [concat $cluster_cells $control_cells]
    incr index
    incr control_clusters
  }
}

# ----------------------------------------------------------------------------
# Grid clusters
# ----------------------------------------------------------------------------

# A 20 um square of the core gets a cluster when rows cover at least half
# of it, placed as near its middle as free sites allow. Squares mostly taken
# by a macro and its halo get none.
set pitch [expr {20 * $dbu}]
set core  [$block getCoreArea]
proc row_share {x0 y0 x1 y1} {
  global rows row_height
  set covered 0.0
  dict for {y segments} $rows {
    if {$y < $y0 || $y + $row_height > $y1} {
      continue
    }
    foreach segment $segments {
      lassign $segment s0 s1
      set overlap [expr {min($s1, $x1) - max($s0, $x0)}]
      if {$overlap > 0} {
        set covered [expr {$covered + double($overlap) * $row_height}]
      }
    }
  }
  return [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
}

set grid_clusters 0
for {set y0 [$core yMin]} {$y0 + $pitch / 2 < [$core yMax]} {incr y0 $pitch} {
  for {set x0 [$core xMin]} {$x0 + $pitch / 2 < [$core xMax]} {incr x0 $pitch} {
    set x1 [expr {min($x0 + $pitch, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch, [$core yMax])}]
    if {[row_share $x0 $y0 $x1 $y1] < 0.5} {
      continue
    }
    build_cluster [format g%02d $grid_clusters] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
      clk_core $cluster_cells
    incr grid_clusters
  }
}
close $cluster_report
$scan_enable setDoNotTouch 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set spares 0
set area   0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Spares: %d grid and %d control clusters, %d cells, %.1f um2" \
        $grid_clusters $control_clusters $spares $area]

connect_supplies
check_placement -verbose -report_file_name $reports/placement_faults.rpt
save_checkpoint 4_spares
