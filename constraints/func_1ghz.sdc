# -----------------------------------------------------------------------------
# func_1ghz.sdc: functional mode constraints, 1 GHz grade, ps and fF
# -----------------------------------------------------------------------------

# clk_core period of the grade, in ps
set core_period 1000

source constraints/func_common.tcl
