# -----------------------------------------------------------------------------
# func_common.tcl: functional mode constraints of both speed grades, ps and fF
# -----------------------------------------------------------------------------
# Sourced by func.sdc (900 MHz) and func_1ghz.sdc (1 GHz), which set
# core_period, the clk_core period in ps. The crossing bounds are one
# clk_core period of the grade; the port budgets are absolute and the same
# at both grades.

if {![info exists core_period]} {
  error "func_common.tcl: core_period is not set; read func.sdc or func_1ghz.sdc"
}

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 33  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

# =============================================================================
# Test controls
# =============================================================================
# Functional operation is defined by the test controller holding scan_en low
set_case_analysis 0 [get_ports scan_en]

# Functional operation is defined by test_mode low, which selects the reset
# synchronizers over their scan bypass
set_case_analysis 0 [get_ports test_mode]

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
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_reg_inputs  [get_ports {scan_in[7]}]

# Each scan input reaches only the scan pin that heads its chain, and here
# scan_en low never selects it. It is timed from the chain's clock with no
# outside delay, which keeps hold at that pin.
set_input_delay {*}$core_outside -max 0 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$reg_outside  -max 0 $scan_reg_inputs
set_input_delay {*}$reg_outside  -min 0 $scan_reg_inputs

# For setup the scan inputs are held to one core period, like the other
# asynchronous inputs, since their budget belongs to shift mode
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]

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

# core_rst_n comes from a clk_core register outside the block and changes
# at most 150 ps after the clock's mean arrival. Its paths into the
# synchronizer's clears and to the forced west_ready and east_valid are
# timed against clk_core, the last two with the ports' own output budgets.
set_input_delay {*}$core_outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports core_rst_n]

# reg_rst_n comes from a clk_reg register and has the register port's
# budget. reg_ack is a register, so no path runs from this pin to a port.
set_input_delay {*}$reg_outside -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0    [get_ports reg_rst_n]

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

# The core reset also reaches that synchronizer from the pin through the
# scan bypass, an arc that the case analysis of test_mode leaves timed
set from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to
