# ----------------------------------------------------------------------------
# path_families.tcl: worst setup slack by path family, slow corner
# ----------------------------------------------------------------------------

set_thread_count 4

# ----------------------------------------------------------------------------
# Families
# ----------------------------------------------------------------------------

# One row a set of paths, given by the objects that start, pass and end
# them (port:, cell:, pin: or clock: and a pattern). A family with several
# rows takes their union. Families may overlap, and "other" is the worst
# path that no row holds.
#  family           from                                  through  to
set families {
  {transmittance    {}                                    {} {cell:g_lane*.u_lane.wr_word* cell:g_lane*.u_lane.sat_q* cell:g_lane*.u_lane.forward_q*}}
  {pixel_data       {}                                    {} {cell:g_lane*.u_lane.px_data_n*}}
  {setup_products   {}                                    {} {cell:u_setup.s2_dx_square_q* cell:u_setup.s2_dy_square_q* cell:u_setup.s2_u_product_q* cell:u_setup.s3_x_product_q* cell:u_setup.s3_y_product_q*}}
  {setup_negate     {}                                    {} {cell:u_setup.bc_x_q* cell:u_setup.bc_y_q* cell:u_setup.bc_u_q*}}
  {lane_products    {}                                    {} {cell:g_lane*.u_lane.product_low* cell:g_lane*.u_lane.product_xy* cell:g_lane*.u_lane.product_high* cell:g_lane*.u_lane.lookup_value*}}
  {counters         {}                                    {} {cell:u_perf_counters.*_cycles_q* cell:u_perf_counters.tiles_completed_q* cell:u_perf_counters.subtiles_*_q* cell:u_perf_counters.records_*_q*}}
  {broadcast        {cell:u_setup.bc_* cell:u_tile_ctrl.thresh0* cell:u_tile_ctrl.thresh1* cell:u_tile_ctrl.bg0* cell:u_tile_ctrl.bg1* cell:u_tile_ctrl.dr_*}
                                                          {} {cell:g_lane*}}
  {saturation       {}                                    {} {cell:u_tile_ctrl.sr_* cell:u_tile_ctrl.sat_q* cell:u_tile_ctrl.group_sat_q* cell:u_tile_ctrl.subtile_sat_q* cell:u_tile_ctrl.all_sat*}}
  {saturation       {cell:u_tile_ctrl.subtile_sat_q* cell:u_tile_ctrl.all_sat*}
                                                          {} {}}
  {sram_read        {cell:*.u_macro}                      {} {}}
  {port_west_in     {port:west_valid port:west_data*}     {} {}}
  {port_west_ready  {}                                    {} {port:west_ready}}
  {port_east_ready  {port:east_ready}                     {} {}}
  {port_east_out    {}                                    {} {port:east_valid port:east_data* port:east_first}}
  {port_register    {port:reg_req port:reg_write port:reg_addr* port:reg_wdata*}
                                                          {} {}}
  {port_register    {}                                    {} {port:reg_ack port:reg_rdata*}}
  {core_reset       {port:core_rst_n}                     {} {}}
  {core_reset       {cell:u_core_reset_sync.*}            {} {}}
  {crossing         {clock:clk_reg}                       {} {clock:clk_core}}
  {crossing         {clock:clk_core}                      {} {clock:clk_reg}}
}

set margin 20.0

# ----------------------------------------------------------------------------
# Output lines for path_families.py
# ----------------------------------------------------------------------------

proc stop {message} {
  puts "FAIL session $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach library $::env(PATHFAM_LIBERTY) {
  read_liberty $library
}
read_db $::env(PATHFAM_ODB)
read_spef $::env(PATHFAM_SPEF)

set unlinked {}
foreach lef_library [[ord::get_db] getLibs] {
  foreach cell [$lef_library getMasters] {
    set signal_pins 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins > 0 && [llength [get_lib_cells -quiet */[$cell getName]]] == 0} {
      lappend unlinked [$cell getName]
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
set missing {}
foreach name $unlinked {
  if {[dict exists $used $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] placed cells have no timing view: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC takes the slow corner's derates from the role, and refers the
# port budgets to the built trees' mean arrival
set ::env(SIGNOFF_ROLE) slow
unset -nocomplain ::env(CORNER_ROLE)
set ::clock_tree_built 1

tee -variable sdc_log [list read_sdc $::env(PATHFAM_SDC)]
set_propagated_clock [all_clocks]

set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|matches nothing} $line]} {
    incr unmatched
  }
}
puts "NOTE sdc $::env(PATHFAM_SDC), [llength [all_clocks]] clocks, $unmatched objects match nothing"
if {[llength [get_clocks -quiet clk_core]] == 0} {
  stop "no clock clk_core after read_sdc"
}
puts "NOTE clk_core period [get_property [get_clocks clk_core] period] ps"

# The slow role must bring the aging term into the late derates
if {![info exists ::grade_late_data] || $::grade_late_data < 1.05 * 1.06 - 1e-6} {
  stop "late data derate is not the slow corner's"
}
puts [format "NOTE late derates: data %.4f, clock %.4f, SRAM %.4f" $::grade_late_data $::grade_late_clock $::grade_late_sram]

# ----------------------------------------------------------------------------
# Pattern lookup
# ----------------------------------------------------------------------------

# Returns the objects for find_timing_paths and a dict of the names that
# classify a path: ports, instances or clocks
proc resolve {family tokens} {
  set objects {}
  set names [dict create]
  foreach token $tokens {
    if {![regexp {^(port|cell|pin|clock):(.+)$} $token -> kind pattern]} {
      stop "$family: pattern $token has no kind"
    }
    switch $kind {
      port  { set found [get_ports  -quiet $pattern] }
      cell  { set found [get_cells  -quiet $pattern] }
      pin   { set found [get_pins   -quiet $pattern] }
      clock { set found [get_clocks -quiet $pattern] }
    }
    if {[llength $found] == 0} {
      puts "FAIL $family pattern $token matches nothing"
      return -code error unmatched
    }
    lappend objects {*}$found
    foreach object $found {
      dict set names "$kind:[get_full_name $object]" 1
    }
  }
  return [list $objects $names]
}

proc pin_owner {pin} {
  set name [get_full_name $pin]
  set slash [string last "/" $name]
  if {$slash < 0} {
    return "port:$name"
  }
  return "cell:[string range $name 0 [expr {$slash - 1}]]"
}

proc holds {names pin clock} {
  if {[dict size $names] == 0} {
    return 1
  }
  if {[dict exists $names [pin_owner $pin]] || [dict exists $names "pin:[get_full_name $pin]"]} {
    return 1
  }
  return [expr {$clock ne "" && [dict exists $names "clock:[get_name $clock]"]}]
}

proc path_in_row {path row} {
  lassign $row from_names through_names to_names
  if {![holds $from_names [get_property $path startpoint] [get_property $path startpoint_clock]]} {
    return 0
  }
  if {![holds $to_names [get_property $path endpoint] [get_property $path endpoint_clock]]} {
    return 0
  }
  if {[dict size $through_names] == 0} {
    return 1
  }
  foreach point [get_property $path points] {
    if {[holds $through_names [get_property $point pin] ""]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Path description
# ----------------------------------------------------------------------------

# The launch arc (clock pin to output) is not among the path's points, and
# a latency-free bound starts it at zero rather than at the clock's arrival.
# It is read from the timer's own report of the path, which must give the
# same slack.
proc launch_delay {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_name [get_full_name $start]
  set report_from $start
  if {[string match cell:* [pin_owner $start]]} {
    set report_from [get_cells -of_objects $start]
  }
  tee -variable text [list report_checks -path_delay max -from $report_from -to $end -format full -digits 3]
  set delay ""
  set slack ""
  foreach line [split $text "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] >= 4 && [lindex $fields 3] eq $start_name && [string is double -strict [lindex $fields 0]]} {
      set delay [lindex $fields 0]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq "" || abs($slack - [get_property $path slack]) > 0.01} {
    error "report of $start_name to [get_full_name $end] gives slack '$slack', not [get_property $path slack]"
  }
  if {![string match cell:* [pin_owner $start]]} {
    return 0.0
  }
  if {$delay eq ""} {
    error "no launch arc line for $start_name in the report"
  }
  return $delay
}

# Cells of the data path by threshold voltage, and its delay split into
# cell arcs (to an output pin) and wires (to an input pin or output port)
proc describe {path} {
  set cells [dict create]
  set mix [dict create LVT 0 SLVT 0 RVT 0 macro 0]
  set cell_delay [launch_delay $path]
  set net_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner [pin_owner $pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[string match cell:* $owner] && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set net_delay [expr {$net_delay + $step}]
      }
    }
    set previous $arrival
    if {[string match cell:* $owner] && ![dict exists $cells $owner]} {
      dict set cells $owner 1
      set master [get_property [get_cells -of_objects $pin] ref_name]
      switch -regexp -- $master {
        {_SL$}  { dict incr mix SLVT }
        {_L$}   { dict incr mix LVT }
        {_R$}   { dict incr mix RVT }
        default { dict incr mix macro }
      }
    }
  }
  return [list [dict size $cells] $mix $cell_delay $net_delay]
}

proc report_family {family path count} {
  if {[catch {describe $path} description]} {
    puts "FAIL $family $description"
    return 0
  }
  lassign $description cells mix cell_delay net_delay
  puts [format "FAMILY %s slack=%.1f below=%d start=%s end=%s cells=%d lvt=%d slvt=%d rvt=%d macro=%d cell_delay=%.1f net_delay=%.1f" \
          $family [get_property $path slack] $count \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          $cells [dict get $mix LVT] [dict get $mix SLVT] [dict get $mix RVT] [dict get $mix macro] \
          $cell_delay $net_delay]
  return 1
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set limit 1000000
set near [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
set near_endpoints [dict create]
foreach path $near {
  if {[get_property $path slack] < $margin} {
    dict set near_endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  stop "no setup path is timed"
}
puts [format "DESIGN wns=%.1f below=%d endpoint=%s" [get_property $worst slack] \
        [dict size $near_endpoints] [get_full_name [get_property $worst endpoint]]]

# ----------------------------------------------------------------------------
# Families
# ----------------------------------------------------------------------------

set order {}
set rows [dict create]
set failed 0
foreach entry $families {
  lassign $entry family from through to
  if {[catch {
    lassign [resolve $family $from]    from_objects    from_names
    lassign [resolve $family $through] through_objects through_names
    lassign [resolve $family $to]      to_objects      to_names
  }]} {
    incr failed
    continue
  }
  if {$family ni $order} {
    lappend order $family
  }
  dict lappend rows $family [list $from_objects $through_objects $to_objects $from_names $through_names $to_names]
}

set classifiers {}
foreach family $order {
  set family_worst ""
  set endpoints [dict create]
  foreach row [dict get $rows $family] {
    lassign $row from_objects through_objects to_objects from_names through_names to_names
    lappend classifiers [list $from_names $through_names $to_names]
    set options {}
    if {[llength $from_objects] > 0} {
      lappend options -from $from_objects
    }
    if {[llength $through_objects] > 0} {
      lappend options -through $through_objects
    }
    if {[llength $to_objects] > 0} {
      lappend options -to $to_objects
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
    foreach path $paths {
      if {$family_worst eq "" || [get_property $path slack] < [get_property $family_worst slack]} {
        set family_worst $path
      }
    }
    foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
                    -slack_max $margin {*}$options] {
      if {[get_property $path slack] < $margin} {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
      }
    }
  }
  if {$family_worst eq ""} {
    puts "FAIL $family no timed path"
    incr failed
    continue
  }
  if {![report_family $family $family_worst [dict size $endpoints]]} {
    incr failed
  }
  if {[info exists ::env(PATHFAM_PATHS)]} {
    puts "NOTE paths: family $family written to $::env(PATHFAM_PATHS)"
    sta::redirect_file_append_begin $::env(PATHFAM_PATHS)
    puts "Family $family"
    sta::report_path_end $family_worst
    sta::redirect_file_end
  }
}

# ----------------------------------------------------------------------------
# Paths outside every family
# ----------------------------------------------------------------------------

# The worst paths are searched in slack order, several to an endpoint, since
# an endpoint's worst path may belong to a family while a later one does not
set searched 20000
set other ""
set other_endpoints [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $searched -endpoint_path_count 4 \
                -unique_paths_to_endpoint -sort_by_slack] {
  set classified 0
  foreach classifier $classifiers {
    if {[path_in_row $path $classifier]} {
      set classified 1
      break
    }
  }
  if {$classified} {
    continue
  }
  if {$other eq ""} {
    set other $path
  }
  set name [get_full_name [get_property $path endpoint]]
  if {[get_property $path slack] < $margin && ![dict exists $other_endpoints $name]} {
    dict set other_endpoints $name [get_property $path slack]
  }
}
if {$other eq ""} {
  puts "NOTE other: each of the worst $searched paths belongs to a family"
} elseif {![report_family other $other [dict size $other_endpoints]]} {
  incr failed
}

# Unclassified endpoints below the margin, by register name
set stem_count [dict create]
set stem_slack [dict create]
dict for {name slack} $other_endpoints {
  regsub {\$.*$} $name {} stem
  regsub {/[^/]*$} $stem {} stem
  regsub -all {\[[0-9]+\]} $stem {[*]} stem
  dict incr stem_count $stem
  if {![dict exists $stem_slack $stem] || $slack < [dict get $stem_slack $stem]} {
    dict set stem_slack $stem $slack
  }
}
foreach stem [lsort [dict keys $stem_count]] {
  puts [format "UNCLASSIFIED %s endpoints=%d slack=%.1f" $stem [dict get $stem_count $stem] [dict get $stem_slack $stem]]
}

if {$failed > 0} {
  exit 1
}
puts "DONE"
