# ----------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn
read_constraints
set_parasitics_model
bar_cells [concat $dont_use_patterns $slvt_pattern]
check_constraint_coverage

# ----------------------------------------------------------------------------
# East interface control
# ----------------------------------------------------------------------------

# At 1 GHz east_ready keeps about 400 ps inside the block, into the queue's
# pop, the beat count, the stall pulse and the data gate's enable. Placed
# freely, the beat count and tile-end registers followed the counters to
# the north-west, 185 um from the pin. These registers and the data gate
# are held in a small box beside the east interface pins. The detailed
# placer keeps other cells out of a region, so the box is no larger than
# they need: a 40 x 40 um box stood empty around its 30 cells.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set east_box   {228.0 65.0 238.0 85.0}
set east_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_east_if\.(beat_count_q|tile_done|stall|fill_q|read_ptr_q|write_ptr_q|valid_q|first_q|u_data_gate)} \
         [$inst getName]]} {
    lappend east_cells $inst
  }
}
if {[llength $east_cells] < 20} {
  fail "only [llength $east_cells] east interface control cells found"
}
set region [odb::dbRegion_create $block east_control]
$region setRegionType INCLUSIVE
lassign [lmap value $east_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region east_control]
foreach inst $east_cells {
  $group addInst $inst
}
puts "East interface control: [llength $east_cells] cells in $east_box"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The scan enable is buffered by location once the chains are stitched, so
# the repairs inside placement leave it alone.
set_dont_touch [get_nets scan_en]

# Cells fill about 40% of the rows, so a target density of 0.6 leaves them
# spread enough for the hold buffers at the SRAM pins and for the clock tree.
# Placement is not timing driven. Its own repair added 24,000 buffers, and
# the routed layout then had 2,100 more cells and 27 ps less setup slack at
# SS than with the repairs of the placement stage alone.
global_placement -routability_driven -density 0.60
connect_supplies

# ----------------------------------------------------------------------------
# Reset gates of the port outputs
# ----------------------------------------------------------------------------

# core_rst_n forces west_ready and east_valid low, and both gates take the
# pin through one shared cell. Anywhere between the two edges gives that
# cell the same wire length, and placed 95 um east of the pin it left
# 280 um of wire on the path to west_ready, which then missed setup by
# 24 ps at the tree stage. A cell on the pin's net that drives the gates of
# both ports is therefore moved beside the pin, and each gate beside its
# port, which it drives alone.
set reset_pin   [$block findBTerm core_rst_n]
set gate_insts  {}
foreach port {west_ready east_valid} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend gate_insts [[$iterm getInst] getName]
    }
  }
}
set pin_box [$reset_pin getBBox]
set moved   0
foreach iterm [[$reset_pin getNet] getITerms] {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$output getNet] getITerms] {set name [[$load getInst] getName]}]
    if {[lsearch -exact $loads [lindex $gate_insts 0]] >= 0 &&
        [lsearch -exact $loads [lindex $gate_insts 1]] >= 0} {
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
      set y [expr {[$pin_box yMin] - round(3.0 * $dbu)}]
      $inst setLocation $x $y
      incr moved
      puts "Reset gate driver [$inst getName] moved beside core_rst_n"
    }
  }
}
if {[llength $gate_insts] != 2} {
  fail "west_ready and east_valid should have one driver each, found [llength $gate_insts]"
}
puts "Reset gate drivers moved to the pin: $moved"

set core [$block getCoreArea]
foreach port {west_ready east_valid} name $gate_insts {
  set inst [$block findInst $name]
  set box  [[$block findBTerm $port] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2 - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  puts "Port gate $name moved beside $port"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_checkpoint 4_global_place
