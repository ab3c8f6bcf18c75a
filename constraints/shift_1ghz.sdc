# -----------------------------------------------------------------------------
# shift_1ghz.sdc: scan shift mode constraints, 1 GHz grade, ps and fF
# -----------------------------------------------------------------------------

# Functional clk_core period of the grade, in ps, for the crossing bounds
set core_period 1000

source constraints/shift_common.tcl
