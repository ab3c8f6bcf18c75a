# ----------------------------------------------------------------------------
# clock_route_report.tcl: clock wire by layer, trunks and leaves
# ----------------------------------------------------------------------------

# Reads the routed database named by ROUTED (.odb, or .def with the kit's
# LEFs) and writes REPORT. The run fails where a trunk has wire off the
# trunk layers, or where the layout has no routed clock to judge.

set routed       $::env(ROUTED)
set report_path  $::env(REPORT)
set trunk_layers {M6 M7}
set clock_ports  {clk_core clk_reg}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {![file exists $routed]} {
  fail "no routed layout at $routed"
}
if {[file extension $routed] eq ".odb"} {
  read_db $routed
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $routed
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

# ----------------------------------------------------------------------------
# Clock nets by clock and level
# ----------------------------------------------------------------------------

# The walk starts at each clock port and passes buffers, inverters and clock
# gates. A net that reaches the clock pin of a register, macro or clock gate
# is a leaf, as the tree builder counts its sinks. Every other net of the
# walk feeds buffers alone and is a trunk.
proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

set net_clock [dict create]
set net_level [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $net_clock [$net getName]]} {
      continue
    }
    set level trunk
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
      if {![is_buffer $master]} {
        set level leaf
      }
    }
    dict set net_clock [$net getName] $port
    dict set net_level [$net getName] $level
  }
}

# ----------------------------------------------------------------------------
# Wire by layer
# ----------------------------------------------------------------------------

# The router reaches a pin from a trunk through a stack of vias with short
# jogs on the layers between. A piece of trunk wire off the trunk layers
# that is no longer than this reach, and lies within it of one of the net's
# own pins, counts as such a via to a pin. Any other fails the run.
set pin_reach_um 3.0

proc box_gap_um {box other} {
  set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
  set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
  return [expr {double(max($dx, $dy)) / $::dbu}]
}

proc pin_gap_um {net box} {
  set gap 1e9
  foreach iterm [$net getITerms] {
    set gap [expr {min($gap, [box_gap_um $box [$iterm getBBox]])}]
  }
  foreach bterm [$net getBTerms] {
    set gap [expr {min($gap, [box_gap_um $box [$bterm getBBox]])}]
  }
  return $gap
}

proc add_length {key length} {
  if {![dict exists $::totals $key]} {
    dict set ::totals $key 0.0
  }
  dict set ::totals $key [expr {[dict get $::totals $key] + $length}]
}

# Each wire rectangle carries half its width past both ends of its segment,
# so its length is its long side less its short side. Router patches are
# counted as wire too.
set totals     [dict create]
set unwired    {}
set pin_access 0
set off_layer  {}
foreach name [dict keys $net_clock] {
  set net [$block findNet $name]
  set key [list [dict get $net_clock $name] [dict get $net_level $name]]
  add_length [list {*}$key nets] 1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unwired $name
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      add_length [list {*}$key vias] 1
      continue
    }
    set layer  [[$shape getTechLayer] getName]
    set box    [$shape getBox]
    set dx     [expr {[$box xMax] - [$box xMin]}]
    set dy     [expr {[$box yMax] - [$box yMin]}]
    set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
    add_length [list {*}$key $layer] $length
    if {[lindex $key 1] ne "trunk" || $layer in $trunk_layers} {
      continue
    }
    set gap [pin_gap_um $net $box]
    if {$gap <= $pin_reach_um && $length <= $pin_reach_um} {
      incr pin_access
      add_length [list {*}$key pin_access] $length
    } else {
      lappend off_layer [format "%s %s %.3f um on %s at (%.3f %.3f), %.1f um from its nearest pin" \
                           [lindex $key 0] $name $length $layer \
                           [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $gap]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_path w]
puts $report "Clock wire by layer (um), from $routed"
puts $report ""
set header [format "%-10s %-6s %6s %7s" clock level nets vias]
foreach layer $routing_layers {
  append header [format " %9s" $layer]
}
puts $report $header
foreach port $clock_ports {
  foreach level {trunk leaf} {
    set key  [list $port $level]
    set nets [expr {[dict exists $totals [list {*}$key nets]] ? int([dict get $totals [list {*}$key nets]]) : 0}]
    set vias [expr {[dict exists $totals [list {*}$key vias]] ? int([dict get $totals [list {*}$key vias]]) : 0}]
    set line [format "%-10s %-6s %6d %7d" $port $level $nets $vias]
    foreach layer $routing_layers {
      set length [expr {[dict exists $totals [list {*}$key $layer]] ? [dict get $totals [list {*}$key $layer]] : 0.0}]
      append line [format " %9.1f" $length]
    }
    puts $report $line
  }
}
puts $report ""
foreach port $clock_ports {
  set key [list $port trunk pin_access]
  set length [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
  puts $report [format "%s trunk wire off %s within %.1f um of a pin: %.1f um" \
                  $port [join $trunk_layers { and }] $pin_reach_um $length]
}
puts $report "Pieces of trunk wire counted as vias to pins: $pin_access"
puts $report "Trunk wire off [join $trunk_layers { and }] elsewhere: [llength $off_layer] piece(s)"
foreach line $off_layer {
  puts $report "  $line"
}
puts $report "Clock nets without wire: [llength $unwired]"
foreach name $unwired {
  puts $report "  $name"
}

# Verdict, in the report and on the console
set verdict "PASS every trunk wire lies on [join $trunk_layers { and }]"
foreach port $clock_ports {
  if {![dict exists $totals [list $port trunk nets]]} {
    set verdict "FAIL $port has no trunk net"
  }
}
if {[llength $unwired] > 0} {
  set verdict "FAIL [llength $unwired] clock net(s) have no wire"
}
if {[llength $off_layer] > 0} {
  set verdict "FAIL [llength $off_layer] piece(s) of trunk wire lie off [join $trunk_layers { and }], see $report_path"
}
puts $report ""
puts $report "Verdict: $verdict"
close $report
puts [read [open $report_path]]

if {[string match FAIL* $verdict]} {
  puts $verdict
  exit 1
}
puts $verdict
