# -----------------------------------------------------------------------------
# shift.sdc: scan shift mode constraints, 900 MHz grade, ps and fF
# -----------------------------------------------------------------------------

# Functional clk_core period of the grade, in ps, for the crossing bounds
set core_period 1111

source constraints/shift_common.tcl
