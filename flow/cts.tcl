# ----------------------------------------------------------------------------
# cts.tcl: clock trees, SRAM clocks and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 6_place
read_constraints
set_parasitics_model
bar_cells [concat $dont_use_patterns $slvt_pattern]

set block   [ord::get_db_block]
set reports $results/7_cts
file mkdir $reports

# Trunks are priced on the grade's layers, leaves on M4 and M5
set_routing_layers -signal M2-M7 \
                   -clock $grade_clock_trunk_bottom_layer-$grade_clock_trunk_top_layer
set_wire_rc -clock -layers {M4 M5}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. Clock inputs and the
# ports held by case analysis are left out.
buffer_ports -inputs -outputs

# The scan outputs are left out above, because the constraints hold them
# constant through their scan_en gates. Each gets a buffer of its own, kept
# from the repairs and placed 2 um inside its pin, so that the repairs can
# still size and buffer the longer wire ahead of it.
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports scan_out*] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set x   [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y   [expr {min(double([$box yMin]) / $dbu, [[$block getDieArea] dy] / double($dbu) - 2.0)}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $port] \
                            -location [list $x $y] -buffer_name scan_out_buffer]
  set_dont_touch $buffer
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their pins are taken off until the register
# tree stands, and each SRAM is then hung on it.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      dict lappend sram_clock_pins $inst [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off: [llength [concat {*}[dict values $sram_clock_pins]]]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees are built to 50 ps at the slow corner, 10 ps inside the grade's
# clock limit. Built to 60 ps, a trunk net reached 61.8 ps once routed and
# extracted, with its driver already at the largest size. The modes read
# afterwards restore the grade's limit.
set_max_transition -clock_path 50 [all_clocks]

# Leaf clusters are held to 24 sinks within 24 um. The default clusters, up
# to 50 sinks, left leaf nets of 120 um whose far pins reached 69 ps at the
# slow corner once routed on M2 to M5, over the grade's 60 ps. The skew is
# held to 15 ps, because the 45 branches behind clock gates meet many flops
# of other branches by direct links, and at 30 ps their hold took 110 more
# cells.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                     -root_buf BUFx16f_ASAP7_75t_L \
                     -max_skew 15 \
                     -sink_clustering_enable \
                     -sink_clustering_size 24 \
                     -sink_clustering_max_diameter 24

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets reach register clock pins. The walk follows tree buffers and
# stops at clock gates, whose own trees hang below them.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf    0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_tree_cell $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its
# clock pin, fed from the input of the tree buffer one level above that
# leaf buffer. The SRAM is then clocked about one tree level (25 ps at FF)
# ahead of the registers around it, which covers most of the 50 ps hold
# time of its inputs. Fed at the leaf level, these inputs took 2,400 hold
# cells, while the paths into and out of the SRAMs keep over 400 ps of
# setup slack at SS. Its two clock pins with their wire need a stronger
# cell than a leaf's to stay under the 60 ps limit.
set dbu               [$block getDbUnitsPerMicron]
set sram_clock_buffer BUFx16f_ASAP7_75t_L
dict for {inst pins} $sram_clock_pins {
  lassign [lindex $pins 0] first_iterm root_name
  lassign [iterm_centre $first_iterm] pin_x pin_y

  set nearest  NULL
  set distance 1e18
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    set driver [driver_iterm $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_centre $driver] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap < $distance} {
      set nearest  $driver
      set distance $gap
    }
  }
  if {$nearest eq "NULL"} {
    fail "no leaf of the $root_name tree for [$inst getName]"
  }

  set leaf_buffer [$nearest getInst]
  set feed        [[input_iterm $leaf_buffer] getNet]
  set upper       [driver_iterm $feed]
  if {$upper ne "NULL" && [is_tree_cell [[$upper getInst] getMaster]]} {
    set feed [[input_iterm [$upper getInst]] getNet]
  }
  set load_pins {}
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm connect $feed
    lappend load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
                            -load_pins $load_pins \
                            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                            -buffer_name clkbuf_sram \
                            -net_name clknet_sram]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  foreach iterm [$buffer_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  puts [format "SRAM %s on %s, beside %s %.1f um away" [$inst getName] \
          [$feed getName] [$leaf_buffer getName] [expr {double($distance) / $dbu}]]
}

detailed_placement
connect_supplies

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by place before the tree existed, so about a
# third of their links joined flops on different leaf nets, whose skew took
# 1,600 hold cells in shift. Each chain keeps its flops and its walk, but
# the flops of one leaf net now follow each other, in the order in which
# the walk first reaches that net.
set chains {}
set chain_file [open $results/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      fail "scan flop [string trim $line] is missing"
    }
    lset chains end [concat [lindex $chains end] [list $inst]]
  }
}
close $chain_file

set leaf_links 0
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order  [lindex $chains $chain]
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set sorted {}
  dict for {leaf members} $groups {
    set sorted [concat $sorted $members]
  }
  set sorted [safe_end $sorted]

  set head [[[lindex $order 0] findITerm SI] getNet]
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    fail "no scan_out_gate_$chain"
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  foreach inst $sorted {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous
  incr leaf_links [expr {[dict size $groups] - 1}]

  puts $report "chain $chain [llength $sorted]"
  foreach inst $sorted {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "Scan links between leaf nets: $leaf_links"
remove_unloaded_buffers
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable and test mode
# ----------------------------------------------------------------------------

# Both ports are held by case analysis in every mode, so the timer gives
# their nets no slew and repair passes them by, while sign-off holds them to
# the 90 ps limit. Their repair runs here with the case analysis lifted.
# It keeps no margin: a margin of 20% applies to every net and added 2,600
# buffers, while the ECO stage repairs the few nets that the extracted
# wires take over the limit. The modes below start afresh. The enable's own
# tree, kept from the repairs of placement, is freed first.
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# The repaired tree is kept from the timing repairs below. They sized 370 of
# its leaf buffers from BUFx12f up to BUFx24, though the modes hold the
# enable constant. The ECO stage frees it again for its own repair.
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      $inst setDoNotTouch 1
      $output setDoNotTouch 1
      lappend pending $output
    }
  }
}

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Sign-off times each mode at one corner at a time, and the grade's derates
# follow the corner's role. Each pair of mode and corner is therefore read
# as a mode of its own, with its role set while its constraints are read.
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

estimate_parasitics -placement
report_stage "tree"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement
report_stage "repair_design"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

proc worst_setup {} {
  return [lindex [scene_slack func_slow max] 0]
}

# As at placement, only the cells of late paths change. Sizing every cell
# together upsized about 6,000 cells on paths that met, for 190 um2. The
# repair aims at 50 ps, because its own small margin once left the
# transmittance loop at 34 ps here, and sign-off asks for 40 with the derates.
repair_timing -setup -skip_vt_swap -few_cells -setup_margin 50
detailed_placement
estimate_parasitics -placement
report_stage "repair LVT"

# SLVT goes to the cells of paths under the 1 GHz goal of 20 ps, by Vt
# swaps and sizing alone. With every move and a 50 ps margin this pass
# resized 19,761 cells, 5,761 of them to SLVT, against 101 failing
# endpoints at 900 MHz; with -few_cells it changed nothing at 1 GHz.
set slvt_limit 0.28
if {[worst_setup] < 0} {
  unset_dont_use [get_lib_cells $slvt_pattern]
  bar_cells $dont_use_patterns
  repair_timing -setup -sequence {vt_swap size} -setup_margin 20
  detailed_placement
  estimate_parasitics -placement
  report_stage "repair SLVT"
  bar_cells $slvt_pattern
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Both modes are repaired at once, so shift paths get their hold cells here.
# The margin is small, because the extracted layout is judged again in the
# ECO stage.
set cells_before_hold [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}

# The SRAM inputs need about 50 ps of hold each, four BUFx2 at the fast
# corner. The delay cells give 30 ps in the area of 1.4 BUFx2, so this
# repair may take them: its hold cells fell from 2,690 to 2,050, and those
# of the final layout from 4,170 to 3,600. The later stages pad small
# misses and keep to buffers, since HB1 there filled the padding's area
# budget with more, smaller cells.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_hold_off_setup_paths func_slow 50 5 -placement
bar_cells {HB*_ASAP7*}
detailed_placement
estimate_parasitics -placement
report_stage "repair hold"

# ----------------------------------------------------------------------------
# Hold cells by start and end point
# ----------------------------------------------------------------------------

# Each new cell is charged to the earliest hold path through it over the
# three scenes, by the class of that path's start and end points.
proc pin_class {pin role} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    switch -glob -- $name {
      core_rst_n  { return core_rst_n }
      reg_rst_n   { return reg_rst_n }
      west_*      { return west_port }
      east_*      { return east_port }
      reg_*       { return register_port }
      scan_*      -
      test_mode   { return scan_port }
      default     { return other_port }
    }
  }
  set inst   [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set port   [get_property $pin lib_pin_name]
  if {[string match fake* $master]} {
    return sram
  }
  if {$role eq "start"} {
    return register
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  switch -- $port {
    SI      { return register_scan_in }
    D       { return register_data }
    RESETN  -
    SETN    { return register_clear }
    default { return register_$port }
  }
}

set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_hold [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}

set hold_list [open $reports/hold_cells.txt w]
puts $hold_list [join [dict keys $added] "\n"]
close $hold_list

set hold_classes [dict create]
set hold_starts  [dict create]
set hold_ends    [dict create]
dict for {name inst} $added {
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set input $iterm
      break
    }
  }
  set class "unknown unknown"
  if {$input ne "NULL"} {
    set worst_path  ""
    set worst_slack 1e30
    foreach {scene sdc role} $scenes {
      set paths [find_timing_paths -through [get_pins $name/[[$input getMTerm] getName]] \
                                   -path_delay min -scenes $scene -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst_path  $path
        }
      }
    }
    if {$worst_path ne ""} {
      set start_pin [get_property $worst_path startpoint]
      set end_pin   [get_property $worst_path endpoint]
      set class [list [pin_class $start_pin start] [pin_class $end_pin end]]
      dict incr hold_starts [get_full_name $start_pin]
      dict incr hold_ends   [get_full_name $end_pin]
    }
  }
  dict incr hold_classes $class
}

proc print_top {channel title counts limit} {
  puts $channel $title
  set rows [lsort -integer -decreasing -index 1 [lmap {key value} $counts {list $key $value}]]
  foreach row [lrange $rows 0 [expr {$limit - 1}]] {
    puts $channel [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
  }
}

set hold_report [open $reports/hold_buffers.rpt w]
puts $hold_report [format "hold_cells_total  %d" [dict size $added]]
puts $hold_report ""
puts $hold_report [format "%-18s %-22s %7s" start end cells]
foreach row [lsort -integer -decreasing -index 2 \
               [lmap {key value} $hold_classes {list {*}$key $value}]] {
  puts $hold_report [format "%-18s %-22s %7d" {*}$row]
}
puts $hold_report ""
print_top $hold_report "Start points with the most hold cells" $hold_starts 15
puts $hold_report ""
print_top $hold_report "End points with the most hold cells" $hold_ends 15
close $hold_report
puts [read [open $reports/hold_buffers.rpt]]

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

save_checkpoint 7_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $reports/summary.rpt w]
foreach {scene sdc role} $scenes {
  lassign [scene_slack $scene max] setup setup_total
  lassign [scene_slack $scene min] hold hold_total
  puts $summary [format "%-22s %.1f" ${scene}_setup_wns_ps $setup]
  puts $summary [format "%-22s %.1f" ${scene}_setup_tns_ps $setup_total]
  puts $summary [format "%-22s %.1f" ${scene}_hold_wns_ps $hold]
  puts $summary [format "%-22s %.1f" ${scene}_hold_tns_ps $hold_total]
}
lassign [cell_counts] cells slvt
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %.2f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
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
