# -----------------------------------------------------------------------------
# rast_tile_eco.toml: sign-off of release 1.3, the ECO layout
# -----------------------------------------------------------------------------

include = "signoff/rast_tile.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/rast_tile.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# =============================================================================
# Start
# =============================================================================
# The routed layout of release 1.2, which make rebuilds from the frozen
# sources. Fill is taken out to seat the new cells and put back around
# them, which the placement check does not count. The cells listed are
# the logic of the replaced cones of cnt_data_q and of the register
# block's decode, which nothing reads once the new cones drive those
# registers; flow/eco_change.tcl writes them to
# build/eco/flow/eco/removed_cells.txt.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
          "_085695_", "_085696_", "_085697_", "_085767_", "_085772_", "_085774_",
          "_085776_", "_085778_", "_085780_", "_085781_", "_085782_", "_085783_",
          "_085784_", "_085785_", "_085786_", "_085787_", "_085788_", "_085789_",
          "_085790_", "_085791_", "_085792_", "_085793_", "_085794_", "_085795_",
          "_085796_", "_085797_", "_085798_", "_085799_", "_085800_", "_085801_",
          "_085802_", "_085803_", "_085804_", "_085805_", "_085806_", "_085807_",
          "_085808_", "_085809_", "_085810_", "_085811_", "_085812_", "_085813_",
          "_085814_", "_085815_", "_085816_", "_085817_", "_085818_", "_085819_",
          "_085820_", "_085821_", "_085822_", "_085823_", "_085824_", "_085825_",
          "_085826_", "_085827_", "_085828_", "_085829_", "_085830_", "_085831_",
          "_085832_", "_085833_", "_085834_", "_085835_", "_085836_", "_085837_",
          "_085838_", "_085840_", "_085841_", "_085842_", "_085843_", "_085844_",
          "_085845_", "_085846_", "_085848_", "_085850_", "_085851_", "_085852_",
          "_085919_", "_085920_", "_085922_", "_085923_", "_085924_", "_085925_",
          "_085927_", "_090795_", "_090796_", "_092523_", "_092558_", "_092559_",
          "_092560_", "_092561_", "_092562_", "_092563_", "_092564_", "_092565_",
          "_092566_", "_092567_", "_092568_", "_092569_", "_092570_", "_092571_",
          "_092572_", "_092573_", "_092574_", "_092575_", "_092576_", "_092577_",
          "_092578_", "_092579_", "_092580_", "_092581_", "_092582_", "_092583_",
          "_092584_", "_092585_", "_092586_", "_092587_", "_092588_", "_092589_",
          "_092590_", "_092591_", "_092592_", "_092593_", "_092594_", "_092595_",
          "_092596_", "_092597_", "_092598_", "_092599_", "_092600_", "_092601_",
          "_092602_", "_092603_", "_092604_", "_092605_", "_092606_", "_092607_",
          "_092608_", "_092609_", "_092610_", "_092611_", "_092612_", "_092613_",
          "_092614_", "_092615_", "_092616_", "_092617_", "_092618_", "_092619_",
          "_092620_", "_092621_", "_092622_", "_093494_", "_093495_", "_093496_",
          "_093498_", "_093499_", "_103539_", "_103540_", "_103560_", "_103561_",
          "_103562_", "_103563_", "_103564_", "_103565_", "_111967_", "_111968_",
          "load_slew4148", "load_slew4149", "load_slew4150", "load_slew4151", "load_slew4152", "load_slew4153",
          "load_slew4154", "load_slew4155", "load_slew4156", "load_slew4157", "load_slew4158", "load_slew4159",
          "load_slew4160", "load_slew4161"
]
reason = "the cones that the change replaces are removed with the registers' rewiring"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# The core reset pin is driven from a clk_core register near the block, and
# its budget is the specification's (section 7). reg_rst_n takes that of the
# register port.
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.150]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# =============================================================================
# Crossings
# =============================================================================
# Resets in functional mode. Each pin enters its two-flop synchronizer.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.*"]
modes  = ["func"]
reason = "core reset pin, driven from a clk_core register and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.*"]
modes  = ["func"]
reason = "register reset pin, driven from a clk_reg register and released through u_reg_reset_sync"

# The core reset pin also reaches the clk_reg synchronizer of the core reset
# state through the clear of u_core_reset_sync. The register reset pin is
# timed against clk_reg and reaches nothing of clk_core.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset asserts u_core_reset_sync through its clear, and its stage2_q then enters u_core_in_reset_sync, a two-flop synchronizer on clk_reg, with the crossing bound of one clk_core period"


# Shift mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode each reset pin drives the synchronous resets of its domain directly"

# Single-bit toggles and levels, each through a sync_2ff
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.cfg_toggle_q"]
reason = "configuration toggle, clk_reg to clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.cnt_req_q"]
reason = "counter request toggle, clk_reg to clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tile_ctrl.cfg_ack"]
reason = "configuration acknowledge, clk_core to clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tile_ctrl.cfg_want"]
reason = "configuration request level, clk_core to clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_perf_counters.cnt_ack_q"]
reason = "counter acknowledge toggle, clk_core to clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2_q"]
reason = "core reset state, clk_core to clk_reg, so that counter reads complete while the core is in reset"

# Held buses, taken only once their toggle has been synchronized
[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.cfg_bus_bg_q", "u_reg_block.cfg_bus_thresh_q"]
reason = "configuration bus, held from before the toggle flips until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.cnt_select_q"]
reason = "counter select, held from before the request toggle flips until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_perf_counters.cnt_data_q"]
reason = "counter snapshot, held from before the acknowledge toggle flips until the next request"

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field above bit 23, so writes ignore the top byte"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan swap and the chains are made after the floorplan and global placement"

# =============================================================================
# Power
# =============================================================================
[power]
workload = "test=workload"

# =============================================================================
# Coverage exclusions
# =============================================================================
[[coverage.exclude]]
module = "lane"
text   = ["(rounded[17:16] != 2'd0) ? 8'd255"]
reason = "the colour sums stay at or below 65,280 (specification, section 3.6), so the drain's clamp to 255 never acts"

[[coverage.exclude]]
module = "perf_counters"
text   = ["default: selected_count = 32'd0;"]
reason = "cnt_select is formed only from the counter addresses 0x10 to 0x28, so it carries codes 0 to 6 and never reaches the default arm"

[[coverage.exclude]]
module = "east_if"
text   = ["(take_held && !push_held) ? {1'b0, fill_q[ENTRIES-1:1]}", "read_ptr_q <= take_held ? read_ptr_next : read_ptr_q;"]
reason = "a beat that finds the output register empty is loaded into it at once, so the queue holds beats only while the output register is full and take_held is never 1"


# =============================================================================
# Goals of release 1.3
# =============================================================================
[[goal]]
figure = "cells_added"
max    = 600

# Twice the specification's estimate of 1,000 (section 14.5)
[[goal]]
figure = "nets_rerouted"
max    = 2000

[[goal]]
figure = "setup_slack_ns"
min    = 0.040

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

[[goal]]
figure = "power_mw"
max    = 86.3

# =============================================================================
# Faults
# =============================================================================
# The own checks of the ECO layout, each on its bad input in a copy of the
# build. make takes the ECO database as it is (-o), so that no stage of
# either layout is rebuilt. Three are planted only at a release, as for
# release 1.2.
[[fault]]
name    = "clock_trunk_off_layer"
build   = "python3 tests/cases/clock_trunk_off_layer.py build/eco/flow/final.def build/eco/flow/final.def"
command = "make eco-clock-check -o build/eco/flow/final.odb THREADS=1"
says    = "piece(s) of trunk wire lie off M6 and M7"
needs   = ["build/eco/flow/final.def"]

[[fault]]
name    = "grade_no_aging"
build   = "python3 tests/cases/grade_no_aging.py constraints/grade.tcl constraints/grade.tcl"
command = "make eco-grade-timing -o build/eco/flow/final.odb THREADS=1"
says    = "grade_timing: FAIL func/SS/derates"
needs   = ["build/eco/flow/final.odb", "build/eco/flow/final.v"]

[[fault]]
name    = "reset_cut"
build   = "python3 tests/cases/reset_cut.py $FLOW_HOME/platforms/asap7 build/eco/flow/final.v build/eco/flow/final.v"
command = "make eco-reset-x -o build/eco/flow/final.odb THREADS=1"
says    = "reset_x: FAIL west_ready unknown in"
needs   = ["build/eco/flow/final.v"]

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/cases/slvt_heavy.py build/eco/flow/final.v build/eco/flow/final.v"
command = "make eco-slvt-share -o build/eco/flow/final.odb"
says    = "SLVT is over the limit"
needs   = ["build/eco/flow/final.v"]

[[fault]]
name    = "scan_swapped"
build   = "python3 tests/cases/scan_swapped.py build/eco/flow/final.v build/eco/flow/7_cts/scan_chains.txt build/eco/flow/final.v"
command = "make eco-scan-shift -o build/eco/flow/final.odb THREADS=1"
says    = "scan_shift: FAIL chains 0 3 in"
needs   = ["build/eco/flow/final.v", "build/eco/flow/7_cts/scan_chains.txt"]
release = true

# The ECO may not move a pin: the pin map with west_valid one track over
# must fail the comparison with release 1.2
[[fault]]
name    = "pin_map_moved"
build   = "python3 tests/cases/pin_map_moved.py build/eco/release/rast_tile_pins.csv build/eco/release/rast_tile_pins.csv"
command = "make eco-pins -o build/eco/flow/final.odb"
says    = "pins_unchanged: FAIL pin map differs"
needs   = ["build/eco/release/rast_tile_pins.csv", "build/eco/release/rast_tile.lef"]

[[fault]]
name    = "lef_short_bus"
build   = "python3 tests/cases/lef_short_bus.py build/eco/release/rast_tile.lef build/eco/release/rast_tile.lef"
command = "make eco-pins -o build/eco/flow/final.odb"
says    = "pin_agreement: FAIL LEF east_data: bits 0 to 254"
needs   = ["build/eco/release/rast_tile.lef", "build/eco/release/rast_tile.v", "build/eco/release/rast_tile_physical.v",
           "build/eco/release/rast_tile_pins.csv",
           "build/eco/release/rast_tile_SS_late.lib", "build/eco/release/rast_tile_SS_early.lib",
           "build/eco/release/rast_tile_TT_late.lib", "build/eco/release/rast_tile_TT_early.lib",
           "build/eco/release/rast_tile_FF_late.lib", "build/eco/release/rast_tile_FF_early.lib"]
release = true

[[fault]]
name    = "early_library_late_arcs"
build   = "python3 tests/cases/early_library_late_arcs.py build/eco/release/rast_tile_FF_late.lib build/eco/release/rast_tile_FF_early.lib"
command = "make eco-compare-model -o build/eco/flow/final.odb MODEL_CORNERS=FF THREADS=1"
says    = "model_timing: FAIL FF clock to output, early"
needs   = ["build/eco/release/rast_tile.v", "build/eco/release/rast_tile_FF.spef", "build/eco/release/rast_tile_func_FF.sdc",
           "build/eco/release/rast_tile_FF_late.lib", "build/eco/release/rast_tile_FF_early.lib"]
release = true

# =============================================================================
# Release
# =============================================================================
# The text views and the manifest of release 1.3 equal those built from
# the ECO layout
[[rebuilt]]
committed = "release/1.3/rast_tile.lef"
built     = "build/eco/release/rast_tile.lef"

[[rebuilt]]
committed = "release/1.3/rast_tile_*.lib"
built     = "build/eco/release/rast_tile_*.lib"

[[rebuilt]]
committed = "release/1.3/rast_tile_*.sdc"
built     = "build/eco/release/rast_tile_*.sdc"

[[rebuilt]]
committed = "release/1.3/rast_tile_pins.csv"
built     = "build/eco/release/rast_tile_pins.csv"

[[rebuilt]]
committed = "release/1.3/rast_tile_clock_route.rpt"
built     = "build/eco/release/rast_tile_clock_route.rpt"

[[rebuilt]]
committed = "release/1.3/MANIFEST.sha256"
built     = "build/eco/release/MANIFEST.sha256"
