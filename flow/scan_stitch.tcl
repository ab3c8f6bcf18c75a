# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_spares

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock pin is followed back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [input_iterm $inst]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    fail "scan flop [$inst getName] is clocked by '$clock', not by clk_core or clk_reg"
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain runs south down the west half of its flops and back north up
# the east half, in bands 2 um high walked alternately west and east, so that
# both of its ends lie near the scan pins on the north edge.
proc walk {insts descending} {
  set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set sorted [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chain_order {insts} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
  }
  set by_x   [lsort -integer -index 0 $by_x]
  set middle [expr {[llength $by_x] / 2}]
  set west   {}
  set east   {}
  foreach item [lrange $by_x 0 [expr {$middle - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $middle end] {
    lappend east [lindex $item 1]
  }
  return [concat [walk $west 1] [walk $east 0]]
}

# Chains 0 to 6 share the clk_core flops in strips from west to east, and
# their lengths differ by one at most.
set core_flops {}
foreach inst [dict get $flops clk_core] {
  lappend core_flops [list [lindex [centre $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set core_count [llength $core_flops]
set core_chains 7
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains)}]
  set strip {}
  foreach item [lrange $core_flops $start [expr {$start + $length - 1}]] {
    lappend strip [lindex $item 1]
  }
  lappend chains [safe_end [chain_order $strip]]
  incr start $length
}
lappend chains [safe_end [chain_order [dict get $flops clk_reg]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Whatever drove a scan output before (a tie, a buffer) is removed, and so is
# every cell left driving nothing behind it.
proc clear_driver {net} {
  set doomed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend doomed [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $doomed] > 0} {
    set inst   [lindex $doomed 0]
    set doomed [lrange $doomed 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend doomed [$driver getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Global placement was barred from buffering the enable, which is buffered
# by location below
set scan_enable [port_net scan_en]
$scan_enable setDoNotTouch 0
set and_master  [$db findMaster AND2x2_ASAP7_75t_L]
set report      [open $results/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order    [lindex $chains $chain]
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output_net [port_net scan_out\[$chain\]]
  clear_driver $output_net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output_net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED

  puts [format "Scan chain %d: %5d flops, ends at %s" $chain [llength $order] \
          [[lindex $order end] getName]]
  puts $report "chain $chain [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Splits load pins into as few groups of at most the given size as there
# can be, cutting the longer side of their box each time in proportion to
# the groups on either side.
proc split_loads {pins limit} {
  set count [llength $pins]
  if {$count <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $pin]
  }
  set keyed  [lsort -integer -index 0 $keyed]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut    [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set low    {}
  set high   {}
  foreach item [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $cut end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_loads $low $limit] [split_loads $high $limit]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The enable reaches every scan flop. Repair need not buffer it, since the
# functional constraints hold it constant, so it gets a tree here. A scan
# pin loads 1.05 fF, so a leaf BUFx12f drives 32 of them and their wire in
# about 60 ps at the slow corner. Leaves of 24 pins behind BUFx4 reached
# 110 ps, and repair then added 470 buffers behind them. Upper levels drive
# at most 8 buffer inputs over longer wires. The tree is kept from the
# repairs of placement, whose setup repair took out leaf buffers under the
# functional case analysis and left up to 96 scan pins on one upper net.
set leaf_fanout   32
set upper_fanout  8
set leaf_master   [$db findMaster BUFx12f_ASAP7_75t_L]
set upper_master  [$db findMaster BUFx16f_ASAP7_75t_L]
set buffer_master $leaf_master
set fanout_limit  $leaf_fanout
set tree_cells    {}
set level 0
while {1} {
  set loads [input_loads $scan_enable]
  if {$level > 0 && [llength $loads] <= $upper_fanout} {
    break
  }
  set index 0
  foreach group [split_loads $loads $fanout_limit] {
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    set net    [odb::dbNet_create $block scan_enable_${level}_$index]
    set sum_x  0
    set sum_y  0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree_cells $buffer
    incr index
  }
  puts "Scan enable: level $level, $index buffers"
  set buffer_master $upper_master
  set fanout_limit  $upper_fanout
  incr level
}

# The top level is driven from beside the port, so that the port's own
# driver sees one short wire.
set root     [odb::dbInst_create $block $upper_master scan_enable_buffer_root]
set root_net [odb::dbNet_create $block scan_enable_root]
foreach iterm [input_loads $scan_enable] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
set pin_box [[$block findBTerm scan_en] getBBox]
set dbu     [$block getDbUnitsPerMicron]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                  [expr {min([$pin_box yMin], [[$block getDieArea] yMax] - 2 * $dbu)}]
$root setPlacementStatus PLACED
lappend tree_cells $root

foreach buffer $tree_cells {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

connect_supplies
save_checkpoint 5_stitch
