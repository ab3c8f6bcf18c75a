# ----------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at 456 rows, 246.24 x 123.12 um. It was sized at
# the frozen RTL for 53% utilization of the scan-swapped cells and the
# macros, and every DFFHQN flop becomes its SDFH twin in the scan step, so
# the utilization below is taken from the twin's area.
set rows           456
set cell_area      0.0
set macro_area     0.0
set flops          0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH${drive}_$suffix]
    if {$master eq "NULL"} {
      fail "no scan twin for [[$inst getMaster] getName]"
    }
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set height      [expr {$rows * $row_height}]
set width       [expr {2.0 * $height}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

puts [format "Outline: %d flops counted as scan flops" $flops]
puts [format "Outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: %d rows, %.3f x %.3f um, utilization %.2f%%" \
        $rows $width $height [expr {100 * $utilization}]]
if {$utilization > 0.60} {
  fail [format "the netlist fills %.1f%% of the fixed outline" [expr {100 * $utilization}]]
}

initialize_floorplan -die_area [list 0 0 $width $height] \
                     -core_area [list 0 0 $width $height] \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The M5 supply pairs repeat every 5.4 um and fill the first 0.7 um of each
# pitch. Macro origins are snapped so that no macro edge lands under a pair,
# where a strap would cover the pin edge and miss the M4 supply bars: list
# buffers at mid-pitch, framebuffers (8.36 um wide) on the half pitch.
proc grid_snap {x pitch offset} {
  return [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
}

proc grid_ceil {x pitch offset} {
  return [expr {ceil(($x - $offset) / $pitch - 1e-9) * $pitch + $offset}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set halo_x  2.0
set halo_y  2.0
set min_row 14.0

# List buffers: buffer 0 is mirrored so that its pin edge faces buffer 1's
# across the control channel. The rows of the channel, at least 14 um long,
# take the control logic and the hold buffers of the 274 inputs (some 820
# BUFx2, 60 um2). The margin to the west edge holds the input skid buffer.
set list_buffers [macros_of fakeram_256x128]
set list_east    0.0
if {[llength $list_buffers] != 2} {
  fail "expected 2 fakeram_256x128 list buffers, found [llength $list_buffers]"
}
set list_width [expr {double([[[lindex $list_buffers 0] getMaster] getWidth]) / $dbu}]
set list_x(0)  [grid_ceil [expr {$min_row + $halo_x}] 5.4 2.7]
set list_x(1)  [grid_ceil [expr {$list_x(0) + $list_width + $min_row + 2 * $halo_x}] 5.4 2.7]
foreach inst $list_buffers {
  set name [$inst getName]
  if {![regexp {buffer(\d)} $name -> index]} {
    fail "cannot tell the list buffer index of $name"
  }
  set list_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {($height - $list_height) / 2.0}]
  set orientation [expr {$index == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $list_x($index) $y] -orientation $orientation
  set list_east [expr {max($list_east, $list_x($index) + $list_width)}]
}
if {$list_east > $width / 3.0} {
  fail [format "list buffers end at %.1f um, east of the west third" $list_east]
}

# Framebuffers: four lane columns between setup and the east interface.
# Lanes 0 to 3 sit under the north row, lanes 4 to 7 over the south row. Read
# data leaves at the bottom of an unmirrored macro, so the south row is
# mirrored to bring it up towards its lane. The rows between the columns take
# the hold buffers of each framebuffer's 142 inputs (some 430 BUFx2).
set lanes_west  [expr {0.45 * $width}]
set lanes_east  [expr {0.93 * $width}]
set lane_pitch  [grid_snap [expr {($lanes_east - $lanes_west) / 4.0}] 2.7 0.0]
set lane_first  [grid_snap [expr {$lanes_west + 0.5 * $lane_pitch}] 2.7 0.0]
set framebuffers [macros_of fakeregfile_64x64]
if {[llength $framebuffers] != 8} {
  fail "expected 8 fakeregfile_64x64 framebuffers, found [llength $framebuffers]"
}
foreach inst $framebuffers {
  set name [$inst getName]
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    fail "cannot tell the lane of $name"
  }
  set master    [$inst getMaster]
  set fb_height [expr {double([$master getHeight]) / $dbu}]
  set column    [expr {$lane % 4}]
  set x [expr {$lane_first + $column * $lane_pitch}]
  if {$lane < 4} {
    set y [expr {$height - $fb_height}]
    set orientation R0
  } else {
    set y 0.0
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set site_dbu    [$site getWidth]
set macros      [concat $list_buffers $framebuffers]
set faults      0
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "ERROR: $name has orientation [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: $name lies outside the core"
    incr faults
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0} {
    puts "ERROR: $name is off the site grid"
    incr faults
  }
  set west_rows [expr {[$box xMin] - [$core xMin] - $halo_x * $dbu}]
  set east_rows [expr {[$core xMax] - [$box xMax] - $halo_x * $dbu}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ERROR: $name overlaps [$other getName]"
      incr faults
    }
    if {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      if {[$other_box xMax] <= [$box xMin]} {
        set west_rows [expr {min($west_rows, [$box xMin] - [$other_box xMax] - 2 * $halo_x * $dbu)}]
      } elseif {[$other_box xMin] >= [$box xMax]} {
        set east_rows [expr {min($east_rows, [$other_box xMin] - [$box xMax] - 2 * $halo_x * $dbu)}]
      }
    }
  }

  # Rows beside a macro are either absent or at least 14 um long
  foreach rows [list $west_rows $east_rows] {
    if {$rows > 0 && $rows < $min_row * $dbu} {
      puts [format "ERROR: %s leaves rows of %.2f um beside it" $name [expr {double($rows) / $dbu}]]
      incr faults
    }
  }
  puts [format "Macro %-44s %-4s at %8.3f %8.3f" $name [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {$faults > 0} {
  fail "$faults macro placement faults"
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# The halo is recorded on each macro as well as cut out of the rows, so that
# it shows in the DEF. An instance halo holds margins, not coordinates.
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
}

tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_L \
        -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x $halo_x \
        -halo_width_y $halo_y

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
connect_supplies

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pins stay where release 1.1 placed them, since the SoC routes to them.
# That placement kept west pins on the left edge, east pins on the right,
# the clocks at the north edge centre, the other north pins between 22% and
# 49% of the width, and every north pin clear of the M5 strap pairs. The
# pin map gives each pin's layer and centre. A pin is 0.024 um wide and
# 0.084 um deep into the die. The map's first seven fields hold no quotes.
set pin_map [open release/1.1/rast_tile_pins.csv]
set pin_count 0
while {[gets $pin_map line] >= 0} {
  if {[string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] port bit direction edge layer x y
  set name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
  if {$edge eq "north"} {
    set size {0.024 0.084}
  } else {
    set size {0.084 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  incr pin_count
}
close $pin_map
if {$pin_count != [llength [get_ports *]]} {
  fail "the pin map places $pin_count pins of [llength [get_ports *]]"
}

save_checkpoint 1_floorplan
