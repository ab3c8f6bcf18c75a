# rast_tile_func_SS.sdc: written by flow/views.tcl, make release
current_design rast_tile
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 1111.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 33.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_reg -period 10000.0000 [get_ports {clk_reg}]
set_clock_uncertainty -setup 300.0000 clk_reg
set_clock_uncertainty -hold 8.0000 clk_reg
set_propagated_clock [get_clocks {clk_reg}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {core_rst_n}]
set_input_delay 150.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_ready}]
set_input_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_write}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_write}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[0]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[100]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[101]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[102]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[103]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[104]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[105]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[106]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[107]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[108]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[109]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[10]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[110]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[111]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[112]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[113]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[114]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[115]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[116]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[117]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[118]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[119]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[11]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[120]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[121]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[122]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[123]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[124]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[125]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[126]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[127]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[12]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[13]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[14]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[15]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[16]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[17]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[18]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[19]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[1]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[20]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[21]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[22]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[23]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[24]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[25]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[26]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[27]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[28]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[29]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[2]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[30]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[31]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[32]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[33]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[34]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[35]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[36]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[37]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[38]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[39]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[3]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[40]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[41]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[42]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[43]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[44]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[45]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[46]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[47]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[48]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[49]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[4]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[50]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[51]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[52]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[53]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[54]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[55]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[56]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[57]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[58]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[59]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[5]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[60]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[61]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[62]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[63]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[64]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[65]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[66]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[67]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[68]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[69]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[6]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[70]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[71]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[72]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[73]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[74]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[75]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[76]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[77]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[78]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[79]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[7]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[80]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[81]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[82]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[83]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[84]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[85]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[86]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[87]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[88]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[89]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[8]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[90]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[91]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[92]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[93]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[94]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[95]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[96]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[97]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[98]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[99]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[9]}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_valid}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[0]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[100]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[101]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[102]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[103]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[104]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[105]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[106]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[107]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[108]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[109]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[10]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[110]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[111]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[112]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[113]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[114]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[115]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[116]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[117]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[118]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[119]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[11]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[120]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[121]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[122]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[123]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[124]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[125]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[126]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[127]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[128]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[129]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[12]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[130]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[131]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[132]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[133]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[134]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[135]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[136]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[137]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[138]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[139]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[13]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[140]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[141]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[142]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[143]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[144]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[145]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[146]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[147]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[148]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[149]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[14]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[150]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[151]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[152]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[153]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[154]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[155]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[156]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[157]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[158]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[159]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[15]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[160]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[161]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[162]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[163]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[164]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[165]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[166]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[167]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[168]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[169]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[16]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[170]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[171]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[172]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[173]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[174]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[175]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[176]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[177]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[178]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[179]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[17]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[180]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[181]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[182]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[183]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[184]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[185]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[186]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[187]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[188]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[189]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[18]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[190]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[191]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[192]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[193]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[194]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[195]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[196]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[197]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[198]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[199]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[19]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[1]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[200]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[201]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[202]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[203]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[204]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[205]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[206]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[207]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[208]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[209]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[20]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[210]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[211]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[212]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[213]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[214]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[215]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[216]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[217]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[218]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[219]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[21]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[220]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[221]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[222]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[223]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[224]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[225]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[226]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[227]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[228]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[229]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[22]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[230]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[231]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[232]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[233]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[234]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[235]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[236]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[237]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[238]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[239]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[23]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[240]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[241]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[242]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[243]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[244]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[245]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[246]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[247]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[248]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[249]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[24]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[250]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[251]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[252]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[253]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[254]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[255]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[25]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[26]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[27]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[28]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[29]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[2]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[30]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[31]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[32]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[33]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[34]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[35]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[36]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[37]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[38]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[39]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[3]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[40]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[41]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[42]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[43]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[44]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[45]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[46]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[47]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[48]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[49]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[4]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[50]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[51]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[52]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[53]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[54]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[55]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[56]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[57]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[58]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[59]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[5]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[60]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[61]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[62]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[63]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[64]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[65]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[66]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[67]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[68]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[69]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[6]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[70]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[71]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[72]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[73]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[74]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[75]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[76]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[77]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[78]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[79]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[7]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[80]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[81]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[82]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[83]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[84]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[85]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[86]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[87]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[88]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[89]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[8]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[90]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[91]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[92]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[93]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[94]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[95]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[96]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[97]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[98]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[99]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[9]}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_first}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_first}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_valid}]
set_output_delay 560.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {east_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_ready}]
set_output_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_lane[2].u_lane.blend_valid$_DFF_P_/CLK}] [get_ports {west_ready}]
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core_reset_sync.stage2_q$_DFF_PN0_}]\
    -to [get_cells {u_core_in_reset_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_perf_counters.cnt_ack_q$_DFFE_PP_}]\
    -to [get_cells {u_cnt_ack_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_reg_block.cfg_toggle_q$_DFFE_PP_}]\
    -to [get_cells {u_cfg_toggle_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_reg_block.cnt_req_q$_DFFE_PP_}]\
    -to [get_cells {u_cnt_req_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_tile_ctrl.cfg_ack$_DFFE_PP_}]\
    -to [get_cells {u_cfg_ack_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_tile_ctrl.cfg_want$_DFF_P_}]\
    -to [get_cells {u_cfg_want_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_reg_block.cnt_select_q[0]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cnt_select_q[1]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cnt_select_q[2]$_DFFE_PP_}]]\
    -to [list [get_cells {u_perf_counters.cnt_data_q[0]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[10]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[11]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[12]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[13]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[14]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[15]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[16]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[17]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[18]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[19]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[1]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[20]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[21]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[22]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[23]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[24]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[25]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[26]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[27]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[28]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[29]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[2]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[30]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[31]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[3]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[4]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[5]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[6]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[7]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[8]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[9]$_DFFE_PP_}]] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_perf_counters.cnt_data_q[0]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[10]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[11]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[12]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[13]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[14]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[15]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[16]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[17]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[18]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[19]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[1]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[20]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[21]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[22]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[23]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[24]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[25]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[26]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[27]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[28]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[29]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[2]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[30]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[31]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[3]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[4]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[5]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[6]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[7]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[8]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_reg_block.rdata_q[0]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[10]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[11]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[12]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[13]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[14]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[15]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[16]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[17]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[18]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[19]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[1]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[20]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[21]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[22]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[23]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[24]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[25]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[26]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[27]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[28]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[29]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[2]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[30]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[31]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[3]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[4]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[5]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[6]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[7]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[8]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[9]$_DFF_P_}]] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_reg_block.cfg_bus_bg_q[0]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[10]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[11]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[12]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[13]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[14]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[15]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[16]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[17]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[18]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[19]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[1]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[20]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[21]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[22]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[23]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[2]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[3]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[4]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[5]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[6]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[7]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[8]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[9]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[0]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[10]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[11]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[1]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[2]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[3]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[4]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[5]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[6]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[7]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[8]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_tile_ctrl.bg_shadow[0]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[10]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[11]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[12]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[13]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[14]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[15]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[16]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[17]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[18]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[19]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[1]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[20]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[21]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[22]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[23]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[2]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[3]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[4]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[5]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[6]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[7]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[8]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[9]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[0]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[10]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[11]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[1]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[2]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[3]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[4]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[5]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[6]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[7]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[8]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[9]$_DFFE_PP_}]] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}]\
    -to [get_cells {u_core_in_reset_sync.stage1_q$_DFF_P_}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]] 1111.0000
set_false_path -hold\
    -from [get_cells {u_perf_counters.cnt_ack_q$_DFFE_PP_}]\
    -to [get_cells {u_cnt_ack_sync.stage1_q$_DFF_P_}]
set_false_path -hold\
    -from [get_cells {u_reg_block.cfg_toggle_q$_DFFE_PP_}]\
    -to [get_cells {u_cfg_toggle_sync.stage1_q$_DFF_P_}]
set_false_path -hold\
    -from [get_cells {u_reg_block.cnt_req_q$_DFFE_PP_}]\
    -to [get_cells {u_cnt_req_sync.stage1_q$_DFF_P_}]
set_false_path -hold\
    -from [get_cells {u_tile_ctrl.cfg_ack$_DFFE_PP_}]\
    -to [get_cells {u_cfg_ack_sync.stage1_q$_DFF_P_}]
set_false_path -hold\
    -from [get_cells {u_tile_ctrl.cfg_want$_DFF_P_}]\
    -to [get_cells {u_cfg_want_sync.stage1_q$_DFF_P_}]
set_false_path -hold\
    -from [list [get_cells {u_reg_block.cnt_select_q[0]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cnt_select_q[1]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cnt_select_q[2]$_DFFE_PP_}]]\
    -to [list [get_cells {u_perf_counters.cnt_data_q[0]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[10]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[11]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[12]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[13]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[14]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[15]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[16]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[17]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[18]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[19]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[1]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[20]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[21]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[22]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[23]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[24]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[25]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[26]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[27]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[28]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[29]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[2]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[30]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[31]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[3]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[4]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[5]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[6]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[7]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[8]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[9]$_DFFE_PP_}]]
set_false_path -hold\
    -from [list [get_cells {u_perf_counters.cnt_data_q[0]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[10]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[11]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[12]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[13]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[14]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[15]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[16]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[17]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[18]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[19]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[1]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[20]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[21]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[22]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[23]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[24]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[25]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[26]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[27]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[28]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[29]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[2]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[30]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[31]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[3]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[4]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[5]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[6]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[7]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[8]$_DFFE_PP_}]\
           [get_cells {u_perf_counters.cnt_data_q[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_reg_block.rdata_q[0]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[10]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[11]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[12]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[13]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[14]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[15]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[16]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[17]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[18]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[19]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[1]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[20]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[21]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[22]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[23]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[24]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[25]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[26]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[27]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[28]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[29]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[2]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[30]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[31]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[3]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[4]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[5]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[6]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[7]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[8]$_DFF_P_}]\
           [get_cells {u_reg_block.rdata_q[9]$_DFF_P_}]]
set_false_path -hold\
    -from [list [get_cells {u_reg_block.cfg_bus_bg_q[0]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[10]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[11]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[12]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[13]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[14]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[15]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[16]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[17]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[18]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[19]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[1]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[20]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[21]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[22]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[23]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[2]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[3]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[4]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[5]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[6]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[7]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[8]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_bg_q[9]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[0]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[10]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[11]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[1]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[2]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[3]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[4]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[5]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[6]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[7]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[8]$_DFFE_PP_}]\
           [get_cells {u_reg_block.cfg_bus_thresh_q[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_tile_ctrl.bg_shadow[0]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[10]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[11]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[12]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[13]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[14]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[15]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[16]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[17]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[18]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[19]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[1]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[20]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[21]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[22]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[23]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[2]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[3]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[4]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[5]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[6]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[7]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[8]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.bg_shadow[9]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[0]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[10]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[11]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[1]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[2]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[3]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[4]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[5]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[6]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[7]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[8]$_DFFE_PP_}]\
           [get_cells {u_tile_ctrl.thresh_shadow[9]$_DFFE_PP_}]]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_cells {u_core_reset_sync.stage2_q$_DFF_PN0_}]]\
    -to [get_cells {u_core_in_reset_sync.stage1_q$_DFF_P_}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {east_first}]
set_load -pin_load 10.0000 [get_ports {east_valid}]
set_load -pin_load 10.0000 [get_ports {reg_ack}]
set_load -pin_load 10.0000 [get_ports {west_ready}]
set_load -pin_load 10.0000 [get_ports {east_data[255]}]
set_load -pin_load 10.0000 [get_ports {east_data[254]}]
set_load -pin_load 10.0000 [get_ports {east_data[253]}]
set_load -pin_load 10.0000 [get_ports {east_data[252]}]
set_load -pin_load 10.0000 [get_ports {east_data[251]}]
set_load -pin_load 10.0000 [get_ports {east_data[250]}]
set_load -pin_load 10.0000 [get_ports {east_data[249]}]
set_load -pin_load 10.0000 [get_ports {east_data[248]}]
set_load -pin_load 10.0000 [get_ports {east_data[247]}]
set_load -pin_load 10.0000 [get_ports {east_data[246]}]
set_load -pin_load 10.0000 [get_ports {east_data[245]}]
set_load -pin_load 10.0000 [get_ports {east_data[244]}]
set_load -pin_load 10.0000 [get_ports {east_data[243]}]
set_load -pin_load 10.0000 [get_ports {east_data[242]}]
set_load -pin_load 10.0000 [get_ports {east_data[241]}]
set_load -pin_load 10.0000 [get_ports {east_data[240]}]
set_load -pin_load 10.0000 [get_ports {east_data[239]}]
set_load -pin_load 10.0000 [get_ports {east_data[238]}]
set_load -pin_load 10.0000 [get_ports {east_data[237]}]
set_load -pin_load 10.0000 [get_ports {east_data[236]}]
set_load -pin_load 10.0000 [get_ports {east_data[235]}]
set_load -pin_load 10.0000 [get_ports {east_data[234]}]
set_load -pin_load 10.0000 [get_ports {east_data[233]}]
set_load -pin_load 10.0000 [get_ports {east_data[232]}]
set_load -pin_load 10.0000 [get_ports {east_data[231]}]
set_load -pin_load 10.0000 [get_ports {east_data[230]}]
set_load -pin_load 10.0000 [get_ports {east_data[229]}]
set_load -pin_load 10.0000 [get_ports {east_data[228]}]
set_load -pin_load 10.0000 [get_ports {east_data[227]}]
set_load -pin_load 10.0000 [get_ports {east_data[226]}]
set_load -pin_load 10.0000 [get_ports {east_data[225]}]
set_load -pin_load 10.0000 [get_ports {east_data[224]}]
set_load -pin_load 10.0000 [get_ports {east_data[223]}]
set_load -pin_load 10.0000 [get_ports {east_data[222]}]
set_load -pin_load 10.0000 [get_ports {east_data[221]}]
set_load -pin_load 10.0000 [get_ports {east_data[220]}]
set_load -pin_load 10.0000 [get_ports {east_data[219]}]
set_load -pin_load 10.0000 [get_ports {east_data[218]}]
set_load -pin_load 10.0000 [get_ports {east_data[217]}]
set_load -pin_load 10.0000 [get_ports {east_data[216]}]
set_load -pin_load 10.0000 [get_ports {east_data[215]}]
set_load -pin_load 10.0000 [get_ports {east_data[214]}]
set_load -pin_load 10.0000 [get_ports {east_data[213]}]
set_load -pin_load 10.0000 [get_ports {east_data[212]}]
set_load -pin_load 10.0000 [get_ports {east_data[211]}]
set_load -pin_load 10.0000 [get_ports {east_data[210]}]
set_load -pin_load 10.0000 [get_ports {east_data[209]}]
set_load -pin_load 10.0000 [get_ports {east_data[208]}]
set_load -pin_load 10.0000 [get_ports {east_data[207]}]
set_load -pin_load 10.0000 [get_ports {east_data[206]}]
set_load -pin_load 10.0000 [get_ports {east_data[205]}]
set_load -pin_load 10.0000 [get_ports {east_data[204]}]
set_load -pin_load 10.0000 [get_ports {east_data[203]}]
set_load -pin_load 10.0000 [get_ports {east_data[202]}]
set_load -pin_load 10.0000 [get_ports {east_data[201]}]
set_load -pin_load 10.0000 [get_ports {east_data[200]}]
set_load -pin_load 10.0000 [get_ports {east_data[199]}]
set_load -pin_load 10.0000 [get_ports {east_data[198]}]
set_load -pin_load 10.0000 [get_ports {east_data[197]}]
set_load -pin_load 10.0000 [get_ports {east_data[196]}]
set_load -pin_load 10.0000 [get_ports {east_data[195]}]
set_load -pin_load 10.0000 [get_ports {east_data[194]}]
set_load -pin_load 10.0000 [get_ports {east_data[193]}]
set_load -pin_load 10.0000 [get_ports {east_data[192]}]
set_load -pin_load 10.0000 [get_ports {east_data[191]}]
set_load -pin_load 10.0000 [get_ports {east_data[190]}]
set_load -pin_load 10.0000 [get_ports {east_data[189]}]
set_load -pin_load 10.0000 [get_ports {east_data[188]}]
set_load -pin_load 10.0000 [get_ports {east_data[187]}]
set_load -pin_load 10.0000 [get_ports {east_data[186]}]
set_load -pin_load 10.0000 [get_ports {east_data[185]}]
set_load -pin_load 10.0000 [get_ports {east_data[184]}]
set_load -pin_load 10.0000 [get_ports {east_data[183]}]
set_load -pin_load 10.0000 [get_ports {east_data[182]}]
set_load -pin_load 10.0000 [get_ports {east_data[181]}]
set_load -pin_load 10.0000 [get_ports {east_data[180]}]
set_load -pin_load 10.0000 [get_ports {east_data[179]}]
set_load -pin_load 10.0000 [get_ports {east_data[178]}]
set_load -pin_load 10.0000 [get_ports {east_data[177]}]
set_load -pin_load 10.0000 [get_ports {east_data[176]}]
set_load -pin_load 10.0000 [get_ports {east_data[175]}]
set_load -pin_load 10.0000 [get_ports {east_data[174]}]
set_load -pin_load 10.0000 [get_ports {east_data[173]}]
set_load -pin_load 10.0000 [get_ports {east_data[172]}]
set_load -pin_load 10.0000 [get_ports {east_data[171]}]
set_load -pin_load 10.0000 [get_ports {east_data[170]}]
set_load -pin_load 10.0000 [get_ports {east_data[169]}]
set_load -pin_load 10.0000 [get_ports {east_data[168]}]
set_load -pin_load 10.0000 [get_ports {east_data[167]}]
set_load -pin_load 10.0000 [get_ports {east_data[166]}]
set_load -pin_load 10.0000 [get_ports {east_data[165]}]
set_load -pin_load 10.0000 [get_ports {east_data[164]}]
set_load -pin_load 10.0000 [get_ports {east_data[163]}]
set_load -pin_load 10.0000 [get_ports {east_data[162]}]
set_load -pin_load 10.0000 [get_ports {east_data[161]}]
set_load -pin_load 10.0000 [get_ports {east_data[160]}]
set_load -pin_load 10.0000 [get_ports {east_data[159]}]
set_load -pin_load 10.0000 [get_ports {east_data[158]}]
set_load -pin_load 10.0000 [get_ports {east_data[157]}]
set_load -pin_load 10.0000 [get_ports {east_data[156]}]
set_load -pin_load 10.0000 [get_ports {east_data[155]}]
set_load -pin_load 10.0000 [get_ports {east_data[154]}]
set_load -pin_load 10.0000 [get_ports {east_data[153]}]
set_load -pin_load 10.0000 [get_ports {east_data[152]}]
set_load -pin_load 10.0000 [get_ports {east_data[151]}]
set_load -pin_load 10.0000 [get_ports {east_data[150]}]
set_load -pin_load 10.0000 [get_ports {east_data[149]}]
set_load -pin_load 10.0000 [get_ports {east_data[148]}]
set_load -pin_load 10.0000 [get_ports {east_data[147]}]
set_load -pin_load 10.0000 [get_ports {east_data[146]}]
set_load -pin_load 10.0000 [get_ports {east_data[145]}]
set_load -pin_load 10.0000 [get_ports {east_data[144]}]
set_load -pin_load 10.0000 [get_ports {east_data[143]}]
set_load -pin_load 10.0000 [get_ports {east_data[142]}]
set_load -pin_load 10.0000 [get_ports {east_data[141]}]
set_load -pin_load 10.0000 [get_ports {east_data[140]}]
set_load -pin_load 10.0000 [get_ports {east_data[139]}]
set_load -pin_load 10.0000 [get_ports {east_data[138]}]
set_load -pin_load 10.0000 [get_ports {east_data[137]}]
set_load -pin_load 10.0000 [get_ports {east_data[136]}]
set_load -pin_load 10.0000 [get_ports {east_data[135]}]
set_load -pin_load 10.0000 [get_ports {east_data[134]}]
set_load -pin_load 10.0000 [get_ports {east_data[133]}]
set_load -pin_load 10.0000 [get_ports {east_data[132]}]
set_load -pin_load 10.0000 [get_ports {east_data[131]}]
set_load -pin_load 10.0000 [get_ports {east_data[130]}]
set_load -pin_load 10.0000 [get_ports {east_data[129]}]
set_load -pin_load 10.0000 [get_ports {east_data[128]}]
set_load -pin_load 10.0000 [get_ports {east_data[127]}]
set_load -pin_load 10.0000 [get_ports {east_data[126]}]
set_load -pin_load 10.0000 [get_ports {east_data[125]}]
set_load -pin_load 10.0000 [get_ports {east_data[124]}]
set_load -pin_load 10.0000 [get_ports {east_data[123]}]
set_load -pin_load 10.0000 [get_ports {east_data[122]}]
set_load -pin_load 10.0000 [get_ports {east_data[121]}]
set_load -pin_load 10.0000 [get_ports {east_data[120]}]
set_load -pin_load 10.0000 [get_ports {east_data[119]}]
set_load -pin_load 10.0000 [get_ports {east_data[118]}]
set_load -pin_load 10.0000 [get_ports {east_data[117]}]
set_load -pin_load 10.0000 [get_ports {east_data[116]}]
set_load -pin_load 10.0000 [get_ports {east_data[115]}]
set_load -pin_load 10.0000 [get_ports {east_data[114]}]
set_load -pin_load 10.0000 [get_ports {east_data[113]}]
set_load -pin_load 10.0000 [get_ports {east_data[112]}]
set_load -pin_load 10.0000 [get_ports {east_data[111]}]
set_load -pin_load 10.0000 [get_ports {east_data[110]}]
set_load -pin_load 10.0000 [get_ports {east_data[109]}]
set_load -pin_load 10.0000 [get_ports {east_data[108]}]
set_load -pin_load 10.0000 [get_ports {east_data[107]}]
set_load -pin_load 10.0000 [get_ports {east_data[106]}]
set_load -pin_load 10.0000 [get_ports {east_data[105]}]
set_load -pin_load 10.0000 [get_ports {east_data[104]}]
set_load -pin_load 10.0000 [get_ports {east_data[103]}]
set_load -pin_load 10.0000 [get_ports {east_data[102]}]
set_load -pin_load 10.0000 [get_ports {east_data[101]}]
set_load -pin_load 10.0000 [get_ports {east_data[100]}]
set_load -pin_load 10.0000 [get_ports {east_data[99]}]
set_load -pin_load 10.0000 [get_ports {east_data[98]}]
set_load -pin_load 10.0000 [get_ports {east_data[97]}]
set_load -pin_load 10.0000 [get_ports {east_data[96]}]
set_load -pin_load 10.0000 [get_ports {east_data[95]}]
set_load -pin_load 10.0000 [get_ports {east_data[94]}]
set_load -pin_load 10.0000 [get_ports {east_data[93]}]
set_load -pin_load 10.0000 [get_ports {east_data[92]}]
set_load -pin_load 10.0000 [get_ports {east_data[91]}]
set_load -pin_load 10.0000 [get_ports {east_data[90]}]
set_load -pin_load 10.0000 [get_ports {east_data[89]}]
set_load -pin_load 10.0000 [get_ports {east_data[88]}]
set_load -pin_load 10.0000 [get_ports {east_data[87]}]
set_load -pin_load 10.0000 [get_ports {east_data[86]}]
set_load -pin_load 10.0000 [get_ports {east_data[85]}]
set_load -pin_load 10.0000 [get_ports {east_data[84]}]
set_load -pin_load 10.0000 [get_ports {east_data[83]}]
set_load -pin_load 10.0000 [get_ports {east_data[82]}]
set_load -pin_load 10.0000 [get_ports {east_data[81]}]
set_load -pin_load 10.0000 [get_ports {east_data[80]}]
set_load -pin_load 10.0000 [get_ports {east_data[79]}]
set_load -pin_load 10.0000 [get_ports {east_data[78]}]
set_load -pin_load 10.0000 [get_ports {east_data[77]}]
set_load -pin_load 10.0000 [get_ports {east_data[76]}]
set_load -pin_load 10.0000 [get_ports {east_data[75]}]
set_load -pin_load 10.0000 [get_ports {east_data[74]}]
set_load -pin_load 10.0000 [get_ports {east_data[73]}]
set_load -pin_load 10.0000 [get_ports {east_data[72]}]
set_load -pin_load 10.0000 [get_ports {east_data[71]}]
set_load -pin_load 10.0000 [get_ports {east_data[70]}]
set_load -pin_load 10.0000 [get_ports {east_data[69]}]
set_load -pin_load 10.0000 [get_ports {east_data[68]}]
set_load -pin_load 10.0000 [get_ports {east_data[67]}]
set_load -pin_load 10.0000 [get_ports {east_data[66]}]
set_load -pin_load 10.0000 [get_ports {east_data[65]}]
set_load -pin_load 10.0000 [get_ports {east_data[64]}]
set_load -pin_load 10.0000 [get_ports {east_data[63]}]
set_load -pin_load 10.0000 [get_ports {east_data[62]}]
set_load -pin_load 10.0000 [get_ports {east_data[61]}]
set_load -pin_load 10.0000 [get_ports {east_data[60]}]
set_load -pin_load 10.0000 [get_ports {east_data[59]}]
set_load -pin_load 10.0000 [get_ports {east_data[58]}]
set_load -pin_load 10.0000 [get_ports {east_data[57]}]
set_load -pin_load 10.0000 [get_ports {east_data[56]}]
set_load -pin_load 10.0000 [get_ports {east_data[55]}]
set_load -pin_load 10.0000 [get_ports {east_data[54]}]
set_load -pin_load 10.0000 [get_ports {east_data[53]}]
set_load -pin_load 10.0000 [get_ports {east_data[52]}]
set_load -pin_load 10.0000 [get_ports {east_data[51]}]
set_load -pin_load 10.0000 [get_ports {east_data[50]}]
set_load -pin_load 10.0000 [get_ports {east_data[49]}]
set_load -pin_load 10.0000 [get_ports {east_data[48]}]
set_load -pin_load 10.0000 [get_ports {east_data[47]}]
set_load -pin_load 10.0000 [get_ports {east_data[46]}]
set_load -pin_load 10.0000 [get_ports {east_data[45]}]
set_load -pin_load 10.0000 [get_ports {east_data[44]}]
set_load -pin_load 10.0000 [get_ports {east_data[43]}]
set_load -pin_load 10.0000 [get_ports {east_data[42]}]
set_load -pin_load 10.0000 [get_ports {east_data[41]}]
set_load -pin_load 10.0000 [get_ports {east_data[40]}]
set_load -pin_load 10.0000 [get_ports {east_data[39]}]
set_load -pin_load 10.0000 [get_ports {east_data[38]}]
set_load -pin_load 10.0000 [get_ports {east_data[37]}]
set_load -pin_load 10.0000 [get_ports {east_data[36]}]
set_load -pin_load 10.0000 [get_ports {east_data[35]}]
set_load -pin_load 10.0000 [get_ports {east_data[34]}]
set_load -pin_load 10.0000 [get_ports {east_data[33]}]
set_load -pin_load 10.0000 [get_ports {east_data[32]}]
set_load -pin_load 10.0000 [get_ports {east_data[31]}]
set_load -pin_load 10.0000 [get_ports {east_data[30]}]
set_load -pin_load 10.0000 [get_ports {east_data[29]}]
set_load -pin_load 10.0000 [get_ports {east_data[28]}]
set_load -pin_load 10.0000 [get_ports {east_data[27]}]
set_load -pin_load 10.0000 [get_ports {east_data[26]}]
set_load -pin_load 10.0000 [get_ports {east_data[25]}]
set_load -pin_load 10.0000 [get_ports {east_data[24]}]
set_load -pin_load 10.0000 [get_ports {east_data[23]}]
set_load -pin_load 10.0000 [get_ports {east_data[22]}]
set_load -pin_load 10.0000 [get_ports {east_data[21]}]
set_load -pin_load 10.0000 [get_ports {east_data[20]}]
set_load -pin_load 10.0000 [get_ports {east_data[19]}]
set_load -pin_load 10.0000 [get_ports {east_data[18]}]
set_load -pin_load 10.0000 [get_ports {east_data[17]}]
set_load -pin_load 10.0000 [get_ports {east_data[16]}]
set_load -pin_load 10.0000 [get_ports {east_data[15]}]
set_load -pin_load 10.0000 [get_ports {east_data[14]}]
set_load -pin_load 10.0000 [get_ports {east_data[13]}]
set_load -pin_load 10.0000 [get_ports {east_data[12]}]
set_load -pin_load 10.0000 [get_ports {east_data[11]}]
set_load -pin_load 10.0000 [get_ports {east_data[10]}]
set_load -pin_load 10.0000 [get_ports {east_data[9]}]
set_load -pin_load 10.0000 [get_ports {east_data[8]}]
set_load -pin_load 10.0000 [get_ports {east_data[7]}]
set_load -pin_load 10.0000 [get_ports {east_data[6]}]
set_load -pin_load 10.0000 [get_ports {east_data[5]}]
set_load -pin_load 10.0000 [get_ports {east_data[4]}]
set_load -pin_load 10.0000 [get_ports {east_data[3]}]
set_load -pin_load 10.0000 [get_ports {east_data[2]}]
set_load -pin_load 10.0000 [get_ports {east_data[1]}]
set_load -pin_load 10.0000 [get_ports {east_data[0]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[31]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[30]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[29]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[28]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[27]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[26]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[25]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[24]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[23]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[22]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[21]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[20]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[19]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[18]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[17]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[16]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[15]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[14]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[13]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[12]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[11]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[10]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[9]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[8]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[7]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[6]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[5]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[4]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[3]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[2]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[1]}]
set_load -pin_load 10.0000 [get_ports {reg_rdata[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {east_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_req}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_write}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {west_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -cell_delay -late 1.1130
set_timing_derate -net_delay -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1660 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1660 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 90.0000 [current_design]
set_max_transition -clock_path 60.0000 [get_clocks {clk_core}]
set_max_transition -data_path 90.0000 [get_clocks {clk_core}]
set_max_transition -clock_path 60.0000 [get_clocks {clk_reg}]
set_max_transition -data_path 90.0000 [get_clocks {clk_reg}]
