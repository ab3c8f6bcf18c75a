# ----------------------------------------------------------------------------
# final.tcl: fill and the final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 9_eco

set block   [ord::get_db_block]
set reports $results/final
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: the decap cells carry M1 shapes that can break the
# spacing to wires routed before them. Gaps beside SLVT cells take the SLVT
# fillers, whose implant matches theirs.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/placement_faults.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# Every row is full once fill is in
set dbu        [$block getDbUnitsPerMicron]
set row_area   0.0
set cell_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set filled_pct [expr {100.0 * $cell_area / $row_area}]
puts [format "Rows filled: %.2f%%" $filled_pct]
if {$filled_pct < 99.99} {
  fail [format "rows are only %.2f%% filled" $filled_pct]
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_checkpoint final
