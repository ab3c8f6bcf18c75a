# ----------------------------------------------------------------------------
# readback.tcl: hand-off views in a fresh timer, one mode and corner
# ----------------------------------------------------------------------------

# The kit's Liberty gives some cells timing groups on output pins, which the
# timer reports once a group and skips. Every other message counts.
suppress_msg 1212

foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design rast_tile

if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
  puts "Error: $::env(READBACK_SDC) stopped the reader: $message"
  exit 1
}
read_spef $::env(READBACK_SPEF)

# Figures in ps, as the library's time unit
puts [format "SLACK setup %.4f hold %.4f" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_checks -path_delay max -digits 1 > $::env(READBACK_WORK)/setup.rpt
report_checks -path_delay min -digits 1 > $::env(READBACK_WORK)/hold.rpt
