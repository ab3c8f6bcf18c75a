# -----------------------------------------------------------------------------
# shift_common.tcl: scan shift mode constraints of both speed grades, ps and fF
# -----------------------------------------------------------------------------
# Sourced by shift.sdc (900 MHz) and shift_1ghz.sdc (1 GHz), which set
# core_period, the functional clk_core period in ps. Shift runs at 100 MHz
# at both grades, and the crossing bounds stay one functional period.

if {![info exists core_period]} {
  error "shift_common.tcl: core_period is not set; read shift.sdc or shift_1ghz.sdc"
}

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 33  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

# =============================================================================
# Test controls
# =============================================================================
# Shift mode is defined by the tester holding scan_en high, which selects
# every flop's scan input
set_case_analysis 1 [get_ports scan_en]

# Shift mode is defined by test_mode high, which bypasses the reset
# synchronizers so that the tester drives both resets directly
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Grade, drivers and loads
# =============================================================================
source constraints/grade.tcl

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# West interface, clk_core
# =============================================================================
set core_outside [at_mean_arrival clk_core]

set west_inputs  [get_ports {west_valid west_data*}]
set west_outputs [get_ports west_ready]

set_input_delay  {*}$core_outside -max 500 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 500 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# =============================================================================
# East interface, clk_core
# =============================================================================
set east_inputs  [get_ports east_ready]
set east_outputs [get_ports {east_valid east_data* east_first}]

set_input_delay  {*}$core_outside -max 560 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 560 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# =============================================================================
# Register port, clk_reg
# =============================================================================
set reg_outside [at_mean_arrival clk_reg]

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_outside -max 5000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# =============================================================================
# Scan ports
# =============================================================================
# Chains 0 to 6 hold the clk_core flops and chain 7 the clk_reg flops
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_reg_inputs   [get_ports {scan_in[7]}]
set scan_reg_outputs  [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside -max 5000 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0    $scan_core_inputs
set_output_delay {*}$core_outside -max 5000 $scan_core_outputs
set_output_delay {*}$core_outside -min 0    $scan_core_outputs

set_input_delay  {*}$reg_outside  -max 5000 $scan_reg_inputs
set_input_delay  {*}$reg_outside  -min 0    $scan_reg_inputs
set_output_delay {*}$reg_outside  -max 5000 $scan_reg_outputs
set_output_delay {*}$reg_outside  -min 0    $scan_reg_outputs

# =============================================================================
# Resets
# =============================================================================
# The asserting edge that passes a synchronizer's asynchronous clear is not
# timed into the logic behind it, as the timer leaves clear-to-output arcs
# by default. A reset pulse lasts at least four clock cycles, so a register
# that takes the asserted reset one edge early or late, or goes metastable
# on it, is reset again at the following edges. Timed, those arcs added
# hold cells on the pin's net and set the worst setup path of the tree
# stage, from the pin to the lanes' clock gate enables. The clears keep
# their recovery and removal checks.

# The tester drives core_rst_n and reg_rst_n from its clocks, and each
# reaches its domain's flops through the scan bypass. They keep the
# functional budgets, 150 ps after clk_core and that of the register port.
set_input_delay {*}$core_outside -max 150  [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0    [get_ports core_rst_n]
set_input_delay {*}$reg_outside  -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside  -min 0    [get_ports reg_rst_n]

# =============================================================================
# Crossings, clk_reg to clk_core
# =============================================================================
# The two clocks are unrelated. Each crossing below is held to one clk_core
# period, the specification's bound, and its hold check is cut.

# Configuration toggle, sampled by a two-flop synchronizer
set from [get_cells u_reg_block.cfg_toggle_q*]
set to   [get_cells u_cfg_toggle_sync.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Configuration bus, held until its toggle has crossed and only then taken
# into the shadow registers, so the bound lets it settle first
set from [get_cells {u_reg_block.cfg_bus_bg_q* u_reg_block.cfg_bus_thresh_q*}]
set to   [get_cells {u_tile_ctrl.bg_shadow* u_tile_ctrl.thresh_shadow*}]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Counter request toggle, sampled by a two-flop synchronizer
set from [get_cells u_reg_block.cnt_req_q*]
set to   [get_cells u_cnt_req_sync.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Counter select, held until the request toggle has crossed and only then
# read by the snapshot, so the bound lets it settle first
set from [get_cells u_reg_block.cnt_select_q*]
set to   [get_cells u_perf_counters.cnt_data_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# =============================================================================
# Crossings, clk_core to clk_reg
# =============================================================================
# Configuration acknowledge toggle, sampled by a two-flop synchronizer
set from [get_cells u_tile_ctrl.cfg_ack*]
set to   [get_cells u_cfg_ack_sync.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Configuration request level, sampled by a two-flop synchronizer
set from [get_cells u_tile_ctrl.cfg_want*]
set to   [get_cells u_cfg_want_sync.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Counter acknowledge toggle, sampled by a two-flop synchronizer
set from [get_cells u_perf_counters.cnt_ack_q*]
set to   [get_cells u_cnt_ack_sync.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Counter snapshot, held until the acknowledge has crossed and only then read
# into the register port's read data, so the bound lets it settle first
set from [get_cells u_perf_counters.cnt_data_q*]
set to   [get_cells u_reg_block.rdata_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Core reset state, sampled by a two-flop synchronizer so that counter reads
# complete while the core is in reset
set from [get_cells u_core_reset_sync.stage2_q*]
set to   [get_cells u_core_in_reset_sync.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# The core reset also reaches that synchronizer from the pin, through the
# scan bypass
set from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to
