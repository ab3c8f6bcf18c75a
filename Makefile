# -----------------------------------------------------------------------------
# Makefile: rasterizer tile builds, layout stages and checks
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL         := /bin/bash
.DEFAULT_GOAL := synth

SIGNOFF_CONFIG      = signoff/rast_tile.toml
SIGNOFF_CONFIG_1GHZ = signoff/rast_tile_1ghz.toml

# The layout is built to the 1 GHz grade's functional constraints and
# signed off at both grades
export SDC       ?= constraints/func_1ghz.sdc
export SHIFT_SDC ?= constraints/shift_1ghz.sdc

# =============================================================================
# Design description
# =============================================================================
design_json = $(shell python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda part, key: (part or {}).get(key), sys.argv[1:], json.load(open("design.json"))); \
	print(" ".join(value) if isinstance(value, list) else value or "")' $(1))

TOP         := $(call design_json,top)
RTL         := $(call design_json,files)
RTL_INCLUDE := $(call design_json,inc)
MACROS      := $(call design_json,macros)
BENCH_TOP   := $(call design_json,bench top)
BENCH_FILES := $(call design_json,bench files)
BENCH_INC   := $(call design_json,bench inc)

# =============================================================================
# Content stamps
# =============================================================================
# A step reruns when the content of its inputs changes, whatever their dates.
# Its stamp holds their digests and is rewritten only when one of them moves.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

FORCE:
.PHONY: FORCE

# =============================================================================
# Synthesis
# =============================================================================
SYNTH_DIR   = build/synth
NETLIST     = $(SYNTH_DIR)/$(TOP).v
SYNTH_LOG   = $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL) $(SYNTH_SCRIPT) $(SDC) constraints/func_common.tcl \
		constraints/grade.tcl /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(TOP)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH_RUN) $(SYNTH_DIR) $(TOP) $(RTL) > $(SYNTH_LOG) 2>&1 \
		|| { tail -n 30 $(SYNTH_LOG); echo "synth: failed, see $(SYNTH_LOG)"; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(SYNTH_DIR)/results.rpt

# =============================================================================
# Layout stages
# =============================================================================
# floorplan, scan, pdn, gpl, stitch and place, each to build/flow/N_STAGE.odb
# and .def, with check-layout for the placed design
include flow/flow.mk

# Own checks: scan shift, four-state reset, SLVT share
include scripts/checks.mk

# Release 1.3, the ECO on the routed layout
include eco/eco.mk

.PHONY: flow
flow: place

# =============================================================================
# Simulation
# =============================================================================
# Every run of the testbench that design.json lists, as sign-off runs them
SIM_DIR     = build/sim
SIM_BINARY  = $(SIM_DIR)/obj/V$(BENCH_TOP)
SIM_CELLS   = $(SIM_DIR)/kit_cells.sv
SIM_MODELS  = $(foreach macro,$(MACROS),tb/macros/$(macro).sv)
SIM_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# A run passes when its last line before the simulator's own closing lines
# (each starting "- ") is BENCH PASS
.PHONY: sim
sim: $(SIM_DIR)/runs.txt $(SIM_BINARY)
	@failed=0; \
	while IFS= read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(SIM_DIR)/$$name.log; \
		status=0; \
		$(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "sim: $$name passed"; \
		else \
			echo "sim: $$name FAILED, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done < $(SIM_DIR)/runs.txt; \
	test $$failed -eq 0

$(SIM_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no testbench"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

# The kit ships no Verilog model of its clock gate or of its LVT ties. The
# clock gate latches the enable while the clock is low, as the cell does.
define kit_cell_models
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule
module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule
endef
export kit_cell_models

$(SIM_CELLS): Makefile
	@mkdir -p $(@D)
	@echo "$$kit_cell_models" > $@

$(SIM_DIR)/inputs.sha256: design.json $(RTL) $(SIM_CELLS) $(SIM_MODELS) $(BENCH_FILES) FORCE
	$(call content_stamp,$(VERILATE))

$(SIM_BINARY): $(SIM_DIR)/inputs.sha256
	@echo "sim: building $(BENCH_TOP)"
	@$(VERILATE) --top $(BENCH_TOP) -Mdir $(SIM_DIR)/obj \
		$(addprefix -I,$(RTL_INCLUDE) $(BENCH_INC)) \
		$(SIM_CELLS) $(RTL) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/build.log; echo "sim: build failed"; exit 1; }

# =============================================================================
# Equivalence
# =============================================================================
# The last netlist of the flow that CI runs, proved equal to the RTL
EQUIV_DIR     = build/equiv
EQUIV_NETLIST = $(RESULTS)/6_place.v

$(RESULTS)/6_place.v: $(RESULTS)/6_place.odb ;

.PHONY: equiv
equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) design.json $(RTL) tools/equiv.sh FORCE
	$(call content_stamp,$(EQUIV_BUDGET))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@rm -f $@
	@$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR) $(TOP) $(SYNTH_DIR)/stages $(RTL) > $(EQUIV_DIR)/equiv.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/equiv.log
	@touch $@

# =============================================================================
# Sign-off
# =============================================================================
.PHONY: signoff-ci early signoff

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-ci-900 -j $(THREADS)
	signoff run $(SIGNOFF_CONFIG_1GHZ) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(THREADS)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG_1GHZ) --early $(PLACED_DEF) --out build/signoff-early -j $(THREADS)

# The whole level from the sources to GDS and the hand-off release, then the
# command, the own checks on the final netlist, the grade's timing on the
# extracted layout and the checks of the release. All run even when an
# earlier one fails. SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv, and --release applies the release bars.
SIGNOFF_ARGS ?=

# A whole sign-off of this block needs about 36 GB at four cores, so its
# core count is set apart from the flow's.
SIGNOFF_THREADS ?= 4

# One layout, signed off at both speed grades. A functional ECO in eco/ is
# signed off after it, with ECO_SIGNOFF_ARGS.

signoff: gds clock-report release
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_1GHZ) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(RESULTS)/final.v || status=1; \
	$(MAKE) --no-print-directory check-layout-final || status=1; \
	$(MAKE) --no-print-directory grade-timing || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory compare-model || status=1; \
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" || status=1; \
	exit $$status

# =============================================================================
# Continuous integration
# =============================================================================
.PHONY: ci
ci: signoff-ci sim-four-state sim-four-state-bad place equiv early check-layout own-checks
