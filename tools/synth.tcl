# -----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis at the slow corner
# -----------------------------------------------------------------------------

# Output folder, top module and the RTL files of design.json
lassign $argv out_dir top
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set nldm      $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# =============================================================================
# Libraries
# =============================================================================
# LVT at the slow corner. The first file sets the units (ps, fF).
read_liberty $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# RVT buffers only model the driver outside the ports
read_liberty -dont_use {*_ASAP7_75t_R} $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SRAM macros last, as black boxes with timing
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# =============================================================================
# Cells
# =============================================================================
# Fractional drives crowd the pins on this kit. Every flop must have a scan
# twin with the same output (DFFHQN to SDFH), so the Q-output and falling-edge
# flops go, and so do latches. Scan flops come only from the layout's swap.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQ*
    DHL*
    DLL*
}

# =============================================================================
# Design rules
# =============================================================================
# Registers keep the names and values of the RTL, so that sign-off's RTL check
# and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top

# Instantiated clock gates stay as written, and so do the revision field's
# tie cells with their nets: a metal change moves the read multiplexer's pins
# between the two ties of a bit, so neither tie may be swept or shared, and
# the revision's value may not be folded into the logic that reads it.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_revision.g_bit*.u_bit.u_tie_*]
set_dont_touch [get_nets  -hierarchical *u_revision.g_bit*.u_bit.*]

# =============================================================================
# Constraints
# =============================================================================
set ::env(CORNER_ROLE) slow
read_sdc -read_dir /opt/signoff $::env(SDC)

# =============================================================================
# Build
# =============================================================================
synthesize -goal area -tries 4 -stages $out_dir/stages
write_netlist $out_dir/$top.v

# =============================================================================
# Reports
# =============================================================================
report_results                          > $out_dir/results.rpt
report_cell_usage                       > $out_dir/cells.rpt
report_estimate -path_count 4           > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10            > $out_dir/paths.rpt
report_check_types -max_slew -violators > $out_dir/slew.rpt

# Worst endpoint of each unit
set units {u_west_if u_list_buffer u_setup g_lane u_tile_ctrl u_east_if u_reg_block u_perf_counters}
foreach unit $units {
    report_checks -to [get_cells $unit*] -format end >> $out_dir/units.rpt
}

report_self_check                       > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
