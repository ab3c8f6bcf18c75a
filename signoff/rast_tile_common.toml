# -----------------------------------------------------------------------------
# rast_tile_common.toml: sign-off settings shared by both speed grades
# -----------------------------------------------------------------------------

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
# Faults
# =============================================================================
# Each own check reads its bad input in place of the good file, in a copy of
# the build. The copies run side by side, so each check gets one thread,
# and -o keeps make from remaking the layout stages behind a file. Two are
# planted only at a release: the scan shift simulation takes about four
# minutes a run, and the pin agreement and the model comparison read the
# views of make release.
[[fault]]
name    = "clock_trunk_off_layer"
build   = "python3 tests/cases/clock_trunk_off_layer.py build/flow/final.def build/flow/final.def"
command = "make clock-report CLOCK_ROUTED=build/flow/final.def CLOCK_REPORT=build/checks/clock_route.rpt -o build/flow/final.odb THREADS=1"
says    = "piece(s) of trunk wire lie off M6 and M7"
needs   = ["build/flow/final.def"]

[[fault]]
name    = "grade_no_aging"
build   = "python3 tests/cases/grade_no_aging.py constraints/grade.tcl constraints/grade.tcl"
command = "make grade-timing THREADS=1"
says    = "grade_timing: FAIL func/SS/derates"
needs   = ["build/flow/final.odb", "build/flow/final.v"]

[[fault]]
name    = "pin_wrong_edge"
build   = "python3 tests/cases/pin_wrong_edge.py build/flow/6_place.def build/flow/6_place.def"
command = "make check-layout -o build/flow/2_scan.odb -o build/flow/6_place.odb"
says    = "FAIL pin edges"
needs   = ["build/flow/2_scan.def", "build/flow/6_place.def"]

[[fault]]
name    = "spare_missing"
build   = "python3 tests/cases/spare_missing.py build/flow/6_place.def build/flow/6_place.def"
command = "make check-layout -o build/flow/2_scan.odb -o build/flow/6_place.odb"
says    = "FAIL spare cells by cluster"
needs   = ["build/flow/2_scan.def", "build/flow/6_place.def"]

[[fault]]
name    = "spare_far"
build   = "python3 tests/cases/spare_far.py build/flow/6_place.def build/flow/6_place.def"
command = "make check-layout -o build/flow/2_scan.odb -o build/flow/6_place.odb"
says    = "FAIL spare cluster within 30 um"
needs   = ["build/flow/2_scan.def", "build/flow/6_place.def"]

[[fault]]
name    = "spare_input_open"
build   = "python3 tests/cases/spare_input_open.py build/flow/6_place.def build/flow/6_place.def"
command = "make check-layout -o build/flow/2_scan.odb -o build/flow/6_place.odb"
says    = "FAIL spare ties and open outputs"
needs   = ["build/flow/2_scan.def", "build/flow/6_place.def"]

[[fault]]
name    = "spare_out_of_chain"
build   = "python3 tests/cases/spare_out_of_chain.py build/flow/6_place.def build/flow/6_place.def"
command = "make check-layout -o build/flow/2_scan.odb -o build/flow/6_place.odb"
says    = "FAIL spare flops in scan chains"
needs   = ["build/flow/2_scan.def", "build/flow/6_place.def"]

[[fault]]
name    = "revision_tie_missing"
build   = "python3 tests/cases/revision_tie_missing.py build/flow/final.def build/flow/final.def"
command = "make check-layout-final -o build/flow/2_scan.odb -o build/flow/6_place.odb -o build/flow/final.odb"
says    = "FAIL revision byte, final DEF"
needs   = ["build/flow/2_scan.def", "build/flow/6_place.def", "build/flow/final.def"]

[[fault]]
name    = "reset_cut"
build   = "python3 tests/cases/reset_cut.py $FLOW_HOME/platforms/asap7 build/flow/final.v build/flow/final.v"
command = "make reset-x THREADS=1"
says    = "reset_x: FAIL west_ready unknown in"
needs   = ["build/flow/final.v"]

[[fault]]
name    = "scan_swapped"
build   = "python3 tests/cases/scan_swapped.py build/flow/final.v build/flow/7_cts/scan_chains.txt build/flow/final.v"
command = "make scan-shift THREADS=1"
says    = "scan_shift: FAIL chains 0 3 in"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/cases/slvt_heavy.py build/flow/final.v build/flow/final.v"
command = "make slvt-share"
says    = "SLVT is over the limit"
needs   = ["build/flow/final.v"]

[[fault]]
name    = "lef_short_bus"
build   = "python3 tests/cases/lef_short_bus.py build/release/rast_tile.lef build/release/rast_tile.lef"
command = "make check-pins"
says    = "pin_agreement: FAIL LEF east_data: bits 0 to 254"
needs   = ["build/release/rast_tile.lef", "build/release/rast_tile.v", "build/release/rast_tile_physical.v",
           "build/release/rast_tile_SS_late.lib", "build/release/rast_tile_SS_early.lib",
           "build/release/rast_tile_TT_late.lib", "build/release/rast_tile_TT_early.lib",
           "build/release/rast_tile_FF_late.lib", "build/release/rast_tile_FF_early.lib"]
release = true

[[fault]]
name    = "early_library_late_arcs"
build   = "python3 tests/cases/early_library_late_arcs.py build/release/rast_tile_FF_late.lib build/release/rast_tile_FF_early.lib"
command = "make compare-model MODEL_CORNERS=FF THREADS=1"
says    = "model_timing: FAIL FF clock to output, early"
needs   = ["build/release/rast_tile.v", "build/release/rast_tile_FF.spef", "build/release/rast_tile_func_FF.sdc",
           "build/release/rast_tile_FF_late.lib", "build/release/rast_tile_FF_early.lib"]
release = true

# =============================================================================
# Release
# =============================================================================
# The text views and the manifest of release 1.6 equal those of the release
# built from this layout. The manifest holds the sums of the GDS, SPEF,
# netlists and Liberty as well.
[[rebuilt]]
committed = "release/1.6/rast_tile.lef"
built     = "build/release/rast_tile.lef"

[[rebuilt]]
committed = "release/1.6/rast_tile_*.lib"
built     = "build/release/rast_tile_*.lib"

[[rebuilt]]
committed = "release/1.6/rast_tile_*.sdc"
built     = "build/release/rast_tile_*.sdc"

[[rebuilt]]
committed = "release/1.6/rast_tile_pins.csv"
built     = "build/release/rast_tile_pins.csv"

[[rebuilt]]
committed = "release/1.6/rast_tile_clock_route.rpt"
built     = "build/release/rast_tile_clock_route.rpt"

[[rebuilt]]
committed = "release/1.6/MANIFEST.sha256"
built     = "build/release/MANIFEST.sha256"
