# ----------------------------------------------------------------------------
# eco.mk: functional ECO on the routed layout
# ----------------------------------------------------------------------------

# A change is given as patches of rtl/, tb/ and model/ in eco/, with its
# design description eco/design.json and its configuration
# signoff/rast_tile_eco.toml. Release 1.3 was built this way from release
# 1.2; its patches are merged into the sources since.

.PHONY: eco-src eco-synth eco-plan eco-layout eco-gds eco-clock-report eco-release eco-release-refresh \
        eco-own-checks eco-picture eco-pins eco-frozen-list eco-signoff eco-signoff-ci

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_DESIGN   = eco/design.json
ECO_CONFIG   = signoff/rast_tile_eco.toml
ECO_PATCHES  = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

# The release whose pins and LEF the ECO keeps
ECO_FROZEN_RELEASE ?= release/1.6

# The frozen sources, copied and patched
ECO_BASE     = $(RTL) $(BENCH_FILES) $(SIM_MODELS)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))

# ============================================================================
# Patched sources
# ============================================================================
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(ECO_BASE) $(ECO_PATCHES) FORCE
	$(call content_stamp,patch -p1)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The frozen RTL is built again to record its choices, which must give the
# frozen netlist byte for byte. The patched RTL is then built like it, so
# that the logic the change leaves alone keeps its structure and the
# equivalence proofs of the ECO stay small.
ECO_SYNTH_SCRIPT = tools/synth_eco.tcl
ECO_CHOICES_DIR  = $(ECO_DIR)/choices
ECO_CHOICES      = $(ECO_CHOICES_DIR)/choices.txt
ECO_SYNTH_DIR    = $(ECO_DIR)/synth
ECO_NETLIST      = $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_CHOICES_DIR)/inputs.sha256: $(RTL) $(ECO_SYNTH_SCRIPT) $(SDC) constraints/func_common.tcl constraints/grade.tcl \
		/opt/signoff/sdc.tcl $(NETLIST) FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(ECO_CHOICES): $(ECO_CHOICES_DIR)/inputs.sha256
	@echo "eco: choices of the frozen synthesis"
	@rm -rf $(ECO_CHOICES_DIR)/stages
	@ECO_CHOICES_OUT=$@.next $(SYNTH_ENV) $(SYNTH) $(ECO_SYNTH_SCRIPT) $(ECO_CHOICES_DIR) $(TOP) $(RTL) \
		> $(ECO_CHOICES_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_CHOICES_DIR)/synth.log; echo "eco: synthesis of the frozen RTL failed"; exit 1; }
	@cmp -s $(ECO_CHOICES_DIR)/$(TOP).v $(NETLIST) \
		|| { echo "eco: the frozen RTL did not give the frozen netlist again"; exit 1; }
	@mv $@.next $@

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied $(ECO_RTL) $(ECO_SYNTH_SCRIPT) $(ECO_CHOICES) $(SDC) constraints/func_common.tcl \
		constraints/grade.tcl /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco: synthesis of the patched RTL"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@ECO_CHOICES_IN=$(ECO_CHOICES) $(SYNTH_ENV) $(SYNTH) $(ECO_SYNTH_SCRIPT) $(ECO_SYNTH_DIR) $(TOP) $(ECO_RTL) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; echo "eco: synthesis failed"; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(ECO_SYNTH_DIR)/results.rpt

# ============================================================================
# Patch plan
# ============================================================================
# The registers of the units whose RTL changed are compared; the others
# read the same logic in both netlists
ECO_PLAN      = $(ECO_DIR)/plan.tcl
ECO_SCOPE     = u_west_if. u_perf_counters. u_reg_block.
ECO_LEFS      = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ECO_LIBERTY   = $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_211120.lib.gz) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

eco-plan: $(ECO_PLAN)

$(ECO_DIR)/plan.stamp: scripts/eco_plan.py $(NETLIST) $(ECO_NETLIST) $(RESULTS)/final.v FORCE
	$(call content_stamp,$(ECO_SCOPE))

$(ECO_PLAN): $(ECO_DIR)/plan.stamp
	@echo "eco: plan"
	@$(PYTHON) scripts/eco_plan.py --old $(NETLIST) --new $(ECO_NETLIST) \
	  --old-registers $(SYNTH_DIR)/registers.tsv --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
	  --layout $(RESULTS)/final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) \
	  --threads $(THREADS) --plan $@ --report $(ECO_DIR)/plan.rpt \
	  || { rm -f $@; exit 1; }

# ============================================================================
# Layout
# ============================================================================
ECO_RESULTS = $(ECO_DIR)/flow

eco-layout: $(ECO_RESULTS)/final.odb

# The views and checks of the ECO run make again with RESULTS set to the
# ECO's folder, where the database is taken as it is
ifneq ($(RESULTS),$(ECO_RESULTS))

$(ECO_RESULTS)/final.stamp: flow/eco_change.tcl $(FLOW_COMMON) $(LAYER_HOOK) $(ECO_PLAN) $(RESULTS)/final.odb \
		$(RESULTS)/7_cts/scan_chains.txt $(CONSTRAINTS) FORCE
	$(stamp_inputs)

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.stamp
	@mkdir -p $(ECO_RESULTS)/logs
	@echo "eco: layout"
	@start=$$(date +%s); \
	RESULTS=$(ECO_RESULTS) ECO_START=$(RESULTS)/final.odb ECO_PLAN=$(ECO_PLAN) \
	ECO_CHAINS=$(RESULTS)/7_cts/scan_chains.txt ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) flow/eco_change.tcl > $(ECO_RESULTS)/logs/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_RESULTS)/logs/eco.log; rm -f $@; echo "eco: layout failed, see $(ECO_RESULTS)/logs/eco.log"; exit 1; }; \
	echo "eco: layout done in $$(( $$(date +%s) - start )) s"

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v: $(ECO_RESULTS)/final.odb ;
endif

# ============================================================================
# Views, release and checks of the ECO layout
# ============================================================================
# The layout's own rules run again on the ECO's folders. The ECO database
# is taken as it is, so that make never rebuilds it by the flow's stages.
ECO_VIEWS   = $(ECO_DIR)/views
ECO_RELEASE = $(ECO_DIR)/release
ECO_SAVED  ?= release/eco
ECO_MAKE    = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) RELEASE=$(ECO_RELEASE) \
              RELEASE_SAVED=$(ECO_SAVED) CHECKS_DIR=$(ECO_DIR)/checks \
              SIGNOFF_REPORT=build/signoff/rast_tile_eco/report.json -o $(ECO_RESULTS)/final.odb

# make takes the ECO database as old, so the views that follow it from
# its date alone would never be built again. They are removed instead
# whenever the layout's content changes.
ECO_VIEWS_STAMP = $(ECO_DIR)/views.sha256

$(ECO_VIEWS_STAMP): $(ECO_RESULTS)/final.odb
	@sha256sum $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v > $@.next
	@if ! cmp -s $@.next $@; then \
	  rm -rf $(ECO_VIEWS) $(ECO_RELEASE) $(ECO_RESULTS)/final/clock_route.rpt $(ECO_RESULTS)/final.gds; \
	  mv $@.next $@; echo "eco: the layout changed, so its views are built afresh"; \
	else rm -f $@.next; fi

eco-gds: $(ECO_VIEWS_STAMP)
	@$(ECO_MAKE) gds

eco-clock-report: $(ECO_VIEWS_STAMP)
	@$(ECO_MAKE) clock-report

eco-release: eco-gds
	@$(ECO_MAKE) release

eco-release-refresh:
	@$(ECO_MAKE) release-refresh

eco-own-checks: $(ECO_RESULTS)/final.odb
	@$(ECO_MAKE) own-checks CHECK_NETLIST=$(ECO_RESULTS)/final.v

# The placed cells, with those the ECO added in red
eco-picture: $(ECO_DIR)/eco_layout.png

$(ECO_DIR)/eco_layout.png: $(ECO_RESULTS)/final.def $(RESULTS)/final.def scripts/eco_picture.py
	@$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/final.def --start-def $(RESULTS)/final.def \
	  --lef $(ECO_LEFS) --out $@

# The pins may not change: the ECO's LEF pins and pin map equal those of
# the release it starts from, and the pin agreement holds
eco-pins:
	@$(ECO_MAKE) check-pins PINS_FROZEN=$(ECO_FROZEN_RELEASE)

# The patched design's bench, coverage and mutants, as sign-off runs them
ifeq ($(strip $(ECO_PATCHES)),)
eco-signoff-ci:
	@echo "eco: no patch in eco/, so the functional ECO was not run"
else
eco-signoff-ci: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants --out build/signoff-eco-ci -j $(THREADS)
endif

# The cells that the ECO removed are listed in [frozen] except, from the
# stage's own list
ECO_EXCEPT = $(PYTHON) scripts/frozen_except.py --removed $(ECO_RESULTS)/eco/removed_cells.txt --config $(ECO_CONFIG)

eco-frozen-list: $(ECO_RESULTS)/final.odb
	@$(ECO_EXCEPT) --check

# The ECO signed off with its own checks
ifeq ($(strip $(ECO_PATCHES)),)
eco-signoff:
	@echo "eco: no patch in eco/, so the functional ECO was not run"
else
eco-signoff: eco-gds eco-clock-report eco-release
	@status=0; \
	$(ECO_EXCEPT) --check || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(ECO_MAKE) own-checks CHECK_NETLIST=$(ECO_RESULTS)/final.v || status=1; \
	$(ECO_MAKE) grade-timing || status=1; \
	$(ECO_MAKE) check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory eco-pins || status=1; \
	$(ECO_MAKE) compare-model || status=1; \
	exit $$status
endif

# Single checks on the ECO layout, for the planted faults
.PHONY: eco-clock-check eco-grade-timing eco-reset-x eco-scan-shift eco-slvt-share eco-compare-model

eco-clock-check:
	@$(ECO_MAKE) clock-report CLOCK_ROUTED=$(ECO_RESULTS)/final.def CLOCK_REPORT=$(ECO_DIR)/checks/clock_route.rpt

eco-grade-timing:
	@$(ECO_MAKE) grade-timing

eco-reset-x:
	@$(ECO_MAKE) reset-x

eco-scan-shift:
	@$(ECO_MAKE) scan-shift

eco-slvt-share:
	@$(ECO_MAKE) slvt-share

eco-compare-model:
	@$(ECO_MAKE) compare-model
