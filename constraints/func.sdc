# -----------------------------------------------------------------------------
# func.sdc: functional mode constraints, 900 MHz grade, ps and fF
# -----------------------------------------------------------------------------

# clk_core period of the grade, in ps
set core_period 1111

source constraints/func_common.tcl
