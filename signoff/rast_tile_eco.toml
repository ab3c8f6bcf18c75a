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

